Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 in
``func`` (setup) and ff_n40C_1v95 (hold) unless the record says otherwise.
Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates. ``signoff.csv`` is written by ``signoff run --record`` (run r09)
and holds the figures that later runs are compared with.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells + macros)
     - Record
   * - r01
     - 015ddd6
     - synthesis
     - +0.02 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 20,307
     - 2,515,285
     - `r01_first_synthesis.rst`
   * - r02
     - d3d13fa
     - detailed placement
     - +1.009
     - 0
     - 
     - 0.5% before the channel fix (trial)
     - 
     - 83,317 with 51,845 taps and end caps
     - 2,689,000
     - `r02_first_placement.rst`
   * - r03
     - 0f79e45
     - detailed placement, frozen outline
     - +0.955
     - 0
     - 
     - 
     - 
     - 
     - 
     - `r03_rtl_freeze_outline.rst`
   * - r04
     - d942ada
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r04_bench_coverage_mutants.rst`
   * - r05
     - f828d05
     - routed, GDS, whole sign-off
     - +1.631
     - 0
     - +0.096
     - 0
     - 0
     - 30,561 placed
     - 2,633,811 (cells 351,382)
     - `r05_first_signoff.rst`
   * - r06
     - 717e980
     - whole sign-off, stopped in DRC
     - +1.631
     - 0
     - +0.096
     - 0
     - 0 (router)
     - 
     - 
     - `r06_second_signoff.rst`
   * - r07
     - a23435c
     - whole sign-off, SIGNOFF PASS
     - +1.544
     - 0
     - +0.079
     - 0
     - 0
     - 30,725 placed
     - 2,630,384 (cells 347,955)
     - `r07_signoff_pass.rst`
   * - r08
     - 9b80675
     - clean checkout to GDS, whole sign-off, own checks
     - +1.544
     - 0
     - +0.079
     - 0
     - 0
     - 30,725 placed
     - 2,630,384 (cells 347,955)
     - `r08_clean_make_signoff.rst`
   * - r09
     - 58c4e3c
     - rebuilt from synthesis without full adders, whole sign-off, SIGNOFF PASS
     - +1.448
     - 0
     - +0.090
     - 0
     - 0
     - 27,715 placed
     - 2,639,716 (cells 357,286)
     - `r09_closure_rebuild.rst`
   * - r10
     - 283b9d0
     - hand-off views read back, first on r07, then on the release layout
     - +1.448 (views)
     - 0
     - +0.090 (views)
     - 
     - 
     - 
     - 
     - `r10_views_readback.rst`
   * - r11
     - 283b9d0
     - clean checkout to GDS and views, whole sign-off, own checks
     - +1.448
     - 0
     - +0.090
     - 0
     - 0
     - 27,715 placed
     - 2,639,716 (cells 357,286)
     - `r11_clean_make_signoff.rst`
   * - r12
     - 283b9d0
     - release run on the r11 build, SIGNOFF PASS with the release bars
     - +1.448
     - 0
     - +0.090
     - 0
     - 0
     - 27,715 placed
     - 2,639,716 (cells 357,286)
     - `r12_release.rst`
   * - r13
     - b4f7ce5
     - functional ECO of the microcode reload, two rounds on the 1.0 database
     - +0.281 (flow's extraction)
     - 0
     - +0.087
     - 0
     - 0
     - 599 added, 228 removed
     - 
     - `r13_reload_eco.rst`
   * - r14
     - b4f7ce5
     - whole sign-off of the ECO layout, SIGNOFF FAIL on equiv alone, own checks on the ECO layout
     - +0.589
     - 0
     - +0.090
     - 0
     - 0
     - 599 added, 228 removed
     - cells 359,283
     - `r14_eco_signoff.rst`
   * - r15
     - d9252ff
     - clean checkout to both layouts and views, whole sign-off of each, own checks; 1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN (equiv), own checks 19 of 21
     - +0.589
     - 0
     - +0.090
     - 0
     - 0
     - 599 added, 228 removed
     - cells 359,283
     - `r15_clean_make_signoff.rst`
   * - r16
     - d9252ff
     - release run of 1.1 on the r15 build, SIGNOFF FAIL on equiv alone
     - +0.589
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r16_release_run.rst`
   * - r17
     - ede7e06
     - ECO with engine 2's count bits renewed; whole sign-off of the ECO layout with --record, SIGNOFF PASS
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 1,157 added, 543 removed
     - cells 360,496
     - `r17_count_bit_renewal.rst`
   * - r18
     - 4d46957
     - clean checkout to both layouts and views, whole sign-off of each, own checks; both SIGNOFF PASS, own checks 21 of 23
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 1,157 added, 543 removed
     - cells 360,496
     - `r18_clean_make_signoff.rst`
   * - r19
     - 4d46957
     - release run of 1.1 on the r18 build, SIGNOFF PASS
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r19_release_run.rst`
   * - r20
     - 4f65636
     - views read-back of the r18 views at every corner; early and late arcs of the timing models traced; three ways of writing the model, none within the 10 ps bound at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r20_model_early_late.rst`
   * - r21
     - 2a8b653
     - clean checkout to both layouts and views, whole sign-off of each, own checks with the read-back of every corner; both SIGNOFF PASS, own checks 21 of 23
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 1,157 added, 543 removed
     - cells 360,496
     - `r22_clean_make_signoff.rst`
   * - r22
     - c2e6bf2
     - as r21, at the commit of release 1.1.1; both SIGNOFF PASS, own checks 21 of 23
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 1,157 added, 543 removed
     - cells 360,496
     - `r22_clean_make_signoff.rst`
   * - r23
     - c2e6bf2
     - release run of 1.1.1 on the r22 build, SIGNOFF PASS
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r23_release_run.rst`
   * - r24
     - 484db1c
     - views of both layouts with re-timed clock-to-output tables; views read-back PASS at every corner
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r24_model_retimed.rst`
   * - r25
     - cbbf49a
     - the LEF of both layouts placed and routed in a top; off the track grid 99 met3 spacing violations, on it none
     - 
     - 
     - 
     - 0
     - 0 on the grid
     - 
     - 
     - `r25_top_trial.rst`
   * - r26
     - 713de38
     - ``make signoff`` from a clean checkout with re-timed models and the top trial; both SIGNOFF PASS, own checks 23 of 23
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 1,157 added, 543 removed
     - cells 360,496
     - `r26_clean_make_signoff.rst`
   * - r27
     - 713de38
     - release run of 1.1.2 on the r26 build, SIGNOFF PASS
     - +0.441
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r27_release_run.rst`
   * - r28
     - e69067a
     - clock balance of the 1.1 layout in a third ECO round; whole sign-off of the balanced layout with --record, SIGNOFF PASS, flop spread 0.327 ns
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r28_clock_balance.rst`
   * - r29
     - 717994c
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each, own checks; all three SIGNOFF PASS, own checks 33 of 33
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r29_clean_make_signoff.rst`
   * - r30
     - 717994c
     - release run of 1.2 on the r29 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r30_release_run.rst`
   * - r31
     - 312e620
     - clock balance that moves inferred gates up their tree (branch ``clock-tap``), flow's own timing and extraction; spread 0.305 ns against 1.2's 0.336 ns on the same measure; not signed off, not released
     - +0.323
     - 0
     - +0.087
     - 0
     - 0
     - 14 gates moved, 139 resized, 16 delay buffers
     - 
     - `r31_clock_taps.rst`
   * - r32
     - 2121d7c
     - netlist with supplies of release 1.2's views compared with Magic's extraction of their GDS by Netgen: circuits match uniquely; the test netlist with a gate input tied to ground fails
     - 
     - 
     - 
     - 
     - 
     - 28,453 instances, 29,244 nets at the top
     - 
     - `r32_pg_netlist_lvs.rst`
   * - r33
     - 2121d7c
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each, own checks with the netlist-with-supplies comparison; all three SIGNOFF PASS, own checks 35 of 35
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r33_clean_make_signoff.rst`
   * - r34
     - 2121d7c
     - release run of 1.2.1 on the r33 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r34_release_run.rst`
   * - r35
     - f90227e
     - setup repair of engine 2's count tree in the clock round (branch ``setup-repair``), four trials, timed by sign-off's slack check alone; best +0.771 ns for 70 resized and 66 moved cells; not adopted, not released
     - +0.771
     - 0
     - +0.090
     - 
     - 
     - 70 resized, 66 moved (trial A)
     - 
     - `r35_setup_repair_probe.rst`
   * - r36
     - 4503420
     - metal density by the kit's density deck on the three layouts of the development build (own check): no marker, met1 20.0%; the test GDS with a met1 plate fails
     - 
     - 
     - 
     - 
     - 0 (density)
     - 
     - 
     - `r36_metal_density.rst`
   * - r37
     - 4503420
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each, own checks with the density check; all three SIGNOFF PASS, own checks 39 of 39
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r37_clean_make_signoff.rst`
   * - r38
     - 4503420
     - release run of 1.2.2 on the r37 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r38_release_run.rst`
   * - r39
     - 2c7ebc8
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each, own checks with the netlist with supplies compared on every release's views; all three SIGNOFF PASS, own checks 41 of 41
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r39_clean_make_signoff.rst`
   * - r40
     - 2c7ebc8
     - release run of 1.2.3 on the r39 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r40_release_run.rst`
   * - r41
     - 4f57bc6
     - the 15 ``data_s4`` points that sign-off's ``rtl`` check leaves undecided, proved against the RTL on the three layouts of the development build and the CI flow's placed netlist (own check): 15 of 15 equivalent on each; the netlist with two D connections swapped fails
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r41_rtl_points.rst`
   * - r42
     - dc3f5c7
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each, own checks with the 15 ``data_s4`` points proved against the RTL on every layout; all three SIGNOFF PASS, own checks 45 of 45
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r42_clean_make_signoff.rst`
   * - r43
     - dc3f5c7
     - release run of 1.2.4 on the r42 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r43_release_run.rst`
   * - r44
     - 00ffc04
     - bench, mutants and gate-level runs with ``test=ahb`` running six transfers at a 20 MHz ``hclk``: mutant 106 caught in both benches' draws (control logic 20 of 20), mutant 30 still survives
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r44_mutant_106.rst`
   * - r45
     - d146d98
     - metal density in 700 um windows on the three layouts of the development build (own check): highest window met1 at 28.4% against the maximum of 60%; every window below the minimum, which is left to the chip's fill; a GDS with met2 at 80% fails
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r45_density_windows.rst`
   * - r46
     - d146d98
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each with the bench's 20 MHz ``hclk`` transfers, own checks with metal density in 700 um windows on every layout; all three SIGNOFF PASS, mutants 29 of 30 and 20 of 20 on each, own checks 49 of 49
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r46_clean_make_signoff.rst`
   * - r47
     - d146d98
     - release run of 1.2.5 on the r46 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r47_release_run.rst`
   * - r48
     - 10c0851
     - ``ID`` of the two-engine build: the new two-engine bench fails on release 1.1's sources (0x50450113) and passes on the patched sources (0x50450112); the patched sources synthesize to release 1.1's netlist, byte for byte; ECO bench 16 of 16, mutants 29 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r48_two_engine_id.rst`
   * - r49
     - 10c0851
     - ``make signoff`` from a clean checkout to the three layouts and their views, whole sign-off of each with the ECO and balanced layouts judged against the RTL of 1.2.6, own checks with the two-engine bench; all three SIGNOFF PASS, same DEFs and figures as r46, mutants 29 of 30 and 20 of 20 on each, own checks 51 of 51
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 137 added, 24 resized, 15 moved
     - cells 361,614
     - `r49_clean_make_signoff.rst`
   * - r50
     - 10c0851
     - release run of 1.2.6 on the r49 build, SIGNOFF PASS
     - +0.625
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r50_release_run.rst`
   * - r51
     - 0231f96
     - ``make signoff`` with the SRAM clock pins at 0.40 ns of setup uncertainty: same netlists and DEFs as r49; sign-off's ``sdc`` fails ``uncertainty/func`` and ``uncertainty/shift``, ``hclk`` setup 0.4 ns against 0.6 ns; make stopped after the first sign-off run
     - +1.448
     - 0
     - +0.090
     - 0
     - 0
     - 
     - 
     - `r51_sram_setup_uncertainty.rst`
   * - r52
     - eb03ec3, then 1a02485 and b81fb3f
     - ``make signoff`` with the SRAM clock pins at 0.60 ns: new netlist, three layouts rebuilt; ECO layout failed ``frozen`` (stale list) and ``electrical`` (13 pins over the slew limit); with a second design repair in the ECO rounds and the lists written anew, all three SIGNOFF PASS, own checks 51 of 51; ``runs/signoff.csv`` recorded
     - +0.686
     - 0
     - +0.072
     - 0
     - 0
     - 100 added, 13 resized, 6 moved
     - cells 364,024
     - `r52_sram_setup_rebuild.rst`
   * - r53
     - b81fb3f
     - ``make signoff`` from a clean checkout to the three rebuilt layouts and their views, whole sign-off of each, own checks; all three SIGNOFF PASS, same netlists, DEFs and figures as r52, own checks 51 of 51
     - +0.686
     - 0
     - +0.072
     - 0
     - 0
     - 100 added, 13 resized, 6 moved
     - cells 364,024
     - `r53_clean_make_signoff.rst`
   * - r54
     - b81fb3f
     - release run of 1.2.7 on the r53 build, SIGNOFF PASS
     - +0.686
     - 0
     - +0.072
     - 0
     - 0
     - 
     - 
     - `r54_release_run.rst`
   * - r55
     - b81fb3f with the ``runs/signoff.csv`` of 9545a25
     - release run of 1.2.7 on the r53 build against the recorded figures, SIGNOFF PASS
     - +0.686
     - 0
     - +0.072
     - 0
     - 0
     - 
     - 
     - `r55_release_run_record.rst`
