source $::env(FLOW_DIR)/load.tcl
load_stage placed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
if {[catch {read_constraints} message]} {
  lappend failures "constraints: $message"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that a set_max_delay alone bounds, such as
# the first stage of a synchronizer. Those are timed, so each listed endpoint
# is kept only if no constrained path reaches it.
set listing $report_dir/unconstrained.rpt
check_setup -unconstrained_endpoints -no_clock -verbose > $listing
set file [open $listing]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*$}]
close $file
set names [lmap line $lines {
  if {[regexp {^\s+(\S+)$} $line -> name]} { set name } else { continue }
}]
if {[llength $lines] && [llength $names] == 0} {
  lappend failures "timing: no endpoint can be read from $listing"
}
set loose {}
foreach name $names {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    set object [get_ports -quiet $pattern]
  }
  set timed 0
  if {$object ne ""} {
    foreach path_end [find_timing_paths -to $object -path_delay max] {
      if {![$path_end is_unconstrained]} {
        set timed 1
      }
    }
  }
  if {!$timed} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  lappend failures "timing: [llength $loose] unconstrained endpoints or unclocked registers, first [lindex $loose 0]"
}

# MACROS
set W $::env(DIE_WIDTH)
set H $::env(DIE_HEIGHT)
set notch_x [expr {round($W * (1.0 - $::env(NOTCH_WIDTH_RATIO)) * $dbu)}]
set notch_y [expr {round($H * (1.0 - $::env(NOTCH_HEIGHT_RATIO)) * $dbu)}]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: orientation [$inst getOrient] turns its supply strips"
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > round($W * $dbu) || $y1 > round($H * $dbu) ||
      ($x1 > $notch_x && $y1 > $notch_y)} {
    lappend failures "macro $name: outside the L-shaped die"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}
if {[llength $macros] == 0} {
  lappend failures "macros: none in the design"
}

# CELL PLACEMENT
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 10} {
  lappend failures "supply: [expr {$loose - 10}] more supply pins are not connected"
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net: $message"
  }
}

# VERDICT
set report [open $report_dir/flow_checks.rpt.new w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "[llength $macros] macros, [llength $failures] failures"
close $report
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
file rename -force $report_dir/flow_checks.rpt.new $report_dir/flow_checks.rpt
