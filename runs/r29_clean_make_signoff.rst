r29: make signoff of release 1.2 from a clean checkout
======================================================

``make signoff`` in a fresh clone of commit 717994c, with an empty build
folder and no lock beside it, in 125 minutes (make's exit code 0). It built
the three layouts and their views, ran the whole sign-off of each and the
33 own checks. All three layouts were rebuilt as in r28: the release 1.0
final DEF has the sha256 prefix 7d67856d2952ce7e (r11), release 1.1's ECO
DEF f7eac0330863d772 (r17 to r26) and release 1.2's balanced DEF
d6d7cc3ee814d4f0.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 234 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 265 s
           note: placement: frozen.except allows 15 changes
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   33 passed, 0 failed

Each layout's figures equal its record in ``signoff.csv``: release 1.0
setup +1.4481 ns, hold +0.090092 ns, 116.43 mW; release 1.1 +0.44122 ns,
+0.090093 ns, 116.97 mW, clock skew 0.518 ns; release 1.2 +0.62464 ns,
+0.090093 ns, 117.31 mW, cell area 361,614 um2, wire 2.6215 m, clock skew
0.327 ns, port skew 0.117 ns, and in ``frozen`` 137 cells added, 0 removed,
24 resized, 15 moved, 1,110 nets rerouted.

Own checks of the balanced layout
---------------------------------

All ten passed: ``scan-shift`` (16 chains, 858 cycles), ``pin-order``,
``clock-report``, ``clock-spread`` (0.327 ns at ss, 0.127 ns at ff),
``ir-edges`` (10.857 mV on VPWR, 11.045 mV on VGND, within the block's
18 mV), ``timing-figures`` (``clk`` +0.623 ns and ``hclk`` +4.646 ns at ss,
crossings +8.921 ns), ``clock-views-readback`` (ports within -2.09 / +1.55 ps
of the netlist at ss, -1.36 / +0.82 ps at tt, -0.54 / +0.36 ps at ff; top
trial 375 of 375 nets routed, no violation), ``clock-equiv`` (equivalent,
758 points proved), ``clock-except-check`` and ``test-clock-except``. The
14 own checks on release 1.0 and the 9 on release 1.1 passed as in r26, with
the same static drop at the strap ends (10.83 / 10.99 mV and 10.85 / 11.03
mV) and the same read-back differences.

The clock spread of release 1.1, from ``make clock-spread`` on its layout
with this run's parasitics, is the "before" column of the plan's table in
section Release 1.2 clock balance (flops 3.884 to 4.402 ns at ss).

DRC took 25 to 26 minutes and LVS 14 to 15 minutes of each layout's run,
which is most of the 125 minutes.
