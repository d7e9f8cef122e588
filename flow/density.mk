# METAL DENSITY
# Sign-off's DRC runs the kit's main deck, which holds no density rule. The
# kit's density deck bounds each layer's density over the layout's boundary
# (layer 235/4), and KLayout runs it here on the GDS of a layout stage. The
# check fails unless the log gives the density of all six layers and the deck
# writes no marker. Its test runs the deck on a small GDS whose met1 covers
# the whole boundary.
DENSITY_DIR     ?= $(CHECKS_DIR)/density
DENSITY_GDS     ?= $(CHECKS_LAYOUT)/$(CHECKS_STAGE).gds
DENSITY_DECK     = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
DENSITY_TIMEOUT ?= 1800
KLAYOUT         ?= klayout

.PHONY: density test-density

# $(call run_density,GDS,FOLDER)
define run_density
	rm -rf $(2) && mkdir -p $(2)
	timeout $(DENSITY_TIMEOUT) $(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(TOP) \
	  -rd report=$(abspath $(2))/density.lyrdb > $(2)/density.log 2>&1; echo $$? > $(2)/exit
	@test "$$(cat $(2)/exit)" = 0 || { tail -5 $(2)/density.log; \
	  echo "FAIL density: the deck ended with exit code $$(cat $(2)/exit) on $(1)"; exit 1; }
	$(PYTHON_EXE) scripts/density.py verdict $(2)/density.log $(2)/density.lyrdb --name $(1) --out $(2)/density.rpt
endef

density:
	$(call need_file,$(DENSITY_GDS),density)
	$(call run_density,$(DENSITY_GDS),$(DENSITY_DIR))

test-density:
	rm -rf $(DENSITY_DIR)/test && mkdir -p $(DENSITY_DIR)/test
	$(PYTHON_EXE) scripts/density.py plate --top $(TOP) --out $(DENSITY_DIR)/test/plate.gds
	@if $(MAKE) --no-print-directory density DENSITY_GDS=$(DENSITY_DIR)/test/plate.gds \
	    DENSITY_DIR=$(DENSITY_DIR)/test/run > $(DENSITY_DIR)/test/run.txt 2>&1; then \
	  cat $(DENSITY_DIR)/test/run.txt; echo "FAIL test-density: a met1 plate over the boundary passed"; exit 1; fi
	grep -x 'RESULT FAIL' $(DENSITY_DIR)/test/run/density.rpt
	grep '^markers: 1 m1.pd.1d$$' $(DENSITY_DIR)/test/run/density.rpt
	@echo "PASS test-density: a met1 plate over the boundary fails on m1.pd.1d"
