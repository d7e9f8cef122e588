r46: make signoff of release 1.2.5 from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit d146d98, with an empty build
folder and no lock beside it, in 150 minutes (make's exit code 0), with
sign-off command 1.6d. It built the three layouts and their views, ran the
whole sign-off of each and the 49 own checks. The layouts equal those of
r29 to r42: release 1.0's final DEF has the sha256 prefix
7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772 and release 1.2's
balanced DEF d6d7cc3ee814d4f0.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS test-density-windows: met2 at 80% fails on met2's maximum of 60%
   49 passed, 0 failed

The bench of each configuration now runs ``test=ahb`` with six transfers at
a 20 MHz ``hclk`` (runs record r44). Each ``mutants`` check caught 29 of 30
mutants over all modules and 20 of 20 in control logic, with mutant 30 of
the bridge the only survivor. Mutant 106, a survivor in r42, was caught by
``test=ahb`` in all three.

The record check held all three reports against ``signoff.csv``, and every
figure equals r42's: release 1.2 setup +0.624643 ns, hold +0.090093 ns,
clock skew 0.327 ns, port skew 0.117 ns, 117.31 mW, cell area 361,614 um2,
and in ``frozen`` 137 cells added, 0 removed, 24 resized, 15 moved and
1,110 nets rerouted; release 1.1 setup +0.44122 ns and release 1.0
+1.448058 ns. The views' netlists with supplies match their GDS uniquely on
all three releases, and ``rtl-points`` proved the 15 ``data_s4`` points of
each layout, which sign-off's ``rtl`` check again rests on random cycles.

The new own check ``density-windows`` passed on each layout in about 30 s,
with the figures of r45. The highest window is met1 at 28.39% on release
1.0 and 28.37% on 1.1 and 1.2, and every window of every layer lies below
the kit's minimum, which the check reports and leaves to the chip's fill.
