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

read_db $layout_dir/final.odb
source $::env(SETRC_FILE)
source $::env(DONT_USE_TCL)
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set summary $report_dir/eco.rpt
close [open $summary w]

proc write_slacks {title} {
  set report [open $::summary a]
  foreach corner [list $::setup_corner $::hold_corner] {
    foreach check {max min} {
      set ends [find_timing_paths -path_delay $check -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach end $ends {
        set tns [expr {$tns + [$end slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
      set line [format "%-10s %-5s %-14s wns %8.3f  tns %10.3f  violators %d" $title \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner \
        [expr {[$worst slack] * 1e9}] [expr {$tns * 1e9}] [llength $ends]]
      puts $report $line
      puts $line
    }
  }
  close $report
}

# PARASITICS
# Sign-off's SPEF for each corner when ECO_SPEF_DIR names its folder, else
# extraction with the same rules.
if {$::env(ECO_SPEF_DIR) ne ""} {
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  foreach {corner rules} [list $setup_corner $::env(RCX_RULES_SETUP) $hold_corner $::env(RCX_RULES_HOLD)] {
    extract_parasitics -ext_model_file $rules
    write_spef $layout_dir/eco_in_$corner.spef
  }
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $layout_dir/eco_in_$corner.spef
  }
}
write_slacks before

# SNAPSHOT
# Cells and nets as routed, to find what the repair touched.
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# As in the layout stages, scan_en is freed from case analysis for the design
# repair, so that its tree keeps to the slew limit.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits_before.rpt
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
read_constraints
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# HOLD BUFFERS
# Hold repair can leave a few endpoints behind. Each gets a delay cell in
# front of its pin, a round at a time, up to ECO_HOLD_BUFFER_LIMIT in all.
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    if {![get_property [$end pin] is_port]} {
      lappend pins [get_full_name [$end pin]]
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  if {$added + [llength $pins] > $::env(ECO_HOLD_BUFFER_LIMIT)} {
    error "[llength $pins] endpoints still miss the hold margin in round $round, over the limit of $::env(ECO_HOLD_BUFFER_LIMIT) delay cells"
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
set missed [llength [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max 0]]
if {$missed} {
  error "$missed endpoints still miss hold after $added delay cells"
}
set report [open $summary a]
puts $report "delay cells added for hold: $added"
close $report

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
      [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters [get_lib_cells -quiet */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net loses its wires when its pins changed, or when one of its cells is
# new, resized or moved. The incremental route then rebuilds them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set rewired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set report [open $summary a]
puts $report "nets touched: [dict size $changed], wires removed: $rewired"
close $report

# ROUTE
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -or_seed $::env(DETAIL_ROUTE_SEED) \
  -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTER MARKERS
# As in the finish stage, notch pins that end on the die outline are marked
# by the router alone and listed apart. Every other marker fails the stage.
drt::check_drc -output_file $report_dir/eco_check_drc.rpt
set notch_x [expr {$::env(DIE_WIDTH) * (1.0 - $::env(NOTCH_WIDTH_RATIO))}]
set notch_y [expr {$::env(DIE_HEIGHT) * (1.0 - $::env(NOTCH_HEIGHT_RATIO))}]
set file [open $report_dir/eco_check_drc.rpt]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
close $file
if {[llength $lines] % 3} {
  error "$report_dir/eco_check_drc.rpt does not hold whole markers of three lines"
}
set outline {}
set markers {}
foreach {type sources box} $lines {
  set number {(-?[\d.]+)}
  if {![regexp {^violation type: (.+)$} $type -> kind] ||
      ![regexp {^\s*srcs: (.*)$} $sources -> sources] ||
      ![regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $box -> x0 y0 x1 y1 layer]} {
    error "unread marker in $report_dir/eco_check_drc.rpt: $type | $sources | $box"
  }
  set port ""
  regexp {^net:(\S+) obstruction:$} [string trim $sources] -> port
  set on_notch [expr {($x1 - $x0 <= 0.002 && abs($x0 + $x1 - 2 * $notch_x) < 0.002) ||
                      ($y1 - $y0 <= 0.002 && abs($y0 + $y1 - 2 * $notch_y) < 0.002)}]
  if {$kind eq "Short" && $port ne "" && [$block findBTerm $port] ne "NULL" && $on_notch} {
    lappend outline "$port $layer"
  } else {
    lappend markers "$kind $layer ($x0, $y0) $sources"
  }
}
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]

set report [open $summary a]
puts $report "router markers: [llength $markers]"
foreach marker $markers {
  puts $report "  $marker"
}
puts $report "notch pins touching the outline, not counted: [llength $outline]"
puts $report "antenna violations: $antennas"
close $report
if {[llength $markers] || $antennas} {
  error "[llength $markers] router markers and $antennas antenna violations, see $summary"
}

# DATABASE
save_stage eco

# TIMING ON EXTRACTED PARASITICS
foreach {corner rules} [list $setup_corner $::env(RCX_RULES_SETUP) $hold_corner $::env(RCX_RULES_HOLD)] {
  extract_parasitics -ext_model_file $rules
  write_spef $layout_dir/eco_$corner.spef
}
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $layout_dir/eco_$corner.spef
}
write_slacks after
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
