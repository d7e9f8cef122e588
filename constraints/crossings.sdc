# CORE RESET
# rst_n is asynchronous to both clocks. It only clears the two reset synchronizer stages in the core
# domain and feeds the plain synchronizer in the bridge, so it is bounded, not timed to a clock.
set_max_delay 13.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal of an asynchronous reset that is released through synchronizers needs no check
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Each path between them is bounded to 13 ns, less than one core period,
# so the bridge's held address, data and read data settle before the synchronized request or acknowledge
# is seen. Clock groups would drop that bound.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge relation to check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
