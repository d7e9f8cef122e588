# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the flops take their scan inputs, synchronized resets are held inactive and clock gates are open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core side ports and the core chains
set core_inputs [get_ports {ing_valid ing_last ing_data[*] egr_ready lkq_ready lkr_* scan_en scan_in_core[*]}]
set core_outputs [get_ports {ing_ready egr_valid egr_last egr_data[*] lkq_valid lkq_tag[*] lkq_key[*] scan_out_core[*]}]
set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric side ports and the fabric chains
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready hresetn scan_in_fab[*]}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp scan_out_fab[*]}]
set_input_delay {*}$fabric -max 12.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 12.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

source [file join [file dirname [info script]] crossings.sdc]
