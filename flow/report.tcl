source $::env(FLOW_DIR)/load.tcl
load_stage placed
read_constraints
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
set count $::env(REPORT_PATH_COUNT)
report_checks -path_delay max -group_path_count $count -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $report_dir/timing.rpt

report_worst_slack -max -digits 3 > $report_dir/wns_tns.rpt
report_tns -max -digits 3 >> $report_dir/wns_tns.rpt

# WORST PATHS, ONE LINE EACH
# The main contributor is the largest single step of arrival along the path,
# a cell arc or a wire.

set lines [open $report_dir/worst_paths.rpt w]
puts $lines [format "%-48s %-48s %8s  %s" start end slack_ns "main contributor"]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
  set points [$path_end points]
  set worst 0.0
  set contributor ""
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [[lindex $points [expr {$i - 1}]] pin]
    set to [[lindex $points $i] pin]
    set step [expr {[[lindex $points $i] arrival] - [[lindex $points [expr {$i - 1}]] arrival]}]
    if {$step > $worst} {
      set worst $step
      set from_cell [get_cells -quiet -of_objects $from]
      set to_cell [get_cells -quiet -of_objects $to]
      if {$from_cell ne "" && $to_cell ne "" && [get_full_name $from_cell] eq [get_full_name $to_cell]} {
        set contributor "cell [get_property $to_cell ref_name] [get_full_name $to_cell]"
      } else {
        set contributor "wire to [get_full_name $to]"
      }
    }
  }
  puts $lines [format "%-48s %-48s %8.3f  %s %.3f ns" \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
    [expr {[$path_end slack] * 1e9}] $contributor [expr {$worst * 1e9}]]
}
close $lines

# UTILIZATION AND LIMITS
report_design_area > $report_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
