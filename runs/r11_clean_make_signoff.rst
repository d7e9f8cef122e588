r11: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit 283b9d0 with an empty build
folder: cell list, synthesis, the layout stages to GDS, the hand-off views,
the whole sign-off run (8 jobs) and the project's own checks. 40 minutes in
all, 30 of them in the sign-off run, while the CI run of the same commit ran
beside it. The synthesized netlist and the final DEF came out byte for byte
equal to those of r09, and the record check held the run's figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  crossings    9 of 9 items passed, 71 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 196 s
   PASS  corners      12 of 12 items passed, 196 s
   PASS  slack        48 of 48 items passed, 197 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  antenna      1 of 1 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 382 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  sdc          23 of 23 items passed, 412 s
   PASS  macros       11 of 11 items passed, 419 s
   PASS  gatesim      22 of 22 items passed, 421 s
   PASS  power        4 of 4 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1796 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS lef
   PASS netlists
   PASS gds
   PASS cells
   PASS slack
   PASS ports
   PASS ports
   PASS ports
   PASS lef
   PASS netlists
   PASS gds
   PASS cells
   PASS slack
   PASS ports
   PASS ports
   PASS ports
   PASS LEF without lkr_valid: port lkr_valid of build/views/pec_cluster.v has no pin in the LEF
   PASS missing LEF: views read-back: build/views-test/missing.lef is missing or empty, run make views
   PASS slow SPEF at the fast corner: setup slack of func at ff_n40C_1v95 is 4.284647 ns from the views, 4.330764 ns at sign-off (-46.1 ps)
   PASS scan shift mutant: core0, core1, fab3 fail and the other 13 chains pass
   PASS clock report fails as expected: ss_100C_1v60: clock clk has no built tree: 425 buffers, inverters and clock gates, 237 register or macro pins on the port net
   PASS clock report fails as expected: ss_100C_1v60: clock clk is ideal, the SDC does not propagate it
   PASS clock report fails as expected: ss_100C_1v60: the port_registers row of clock hclk is missing
   PASS xcheck

The project's own checks then passed, 9 of 9 (``make own-checks``): the
floorplan and scan targets with their failing inputs, the scan shift
simulation through all 16 chains, the notch pin order, the clock report, the
slack of each clock per mode and corner, the read-back of the views with its
failing-input test, the failing-input tests of the other checks, and the
four-state reset simulation. Lines of the log:

.. code-block:: text

   PASS lef
   PASS netlists
   PASS gds
   PASS cells
   PASS slack
   PASS ports
   PASS ports
   PASS ports
   PASS lef
   PASS netlists
   PASS gds
   PASS cells
   PASS slack
   PASS ports
   PASS ports
   PASS ports
   PASS LEF without lkr_valid: port lkr_valid of build/views/pec_cluster.v has no pin in the LEF
   PASS missing LEF: views read-back: build/views-test/missing.lef is missing or empty, run make views
   PASS slow SPEF at the fast corner: setup slack of func at ff_n40C_1v95 is 4.284647 ns from the views, 4.330764 ns at sign-off (-46.1 ps)
   PASS scan shift mutant: core0, core1, fab3 fail and the other 13 chains pass
   PASS clock report fails as expected: ss_100C_1v60: clock clk has no built tree: 425 buffers, inverters and clock gates, 237 register or macro pins on the port net
   PASS clock report fails as expected: ss_100C_1v60: clock clk is ideal, the SDC does not propagate it
   PASS clock report fails as expected: ss_100C_1v60: the port_registers row of clock hclk is missing
   PASS xcheck
   cell_sources: final: 1 new cells of no known kind, such as ['unnamed_cell']
   Error: timing_figures.tcl, 18 build/checks/timing_figures_test/parasitics/ff_n40C_1v95.spef: divider ., where the layout's is /
   9 passed, 0 failed

The last two error lines are the failing-input tests of the cell source
report and the timing figures, which must fail.

Figures of this run
-------------------

``make timing-figures`` on this build, with the run's parasitics, gave the
same 20 figures as on r09, and the views' read-back matched sign-off at every
mode and corner within 0.01 ps.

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
     - +8.921 ns
     - +8.921 ns

Sign-off's own worst figures: setup +1.448 ns (``func``) and +8.923 ns
(``shift``) at ss, hold +0.090 ns at ff, 20,812 synthesized cells, cell area
357,286 um2, 116.43 mW on the workload.

``make signoff`` does not write the placed-cell report
(``reports/cell_sources.rpt``), which ``make finish`` makes. It was made on
this build after the run and gave the 27,715 placed cells of r09.

Not checked
-----------

- DRC and LVS took the SRAMs as the kit's black boxes, and density was not
  checked.
- Figures on SRAM paths are estimates, from their typical-only Liberty.
