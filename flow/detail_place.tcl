source $::env(FLOW_DIR)/load.tcl
load_stage scan_stitch
read_constraints

# PORT BUFFERS
# Every switching port gets a buffer of its own, after stitching so that the
# scan ports are included, and the outside driver and load see one small pin.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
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
