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

.PHONY: views

views: $(VIEWS)

# EXTRACTION RULES
# Maximum RC at the slow corner and minimum RC at the fast one, as sign-off extracts them
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# LEF OBSTRUCTIONS
# The abstract also obstructs nwell and pwell, with some 400,000 rectangles
# that no router reads, so those layers are dropped. met5 holds the supply
# pins, and its obstruction leaves them free.
LEF_OBSTRUCTION_LAYERS = li1 met1 met2 met3 met4 met5
LEF_OPEN_PIN_LAYERS = met5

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
# that no view takes another corner's clock-to-output.
corner_settings = LIB_FILES="$(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS)" SDC_FILE=constraints/views.sdc \
                  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef

define corner_views
$(VIEWS_DIR)/stamps/$(1).sum: $(VIEWS_COMMON) $(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS) $(VIEWS_DIR)/$(TOP)_$(1).spef FORCE
	$$(stamp)

$(VIEWS_DIR)/$(TOP)_$(1).lib: $(VIEWS_DIR)/stamps/$(1).sum
	$$(call run_views,$(1),$(call corner_settings,$(1)))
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
