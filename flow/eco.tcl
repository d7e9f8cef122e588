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

set input $::env(ECO_INPUT)
set stage $::env(ECO_OUTPUT)
read_db $layout_dir/$input.odb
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
set summary $report_dir/$stage.rpt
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
    write_spef $layout_dir/${stage}_in_$corner.spef
  }
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $layout_dir/${stage}_in_$corner.spef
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

global_route -start_incremental

# FUNCTIONAL PATCH
# ECO_PATCH names the patch that scripts/eco_patch.py wrote from the new
# synthesized netlist: cells to copy, register and macro pins to rewire, and
# registers to remove. Without it the stage only repairs timing.
set patch_cells {}
if {$::env(ECO_PATCH) ne ""} {
  source $::env(ECO_PATCH)
  set db [ord::get_db]
  set ties 0

  proc inst_of {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "patch names $name, which the layout lacks"
    }
    return $inst
  }

  proc net_of {ref} {
    lassign $ref kind first second
    switch $kind {
      pin {
        set iterm [[inst_of $first] findITerm $second]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "pin $first/$second has no net in the layout"
        }
        return [$iterm getNet]
      }
      net {
        set net [$::block findNet $first]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block $first]
        }
        return $net
      }
      const {
        # Each constant load gets a tie cell of its own, as in the layout stages
        set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(ECO_TIE_CELL)] eco_tie_$::ties]
        set net [odb::dbNet_create $::block eco_tie_net_$::ties]
        incr ::ties
        lappend ::patch_cells $tie
        [$tie findITerm [expr {$first ? "HI" : "LO"}]] connect $net
        return $net
      }
    }
    error "unknown reference $ref"
  }

  # NEW CELLS
  foreach cell $eco_cells {
    lassign $cell name master pins source
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "cannot create $name of $master"
    }
    lappend patch_cells $inst
  }
  foreach cell $eco_cells {
    lassign $cell name master pins source
    set inst [$block findInst $name]
    foreach pin $pins {
      lassign $pin mterm ref
      [$inst findITerm $mterm] connect [net_of $ref]
    }
  }

  # REWIRED PINS
  set orphans {}
  foreach rewire $eco_rewires {
    lassign $rewire name mterm ref
    set iterm [[inst_of $name] findITerm $mterm]
    set net [net_of $ref]
    if {[$iterm getNet] ne "NULL"} {
      lappend orphans [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }

  # REMOVED REGISTERS
  # Each keeps its place in its scan chain until the dead logic is gone:
  # then whatever still hangs on its output is moved to its scan input.
  set removed_scan {}
  foreach name $eco_removed {
    set inst [inst_of $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      if {$mterm in {Q SCD}} {
        continue
      }
      lappend orphans $net
      $iterm disconnect
    }
    lappend removed_scan $inst
  }

  # DEAD LOGIC
  # A cell whose outputs drive nothing is removed, and then the drivers of
  # its inputs are looked at again. Antenna diodes do not count as loads.
  # A gate whose outputs are all unconnected is no load either: repair
  # leaves such buffers as extra loads on some nets.
  proc dead_end {inst} {
    set master [$inst getMaster]
    if {[string match *__diode_* [$master getName]]} {
      return 1
    }
    if {[$master getType] ne "CORE" || [regexp {__(s?e?df|s?dl)} [$master getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
    return 1
  }
  proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dead_end [$iterm getInst]]} {
        incr count
      }
    }
    return $count
  }
  proc drop_net {net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dead_end $inst]} {
        lappend ::swept_cells [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
  proc sweep {nets} {
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[catch {$net getName}] || [loads $net] > 0} {
          continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          drop_net $net
          continue
        }
        set master [$driver getMaster]
        if {[$master getType] ne "CORE" || [regexp {__(s?e?df|s?dl)} [$master getName]] ||
            [$driver getName] in $::eco_removed} {
          continue
        }
        set busy 0
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set busy 1
          }
        }
        if {$busy} {
          continue
        }
        set outputs {}
        foreach iterm [$driver getITerms] {
          set input [$iterm getNet]
          if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            lappend outputs $input
          } else {
            lappend next $input
          }
        }
        lappend ::swept_cells [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
          drop_net $output
        }
      }
      set nets $next
    }
  }
  set swept_cells {}
  sweep $orphans

  foreach inst $removed_scan {
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    set moved 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SCD" &&
            ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)|__(and2|diode)_} [[$load getMaster] getName]]} {
          set path [list [$load getName]]
          set cell $load
          for {set step 0} {$step < 30} {incr step} {
            set out NULL
            foreach pin [$cell getITerms] {
              if {[$pin isOutputSignal]} {
                set out [$pin getNet]
              }
            }
            if {$out eq "NULL"} {
              break
            }
            set next NULL
            foreach pin [$out getITerms] {
              if {[$pin isInputSignal]} {
                set next [$pin getInst]
                lappend path "[$out getName]>[$next getName]/[[$pin getMTerm] getName]([[$next getMaster] getName])"
                break
              }
            }
            if {$next eq "NULL"} {
              break
            }
            set cell $next
          }
          error "removed register [$inst getName] still drives [$load getName]/[[$iterm getMTerm] getName]: [join $path { }]"
        }
        $iterm disconnect
        $iterm connect $scan_in
        incr moved
      }
    }
    foreach bterm [$output getBTerms] {
      error "removed register [$inst getName] drives port [$bterm getName]"
    }
    set name [$inst getName]
    lappend swept_cells $name
    odb::dbInst_destroy $inst
    drop_net $output
    puts "removed $name: $moved scan loads moved to its scan input"
  }

  # PLACEMENT OF NEW CELLS
  # Each new cell starts at the mean place of the placed cells on its nets,
  # over a few rounds, since new cells can hang on new cells alone.
  set unplaced $patch_cells
  for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && [$peer getPlacementStatus] in {PLACED LOCKED FIRM}} {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
    set unplaced $left
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour"
  }

  # The first places come from old cells alone, which spreads a chain of new
  # cells over the whole span of its ends. More rounds over every neighbour,
  # new cells included, pull each chain together.
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $patch_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst} {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }

  # SPREAD
  # The rounds above pull a large patch into a few gcells. Global placement,
  # with every other cell locked, then spreads the new cells to the target
  # density from where they stand, and leaves the netlist as it is.
  set new_names {}
  foreach inst $patch_cells {
    dict set new_names [$inst getName] 1
  }
  set spread_locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend spread_locked $inst
    }
  }
  global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0
  foreach inst $spread_locked {
    $inst setPlacementStatus PLACED
  }

  set report [open $summary a]
  puts $report "patch: [llength $eco_cells] cells copied, $ties tie cells, [llength $eco_rewires] pins rewired"
  puts $report "patch: [llength $eco_removed] registers removed, [llength $swept_cells] cells swept with them"
  close $report
  # A swept name no longer belongs to a released cell, so a new cell that
  # takes it is renamed below.
  foreach name $swept_cells {
    dict unset cells $name
  }
  set file [open $report_dir/${stage}_swept.rpt w]
  puts $file [join [lsort $swept_cells] "\n"]
  close $file
  global_connect
}

