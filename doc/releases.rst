Release notes
=============

Each release was signed off by ``make signoff`` from a clean checkout of its
commit with an empty build folder, followed by ``make release`` on the same
build. The runs records under ``runs/`` hold the reports. A release is
rebuilt the same way: clone the repository, check out the commit, run
``make signoff`` with an empty build folder, then ``make release``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts that ``make signoff`` builds
     - Layout that ``make release`` judges
   * - 1.2.7
     - b81fb3f
     - 1.0, 1.1 and 1.2, rebuilt from the netlist of 1.2.7's constraints
     - 1.2.7 (``signoff/pec_cluster_clock.toml``)
   * - 1.2.6, 1.2.5, 1.2.4, 1.2.3, 1.2.2, 1.2.1, 1.2
     - 10c0851, d146d98, dc3f5c7, 2c7ebc8, 4503420, 2121d7c, 717994c
     - 1.0, 1.1 and 1.2
     - 1.2 (``signoff/pec_cluster_clock.toml``)
   * - 1.1.2, 1.1.1, 1.1
     - 713de38, c2e6bf2, 4d46957
     - 1.0 and 1.1
     - 1.1 (``signoff/pec_cluster_eco.toml``)
   * - 1.0
     - 283b9d0
     - 1.0
     - 1.0 (``signoff/pec_cluster.toml``)

Release 1.2.7
-------------

Release 1.2.7 gives the SRAM clock pins a setup uncertainty beside their
hold uncertainty. The pins carried ``set_clock_uncertainty -hold 0.162``
alone, and an uncertainty set on a pin takes the place of its clock's for
the paths that end there, so every release up to 1.2.6 checked setup at the
SRAM inputs with no uncertainty at all. The pins now carry ``-setup 0.60``
as well. Only ``clk`` reaches them, whose own value is 0.40 ns, but
sign-off's SDC check holds an uncertainty on a pin to the limit of every
clock and failed ``uncertainty/func`` and ``uncertainty/shift`` at 0.40 ns
against ``hclk``'s 0.6 ns (runs record r51). The SRAM inputs therefore carry
0.20 ns more setup uncertainty than their clock needs.

Synthesis reads the constraints and wrote a new netlist under the larger
uncertainty, so the three layouts were rebuilt from it, with the same
pins, outline and supply grid. The ECO round of 1.1 then left 13 pins over
the slew limit, because its setup repair sized up loads of a small driver
after design repair had run, and now runs design repair and setup repair
once more. The frozen check's lists of swept and moved cells were written
anew from the rebuilt rounds (runs record r52).

The layout handed over is release 1.2.7's balanced layout, with new views.
Its function is release 1.1's, as before.

.. list-table:: Sign-off figures of the layout handed over
   :header-rows: 1

   * - Figure
     - 1.2 (r29)
     - 1.2.7 (r53)
   * - worst setup at ss
     - +0.625 ns
     - +0.686 ns
   * - worst hold at ff
     - +0.090 ns
     - +0.072 ns
   * - flop spread of ``clk`` at ss
     - 0.327 ns
     - 0.325 ns
   * - port skew of ``clk`` at ss
     - 0.117 ns
     - 0.176 ns
   * - power on the workload
     - 117.31 mW
     - 117.86 mW
   * - cell area
     - 361,614 um2
     - 364,024 um2

At b81fb3f, ``make signoff`` from a clean checkout (run r53) built the
netlists and layouts of r52 again, byte for byte, and gave SIGNOFF PASS for
each layout, with ``sdc``, ``[frozen]`` and the record check passing and
mutants 29 of 30 and 20 of 20 on each bench; all 51 own checks passed and
make ended with exit 0, in 120 minutes. The release run (r54) gave SIGNOFF
PASS. ``runs/signoff.csv`` now holds the figures of the rebuilt layouts,
and a second release run against them (r55) passed as well. The CI runs
of b81fb3f and of the declaration commit 48f33a3 passed 15 of 15 checks in
14 and 13 minutes.

Closed: ``pec_cluster:sdc:uncertainty/func``,
``pec_cluster:sdc:uncertainty/shift``,
``pec_cluster-clock:sdc:uncertainty/func``,
``pec_cluster-clock:sdc:uncertainty/shift``,
``pec_cluster-eco:sdc:uncertainty/func`` and
``pec_cluster-eco:sdc:uncertainty/shift``, where the 20 SRAM clock pins had
a hold uncertainty alone.

Release 1.2.6
-------------

