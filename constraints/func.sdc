# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off, so the reset bypass and clock gate test enables are inactive
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc input_ports {pattern} { get_ports $pattern -filter "direction == input" }
proc output_ports {pattern} { get_ports $pattern -filter "direction == output" }

# Header ingress
set_input_delay {*}$core -max 6.0 [input_ports ing_*]
set_input_delay {*}$core -min 0.0 [input_ports ing_*]
set_output_delay {*}$core -max 6.0 [output_ports ing_*]
set_output_delay {*}$core -min 0.0 [output_ports ing_*]

# Header egress
set_input_delay {*}$core -max 5.3 [input_ports egr_*]
set_input_delay {*}$core -min 0.0 [input_ports egr_*]
set_output_delay {*}$core -max 5.3 [output_ports egr_*]
set_output_delay {*}$core -min 0.0 [output_ports egr_*]

# Lookup request and response
set_input_delay {*}$core -max 4.7 [input_ports {lkq_* lkr_*}]
set_input_delay {*}$core -min 0.0 [input_ports {lkq_* lkr_*}]
set_output_delay {*}$core -max 4.7 [output_ports lkq_*]
set_output_delay {*}$core -min 0.0 [output_ports lkq_*]

# AHB-Lite slave, on the fabric clock
set_input_delay {*}$fabric -max 10.0 [input_ports ahb_*]
set_input_delay {*}$fabric -min 0.0 [input_ports ahb_*]
set_output_delay {*}$fabric -max 10.0 [output_ports ahb_*]
set_output_delay {*}$fabric -min 0.0 [output_ports ahb_*]

# Fabric reset, released by the system on hclk
set_input_delay {*}$fabric -max 6.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# Scan ports, held by case analysis in this mode
set_input_delay {*}$core -max 6.0 [get_ports {scan_en scan_in_core[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in_core[*]}]
set_output_delay {*}$core -max 6.0 [get_ports scan_out_core[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out_core[*]]
set_input_delay {*}$fabric -max 6.0 [get_ports scan_in_fab[*]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in_fab[*]]
set_output_delay {*}$fabric -max 6.0 [get_ports scan_out_fab[*]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out_fab[*]]

source [file join [file dirname [info script]] crossings.sdc]
