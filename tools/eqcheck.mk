# EQUIVALENCE
# This file is read before the Makefile sets TOP, RTL and NETLIST, so the
# variables that use them are expanded late and the layout netlist is made by
# a second make call instead of a prerequisite.
EQ_DIR         := $(shell realpath -m build/eqcheck)
EQ_WALL        ?= 600
EQ_TIMEOUT      = $(shell expr $(EQ_WALL) + 120)
EQ_CLOCKS      := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQ_LIBS         = $(CELLS)/$(KIT)__$(SLOW_CORNER).lib $(SRAM_LIBS)
EQ_SCAN_OUTPUTS = scan_out_core scan_out_fab

# Cells without a function, which the check drops from the layout netlist
EQ_PASSIVE      = __(tapvpwrvgnd|decap|fill)_

# A NETLIST given on the command line also takes over the synthesis rule, so
# that file is checked as it stands and never built.
ifeq ($(origin NETLIST),command line)
EQ_NETLIST := $(NETLIST)
EQ_BUILD   := test -f $(NETLIST)
else
EQ_NETLIST  = $(or $(CI_NETLIST),$(NETLIST))
EQ_BUILD    = $(MAKE) --no-print-directory $(EQ_NETLIST)
endif

.PHONY: equiv equiv-synth test-equiv

# PROOF
# $(call prove,NAME,NETLIST,SCAN,VERDICT_OPTIONS) proves NETLIST equal to the RTL in $(EQ_DIR)/NAME.
# eqcheck takes its inputs only from a folder below the one it runs in, and
# the time-out only backs up the wall budget of the job.
define prove
	rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(if $(3),$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS))) \
	  --threads $(THREADS) --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v $(RTL) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { cat $(EQ_DIR)/$(1)/ref.log; exit 1; }
	$(if $(3),python3 tools/remove_ports.py $(2) $(EQ_DIR)/$(1)/in/net.v --top $(TOP) $(addprefix --port ,$(EQ_SCAN_OUTPUTS)),cp $(2) $(EQ_DIR)/$(1)/in/net.v)
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/$(1)/in/hints
	python3 tools/eqcheck_job.py --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --clock ,$(EQ_CLOCKS)) \
	  $(if $(3),--hold scan_en=0) --threads $(THREADS) --wall $(EQ_WALL) > $(EQ_DIR)/$(1)/job.yaml
	cd $(EQ_DIR)/$(1) && { timeout $(EQ_TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	python3 tools/eqcheck_verdict.py $(EQ_DIR)/$(1) --name $(1) --dropped-cells '$(EQ_PASSIVE)' $(4)
endef

# SYNTHESIZED NETLIST
equiv-synth: synth
	$(call prove,synth,$(NETLIST))

# LAYOUT NETLIST
# Scan is inserted here, so scan_en is held low, the scan inputs stay free and
# the scan outputs are taken off both designs.
equiv:
	$(EQ_BUILD)
	$(call prove,layout,$(EQ_NETLIST),scan)

# INJECTED FAULT
# The first two-input NAND of the netlist becomes a NOR.
test-equiv: synth
	mkdir -p $(EQ_DIR)
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(NETLIST) > $(EQ_DIR)/mutant.v
	! cmp -s $(NETLIST) $(EQ_DIR)/mutant.v
	$(call prove,mutant,$(EQ_DIR)/mutant.v,,--expect-difference)
	$(call prove,synth,$(NETLIST))

clean::
	rm -rf $(EQ_DIR)
