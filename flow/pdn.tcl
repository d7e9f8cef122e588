source $::env(FLOW_DIR)/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TAPS AND END CAPS
set halo $::env(MACRO_HALO)
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(ENDCAP_CELL_NAME) \
  -distance $::env(TAPCELL_DISTANCE) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)

# TAP COVERAGE
# Each well of a row is shared with the row above or the row below, so every
# row piece must be covered twice: by its own taps with those of the row
# above, and by its own taps with those of the row below. Short pieces beside
# a macro are where this fails.
set tap_master $::env(TAP_CELL_NAME)
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set taps_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($::env(TAP_MAX_DISTANCE) * $dbu)}]
set uncovered {}
dict for {y spans} $rows_at {
  foreach neighbour [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
    set taps {}
    foreach row_y [list $y $neighbour] {
      if {[dict exists $taps_at $row_y]} {
        lappend taps {*}[dict get $taps_at $row_y]
      }
    }
    set taps [lsort -integer $taps]
    foreach span $spans {
      lassign $span x0 x1
      set previous [expr {$x0 - $reach}]
      foreach tap [lsort -integer [concat $taps [list [expr {$x1 + $reach}]]]] {
        if {$tap < $x0 - $reach} {
          continue
        }
        if {$tap - $previous > 2 * $reach} {
          lappend uncovered [format "(%.2f, %.2f)" [expr {($previous + $reach) / double($dbu)}] [expr {$y / double($dbu)}]]
          break
        }
        set previous $tap
        if {$tap >= $x1 + $reach} {
          break
        }
      }
    }
  }
}
if {[llength $uncovered]} {
  error "[llength $uncovered] row pieces lie beyond $::env(TAP_MAX_DISTANCE) um of a tap, first at [lrange $uncovered 0 9]"
}

# SUPPLIES
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# Straps on met4 and met5 stay inside the L-shaped core, so the notch gets
# no grid. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAM supply pins are met4 strips on the west and east sides, which the
# met5 straps cross only in R0, MX, MY and R180.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -orient {R0 MX MY R180} \
  -halo $::env(PDN_MACRO_HALO) -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
