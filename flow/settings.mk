# DESIGN
export DESIGN_NAME = pec_cluster
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
# Fixed, since placement depends on the thread count
export NUM_CORES = 8

# INPUTS
export SYNTH_NETLIST_FILES = build/synth/pec_cluster.synth.v
export SDC_FILE = constraints/func.sdc
export DONT_USE_TCL = build/cells/dont_use.tcl
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LEFS = build/cells/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         build/cells/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export LIB_FILES = build/cells/sky130_fd_sc_hd__ss_100C_1v60.lib \
                   build/cells/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   build/cells/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/make_tracks.tcl

# FLOORPLAN
export DIE_WIDTH = 3015.30
export DIE_HEIGHT = 2261.50
export NOTCH_WIDTH_RATIO = 0.40
export NOTCH_HEIGHT_RATIO = 0.45
export CORE_MARGIN = 5.44
export PLACE_SITE = unithd
export MACRO_CHANNEL = 60
export MACRO_HALO = 10
export NOTCH_CLEARANCE = 150
# SRAM top edges sit just above a line of the global routing grid
export SRAM_TOP_PITCH = 6.9
export SRAM_TOP_OFFSET = 0.8

# PINS
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export IO_PIN_LENGTH = 1.0

# TAPS
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL_NAME = sky130_fd_sc_hd__decap_3
export TAPCELL_DISTANCE = 14
export TAP_ROW_MIN_WIDTH = 14
export TAP_MAX_DISTANCE = 15

# POWER
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
# Twice the kit default, to free met4 for signals
export PDN_MET4_PITCH = 54.28
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2
export PDN_MACRO_HALO = 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# SCAN
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_core_rst u_bridge.u_req_sync u_bridge.u_ack_sync u_bridge.u_core_rst_sync
export SCAN_OUT_GATE = sky130_fd_sc_hd__and2_1
export SCAN_EN_BUFFER = sky130_fd_sc_hd__buf_4
export SCAN_EN_FANOUT = 24

# PLACEMENT
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export CHANNEL_BLOCKAGE_WIDTH = 120
export CHANNEL_BLOCKAGE_MOUTH = 30
# A 1.2 mm net from a clkbuf_16 extracted at 0.77 ns of slew, where the
# repair's wire estimate saw it within the limit, so long wires are cut
export MAX_WIRE_LENGTH = 1000

# REPORTS
export REPORT_PATH_COUNT = 20

# PICTURE
export PICTURE_WIDTH = 800
