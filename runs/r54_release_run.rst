r54: release run of release 1.2.7
=================================

``make release`` (``signoff run signoff/pec_cluster_clock.toml --release``,
8 jobs) on the build of r53, commit b81fb3f, started once r53's last
sign-off run had ended and ran beside r53's own checks; 17 minutes. The
release bars count an open item as a failure; none was open, and no
``signoff/pending`` exists:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 314 s
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 329 s
   PASS  rtl          7 of 7 items passed, 332 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_header=21.71 synth_cells=20750 ... power_mw=117.86
            period_ns=13.333 setup_slack_ns=0.68641 hold_slack_ns=0.072488
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of r52 and r53. The record check compared them
with the ``runs/signoff.csv`` of b81fb3f, which still held release 1.2's
figures, and found them within 2%; the file recorded in r52 holds
1.2.7's. The ``rtl`` check again rested 15 of 20,117 compare points on
20,000 random cycles, which ``rtl-points`` proved in r53.
