# KIT VIEWS
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
  read_lef $lef
}

# BLOCK VIEW
# The markers let the messages of this one read be told from the kit's.
puts "READBACK view begin"
read_lef $::env(READBACK_LEF)
puts "READBACK view end"

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(READBACK_LEF) holds no macro $::env(DESIGN_NAME)"
}

# SHAPES
proc microns {box} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set dump [open $::env(READBACK_DUMP) w]
puts $dump "macro [$master getName] [$master getType] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump "pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $dump "obstruction [[$box getTechLayer] getName] [microns $box]"
}
close $dump
