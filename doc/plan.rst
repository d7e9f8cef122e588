Piemontite-PEC cluster plan
===========================

``pec_cluster`` is the packet engine cluster of the industrial router network
processor. The chip has two clusters, one for each pair of gigabit ports. Each
cluster takes 64-bit headers from an ingress stream, runs microcode on them in
three barrel-threaded RV32I+Zbb engines, looks routes up in the neighbouring
lookup block and sends the rewritten headers on an egress stream. An AHB-Lite
slave on the fabric clock loads the microcode, enables the engines and reads
the counters.

The block is closed on sky130_fd_sc_hd at the ss 1.60 V 100 C corner at
75 MHz, with the yield-approved cell list: no AND-OR-invert or OR-AND-invert
gate of four or more inputs, no 4:1 mux, no 3-input XOR or XNOR, and nothing
below drive strength 1. It is one flat level with ten SRAM macros. The requirements estimated
36,000 cells. Synthesis gives 20,812 cells and the ten macros, and the routed
layout holds 27,715 placed cells without taps, fill and macros (runs record
r09). That measured count is the planned size. Where the placed cells come
from is given under `Clock tree and repair`_.
What is seen at the ports and registers is specified in the interface
specification, which this plan does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - engine x3
     - ``pec_engine``, ``pec_alu``
     - Eight-stage pipeline, eight threads, PC table, instruction registers, two register-file copies
   * - fetch crossbar
     - ``pec_fetch``
     - Two microcode banks with two read ports each, AHB access on port 0
   * - header memory
     - ``pec_hdr``
     - Two banks, port 0 arbitration between engines and ingress, port 1 for egress, slot free list
   * - ingress
     - ``pec_ingress``
     - Skid buffer, slot allocation, eight-word write buffer per bank, ready queue
   * - egress
     - ``pec_egress``
     - Egress queue, port 1 reads, beat stream
   * - lookup
     - ``pec_lookup``
     - Key and result registers per thread, request queue, park and wake-up
   * - AHB slave
     - ``pec_ahb``
     - AHB-Lite protocol, decode, wait states
   * - bridge
     - ``pec_bridge``
     - Four-phase request and acknowledge between ``hclk`` and ``clk``
   * - registers
     - ``pec_csr``
     - Control, status and counters in the core domain
   * - wrappers
     - ``pec_sram_512x32``, ``pec_sram_256x32``, ``pec_sync``, ``pec_reset_sync``, ``pec_clock_gate``
     - Macros, synchronizers and clock gates

The engine count ``N_ENGINES`` is the sizing parameter of the top. Three
engines give the ten macros (four 2 KB, six 1 KB). Two engines are supported
with the same memories. Four would need a second pair of microcode banks,
because four engines on four fetch ports lose several percent of their fetches,
and twelve macros do not fit the outline.

Cell list
---------

``scripts/cell_list.py`` derives the approved list from the kit's Liberty at
build time and only removes cells. Each yield rule is judged on the Boolean
function of every output of a cell, and a cell goes if any output breaks a
rule. The kit's cell names are read only as a cross-check, and the script
stops where a name and a function disagree.

.. list-table::
   :header-rows: 1

   * - Rule
     - Removed from sky130_fd_sc_hd
   * - AND-OR-invert or OR-AND-invert of four or more inputs
     - 57 cells, such as ``a211oi``, ``a22oi``, ``o2bb2ai``
   * - 4:1 multiplexer
     - ``mux4_1``, ``mux4_2``, ``mux4_4``
   * - 3-input XOR or XNOR
     - ``xor3`` and ``xnor3`` at drives 1, 2 and 4, and the full adders
       ``fa_1``, ``fa_2``, ``fa_4``, ``fah_1``, ``fahcin_1`` and
       ``fahcon_1``, whose sum output is a 3-input XOR (XNOR for ``fahcin``)
   * - Drive strength below 1
     - five ``_0`` cells not already removed above

The full adders' carry outputs are plain majority gates, but the rule covers
the cell, so the sum output decides. Adders and comparators are then built
from 2-input XOR and XNOR gates, half adders and AND-OR gates of up to three
inputs. The script's report (``build/cells/cell_list.log``) lists every
removed cell with its rule. The flow also keeps out enable flops, flops without
a scan twin and clock gates without a test enable, and synthesis places no
scan flop, since the scan swap after the floorplan does that.

Engine pipeline
---------------

Each engine issues one instruction per cycle from its eight threads in strict
rotation. A 3-bit slot counter selects the thread in S0, and stage ``k`` holds
thread ``slot - k`` (mod 8). A thread issues every eighth cycle, so one
instruction per thread is in flight and no bypass or interlock is needed. The
next instruction of a thread reads its registers two cycles after the
previous one has written them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 TS
     - Select the thread. Read its PC, instruction register, halted and parked bits. A bubble if the engine is disabled or the thread is halted or parked, a fetch-only slot if its instruction register is empty.
   * - S1 ID
     - Decode and immediate. Register-file read addresses ``{thread, rs1}`` to copy A and ``{thread, rs2}`` to copy B (port 1).
   * - S2 RF
     - Operands arrive after the falling edge and are registered, with x0 forced to 0.
   * - S3 EX
     - ALU, branch compare, next PC, link value, load and store address, error and halt decode.
   * - S4 M1
     - First attempt at the header memory. The single attempt at the I/O window. First fetch-ahead attempt.
   * - S5 M2
     - Second header attempt. Data of first attempts arrive. Second fetch attempt.
   * - S6 M3
     - Data of second attempts arrive. Load alignment. Third fetch attempt.
   * - S7 WB
     - Commit: both register-file copies (port 0), PC table and instruction register.

