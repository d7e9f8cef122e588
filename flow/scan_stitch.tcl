source $::env(FLOW_DIR)/load.tcl
load_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_en [[$block findBTerm scan_en] getNet]

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {name x y} into groups of the given sizes by cutting the
# larger side of their box again and again, so that each group is compact.
proc split_by_location {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sizes] / 2}]
  set first [tcl::mathop::+ 0 {*}[lrange $sizes 0 [expr {$half - 1}]]]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$first - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $first end] [lrange $sizes $half end]]]
}

proc equal_sizes {count groups} {
  set sizes {}
  for {set i 0} {$i < $groups} {incr i} {
    lappend sizes [expr {$count / $groups + ($i < $count % $groups ? 1 : 0)}]
  }
  return $sizes
}

# Orders a group in bands that run across its shorter side, each band the
# other way from the last, from the south or west end.
proc serpentine {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set wide [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set tall [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set band [expr {max(1.0, sqrt(2.0 * $wide * $tall / [llength $items]))}]
  set keyed {}
  foreach item $items {
    lassign $item name x y
    if {$tall >= $wide} {
      set row [expr {int(($y - $y0) / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
    } else {
      set row [expr {int(($x - $x0) / $band)}]
      set along [expr {$row % 2 ? -$y : $y}]
    }
    lappend keyed [list $row $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# CLOCK DOMAINS
# The clock of a flop is found by walking from its CLK pin back through
# buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes through $master ([$inst getName])"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

set domains {clk core hclk fab}
set flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    continue
  }
  if {[$scd getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port, which has no scan chains"
  }
  lassign [location $scd] x y
  dict lappend flops $port [list [$inst getName] $x $y]
}

# STITCH
set and_master [$db findMaster $::env(SCAN_OUT_GATE)]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops wire_um "first and last flop"]
dict for {port suffix} $domains {
  if {![dict exists $flops $port]} {
    error "no scan flops on clock $port"
  }
  set groups [split_by_location [dict get $flops $port] [equal_sizes [llength [dict get $flops $port]] $chains]]
  for {set i 0} {$i < $chains} {incr i} {
    # Falling-edge flops lead their chain, so that each one still adds a stage.
    set order [serpentine [lindex $groups $i]]
    set falling {}
    set rising {}
    foreach item $order {
      set master [[[$block findInst [lindex $item 0]] getMaster] getName]
      if {[regexp {__s?df\w*n_\d+$} $master]} {
        lappend falling $item
      } else {
        lappend rising $item
      }
    }
    set order [concat $falling $rising]
    set in_port [$block findBTerm "scan_in_${suffix}\[$i\]"]
    set out_port [$block findBTerm "scan_out_${suffix}\[$i\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan ports for chain $suffix $i"
    }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_${suffix}\[$i\]"]
      $in_port connect $net
    }
    set wire 0
    set previous [location $in_port]
    foreach item $order {
      set inst [$block findInst [lindex $item 0]]
      [$inst findITerm SCD] connect $net
      set here [lrange $item 1 2]
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # Scan output gate: 0 while scan_en is 0, as the RTL ties the port low.
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      drop_if_unloaded $old
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_${suffix}_gate_$i"]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B] connect $net
    set out_net [odb::dbNet_create $block "scan_out_${suffix}\[$i\]"]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net
    lassign [location $out_port] px py
    $gate setLocation [expr {$px + round(20 * $dbu)}] $py
    $gate setPlacementStatus PLACED

    puts $report [format "%-6s %6d %8.0f  %s -> %s" ${suffix}$i [llength $order] [expr {$wire / double($dbu)}] \
      [lindex $order 0 0] [lindex $order end 0]]
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are grouped by
# location under buffers, level by level, until the port drives one group.
set fanout $::env(SCAN_EN_FANOUT)
set buffer [$db findMaster $::env(SCAN_EN_BUFFER)]
set loads [$scan_en getITerms]
set level 0
while {[llength $loads] > $fanout} {
  incr level
  set items [lmap pin $loads {list $pin {*}[location $pin]}]
  set count [expr {([llength $items] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach group [split_by_location $items [equal_sizes [llength $items] $count]] {
    set buf [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set xs 0
    set ys 0
    foreach item $group {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
      set xs [expr {$xs + [lindex $item 1]}]
      set ys [expr {$ys + [lindex $item 2]}]
    }
    [$buf findITerm X] connect $net
    [$buf findITerm A] connect $scan_en
    $buf setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buf setPlacementStatus PLACED
    lappend next [$buf findITerm A]
    incr index
  }
  puts $report "scan_en tree level $level: $index buffers"
  set loads $next
}
close $report

global_connect
save_stage scan_stitch
