r09: rebuild without full adders or placer buffering, whole sign-off
=====================================================================

``make synth place route finish gds``, then ``signoff run
signoff/pec_cluster.toml --record``, 8 jobs, at commit 58c4e3c. The layout was
rebuilt from synthesis on the frozen outline after four changes:

- The cell-list script judges the yield rules on every output of a cell, so
  the six full adders (``fa_1``, ``fa_2``, ``fa_4``, ``fah_1``, ``fahcin_1``,
  ``fahcon_1``), whose sum output is a 3-input XOR, are off the list.
- Global placement keeps none of its own timing buffers.
- Design repair cuts nets longer than 1 mm.
- The clock tree is bounded to 0.2 ns of skew, and hold checks at the SRAM
  clock pins carry a margin for the typical-only SRAM views.

The run took 31 minutes and ended with DRC at 1,811 s. It wrote its figures
to ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  crossings    9 of 9 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   19 of 19 items passed, 294 s
   PASS  corners      12 of 12 items passed, 296 s
   PASS  slack        48 of 48 items passed, 296 s
   PASS  macros       11 of 11 items passed, 353 s
   PASS  gatesim      22 of 22 items passed, 388 s
   PASS  exceptions   3 of 3 items passed, 449 s
   PASS  constrained  19 of 19 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 450 s
   PASS  sdc          23 of 23 items passed, 454 s
   PASS  power        4 of 4 items passed, 464 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  lvs          11 of 11 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1811 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pec_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Full adders
-----------

r07 synthesized 20,497 cells with 136 full adders, and 119 were left in its
final netlist. The rebuilt synthesis has 20,812 cells and none. The adders,
comparators and the count-leading-zeros logic are built from 2-input XOR and
XNOR gates, majority gates and AND-OR gates instead:

.. list-table::
   :header-rows: 1

   * - Cell in the synthesized netlist
     - r07
     - r09
   * - ``fa``
     - 136
     - 0
   * - ``xor2``, ``xnor2``
     - 227, 264
     - 336, 332
   * - ``maj3``
     - 5
     - 38
   * - ``o21ai``
     - 1,841
     - 2,000

The banned count reads zero at every stage, from the flow's log of this run::

   build/synth/pec_cluster.synth.v: ok, 0 banned of 20812 kit instances, 10 macros
   build/layout/floorplan.v: ok, 0 banned of 20812 kit instances, 10 macros
   build/layout/pdn.v: ok, 0 banned of 66376 kit instances, 10 macros
   build/layout/scan_swap.v: ok, 0 banned of 66376 kit instances, 10 macros
   build/layout/global_place.v: ok, 0 banned of 66376 kit instances, 10 macros
   build/layout/scan_stitch.v: ok, 0 banned of 66692 kit instances, 10 macros
   build/layout/placed.v: ok, 0 banned of 70499 kit instances, 10 macros
   build/layout/cts.v: ok, 0 banned of 71875 kit instances, 10 macros
   build/layout/global_route.v: ok, 0 banned of 73163 kit instances, 10 macros
   build/layout/route.v: ok, 0 banned of 73279 kit instances, 10 macros
   build/layout/final.v: ok, 0 banned of 411283 kit instances, 10 macros
   build/layout/final.def: ok, 0 banned of 411283 kit instances, 10 macros

The global-route netlist was counted by hand in this run. The flow counts it
from the next commit on.

S3 paths
--------

``make s3-paths`` holds the S3 control registers of each engine at one
operation and times the operands to the S4 registers that take its result, at
ss_100C_1v60 with the flow's own parasitics. The r07 layout was rebuilt from
commit fb907df for the comparison, and gave the same 30,725 placed cells. The
table gives the worst of the three engines.

.. list-table::
   :header-rows: 1

   * - Operation, endpoint
     - r07 slack (data delay, cells)
     - r09 slack (data delay, cells)
   * - add, ``data_s4``
     - +2.841 ns (8.68 ns, 39)
     - +2.745 ns (8.93 ns, 31)
   * - address, ``word_addr_s4``, ``header_s4``, ``halt_s4``
     - +2.535 ns (8.66 ns, 41)
     - +1.916 ns (9.63 ns, 27)
   * - set-less-than, ``data_s4[0]``
     - +2.991 ns (8.53 ns, 40)
     - +2.180 ns (9.03 ns, 35)
   * - branch compare, ``next_pc_s4``
     - +2.853 ns (8.56 ns, 43)
     - +2.289 ns (9.03 ns, 34)
   * - count leading zeros, ``data_s4``
     - +3.423 ns (8.38 ns, 28)
     - +1.765 ns (9.90 ns, 27)

Every S3 path lost between 0.1 and 1.7 ns. Part of that is the full adders'
replacement and part is the missing placer buffers (fewer cells on the paths,
but longer wires), so the two are not separated here. No S3 path is the worst
path of the block: that is a header bank read into ``data_s7`` at +1.447 ns.

Where the placed cells come from
--------------------------------

``reports/cell_sources.rpt`` counts the cells that each stage adds, by the
name the step gives them. Both layouts were counted with the same script.

.. list-table::
   :header-rows: 1

   * - Added by
     - r07
     - r09
   * - timing rebuffer (global placement)
     - 7,327
     - 0
   * - timing remap (global placement)
     - 1,464
     - 0
   * - removed by global placement
     - -994
     - 0
   * - slew and load repair
     - 275
     - 3,977
   * - hold buffer
     - 724
     - 1,097
   * - clock tree
     - 889
     - 937
   * - port buffer
     - 359
     - 364
   * - scan enable tree, scan output gates
     - 316 (counted as synthesis in r07)
     - 316
   * - antenna diodes and buffers
     - 114
     - 158
   * - tie cells
     - 56
     - 56
   * - placed, without taps, fill and macros
     - 30,725 (+49.9%)
     - 27,715 (+33.2%)