- S7 is the only commit point. An instruction that replays changes nothing and
  runs again in the thread's next slot. A halting instruction only sets the
  thread's halted bit.
- Fetch-ahead: once EX has the next PC, the engine fetches that word, in up to
  three attempts in S4 to S6, and keeps it in the pipeline until S7. Each
  engine sends one fetch request per cycle, oldest attempt first. A fetch that
  loses all three attempts still lets its instruction commit: the instruction
  register is marked empty and the thread's next slot only fetches. No fetch is
  made for an instruction whose I/O attempt was refused in S4.
- Header loads and stores get two attempts, S4 and S5, with S5's retry ahead of
  a new S4 request. I/O operations get one attempt in S4, so a refused one is
  known to replay before any fetch is sent.
- The ALU and the branch resolve in S3 in one cycle. Adder, shifter, result mux
  and the Zbb units are built from the restricted list, so synthesis has no
  4:1 mux, no wide AOI or OAI and no 3-input XOR.
- Disabling an engine stops issue in S0. The clock gate closes eight cycles
  later, when the pipeline is empty. The parked bits and the wake-up logic sit
  in ``pec_lookup`` on the free clock, so no response is lost to a stopped
  engine clock. The register-file macros take the free clock and are deselected
  by their chip selects.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
   * - microcode banks 0 and 1 (``u_fetch.u_bank0``, ``u_bank1``)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - fetch, AHB reads and writes (AHB first)
     - fetch
   * - header banks 0 and 1 (``u_hdr.u_bank0``, ``u_bank1``)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - engine loads and stores (engines first), ingress writes
     - egress reads
   * - register files A and B of each engine (``g_engine[e].u_engine.u_rf_a``, ``u_rf_b``)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - write-back to both copies
     - rs1 (A), rs2 (B)

- Microcode: 1,024 words, word address ``PC[11:2]``, bank ``PC[2]``, row
  ``PC[11:3]``. Writable over AHB while every engine is stopped (``STATUS``
  bits 2:0 read 0), readable at any time.
- Header memory: 32 slots of 128 bytes. Beat ``b`` of slot ``s`` is row
  ``16*s + b`` of both banks, low word in bank 0.
- Register files: address ``{thread, register}``. x0 is never written.
- Every macro sits behind a wrapper. SRAM clocks are never gated.
- Every SRAM gives its read data after the falling edge of the cycle that
  follows the address. The data path from a macro output to its register is
  therefore a half-cycle path, see `Timing budgets`_.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - ``clk`` (core)
     - 13.333 ns (75 MHz)
     - 40 ns
     - 0.40 / 0.05 ns
   * - ``hclk`` (fabric)
     - 20 ns (50 MHz)
     - 40 ns
     - 0.60 / 0.05 ns

The clocks are asynchronous in both modes. The functional crossings are the
bridge's request and acknowledge, each through a two-stage synchronizer, the
bridge's address, data and read-data registers, which are held stable while
the handshake signal that qualifies them is high, and ``rst_n`` into the
fabric domain, through a two-stage synchronizer. Every crossing is bounded by
a maximum delay of one core period.

Resets:

- ``rst_n`` resets the core domain. It asserts asynchronously and is released
  through ``u_core_rst``, a two-stage reset synchronizer on ``clk``. The fabric
  side sees it through a plain two-stage synchronizer on ``hclk``.
- ``hresetn`` resets the fabric domain directly. The AHB system releases it
  synchronously to ``hclk``, so the slave can take a transfer in the first
  cycle after the release. A release synchronizer would hold the slave in reset
  for two more cycles, and an AHB-Lite slave cannot refuse the address phase
  that the master, which shares ``hresetn``, may start in that cycle. Recovery
  and removal are timed at the port.
- Minimum lengths. ``rst_n`` must be low for at least 60 ns, three ``hclk``
  cycles, so that the fabric-side synchronizer samples it low on at least two
  edges and ends the bridge transfer in flight before the core leaves reset.
  Three ``clk`` cycles (40 ns) are covered with it. ``hresetn`` must be low for
  at least three ``hclk`` cycles (60 ns), which the AHB master and the
  bridge's fabric side need to return to idle.
- In ``shift`` mode the synchronized core reset is forced inactive by
  ``scan_en``, and ``hresetn`` is held high by the tester. The synchronizer
  stages are not on a chain.

Modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 by case
analysis, and only the chains are timed.

Scan and clock gating
---------------------

Full scan with eight balanced chains per domain: ``scan_in_core[i]`` to
``scan_out_core[i]`` on ``clk`` and ``scan_in_fab[i]`` to ``scan_out_fab[i]``
on ``hclk``. The flops are swapped for their scan twins after the floorplan
and stitched by location after the first global placement, with chain lengths
within one flop. Each scan output is the AND of ``scan_en`` and the last flop
of its chain, so it is 0 in ``func``. The scan ports stand in the RTL with
the outputs tied low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with the test enable on
``scan_en``: one for each engine, behind ``pec_clock_gate``, and the gates that
synthesis infers on register groups with a common enable (instruction, key
and result registers).

Timing budgets
--------------

Core period. 13.333 ns less 0.40 ns of uncertainty leaves 12.93 ns.

SRAM half-cycle paths. The macros' read data follow the falling edge at
6.667 ns by 0.38 to 0.53 ns in their typical-only Liberty. With the 10% derate
that typical-only views take, the data arrive at about 7.25 ns. The capturing
flop's setup at ss is about 0.15 ns, so about 5.5 ns remain for the wire and
logic from the macro pin to the register. Every macro output therefore drives
a register or a short mux within about 100 um of its pin. These figures rest
on typical-only SRAM models and are estimates.

