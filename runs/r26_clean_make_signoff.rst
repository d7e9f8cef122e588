r26: make signoff with re-timed models and the top trial
========================================================

``make signoff`` in a fresh clone of commit 713de38 with an empty build
folder and no lock beside it, in 65 minutes. The commit holds the re-timed
timing models of r24 and the top trial of r25. A run of the same kind at
commit c56f002, which had the models but not the trial, was stopped during
routing when the trial was added, and gave no result.

Both layouts were rebuilt as before: the release 1.0 final DEF has the
sha256 prefix 7d67856d2952ce7e of r11, and the ECO's DEF f7eac0330863d772
of r17 to r22.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  frozen       7 of 7 items passed, 208 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every sign-off figure equals r22's (ECO layout: setup +0.44122 ns, hold
+0.090093 ns, 116.97 mW, cell area 3.605e+05 um2; release 1.0: +1.4481 ns,
+0.090092 ns, 116.43 mW).

Own checks, ``23 passed, 0 failed``, for the first time since r14. The views
read-back of both layouts passed every report:

.. list-table::
   :header-rows: 1

   * - Report
     - Release 1.0 views
     - ECO views
   * - ports, ss_100C_1v60
     - -2.11 / +1.53 ps
     - -2.09 / +1.55 ps
   * - ports, tt_025C_1v80
     - -1.38 / +0.79 ps
     - -1.36 / +0.80 ps
   * - ports, ff_n40C_1v95
     - -0.56 / +0.36 ps
     - -0.54 / +0.37 ps
   * - top trial
     - 375 of 375 nets routed, 0 violations, 2 antenna diodes
     - the same

``make test-views-readback`` gave each of its eight results as
expected, the block off the track grid among them (99 met3 spacing
violations). ``make signoff`` ended with exit 0.

The ss model's re-timing report gave the same figures as r24 (late tables
up to 10.84 ps above the timer as written, early tables within 1.12 ps).
