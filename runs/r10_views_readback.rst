r10: hand-off views and their read-back
=======================================

``make views`` and ``make views-readback`` were first run on the layout of
r07, 4 jobs, held to the figures of that layout's whole sign-off run. The
views took under two minutes and the read-back under one. They were then run
again on the release layout, inside ``make own-checks`` of run r11 at commit
283b9d0, held to that run's sign-off report.

Release layout
--------------

Every slack of the timing netlist with the views' SPEF and SDC equals
sign-off's at every mode and corner:

.. code-block:: text

   sign-off figures from build/signoff/full/report.json, tolerance 5.0 ps
   mode   corner        check       views   sign-off  diff ps
   func   ss_100C_1v60  setup    1.448058   1.448058     0.00
   func   ss_100C_1v60  hold     0.395097   0.395097     0.00
   func   tt_025C_1v80  setup    3.506817   3.506817     0.00
   func   tt_025C_1v80  hold     0.178172   0.178172     0.00
   func   ff_n40C_1v95  setup    4.330764   4.330764     0.00
   func   ff_n40C_1v95  hold     0.090092   0.090092     0.00
   shift  ss_100C_1v60  setup    8.923054   8.923053     0.00
   shift  ss_100C_1v60  hold     0.395097   0.395097     0.00
   shift  tt_025C_1v80  setup   10.929217  10.929217     0.00
   shift  tt_025C_1v80  hold     0.178172   0.178172     0.00
   shift  ff_n40C_1v95  setup   11.713191  11.713190     0.00
   shift  ff_n40C_1v95  hold     0.090092   0.090092     0.00
   PASS slack

The LEF now obstructs li1 and met1 to met5 over the whole L and leaves only
the pin shapes free. Before that change its obstructions were the block's
own shapes, which left 29 to 36% of the L open on met2 to met4 of the r09
layout for a top's router, although the block's timing holds no wire of the
top. The read-back
of the new LEF with the kit's technology, cell and SRAM LEFs gave no message,
377 pins (375 signal, 2 supply), no shape outside the die and obstructions on
every layer from li1 to met5.

The timing models agree with the netlist within 1.4 ps at every compared port
and corner but for the core outputs at ss, where the model's clock-to-output
is up to 8.1 ps slower (``lkq_key[0]``), inside the 10 ps that the read-back
allows on that side. The failing-input test (``make test-views-readback``)
failed each of its three bad inputs as intended.

First read-back, r07 layout
---------------------------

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
