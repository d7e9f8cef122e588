r43: release run of release 1.2.4
=================================

``make release`` (``signoff run signoff/pec_cluster_clock.toml --release``,
8 jobs) on the build of r42, commit dc3f5c7, after r42 had ended; 23
minutes. The release bars count an open item as a failure; none was open,
and no ``signoff/pending`` exists:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 242 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_header=21.71 synth_cells=20693 ... power_mw=117.31
            period_ns=13.333 setup_slack_ns=0.62464 hold_slack_ns=0.090093
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of r29, r33, r37, r39 and r42. The ``rtl`` check's
note again rests 15 of 20,117 compare points on random cycles; the own
check ``rtl-points`` of r42 proved them on this build.
