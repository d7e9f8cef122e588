# HAND-OFF VIEWS
# The views are written from the last routed database, which an ECO can
# replace (FINAL = build/layout/eco).
FINAL ?= build/layout/final
VIEWS_DIR = build/views
MODES = func shift
VIEWS_CELL_LISTS = banned.txt dont_use.txt removed.tsv $(CORNERS:%=$(KIT)__%.lib)
VIEWS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
        $(foreach mode,$(MODES),$(CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.sdc)) \
        $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) \
        $(VIEWS_DIR)/cells/cell_list.py $(VIEWS_CELL_LISTS:%=$(VIEWS_DIR)/cells/%)

.PHONY: views views-readback test-views-readback

views: $(VIEWS)

# EXTRACTION RULES
# Maximum RC at the slow corner and minimum RC at the fast one, as sign-off extracts them
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# LEF OBSTRUCTIONS
# The abstract also obstructs nwell and pwell, with some 400,000 rectangles
# that no router reads, so those layers are dropped. The obstructions leave
# the pins free: signal pins on met2 and met3, supply pins on met5.
LEF_OBSTRUCTION_LAYERS = li1 met1 met2 met3 met4 met5
LEF_OPEN_PIN_LAYERS = met2 met3 met5

# SESSIONS
# $(call run_views,SESSION,SETTINGS): one session of the router on $(FINAL),
# with SETTINGS as extra environment.
VIEWS_COMMON = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views.mk $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk \
               $(DONT_USE_TCL) $(wildcard constraints/*.sdc) $(FINAL).odb

define run_views
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the place-and-route command"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_SESSION=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(notdir $(FINAL)) LAYOUT_DIR=$(patsubst %/,%,$(dir $(FINAL))) \
	  $(2) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(VIEWS_DIR)/logs/$(1).log $(FLOW_DIR)/views.tcl
endef

# PARASITICS
# The router's own extraction gave 4.7% more wire capacitance than
# sign-off's and a slow-corner setup slack 42 ps lower, so the parasitics
# come from OpenROAD's extractor on the routed DEF, as sign-off takes them.
define corner_parasitics
$(if $(RC_RULES_$(1)),,$(error no extraction rules for corner $(1)))
$(VIEWS_DIR)/stamps/$(1)_rc.sum: $(FLOW_DIR)/views_rc.tcl $(FLOW_DIR)/settings.mk $(FINAL).def $(KIT_TECH_LEF) \
                                 $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(RC_RULES_$(1)) FORCE
	$$(stamp)

$(VIEWS_DIR)/$(TOP)_$(1).spef: $(VIEWS_DIR)/stamps/$(1)_rc.sum
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_CORNER=$(1) VIEWS_DEF=$(FINAL).def VIEWS_RC_RULES=$(RC_RULES_$(1)) VIEWS_SPEF=$$@ KIT_TECH_LEF=$(KIT_TECH_LEF) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(VIEWS_DIR)/logs/$(1)_rc.log $(FLOW_DIR)/views_rc.tcl
endef

$(foreach corner,$(CORNERS),$(eval $(call corner_parasitics,$(corner))))

# TIMING MODELS
# Each corner has a session of its own with only that corner's Liberty, so
# that no view takes another corner's clock-to-output. The session writes
# the model and the timer's arrivals at the index points of its
# clock-to-output tables into $(VIEWS_DIR)/model, and the tables are
# rewritten with those arrivals.
corner_settings = LIB_FILES="$(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS)" SDC_FILE=constraints/views.sdc \
                  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef VIEWS_PYTHON=$(PYTHON)

define corner_views
$(VIEWS_DIR)/stamps/$(1).sum: $(VIEWS_COMMON) scripts/model_tables.py $(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS) \
                              $(VIEWS_DIR)/$(TOP)_$(1).spef FORCE
	$$(stamp)

$(VIEWS_DIR)/$(TOP)_$(1).lib: $(VIEWS_DIR)/stamps/$(1).sum
	rm -f $(VIEWS_DIR)/model/$(TOP)_$(1).lib $(VIEWS_DIR)/model/$(1)_*
	$$(call run_views,$(1),$(call corner_settings,$(1)))
	$(PYTHON) scripts/model_tables.py retime $(VIEWS_DIR)/model/$(TOP)_$(1).lib $(VIEWS_DIR)/model/$(1)_arrivals.tsv \
	  --out $$@.tmp --report $(VIEWS_DIR)/model/$(1)_retime.rpt
	mv $$@.tmp $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call corner_views,$(corner))))

# MODE CONSTRAINTS
# The port budgets count from a register whose clock arrives near the mean
# of its clock's registers. That register differs between corners, so each
# mode has an SDC for each corner, resolved on that corner's clock tree as
# sign-off resolves it.
define mode_views
$(VIEWS_DIR)/stamps/$(1)_$(2).sum: $(VIEWS_COMMON) $(CELLS)/$(KIT)__$(2).lib $(SRAM_LIBS) $(VIEWS_DIR)/$(TOP)_$(2).spef FORCE
	$$(stamp)

$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEWS_DIR)/stamps/$(1)_$(2).sum
	$$(call run_views,$(1)_$(2),$(call corner_settings,$(2)) SDC_FILE=constraints/$(1).sdc VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call mode_views,$(mode),$(corner)))))

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/stamps/abstract.sum: $(VIEWS_COMMON) $(LIB_FILES) $(FINAL).def scripts/lef_outline.py FORCE
	$(stamp)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v &: $(VIEWS_DIR)/stamps/abstract.sum
	$(call run_views,abstract)
	$(PYTHON) scripts/lef_outline.py $(VIEWS_DIR)/abstract.lef $(FINAL).def --out $(VIEWS_DIR)/$(TOP).lef \
	  --layers $(LEF_OBSTRUCTION_LAYERS) --open-pins $(LEF_OPEN_PIN_LAYERS)

# GDS AND CELL LIST
$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cells/cell_list.py: scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@

# The cell list script writes its table of removed cells with the lists
$(CELLS)/removed.tsv: $(CELLS)/banned.txt ;

$(VIEWS_DIR)/cells/%: $(CELLS)/%
	@mkdir -p $(@D)
	cp $< $@

clean::
	rm -rf $(VIEWS_DIR)

# READ-BACK
# Every view is read once as the chip team reads it, each in a fresh
# session, and judged against the netlist, the DEF and the figures of the
# sign-off run. The read-back never builds a view: a missing one fails it.
READBACK_DIR ?= $(VIEWS_DIR)/readback
READBACK_SIGNOFF ?= build/signoff/full/report.json
READBACK_CORNERS ?= $(CORNERS)
READBACK_MODES ?= $(MODES)
READBACK_LEF ?= $(VIEWS_DIR)/$(TOP).lef
READBACK_TOLERANCE = 0.005
READBACK_PESSIMISM = 0.010
PHYSICAL_CELLS = $(KIT)__(fill|tapvpwrvgnd|decap)_[0-9]+
readback_spef = $(or $(READBACK_SPEF_$(1)),$(VIEWS_DIR)/$(TOP)_$(1).spef)
readback_model = $(or $(READBACK_MODEL_$(1)),$(VIEWS_DIR)/$(TOP)_$(1).lib)
readback_libs = $(KIT_DIR)/lib/$(KIT)__$(1).lib $(SRAMS:%=$(KIT_SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

define need_view
	@for view in $(1); do test -s $$view || { echo "views read-back: $$view is missing or empty, run make views"; exit 1; }; done
endef

# $(call run_readback,SESSION,REPORT,LIBS,NETLIST,TOP,SPEF,SDC): one timing session in OpenSTA
define run_readback
	@mkdir -p $(READBACK_DIR)
	READBACK_SESSION=$(1) READBACK_REPORT=$(2) READBACK_LIBS="$(3)" READBACK_NETLIST=$(4) READBACK_TOP=$(5) \
	READBACK_SPEF=$(6) READBACK_SDC=$(7) READBACK_DRIVERS=$(READBACK_DIR)/drivers.sdc \
	  $(STA) -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/readback_timing.tcl > $(2:.txt=.log) 2>&1 \
	  || { tail -5 $(2:.txt=.log); echo "views read-back: timing session $(1) failed, see $(2:.txt=.log)"; exit 1; }
endef

STA ?= sta

READBACK_REPORTS = $(READBACK_DIR)/lef.rpt $(READBACK_DIR)/top.rpt $(READBACK_DIR)/netlists.rpt $(READBACK_DIR)/gds.rpt \
                   $(READBACK_DIR)/cells.rpt $(READBACK_DIR)/slack.rpt $(READBACK_CORNERS:%=$(READBACK_DIR)/ports_%.rpt)

# Each report is made in a make call of its own, so that a miss at one corner
# does not leave the others unread, and a failing report is kept for reading.
.PRECIOUS: $(READBACK_REPORTS)

views-readback:
	@failed=0; \
	for report in $(READBACK_REPORTS); do \
	  rm -f $$report; \
	  $(MAKE) --no-print-directory $$report || failed=$$((failed + 1)); \
	done; \
	for report in $(READBACK_REPORTS); do \
	  if ! test -f $$report; then echo "FAIL $$report was not written"; failed=$$((failed + 1)); \
	  elif ! verdict=$$(grep -h '^\(PASS\|FAIL\)' $$report); then echo "FAIL $$report holds no verdict"; failed=$$((failed + 1)); \
	  else echo "$$verdict ($$(basename $$report))"; case "$$verdict" in FAIL*) failed=$$((failed + 1));; esac; fi; \
	done; \
	test $$failed -eq 0

# LEF
$(READBACK_DIR)/lef.rpt: FORCE
	$(call need_view,$(READBACK_LEF) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(FINAL).def)
	@mkdir -p $(READBACK_DIR)
	KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) KIT_SRAM_LEFS="$(SRAMS:%=$(KIT_SRAM_DIR)/lef/%.lef)" \
	READBACK_LEF=$(READBACK_LEF) READBACK_DUMP=$(READBACK_DIR)/lef.dump \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(READBACK_DIR)/lef.log $(FLOW_DIR)/readback_lef.tcl > /dev/null 2>&1 \
	  || { tail -5 $(READBACK_DIR)/lef.log; echo "views read-back: the router could not read $(READBACK_LEF)"; exit 1; }
	$(PYTHON) scripts/views_readback.py lef $(READBACK_DIR)/lef.dump --log $(READBACK_DIR)/lef.log \
	  --netlist $(VIEWS_DIR)/$(TOP).v --pg-netlist $(VIEWS_DIR)/$(TOP).pg.v --def $(FINAL).def \
	  --layers $(LEF_OBSTRUCTION_LAYERS) --report $@

# TOP TRIAL
# The LEF is placed in a top whose every pin is wired to the block's pin of
# the same name, and the router must join them all without a violation.
# The block's origin lies on the met2 and met3 track grids (0.46 and 0.68
# um), as the integration notes ask of the chip.
READBACK_TOP_ORIGIN ?= 99.82 100.64
READBACK_TOP_MARGIN = 100

$(READBACK_DIR)/top.rpt: $(READBACK_DIR)/context.v FORCE
	$(call need_view,$(READBACK_LEF) $(VIEWS_DIR)/$(TOP).v)
	@mkdir -p $(READBACK_DIR)
	rm -f $(READBACK_DIR)/top.dump $(READBACK_DIR)/top_drc.rpt
	KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) READBACK_LEF=$(READBACK_LEF) \
	READBACK_NETLIST=$(READBACK_DIR)/context.v READBACK_TOP=$(TOP)_context READBACK_ORIGIN="$(READBACK_TOP_ORIGIN)" \
	READBACK_MARGIN=$(READBACK_TOP_MARGIN) READBACK_DRC=$(READBACK_DIR)/top_drc.rpt READBACK_DUMP=$(READBACK_DIR)/top.dump \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(READBACK_DIR)/top.log $(FLOW_DIR)/readback_top.tcl > /dev/null 2>&1 \
	  || { tail -5 $(READBACK_DIR)/top.log; echo "views read-back: the top trial with $(READBACK_LEF) did not finish"; exit 1; }
	$(PYTHON) scripts/views_readback.py top $(READBACK_DIR)/top.dump --drc $(READBACK_DIR)/top_drc.rpt \
	  --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --report $@

# NETLISTS AND GDS
$(READBACK_DIR)/netlists.rpt: FORCE
	$(call need_view,$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v)
	@mkdir -p $(READBACK_DIR)
	$(PYTHON) scripts/views_readback.py netlists $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v --top $(TOP) \
	  --physical '$(PHYSICAL_CELLS)' --report $@

$(READBACK_DIR)/gds.rpt: FORCE
	$(call need_view,$(VIEWS_DIR)/$(TOP).gds $(FINAL).def)
	@mkdir -p $(READBACK_DIR)
	$(PYTHON_EXE) scripts/views_readback.py gds $(VIEWS_DIR)/$(TOP).gds --top $(TOP) --def $(FINAL).def --report $@

# The copies must equal the script and the lists of this build, and the
# script must start from its copy.
$(READBACK_DIR)/cells.rpt: FORCE
	$(call need_view,$(VIEWS_DIR)/cells/cell_list.py $(VIEWS_CELL_LISTS:%=$(VIEWS_DIR)/cells/%))
	@mkdir -p $(READBACK_DIR)
	@{ for list in $(VIEWS_CELL_LISTS); do cmp -s $(CELLS)/$$list $(VIEWS_DIR)/cells/$$list \
	     && echo "$$list equals $(CELLS)/$$list" || echo "  $$list differs from $(CELLS)/$$list"; done; \
	   cmp -s scripts/cell_list.py $(VIEWS_DIR)/cells/cell_list.py \
	     && echo "cell_list.py equals scripts/cell_list.py" || echo "  cell_list.py differs from scripts/cell_list.py"; \
	   $(PYTHON) $(VIEWS_DIR)/cells/cell_list.py --help > /dev/null \
	     && echo "cell_list.py starts" || echo "  cell_list.py does not start"; } > $@
	@if grep -q '^  ' $@; then echo "FAIL cells" >> $@; cat $@; exit 1; else echo "PASS cells" >> $@; cat $@; fi

# PORT DRIVERS
# The top drives the ports. The read-back gives them the drivers that
# sign-off assumes, so that its slack can be held to sign-off's.
$(READBACK_DIR)/drivers.sdc: FORCE
	@mkdir -p $(READBACK_DIR)
	grep '^set_driving_cell ' constraints/electrical.sdc > $@ || { echo "views read-back: no port driver in constraints/electrical.sdc"; exit 1; }

# SLACK AGAINST SIGN-OFF
define readback_slack
$(READBACK_DIR)/slack_$(1)_$(2).txt: $(READBACK_DIR)/drivers.sdc FORCE
	$$(call need_view,$(VIEWS_DIR)/$(TOP).v $(call readback_spef,$(2)) $(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc)
	$$(call run_readback,slack,$$@,$(call readback_libs,$(2)),$(VIEWS_DIR)/$(TOP).v,$(TOP),$(call readback_spef,$(2)),$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc)
endef

$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_slack,$(mode),$(corner)))))

$(READBACK_DIR)/slack.rpt: $(foreach mode,$(READBACK_MODES),$(READBACK_CORNERS:%=$(READBACK_DIR)/slack_$(mode)_%.txt))
	@test -f $(READBACK_SIGNOFF) || { echo "views read-back: $(READBACK_SIGNOFF) is missing, set READBACK_SIGNOFF to the sign-off run's report.json"; exit 1; }
	$(PYTHON) scripts/views_readback.py slack $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(mode):$(corner):$(READBACK_DIR)/slack_$(mode)_$(corner).txt)) \
	  --signoff $(READBACK_SIGNOFF) --tolerance $(READBACK_TOLERANCE) --report $@

# TIMING MODELS AGAINST THE NETLIST
# Every port of each corner's model is timed against the netlist with that
# corner's SPEF. The models are written from the functional constraints
# alone, so the functional SDC sets the clocks and case analysis. The views
# hold no shift model, and the shift SDCs are held to sign-off by the slack
# check only.
READBACK_MODEL_MODE = func

$(READBACK_DIR)/context.v: FORCE
	$(call need_view,$(VIEWS_DIR)/$(TOP).v)
	@mkdir -p $(READBACK_DIR)
	$(PYTHON) scripts/views_readback.py wrapper $(VIEWS_DIR)/$(TOP).v --top $(TOP) --out $@

define readback_ports
$(READBACK_DIR)/netlist_ports_$(1).txt: FORCE
	$$(call need_view,$(VIEWS_DIR)/$(TOP).v $(call readback_spef,$(1)) $(VIEWS_DIR)/$(TOP)_$(READBACK_MODEL_MODE)_$(1).sdc)
	$$(call run_readback,netlist_ports,$$@,$(call readback_libs,$(1)),$(VIEWS_DIR)/$(TOP).v,$(TOP),$(call readback_spef,$(1)),$(VIEWS_DIR)/$(TOP)_$(READBACK_MODEL_MODE)_$(1).sdc)

$(READBACK_DIR)/model_ports_$(1).txt: $(READBACK_DIR)/context.v FORCE
	$$(call need_view,$(call readback_model,$(1)) $(VIEWS_DIR)/$(TOP)_$(READBACK_MODEL_MODE)_$(1).sdc)
	$$(call run_readback,model_ports,$$@,$(call readback_model,$(1)),$(READBACK_DIR)/context.v,$(TOP)_context,,$(VIEWS_DIR)/$(TOP)_$(READBACK_MODEL_MODE)_$(1).sdc)

$(READBACK_DIR)/ports_$(1).rpt: $(READBACK_DIR)/netlist_ports_$(1).txt $(READBACK_DIR)/model_ports_$(1).txt
	$(PYTHON) scripts/views_readback.py ports $$^ --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) --mode $(READBACK_MODEL_MODE) \
	  --tolerance $(READBACK_TOLERANCE) --pessimism $(READBACK_PESSIMISM) --report $$@
endef

$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_ports,$(corner))))

# READ-BACK ON BAD VIEWS
# Each bad view is made from the current ones under build/views-test and
# must fail the read-back with the expected finding.
READBACK_TEST_DIR := build/views-test
READBACK_TEST_PIN := lkr_valid
READBACK_TEST_OUTPUT := lkq_valid
READBACK_TEST_INPUT := ing_valid

define expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
	  cat $(2); echo "FAIL $(3): the read-back passed"; exit 1; fi
	@grep -q -- "$(4)" $(2) || { cat $(2); echo "FAIL $(3): no finding '$(4)'"; exit 1; }
	@echo "PASS $(3): $$(grep -m1 -- "$(4)" $(2) | sed 's/^ *//')"
endef

test-views-readback:
	$(call need_view,$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef \
	  $(VIEWS_DIR)/$(TOP)_tt_025C_1v80.lib $(VIEWS_DIR)/$(TOP)_ff_n40C_1v95.lib)
	rm -rf $(READBACK_TEST_DIR)
	mkdir -p $(READBACK_TEST_DIR)
	awk '/^  PIN $(READBACK_TEST_PIN)$$/ { skip = 1 } !skip { print } /^  END $(READBACK_TEST_PIN)$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/$(TOP).lef > $(READBACK_TEST_DIR)/pin_removed.lef
	$(call expect_failure,$(READBACK_TEST_DIR)/lef.rpt READBACK_DIR=$(READBACK_TEST_DIR) \
	  READBACK_LEF=$(READBACK_TEST_DIR)/pin_removed.lef,$(READBACK_TEST_DIR)/pin_removed.out,LEF without $(READBACK_TEST_PIN),port $(READBACK_TEST_PIN) of .* has no pin in the LEF)
	$(call expect_failure,$(READBACK_TEST_DIR)/lef.rpt READBACK_DIR=$(READBACK_TEST_DIR) \
	  READBACK_LEF=$(READBACK_TEST_DIR)/missing.lef,$(READBACK_TEST_DIR)/missing.out,missing LEF,missing.lef is missing or empty)
	$(call expect_failure,$(READBACK_TEST_DIR)/slack.rpt READBACK_DIR=$(READBACK_TEST_DIR) READBACK_MODES=func \
	  READBACK_CORNERS=ff_n40C_1v95 READBACK_SPEF_ff_n40C_1v95=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef,$(READBACK_TEST_DIR)/wrong_spef.out,slow SPEF at the fast corner,slack of func at ff_n40C_1v95 is)

# Clock-to-output of one output 50 ps later in the typical model
	awk '/^    pin\("$(READBACK_TEST_OUTPUT)"\)/ { inside = 1 } inside && /^    }$$/ { inside = 0 } \
	     inside && /^        cell_(rise|fall)\(/ { table = 1 } \
	     table && /"/ { rest = $$0; $$0 = ""; \
	       while (match(rest, /-?[0-9]+\.?[0-9]*/)) { \
	         $$0 = $$0 substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.050); \
	         rest = substr(rest, RSTART + RLENGTH) } \
	       $$0 = $$0 rest } \
	     { print } table && /^        }$$/ { table = 0 }' \
	  $(VIEWS_DIR)/$(TOP)_tt_025C_1v80.lib > $(READBACK_TEST_DIR)/late_output.lib
	$(call expect_failure,$(READBACK_TEST_DIR)/ports_tt_025C_1v80.rpt READBACK_DIR=$(READBACK_TEST_DIR) \
	  READBACK_MODEL_tt_025C_1v80=$(READBACK_TEST_DIR)/late_output.lib,$(READBACK_TEST_DIR)/late_output.out,$(READBACK_TEST_OUTPUT) 50 ps late in the tt model,max at port $(READBACK_TEST_OUTPUT) against clk: model)

# The same model in the whole read-back: ff must still be compared, and the
# failing tt report kept
	$(call expect_failure,views-readback READBACK_DIR=$(READBACK_TEST_DIR)/corners READBACK_MODES=func \
	  READBACK_CORNERS="tt_025C_1v80 ff_n40C_1v95" READBACK_MODEL_tt_025C_1v80=$(READBACK_TEST_DIR)/late_output.lib,$(READBACK_TEST_DIR)/corners.out,ff read back after a miss at tt,PASS ports (ports_ff_n40C_1v95.rpt))
	@grep -q '^FAIL ports' $(READBACK_TEST_DIR)/corners/ports_tt_025C_1v80.rpt \
	  || { echo "FAIL miss at tt: its report was not kept"; exit 1; }
	@echo "PASS miss at tt: its report was kept"

# The top trial with the block off the track grid
	$(call expect_failure,$(READBACK_TEST_DIR)/top.rpt READBACK_DIR=$(READBACK_TEST_DIR) \
	  READBACK_TOP_ORIGIN="100 100",$(READBACK_TEST_DIR)/top_off_grid.out,block off the track grid in the top trial,routing violations: Metal Spacing on met3)

# Setup and hold arcs of one input dropped from the fast model
	awk '/^    pin\("$(READBACK_TEST_INPUT)"\)/ { inside = 1 } inside && /^    }$$/ { inside = 0 } \
	     inside && /^      timing\(\) \{$$/ { skip = 1 } !skip { print } skip && /^      }$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/$(TOP)_ff_n40C_1v95.lib > $(READBACK_TEST_DIR)/no_input_arc.lib
	$(call expect_failure,$(READBACK_TEST_DIR)/ports_ff_n40C_1v95.rpt READBACK_DIR=$(READBACK_TEST_DIR) \
	  READBACK_MODEL_ff_n40C_1v95=$(READBACK_TEST_DIR)/no_input_arc.lib,$(READBACK_TEST_DIR)/no_input_arc.out,$(READBACK_TEST_INPUT) without arcs in the ff model,setup at port $(READBACK_TEST_INPUT) against clk: the model has no arc)
