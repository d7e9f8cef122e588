# METAL DENSITY IN WINDOWS
# The kit's window rule takes 700 x 700 um windows stepped by 70 um. The
# check fails when a window wholly inside the outline exceeds the maximum
# density of a metal layer, or when the measurement can't run. The block
# carries no fill, so the minimum is reported and left to the chip's fill.
# Its test runs the check on a small GDS whose met2 is at 80%.
DENSITY_WINDOWS_DIR     ?= $(CHECKS_DIR)/density_windows
DENSITY_WINDOWS_GDS     ?= $(CHECKS_LAYOUT)/$(CHECKS_STAGE).gds
DENSITY_WINDOWS_TIMEOUT ?= 600
DENSITY_WINDOWS_REPORT   = $(DENSITY_WINDOWS_DIR)/density_windows.rpt

.PHONY: density-windows test-density-windows

density-windows:
	mkdir -p $(DENSITY_WINDOWS_DIR) && rm -f $(DENSITY_WINDOWS_REPORT)
	timeout $(DENSITY_WINDOWS_TIMEOUT) $(PYTHON_EXE) scripts/density_windows.py check $(DENSITY_WINDOWS_GDS) --top $(TOP) \
	  --threads $(CHECKS_THREADS) --out $(DENSITY_WINDOWS_REPORT); status=$$?; \
	  test $$status != 124 || echo "FAIL density windows: no result within $(DENSITY_WINDOWS_TIMEOUT) s on $(DENSITY_WINDOWS_GDS)"; \
	  exit $$status

DENSITY_WINDOWS_TEST := $(DENSITY_WINDOWS_DIR)/test

test-density-windows:
	rm -rf $(DENSITY_WINDOWS_TEST) && mkdir -p $(DENSITY_WINDOWS_TEST)
	$(PYTHON_EXE) scripts/density_windows.py dense --top $(TOP) --out $(DENSITY_WINDOWS_TEST)/dense.gds
	@if $(MAKE) --no-print-directory density-windows DENSITY_WINDOWS_GDS=$(DENSITY_WINDOWS_TEST)/dense.gds \
	    DENSITY_WINDOWS_DIR=$(DENSITY_WINDOWS_TEST)/run > $(DENSITY_WINDOWS_TEST)/run.txt 2>&1; then \
	  cat $(DENSITY_WINDOWS_TEST)/run.txt; echo "FAIL test-density-windows: met2 at 80% passed"; exit 1; fi
	grep -x 'RESULT FAIL' $(DENSITY_WINDOWS_TEST)/run/density_windows.rpt
	grep '^FAIL met2: .* above the maximum of 60%' $(DENSITY_WINDOWS_TEST)/run/density_windows.rpt
	@test "$$(grep -c '^FAIL' $(DENSITY_WINDOWS_TEST)/run/density_windows.rpt)" = 1 || \
	  { cat $(DENSITY_WINDOWS_TEST)/run.txt; echo "FAIL test-density-windows: the run failed on more than met2's maximum"; exit 1; }
	@echo "PASS test-density-windows: met2 at 80% fails on met2's maximum of 60%"
