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

read_db $layout_dir/placed.odb
source $::env(SETRC_FILE)
source $::env(DONT_USE_TCL)
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints

set block [ord::get_db_block]

# CELL LIST
foreach cell [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(SRAM_CLOCK_DELAY_CELL)] {
  if {$cell in $dont_use_cells} {
    error "clock tree cell $cell is not on the allowed cell list"
  }
}

# TREE
# The bound on skew is an option of the place-and-route tool alone, so the
# tools include passes it in PNR_CTS_OPTIONS, made from CTS_MAX_SKEW.
set_placement_padding -masters [get_lib_cells -quiet */sky130_fd_sc_hd__conb_1] -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(PNR_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# EARLY SRAM CLOCKS
# A macro clock pin on a short branch of the tree can come out earlier than
# the window allows. It gets a clock buffer in front of it, at most three in
# a row, before timing repair sees the tree.
proc sram_clock_offsets {} {
  upvar clock_mean mean clock_flops flops
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match *sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set flops [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $flops}]
}

set sram_delays {}
for {set round 1} {$round <= 3} {incr round} {
  sram_clock_offsets
  set early {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::env(SRAM_CLOCK_PINS) {
      set pin [get_pins [$inst getName]/$name]
      set offset [expr {[get_property $pin arrival_max_rise] - $clock_mean}]
      if {$offset < -$::env(SRAM_CLOCK_WINDOW)} {
        lappend early $pin
        lappend sram_delays [format "round %d: %s/%s at %+.3f ns gets a %s" \
          $round [$inst getName] $name $offset $::env(SRAM_CLOCK_DELAY_CELL)]
      }
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach pin $early {
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins $pin \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
  }
  detailed_placement
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REPAIR
# Case analysis holds scan_en in both modes and hides its tree from repair,
# but sign-off still holds the tree's slews to the limit. The port is freed
# for the design repair, and the SDC is read again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# SRAM CLOCKS
# The SRAM clock pins stay on the clock net and the tree builder treats them
# as register sinks. Each must be clocked within SRAM_CLOCK_WINDOW of the
# mean arrival at the flops, so that no separate macro tree clocks them early.
set sram_report {}
set strays 0
sram_clock_offsets
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $::env(SRAM_CLOCK_PINS) {
    set arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
    set offset [expr {$arrival - $clock_mean}]
    set verdict ok
    if {abs($offset) > $::env(SRAM_CLOCK_WINDOW)} {
      set verdict FAIL
      incr strays
    }
    lappend sram_report [format "%-44s %-5s %7.3f %+7.3f  %s" [$inst getName] $name $arrival $offset $verdict]
  }
}
set sram_report [linsert $sram_report 0 \
  [format "mean arrival at %d flops of clk: %.3f ns" $clock_flops $clock_mean] {*}$sram_delays]

# SCAN ENABLE
# The stitch step built a buffer tree on scan_en, and every net of it must
# still be within the fanout after repair.
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > $::env(SCAN_EN_FANOUT)} {
  error "a net of the scan_en tree drives $widest loads, over $::env(SCAN_EN_FANOUT)"
}

# REPORTS
set report [open $report_dir/cts.rpt w]
puts $report [join $sram_report "\n"]
puts $report "\nscan_en tree: widest net drives $widest loads"
close $report

foreach corner [list $setup_corner $hold_corner] {
  set report [open $report_dir/cts.rpt a]
  puts $report "\nCORNER $corner"
  close $report
  foreach clock {clk hclk} {
    report_clock_skew -clock $clock -scenes $corner -digits 3 >> $report_dir/cts.rpt
    report_clock_latency -clock $clock -scenes $corner -digits 3 >> $report_dir/cts.rpt
  }
}

set report [open $report_dir/cts.rpt a]
puts $report ""
foreach {check corner} [list max $setup_corner min $hold_corner] {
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
close $report
report_design_area

if {$strays} {
  error "$strays SRAM clock pins lie over $::env(SRAM_CLOCK_WINDOW) ns from the flops' mean arrival, see $report_dir/cts.rpt"
}
save_stage cts
