# LAYOUT AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  # Clock nets get the RC of the clock layers, as in the clock tree stage.
  source $::env(SETRC_FILE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# The SDC propagates its clocks once it is told that the tree is built, as
# in the flow after clock tree synthesis. A clock that stays ideal all the
# same fails the report.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set problems {}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

# Latency of a clock pin: the rising edge, midway between its early and late
# arrival, so that the derates do not widen the skew.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# PORT PATHS
# Registers that capture from a data input or launch to a data output.
# Clocks, resets and scan ports are no port paths of the functional mode.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_name $port]
    set skip 0
    foreach pattern $::env(CLOCK_PORT_EXCLUDE) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}

set port_instances {}
foreach end [find_timing_paths -from [data_ports [all_inputs -no_clocks]] -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
  if {$cell ne ""} {
    dict set port_instances [get_full_name $cell] 1
  }
}
foreach end [find_timing_paths -to [data_ports [all_outputs]] -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
  if {$cell ne ""} {
    dict set port_instances [get_full_name $cell] 1
  }
}

# SINKS BY CLOCK
set tree_lines {}
set sink_lines {}
set macro_clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set propagated [expr {[get_property $clock is_propagated] ? "yes" : "no"}]
  if {$propagated ne "yes"} {
    lappend problems "clock $name is ideal, the SDC does not propagate it"
  }

  set registers {}
  set srams {}
  set ports {}
  set sinks {}
  set unclocked 0
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    set value [latency $pin]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    if {[dict exists $macro_masters [get_property $cell ref_name]]} {
      lappend srams $value
      dict set macro_clocked [get_full_name $cell] 1
    } else {
      lappend registers $value
      if {[dict exists $port_instances [get_full_name $cell]]} {
        lappend ports $value
      }
    }
  }
  if {$unclocked} {
    lappend problems "$unclocked clock pins of $name have no arrival"
  }
  if {[llength $registers] == 0} {
    lappend problems "clock $name reaches no registers"
  }
  if {[llength $ports] == 0} {
    lappend problems "clock $name has no registers on port paths"
  }

  # TREE
  # Tree cells are counted from the clock port through buffers, inverters
  # and clock gates. Every register and macro clock pin must sit behind at
  # least one of them.
  set direct 0
  set cells 0
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "clock $name has no port net in the layout"
      continue
    }
    set queue [list [list [get_nets [[$bterm getNet] getName]] 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $seen [get_full_name $cell]]} {
          continue
        }
        if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)\w*_\d+$|__s?dlclkp_\d+$} [get_property $cell ref_name]]} {
          dict set seen [get_full_name $cell] 1
          incr cells
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend queue [list [get_nets -of_objects $output] [expr {$depth + 1}]]
          }
        } elseif {$depth == 0 && [dict exists $sinks [get_full_name $pin]]} {
          incr direct
        }
      }
    }
  }
  if {$cells == 0 || $direct > 0} {
    lappend problems "clock $name has no built tree: $cells buffers, inverters and clock gates, $direct register or macro pins on the port net"
  }

  lappend tree_lines [format "%-6s %-10s %10d %18d" $name $propagated $cells $direct]
  foreach {label values} [list registers $registers srams $srams port_registers $ports] {
    lappend sink_lines [format "%-6s %-15s %6s %8s %8s %8s %8s" $name $label {*}[statistics $values]]
  }
}

set macros 0
foreach inst [$block getInsts] {
  incr macros [[$inst getMaster] isBlock]
}
if {[dict size $macro_clocked] != $macros} {
  lappend problems "[expr {$macros - [dict size $macro_clocked]}] of $macros macros have no clock pin on any clock"
}

# REPORT
set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_REPORT) w]
puts $out "corner      $corner"
puts $out "layout      $::env(CLOCK_DEF)"
puts $out "constraints $::env(CLOCK_SDC)"
puts $out "parasitics  $parasitics"
puts $out ""
puts $out [format "%-6s %-10s %10s %18s" clock propagated tree_cells sinks_on_port_net]
puts $out [join $tree_lines "\n"]
puts $out ""
puts $out [format "%-6s %-15s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
puts $out [join $sink_lines "\n"]
foreach problem $problems {
  puts $out "FAIL $problem"
}
close $out

if {[llength $problems]} {
  error "clock report for $corner: [join $problems {; }]"
}
