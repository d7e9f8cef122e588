r18: make signoff of release 1.1 from a clean checkout
======================================================

``make signoff`` in a fresh clone of commit 4d46957 with an empty build
folder and no lock beside it: cell list, synthesis of the frozen RTL, the
layout stages to GDS, the patched sources and their synthesis, the ECO
patch with the renewed count bits, the two ECO rounds, the views of both
layouts, the whole sign-off run of each (8 jobs) and the project's own
checks on both. 59 minutes; the release run (r19) and a CI run shared the
machine for part of it.

Both layouts came out as in r17: the release 1.0 final DEF has the sha256
prefix 7d67856d2952ce7e of r11, and the ECO's DEF the prefix
f7eac0330863d772, with the same picture (``doc/layout_eco.png``). The
banned-cell count reads zero at every stage:

.. code-block:: text

   build/synth/pec_cluster.synth.v: ok, 0 banned of 20812 kit instances, 10 macros
   build/layout/floorplan.v ... build/layout/route.v: ok, 0 banned (9 netlists)
   build/layout/final.v: ok, 0 banned of 411283 kit instances, 10 macros
   build/layout/final.def: ok, 0 banned of 411283 kit instances, 10 macros
   build/eco/synth/pec_cluster.synth.v: ok, 0 banned of 20693 kit instances, 10 macros
   build/layout/eco_patch.v: ok, 0 banned of 411441 kit instances, 10 macros
   build/layout/eco_patch.def: ok, 0 banned of 411441 kit instances, 10 macros
   build/layout/eco.v: ok, 0 banned of 411465 kit instances, 10 macros
   build/layout/eco.def: ok, 0 banned of 411465 kit instances, 10 macros

Sign-off (``lock`` is N/A, since no lock lay beside the clone):

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed, 179 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=3.605e+05 wire_length_um=2.6205e+06 power_mw=116.97
            period_ns=13.333 setup_slack_ns=0.44122 hold_slack_ns=0.090093 ...
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check held both layouts' figures to ``runs/signoff.csv``; those
of release 1.1 are the ones that r17 recorded.

Own checks, ``21 passed, 2 failed``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Passed
     - Failed
   * - release 1.0
     - floorplan, scan shift, pin order, clock report, clock spread, IR drop
       at the strap ends, timing figures, views read-back test, own checks'
       failing-input tests, IR drop failing-input test, four-state check,
       the frozen check's list against the swept cells and its
       failing-input test
     - views read-back (15 ports at ss)
   * - release 1.1
     - scan shift, pin order, clock report, clock spread, IR drop at the
       strap ends, timing figures, equivalence with the changed RTL,
       four-state check
     - views read-back (the same 15 ports at ss)

The read-back's miss is the one of r14 and r17, in the views of both
layouts; its cause is in the record of r17. The read-back stopped at that
miss and deleted its report, so in this run the tt and ff port arcs were not
compared. Run r20 compared them on this run's views: within 2.9 ps at both
corners, on both layouts. ``make signoff`` therefore ends with a non-zero
exit after both sign-off runs.
