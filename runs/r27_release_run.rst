r27: release run of release 1.1.2
=================================

``make release`` (``signoff run signoff/pec_cluster_eco.toml --release``,
8 jobs) on the build of r26, commit 713de38, after r26 had ended, 19
minutes. The release bars count an open item as a failure; none was open,
and ``signoff/pending`` no longer exists:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  frozen       7 of 7 items passed, 188 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_header=21.71 synth_cells=20693 ... power_mw=116.97
            period_ns=13.333 setup_slack_ns=0.44122 hold_slack_ns=0.090093
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of r19 and r23.
