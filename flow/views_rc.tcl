# LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# CUT RESISTANCE
# The platform technology LEF gives no cut layer a resistance, so every via
# would extract as a short. The values of the kit's own technology LEF are
# set on the database, as sign-off extracts with them.
set tech [ord::get_db_tech]
set file [open $::env(KIT_TECH_LEF)]
set lines [split [read $file] "\n"]
close $file
set cuts 0
set name ""
foreach line $lines {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set type ""
  } elseif {[regexp {^END } $line]} {
    set name ""
  } elseif {$name ne ""} {
    regexp {^\s+TYPE (\S+) ;} $line -> type
    if {$type eq "CUT" && [regexp {^\s+RESISTANCE ([\d.]+) ;} $line -> ohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "cut layer $name of $::env(KIT_TECH_LEF) is not in the database"
      }
      $layer setResistance $ohms
      puts [format "cut layer %-6s %6.2f ohm" $name $ohms]
      incr cuts
    }
  }
}
if {$cuts == 0} {
  error "no cut layer with a resistance in $::env(KIT_TECH_LEF)"
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
