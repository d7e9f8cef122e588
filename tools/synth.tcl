set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set clock_gate $env(SYNTH_CLOCK_GATE)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first, since its Liberty sets the units and the timing; the macros come last.
read_liberty $env(SYNTH_LIB)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_LEFS)

set handle [open $env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {$clock_gate in $dont_use} {
  error "the clock gate $clock_gate is on the don't-use list"
}
# The banned cells are already missing from the restricted Liberty, so only the flow's own names match
set_dont_use -quiet $dont_use

# DESIGN RULES
# Registers keep their names, values and polarity, so that equivalence and the sign-off rtl check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}
set_clock_gating -cells $clock_gate

# DESIGN
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.synth.v

# REPORTS
report_results > $out/$top.synth.rpt
report_wns -digits 3 >> $out/$top.synth.rpt
report_tns -digits 3 >> $out/$top.synth.rpt
report_design_area >> $out/$top.synth.rpt
report_cell_usage -flat >> $out/$top.synth.rpt
report_checks -path_count 10 -digits 3 > $out/$top.paths.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_check_types > $out/$top.electrical.rpt
write_register_record $out/$top.registers.tsv
