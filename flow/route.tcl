source $::env(FLOW_DIR)/load.tcl

# CORNERS
set setup_corner $::env(SETUP_CORNER)
set hold_corner $::env(HOLD_CORNER)
define_corners $setup_corner $hold_corner
foreach lib $::env(SETUP_LIB_FILES) {
  read_liberty -corner $setup_corner $lib
}
foreach lib $::env(HOLD_LIB_FILES) {
  read_liberty -corner $hold_corner $lib
}

read_db $layout_dir/cts.odb
source $::env(SETRC_FILE)
source $::env(DONT_USE_TCL)
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set ::clock_tree_built 1
read_constraints

# Setup WNS at the slow corner and hold WNS at the fast one, in ns, with the
# count and sum of the failing endpoints.
proc corner_slacks {} {
  set result {}
  foreach {check corner} [list max $::setup_corner min $::hold_corner] {
    set ends [find_timing_paths -path_delay $check -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [$end slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $check -scenes $corner] 0]
    lappend result [expr {$check eq "max" ? "setup" : "hold"}] $corner \
      [expr {[$worst slack] * 1e9}] [expr {$tns * 1e9}] [llength $ends]
  }
  return $result
}

proc write_slacks {file title} {
  set report [open $file a]
  foreach {check corner wns tns count} [corner_slacks] {
    set line [format "%-14s %-5s %-14s wns %8.3f  tns %10.3f  violators %d" $title $check $corner $wns $tns $count]
    puts $report $line
    puts $line
  }
  close $report
}

set summary $report_dir/route.rpt
close [open $summary w]

# LAYERS
# met5 carries the supply straps alone. The capacity cuts keep room on the
# lower layers for pin access, which the detailed router needs most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters [get_lib_cells -quiet */sky130_fd_sc_hd__conb_1] -left 1 -right 1

# GLOBAL ROUTE
# An overflow ends the stage, with the congestion report and the database
# kept for a look.
set congestion $report_dir/congestion.rpt
file delete -force $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  save_stage global_route
  error "global route overflows, see $congestion: $message"
}
estimate_parasitics -global_routing
write_slacks $summary "global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  save_stage global_route
  error "global route overflows after repair, see $congestion: $message"
}
estimate_parasitics -global_routing
write_slacks $summary "repaired"

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
set antennas [check_antennas -report_file $report_dir/antenna_global_route.rpt]
set report [open $summary a]
puts $report "antenna violations left on global routes: $antennas"
close $report

# GLOBAL ROUTE VERDICT
# Detailed routing takes most of the run, so a layout that misses setup by
# far goes back to placement or the netlist first.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $setup_corner -group_path_count $::env(REPORT_PATH_COUNT) \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 > $report_dir/global_route_timing.rpt
report_wire_length -summary -global_route > $report_dir/global_route_wire.rpt
save_stage global_route
set setup_wns [lindex [corner_slacks] 2]
if {$setup_wns < $::env(GLOBAL_ROUTE_SETUP_LIMIT)} {
  error [format "setup WNS %.3f ns at global route, under %s ns: see %s" \
    $setup_wns $::env(GLOBAL_ROUTE_SETUP_LIMIT) $report_dir/global_route_timing.rpt]
}

# DETAILED ROUTE
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
  -or_seed $::env(DETAIL_ROUTE_SEED) \
  -verbose 1

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set report [open $summary a]
puts $report "router violations: $violations"
puts $report "antenna violations: $antennas"
close $report

if {$violations || $antennas} {
  save_stage route_unclean
  error "detailed route left $violations violations and $antennas antenna violations, see $report_dir/route_drc.rpt"
}
save_stage route
