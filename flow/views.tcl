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
    # The writer's late clock-to-output tables came out up to 11 ps later
    # than the timer's own arrivals at the slow corner. Every
    # clock-to-output table is therefore timed again here, at the points
    # that scripts/model_tables.py lists, and that script writes these
    # arrivals into the model.
    set model_dir $views_dir/model
    file mkdir $model_dir
    set written $model_dir/${top}_$session.lib
    write_timing_model -library_name ${top}_$session -cell_name $top $written
    set points $model_dir/${session}_points.tsv
    exec $::env(VIEWS_PYTHON) scripts/model_tables.py points $written --out $points

    # INDEX POINTS
    set transitions {}
    set loads {}
    set port_clock {}
    set file [open $points]
    foreach line [split [string trim [read $file]] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "clock"} {
        dict set transitions [lindex $fields 1] [lrange $fields 2 end]
      } else {
        dict set port_clock [lindex $fields 1] [lindex $fields 2]
        dict set loads [lindex $fields 1] [lrange $fields 3 end]
      }
    }
    close $file

    # The model's arcs carry no global derate, since the top applies its own
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay

    # ARRIVALS
    # Each output is timed from the rising edge of its own clock only
    set port_names {}
    dict for {port clock} $port_clock {
      dict lappend port_names $clock $port
    }
    set transition_steps [tcl::mathfunc::max {*}[lmap values [dict values $transitions] { llength $values }]]
    set load_steps [tcl::mathfunc::max {*}[lmap values [dict values $loads] { llength $values }]]
    set file [open $model_dir/${session}_arrivals.tsv w]
    for {set step 0} {$step < $transition_steps} {incr step} {
      set transition {}
      dict for {clock values} $transitions {
        dict set transition $clock [lindex $values [expr {min($step, [llength $values] - 1)}]]
        set_input_transition [dict get $transition $clock] [get_ports $clock]
      }
      for {set load_step 0} {$load_step < $load_steps} {incr load_step} {
        set load {}
        dict for {port values} $loads {
          dict set load $port [lindex $values [expr {min($load_step, [llength $values] - 1)}]]
          set_load [dict get $load $port] [get_ports $port]
        }
        set arrivals {}
        dict for {clock ports} $port_names {
          foreach {delay edge} {max rise max fall min rise min fall} {
            foreach end [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $ports] \
                           -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
              set point [lindex [get_property $end points] end]
              dict set arrivals [get_full_name [get_property $point pin]] $delay$edge [get_property $point arrival]
            }
          }
        }
        dict for {port clock} $port_clock {
          set row [list $port [dict get $transition $clock] [dict get $load $port]]
          foreach kind {maxrise maxfall minrise minfall} {
            if {![dict exists $arrivals $port $kind]} {
              error "$port: no $kind path from $clock"
            }
            lappend row [dict get $arrivals $port $kind]
          }
          puts $file [join $row "\t"]
        }
      }
    }
    close $file
  }
}
