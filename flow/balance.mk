# CLOCK BALANCE ECO
# Release 1.2 balances the clock tree of release 1.1 in a third ECO round,
# whose stage rules stand in flow/route.mk. Its RTL is release 1.1's.
CLOCK_DIR    := build/clock
CLOCK_CONFIG := signoff/$(TOP)_clock.toml

.PHONY: clock-views clock-views-readback clock-equiv

CLOCK_VIEW_SETTINGS = FINAL=$(LAYOUT_DIR)/eco_clock VIEWS_DIR=$(CLOCK_DIR)/views READBACK_SIGNOFF=build/signoff/clock/report.json

clock-views:
	$(MAKE) --no-print-directory views $(CLOCK_VIEW_SETTINGS)

clock-views-readback:
	$(MAKE) --no-print-directory views-readback $(CLOCK_VIEW_SETTINGS)

# Equivalence of the balanced netlist with the changed RTL
clock-equiv: $(ECO_SYNTH_DIR)/banned.log
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(LAYOUT_DIR)/eco_clock.v \
	  EQ_DIR=$(shell realpath -m $(CLOCK_DIR)/equivalence)

clean::
	rm -rf $(CLOCK_DIR)
