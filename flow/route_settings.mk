# TIMING CORNERS
# The SRAMs have a typical view only, so the same copies serve both corners.
export SETUP_CORNER = ss_100C_1v60
export HOLD_CORNER = ff_n40C_1v95
export SETUP_LIB_FILES = $(LIB_FILES)
export HOLD_LIB_FILES = build/cells/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        build/cells/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                        build/cells/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# CLOCK TREE
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# The skew bound stays under the SRAM clock window, so that the macros' clock
# pins fit the window by design and not by chance
export CTS_MAX_SKEW = 0.2
export SRAM_CLOCK_PINS = clk0 clk1
export SRAM_CLOCK_WINDOW = 0.3
export SRAM_CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_2
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20

# GLOBAL ROUTE
export MIN_CLOCK_ROUTING_LAYER = met3
export ROUTING_LAYER_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.2 met4 0.2
export GLOBAL_ROUTE_SETUP_LIMIT = -0.7

# ANTENNAS
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# DETAILED ROUTE
export DETAIL_ROUTE_ITERATIONS = 64
export DETAIL_ROUTE_SEED = 0

# FINISH
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export RCX_RULES_SETUP = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_HOLD = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# GDS
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sky130hd.lyt
export GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# ECO
# Folder of sign-off's extracted parasitics, with a CORNER.spef for each
# corner. When it is empty, the ECO extracts its own.
export ECO_SPEF_DIR ?=
# The ECO mends misses only, so its margins stay small. New paths of a
# functional patch are repaired on estimated wires, which read about 0.4 ns
# better than the extracted ones on its first run, so setup keeps a margin.
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.02
export ECO_HOLD_BUFFER = sky130_fd_sc_hd__dlygate4sd3_1
export ECO_HOLD_BUFFER_LIMIT = 200
export ECO_TIE_CELL = sky130_fd_sc_hd__conb_1
# Target density to which the patch's new cells are spread among the locked
# released cells. The engines' ALU areas hold about 40% logic.
export ECO_PLACE_DENSITY = 0.5

# CLOCK BALANCE
# Sizes that the balance of the released tree may give its buffers and
# gates, and the delay buffers that it may put in front of early flops
export BALANCE_CLOCK = clk
export BALANCE_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export BALANCE_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
                             sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
# Wire capacitance per um of the nets that a delay buffer splits, until they
# are routed; extraction gives about this on the clock layers with coupling.
export BALANCE_WIRE_CAP = 0.00025
