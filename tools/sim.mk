# SIMULATOR
SIM         ?= poppy
SIM_THREADS ?= 4
SIM_OUT     := build/bench

SIM_JSON     = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_RTL     := $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_MACROS  := $(shell $(SIM_JSON) '" ".join(d["macros"])')
BENCH_TOP   := $(shell $(SIM_JSON) 'd["bench"]["top"]')
BENCH_FILES := $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
BENCH_RUNS  := $(shell $(SIM_JSON) '" ".join(run.replace(" ", ",") for run in d["bench"]["plusargs"])')
CLK_PERIOD  := $(shell $(SIM_JSON) 'd["clocks"][0]["period_ns"]')

# Kit cells and SRAM macros of the RTL, as the kit models them
SIM_KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_MODELS := -v $(SIM_KIT_VERILOG)/primitives.v -v $(SIM_KIT_VERILOG)/sky130_fd_sc_hd.v \
              $(SIM_MACROS:%=-v $(SIM_SRAM_VERILOG)/%.v)

SIM_RUN := $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Itb \
           --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_OUT)/cache

# A run passes when the simulator exits 0, nothing printed BENCH FAIL, and the
# last line that is not a figure, a simulator note or an SRAM model's access
# message is BENCH PASS.
define bench_verdict
	last=$$(grep -v -e '^poppy:' -e '^- ' -e '^FIGURE ' -e ' Reading pec_' -e ' Writing pec_' $(1) | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
	  echo "PASS $$name $$(grep '^FIGURE ' $(1) | tr '\n' ' ')"; \
	else \
	  echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' $(1) || grep -m 1 -e 'ERROR' -e '%Error' $(1) || echo "$$last"), see $(1)"; \
	  failed=1; \
	fi
endef

.PHONY: cases cases-check model-test sim-bench sim-run sim-bench-verilated xcheck two-engine-sim

# CASE FILES
cases:
	python3 tests/cases/make_cases.py

cases-check:
	python3 tests/cases/make_cases.py --out $(SIM_OUT)/cases
	diff -q -r $(SIM_OUT)/cases tests/cases | grep -v '^Only in tests/cases' | { ! grep .; } \
	  || { echo "tests/cases is stale: run make cases"; exit 1; }

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# TESTBENCH, FOUR-STATE
sim-bench:
	@mkdir -p $(SIM_OUT)
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '/' '_'); log=$(SIM_OUT)/run.$$name.log; \
	  $(SIM_RUN) $(BENCH_FILES) $(SIM_RTL) $(SIM_MODELS) --top $(BENCH_TOP) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(CLK_PERIOD) > $$log 2>&1; rc=$$?; \
	  $(call bench_verdict,$$log); \
	done; exit $$failed

# One run: make sim-run RUN=+test=isa
RUN ?= +test=workload
sim-run:
	@mkdir -p $(SIM_OUT)
	@failed=0; name=single; log=$(SIM_OUT)/run.single.log; \
	$(SIM_RUN) $(BENCH_FILES) $(SIM_RTL) $(SIM_MODELS) --top $(BENCH_TOP) $(RUN) +period_ns=$(CLK_PERIOD) > $$log 2>&1; rc=$$?; \
	$(call bench_verdict,$$log); exit $$failed

# TESTBENCH, VERILATED
# The same build that sign-off makes, run from a random start state.
SIM_VERILATED := $(SIM_OUT)/verilated
SIM_SEED ?= 1

sim-bench-verilated:
	@mkdir -p $(SIM_VERILATED)
	$(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Itb --top-module $(BENCH_TOP) \
	  $(BENCH_FILES) $(SIM_RTL) $(SIM_MODELS) --Mdir $(SIM_VERILATED) -o bench -j $(SIM_THREADS) \
	  > $(SIM_VERILATED)/build.log 2>&1 || { tail -20 $(SIM_VERILATED)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '/' '_'); log=$(SIM_OUT)/verilated.$$name.log; \
	  $(SIM_VERILATED)/bench +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) +seed=$(SIM_SEED) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(CLK_PERIOD) > $$log 2>&1; rc=$$?; \
	  $(call bench_verdict,$$log); \
	done; exit $$failed

# FOUR-STATE RESET CHECK
# No control output may be unknown once both resets have acted.
xcheck:
	@mkdir -p $(SIM_OUT)
	@$(SIM_RUN) tb/pec_xcheck_tb.sv $(SIM_RTL) $(SIM_MODELS) --top pec_xcheck_tb > $(SIM_OUT)/xcheck.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_OUT)/xcheck.log; then echo "PASS xcheck"; \
	else grep -m 3 'XCHECK FAIL' $(SIM_OUT)/xcheck.log || grep -m 3 'ERROR' $(SIM_OUT)/xcheck.log; \
	  echo "FAIL xcheck, see $(SIM_OUT)/xcheck.log"; exit 1; fi

# TWO-ENGINE BUILD
# The bench of the build with N_ENGINES = 2, which the sign-off bench can't
# hold beside the three-engine dut.
TWO_ENGINE_OUT ?= $(SIM_OUT)/two_engine

two-engine-sim:
	@mkdir -p $(TWO_ENGINE_OUT)
	@failed=0; name=two-engine; log=$(TWO_ENGINE_OUT)/run.log; \
	$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(TWO_ENGINE_OUT)/cache tests/engines2/pec_engines2_tb.sv $(SIM_RTL) $(SIM_MODELS) --top pec_engines2_tb \
	  > $$log 2>&1; rc=$$?; \
	$(call bench_verdict,$$log); exit $$failed

clean::
	rm -rf $(SIM_OUT)
