read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/placed.def

# Cells and macros on the L, without the supply straps that would hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS IN COLOUR
set groups {
  0 {g_engine*0*u_engine*}
  1 {g_engine*1*u_engine*}
  2 {g_engine*2*u_engine*}
  3 {u_lookup.*}
  4 {u_ingress.*}
  5 {u_egress.*}
  6 {u_fetch.* u_hdr.*}
  7 {u_ahb.* u_bridge.* u_csr.*}
}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
save_image -area [list 0 0 $width $height] -width $::env(PICTURE_WIDTH) $::env(LAYOUT_DIR)/placed.png
