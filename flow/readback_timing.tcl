set session $::env(READBACK_SESSION)
set report [open $::env(READBACK_REPORT) w]

# DESIGN
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

proc sdc_lines {pattern} {
  set file [open $::env(READBACK_SDC)]
  set lines [lsearch -all -inline -regexp [split [read $file] "\n"] $pattern]
  close $file
  return $lines
}

if {$session eq "slack"} {
  # WHOLE MODE
  # The hand-off SDC with the port drivers that sign-off takes, as the top
  # will give them, and sign-off's checks of asynchronous pins and clock
  # gates.
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)
  read_sdc $::env(READBACK_DRIVERS)
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  report_parasitic_annotation
  puts $report "setup [format %.6f [sta::worst_slack -max]]"
  puts $report "hold [format %.6f [sta::worst_slack -min]]"
} else {
  # PORT ARCS
  # Every listed port is timed against its clock at the clock port with no
  # external delay, so that the netlist and the timing model answer the same
  # question. Only the netlist takes the derates and the clock network,
  # which the model already holds.
  foreach line [sdc_lines {^(create_clock|set_propagated_clock|set_load|set_case_analysis) }] {
    eval $line
  }
  foreach line [sdc_lines {^set_timing_derate }] {
    if {$session eq "netlist_ports" || ![string match *get_lib_cells* $line]} {
      eval $line
    }
  }
  if {$session eq "netlist_ports"} {
    read_spef $::env(READBACK_SPEF)
  }
  foreach port $::env(READBACK_PORTS) {
    set lines [sdc_lines "^set_(input|output)_delay .*\\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]\$"]
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} [lindex $lines 0] -> direction clock]} {
      error "no port delay for $port in $::env(READBACK_SDC)"
    }
    set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no $check path $side port $port"
      }
      puts $report "port $port $direction $clock $check [format %.6f $worst]"
    }
  }
}
close $report
