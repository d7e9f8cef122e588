source $::env(FLOW_DIR)/load.tcl
load_stage scan_swap
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHANNEL BLOCKAGES
# The placer fills the narrow channels between facing macros, and global
# routing then overflows where they open out. A soft blockage over each such
# channel, run on past both ends, keeps cells out of it in global placement.
set widest [expr {round($::env(CHANNEL_BLOCKAGE_WIDTH) * $dbu)}]
set mouth [expr {round($::env(CHANNEL_BLOCKAGE_MOUTH) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set channels 0
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 <= $widest && $high_y > $low_y} {
      set region [list $ax1 [expr {$low_y - $mouth}] $bx0 [expr {$high_y + $mouth}]]
    } elseif {$by0 > $ay1 && $by0 - $ay1 <= $widest && $high_x > $low_x} {
      set region [list [expr {$low_x - $mouth}] $ay1 [expr {$high_x + $mouth}] $by0]
    } else {
      continue
    }
    lassign $region x0 y0 x1 y1
    set x0 [expr {max($x0, [$die xMin])}]
    set y0 [expr {max($y0, [$die yMin])}]
    set x1 [expr {min($x1, [$die xMax])}]
    set y1 [expr {min($y1, [$die yMax])}]
    create_blockage -soft -region [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
    incr channels
  }
}
puts "soft blockages over $channels macro channels"

# GLOBAL PLACEMENT
# Timing still weights the nets, but the placer's own buffering is not kept.
# Sized against cells that had not yet settled, it left over 7,000 buffers
# and inverter pairs that no later step took out (run r09). The repair after
# legal placement buffers only what the final wires need.
set options [list -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage global_place
