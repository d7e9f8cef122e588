r21, r22: make signoff with the read-back of every corner
=========================================================

``make signoff`` in fresh clones with empty build folders and no lock beside
them: r21 at commit 2a8b653 (60 minutes), r22 at commit c2e6bf2 (68
minutes). The two commits differ only in run records and the CI script, and
the runs gave the same result. The figures below are r22's.

Both layouts were rebuilt as before: the release 1.0 final DEF has the
sha256 prefix 7d67856d2952ce7e of r11, and the ECO's DEF f7eac0330863d772 of
r17 and r18.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  frozen       7 of 7 items passed, 196 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=3.605e+05 wire_length_um=2.6205e+06 power_mw=116.97
            period_ns=13.333 setup_slack_ns=0.44122 hold_slack_ns=0.090093 ...
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every sign-off figure equals r18's. The record check held both layouts to
``runs/signoff.csv``.

Own checks, ``21 passed, 2 failed``, as in r18. The two misses are the views
read-back of the two layouts, which now reads every corner and keeps its
reports:

.. code-block:: text

   PASS lef (lef.rpt)
   PASS netlists (netlists.rpt)
   PASS gds (gds.rpt)
   PASS cells (cells.rpt)
   PASS slack (slack.rpt)
   FAIL ports: 15 findings (ports_ss_100C_1v60.rpt)
   PASS ports (ports_tt_025C_1v80.rpt)
   PASS ports (ports_ff_n40C_1v95.rpt)
   own check failed on the ECO layout: eco-views-readback

.. list-table:: Port arcs of the timing models against the netlist, furthest below and above (ps)
   :header-rows: 1

   * - Corner
     - Release 1.0
     - Release 1.1
   * - ss_100C_1v60
     - -10.52 / +1.35 (fail)
     - -10.53 / +1.35 (fail)
   * - tt_025C_1v80
     - -2.82 / +0.79
     - -2.84 / +0.80
   * - ff_n40C_1v95
     - -1.56 / +0.36
     - -1.58 / +0.37

The ss miss is the one traced in r20: the late arc groups of the models at
the 15 ``egr_data`` outputs. The views read-back test, with its new case of
a miss at tt in the whole read-back, passed all of its cases. The
equivalence of the ECO's routed netlist with the changed RTL passed (758
points, 8 s), as did the four-state check. ``make signoff`` ended with exit
2 after both sign-off runs, because of the read-back.

Not run: LVS of the views' LVS netlist, and a top placed with the LEF.
