# HAND-OFF VIEWS
# The views are written from the last routed database, which an ECO can
# replace (FINAL = build/layout/eco).
FINAL ?= build/layout/final
VIEWS_DIR = build/views
VIEWS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds \
        $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)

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
	  KIT_TECH_LEF=$(KIT_TECH_LEF) $(2) \
	  $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(VIEWS_DIR)/logs/$(1).log $(FLOW_DIR)/views.tcl
endef

# TIMING VIEWS AND PARASITICS
# Each corner has a session of its own with only that corner's Liberty, so
# that no view takes another corner's clock-to-output.
corner_settings = LIB_FILES="$(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS)" SDC_FILE=constraints/views.sdc VIEWS_RC_RULES=$(RC_RULES_$(1))

define corner_views
$(if $(RC_RULES_$(1)),,$(error no extraction rules for corner $(1)))
$(VIEWS_DIR)/stamps/$(1).sum: $(VIEWS_COMMON) $(CELLS)/$(KIT)__$(1).lib $(SRAM_LIBS) $(KIT_TECH_LEF) $(RC_RULES_$(1)) FORCE
	$$(stamp)

$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1).spef &: $(VIEWS_DIR)/stamps/$(1).sum
	$$(call run_views,$(1),$(call corner_settings,$(1)))
endef

$(foreach corner,$(CORNERS),$(eval $(call corner_views,$(corner))))

# ABSTRACT AND CONSTRAINTS
$(VIEWS_DIR)/stamps/abstract.sum: $(VIEWS_COMMON) $(LIB_FILES) $(KIT_TECH_LEF) $(FINAL).def scripts/lef_outline.py \
                                  $(VIEWS_DIR)/$(TOP)_$(SLOW_CORNER).spef FORCE
	$(stamp)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc &: $(VIEWS_DIR)/stamps/abstract.sum
	$(call run_views,abstract,VIEWS_SLOW_SPEF=$(VIEWS_DIR)/$(TOP)_$(SLOW_CORNER).spef)
	$(PYTHON) scripts/lef_outline.py $(VIEWS_DIR)/abstract.lef $(FINAL).def --out $(VIEWS_DIR)/$(TOP).lef \
	  --layers $(LEF_OBSTRUCTION_LAYERS) --open-pins $(LEF_OPEN_PIN_LAYERS)

# NETLIST AND GDS
$(VIEWS_DIR)/stamps/copies.sum: $(FINAL).v $(FINAL).gds FORCE
	$(stamp)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds &: $(VIEWS_DIR)/stamps/copies.sum
	cp $(FINAL).v $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL).gds $(VIEWS_DIR)/$(TOP).gds

clean::
	rm -rf $(VIEWS_DIR)
