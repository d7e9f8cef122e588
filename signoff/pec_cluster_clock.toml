include = "signoff/pec_cluster.limits.toml"
name = "pec_cluster-clock"
design = "eco/design.json"

[files]
synth = "build/eco/synth/pec_cluster.synth.v"
def = "build/layout/eco_clock.def"
gds = "build/layout/eco_clock.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The LEF copies add an antenna gate area to every input, which the kit's views lack
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cells/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cells/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr*", "*u_macro/wmask*"]
reason = "The SRAM views limit address and mask slews to 0.04 ns, which no cell of the kit meets at the slow corner; the SDC holds them to its design-wide limit of 0.75 ns."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_bridge.u_core_rst_sync.stage1"]
reason = "The raw core reset is sampled on hclk so that the fabric side completes core-side accesses with ERROR while the core is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset asserts at once and is released through the two-stage reset synchronizer u_core_rst."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In scan shift scan_en holds the synchronized core reset inactive, and the synchronizer stages are on no chain."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fab_req_q"]
to = ["u_bridge.u_req_sync.stage1"]
reason = "Request of the bridge's four-phase handshake, a level that changes once per transfer."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack_q"]
to = ["u_bridge.u_ack_sync.stage1"]
reason = "Acknowledge of the bridge's four-phase handshake, a level that changes once per transfer."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.fab_addr_q", "u_bridge.fab_wdata_q", "u_bridge.fab_write_q"]
reason = "Held from the rise of the request until the acknowledge, and taken into the core only on execute, which follows u_bridge.u_req_sync."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata_q", "u_bridge.core_error_q"]
reason = "Loaded before the acknowledge rises and held while it is high; the fabric takes them only when done follows u_bridge.u_ack_sync."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_core", "scan_out_core", "scan_in_fab", "scan_out_fab"]
stage = "layout"
reason = "The chains are stitched after global placement. In functional mode scan_en is 0, and each scan output is the AND of scan_en and its chain's last flop."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot"]
reason = "The slave ignores the burst and protection signals, which AHB-Lite allows."

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "The slave accepts a transfer on ahb_trans[1] alone, so SEQ is handled as NONSEQ and BUSY as IDLE, which AHB-Lite allows."

# RELEASED LAYOUT
# The clock balance changes only the tree of clk: it resizes tree cells and
# adds delay buffers, and timing repair adds buffers on data paths.
[frozen]
start = "build/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
reason = "Release 1.2 balances the clock tree of release 1.1, whose flops spread over 0.52 ns at ss, so clock_tree is not kept."
