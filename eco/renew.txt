# Registers whose next state the change leaves as it was, but whose fan-in
# cones the ECO copies from the new synthesis all the same, one name a line.
#
# Bits 0 to 5 of engine 2's S4 result hold the ALU's population and zero
# counts (clz, ctz, cpop). The new synthesis built that adder tree otherwise
# than release 1.0's did, and sign-off's equivalence check leaves bits 1 to 4
# undecided between the two trees. With the new netlist's tree in the layout,
# reference and layout share their structure there. Renewing all six count
# bits leaves the old tree without a load, so that the sweep removes it.
g_engine[2].u_engine.data_s4[0]
g_engine[2].u_engine.data_s4[1]
g_engine[2].u_engine.data_s4[2]
g_engine[2].u_engine.data_s4[3]
g_engine[2].u_engine.data_s4[4]
g_engine[2].u_engine.data_s4[5]
