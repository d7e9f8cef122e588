r07: whole sign-off run, SIGNOFF PASS
======================================

``signoff run signoff/pec_cluster.toml --record``, 8 jobs, in the project
folder at commit a23435c (the layout built by ``make gds
views``). 36 minutes, of which DRC took 32. The run wrote its figures to
``runs/signoff.csv``, which later runs are held to by the record check.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  corners      12 of 12 items passed, 205 s
   PASS  slack        48 of 48 items passed, 206 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  antenna      1 of 1 items passed, 251 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  constrained  19 of 19 items passed, 397 s
   PASS  clocks       16 of 16 items passed, 397 s
   PASS  sdc          23 of 23 items passed, 400 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  gatesim      22 of 22 items passed, 478 s
   PASS  macros       11 of 11 items passed, 488 s
   PASS  power        4 of 4 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  lvs          11 of 11 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pec_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - setup slack, func, ss_100C_1v60
     - +1.631 ns
     - +1.544 ns
   * - hold slack, ff_n40C_1v95
     - +0.096 ns
     - +0.079 ns
   * - setup slack, shift, ss_100C_1v60
     - +8.932 ns
     - +8.700 ns
   * - clock latency / skew (clk, ss)
     - 4.381 / 0.433 ns
     - 4.329 / 0.419 ns
   * - port skew
     - 0.186 ns
     - 0.183 ns
   * - clock slew at typical
     - 124 ps
     - 123 ps
   * - power on the workload
     - 115.5 mW
     - 115.4 mW (macros 84.2 mW)
   * - static IR drop
     - 0.044%
     - 0.044% (0.79 mV)
   * - placed cells (no taps, fill or decap)
     - 30,561
     - 30,725
   * - port buffers
     - 36 ports unbuffered
     - every port buffered
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Notes from the run
------------------

- Paths that touch the SRAMs are estimates, since their Liberty is typical
  only (10% derate).
- ``rtl`` rests 15 of 20,120 compare points (engine ``data_s4`` bits) on
  20,000 random cycles rather than a proof. ``equiv`` proves the final
  netlist against the synthesized one.
- ``crossings`` verified the listed synchronizers and qualified registers;
  the ``other`` entry for ``rst_n`` in shift mode rests on its reason.
- DRC and LVS treat the SRAM macros as the kit's black boxes, and density was
  not checked.
- The lock check passed here. In the separate work tree of r05 it had nothing
  to compare and read N/A.
