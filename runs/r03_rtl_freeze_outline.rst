r03: RTL freeze and the frozen outline
======================================

RTL frozen at commit 0f79e45. Synthesis at that commit, then ``make place``
on the frozen outline, 8 threads, ss_100C_1v60 in ``func`` with ideal clocks
and placement-estimated wires.

Outline
-------

The synthesized netlist holds 2,515,650 um2 of cells and macros, 233,220 um2
of it standard cells. At 45% utilization over the L the outline is
3015.30 x 2261.50 um, with the notch at x >= 1809.18 and y >= 1243.825. The
plan gives the derivation.

On this outline microcode bank 0, at its r02 position (1043.1, 1000), lay
82.7 um from the notch's west edge beside its inner corner, short of the
150 um that the lookup unit needs there. Both microcode banks moved 70 um
west, to x = 190 and 973.1, which keeps the 100 um channel between them and
leaves bank 0 152.6 um from the notch.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (trial outline)
     - r03 (frozen outline)
   * - L area
     - 6.298 mm2
     - 5.592 mm2
   * - utilization over the L, placed
     - 42.7%
     - 47.9%
   * - setup WNS / TNS
     - +1.009 / 0 ns
     - +0.955 / 0 ns
   * - floorplan check (13 planted faults)
     - pass
     - pass

Worst path::

  g_engine[2].u_engine.operand_a_s3[1] -> g_engine[2].u_engine.next_pc_s4[9]  0.955  fa_1 0.953 ns

The paths are the same engine S3 paths as in r02. The smaller outline cost
54 ps.

Not checked in this run
-----------------------

Clock trees, routing, hold, IR drop.