Release 1.2.6 hands over the same layout and views as 1.2, with RTL in
which ``ID`` bits 3:0 give the engine count in every build. ``pec_csr``
returned the package constant ``CLUSTER_ID``, whose bits 3:0 were fixed at
3, so the two-engine build read 0x50450113 instead of 0x50450112.
``eco/engine_count.patch``, applied after ``eco/reload.patch``, fills those
bits from ``N_ENGINES`` and mends the reference model and the bench in the
same way. The three-engine value is unchanged, and the patched sources
synthesize to release 1.1's netlist byte for byte (runs record r48).

The sign-off bench holds the design once, with its default parameters, so
the two-engine run is an own check: ``make two-engine-id`` reads ``ID`` in
the build with two engines, and ``make test-two-engine-id`` shows it
failing on release 1.1's sources. Both run in CI and in ``make signoff``.

At 10c0851, ``make signoff`` (run r49) rebuilt the three layouts of r29 with
the same DEFs and gave SIGNOFF PASS for each, with the ECO and balanced
layouts judged against the new RTL by ``equiv`` and ``rtl``, ``[frozen]``
and the record check passing, and mutants 29 of 30 and 20 of 20 on each
bench; all 51 own checks passed and make ended with exit 0, in 150 minutes.
The release run (r50) gave SIGNOFF PASS. The CI run of 10c0851 passed 15 of
15 checks in 12 minutes.

The interface specification now bounds the reload claim for a write right
after the last disable at an ``hclk`` of twice the ``clk`` frequency, and
states eight rules that a reader had to guess. The plan's microcode rule
is release 1.1's.

Closed: the two-engine build's ``ID`` counted an engine that is not there.
The interface specification promised a reload outcome above twice the
``clk`` frequency that the design does not give.

Release 1.2.5
-------------

Release 1.2.5 hands over the same layout and views as 1.2. Its bench
catches mutant 106, which had survived every draw of sign-off's
``mutants`` check since release 1.0. The mutant loads the bridge's transfer
registers one ``hclk`` edge after the request instead of with it, which no
run could see at 50 MHz, because the core takes a transfer in after that
edge. The bridge works with any slower ``hclk``, as the interface now
states, and ``test=ahb`` runs six transfers at 20 MHz, where the core takes
each transfer in before that edge. Both benches catch the mutant there, and
20 of 20 control-logic mutants are caught (runs record r44). Mutant 30
still survives, and r44 argues again that no run within the interface can
show it.

``make density-windows`` measures li1 and met1 to met5 in the kit's 700 um
windows, stepped by 70 um, over the 512 windows wholly inside the outline,
and fails above the kit's maximum of 60% (76% on met5). The densest window
is met1 at 28.4%. The kit's minimum, 35% (45% on met5), is reached in no
window and is left to the chip's fill, as before (runs record r45).
``make signoff`` runs the check on all three layouts.

At d146d98, ``make signoff`` (run r46) rebuilt the three layouts of r29
with the same DEFs and gave SIGNOFF PASS for each, with ``[frozen]`` and the
record check passing and mutants 29 of 30 and 20 of 20 on each bench; all
49 own checks passed and make ended with exit 0, in 150 minutes. The
release run (r47) gave SIGNOFF PASS. The CI run of d146d98 passed 13 of 13
checks in 12 minutes.

Closed: mutant 106 had no test that could catch it. The maximum metal
density in windows had not been checked.

Release 1.2.4
-------------

Release 1.2.4 hands over the same layout and views as 1.2 and adds an own
proof of the 15 compare points that sign-off's ``rtl`` check leaves
undecided on every layout, bits 0 to 4 of each engine's ``data_s4`` (the
count bits of ``clz``, ``ctz`` and ``cpop`` and the low bits of the other
results). Sign-off checks them over 20,000 random cycles, and the own proof
of the balanced netlist had paired them against synthesis' reference
netlist only, not against the RTL. ``make rtl-points`` elaborates the RTL
with Yosys (``read_slang``), reads the netlist with its cells' Liberty
functions, and has ABC's ``cec`` compare each point's next-state function
in the two designs, with every register, macro pin and input of the cones
as a shared cut point and scan_en at 0. ``make signoff`` runs it on the
layouts of 1.0, 1.1 and 1.2 and CI on the placed netlist of its flow, and
``make test-rtl-points`` shows a netlist with two D connections swapped
failing as NOT EQUIVALENT (runs record r41). At dc3f5c7, ``make signoff``
(run r42) rebuilt the three layouts of r29 with the same DEFs and gave
SIGNOFF PASS for each, with ``[frozen]`` and the record check passing; all
45 own checks passed and make ended with exit 0, in 137 minutes. The
release run (r43) gave SIGNOFF PASS. The CI run of aefd08f, a documents
commit after dc3f5c7, passed 13 of 13 checks in 11 minutes, the proof on
the placed netlist and its test among them.

Closed: the 15 ``data_s4`` points had been checked against the RTL on
random cycles only. Sign-off's ``rtl`` check itself still leaves them
undecided.

