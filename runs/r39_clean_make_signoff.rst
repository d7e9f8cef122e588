r39: make signoff of release 1.2.3 from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit 2c7ebc8, with an empty build
folder and no lock beside it, in 146 minutes (make's exit code 0), with
sign-off command 1.6d. It built the three layouts and their views, ran the
whole sign-off of each and the 41 own checks. The layouts equal those of
r29, r33 and r37: release 1.0's final DEF has the sha256 prefix
7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772 and release 1.2's
balanced DEF d6d7cc3ee814d4f0.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   final result: Circuits match uniquely.
   top: 27700 and 27700 instances, 28493 and 28493 nets (extraction, netlist)
   PASS pg-lvs build/views/pec_cluster.pg.v
   final result: Circuits match uniquely.
   top: 28316 and 28316 instances, 29107 and 29107 nets (extraction, netlist)
   PASS pg-lvs build/eco/views/pec_cluster.pg.v
   final result: Circuits match uniquely.
   top: 28453 and 28453 instances, 29244 and 29244 nets (extraction, netlist)
   PASS pg-lvs build/clock/views/pec_cluster.pg.v
   PASS test-views-pg-lvs: a netlist with a gate input tied to ground fails
   41 passed, 0 failed

The record check held all three reports against ``signoff.csv``, and every
figure equals r37's: release 1.2 setup +0.624643 ns, hold +0.090093 ns,
clock skew 0.327 ns, port skew 0.117 ns, 117.31 mW, cell area 361,614 um2,
and in ``frozen`` 137 cells added, 0 removed, 24 resized, 15 moved and
1,110 nets rerouted; release 1.1 setup +0.44122 ns and release 1.0
+1.448058 ns.

The two new own checks compare the views' netlist with supplies of
releases 1.0 and 1.1 with Magic's extraction of their GDS, as the check of
r32 does for release 1.2. Both match uniquely. Between 1.1 and 1.2 the
count of instances with devices grows by the 137 cells that the clock round
added. The failing-input test of the
check runs on the 1.2 views alone, since the three runs share its scripts.
Before this run both checks passed on the development build, with the
same counts, about 11 minutes each.

The integration notes now give release 1.2's figures from this build:
clock arrival at the reference register and the port registers, the
workload power by group, the static drop fed at the strap ends (10.857 and
11.045 mV), the scan chains and the slow model's clock tree delay (3.753 to
4.216 ns on a sharp rising edge). Each equals the figure that r29 gave
where r29 gave one.

Not changed: sign-off's ``rtl`` check again rests 15 of 20,117 compare
points, bits of the engines' ``data_s4``, on 20,000 random cycles. The own
proof of the balanced netlist (``clock-equiv``) paired all 6,456 registers
and compared all 758 of its compare points.
