# LAYOUT AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_def $::env(FIGURES_DEF)

# PARASITICS
# Instance names in the SPEF must use the DEF's divider.
set spef $::env(FIGURES_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} {
  error "$spef: divider $divider, where the layout's is /"
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FIGURES_SDC) {
  read_sdc $sdc
}

set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
set out [open $::env(FIGURES_REPORT) w]
set problems {}

proc ns {value} {
  format %.3f $value
}

proc endpoint_clock {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Kind of a path from its two ends, for the hold listing
proc path_kind {from to} {
  set kinds {}
  foreach pin [list $from $to] {
    if {[regexp {u_macro/} $pin]} {
      lappend kinds sram
    } elseif {![string match */* $pin]} {
      lappend kinds port
    } elseif {[regexp {/(SCD|SCE)$} $pin]} {
      lappend kinds scan
    } elseif {[regexp {/(RESET_B|SET_B)$} $pin]} {
      lappend kinds reset
    } else {
      lappend kinds register
    }
  }
  return [join $kinds -]
}

puts $out "mode        $mode"
puts $out "corner      $corner"
puts $out "layout      $::env(FIGURES_DEF)"
puts $out "parasitics  $spef"
puts $out "constraints $::env(FIGURES_SDC)"
puts $out ""

# WORST SLACK BY CAPTURE CLOCK
# Data checks only: setup or hold at a register, macro or port. Recovery and
# removal at reset pins, and paths under a max delay, are listed apart.
foreach {side label} {max setup min hold} {
  set worst {}
  set async {}
  set bounded {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set to [get_full_name [get_property $path endpoint]]
    set from [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set clock [endpoint_clock $path]
    if {[regexp {/(RESET_B|SET_B)$} $to]} {
      if {$async eq "" || $slack < [lindex $async 0]} {
        set async [list $slack $clock $from $to]
      }
      continue
    }
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack $from $to]
    }
  }
  puts $out "$label slack by capture clock"
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    if {![dict exists $worst $clock]} {
      lappend problems "no $label path captured by $clock"
      puts $out [format "  %-6s %9s" $clock missing]
      continue
    }
    lassign [dict get $worst $clock] slack from to
    puts $out [format "  %-6s %9s  %s -> %s" $clock [ns $slack] $from $to]
    puts $out [format "FIGURE %s_%s_%s_%s_ns %s" $label $clock $mode $corner [ns $slack]]
  }
  if {[dict exists $worst "-"]} {
    lassign [dict get $worst "-"] slack from to
    puts $out [format "  %-6s %9s  %s -> %s" unclocked [ns $slack] $from $to]
  }
  if {$async ne ""} {
    lassign $async slack clock from to
    set check [expr {$side eq "max" ? "recovery" : "removal"}]
    puts $out [format "  %-6s %9s  %s -> %s (%s)" $clock [ns $slack] $from $to $check]
  }
  puts $out ""
}

# CROSSING BOUND
# Paths between the clocks carry set_max_delay -ignore_clock_latency.
puts $out "worst path under the crossing bound"
set crossing {}
foreach {from_clock to_clock} {clk hclk hclk clk} {
  set paths [find_timing_paths -path_delay max -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
    -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $out [format "  %-4s -> %-4s %9s  %s -> %s" $from_clock $to_clock [ns $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$crossing eq "" || $slack < $crossing} {
        set crossing $slack
      }
    }
  }
}
if {$crossing eq ""} {
  lappend problems "no path between the clocks under a bound"
} else {
  puts $out [format "FIGURE crossing_%s_%s_ns %s" $mode $corner [ns $crossing]]
}
puts $out ""

# SRAM PINS
# Their views are typical only, so hold into them is checked with the
# margin that the SDC sets on their clock pins.
puts $out "worst hold at SRAM pins"
set sram_cells [get_cells -filter "ref_name =~ sky130_sram_*" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
foreach {label option pins} [list into -to $sram_inputs from -from $sram_outputs] {
  set paths [find_timing_paths -path_delay min $option $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend problems "no hold path $label an SRAM"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "  %-4s %9s  %s -> %s" $label [ns [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out ""

# WORST HOLD PATHS
set count $::env(FIGURES_HOLD_PATHS)
puts $out "the $count worst hold paths, one per endpoint"
puts $out [format "  %9s  %-6s %-18s %s" slack clock kind "startpoint -> endpoint"]
set listed 0
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  if {$listed == $count} {
    break
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $out [format "  %9s  %-6s %-18s %s -> %s" [ns [get_property $path slack]] [endpoint_clock $path] \
    [path_kind $from $to] $from $to]
  incr listed
}
if {$listed < $count} {
  lappend problems "only $listed hold paths found"
}

foreach problem $problems {
  puts $out "FAIL $problem"
}
close $out

if {[llength $problems]} {
  error "timing figures for $mode at $corner: [join $problems {; }]"
}