In r07 the timing-driven global placement kept its own virtual repair: 7,327
rebuffer and 1,464 remapped cells that no later step removed, sized while
placement had not settled. With ``-keep_resize_below_overflow 0`` the placer
still weights timing-critical nets, and the repair after legal placement
buffers only the final wires.

Without those buffers, the repair after placement puts 3,389 buffers on long
nets: 1,794 nets get a single buffer, and the resets' trees reach 1,501
``RESET_B`` pins. The macros sit at the outline's edges, so the logic spans
about 3 mm. Of the 1,097 hold buffers, 660 lie on scan paths from a flop's Q to
the next flop's scan input on another clock-tree leaf, 268 in front of data
inputs and 169 on short paths from flops and ports. Both classes follow from
the frozen outline and full scan, and stay as known costs.

Slew on a long net
------------------

A first sign-off timing run of this layout, before the wire length bound,
failed ``electrical`` on three pins at 0.77 ns against the 0.75 ns slew limit,
on a 1.2 mm net driven by a ``clkbuf_16`` repair buffer (``max_cap37515``). The
repair's own estimate had seen the net within the limit. With
``MAX_WIRE_LENGTH = 1000`` um in every design repair the net is split, and
``electrical`` passes 19 of 19 items.

Hold
----

The 20 worst hold paths at ff_n40C_1v95 are the same in ``func`` and
``shift`` (``make timing-figures`` on the final database with this run's
parasitics):

- 18 run from AHB inputs into the fabric registers, 17 from ``ahb_wdata[*]``
  into ``u_bridge.fab_wdata_q`` (+0.090 to +0.107 ns) and one from
  ``ahb_addr[11]`` into ``u_ahb.addr[9]`` (+0.105 ns). Their input delay is 0 ns at the minimum, so
  they hold only by their own buffers.
- 2 are scan paths from a flop's Q to the next flop's ``SCD``
  (``u_ingress.queue_entry[273]`` to ``[243]`` at +0.103 ns, and
  ``g_engine[0].u_engine.fetch_word_s6[22]`` to ``instr_table[0][29]`` at
  +0.105 ns).
- None starts or ends at an SRAM pin. The worst path into an SRAM holds with
  +0.156 ns beyond the 0.162 ns check at its clock pin (``u_bridge.cmd_wdata[2]``
  to microcode bank 1's ``din0[2]``), and the worst from an SRAM output with
  +6.85 ns, since the read data follow the falling edge.

The SRAM margin is derived in the plan's timing budgets: 0.112 ns beyond the
clock's 0.05 ns, twice the view's hold time of -0.056 ns.

Figures per clock and mode
--------------------------

From ``make timing-figures`` on the final database with this run's parasitics
(``build/signoff/full/parasitics``), one corner a session:

.. list-table::
   :header-rows: 1

   * - Slack
     - ``func``
     - ``shift``
   * - setup, ``clk``, ss_100C_1v60
     - +1.447 ns
     - +11.769 ns
   * - setup, ``hclk``, ss_100C_1v60
     - +4.646 ns
     - +8.921 ns
   * - hold, ``clk``, ff_n40C_1v95
     - +0.103 ns
     - +0.103 ns
   * - hold, ``hclk``, ff_n40C_1v95
     - +0.090 ns
     - +0.090 ns
   * - worst path under the 13 ns crossing bound, ss_100C_1v60
     - +8.921 ns (``u_bridge.core_error_q`` to ``u_ahb.ahb_rdata[31]``, ``clk`` to ``hclk``)
     - +8.921 ns

Sign-off's own figures for the same run are +1.448 ns of setup in ``func`` and
+8.923 ns in ``shift`` at ss, and +0.090 ns of hold at ff in both. The 2 ps
in ``shift`` come from the port drivers, which sign-off adds from the limits
and this script leaves out. Recovery and removal on the reset pins, which the
table leaves out, hold +7.736 ns and +0.231 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - setup slack, func, ss_100C_1v60
     - +1.544 ns
     - +1.448 ns
   * - setup slack, shift, ss_100C_1v60
     - +8.700 ns
     - +8.923 ns
   * - hold slack, ff_n40C_1v95
     - +0.079 ns
     - +0.090 ns
   * - clock latency / skew (clk, ss)
     - 4.329 / 0.419 ns
     - 4.163 / 0.506 ns
   * - port skew
     - 0.183 ns
     - 0.152 ns
   * - clock slew at typical
     - 123 ps
     - 135 ps
   * - power on the workload
     - 115.4 mW (macros 84.2 mW)
     - 116.4 mW (macros 84.1 mW)
   * - static IR drop
     - 0.044% (0.79 mV)
     - 0.044% (0.79 mV)
   * - synthesized cells
     - 20,497
     - 20,812
   * - placed cells (no taps, fill or macros)
     - 30,725
     - 27,715
   * - cell area
     - 347,955 um2
     - 357,286 um2
   * - wire length
     - 2.597 m
     - 2.585 m
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Notes from the run
------------------

- Paths that touch the SRAMs are estimates, since their Liberty is typical
  only (10% derate).
- The SRAM clock pins arrived between -0.152 and +0.263 ns of the mean flop
  arrival after the tree (flow report, placement estimate), inside the 0.3 ns
  window, so no SRAM clock buffer was inserted.
- DRC and LVS treat the SRAM macros as the kit's black boxes.