Release 1.2.3
-------------

Release 1.2.3 hands over the same layout and views as 1.2 and runs the
comparison of the views' netlist with supplies against their GDS on the
views of every release, where 1.2.1 ran it on release 1.2's alone. The
views of 1.0 and 1.1 match their GDS uniquely, with 27,700 and 28,316
instances at the top. At 2c7ebc8, ``make signoff`` (run r39) rebuilt the
three layouts of r29 with the same DEFs and gave SIGNOFF PASS for each,
with ``[frozen]`` and the record check passing; all 41 own checks passed
and make ended with exit 0, in 146 minutes. The release run (r40) gave
SIGNOFF PASS. The CI run of 66f066a, a documents commit after 2c7ebc8,
passed 11 of 11 checks in 8 minutes.

The integration notes now describe the layout handed over, release 1.2,
with its own figures, and give the figures of 1.0 and 1.1 in a section of
their own. Before, most tables held release 1.0's figures, and the resets
section still gave release 1.0's microcode lock.

Closed: the views of 1.0 and 1.1 had not been compared with their GDS by
the netlist with supplies.

Release 1.2.2
-------------

Release 1.2.2 hands over the same layout and views as 1.2 and 1.2.1 and
adds an own check of metal density. Sign-off's DRC runs the kit's main deck,
which holds no density rule, so density had not been checked on any
release. ``make density`` runs the kit's density deck in KLayout on a
layout's GDS and fails unless the deck's log gives the density of all six
layers and it writes no marker. ``make signoff`` runs it on all three
layouts, and ``make test-density`` shows a GDS with a met1 plate over its
boundary failing on rule m1.pd.1d (runs record r36). At 4503420, ``make
signoff`` (run r37) rebuilt the three layouts of r29 with the same DEFs and
gave SIGNOFF PASS for each, with ``[frozen]`` and the record check passing;
all 39 own checks passed and make ended with exit 0, in 117 minutes. The
release run (r38) gave SIGNOFF PASS. The CI run of 39ff38c, a documents
commit after 4503420, passed 11 of 11 checks in 8 minutes.

Closed: density had not been checked on any layout. The deck bounds the
maximum over the whole outline; the kit's minimum densities in windows are
not checked, and the block carries no metal fill (integration notes,
section Metal density).

Release 1.2.1
-------------

Release 1.2.1 hands over the same layout and views as 1.2 (the same DEF,
GDS and sign-off figures) and adds one own check: the views' netlist with
supplies, ``pec_cluster.pg.v``, which the chip's LVS will use, is compared
by Netgen with Magic's extraction of the views' GDS, the SRAMs as black
boxes on both sides. The circuits match uniquely, and the check's test, a
netlist with one gate input tied to ground, fails as it should (runs
record r32). At 2121d7c, ``make signoff`` (run r33) rebuilt the three
layouts of r29 and gave SIGNOFF PASS for each, with ``[frozen]`` and the
record check passing; all 35 own checks passed and make ended with exit 0,
in 124 minutes. The release run (r34) gave SIGNOFF PASS. The CI run of
b8c062f, a documents commit after 2121d7c, passed 11 of 11 checks in 12
minutes.

Closed: the views' netlist with supplies had never been compared with the
GDS. The views of 1.0 and 1.1 are still not compared.

Release 1.2
-----------

Release 1.2 balances the clock tree of release 1.1 and changes nothing
else: the RTL, function and registers are those of 1.1. Release 1.1 kept a
0.518 ns flop spread at ss on ``clk`` between registers that exchange data
(the two halves of engine 0's gated tree, and the core reset synchronizer
and the engines). A third ECO round on 1.1's routed database puts delay
buffers in front of the early leaves and resizes the tree cells above the
late ones, with every other cell of 1.1 held in place, then reroutes and
repairs as the first two rounds do (plan, section Release 1.2 clock
balance). Sign-off reads 0.327 ns of spread, setup slack rose from +0.441
to +0.625 ns, and hold stays at +0.090 ns. Its layout is
``build/layout/eco_clock.def`` (sha256 prefix d6d7cc3ee814d4f0) and
``eco_clock.gds``, with its views in ``build/clock/views``.

At 717994c, ``make signoff`` (run r29) rebuilt all three layouts and gave
SIGNOFF PASS for each, with ``[frozen]`` and the record check passing;
every one of the 33 own checks passed and make ended with exit 0, in 125
minutes. The release run (r30) gave SIGNOFF PASS. The CI run of 717994c
passed 11 of 11 checks in 10 minutes.

Closed: the clock skew between registers that exchange data. The flop
spread on ``clk`` at ss fell from 0.518 to 0.327 ns, the largest skew on a
data or scan path inside engine 0 from +0.321 to +0.207 ns, and the core
reset synchronizer now lies inside the spread of the flops it resets (runs
record r28).

