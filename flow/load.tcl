set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

proc load_stage {stage} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::layout_dir/$stage.odb
  source $::env(SETRC_FILE)
  uplevel #0 [list source $::env(DONT_USE_TCL)]
  set_dont_use [get_lib_cells -quiet $::dont_use_cells]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
  write_verilog $::layout_dir/$stage.v
}

# A net that is left with its driver alone is removed, and so is a tie cell
# that no longer drives anything.
proc drop_if_unloaded {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [[lindex $pins 0] getInst]
  odb::dbNet_destroy $net
  if {![string match *__conb_* [[$driver getMaster] getName]]} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return
    }
  }
  odb::dbInst_destroy $driver
}

# CONSTRAINTS
# Every get_* query of the SDC is made quietly and recorded when it finds
# nothing, so that a constraint on a renamed or missing object stops the flow
# instead of leaving a warning in the log. A query with -quiet may find
# nothing, and the timer itself makes such queries when it parses a name.
proc read_constraints {} {
  set ::unmatched_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {"-quiet" in $args} {
        return [::sdc_COMMAND {*}$args]
      }
      set options {}
      set patterns {}
      while {[llength $args]} {
        set args [lassign $args word]
        if {$word in {-filter -of_objects -hsc}} {
          set args [lassign $args value]
          lappend options $word $value
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {[llength $patterns] == 0} {
        return [::sdc_COMMAND -quiet {*}$options]
      }
      set objects {}
      foreach pattern $patterns {
        set found [::sdc_COMMAND -quiet {*}$options $pattern]
        if {[llength $found] == 0} {
          lappend ::unmatched_queries "COMMAND $pattern"
        }
        lappend objects {*}$found
      }
      return $objects
    }]
  }

  read_sdc $::env(SDC_FILE)

  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {[llength $::unmatched_queries]} {
    error "[llength $::unmatched_queries] SDC queries match nothing: [join $::unmatched_queries {, }]"
  }
}
