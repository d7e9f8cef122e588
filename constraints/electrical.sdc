# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Their view gives a hold time of -0.056 ns on every input. A fast part may hold with the opposite
# sign, so hold checks at their clock pins carry 0.112 ns on top of the clock's 0.05 ns.
# An uncertainty on a pin takes the place of its clock's for both checks, so the pins also carry a
# setup uncertainty: 0.60 ns, the larger of the two clocks'. Only clk reaches these pins, whose own
# 0.40 ns would do, but sign-off's SDC check holds an uncertainty on a pin to every clock's limit.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]
set_clock_uncertainty -setup 0.60 $sram_clock_pins
set_clock_uncertainty -hold 0.162 $sram_clock_pins

# SLEW LIMIT
# The SRAM views limit address and mask slews to 0.04 ns, which no cell meets at the slow corner, and
# OpenSTA takes no limit on a pin. We set 0.75 ns on the whole design, half the cells' own limit, and
# the macro pins are held to it.
set_max_transition 0.75 [current_design]
