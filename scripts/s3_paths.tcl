# LAYOUT AND LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(S3_LIBS) {
  read_liberty $lib
}
read_def $::env(S3_DEF)
read_spef $::env(S3_SPEF)
set ::clock_tree_built 1
read_sdc $::env(S3_SDC)

# S3 REGISTERS
# Register outputs and inputs of each engine, by the RTL name of the register
set outputs {}
set inputs {}
foreach cell [get_cells *] {
  if {![regexp {^g_engine\[(\d)\]\.u_engine\.([a-z_0-9]+_s[34])(\[\d+\])?\$} [get_full_name $cell] -> engine name]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    dict lappend outputs $engine,$name $pin
  }
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  if {$data ne ""} {
    dict lappend inputs $engine,$name $data
  }
}

set controls {select_sum select_less select_and select_or select_xor select_shift select_count select_minmax
  select_extend select_orc select_rev8 subtract invert_b shift_left shift_arith rotate count_leading count_all
  extend_half extend_signed take_max store jal jalr branch fetch_only}

# Each case holds the S3 control registers at the values of one operation
# and times the operands to the S4 registers that take its result.
set cases {
  add      {select_sum}                    {operand_a operand_b} {data}
  address  {}                              {operand_a operand_b} {word_addr header halt commit io}
  slt      {select_less subtract}          {operand_a operand_b} {data}
  branch   {branch subtract}               {operand_a operand_b} {next_pc}
  clz      {select_count count_leading}    {operand_a}           {data}
}

set out [open $::env(S3_REPORT) w]
puts $out "layout      $::env(S3_DEF)"
puts $out "parasitics  $::env(S3_SPEF)"
puts $out ""
puts $out [format "%-8s %-6s %9s %9s %6s  %s" case engine slack data_ns cells "startpoint -> endpoint"]
set problems {}
foreach {label high sources ends} $cases {
  foreach engine {0 1 2} {
    set held {}
    foreach control $controls {
      if {![dict exists $outputs $engine,${control}_s3]} {
        lappend problems "engine $engine has no register ${control}_s3"
        continue
      }
      set value [expr {$control in $high ? 1 : 0}]
      set pins [dict get $outputs $engine,${control}_s3]
      set_case_analysis $value $pins
      lappend held $pins
    }
    set from {}
    foreach source $sources {
      lappend from {*}[dict get $outputs $engine,${source}_s3]
    }
    set to {}
    foreach end $ends {
      lappend to {*}[dict get $inputs $engine,${end}_s4]
    }
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend problems "$label in engine $engine: no path"
    } else {
      set path [lindex $paths 0]
      set cells 0
      set last ""
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      foreach point $points {
        set inst [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {$inst ne $last} {
          incr cells
          set last $inst
        }
      }
      puts $out [format "%-8s %-6s %9.3f %9.3f %6d  %s -> %s" $label $engine [get_property $path slack] \
        [expr {[get_property $path arrival] - $launch}] [expr {$cells - 2}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach pins $held {
      unset_case_analysis $pins
    }
  }
}
foreach problem $problems {
  puts $out "FAIL $problem"
}
close $out
if {[llength $problems]} {
  error "S3 paths: [join $problems {; }]"
}