# CLOCK EDITS
# ECO_CLOCK names the edits that flow/clock_balance.tcl wrote from the routed
# layout: tree cells to resize, and buffers to put in front of early flops.
set clock_resized {}
if {$::env(ECO_CLOCK) ne ""} {
  source $::env(ECO_CLOCK)
  foreach swap $clock_swaps {
    lassign $swap name master
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "clock edit names $name, which the layout lacks"
    }
    replace_cell $cell [get_lib_cells */$master]
    dict set clock_resized $name 1
  }
  set index 0
  foreach delay $clock_delays {
    lassign $delay master names x y
    set pins [get_pins $names]
    if {[llength $pins] != [llength $names]} {
      error "clock edit $index names [llength $names] pins, of which the layout has [llength $pins]"
    }
    insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_$index -net_name eco_clock_net_$index
    incr index
  }
  set report [open $summary a]
  puts $report "clock: [llength $clock_swaps] tree cells resized, $index delay buffers added"
  close $report
}

# RELEASED CELLS
# Cells of the released layout keep their size and place. Only the patch's
# cells and what the ECO adds, whose names start with eco_, may be resized.
# A clock round holds every cell of its input but the tree cells that it
# resized. Repair may also move the cells that it works on, so the held
# cells stay locked in place until the legalization below is done.
set held {}
set held_placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$::env(ECO_CLOCK) eq ""} {
    set hold [expr {![string match eco_* $name]}]
  } else {
    set hold [expr {[dict exists $cells $name] && ![dict exists $clock_resized $name]}]
  }
  if {$hold && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    lappend held $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_placed $inst
    }
  }
}

