r28: clock balance of the release 1.1 layout
============================================

The sign-off command on this machine is version 1.6d. The machine had been
replaced, so the build folder was empty. ``make clock-gds clock-views`` at
commit 397d67d with the uncommitted changes of e69067a rebuilt all three
layouts in 20 minutes at four threads: release 1.0's final DEF again has the
sha256 prefix 7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772, and
the balanced layout ``eco_clock.def`` d6d7cc3ee814d4f0. Then
``signoff run -j 8 signoff/pec_cluster_clock.toml --record --out
build/signoff/clock`` ran on that build in 21 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 34 s
   PASS  slack        48 of 48 items passed, 236 s
   PASS  frozen       7 of 7 items passed, 303 s
           note: placement: frozen.except allows 15 changes
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1236 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of the run: setup +0.62464 ns at ss, hold +0.090093 ns at ff, clock
skew 0.327 ns, port skew 0.117 ns, 117.31 mW, cell area 361,614 um2, wire
2.6215 m; frozen: 137 cells added, 0 removed, 24 resized, 15 moved, 1,110
nets rerouted. ``--record`` wrote the ``pec_cluster-clock`` rows of
``signoff.csv``.

The round
---------

``reports/clock_balance.rpt`` of the planner (own extraction of the 1.1
layout at ss, window 4.075 to 4.275 ns):

.. code-block:: text

   before   flops 6353  earliest 3.866  latest 4.395  spread 0.529  outside 721  excess 30.074 ns
   delayed  flops 6353  earliest 4.077  latest 4.395  spread 0.318  outside 396  excess 16.618 ns
   resized  flops 6353  earliest 4.037  latest 4.338  spread 0.301  outside 153  excess 3.354 ns

26 groups got a delay buffer and 4 were skipped (every size passed the
window), and 24 tree cells were resized. ``reports/eco_clock.rpt`` of the ECO
stage:

.. code-block:: text

   before     setup ss_100C_1v60   wns    0.092  tns      0.000  violators 0
   before     hold  ff_n40C_1v95   wns    0.088  tns      0.000  violators 0
   clock: 24 tree cells resized, 26 delay buffers added
   router markers: 0
   notch pins touching the outline, not counted: 109
   cells added by repair and renamed: 111
   after      setup ss_100C_1v60   wns    0.330  tns      0.000  violators 0
   after      hold  ff_n40C_1v95   wns    0.087  tns      0.000  violators 0

The "before" lines time the input, release 1.1's layout, with the flow's own
extraction; sign-off reads that layout at +0.441 ns (r18). The 109 notch
markers are the router's own check finding the notch pins, which end on the
outline, against the notch; every layout since r09 has them, and sign-off's
``routing`` and ``drc`` pass.

The balanced flops at ss, from ``make clock-spread`` with the parasitics of
this run (``build/clock/checks/clock_spread.rpt``):

.. code-block:: text

   group        sinks levels earliest   latest  spread
   sync             4  13-15    4.120    4.216   0.096
   engine0        928  13-14    4.090    4.389   0.299
   engine1        928  13-15    4.141    4.276   0.135
   engine2        928  13-13    4.066    4.224   0.157
   free           212  13-15    4.070    4.220   0.150
   free_gated    3353  12-16    4.062    4.281   0.219
   sram            20  12-14    3.926    4.360   0.434
   flops         6353  12-16    4.062    4.389   0.327

The routed spread (0.327 ns) is 0.026 ns above the planner's 0.301 ns. The
latest flops, engine 0's ``pc_table[1]`` behind ``clockgate$_375``, came out
0.05 ns later than planned.

Own checks on the balanced layout
---------------------------------

Run on this build with the balanced layout's settings: ``scan-shift``,
``pin-order``, ``clock-report``, ``clock-spread``, ``ir-edges`` (10.86 mV on
VPWR, 11.05 mV on VGND), ``timing-figures``, ``clock-equiv`` (equivalent),
``clock-except-check`` and ``test-clock-except`` passed. The first
``clock-views-readback`` failed: its views had been removed, because the
clock report of the checks and the balanced layout's make include shared
the variable ``CLOCK_DIR``, so that ``make clock-report`` emptied
``build/clock``. Commit 717994c renames the include's variable; the views
were rebuilt (``make clock-views``) and the read-back then passed every
report: the models' port slacks lay within -2.09 / +1.55 ps of the netlist
at ss, -1.36 / +0.82 ps at tt and -0.54 / +0.36 ps at ff, and the top
trial routed 375 of 375 nets with no violation.

Development
-----------

The round was developed on the previous machine, whose build folders are
gone with it; the figures of those trials were not kept, and only what they
decided is given here.

- A first version held only the cells of release 1.0, as the first two
  rounds do, so that its repair could also resize and move the cells that
  those rounds had added. Its sign-off run passed every check but
  ``frozen``, which found 27 moved cells with no except list. The round now
  holds every cell of its input but the tree cells that it resizes, writes
  the cells that moved, and ``make clock-except`` lists them (commit
  e69067a): 15 cells move.
- Setup repair of the clock round inserted an inverter pair on a scan path,
  and the scan-chain walk, which followed buffers only, lost chain ``core5``.
  The walk now also follows the inverters of repair.
- Removing ``clkbuf_0__01018_`` below ``clockgate$_375``, so that the gate
  drives its eleven flops itself, and a second planning round on the routed
  result did not lower the spread, and were dropped.
- The frozen check's except list needs the DEF names with their escapes,
  which TOML takes only with doubled backslashes; the list writer escapes
  them and reads the written list back.
