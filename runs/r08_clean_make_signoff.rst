r08: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh work tree of commit 9b80675 with an empty build
folder: cell list, synthesis, the layout stages to GDS, the hand-off views, the
whole sign-off run and the project's own checks. 35 minutes in all, 32 of
them in the sign-off run. The synthesized netlist and the final DEF came out
byte for byte equal to those of r07, and the record check held the run's
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  bench        15 of 15 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  crossings    9 of 9 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  macros       11 of 11 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  corners      12 of 12 items passed, 216 s
   PASS  slack        48 of 48 items passed, 217 s
   PASS  power        4 of 4 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 346 s
   PASS  sdc          23 of 23 items passed, 372 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  lvs          11 of 11 items passed, 939 s
   PASS  drc          3 of 3 items passed, 1784 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan shift mutant: core0, core1, fab3 fail and the other 13 chains pass
   PASS clock report fails as expected: ss_100C_1v60: clock clk has no built tree: 425 buffers, inverters and clock gates, 237 register or macro pins on the port net
   PASS clock report fails as expected: ss_100C_1v60: clock clk is ideal, the SDC does not propagate it
   PASS clock report fails as expected: ss_100C_1v60: the port_registers row of clock hclk is missing
   PASS xcheck

The own checks that followed (``make own-checks``) passed 6 of 6: the
floorplan and scan targets, the scan shift simulation through all 16 chains,
the notch pin order, the clock report, their failing-input tests, and the
four-state reset check.
