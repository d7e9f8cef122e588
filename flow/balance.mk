# CLOCK BALANCE ECO
# Release 1.2 balances the clock tree of release 1.1 in a third ECO round,
# whose stage rules stand in flow/route.mk. Its RTL is release 1.1's.
BALANCE_DIR  := build/clock
CLOCK_CONFIG := signoff/$(TOP)_clock.toml

.PHONY: clock-views clock-views-readback clock-views-pg-lvs test-clock-views-pg-lvs clock-equiv clock-except clock-except-check test-clock-except

CLOCK_VIEW_SETTINGS = FINAL=$(LAYOUT_DIR)/eco_clock VIEWS_DIR=$(BALANCE_DIR)/views READBACK_SIGNOFF=build/signoff/clock/report.json

clock-views:
	$(MAKE) --no-print-directory views $(CLOCK_VIEW_SETTINGS)

clock-views-readback:
	$(MAKE) --no-print-directory views-readback $(CLOCK_VIEW_SETTINGS)

clock-views-pg-lvs:
	$(MAKE) --no-print-directory views-pg-lvs $(CLOCK_VIEW_SETTINGS)

test-clock-views-pg-lvs:
	$(MAKE) --no-print-directory test-views-pg-lvs $(CLOCK_VIEW_SETTINGS)

# Equivalence of the balanced netlist with the changed RTL
clock-equiv: $(ECO_SYNTH_DIR)/banned.log
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(LAYOUT_DIR)/eco_clock.v \
	  EQ_DIR=$(shell realpath -m $(BALANCE_DIR)/equivalence)

# The frozen check's list of moved cells, written from the clock round's
# report; the check fails when the configuration's list is stale, and its
# test gives it a list with one name dropped.
CLOCK_MOVED := $(LAYOUT_DIR)/reports/eco_clock_moved.rpt
CLOCK_EXCEPT_OPTIONS := --cells "moved cells" --target clock-except

clock-except: $(LAYOUT_DIR)/eco_clock.odb
	python3 scripts/frozen_except.py $(CLOCK_EXCEPT_OPTIONS) $(CLOCK_CONFIG) $(CLOCK_MOVED)

clock-except-check: $(LAYOUT_DIR)/eco_clock.odb
	python3 scripts/frozen_except.py --check $(CLOCK_EXCEPT_OPTIONS) $(CLOCK_CONFIG) $(CLOCK_MOVED)

test-clock-except: $(LAYOUT_DIR)/eco_clock.odb
	@mkdir -p $(BALANCE_DIR)/except-test
	awk '/^except = \[/ { inside = 1; print; next } inside && !dropped && /^  "/ { dropped = 1; next } { print }' \
	  $(CLOCK_CONFIG) > $(BALANCE_DIR)/except-test/stale.toml
	@if python3 scripts/frozen_except.py --check $(CLOCK_EXCEPT_OPTIONS) $(BALANCE_DIR)/except-test/stale.toml $(CLOCK_MOVED); then \
	  echo "FAIL test-clock-except: a list with one name dropped passed"; exit 1; fi
	@echo "PASS test-clock-except: a list with one name dropped fails"

clean::
	rm -rf $(BALANCE_DIR)
