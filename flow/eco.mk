# FUNCTIONAL ECO
# The released layout is rebuilt from the frozen sources, and the change
# reaches it as patches on a copy of the RTL, bench and model in
# build/eco/src, applied in release order. The synthesis of that copy is the
# reference for the ECO and for equivalence.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_DESIGN    := eco/design.json
ECO_SOURCES   := eco/reload.patch eco/engine_count.patch
ECO_RENEW     := eco/renew.txt
ECO_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_CONFIG    := signoff/$(TOP)_eco.toml


# Scan ports that only the layout drives, and the inputs held in the patch's comparison
ECO_SCAN_OUTPUTS := $(foreach domain,core fab,$(foreach bit,0 1 2 3 4 5 6 7,scan_out_$(domain)[$(bit)]))

.PHONY: eco-src eco-synth eco-patch eco-gds eco-views eco-views-readback eco-views-pg-lvs eco-xcheck eco-equiv eco-except eco-except-check test-eco-except \
        two-engine-id test-two-engine-id

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_SYNTH_DIR)/banned.log
eco-patch: $(ECO_PATCH_TCL)

# PATCHED SOURCES
$(ECO_DIR)/src.stamp: $(ECO_SOURCES) $(RTL) $(wildcard tb/*) $(wildcard model/*.py) FORCE
	$(stamp)

$(ECO_SRC)/.patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for source in $(ECO_SOURCES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$source || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/.patched ;

# SYNTHESIS OF THE CHANGED RTL
$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_SRC)/.patched $(ECO_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk \
                               $(CELL_VIEWS) FORCE
	$(stamp)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))

$(ECO_SYNTH_DIR)/count.stamp: $(ECO_NETLIST) scripts/count_banned.py scripts/cell_list.py FORCE
	$(stamp)

$(ECO_SYNTH_DIR)/banned.log: $(ECO_SYNTH_DIR)/count.stamp
	python3 scripts/count_banned.py $(ECO_NETLIST) > $@ || { cat $@; exit 1; }
	cat $@

# PATCH
# The registers and outputs whose next state differs between the released
# layout and the new netlist, with their fan-in cones from the new netlist,
# and the renewed registers of $(ECO_RENEW) with theirs.
$(ECO_DIR)/patch.stamp: scripts/eco_patch.py $(ECO_NETLIST) $(LAYOUT_DIR)/final.odb $(LIB_FILES) $(ECO_RENEW) FORCE
	$(stamp)

$(ECO_PATCH_TCL): $(ECO_DIR)/patch.stamp $(ECO_SYNTH_DIR)/banned.log
	python3 scripts/eco_patch.py --new $(ECO_NETLIST) --layout $(LAYOUT_DIR)/final.v --lib $(LIB_FILES) \
	  --top $(TOP) --clock $(CHECKS_CLOCKS) --hold scan_en=0 --ignore-ports $(ECO_SCAN_OUTPUTS) \
	  --renew $(shell grep -v '^#' $(ECO_RENEW)) --tcl $@ --report $(ECO_DIR)/patch.rpt

# LAYOUT, VIEWS AND CHECKS OF THE ECO
# The ECO stages themselves stand in flow/route.mk beside the others.
eco-gds: $(LAYOUT_DIR)/eco.gds $(LAYOUT_DIR)/eco.png

$(LAYOUT_DIR)/eco.png: $(LAYOUT_DIR)/eco.odb $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py picture $(LAYOUT_DIR)/eco.def $@

ECO_VIEW_SETTINGS = FINAL=$(LAYOUT_DIR)/eco VIEWS_DIR=$(ECO_DIR)/views READBACK_SIGNOFF=build/signoff/eco/report.json

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-views-readback:
	$(MAKE) --no-print-directory views-readback $(ECO_VIEW_SETTINGS)

eco-views-pg-lvs:
	$(MAKE) --no-print-directory views-pg-lvs $(ECO_VIEW_SETTINGS)

# Equivalence of the ECO's routed netlist with the changed RTL, with the
# hints of its synthesis
eco-equiv: $(ECO_SYNTH_DIR)/banned.log
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(LAYOUT_DIR)/eco.v \
	  EQ_DIR=$(shell realpath -m $(ECO_DIR)/equivalence)

# The frozen check's list of removed cells, written from the cells that the
# patch round swept; the check fails when the configuration's list is stale,
# and its test gives it a list with one name dropped.
ECO_SWEPT := $(LAYOUT_DIR)/reports/eco_patch_swept.rpt

eco-except: $(LAYOUT_DIR)/eco_patch.odb
	python3 scripts/frozen_except.py $(ECO_CONFIG) $(ECO_SWEPT)

eco-except-check: $(LAYOUT_DIR)/eco_patch.odb
	python3 scripts/frozen_except.py --check $(ECO_CONFIG) $(ECO_SWEPT)

test-eco-except: $(LAYOUT_DIR)/eco_patch.odb
	@mkdir -p $(ECO_DIR)/except-test
	awk '/^except = \[/ { inside = 1; print; next } inside && !dropped && /^  "/ { dropped = 1; next } { print }' \
	  $(ECO_CONFIG) > $(ECO_DIR)/except-test/stale.toml
	@if python3 scripts/frozen_except.py --check $(ECO_DIR)/except-test/stale.toml $(ECO_SWEPT); then \
	  echo "FAIL test-eco-except: a list with one name dropped passed"; exit 1; fi
	@echo "PASS test-eco-except: a list with one name dropped fails"

# Four-state reset check of the changed RTL
eco-xcheck: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory xcheck SIM_RTL="$(ECO_RTL)" SIM_OUT=$(ECO_DIR)/bench

# ID register of the two-engine build, on the current sources, and on
# release 1.1's, which give bits 3:0 as 3 whatever the engine count
ECO_SRC_RELOAD := $(ECO_DIR)/src_reload

two-engine-id: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory two-engine-sim SIM_RTL="$(ECO_RTL)" SIM_OUT=$(ECO_DIR)/bench

$(ECO_SRC_RELOAD)/.patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC_RELOAD)
	mkdir -p $(ECO_SRC_RELOAD)
	cp -r rtl tb model $(ECO_SRC_RELOAD)/
	patch -d $(ECO_SRC_RELOAD) -p1 --quiet --no-backup-if-mismatch < eco/reload.patch
	touch $@

test-two-engine-id: $(ECO_SRC_RELOAD)/.patched
	@if $(MAKE) --no-print-directory two-engine-sim SIM_RTL="$(ECO_RTL:$(ECO_SRC)/%=$(ECO_SRC_RELOAD)/%)" \
	  SIM_OUT=$(ECO_DIR)/bench_reload > $(ECO_DIR)/test-two-engine-id.log 2>&1; then \
	  echo "FAIL test-two-engine-id: the run passes on release 1.1's sources"; exit 1; fi
	@grep -q 'BENCH FAIL.*50450113' $(ECO_DIR)/bench_reload/two_engine/run.log \
	  || { echo "FAIL test-two-engine-id: the run on release 1.1's sources fails for another reason"; \
	       tail -5 $(ECO_DIR)/test-two-engine-id.log; exit 1; }
	@echo "PASS test-two-engine-id: the run fails on release 1.1's sources, which read 0x50450113"

clean::
	rm -rf $(ECO_DIR)
