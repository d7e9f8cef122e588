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

read_db $layout_dir/route.odb
source $::env(SETRC_FILE)
source $::env(DONT_USE_TCL)
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set summary $report_dir/final.rpt
close [open $summary w]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTER MARKERS
# The router takes the outside of the L-shaped die as an obstruction, and
# marks every notch pin whose shape ends on the outline as a short with it,
# a strip 2 nm wide. Sign-off's checker marks none of these, so they are
# listed apart. Every other marker fails the stage.
drt::check_drc -output_file $report_dir/final_drc.rpt
set notch_x [expr {$::env(DIE_WIDTH) * (1.0 - $::env(NOTCH_WIDTH_RATIO))}]
set notch_y [expr {$::env(DIE_HEIGHT) * (1.0 - $::env(NOTCH_HEIGHT_RATIO))}]
set file [open $report_dir/final_drc.rpt]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
close $file
if {[llength $lines] % 3} {
  error "$report_dir/final_drc.rpt does not hold whole markers of three lines"
}
set outline {}
set markers {}
foreach {type sources box} $lines {
  set number {(-?[\d.]+)}
  if {![regexp {^violation type: (.+)$} $type -> kind] ||
      ![regexp {^\s*srcs: (.*)$} $sources -> sources] ||
      ![regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $box -> x0 y0 x1 y1 layer]} {
    error "unread marker in $report_dir/final_drc.rpt: $type | $sources | $box"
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
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]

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
# Extraction drops the router's patches, so the layout is written first.
save_stage final

# TIMING ON EXTRACTED PARASITICS
# One extraction for each corner: maximum RC at the slow corner and minimum
# RC at the fast one, as sign-off extracts them.
foreach {corner rules} [list $setup_corner $::env(RCX_RULES_SETUP) $hold_corner $::env(RCX_RULES_HOLD)] {
  extract_parasitics -ext_model_file $rules
  write_spef $layout_dir/final_$corner.spef
}
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $layout_dir/final_$corner.spef
}

set report [open $summary a]
foreach corner [list $setup_corner $hold_corner] {
  foreach check {max min} {
    set ends [find_timing_paths -path_delay $check -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [$end slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
    set line [format "%-5s %-14s wns %8.3f  tns %10.3f  violators %d" \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner \
      [expr {[$worst slack] * 1e9}] [expr {$tns * 1e9}] [llength $ends]]
    puts $report $line
    puts $line
  }
}
close $report

# REPORTS
set count $::env(REPORT_PATH_COUNT)
report_checks -path_delay max -scenes $setup_corner -group_path_count $count \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count $count \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 > $report_dir/final_hold.rpt
report_wire_length -summary > $report_dir/final_wire.rpt
report_design_area >> $summary
foreach clock {clk hclk} {
  report_clock_skew -clock $clock -scenes $setup_corner -digits 3 >> $summary
  report_clock_latency -clock $clock -scenes $setup_corner -digits 3 >> $summary
}

# LIMITS
# Sign-off holds the scan_en tree to the slew limit in spite of the case
# analysis on the port, so the limits are reported with the port free.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
set file [open $report_dir/final_limits.rpt]
set violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
set report [open $summary a]
puts $report "slew, capacitance and fanout violations with scan_en free: $violations"
close $report