# REPAIR
# As in the layout stages, scan_en is freed from case analysis for the design
# repair, so that its tree keeps to the slew limit.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits_before.rpt
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
read_constraints
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Setup repair sizes loads up without looking again at their drivers, which
# can leave a small driver over the slew limit. A second design repair mends
# those, and setup repair then takes back what its buffers cost.
unset_case_analysis [get_ports scan_en]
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
foreach inst [concat $locked $held_placed] {
  $inst setPlacementStatus PLACED
}
check_placement

# Cells of the input layout that legalization moved, for the frozen check
set file [open $report_dir/${stage}_moved.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts $file $name
  }
}
close $file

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
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
detailed_route \
  -output_drc $report_dir/${stage}_drc.rpt \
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
drt::check_drc -output_file $report_dir/${stage}_check_drc.rpt
set notch_x [expr {$::env(DIE_WIDTH) * (1.0 - $::env(NOTCH_WIDTH_RATIO))}]
set notch_y [expr {$::env(DIE_HEIGHT) * (1.0 - $::env(NOTCH_HEIGHT_RATIO))}]
set file [open $report_dir/${stage}_check_drc.rpt]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
close $file
if {[llength $lines] % 3} {
  error "$report_dir/${stage}_check_drc.rpt does not hold whole markers of three lines"
}
set outline {}
set markers {}
foreach {type sources box} $lines {
  set number {(-?[\d.]+)}
  if {![regexp {^violation type: (.+)$} $type -> kind] ||
      ![regexp {^\s*srcs: (.*)$} $sources -> sources] ||
      ![regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $box -> x0 y0 x1 y1 layer]} {
    error "unread marker in $report_dir/${stage}_check_drc.rpt: $type | $sources | $box"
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
set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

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

# NEW NAMES
# Cells that this round added take the round's name as a prefix, so that no
# new cell reuses the name of a swept one, and every cell of the ECO is seen
# as such.
foreach inst $held {
  $inst setDoNotTouch 0
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] && ![string match eco_* $name] && ![string match FILLER_* $name]} {
    $inst rename ${stage}_$name
    incr renamed
  }
}
set report [open $summary a]
puts $report "cells added by repair and renamed: $renamed"
close $report

# DATABASE
save_stage $stage

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and the
# inverter pairs of repair to the next flop's SCD pin, and ends at the gate
# of its scan output. The report has the stitch step's format, for the scan
# shift check.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 50 && [llength $nets]} {incr depth} {
    set later {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out_* [$bterm getName]]} {
          lappend found [list end [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)|__(inv|clkinv)_|__and2_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend later [$output getNet]
            }
          }
        }
      }
    }
    set nets $later
  }
  return $found
}

set file [open $report_dir/${stage}_scan_chains.rpt w]
puts $file [format "%-6s %6s %8s  %s" chain flops wire_um "first and last flop"]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^scan_in_(core|fab)\[(\d+)\]$} $bterm -> domain index]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set order {}
  set wire 0
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      error "scan chain $domain$index: [llength $next] successors after [llength $order] flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "end"} {
      break
    }
    if {[llength $order]} {
      lassign [[lindex $order end] getLocation] x0 y0
      lassign [$object getLocation] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lappend order $object
    set net [[$object findITerm Q] getNet]
  }
  puts $file [format "%-6s %6d %8.0f  %s -> %s" $domain$index [llength $order] [expr {$wire / double($dbu)}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file

# TIMING ON EXTRACTED PARASITICS
foreach {corner rules} [list $setup_corner $::env(RCX_RULES_SETUP) $hold_corner $::env(RCX_RULES_HOLD)] {
  extract_parasitics -ext_model_file $rules
  write_spef $layout_dir/${stage}_$corner.spef
}
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $layout_dir/${stage}_$corner.spef
}
write_slacks after
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
