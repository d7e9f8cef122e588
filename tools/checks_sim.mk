# SCAN SHIFT SIMULATION
# $(call simulate_scan,DIR) runs the scan shift bench on DIR/netlist.v with
# DIR/patterns.txt and leaves DIR/samples.txt, DIR/sim.log and the exit code
# in DIR/sim.exit, which the check reads. The flops get one time unit of
# delay because the clock tree buffers have none, so that no flop can take
# the new value of its neighbour on the same edge.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT ?= 1200

define simulate_scan
	rm -f $(1)/samples.txt $(1)/sim.exit
	timeout $(SCAN_SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --cache $(1)/cache \
	  tests/scan/scan_shift_tb.sv $(1)/netlist.v $(SIM_MODELS) --top scan_shift_tb \
	  +patterns=$(1)/patterns.txt +samples=$(1)/samples.txt > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.exit
endef
