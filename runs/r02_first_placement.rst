r02: first placement on the L-shaped floorplan
==============================================

Netlist of run r01, ``make place`` at commit d3d13fa, 8 threads. Timing at
ss_100C_1v60 in ``func`` with ideal clocks, placement-estimated wires, 5%
derate on cells and nets and 10% on the SRAMs, whose Liberty is typical only.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - +1.009 ns / 0
   * - utilization over the L
     - 42.7% (cells 0.407 mm2 with taps and repair buffers, macros 2.282 mm2, L 6.298 mm2)
   * - scan
     - 8 core chains of 793 to 794 flops, 8 fabric chains of 12 to 13
   * - banned instances
     - 0 in every stage's netlist
   * - macros
     - no overlap, every channel 60 um or more

Worst paths::

  g_engine[1].u_engine.count_leading_s3  -> g_engine[1].u_engine.data_s4[4]       1.009  fa_1 1.231 ns
  g_engine[2].u_engine.subtract_s3       -> g_engine[2].u_engine.data_s4[23]      1.120  a2111o_1 0.770 ns
  u_ingress.ready_ptr[5]                 -> g_engine[1].u_engine.fetch_retry_s5   1.236  o41a_2 1.006 ns

The worst paths are the engines' S3 ALU (count leading zeros and the adder,
built from full-adder cells) and the chain from the ready queue's state
through the I/O grant to the fetch request, which the plan accepts in one
cycle. All are positive with about 1 ns to spare.

Congestion and the microcode channel
------------------------------------

A trial global route of the first placement, before this run, overflowed on
0.5% of the die, mostly on met2 and met4. The worst spot was 142% of capacity
at (1035 to 1063, 1132 to 1159) um, inside the 60 um channel between the two
microcode banks, through which the fetch buses of all three engines pass.
Lowering the placement density from 0.45 to 0.35 cut the overflow from 3,459
to 2,634 edges and the worst spot from 172% to 142%, which was not enough.
We moved microcode bank 1 40 um west, which gives that channel 100 um. The
bank still keeps 260 um from the west edge, and at the frozen outline bank 0
keeps its 150 um from the notch.

Logic regions
-------------

Regions for the engines, as the plan suggests, made timing worse (WNS
-4.14 ns, TNS -154.8 ns, wire length doubled), because synthesis keeps unit
names only on registers, so the regions pulled registers away from their
logic. The flow places without regions.

Not checked in this run
-----------------------

Clock trees, routing, antennas, IR drop and hold. The global-route figures
above come from a trial outside the flow.
