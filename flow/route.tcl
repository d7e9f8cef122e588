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
    set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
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

# Overflow over the capacity left by the layer cuts, summed in tiles of
# 100 um from the congestion report, north at the top.
proc write_congestion_map {} {
  set tile 100.0
  set columns [expr {int(ceil($::env(DIE_WIDTH) / $tile))}]
  set rows [expr {int(ceil($::env(DIE_HEIGHT) / $tile))}]
  set overflow {}
  set file [open $::congestion]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
      dict incr overflow [expr {int($x / $tile)}],[expr {int($y / $tile)}] $tracks
    }
  }
  close $file
  set map [open $::report_dir/congestion_map.rpt w]
  puts $map "overflow in tracks per $tile um tile, north at the top"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f " [expr {$row * $tile}]]
    for {set column 0} {$column < $columns} {incr column} {
      set value "."
      if {[dict exists $overflow $column,$row]} {
        set value [dict get $overflow $column,$row]
      }
      append line [format "%5s" $value]
    }
    puts $map $line
  }
  close $map
}

proc stop_at_global_route {message} {
  save_stage global_route
  if {[catch write_congestion_map problem]} {
    error "$message, and no congestion map: $problem"
  }
  error "$message, see $::congestion and $::report_dir/congestion_map.rpt"
}

set summary $report_dir/route.rpt
close [open $summary w]

# LAYERS
# met5 carries the supply straps alone. The flat cut of 0.2 leaves room in
# the channel between the fetch banks, where cuts of 0.35 and 0.45 on met2
# and met1 sent nets from engine 0 round the whole bank row.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters [get_lib_cells -quiet */sky130_fd_sc_hd__conb_1] -left 1 -right 1

# GLOBAL ROUTE
# An overflow, or any other failure of the global router, ends the stage
# with the congestion report and the database kept for a look.
set congestion $report_dir/congestion.rpt
file delete -force $congestion {*}[glob -nocomplain $layout_dir/global_route.*]
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  stop_at_global_route "global route failed: $message"
}
estimate_parasitics -global_routing
write_slacks $summary "global route"

# REPAIR ON GLOBAL ROUTES
# As after the tree, scan_en is freed from case analysis for each design
# repair, so that its tree keeps to the slew limit.
set margins [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}$margins
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  stop_at_global_route "global route failed after repair: $message"
}
estimate_parasitics -global_routing
write_slacks $summary "repaired"

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement

# LAST DESIGN REPAIR
# Rerouting after repair and the antenna cure lengthen some nets, so their
# slews are mended once more before detailed routing.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design {*}$margins
read_constraints
detailed_placement
check_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  stop_at_global_route "global route failed after the last repair: $message"
}
set antennas [check_antennas -report_file $report_dir/antenna_global_route.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_limits.rpt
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
set setup_wns [lindex [corner_slacks] 2]
if {$setup_wns < $::env(GLOBAL_ROUTE_SETUP_LIMIT)} {
  stop_at_global_route [format "setup WNS %.3f ns at global route, under %s ns, paths in %s" \
    $setup_wns $::env(GLOBAL_ROUTE_SETUP_LIMIT) $report_dir/global_route_timing.rpt]
}
save_stage global_route
write_congestion_map

# DETAILED ROUTE
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -or_seed $::env(DETAIL_ROUTE_SEED) \
  -verbose 1

# The finish stage judges the router's markers on the filled database.
set report [open $summary a]
puts $report "router markers: [detailed_route_num_drvs]"
puts $report "antenna violations: [check_antennas -report_file $report_dir/antenna.rpt]"
close $report
report_wire_length -summary > $report_dir/route_wire.rpt

save_stage route