Port budgets. Every port is registered inside the block. The ingress input
delay of 6.0 ns leaves 6.9 ns for the skid buffer's input logic. The lookup
ports, at 4.7 ns on both sides, leave 8.2 ns. No input reaches an output
combinationally, because two budgets of 4.7 to 6.0 ns leave too little of
13.3 ns.

SRAM hold margin. The SRAM views give a hold time of -0.056 ns on every input
at their only corner, typical. A slow or fast part may need a hold time of the
same size with the opposite sign, +0.056 ns, so a path that just meets the
typical view can miss by 0.112 ns. Hold checks at the SRAMs' clock pins
therefore carry 0.112 ns on top of the clock's 0.05 ns uncertainty, 0.162 ns
in all (``constraints/electrical.sdc``), and hold repair works to that at the
fast corner. The worst such path in run r09 holds with +0.156 ns beyond the
0.162 ns (``u_bridge.cmd_wdata[2]`` to microcode bank 1's ``din0[2]`` at
ff_n40C_1v95). An uncertainty set on a pin takes the place of its clock's for
the paths that end there, so the same pins also carry a setup uncertainty, in
a command of its own: 0.60 ns, the larger of the two clocks' setup
uncertainties. Only ``clk`` reaches the SRAM clock pins, but sign-off's SDC
check holds an uncertainty on a pin to the limit of every clock, so setup at
the SRAM inputs carries 0.20 ns more than ``clk``'s 0.40 ns. The macros' read
data come after the falling edge, so paths from SRAM outputs hold with about
half a period to spare (+6.85 ns). These figures rest on typical-only SRAM
models and are estimates.

Throughput. The cluster must take one header every 24 cycles, which covers
two gigabit ports at 64-byte frames. With 24 threads each thread has
24 x 24 = 576 cycles for a header. A 64-instruction program takes 64 slots,
512 cycles. ``LK_SEND`` parks the thread for five of its slots (40 cycles)
with a 40-cycle lookup, so the thread issues again 48 cycles after the send.
That leaves 24 cycles, three slots, for replays, empty fetches and queue waits.

Header banks. Two banks over 24 cycles give 48 bank-cycles for each header.
Ingress takes 16 (eight beats of two words). A program may make at most 16
header loads and stores per header, so at most 32 of the 48 bank-cycles are
used and a third is left for conflicts between engines. The workload program
runs at that limit.

Fetch ports. Three engines send at most one fetch each per cycle to four read
ports in two banks. A bank is asked by all three engines for different words
in about one cycle in four, and then one request waits. Three attempts make a
lost fetch rare, and a lost fetch costs only one empty slot.

Area. The ten macros cover 2.28 mm2. The requirements' estimate of 36,000
cells would have added 0.43 mm2 of logic. The synthesized netlist has
0.23 mm2 of cells, so the frozen outline (see `Floorplan`_) is smaller than
the trial one, and the macro positions, taken from the edges, still keep every
channel at 60 um or more.

Floorplan
---------

The outline is a 4:3 bounding box of width ``W`` and height ``H`` with the
northeast notch cut out, 40% of the width by 45% of the height, for the route
lookup block. The trial outline was 3200 x 2400 um. The frozen outline is
3015.30 x 2261.50 um, with the notch at ``x >= 1809.18``, ``y >= 1243.825``.

The frozen outline comes from the synthesized netlist at RTL freeze (commit
0f79e45, run r03): 2,515,650 um2 of cells and macros, of which the macros are
2,282,430 um2. At 45% utilization over the L this needs an L of 5.590 mm2,
which is 82% of the bounding box (1 - 0.40 x 0.45), so the box is 6.817 mm2
and its 4:3 sides are 3014.96 x 2261.22 um. We round W up to a multiple of
five sites (0.46 um), so that 0.6 W falls on the site grid, and H to the
nearest 0.5 um. The L is then 5.592 mm2, and the synthesized cells and macros
fill 45.0% of it. The placed cells, taps and macros of the routed layout fill
48.4% of it, 47.2% without the taps (run r09).

The notch has no rows, no power grid and a placement and routing blockage on
met1 to met5. The LEF view gives the bounding box as its size and cuts its
pins and obstructions to the L, because the kit's technology LEF defines no
OVERLAP layer. The integration notes describe how the lookup block is placed
in the notch.

Macros are placed by the floorplan script relative to the outline's edges, so
the same script serves the trial and the frozen outline.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Reason
   * - RF 0A, 0B
     - MX
     - (300, H-457.5), (840, H-457.5)
     - North edge, read ports face engine 0 below
   * - microcode 1, 0
     - R0, MY
     - (190, 1000), (973.1, 1000)
     - Centre, fetch crossbar around them. The 100 um channel between them carries the fetch buses (runs record r02), and bank 0 keeps 150 um from the notch at the frozen outline (r03)
   * - header 0, 1
     - MX
     - (60, 60), (803.1, 60)
     - South edge, read port faces the egress pins, port 0 faces ingress and engines
   * - RF 1A, 1B
     - R0, MX
     - (1800, 60), (1800, 640)
     - Stacked, read ports face each other across engine 1's operand channel
   * - RF 2A, 2B
     - R0, MX
     - (W-539.8, 60), (W-539.8, 640)
     - Stacked at the east edge, read ports face each other across engine 2's operand channel

