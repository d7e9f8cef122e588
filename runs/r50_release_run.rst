r50: release run of release 1.2.6
=================================

``make release`` (``signoff run signoff/pec_cluster_clock.toml --release``,
8 jobs) on the build of r49, commit 10c0851, after r49 had ended; 19
minutes. The release bars count an open item as a failure; none was open,
and no ``signoff/pending`` exists:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  rtl          7 of 7 items passed, 325 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_header=21.71 synth_cells=20693 ... power_mw=117.31
            period_ns=13.333 setup_slack_ns=0.62464 hold_slack_ns=0.090093
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal those of r29 to r49. The ``rtl`` check judged release
1.2's layout against the RTL of 1.2.6 and again rested 15 of 20,117
compare points on 20,000 random cycles, which ``rtl-points`` proved in r49.
The ``mutants`` check caught 20 of 20 control-logic mutants and left
mutant 30 as the only survivor of the 30 over all modules.
