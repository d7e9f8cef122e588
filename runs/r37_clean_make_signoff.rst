r37: make signoff of release 1.2.2 from a clean checkout
=======================================================

``make signoff`` in a fresh clone of commit 4503420, with an empty build
folder and no lock beside it, in 117 minutes (make's exit code 0), with
sign-off command 1.6d. It built the three layouts and their views, ran the
whole sign-off of each and the 39 own checks. The layouts equal those of
r29 and r33: release 1.0's final DEF has the sha256 prefix
7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772 and release 1.2's
balanced DEF d6d7cc3ee814d4f0.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 201 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 205 s
           note: placement: frozen.except allows 15 changes
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   final result: Circuits match uniquely.
   PASS pg-lvs build/clock/views/pec_cluster.pg.v
   PASS test-views-pg-lvs: a netlist with a gate input tied to ground fails
   PASS test-density: a met1 plate over the boundary fails on m1.pd.1d
   39 passed, 0 failed

Every figure of the three reports equals r29's and r33's: release 1.2 setup
+0.624643 ns, hold +0.090093 ns, clock skew 0.327 ns, port skew 0.117 ns,
117.31 mW, cell area 361,614 um2, wire 2.6215 m, and in ``frozen`` 137
cells added, 0 removed, 24 resized, 15 moved, 1,110 nets rerouted; release
1.1 setup +0.44122 ns and release 1.0 +1.448058 ns. The record check held
all three against ``signoff.csv``.

The 35 own checks of r33 passed again, and the four new ones: ``density``
on the GDS of each layout and ``test-density``. The kit's density deck
wrote no marker on any layout, with met1 at 20.03% on release 1.0 and
20.04% on releases 1.1 and 1.2, as in r36.
