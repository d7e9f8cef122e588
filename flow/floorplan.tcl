source $::env(FLOW_DIR)/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# OUTLINE
set W $::env(DIE_WIDTH)
set H $::env(DIE_HEIGHT)
set NX [expr {$W * (1.0 - $::env(NOTCH_WIDTH_RATIO))}]
set NY [expr {$H * (1.0 - $::env(NOTCH_HEIGHT_RATIO))}]
set margin $::env(CORE_MARGIN)

set die [list 0 0  $W 0  $W $NY  $NX $NY  $NX $H  0 $H]
set core [list $margin $margin \
  [expr {$W - $margin}] $margin \
  [expr {$W - $margin}] [expr {$NY - $margin}] \
  [expr {$NX - $margin}] [expr {$NY - $margin}] \
  [expr {$NX - $margin}] [expr {$H - $margin}] \
  $margin [expr {$H - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(TRACKS_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# NOTCH
# Rows built in the L-shaped core already stop at the notch. A row that still
# reaches into it is cut back, and the blockages keep cells and wires out for
# any step that reads only the bounding box of the die.
set notch [list $NX $NY $W $H]
set notch_x [expr {round($NX * $dbu)}]
set notch_y [expr {round($NY * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set step [$row getSpacing]
  set sites [expr {($notch_x - [lindex $origin 0]) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step
  }
}

# Each obstruction stands one track pitch back from the notch edges, so that
# the lookup pins on those edges keep their clearance to it.
create_blockage -region $notch
foreach layer {met1 met2 met3 met4 met5} {
  set space [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
  create_obstruction -layer $layer \
    -region [list [expr {$NX + $space}] [expr {$NY + $space}] $W $H]
}

# MACROS
# Positions of the lower left corner, taken from the outline's edges so that
# the same plan serves the trial and the frozen outline.
set sram_2k sky130_sram_2kbyte_1rw1r_32x512_8
set sram_1k sky130_sram_1kbyte_1rw1r_32x256_8
set macro_plan [list \
  [list g_engine.0.u_engine.u_rf_a.u_macro $sram_1k MX {300}         {$H - 457.5}] \
  [list g_engine.0.u_engine.u_rf_b.u_macro $sram_1k MX {840}         {$H - 457.5}] \
  [list u_fetch.g_bank.1.u_bank.u_macro    $sram_2k R0 {190}         {1000}] \
  [list u_fetch.g_bank.0.u_bank.u_macro    $sram_2k MY {973.1}       {1000}] \
  [list u_hdr.g_bank.0.u_bank.u_macro      $sram_2k MX {60}          {60}] \
  [list u_hdr.g_bank.1.u_bank.u_macro      $sram_2k MX {803.1}       {60}] \
  [list g_engine.1.u_engine.u_rf_a.u_macro $sram_1k R0 {1800}        {60}] \
  [list g_engine.1.u_engine.u_rf_b.u_macro $sram_1k MX {1800}        {640}] \
  [list g_engine.2.u_engine.u_rf_a.u_macro $sram_1k R0 {$W - 539.8}  {60}] \
  [list g_engine.2.u_engine.u_rf_b.u_macro $sram_1k MX {$W - 539.8}  {640}] \
]

# Synthesis may write a hierarchical name with dots, slashes, brackets or
# underscores, escaped or not, so each part of the path is matched alone.
proc find_macro {path master} {
  set pattern "^[join [split $path .] {(?:[^[:alnum:]]|_)+}]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $path ($master): [llength $found] instances match"
  }
  return [lindex $found 0]
}

# Gap between two boxes {x0 y0 x1 y1}: the channel where they face each
# other, the larger offset where they only meet at a corner, below 0 on overlap.
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

proc edge_gap {box} {
  lassign $box x0 y0 x1 y1
  set gaps [list $x0 $y0 [expr {$::W - $x1}] [expr {$::H - $y1}] [box_gap $box $::notch]]
  return [tcl::mathfunc::min {*}$gaps]
}

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_x0 [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 0] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set top_pitch $::env(SRAM_TOP_PITCH)
set top_offset $::env(SRAM_TOP_OFFSET)
set grid [$tech getManufacturingGrid]

# Each macro goes to the nearest position that has its left edge on the site
# grid, its top edge SRAM_TOP_OFFSET above a multiple of SRAM_TOP_PITCH (the
# global routing cell, where other offsets left the top pins short of tracks)
# and a full channel to the outline and to the macros placed before it.
set placed {}
foreach entry $macro_plan {
  lassign $entry path master orient x_plan y_plan
  set inst [find_macro $path $master]
  set x_plan [expr $x_plan]
  set y_plan [expr $y_plan]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  set column [expr {int(floor(($x_plan - $row_x0) / $site_width))}]
  set k [expr {int(floor(($y_plan + $height - $top_offset) / $top_pitch))}]
  set candidates {}
  foreach dc {-1 0 1 2} {
    foreach dk {-1 0 1 2} {
      set x [expr {$row_x0 + ($column + $dc) * $site_width}]
      set y [expr {($k + $dk) * $top_pitch + $top_offset - $height}]
      set x [expr {round($x * $dbu) / double($dbu)}]
      set y [expr {round($y * $dbu / $grid) * $grid / double($dbu)}]
      lappend candidates [list [expr {hypot($x - $x_plan, $y - $y_plan)}] $x $y]
    }
  }
  set chosen {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate shift x y
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set ok [expr {[edge_gap $box] >= $channel}]
    foreach other $placed {
      if {[box_gap $box [lindex $other 1]] < $channel} {
        set ok 0
      }
    }
    if {$ok} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq {}} {
    error "macro $path: no position near ($x_plan, $y_plan) keeps $channel um channels"
  }
  lassign $chosen shift x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $path [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $orient $shift]
}

# CHANNEL REPORT
set report [open $report_dir/macros.rpt w]
puts $report [format "%-36s %-3s %9s %9s %9s %9s %6s %8s" macro ori x0 y0 x1 y1 shift channel]
set narrow 0
foreach entry $placed {
  lassign $entry path box orient shift
  set gap [edge_gap $box]
  foreach other $placed {
    if {[lindex $other 0] ne $path} {
      set gap [expr {min($gap, [box_gap $box [lindex $other 1]])}]
    }
  }
  if {$gap < $channel} {
    incr narrow
  }
  puts $report [format "%-36s %-3s %9.3f %9.3f %9.3f %9.3f %6.2f %8.2f" $path $orient {*}$box $shift $gap]
}
close $report
if {$narrow} {
  error "$narrow macros overlap or leave a channel under $channel um"
}

# KEEP-OUTS
# A hard blockage one halo wider than each macro keeps cells off its pins.
set halo $::env(MACRO_HALO)
foreach entry $placed {
  lassign [lindex $entry 1] x0 y0 x1 y1
  create_blockage -region [list \
    [expr {max(0, $x0 - $halo)}] [expr {max(0, $y0 - $halo)}] \
    [expr {min($W, $x1 + $halo)}] [expr {min($H, $y1 + $halo)}]]
}

# PINS
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports {names} {
  set result {}
  foreach name $names {
    lappend result {*}[port_bits $name]
  }
  return $result
}

set ingress_pins [ports {ing_valid ing_ready ing_last ing_data}]
set ahb_clock_pins [ports {
  ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_burst ahb_prot ahb_ready
  hclk hresetn clk rst_n
  ahb_wdata ahb_readyout ahb_rdata ahb_resp
}]
set scan_pins [ports {scan_en scan_in_core scan_out_core scan_in_fab scan_out_fab}]
set egress_pins [ports {egr_valid egr_ready egr_last egr_data}]
set request_pins [ports {lkq_valid lkq_ready lkq_tag lkq_key}]
set response_pins [ports {lkr_valid lkr_tag lkr_result}]

# Segments: edge, first and last coordinate along it, pins in order from
# south to north or from west to east. The notch edges are those of the
# lookup block: its west edge at x = NX and its south edge at y = NY.
set pin_plan [list \
  [list west        [expr {$NY + 80}] [expr {$H - 550}]  $ingress_pins] \
  [list west        250               [expr {$NY + 30}]  $ahb_clock_pins] \
  [list west        40                240                $scan_pins] \
  [list south       100               1450               $egress_pins] \
  [list notch_west  [expr {$NY + 20}] [expr {$H - 550}]  $request_pins] \
  [list notch_south [expr {$NX + 20}] [expr {$NX + 580}] $response_pins] \
]

set h_layer [$tech findLayer $::env(IO_PLACER_H)]
set v_layer [$tech findLayer $::env(IO_PLACER_V)]
set length $::env(IO_PIN_LENGTH)

proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[lindex $lines 0] / double($dbu)}] [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]]
}

set pin_report [open $report_dir/pins.rpt w]
set placed_pins {}
foreach segment $pin_plan {
  lassign $segment edge first last names
  if {$edge in {west notch_west}} {
    set layer $h_layer
    lassign [track_grid $layer y] origin pitch
    set size [list $length [expr {[$layer getWidth] / double($dbu)}]]
  } else {
    set layer $v_layer
    lassign [track_grid $layer x] origin pitch
    set size [list [expr {[$layer getWidth] / double($dbu)}] $length]
  }
  set step [expr {($last - $first) / double([llength $names])}]
  set previous -1
  set index 0
  foreach name $names {
    set along [expr {$first + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {$along <= $previous} {
      error "pins $name and its neighbour share a track on the $edge edge"
    }
    switch $edge {
      west        { set location [list [expr {$length / 2}] $along] }
      notch_west  { set location [list [expr {$NX - $length / 2}] $along] }
      south       { set location [list $along [expr {$length / 2}]] }
      notch_south { set location [list $along [expr {$NY - $length / 2}]] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    puts $pin_report [format "%-18s %-12s %-5s %10.3f %10.3f" $name $edge [$layer getName] {*}$location]
    lappend placed_pins $name
    set previous $along
    incr index
  }
}
close $pin_report

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a planned segment: $unplaced"
}

save_stage floorplan
