include flow/settings.mk

# The equivalence check in CI proves the last netlist of the CI flow.
CI_NETLIST = build/layout/placed.v

export FLOW_DIR = flow
export LAYOUT_DIR = build/layout
OPENROAD ?= openroad
PYTHON ?= python3

STAGE_COMMON = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk $(LIB_FILES) $(DONT_USE_TCL)
SDC_INPUTS = $(wildcard $(dir $(SDC_FILE))*.sdc)

.PHONY: floorplan place ci-flow picture check-floorplan FORCE
.DELETE_ON_ERROR:

floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/reports/timing.rpt
ci-flow: $(LAYOUT_DIR)/reports/flow_checks.rpt check-floorplan
picture: $(LAYOUT_DIR)/placed.png
check-floorplan: $(LAYOUT_DIR)/reports/check_floorplan.rpt $(LAYOUT_DIR)/reports/check_floorplan_test.rpt

# CONTENT STAMPS
# A stage is redone when the content of one of its inputs changes, not when
# a file is only touched or written again with the same content.
STAMP_floorplan = $(FLOW_DIR)/floorplan.tcl $(SYNTH_NETLIST_FILES) $(ADDITIONAL_LEFS) $(STAGE_COMMON)
STAMP_pdn = $(FLOW_DIR)/pdn.tcl $(LAYOUT_DIR)/floorplan.odb $(STAGE_COMMON)
STAMP_scan_swap = $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_DIR)/pdn.odb $(STAGE_COMMON)
STAMP_global_place = $(FLOW_DIR)/place.tcl $(LAYOUT_DIR)/scan_swap.odb $(SDC_INPUTS) $(STAGE_COMMON)
STAMP_scan_stitch = $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_DIR)/global_place.odb $(STAGE_COMMON)
STAMP_placed = $(FLOW_DIR)/detail_place.tcl $(LAYOUT_DIR)/scan_stitch.odb $(SDC_INPUTS) $(STAGE_COMMON)
STAMP_timing = $(FLOW_DIR)/report.tcl $(LAYOUT_DIR)/placed.odb $(SDC_INPUTS) $(STAGE_COMMON)
STAMP_checks = $(FLOW_DIR)/check.tcl $(LAYOUT_DIR)/placed.odb $(SDC_INPUTS) $(STAGE_COMMON)

$(LAYOUT_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/stamps/floorplan.sum: $(SYNTH_NETLIST_FILES) $(ADDITIONAL_LEFS) $(LIB_FILES) $(DONT_USE_TCL)
$(LAYOUT_DIR)/stamps/pdn.sum: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/stamps/scan_swap.sum: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/stamps/global_place.sum: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/stamps/scan_stitch.sum: $(LAYOUT_DIR)/global_place.odb
$(LAYOUT_DIR)/stamps/placed.sum: $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/stamps/timing.sum: $(LAYOUT_DIR)/placed.odb
$(LAYOUT_DIR)/stamps/checks.sum: $(LAYOUT_DIR)/placed.odb

$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

# The early sign-off run takes the placed design of the CI flow.
EARLY_INPUT = $(LAYOUT_DIR)/placed.def

# STAGES
# Each stage reads the database of the one before, writes its own .odb, .def
# and netlist, and has the netlist counted for banned cells.
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the place-and-route command"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PNR) -threads $(NUM_CORES) -no_init -no_splash -exit -log $(LAYOUT_DIR)/logs/$(2).log $(FLOW_DIR)/$(1).tcl
endef

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/stamps/floorplan.sum
	$(call run_stage,floorplan,floorplan)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/floorplan.v

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/stamps/pdn.sum
	$(call run_stage,pdn,pdn)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/pdn.v

$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/stamps/scan_swap.sum
	$(call run_stage,scan_swap,scan_swap)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/scan_swap.v

$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/stamps/global_place.sum
	$(call run_stage,place,global_place)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/global_place.v

$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/stamps/scan_stitch.sum
	$(call run_stage,scan_stitch,scan_stitch)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/scan_stitch.v

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/stamps/placed.sum
	$(call run_stage,detail_place,placed)
	$(PYTHON) scripts/count_banned.py $(LAYOUT_DIR)/placed.v

$(LAYOUT_DIR)/reports/timing.rpt: $(LAYOUT_DIR)/stamps/timing.sum
	$(call run_stage,report,report)

# CI CHECKS
$(LAYOUT_DIR)/reports/flow_checks.rpt: $(LAYOUT_DIR)/stamps/checks.sum
	$(call run_stage,check,check)

$(LAYOUT_DIR)/reports/check_floorplan.rpt: $(LAYOUT_DIR)/placed.odb scripts/check_floorplan.py $(FLOW_DIR)/settings.mk
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def --report $@

$(LAYOUT_DIR)/reports/check_floorplan_test.rpt: $(LAYOUT_DIR)/reports/check_floorplan.rpt tests/cases/check_floorplan/mutations.tsv
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def \
	  --mutations tests/cases/check_floorplan/mutations.tsv > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# PICTURE
# The display controls act only in a session with the GUI, which draws off
# screen here. The router's database cannot be read by the viewer, so it
# reads the DEF.
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(LAYOUT_DIR)/logs/picture.log $(FLOW_DIR)/picture.tcl

clean::
	rm -rf $(LAYOUT_DIR)
include flow/route.mk
