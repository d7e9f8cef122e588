source $::env(FLOW_DIR)/load.tcl
load_stage scan_stitch
read_constraints

# PORT BUFFERS
# Every switching port gets a buffer of its own, after stitching so that the
# scan ports are included, and the outside driver and load see one small pin.
buffer_ports -inputs -outputs

# The scan outputs come from the stitch's AND gates, which buffer_ports
# leaves alone, so each one gets its port buffer here.
foreach port [get_ports scan_out_*] {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -net [get_nets [get_name $port]] \
    -buffer_name scan_out_buffer -net_name scan_out_gated
}

# TIE CELLS
# Synthesis lets one tie cell feed loads far apart (the reset synchronizer and
# the AHB settle counter share one), and its weak output then misses the slew
# limit once the router adds an antenna diode. Each load gets its own.
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/LO

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_connect

# LEGALIZE
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps one
# site free on each side.
set_placement_padding -masters [get_lib_cells -quiet */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage placed
