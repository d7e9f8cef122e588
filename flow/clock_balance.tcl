# LAYOUT AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SETUP_LIB_FILES) {
  read_liberty $lib
}
set layout_dir $::env(LAYOUT_DIR)
set input $::env(BALANCE_INPUT)
read_def $layout_dir/$input.def
read_spef $layout_dir/${input}_$::env(SETUP_CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(DONT_USE_TCL)
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set block [ord::get_db_block]
set clock_name $::env(BALANCE_CLOCK)
set report [open $::env(BALANCE_REPORT) w]

# Odb and the timer escape brackets differently, so names are compared bare.
proc bare {name} {
  string map {\\ {}} $name
}

# FLOP GROUPS
# The flops on one clock net form a group, and the net's driver is the tree's
# last cell above them. Macro clock pins stay where they are.
set groups {}
set pin_objects {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [bare [get_full_name $pin]]
  set inst [$block findInst [file dirname $name]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm [file tail $name]] getNet]
  dict lappend groups [$net getName] $name
  dict set pin_objects $name $pin
}

# Arrival midway between early and late, as sign-off counts clock latency
proc arrival {name} {
  set pin [dict get $::pin_objects $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc all_arrivals {} {
  set values {}
  foreach name [dict keys $::pin_objects] {
    lappend values [arrival $name]
  }
  return $values
}

# Time outside the window, summed over the flops
proc excess {values} {
  set total 0.0
  foreach value $values {
    if {$value < $::low} {
      set total [expr {$total + $::low - $value}]
    } elseif {$value > $::high} {
      set total [expr {$total + $value - $::high}]
    }
  }
  return $total
}

proc summary {title} {
  set values [all_arrivals]
  set line [format "%-8s flops %d  earliest %.3f  latest %.3f  spread %.3f  outside %d  excess %.3f ns" $title \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [llength [lmap value $values {expr {$value < $::low || $value > $::high ? 1 : [continue]}}]] [excess $values]]
  puts $::report $line
  puts $line
}

# WINDOW
# The tree was built to CTS_MAX_SKEW. The window has that width around the
# mean arrival at the flops.
set values [all_arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set low [expr {$mean - $::env(CTS_MAX_SKEW) / 2.0}]
set high [expr {$mean + $::env(CTS_MAX_SKEW) / 2.0}]
puts $report [format "window   %.3f to %.3f ns at %s, mean %.3f ns" $low $high $::env(SETUP_CORNER) $mean]
summary before

proc names_range {names} {
  set values [lmap name $names {arrival $name}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# WIRE ESTIMATE
# A net whose pins change loses its parasitics, so it gets the capacitance of
# a wire along the spanning tree of its pins.
proc tree_length {points} {
  set done [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0.0
  while {[llength $left]} {
    set best 1e12
    set best_index 0
    set index 0
    foreach point $left {
      lassign $point x y
      foreach other $done {
        lassign $other u v
        set distance [expr {abs($x - $u) + abs($y - $v)}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend done [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
  }
  return $length
}

proc estimate_wire {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set_load -wire_load [expr {[tree_length $points] * $::env(BALANCE_WIRE_CAP)}] [get_nets [$net getName]]
}

# EARLY GROUPS
# A group whose flops all arrive before the window gets a buffer of its own
# between its net and its flops, sized so that the group lands closest to the
# middle of the window without passing its end. A group for which every size
# passes the end is left as it is.
set delays {}
set middle [expr {($low + $high) / 2.0}]
set dbu [$block getDbUnitsPerMicron]
dict for {net names} $groups {
  lassign [names_range $names] first last
  if {$last >= $low} {
    continue
  }
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[$block findInst [file dirname $name]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(BALANCE_DELAY_CELLS) 0]] \
    -load_pins [lmap name $names {dict get $pin_objects $name}] -location [list $x $y] \
    -buffer_name clock_balance -net_name clock_balance_net]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set source [$block findNet $net]
  set split [[$buffer_inst findITerm X] getNet]
  estimate_wire $source
  estimate_wire $split

  set best ""
  set best_distance 1e9
  foreach cell $::env(BALANCE_DELAY_CELLS) {
    replace_cell $buffer [get_lib_cells */$cell]
    lassign [names_range $names] new_first new_last
    if {$new_last > $high} {
      continue
    }
    set distance [expr {abs(($new_first + $new_last) / 2.0 - $middle)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
      set best_range [list $new_first $new_last]
    }
  }
  if {$best eq ""} {
    foreach iterm [$split getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $split
    estimate_wire $source
    lassign [names_range $names] again_first again_last
    if {abs($again_first - $first) > 0.05 || abs($again_last - $last) > 0.05} {
      error [format "group of %s reads %.3f to %.3f ns after its trial buffer was taken out, %.3f to %.3f ns before" \
        $net $again_first $again_last $first $last]
    }
    puts $report [format "skip     %-40s %2d flops at %.3f to %.3f ns: every buffer passes the window" \
      $net [llength $names] $first $last]
    continue
  }
  replace_cell $buffer [get_lib_cells */$best]
  lappend delays [list $best [lsort $names] [format %.3f $x] [format %.3f $y]]
  puts $report [format "delay    %-40s %2d flops at %.3f to %.3f ns, %s to %.3f to %.3f ns" $net [llength $names] \
    $first $last $best {*}$best_range]
}
summary delayed

# LATE GROUPS
# Above a late group, each buffer and clock gate is tried at the larger sizes
# of the tree's buffers and of the gates. A size is kept when it lowers the
# time outside the window summed over every flop, since a larger cell also
# speeds up the other groups below it. The wires keep their extracted
# parasitics, so the timer's figure for a new size is close to the routed one.
set swaps {}
set late {}
dict for {net names} $groups {
  lassign [names_range $names] first last
  if {$last > $high} {
    lappend late [list $net $last]
  }
}
foreach item [lsort -real -decreasing -index 1 $late] {
  set net [$block findNet [lindex $item 0]]

  set chain {}
  for {set inst [driver_of $net]} {$inst ne "NULL"} {} {
    set master [[$inst getMaster] getName]
    if {[regexp {__clkbuf_\d+$} $master]} {
      set clock_input A
    } elseif {[regexp {__sdlclkp_\d+$} $master]} {
      set clock_input CLK
    } else {
      break
    }
    lappend chain $inst
    set inst [driver_of [[$inst findITerm $clock_input] getNet]]
  }
  foreach inst $chain {
    set name [$inst getName]
    if {[dict exists $swaps $name]} {
      continue
    }
    set original [[$inst getMaster] getName]
    set best $original
    set best_excess [excess [all_arrivals]]
    set sizes $::env(CTS_BUFFERS)
    if {[string match *__sdlclkp_* $original]} {
      set sizes $::env(BALANCE_GATE_CELLS)
    }
    foreach size $sizes {
      if {[regexp {_(\d+)$} $size -> drive] && [regexp {_(\d+)$} $original -> now] && $drive <= $now} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */$size]
      set trial [excess [all_arrivals]]
      if {$trial < $best_excess - 0.001} {
        set best $size
        set best_excess $trial
      }
    }
    replace_cell [get_cells $name] [get_lib_cells */$best]
    if {$best ne $original} {
      dict set swaps $name $best
      puts $report [format "swap     %-40s %s -> %s" $name $original $best]
    }
  }
}
summary resized

foreach net [dict keys $groups] {
  set names [dict get $groups $net]
  lassign [names_range $names] first last
  if {$first < $low || $last > $high} {
    puts $report [format "outside  %-40s %2d flops at %.3f to %.3f ns" $net [llength $names] $first $last]
  }
}

# EDITS
# The ECO round applies the same edits to the routed database.
set out [open $::env(BALANCE_EDITS) w]
puts $out "# Generated by flow/clock_balance.tcl from $input at $::env(SETUP_CORNER)"
puts $out "set clock_swaps {"
dict for {name master} $swaps {
  puts $out "  [list [list $name $master]]"
}
puts $out "}"
puts $out "set clock_delays {"
foreach delay $delays {
  puts $out "  [list $delay]"
}
puts $out "}"
close $out
close $report
