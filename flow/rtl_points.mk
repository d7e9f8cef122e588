# RTL POINTS
# Sign-off's rtl check proves every compare point of a layout's netlist
# against the RTL but 15, bits 0 to 4 of each engine's data_s4, which it
# leaves undecided and checks on random cycles. This check proves those 15
# points. Yosys elaborates the RTL (read_slang) and reads the netlist with
# its cells' functions from the kit's Liberty; scripts/rtl_points.py then
# compares the next-state function of each point in the two designs, with
# every register, macro pin and input of their fan-in cones as a shared cut
# point, and ABC's combinational equivalence check decides each point with
# a conflict limit of 10^9 and a time limit of RTL_POINTS_TIMEOUT seconds.
# scan_en is held at 0. The check passes only on ABC's
# "Networks are equivalent". Its test swaps the D connections of two of the
# points in a copy of the netlist, which must end as "NOT EQUIVALENT".
RTL_POINTS_DIR     ?= $(CHECKS_DIR)/rtl_points
RTL_POINTS_DESIGN  ?= design.json
RTL_POINTS_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_POINTS_DESIGN)"))["files"]))')
RTL_POINTS         := $(foreach e,0 1 2,$(foreach b,0 1 2 3 4,g_engine[$(e)].u_engine.data_s4[$(b)]))
RTL_POINTS_LIB     := $(KIT_DIR)/lib/$(KIT)__tt_025C_1v80.lib
RTL_POINTS_SRAM_V  := $(SRAMS:%=$(KIT_SRAM_DIR)/verilog/%.v)
RTL_POINTS_TIMEOUT ?= 3600
YOSYS              ?= yosys

.PHONY: rtl-points test-rtl-points

# $(call rtl_points_rtl,JSON) elaborates the RTL to single-bit gates
define rtl_points_rtl
	@mkdir -p $(dir $(1))
	$(YOSYS) -q -l $(1).log -p 'read_liberty -lib $(RTL_POINTS_LIB); read_verilog -lib $(RTL_POINTS_SRAM_V); \
	  read_slang --top $(TOP) $(RTL_POINTS_RTL); hierarchy -top $(TOP); proc; flatten; memory_map; opt_clean; \
	  techmap; opt_clean; write_json $(1)' > /dev/null
endef

# $(call rtl_points_netlist,NETLIST,JSON) reads a netlist with its cells'
# functions; the clock gates, which the Liberty gives no function that Yosys
# reads, stay cells with pins.
define rtl_points_netlist
	@mkdir -p $(dir $(2))
	$(YOSYS) -q -l $(2).log -p 'read_liberty -ignore_miss_func $(RTL_POINTS_LIB); \
	  read_liberty -lib -ignore_redef $(RTL_POINTS_LIB); read_verilog -lib $(RTL_POINTS_SRAM_V); \
	  read_verilog $(1); hierarchy -top $(TOP); flatten; techmap; opt_clean; write_json $(2)' > /dev/null
endef

# $(call rtl_points_prove,RTL_JSON,NETLIST_JSON,FOLDER,POINTS)
define rtl_points_prove
	python3 scripts/rtl_points.py --gold $(1) --gate $(2) --tie scan_en=0 --out $(3) \
	  --timeout $(RTL_POINTS_TIMEOUT) --jobs $(CHECKS_THREADS) $(foreach p,$(4),--point '$(p)')
endef

rtl-points:
	$(call need_file,$(CHECKS_NETLIST),rtl points)
	rm -rf $(RTL_POINTS_DIR)
	$(call rtl_points_rtl,$(RTL_POINTS_DIR)/rtl.json)
	$(call rtl_points_netlist,$(CHECKS_NETLIST),$(RTL_POINTS_DIR)/netlist.json)
	$(call rtl_points_prove,$(RTL_POINTS_DIR)/rtl.json,$(RTL_POINTS_DIR)/netlist.json,$(RTL_POINTS_DIR)/proof,$(RTL_POINTS))

RTL_POINTS_BAD := $(RTL_POINTS_DIR)/bad

test-rtl-points:
	$(call need_file,$(CHECKS_NETLIST),rtl points test)
	rm -rf $(RTL_POINTS_BAD) && mkdir -p $(RTL_POINTS_BAD)
	python3 scripts/swap_d.py $(CHECKS_NETLIST) $(RTL_POINTS_BAD)/netlist.v \
	  'g_engine[0].u_engine.data_s4[0]$$_DFF_P_' 'g_engine[0].u_engine.data_s4[1]$$_DFF_P_'
	$(call rtl_points_rtl,$(RTL_POINTS_BAD)/rtl.json)
	$(call rtl_points_netlist,$(RTL_POINTS_BAD)/netlist.v,$(RTL_POINTS_BAD)/netlist.json)
	@if $(call rtl_points_prove,$(RTL_POINTS_BAD)/rtl.json,$(RTL_POINTS_BAD)/netlist.json,$(RTL_POINTS_BAD)/proof,\
	    g_engine[0].u_engine.data_s4[0] g_engine[0].u_engine.data_s4[1]) > $(RTL_POINTS_BAD)/proof.log 2>&1; then \
	  cat $(RTL_POINTS_BAD)/proof.log; echo "FAIL test-rtl-points: the swapped netlist passed"; exit 1; fi
	@test "$$(grep -c 'NOT EQUIVALENT  ' $(RTL_POINTS_BAD)/proof/rtl_points.rpt)" = 2 || { cat $(RTL_POINTS_BAD)/proof.log; \
	  echo "FAIL test-rtl-points: the check did not fail with NOT EQUIVALENT on both swapped points"; exit 1; }
	@echo "PASS test-rtl-points: both points with swapped D connections fail as NOT EQUIVALENT"
