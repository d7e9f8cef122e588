# NETLIST WITH SUPPLIES AGAINST THE GDS
# The views' netlist with supplies is the one that the chip's LVS will use.
# Magic extracts the views' GDS with the SRAMs as the kit's abstract views,
# and Netgen compares the extraction with the netlist, whose standard cells
# are the kit's subcircuits and whose SRAMs are black boxes on both sides.
# `make signoff` runs it on the views of every release. Its test ties one
# gate input of a copy of the netlist to ground, and the comparison must then
# fail.
PG_LVS_DIR      = $(VIEWS_DIR)/pg_lvs
PG_LVS_TIMEOUT ?= 3600
MAGIC          ?= magic
NETGEN         ?= netgen
PG_LVS_MAGICRC  = $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc
PG_LVS_SETUP    = $(PDK_ROOT)/sky130A/libs.tech/netgen/sky130A_setup.tcl
PG_LVS_CELLS    = $(KIT_DIR)/spice/$(KIT).spice
PG_LVS_SRAM_VIEWS = $(SRAMS:%=$(KIT_SRAM_DIR)/maglef/%.mag)
PG_LVS_SRAM_SPICE = $(SRAMS:%=$(KIT_SRAM_DIR)/spice/%.spice)

.PHONY: views-pg-lvs test-views-pg-lvs

# $(call pg_compare,NETLIST,FOLDER): prepares NETLIST and compares it with the extraction in FOLDER.
define pg_compare
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/pg_lvs.py prepare $(1) --out $(2)/netlist.v --stubs $(2)/srams.spice \
	  --sram-spice $(PG_LVS_SRAM_SPICE)
	cd $(2) && PG_LVS_EXTRACTED=$(abspath $(PG_LVS_DIR)/extract/$(TOP).spice) PG_LVS_CELLS=$(PG_LVS_CELLS) \
	  PG_LVS_STUBS=srams.spice PG_LVS_NETLIST=netlist.v PG_LVS_TOP=$(TOP) PG_LVS_SETUP=$(PG_LVS_SETUP) \
	  PG_LVS_REPORT=lvs.rpt timeout $(PG_LVS_TIMEOUT) $(NETGEN) -batch source $(abspath scripts/pg_lvs_compare.tcl) \
	  > compare.log 2>&1; echo $$? > compare.exit
endef

views-pg-lvs:
	$(call need_view,$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).pg.v)
	rm -rf $(PG_LVS_DIR) && mkdir -p $(PG_LVS_DIR)/extract
	cd $(PG_LVS_DIR)/extract && PG_LVS_GDS=$(abspath $(VIEWS_DIR)/$(TOP).gds) PG_LVS_TOP=$(TOP) \
	  PG_LVS_SRAM_VIEWS="$(PG_LVS_SRAM_VIEWS)" timeout $(PG_LVS_TIMEOUT) $(MAGIC) -dnull -noconsole \
	  -rcfile $(PG_LVS_MAGICRC) $(abspath scripts/pg_lvs_extract.tcl) > extract.log 2>&1 \
	  || { tail -5 $(abspath $(PG_LVS_DIR))/extract/extract.log; echo "FAIL pg-lvs: the extraction of $(VIEWS_DIR)/$(TOP).gds did not finish"; exit 1; }
	@test -s $(PG_LVS_DIR)/extract/$(TOP).spice || { echo "FAIL pg-lvs: the extraction wrote no netlist"; exit 1; }
	$(call pg_compare,$(VIEWS_DIR)/$(TOP).pg.v,$(PG_LVS_DIR)/compare)
	@test "$$(cat $(PG_LVS_DIR)/compare/compare.exit)" = 0 || { tail -5 $(PG_LVS_DIR)/compare/compare.log; \
	  echo "FAIL pg-lvs: the comparison ended with exit code $$(cat $(PG_LVS_DIR)/compare/compare.exit)"; exit 1; }
	$(PYTHON) scripts/pg_lvs.py verdict $(PG_LVS_DIR)/compare/lvs.rpt --name $(VIEWS_DIR)/$(TOP).pg.v \
	  --out $(PG_LVS_DIR)/pg_lvs.rpt

test-views-pg-lvs:
	@test -s $(PG_LVS_DIR)/extract/$(TOP).spice || { echo "test-views-pg-lvs: run views-pg-lvs first"; exit 1; }
	rm -rf $(PG_LVS_DIR)/mutant && mkdir -p $(PG_LVS_DIR)/mutant
	$(PYTHON) scripts/pg_lvs.py mutate $(VIEWS_DIR)/$(TOP).pg.v --out $(PG_LVS_DIR)/mutant/$(TOP).pg.v
	$(call pg_compare,$(PG_LVS_DIR)/mutant/$(TOP).pg.v,$(PG_LVS_DIR)/mutant/compare)
	@if $(PYTHON) scripts/pg_lvs.py verdict $(PG_LVS_DIR)/mutant/compare/lvs.rpt --name mutant \
	     --out $(PG_LVS_DIR)/mutant/pg_lvs.rpt > /dev/null; then \
	  echo "FAIL test-views-pg-lvs: a netlist with a gate input tied to ground matched the GDS"; exit 1; fi
	@grep -h '^final result' $(PG_LVS_DIR)/mutant/pg_lvs.rpt
	@echo "PASS test-views-pg-lvs: a netlist with a gate input tied to ground fails"