- No macro is rotated by 90 degrees. The 1 KB macro's supply pins are met4
  strips on its west and east sides, which the horizontal met5 straps cross
  only in R0 and MX.
- Channels of at least 60 um lie between macros and between a macro and the
  edge, so every macro pin side can be reached and every row gets taps. No
  signal crosses a macro, because the SRAMs obstruct met1 to met4 and met5
  carries power only.
- Logic regions: engine 0 between RF 0 and the microcode banks, engine 1
  around RF 1, engine 2 around RF 2, the lookup unit at the inner corner of the
  notch, AHB slave, bridge and registers along the west edge, ingress at the
  west edge between its pins and the header banks, egress under the header
  banks.

Pins are placed on segments taken from the outline's edges. The figures in
parentheses are those of the frozen outline.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Segment
     - Order
   * - ingress ``ing_*``
     - west
     - y 0.55 H + 80 to H - 550 (1323.8 to 1711.5)
     - 
   * - AHB, clocks and resets
     - west
     - y 250 to 0.55 H + 30 (1273.8)
     - 
   * - scan
     - west
     - y 40 to 240
     - 
   * - egress ``egr_*``
     - south
     - x 100 to 1450
     - 
   * - lookup request ``lkq_*``
     - notch edge x = 0.6 W (the lookup block's west edge)
     - y 0.55 H + 20 to H - 550 (1263.8 to 1711.5)
     - south to north: valid, ready, tag, key
   * - lookup response ``lkr_*``
     - notch edge y = 0.55 H (the lookup block's south edge)
     - x 0.6 W + 20 to 0.6 W + 580 (1829.2 to 2389.2)
     - west to east: valid, tag, result

Clock tree and repair
---------------------

Each clock gets one tree of ``clkbuf_4`` to ``clkbuf_16`` from a
``clkbuf_16`` at its port, bounded to 0.2 ns of skew. The SRAM clock pins
stay on the core clock's net as ordinary sinks, so that no separate macro
tree clocks them early. Each must arrive within 0.3 ns of the mean arrival at
the core flops, because an early SRAM clock eats the hold margin above and a
late one the half-cycle read path. The skew bound keeps them inside that
window by construction. A pin that still comes out more than 0.3 ns early gets
a ``clkbuf_2`` in front of it, up to three rounds, before timing repair. In run
r09 all 20 pins arrived between -0.152 and +0.263 ns of the 4.422 ns mean at
6,354 flops (placement estimate), and none needed a buffer.

The placer's own buffering during timing-driven global placement is not kept.
It sized cells before placement had settled and left 7,327 rebuffer and
1,464 remapped cells in the r07 layout, half as many cells again as synthesis
gave. Design repair after legal placement cuts nets longer than 1 mm, because
the repair's wire estimate passed a 1.2 mm net that extracted at 0.77 ns of
slew against the 0.75 ns limit.

The routed layout of run r09 holds 27,715 cells without taps, fill and macros,
33% over the 20,812 of synthesis. The flow's ``reports/cell_sources.rpt``
counts them by the step that added them:

.. list-table::
   :header-rows: 1

   * - Added by
     - Cells
     - Cause
   * - slew and load repair
     - 3,977
     - long nets across the 3 mm outline. Nets that run between macro groups
       get one or two buffers each, and the resets, which reach 1,501
       ``RESET_B`` pins, need trees of their own
   * - hold repair
     - 1,097
     - 660 on scan paths, from a flop's Q to the scan input of the next flop
       on another clock-tree leaf, 268 in front of data inputs and 169 on
       short logic paths from flops and ports
   * - clock tree
     - 937
     - two trees over 6,457 flops, 20 SRAM clock pins and the clock gates
   * - port buffers
     - 364
     - one for each port that switches
   * - scan enable tree
     - 300
     - ``scan_en`` to every scan flop and clock gate
   * - antenna diodes and buffers
     - 158
     - long nets on the router's lower layers
   * - tie cells and scan output gates
     - 72
     - 

Setup repair added no cells. The slew and hold classes are costs of the
outline and of full scan. The outline was frozen at 45% utilization over an L
whose macros sit at its edges, so the logic between them spans millimetres,
and chains are stitched by location over the whole of each domain.

Clock skew at sign-off
~~~~~~~~~~~~~~~~~~~~~~

Sign-off reports 0.506 ns of clock skew on ``clk`` at ss_100C_1v60, although
the tree was built with a 0.2 ns bound. The figure is the spread of clock
arrival over the 6,354 flops of ``clk``, each arrival taken midway between its
early and late value. The 20 SRAM clock pins are not counted, and with them
the spread is 0.516 ns. We reproduce it with ``make clock-spread``, which
times the final layout with the parasitics of the sign-off run and groups the
sinks by the clock gates above them. Its report is
``build/checks/clock_spread.rpt``.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - Earliest at ss (ns)
     - Latest at ss (ns)
     - Spread at ss (ns)
     - Spread at ff (ns)
   * - reset and request synchronizers (``u_core_rst``, ``u_bridge.u_req_sync``)
     - 4
     - 3.891
     - 4.008
     - 0.117
     - 0.009
   * - engine 0, behind its clock gate
     - 928
     - 3.988
     - 4.397
     - 0.409
     - 0.124
   * - engine 1, behind its clock gate
     - 928
     - 4.111
     - 4.268
     - 0.157
     - 0.061
   * - engine 2, behind its clock gate
     - 928
     - 4.061
     - 4.219
     - 0.159
     - 0.054
   * - free clock
     - 213
     - 4.009
     - 4.200
     - 0.192
     - 0.080
   * - free clock, behind inferred gates
     - 3,353
     - 4.060
     - 4.345
     - 0.284
     - 0.100
   * - SRAM clock pins
     - 20
     - 3.925
     - 4.407
     - 0.482
     - 0.171
   * - all flops
     - 6,354
     - 3.891
     - 4.397
     - 0.506
     - 0.144

The 103 flops of ``hclk`` are left out. Apart from the synchronizers and the
late half of engine 0, every flop of ``clk`` arrives between 4.00 and 4.35 ns
at ss.

Two groups set the spread. The earliest sinks are the two stages of the core
reset synchronizer ``u_core_rst``, on a short branch near the root, at 3.891
ns. The latest are the pipeline control flops of engine 0 (``commit_s5``,
``fetch_arriving_s5``, ``slot``) at 4.397 ns. The gated tree of engine 0 spans
0.409 ns by itself. Below its clock gate, 229 flops on the paired leaf buffers
under ``clkbuf_2_0_0`` arrive at 3.99 to 4.03 ns, and the 138 flops under
``clkbuf_3_3_0``, one buffer level deeper, at 4.31 to 4.40 ns. The inferred
gates of the instruction and PC tables lie in between. The bound was therefore
not held even inside one gated tree. By the placement estimate the flops
already spread by 0.323 ns after the tree stage, with engine 0 at both ends,
and extraction moved the synchronizers earlier and the late branch of engine 0
later. Run r07, built before the bound was set, read 0.419 ns.

The timer's own figures measure other things. ``report_clock_skew`` gives
2.932 ns of setup skew at ss. Its worst pair is ``drain_count[3]`` of engine 1
against the clock pin of the clock gate of that engine, which the clock
reaches some 2.4 ns ahead of the flops below it, plus 0.4 ns of uncertainty
less 0.158 ns of CRPR. That is the insertion delay below the gate, not skew
between registers. ``report_clock_latency`` reads 0.931 ns (0.865 ns in the
report of the tree stage), because it takes the late arrival of the latest
sink against the early arrival of the earliest, SRAM pins included, and the 5%
derates on each side add about 0.4 ns. Neither number compares with the 0.2 ns
bound.

The early and late sinks do exchange data, in two ways. The two halves of the
gated tree of engine 0 feed each other through the pipeline and the scan
chains, and ``u_core_rst.stage2`` drives the ``RESET_B`` pins of the engine
flops. The worst paths are given below. The skew is the capture arrival less
the launch arrival on that path, so a positive skew helps setup and costs
hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack at ss (ns)
     - Skew at ss (ns)
     - Slack at ff (ns)
     - Skew at ff (ns)
   * - engine 0 to engine 0, data
     - setup
     - +1.717
     - +0.002
     - +9.415
     - -0.002
   * - engine 0 to engine 0, data
     - hold
     - +0.537
     - +0.257
     - +0.118
     - +0.086
   * - engine 0 to engine 0, scan
     - hold
     - +0.467
     - +0.321
     - +0.105
     - +0.093
   * - ``u_core_rst`` to engine 0, reset
     - recovery
     - +9.170
     - +0.125
     - +11.511
     - +0.021
   * - ``u_core_rst`` to engine 0, reset
     - removal
     - +1.131
     - +0.426
     - +0.438
     - +0.116

The skew is harmless. The worst setup slack between flops of ``clk`` is 1.717
ns, on a path whose skew is nil. The paths from the late half of engine 0 back
to its early half see -0.406 ns of skew and keep 4.716 ns of setup slack at
ss. The worst setup path of the block, the SRAM read into ``data_s7`` of
engine 0 at +1.447 ns, has its capture flop 0.196 ns late, which helps it.
Hold is decided at ff, where the flops spread by only 0.144 ns. There the skew
takes up to 0.093 ns from a path inside engine 0, and hold repair has already
covered it with 0.105 ns left, above the 0.10 ns hold margin of the flow.
Engine 0 needed no extra hold buffers for it, with 79 flop inputs behind hold
buffers against 186 in engine 1 and 138 in engine 2. The SRAM clock pins sit
between -0.239 and +0.243 ns of the 4.164 ns mean at ss, inside the 0.3 ns
window. Release 1.1 kept the frozen tree as it was, on these slacks. Since
the early and late sinks do exchange data, and the skew takes up to 0.321 ns
of hold margin at ss from paths inside engine 0, release 1.2 mends the tree
(see `Release 1.2 clock balance`_).

Power
-----

The supplies are VPWR and VGND. The SRAMs' vccd1 and vssd1 join them. The grid
has met1 rails, met4 vertical straps and met5 horizontal straps, which also
cross the SRAMs' met4 supply pins. The block's supply pins are its met5
straps. Static IR drop must stay within 3% per rail with 5 mW for each SRAM.

The limit of 3% static IR drop per rail covers the whole path from the chip's
supply to a cell, and the drop of the top's grid adds to the block's own. We
therefore share it out between the levels. The block gets 1.0% of 1.8 V
(18 mV) per rail, and the top keeps 2.0% (36 mV). The top's grid spans the
chip and feeds both clusters and the lookup block through long met5 runs, so
it gets the larger share. The block's straps are short by comparison. Below
the notch a strap is fed at both ends, so no point of it lies more than
1.5 mm from a feed. Beside the notch a strap runs 1.8 mm from its single
feed.

We measure the block's share with the supply fed only where the chip can
reach the straps, which is at their ends on the outline (see Supplies in the
integration notes). Every met5 strap gets a source at its west end, and the
90 straps below the notch get one at their east end as well. The 75 straps
beside the notch end at the lookup block and are fed at the west end only.
Sign-off's ``ir`` check holds every strap at its supply over its whole
length, which hides the drop along the straps, so its figure does not show
whether the block keeps to its share.

``make ir-edges`` runs this analysis in the layout tool. It finds the strap
ends in the DEF's met5 wires and takes the power of the sign-off run, that is
the workload activity with the tt_025C_1v80 parasitics (66.4 mW), plus 5 mW
for each of the ten SRAMs, 116.4 mW in all. The check fails when a rail
exceeds the share or when an input does not fit the layout. On the release
1.0 layout both rails stay within the share.

.. list-table:: Static IR drop with the supply at the strap ends, release 1.0 layout
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Of 1.8 V
     - Worst point
     - Worst standard cell (mV)
     - Share
   * - ``VPWR``
     - 10.8
     - 0.60%
     - header bank 1 (``u_hdr.g_bank[1].u_bank.u_macro``) at (1145.17, 268.63)
     - 7.3
     - 1.0%
   * - ``VGND``
     - 11.0
     - 0.61%
     - microcode bank 0 (``u_fetch.g_bank[0].u_bank.u_macro``) at (1314.45, 1207.03)
     - 7.1
     - 1.0%

The worst points are the supply pins of the SRAMs. With every strap held at
its supply, as in sign-off, the same analysis gives 4.5 mV at these pins and
0.3 mV at the standard cells, so the straps add 6 to 7 mV. The layout tool
joins a macro's pin shapes with more resistance than OpenROAD does. On the
same inputs OpenROAD gives 8.6 mV for ``VPWR`` and 8.4 mV for ``VGND``, and
1.1 mV with ideal straps, against the 0.79 mV of sign-off. The standard cells
agree within 0.3 mV. The margin of 7 mV to the share covers this difference.

``make test-ir-edges`` shows the check failing on three bad inputs: a share of
0.001%, ``VPWR`` fed at the west end of its top strap alone (316 mV), and an
activity file that lacks one port.

Release 1.1 ECO
---------------

Release 1.1 changes one rule: a microcode write is accepted whenever every
engine is stopped, and not only before the first enable. The change is made
as an ECO on the signed-off routed database of release 1.0, so that every
other cell keeps its place and the sign-off of 1.0 carries over to all that
the change does not touch.

The frozen RTL and scripts stay as they are, and make rebuilds the 1.0
database from them. ``eco/reload.patch`` holds the RTL, bench and model
changes. Make applies it to a copy in ``build/eco/src``, followed by the later
patches of ``ECO_SOURCES`` (``flow/eco.mk``), and synthesizes that copy with
the same script and cell list. The new netlist is the reference of
the patch and of the equivalence checks.

The RTL change makes the lock the OR of the engines' running bits, so its
register goes. The lock now reaches the fetch crossbar combinationally, since
an AHB write takes port 0 of a microcode bank ahead of the engines. The
patch is therefore larger than the two registers that software sees
(``STATUS`` bit 8 and the identifier bit):

- ``scripts/eco_patch.py`` compares the next state of every register, macro
  input and output port of the 1.0 layout with the new netlist. It evaluates
  both netlists over 16,384 random vectors in eight blocks of different
  bias, with registers, macro outputs and inputs as the free variables and
  ``scan_en`` at 0. A register counts by its data where its clock is enabled,
  so an enable that synthesis moves between a clock gate and the data path is
  no change. A pin whose values differ is a changed endpoint.
- Each changed endpoint gets its fan-in cone from the new netlist, copied
  back until it meets a net of the layout with the same values. Nets that
  take a value in fewer than 16 vectors, or all but 16, are not matched
  that way and are copied.
- Synthesis of the whole new RTL differs in structure from that of 1.0 at
  about 10,000 endpoints, so a structural comparison would have copied most
  of the design. The comparison by values finds 77 changed endpoints.

The ECO stage (``flow/eco.tcl``) then works on the database in two rounds.
The first copies the cones, rewires the changed pins, removes the cells left
without a load, takes the removed register out of its scan chain by joining
its scan input to its successor, places the new cells at the mean place of
their neighbours, spreads them by an incremental global placement to a
target density of 0.5 with every other cell locked, and reroutes only the
nets whose pins changed. Every cell of 1.0 stays locked in place and
untouchable by repair until the new cells are legal, so only new cells and
the buffers that repair adds can move or change size. Cells that the ECO adds take a name
beginning with ``eco_``. The second round repairs setup on the first
round's extracted wires with the same rules. Both rounds count banned cells
and write the scan chain report of their layout.

Renewed cones
~~~~~~~~~~~~~

Sign-off's equivalence check compares the layout with a fresh synthesis of
the changed RTL, register by register. The engines' RTL did not change, but
the new synthesis built engine 2's count tree (``clz``, ``ctz``, ``cpop``,
bits 0 to 5 of the S4 result) otherwise than release 1.0's, and the check
left four of those bits undecided between the two trees. ``eco/renew.txt``
therefore lists the six count bits of engine 2. The patch copies their cones
from the new netlist as well, wherever a net or any net of its fan-in has no
net of equal or complementary values in the layout, and takes the rest from
the layout. The old tree then drives nothing and is swept, so the layout
holds one count tree per engine, as before. Of several layout nets with
equal values, new loads join the one with the strongest driver, since the
released drivers keep their size.

The renewal copies 618 cells, the sweep removes some 315 more than
without it, and the check then decides every register. The attempts that did not close it (more time, and a
synthesis steered by the choices of release 1.0) are in the runs record of
the renewal.

The first attempts and their figures are in the runs record of the ECO.

The renewed tree holds the worst setup paths of releases 1.1 and 1.2: six
endpoints, ``data_s4[0]`` to ``data_s4[5]`` of engine 2, at +0.625 ns in
release 1.2, against +1.304 ns for the next endpoint. Their paths run
through 30 cells within about 170 by 150 um, so they are deep in logic, not
long in wire. Resizing the tree's cells in the clock round gained 0.146 ns
and moved 51 more cells of release 1.1, and was not adopted (runs record
r35). A shorter tree would need a new synthesis and placement of the cone.
Release 1.2.7 rebuilt the layouts from a new netlist (see `Release 1.2.7
rebuild`_), and the same tree again holds the worst paths of its balanced
layout, ``data_s4[3]`` at +0.686 ns to ``data_s4[5]`` at +0.994 ns (run
r53).

Sign-off's ``rtl`` check, which compares each layout with the RTL itself,
leaves bits 0 to 4 of ``data_s4`` undecided in all three engines and on all
three layouts, and checks them on random cycles. The own check
``rtl-points`` (``flow/rtl_points.mk``, from release 1.2.4) proves those 15
points against the RTL as Yosys elaborates it, the cone of each point with
the registers, macro pins and inputs as shared cut points (runs record
r41).


Release 1.2 clock balance
-------------------------

Release 1.2 mends the clock skew of release 1.1 as a third ECO round on its
routed database (``build/layout/eco.def``), and changes nothing else: the RTL
is release 1.1's, and every cell of 1.1 but the tree cells that the round
resizes keeps its place. Release 1.1 read 0.518 ns of flop spread at ss in
sign-off (run r18), 0.529 ns with the flow's own extraction.

Method
~~~~~~

The round has two parts. ``flow/clock_balance.tcl`` plans the edits on the
1.1 layout at ss with the flow's extraction, and the ECO stage
(``flow/eco.tcl``) applies them.

- The flops on one clock net form a group, driven by the tree's last buffer
  or clock gate above them. Each flop's arrival is taken midway between its
  early and late value, as sign-off counts it. The SRAM clock pins are left
  as they are, since they keep their own 0.3 ns window.
- The target window is the mean arrival over all flops, plus and minus half
  the tree's 0.2 ns bound: 4.075 to 4.275 ns.
- A group whose flops all arrive before the window gets a delay buffer in
  front of it, of the size (``clkbuf_16`` down to ``clkbuf_1``) that brings
  the group closest to the middle of the window without passing its end.
  The new net's wire is estimated from the spanning tree of its pins, at
  0.25 fF per um, until it is routed. A group for which every size passes
  the window is left as it is.
- Then each tree buffer and clock gate above a late group is tried at the
  larger sizes of the restricted list (``clkbuf`` up to 16, ``sdlclkp`` up to
  4), from the group up the chain. A size is kept when the time that all
  flops spend outside the window, summed, falls.

The ECO stage inserts the delay buffers, resizes the listed cells, and holds
every other cell of its input in place while it legalizes. A resized cell
that no longer fits its site moves to the nearest legal one. The stage then
reroutes the nets whose pins or cells changed, repairs setup and hold on the
restricted list, repairs antennas and refills, as the first two rounds do,
and writes the cells that moved (``reports/eco_clock_moved.rpt``), from which
``make clock-except`` writes the frozen check's list.

.. list-table:: The planner's steps, own extraction at ss (``reports/clock_balance.rpt``)
   :header-rows: 1

   * - Step
     - Earliest flop (ns)
     - Latest flop (ns)
     - Spread (ns)
     - Flops outside the window
     - Time outside, summed (ns)
   * - release 1.1
     - 3.866
     - 4.395
     - 0.529
     - 721
     - 30.07
   * - 26 delay buffers (4 groups skipped)
     - 4.077
     - 4.395
     - 0.318
     - 396
     - 16.62
   * - 24 tree cells resized
     - 4.037
     - 4.338
     - 0.301
     - 153
     - 3.35

The delay buffers went in front of the early leaves of the free-running
gated tree (``_00642_``), the two stages of the core reset synchronizer
``u_core_rst``, each alone on a short leaf near the root (3.87 ns), and some
leaves and inferred gates of the free clock. The 24 resized cells are 9 clock
gates and 15 tree buffers, 21 of them one size up; 15 of them moved to fit.
Repair then added 111 cells on the paths whose timing the new arrivals
changed.

Result
~~~~~~

Sign-off of the balanced layout read 0.327 ns of flop spread at ss, with
every check passing (runs record r28). The groups are those of
`Clock skew at sign-off`_, from ``make clock-spread`` on each layout with
the parasitics of its sign-off run.

.. list-table:: Clock arrival by sink group at ss (ns)
   :header-rows: 1

   * - Sink group
     - Release 1.1 (r29), earliest to latest
     - Spread
     - Release 1.2 (r28), earliest to latest
     - Spread
   * - reset and request synchronizers
     - 3.884 to 4.031
     - 0.147
     - 4.120 to 4.216
     - 0.096
   * - engine 0, behind its clock gate
     - 3.979 to 4.402
     - 0.423
     - 4.090 to 4.389
     - 0.299
   * - engine 1, behind its clock gate
     - 4.105 to 4.262
     - 0.157
     - 4.141 to 4.276
     - 0.135
   * - engine 2, behind its clock gate
     - 4.063 to 4.222
     - 0.158
     - 4.066 to 4.224
     - 0.157
   * - free clock
     - 4.007 to 4.202
     - 0.195
     - 4.070 to 4.220
     - 0.150
   * - free clock, behind inferred gates
     - 4.054 to 4.338
     - 0.284
     - 4.062 to 4.281
     - 0.219
   * - SRAM clock pins
     - 3.918 to 4.399
     - 0.481
     - 3.926 to 4.360
     - 0.434
   * - all flops
     - 3.884 to 4.402
     - 0.518
     - 4.062 to 4.389
     - 0.327
   * - all flops at ff
     - 1.443 to 1.590
     - 0.147
     - 1.466 to 1.593
     - 0.127

The paths between the sinks that exchange data gained hold margin where the
skew had taken it, and setup slack rose as well:

.. list-table:: Worst paths between the sinks that exchange data, release 1.2 (r28)
   :header-rows: 1

   * - Path
     - Check
     - Slack at ss (ns)
     - Skew at ss (ns)
     - Slack at ff (ns)
     - Skew at ff (ns)
   * - engine 0 to engine 0, data
     - setup
     - +1.685
     - -0.008
     - +9.401
     - -0.054
   * - engine 0 to engine 0, data
     - hold
     - +0.521
     - +0.145
     - +0.108
     - +0.058
   * - engine 0 to engine 0, scan
     - hold
     - +0.532
     - +0.207
     - +0.104
     - +0.049
   * - ``u_core_rst`` to engine 0, reset
     - recovery
     - +8.995
     - -0.023
     - +11.451
     - -0.018
   * - ``u_core_rst`` to engine 0, reset
     - removal
     - +1.509
     - +0.045
     - +0.552
     - -0.000

The largest skew on a data or scan path inside engine 0 fell from +0.321 to
+0.207 ns at ss and from +0.093 to +0.058 ns at ff (release 1.1 in r29, the
same figures as 1.0's above). The skew on the removal path from
``u_core_rst`` to engine 0 fell from +0.438 to +0.045 ns at ss, since the
synchronizers now sit inside the spread of the flops they reset. The block's worst setup slack
rose from +0.441 to +0.625 ns, and hold at ff stays at +0.090 ns. The SRAM
clock pins lie between -0.248 and +0.185 ns of the 4.174 ns mean at ss, inside
their 0.3 ns window.

What limits it
~~~~~~~~~~~~~~

The spread is still above the 0.2 ns bound of the tree. The latest flops are
the eleven of engine 0's ``pc_table[1]`` behind the inferred gate
``clockgate$_375`` and its buffer ``clkbuf_0__01018_`` (4.389 ns at ss). That
branch is slow by the gate and buffer themselves: the planner gave the gate
its largest size, and no larger buffer is on the list. The earliest are the
leaves ``clknet_leaf_26`` to ``29`` of the free-running gated tree, which the
resizing above them made earlier after their delay buffers were chosen, so
that the planner left them just before the window (4.04 to 4.07 ns). The
planner's figures differ from the routed result by 0.03 to 0.05 ns on engine
0, where the delay buffers' wires came out slower than planned: the planner
gave each net that a delay buffer split a lumped wire capacitance, and the
timer of the place-and-route tool then times such a net with that load alone,
without wire resistance (runs record r31).
Two further ideas were tried during development and did not lower the
spread (runs record r28): removing the buffer below ``clockgate$_375``, so
that the gate drives its eleven flops itself, and a second planning round on
the routed result of the first.

A fourth attempt (runs record r31, branch ``clock-tap``, not released) went
at the cause of the latest flops: its planner let a late inferred gate take
its clock from a net higher in its own gated tree, at other sizes of the gate
and of the buffer below it, slowed the leaf buffers of early groups, and ran
its passes in rounds on the timer's own wire estimates. It planned 0.176 ns,
but the routed layout read 0.305 ns at ss against 0.336 ns for release 1.2
on the same measure (the ECO round's own extraction), and 0.147 ns against
0.132 ns at ff. The routed arrivals came out up to 0.12 ns later than
planned where the planner had used weak drivers or new long wires, so the
timer's estimates of new clock wires are optimistic. Four attempts have now
missed the bound. A further attempt would need routed-wire figures before
it chooses its edits, such as a global route of the edited nets inside the
planner.


Release 1.2.7 rebuild
---------------------

Release 1.2.7 gives the SRAM clock pins a setup uncertainty of 0.60 ns
beside their hold uncertainty (see `Timing budgets`_, SRAM hold margin). Synthesis
reads the constraints and writes a new netlist under them, 20,962 cells
against 20,812, so the three layouts are rebuilt from it by the same flow:
release 1.0's stages, the two ECO rounds of 1.1 and the clock round of 1.2.
Pins, outline and supply grid come out as before.

On the new netlist the ECO round's setup repair sized up two loads of a
small driver after design repair had run, and left it over the slew limit.
The ECO rounds now run design repair again after setup repair, and setup
repair once more after that.

.. list-table:: Rebuilt layouts, sign-off run r53
   :header-rows: 1

   * - Layout
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Flop spread at ss (ns)
   * - 1.0
     - +1.204
     - +0.073
     - 0.401
   * - 1.1, ECO
     - +0.433
     - +0.072
     - 0.402
   * - 1.2.7, balanced
     - +0.686
     - +0.072
     - 0.325

The clock round resized 13 tree cells and added 13 delay buffers, and the
flop spread of 0.325 ns is the best signed-off figure so far, still above
the 0.2 ns bound. Its latest flop is engine 0's ``data_s6[31]`` (4.482 ns)
and its earliest the ingress skid read pointer on the free-running clock
(4.157 ns). The causes given above for release 1.2 were not analysed again
on this layout.
