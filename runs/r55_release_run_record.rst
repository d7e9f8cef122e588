r55: release run of release 1.2.7 against the recorded figures
==============================================================

``signoff run signoff/pec_cluster_clock.toml --release`` (6 jobs) on the
build of r53, with the ``runs/signoff.csv`` of commit 9545a25, which r52
recorded from the rebuilt layouts, in place of the release 1.2 figures that
r54 compared with; 15 minutes, beside a CI run.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_header=21.71 synth_cells=20750 ... power_mw=117.86
            period_ns=13.333 setup_slack_ns=0.68641 hold_slack_ns=0.072488
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure equals its recorded value. The CI run of the declaration commit
48f33a3 (``.ci/run`` in an empty environment) passed 15 of 15 checks in 13
minutes.
