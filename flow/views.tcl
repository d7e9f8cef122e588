source $::env(FLOW_DIR)/load.tcl

set session $::env(VIEWS_SESSION)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
file mkdir $views_dir

load_stage $::env(VIEWS_STAGE)
set ::clock_tree_built 1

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

# PARASITICS
# A corner session extracts its own corner. The abstract session reads the
# slow corner's SPEF, since its SDC is resolved on that corner's clock tree.
if {$session eq "abstract"} {
  read_spef $::env(VIEWS_SLOW_SPEF)
} else {
  define_process_corner -ext_model_index 0 $session
  extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
  write_spef $views_dir/${top}_$session.spef
  read_spef $views_dir/${top}_$session.spef
}

# CONSTRAINTS
# SDC_FILE is the functional SDC in the abstract session and its variant
# without set_driving_cell in a corner session.
read_constraints
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEWS
if {$session eq "abstract"} {
  write_abstract_lef $views_dir/abstract.lef
  write_sdc $views_dir/$top.sdc
} else {
  write_timing_model -library_name ${top}_$session -cell_name $top $views_dir/${top}_$session.lib
}
