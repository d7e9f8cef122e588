source $::env(FLOW_DIR)/load.tcl

set session $::env(VIEWS_SESSION)
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
file mkdir $views_dir

load_stage $::env(VIEWS_STAGE)
set ::clock_tree_built 1

proc physical_only_masters {} {
  set names {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend names [$master getName]
    }
  }
  return [lsort $names]
}

proc write_without_drivers {sdc} {
  write_sdc -digits 6 $sdc.full
  set file [open $sdc.full]
  set lines [split [read $file] "\n"]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
  set dropped [expr {[llength $lines] - [llength $kept]}]
  if {$dropped == 0} {
    error "$sdc.full holds no set_driving_cell line to drop"
  }
  set file [open $sdc w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  file delete $sdc.full
  puts "$sdc: $dropped set_driving_cell lines dropped"
}

if {$session eq "abstract"} {
  # ABSTRACT AND NETLISTS
  # Fill, tap, decap and endcap cells have no signal pin. They are left out
  # of the timing netlist and kept in the one for LVS, which must hold every
  # instance of the GDS. Every routing layer is obstructed over the whole
  # block, because its wiring leaves gaps on met2 to met4 that a top's router
  # would otherwise use.
  write_abstract_lef -bloat_occupied_layers $views_dir/abstract.lef
  set physical [physical_only_masters]
  puts "left out of the timing netlist: $physical"
  write_verilog -remove_cells $physical $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/$top.pg.v
} else {
  # PARASITICS
  read_spef $::env(VIEWS_SPEF)

  # CONSTRAINTS
  read_constraints
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  if {[info exists ::env(VIEWS_MODE)]} {
    # MODE CONSTRAINTS
    # The port budgets are resolved on this corner's clock tree and written
    # out. The port drivers are dropped, since the top sets its own.
    write_without_drivers $views_dir/${top}_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).sdc
  } else {
    # TIMING MODEL
    write_timing_model -library_name ${top}_$session -cell_name $top $views_dir/${top}_$session.lib
  }
}
