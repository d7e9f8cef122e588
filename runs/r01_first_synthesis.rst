r01: first synthesis of the whole RTL
=====================================

Commit 015ddd6, ``make synth``, restricted cell list, ss_100C_1v60 Liberty,
13.333 ns clock.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 20,307 (10 macros)
   * - registers
     - 6,457 (1,500 with asynchronous reset)
   * - clock gates
     - 435 (3 engine gates, the rest inferred)
   * - standard-cell area
     - 232,855 um2
   * - banned instances
     - 0 of 20,297
   * - slack by the synthesis estimate of the layout
     - +0.02 ns, ``subtract_s3`` to ``next_pc_s4`` in engine 2

The synthesis report's own slack (-4.66 ns) uses ideal clocks and fan-out
wires before any buffering, and its worst paths are unbuffered high-fanout
enables such as ``u_ingress.store_row``. We judge timing at placement.

Engine count
------------

The plan estimated 36,000 placed cells, 6,500 for each engine. The engines
came out at about 4,000 cells each and the shared units at about 12,000, so
the whole block synthesizes to 20,300 cells. Scan, clock trees and repair
usually add 10 to 20%, which gives about 23,000 to 24,000 placed cells.

Two engines would give about 16,000 cells and 36 cycles per header, so three
engines remain the nearest to the planned size and the only count that meets
one header every 24 cycles. We keep ``N_ENGINES = 3`` and correct the planned
size in the plan to about 24,000 cells and 0.27 mm2 of cells. The design is
neither padded nor cut.

What was not checked here
-------------------------

Timing with wires, scan and clock trees. That starts at placement.
