include flow/route_settings.mk

# The ECO's patch, made by flow/eco.mk, is named here, since the stage rules
# below read it as a prerequisite when make reads this file
ECO_PATCH_TCL := build/eco/patch.tcl
ECO_CLOCK_TCL := build/eco/clock_edits.tcl

PYTHON_EXE ?= python3

.PHONY: cts route finish gds eco clock-gds

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/reports/cell_sources.rpt
gds: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png
eco: $(LAYOUT_DIR)/eco.gds
clock-gds: $(LAYOUT_DIR)/eco_clock.gds $(LAYOUT_DIR)/eco_clock.png

# CONTENT STAMPS
ROUTE_COMMON = $(FLOW_DIR)/route_settings.mk $(wildcard constraints/*.sdc) $(HOLD_LIB_FILES) $(STAGE_COMMON)
ECO_SPEF = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/$(SETUP_CORNER).spef $(ECO_SPEF_DIR)/$(HOLD_CORNER).spef)
GDS_INPUTS = $(FLOW_DIR)/gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES) $(KLAYOUT_TECH_FILE)

STAMP_cts = $(FLOW_DIR)/cts.tcl $(LAYOUT_DIR)/placed.odb tools/tools.mk $(ROUTE_COMMON)
STAMP_route = $(FLOW_DIR)/route.tcl $(LAYOUT_DIR)/cts.odb $(ROUTE_COMMON)
STAMP_final = $(FLOW_DIR)/finish.tcl $(LAYOUT_DIR)/route.odb $(ROUTE_COMMON)
STAMP_final_gds = $(LAYOUT_DIR)/final.def $(GDS_INPUTS)
STAMP_eco_patch = $(FLOW_DIR)/eco.tcl $(LAYOUT_DIR)/final.odb $(ECO_PATCH_TCL) $(ROUTE_COMMON) $(ECO_SPEF)
STAMP_eco = $(FLOW_DIR)/eco.tcl $(LAYOUT_DIR)/eco_patch.odb $(ROUTE_COMMON)
STAMP_eco_gds = $(LAYOUT_DIR)/eco.def $(GDS_INPUTS)
STAMP_clock_balance = $(FLOW_DIR)/clock_balance.tcl $(LAYOUT_DIR)/eco.odb $(ROUTE_COMMON)
STAMP_eco_clock = $(FLOW_DIR)/eco.tcl $(LAYOUT_DIR)/eco.odb $(ECO_CLOCK_TCL) $(ROUTE_COMMON)
STAMP_eco_clock_gds = $(LAYOUT_DIR)/eco_clock.def $(GDS_INPUTS)

$(LAYOUT_DIR)/stamps/cts.sum: $(LAYOUT_DIR)/placed.odb
$(LAYOUT_DIR)/stamps/route.sum: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/stamps/final.sum: $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/stamps/final_gds.sum: $(LAYOUT_DIR)/final.odb
$(LAYOUT_DIR)/stamps/eco_patch.sum: $(LAYOUT_DIR)/final.odb $(ECO_PATCH_TCL)
$(LAYOUT_DIR)/stamps/eco.sum: $(LAYOUT_DIR)/eco_patch.odb
$(LAYOUT_DIR)/stamps/eco_gds.sum: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/stamps/clock_balance.sum: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/stamps/eco_clock.sum: $(LAYOUT_DIR)/eco.odb $(ECO_CLOCK_TCL)
$(LAYOUT_DIR)/stamps/eco_clock_gds.sum: $(LAYOUT_DIR)/eco_clock.odb

# STAGES
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/stamps/cts.sum
	$(call run_stage,cts,cts)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/cts.v

# Route stops after global routing when it overflows or misses setup by more
# than GLOBAL_ROUTE_SETUP_LIMIT. It then leaves global_route.odb, the
# congestion report and map, and a picture of the placement.
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/stamps/route.sum
	$(call run_stage,route,route) || { test ! -f $(LAYOUT_DIR)/global_route.def || \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py picture $(LAYOUT_DIR)/global_route.def $(LAYOUT_DIR)/global_route.png; exit 1; }
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/global_route.v $(LAYOUT_DIR)/route.v

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/stamps/final.sum
	$(call run_stage,finish,final)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def

# The ECO runs in two rounds of the same script. The first copies the
# functional patch into the released layout and routes it; the second repairs
# what the extracted wires of the first still miss.
define eco_round
	@mkdir -p $(LAYOUT_DIR)/logs
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_PATCH=$(3) ECO_CLOCK=$(4) \
	  $(PNR) -threads $(NUM_CORES) -no_init -no_splash -exit -log $(LAYOUT_DIR)/logs/$(2).log $(FLOW_DIR)/eco.tcl
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/$(2).v $(LAYOUT_DIR)/$(2).def
endef

$(LAYOUT_DIR)/eco_patch.odb: $(LAYOUT_DIR)/stamps/eco_patch.sum
	$(call eco_round,final,eco_patch,$(ECO_PATCH_TCL))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/stamps/eco.sum
	$(call eco_round,eco_patch,eco,)

# CLOCK BALANCE
# A third round on the routed ECO resizes tree cells above late flops and
# puts buffers in front of early ones. The edits are planned at the slow
# corner on the ECO's extracted wires, in a session of their own.
$(ECO_CLOCK_TCL): $(LAYOUT_DIR)/stamps/clock_balance.sum
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	LAYOUT_DIR=$(LAYOUT_DIR) BALANCE_INPUT=eco BALANCE_EDITS=$@ BALANCE_REPORT=$(LAYOUT_DIR)/reports/clock_balance.rpt \
	  $(PNR) -threads $(NUM_CORES) -no_init -no_splash -exit -log $(LAYOUT_DIR)/logs/clock_balance.log \
	  $(FLOW_DIR)/clock_balance.tcl
	cat $(LAYOUT_DIR)/reports/clock_balance.rpt | grep -v '^swap\|^delay '

$(LAYOUT_DIR)/eco_clock.odb: $(LAYOUT_DIR)/stamps/eco_clock.sum
	$(call eco_round,eco,eco_clock,,$(ECO_CLOCK_TCL))

# PLACED CELLS BY SOURCE
# The cells that each stage adds, by the step that named them.
$(LAYOUT_DIR)/reports/cell_sources.rpt: $(LAYOUT_DIR)/final.odb scripts/cell_sources.py $(SYNTH_DIR)/banned.log
	$(PYTHON) scripts/cell_sources.py $(LAYOUT_DIR) --synth $(SYNTH_DIR)/banned.log --report $@ > /dev/null

# GDS AND PICTURE
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/stamps/final_gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py merge $(LAYOUT_DIR)/final.def $@

$(LAYOUT_DIR)/eco.gds: $(LAYOUT_DIR)/stamps/eco_gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py merge $(LAYOUT_DIR)/eco.def $@

$(LAYOUT_DIR)/eco_clock.gds: $(LAYOUT_DIR)/stamps/eco_clock_gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py merge $(LAYOUT_DIR)/eco_clock.def $@

$(LAYOUT_DIR)/eco_clock.png: $(LAYOUT_DIR)/eco_clock.odb $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py picture $(LAYOUT_DIR)/eco_clock.def $@

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py picture $(LAYOUT_DIR)/final.def $@