Release 1.1.2
-------------

Release 1.1.2 hands over the same layout as 1.1 and 1.1.1 with new timing
models, whose output arcs lie within 1.7 ps of the netlist at ss (runs
record r24), and a views read-back that also places and routes the LEF in a
top (runs record r25). At 713de38, ``make signoff`` (run r26) gave SIGNOFF
PASS for both layouts with ``[frozen]`` and the record check passing, and
all 23 own checks passed. The release run (r27) gave SIGNOFF PASS, and the
CI run passed 11 of 11 checks in 8 minutes.

Closed:

- The views read-back passes at ss. The model writer's late clock-to-output
  groups lay up to 10.8 ps above the timer's own arrivals, most on the long
  buffered clock of the egress registers (runs record r20). The views
  session now re-times every clock-to-output table with the timer on a
  finer grid (runs record r24).
- A top places and routes the LEF in the views read-back. All 375 pins are
  reached with no violation when the block's origin lies on the met2 and
  met3 track grids, which the integration notes ask for; off the grid, 99
  met3 spacing violations were left at the west pins (runs record r25).

Release 1.1.1
-------------

Release 1.1.1 hands over the same layout as 1.1. Its changes lie in the
views read-back, which before stopped at its first failing report and
deleted it, so that ``make signoff`` at 4d46957 compared no tt or ff port
arcs, and in the documents: the timing models' early and late arcs are
traced in runs record r20. At c2e6bf2, ``make signoff`` (run r22) gave
SIGNOFF PASS for both layouts with ``[frozen]`` and the record check
passing, and the release run (r23) gave SIGNOFF PASS. 21 of 23 own checks
passed; the two that failed are the views read-back on the two layouts at
ss (mended in 1.1.2). The CI run passed 11 of 11 checks in 7 minutes.

Release 1.1
-----------

Release 1.1 changes one rule. A microcode write is accepted whenever every
engine is disabled and its clock has stopped (``STATUS`` bits 2:0 read 0),
where 1.0 locked the microcode from the first enable until the next core
reset. ``STATUS`` bit 8 shows the lock in these terms, and ``ID`` reads
0x50450113. Engines enabled again resume their threads at their own PCs
with empty instruction registers, and parked threads stay parked.

The change is an ECO on the signed-off database of 1.0. The frozen RTL
stays in ``rtl/``, and the layout stages of ``flow/`` are those of 1.0, so
the same make rebuilds the 1.0 layout (final DEF sha256 prefix
7d67856d2952ce7e, as in r11), and ``eco/reload.patch`` holds the RTL, bench
and model changes, which make applies to a copy in ``build/eco/src``.
Release 1.1's layout is ``build/layout/eco.def`` (sha256 prefix
f7eac0330863d772) and ``eco.gds``, with its views in ``build/eco/views``.

At 4d46957, ``make signoff`` (run r18) gave SIGNOFF PASS for the 1.0 and
1.1 layouts, with ``[frozen]`` and the record check passing, and the
release run (r19) gave SIGNOFF PASS. 21 of 23 own checks passed; the two
that failed are the views read-back on the two layouts (runs record r20).
The CI run of 4d46957 passed 11 of 11 checks in 8 minutes. Commit d9252ff
was an earlier candidate that was not signed off: its ``equiv`` check left
four bits of engine 2 undecided (runs r15, r16).

Closed:

- The microcode reload rule, specified with the outcome wherever a write
  meets an enable, a disable, the clock stop, a fetch, a read or a reset
  (``doc/interface.rst``), reviewed case by case (``doc/design_review.rst``,
  items 20 to 24), and tested by the bench run ``test=reload``.
- The ECO flow: the patch is found by comparing each register's next state
  between the 1.0 layout and the new synthesis, copied into the database,
  placed with every 1.0 cell locked and rerouted incrementally, in two
  scripted rounds (runs record r13).
- Sign-off's ``equiv`` check, which had left four bits of engine 2's count
  tree undecided, passes: the patch also copies that tree from the new
  synthesis (``eco/renew.txt``, runs record r17), and the old one is swept.
- The IR limit is shared out: 1% for the block with the supply at the strap
  ends, 2% for the top. An own check measures the block's share.
- The 0.5 ns clock skew is explained in the plan.
- The views read-back compares every port's arcs at every corner, and
  ``make signoff`` writes every report that the documents cite.

Release 1.0
-----------

Release 1.0 is the block as first handed over. At 283b9d0, ``make
signoff`` (run r11) built the layout and gave SIGNOFF PASS with setup
+1.448 ns at ss and hold +0.090 ns at ff, and the release run (r12) gave
SIGNOFF PASS. At 283b9d0 the build signs off 1.0 alone.
