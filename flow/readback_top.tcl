# KIT VIEWS AND BLOCK
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(READBACK_LEF)
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set instances [$block getInsts]
if {[llength $instances] != 1} {
  error "the top holds [llength $instances] instances, not the block alone"
}
set instance [lindex $instances 0]
set master [$instance getMaster]

# FLOORPLAN
# The die leaves a margin on every side of the block for the routes to the
# top's own pins.
lassign $::env(READBACK_ORIGIN) origin_x origin_y
set margin $::env(READBACK_MARGIN)
set die_width [expr {$origin_x + double([$master getWidth]) / $units + $margin}]
set die_height [expr {$origin_y + double([$master getHeight]) / $units + $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site $::env(PLACE_SITE)
source $::env(TRACKS_FILE)

$instance setOrient R0
$instance setLocation [expr {round($origin_x * $units)}] [expr {round($origin_y * $units)}]
$instance setPlacementStatus FIRM

# PINS AND ROUTES
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $::env(READBACK_DRC)

# RESULTS
# The router may add antenna diodes on the top's long nets, so each net
# counts the block's pins apart from other instances' pins.
set dump [open $::env(READBACK_DUMP) w]
puts $dump "origin $origin_x $origin_y"
puts $dump "die $die_width $die_height"
foreach added [$block getInsts] {
  if {$added ne $instance} {
    puts $dump "added [$added getName] [[$added getMaster] getName]"
  }
}
foreach net [$block getNets] {
  set state [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]
  set block_pins 0
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $instance} {
      incr block_pins
    }
  }
  puts $dump "net [$net getName] $state $block_pins [llength [$net getBTerms]] [llength [$net getITerms]]"
}
close $dump
