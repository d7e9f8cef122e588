r42: make signoff of release 1.2.4 from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit dc3f5c7, with an empty build
folder and no lock beside it, in 137 minutes (make's exit code 0), with
sign-off command 1.6d. It built the three layouts and their views, ran the
whole sign-off of each and the 45 own checks. The layouts equal those of
r29, r33, r37 and r39: release 1.0's final DEF has the sha256 prefix
7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772 and release 1.2's
balanced DEF d6d7cc3ee814d4f0.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   rtl-points: PASS: 15 points proved equal to the RTL
   PASS test-rtl-points: both points with swapped D connections fail as NOT EQUIVALENT
   rtl-points: PASS: 15 points proved equal to the RTL
   rtl-points: PASS: 15 points proved equal to the RTL
   45 passed, 0 failed

The record check held all three reports against ``signoff.csv``, and every
figure equals r39's: release 1.2 setup +0.624643 ns, hold +0.090093 ns,
clock skew 0.327 ns, port skew 0.117 ns, 117.31 mW, cell area 361,614 um2,
and in ``frozen`` 137 cells added, 0 removed, 24 resized, 15 moved and
1,110 nets rerouted; release 1.1 setup +0.44122 ns and release 1.0
+1.448058 ns. The views' netlists with supplies match their GDS uniquely
on all three releases, with 27,700, 28,316 and 28,453 instances at the top.

Sign-off's ``rtl`` check again leaves 15 compare points to 20,000 random
cycles on each layout (15 of 20,120 on 1.0's, 15 of 20,117 on 1.1's and
1.2's), the bits 0 to 4 of the engines' ``data_s4``. The new own check
``rtl-points`` proves all 15 against the RTL on each layout, the slowest
point in 302 s (engine 2's ``data_s4[4]`` on release 1.0's layout; on 1.1's
and 1.2's the slowest took 74 and 65 s). Its test on the netlist with two D
connections swapped passed.
