include tools/tools.mk

ifndef PDK_ROOT
$(error PDK_ROOT is not set)
endif

TOP          := pec_cluster
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG       := signoff/$(TOP).toml
SIGNOFF_HOME := /opt/signoff

# KIT
KIT          := sky130_fd_sc_hd
KIT_DIR      := $(PDK_ROOT)/sky130A/libs.ref/$(KIT)
KIT_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_TECH_LEF := $(KIT_DIR)/techlef/$(KIT)__nom.tlef
KIT_CELL_LEF := $(KIT_DIR)/lef/$(KIT).lef
CORNERS      := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_CORNER  := ss_100C_1v60
SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# BUILD AREAS
CELLS     := build/cells
SYNTH_DIR := build/synth
SRAM_LIBS := $(SRAMS:%=$(CELLS)/%_TT_1p8V_25C.lib)
SRAM_LEFS := $(SRAMS:%=$(CELLS)/%.lef)
SYNTH_SDC := constraints/func.sdc
NETLIST   := $(SYNTH_DIR)/$(TOP).synth.v

# The early sign-off run takes the synthesized netlist until the layout include names its placed DEF
EARLY_INPUT ?= $(NETLIST)

.PHONY: all cells synth test-cells early bench eco-bench ci signoff release own-checks clean FORCE
.DELETE_ON_ERROR:

all: synth

# CONTENT STAMPS
# A stamp holds the sha256 of its prerequisites and is rewritten only when one of them changes,
# so the stage behind it runs on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# CELL LIST AND SRAM VIEWS
CELL_VIEWS := $(CELLS)/dont_use.txt $(CELLS)/dont_use.tcl $(CELLS)/synth_dont_use.txt $(CELLS)/banned.txt \
              $(CORNERS:%=$(CELLS)/$(KIT)__%.lib) $(SRAM_LIBS) $(SRAM_LEFS)

$(CELLS)/inputs.stamp: scripts/cell_list.py scripts/sram_views.py $(CORNERS:%=$(KIT_DIR)/lib/$(KIT)__%.lib) \
                       $(SRAMS:%=$(KIT_SRAM_DIR)/lib/%_TT_1p8V_25C.lib) $(SRAMS:%=$(KIT_SRAM_DIR)/lef/%.lef) FORCE
	$(stamp)

$(CELL_VIEWS) &: $(CELLS)/inputs.stamp
	python3 scripts/cell_list.py --out $(CELLS) > $(CELLS)/cell_list.log
	python3 scripts/sram_views.py --out $(CELLS) >> $(CELLS)/cell_list.log
	grep -v '^      ' $(CELLS)/cell_list.log

cells: $(CELL_VIEWS)

# SYNTHESIS
$(SYNTH_DIR)/inputs.stamp: design.json $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk \
                           $(CELL_VIEWS) FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(SYNTH_DIR))

$(SYNTH_DIR)/count.stamp: $(NETLIST) scripts/count_banned.py scripts/cell_list.py FORCE
	$(stamp)

$(SYNTH_DIR)/banned.log: $(SYNTH_DIR)/count.stamp
	python3 scripts/count_banned.py $(NETLIST) > $@ || { cat $@; exit 1; }
	cat $@

synth: $(SYNTH_DIR)/banned.log

include flow/layout.mk
include flow/checks.mk
include flow/rtl_points.mk
include flow/views.mk
include flow/pg_lvs.mk
include flow/density.mk
include flow/density_windows.mk
include flow/eco.mk
include flow/balance.mk

# TESTS AND SIGN-OFF
test-cells:
	bash tests/test_count_banned.sh

early: $(EARLY_INPUT)
	signoff run -j $(THREADS) $(CONFIG) --early $(EARLY_INPUT) --out build/signoff-early

bench:
	signoff run -j $(THREADS) $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# The bench of the changed RTL, on its patched copy
eco-bench: eco-src
	signoff run -j $(THREADS) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco-bench

clean::
	rm -rf $(CELLS) $(SYNTH_DIR) build/signoff-early build/signoff-bench build/signoff-eco-bench build/signoff-design

# CONTINUOUS INTEGRATION
# Each check runs in its own make call, so one failure does not hide the others.
CI_CHECKS = test-cells bench eco-bench two-engine-id test-two-engine-id ci-flow equiv test-equiv early scan-shift test-scan-shift \
            pin-order test-pin-order rtl-points test-rtl-points

ci:
	@pass=0; fail=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "CI check failed: $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# The whole sign-off run on the released layout of 1.0, on the functional
# ECO of 1.1 and on the clock balance of 1.2, then the project's own checks
# of what the command does not measure, on all three.
SIGNOFF_JOBS ?= 8
OWN_CHECKS = check-floorplan scan-shift pin-order clock-report clock-spread ir-edges timing-figures views-readback \
             test-views-readback test-own-checks test-ir-edges xcheck eco-except-check test-eco-except density test-density \
             views-pg-lvs rtl-points test-rtl-points density-windows test-density-windows two-engine-id test-two-engine-id
ECO_CHECK_SETTINGS = CHECKS_STAGE=eco CHECKS_DIR=build/eco/checks CHECKS_SIGNOFF=build/signoff/eco RTL_POINTS_DESIGN=eco/design.json \
                     SCAN_CHAIN_REPORT=build/layout/reports/eco_scan_chains.rpt
ECO_OWN_CHECKS = scan-shift pin-order clock-report clock-spread ir-edges timing-figures eco-views-readback eco-equiv eco-xcheck \
                 density eco-views-pg-lvs rtl-points density-windows
CLOCK_CHECK_SETTINGS = CHECKS_STAGE=eco_clock CHECKS_DIR=build/clock/checks CHECKS_SIGNOFF=build/signoff/clock RTL_POINTS_DESIGN=eco/design.json \
                       SCAN_CHAIN_REPORT=build/layout/reports/eco_clock_scan_chains.rpt
CLOCK_OWN_CHECKS = scan-shift pin-order clock-report clock-spread ir-edges timing-figures clock-views-readback clock-equiv \
                   clock-except-check test-clock-except clock-views-pg-lvs test-clock-views-pg-lvs density rtl-points \
                   density-windows

signoff: synth place finish gds views eco-gds eco-views clock-gds clock-views
	signoff run -j $(SIGNOFF_JOBS) $(CONFIG) --out build/signoff/full
	signoff run -j $(SIGNOFF_JOBS) $(ECO_CONFIG) --out build/signoff/eco
	signoff run -j $(SIGNOFF_JOBS) $(CLOCK_CONFIG) --out build/signoff/clock
	$(MAKE) --no-print-directory own-checks

# The release bars on the layout of the last release; nothing may be open.
release:
	signoff run -j $(SIGNOFF_JOBS) $(CLOCK_CONFIG) --release --out build/signoff/release

own-checks:
	@pass=0; fail=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "own check failed: $$check"; fi; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "own check failed on the ECO layout: $$check"; fi; \
	done; \
	for check in $(CLOCK_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(CLOCK_CHECK_SETTINGS); then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "own check failed on the balanced layout: $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
