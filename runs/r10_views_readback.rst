r10: hand-off views and their read-back
=======================================

``make views`` and ``make views-readback
READBACK_SIGNOFF=<r07 report.json>`` on the layout of r07, 4 jobs. The views
took under two minutes and the read-back under one. The figures below are
held to those of the whole sign-off run of the same layout.

The views of r07 failed to match sign-off in three ways, and each view was
fixed:

- The router's own extraction gave 476.2 pF of wire capacitance at ss against
  sign-off's 454.9 pF, and a setup slack of +1.502 ns against +1.544 ns. The
  same rules and cut resistances were in use, so the difference lies in the
  extractor. The parasitics now come from OpenROAD's extractor on the routed
  DEF, and the SPEF equals sign-off's byte for byte apart from its date.
- One functional SDC resolved at the slow corner counted the fast corner's
  port budgets from the wrong register. Hold at ff then read +0.071 ns against
  +0.079 ns, on the AHB write data into the bridge. Each mode now has an SDC
  for each corner, resolved on that corner's clock tree.
- The LEF's OVERLAP rectangles drew ``ODB-0176`` with the kit's technology
  LEF in both the router and OpenROAD. The LEF now describes the L by its
  bounding box and by obstructions cut to the L, with the notch free.

.. code-block:: text

   mode   corner        check       views   sign-off  diff ps
   func   ss_100C_1v60  setup    1.544098   1.544098     0.00
   func   ff_n40C_1v95  hold     0.078860   0.078860     0.00
   shift  ss_100C_1v60  setup    8.700274   8.700273     0.00
   PASS slack
   pins 377: 375 signal, 2 supply (VGND VPWR)
   shapes outside the die: 0
   PASS lef
   PASS LEF without lkr_valid: port lkr_valid of build/views/pec_cluster.v has no pin in the LEF
   PASS missing LEF: views read-back: build/views-test/missing.lef is missing or empty, run make views
   PASS slow SPEF at the fast corner: setup slack of func at ff_n40C_1v95 is 4.289518 ns from the views, 4.327519 ns at sign-off (-38.0 ps)

The slow SPEF at the fast corner also moved hold by +8.2 ps, so both of its
findings fail the read-back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Views before
     - Views now
   * - setup slack, func, ss_100C_1v60
     - +1.544 ns
     - +1.502 ns
     - +1.544 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.079 ns
     - +0.082 ns
     - +0.079 ns
   * - hold slack, func, tt_025C_1v80
     - +0.164 ns
     - not read
     - +0.164 ns (0.05 ps apart)
   * - setup slack, shift, ss_100C_1v60
     - +8.700 ns
     - not read
     - +8.700 ns
   * - wire capacitance at ss
     - 454.9 pF
     - 476.2 pF
     - 454.9 pF
   * - messages reading the LEF with the kit's files
     - n/a
     - 1 (OVERLAP)
     - 0
   * - timing model against the netlist, worst port
     - n/a
     - not read
     - -8.1 ps (lkq_key[0] clock-to-output at ss)

The "views before" slacks come from timing the r07 views with OpenSTA as the
read-back does. Of the 13 ports compared, the timing models agree with the
netlist within 1.4 ps at every port and corner but for the core outputs at
ss, where the model's clock-to-output is up to 8.1 ps slower. That is on the
safe side, and the read-back allows the model 10 ps below the netlist and
5 ps above it.

Not checked
-----------

- No top was placed or routed with the LEF. How the lookup block abuts and
  what the placer reports for the overlap of the two footprints rest on the
  LEF alone.
- The LVS netlist was not run through LVS against the GDS.
- The timing models were compared at 13 ports, in functional mode only. The
  model leaves out exceptions with ``-through`` or ``-to``, as the router
  warns, and ``rst_n`` was not among the ports.
