# Piemontite-PEC packet engine cluster

`pec_cluster` is the packet engine cluster of an industrial router network
processor, one for each pair of gigabit ports. Three RV32I+Zbb engines, each
rotating strictly over eight threads, rewrite 64-bit headers from an ingress
stream, look routes up in the neighbouring lookup block and send the headers
on an egress stream. Around them sit a fetch crossbar from two microcode
banks, a two-bank header memory of 32 slots, per-engine register files as two
SRAM copies, a lookup unit that parks and wakes threads, and an AHB-Lite slave
on the fabric clock. The block is one flat level on sky130_fd_sc_hd,
restricted to the yield-approved cell list, with ten SRAM macros in an
L-shaped outline whose northeast notch holds the lookup block.

![Routed layout of release 1.2](doc/layout_clock.png)

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.2.1 | 2121d7c | Release 1.2's layout and views, unchanged, with an own check that compares the views' netlist with supplies against their GDS | SIGNOFF PASS, own checks 35 of 35 (runs r33, r34) |
| 1.2 | 717994c | Release 1.1's function with its clock tree balanced, as a third ECO round on its routed layout: flop spread 0.327 ns at ss, from 0.518 ns | SIGNOFF PASS, own checks 33 of 33 (runs r29, r30) |
| 1.1.2 | 713de38 | Release 1.1's layout, unchanged, with timing models whose clock-to-output tables the timer re-times, and a views read-back that also routes the LEF in a top | SIGNOFF PASS, own checks 23 of 23 (runs r26, r27) |
| 1.1.1 | c2e6bf2 | Release 1.1's layout and views, unchanged, with the views read-back that reads every corner after a miss and keeps its reports | SIGNOFF PASS (runs r22, r23) |
| 1.1 | 4d46957 | Microcode reload without a core reset, as an ECO on the routed layout of 1.0 | SIGNOFF PASS (runs r18, r19) |
| 1.0 | 283b9d0 | The block as first handed over | SIGNOFF PASS (runs r11, r12) |

Release 1.2.1 hands over the same layout and views as 1.2 (the same DEF,
GDS and sign-off figures) and adds one own check to `make signoff`: the
views' netlist with supplies, `pec_cluster.pg.v`, which the chip's LVS will
use, is compared by Netgen with Magic's extraction of the views' GDS, the
SRAMs as black boxes on both sides. The circuits match uniquely, and the
check's test, a netlist with one gate input tied to ground, fails as it
should (runs record r32). At 2121d7c, `make signoff` from a clean
checkout with an empty build folder (run r33) rebuilt the three layouts of
r29 and gave SIGNOFF PASS for each, with `[frozen]` and the record check
passing; all 35 own checks passed and make ended with exit 0, in 124
minutes. The release run (r34) gave SIGNOFF PASS. The commits after
2121d7c change only the documents, the run records and `tools/README.rst`;
the CI run of b8c062f, one of them (`.ci/run` in an empty environment),
passed 11 of 11 checks in 12 minutes.

Release 1.2 balances the clock tree of release 1.1 and changes nothing
else: the RTL, function and registers are those of 1.1. Release 1.1 kept a
0.518 ns flop spread at ss on `clk` between registers that exchange data (the
two halves of engine 0's gated tree, and the core reset synchronizer and the
engines). A third ECO round on 1.1's routed database puts delay buffers in
front of the early leaves and resizes the tree cells above the late ones, with
every other cell of 1.1 held in place, then reroutes and repairs as the first
two rounds do (plan, section Release 1.2 clock balance). Sign-off reads 0.327
ns of spread, setup slack rose from +0.441 to +0.625 ns, and hold stays at
+0.090 ns. Its layout is `build/layout/eco_clock.def` (sha256 prefix
d6d7cc3ee814d4f0) and `eco_clock.gds`, with its views in `build/clock/views`.
At 717994c, `make signoff` from a clean checkout with an empty build folder
(run r29) rebuilt all three layouts and gave SIGNOFF PASS for each, with
`[frozen]` and the record check passing; every one of the 33 own checks
passed and make ended with exit 0, in 125 minutes. The release run (r30)
gave SIGNOFF PASS. The CI run of 717994c (`.ci/run` in an empty
environment) passed 11 of 11 checks in 10 minutes. Release 1.2's sections of the plan and the
integration notes, this README and the run records r28 to r31 were
committed after 717994c; those commits change no file that make or the
sign-off command reads.

Commit d9252ff was an earlier candidate of 1.1 that was not signed off: its
`equiv` check left four bits of engine 2 undecided (runs r15, r16).

Release 1.1.2 hands over the same layout as 1.1 and 1.1.1 (the same DEF,
GDS and sign-off figures) with new timing models, whose output arcs now lie
within 1.7 ps of the netlist at ss (runs record r24), and a views read-back
that also places and routes the LEF in a top (runs record r25). At 713de38,
`make signoff` from a clean checkout with an empty build folder (run r26)
gave SIGNOFF PASS for both layouts with `[frozen]` and the record check
passing, every one of the 23 own checks passed and make ended with exit 0.
The release run (r27) gave SIGNOFF PASS. The CI run of 713de38 (`.ci/run`
in an empty environment) passed 11 of 11 checks in 8 minutes. The commits
after 713de38 up to 9c00b3d changed only this README and the run records.

Release 1.1.1 hands over the same layout as 1.1 (the same DEF, GDS and
sign-off figures). Its changes lie in the views read-back, which before
stopped at its first failing report and deleted it, so that `make signoff`
at 4d46957 compared no tt or ff port arcs, and in the documents: the
timing models' early and late arcs are traced in runs record r20. At
c2e6bf2, `make signoff` from a clean checkout with an empty build folder
(run r22) gave SIGNOFF PASS for both layouts with `[frozen]` and the record
check passing, and the release run (r23) gave SIGNOFF PASS. 21 of 23 own
checks passed; the two that failed are the views read-back on the two
layouts at ss (runs record r20, mended in r24). The CI run of c2e6bf2
(`.ci/run` in an empty environment) passed 11 of 11 checks in 7 minutes.
The commits after c2e6bf2 up to 71ab032 changed only the README and the run
records.

At 4d46957, `make signoff` from a clean checkout with an empty build folder
(run r18) gave SIGNOFF PASS for the 1.0 layout and for the 1.1 layout, with
`[frozen]` and the record check passing, and the release run of 1.1 on that
build (run r19) gave SIGNOFF PASS. 21 of 23 own checks passed; the two that
failed are the views read-back on the two layouts (runs record r20). The CI run
(`.ci/run`, calling `make ci`) of commit 4d46957 passed 11 of 11 checks in
8 minutes.

Release 1.1 changes one rule. A microcode write is accepted whenever every
engine is disabled and its clock has stopped (`STATUS` bits 2:0 read 0),
where 1.0 locked the microcode from the first enable until the next core
reset. `STATUS` bit 8 shows the lock in these terms, and `ID` reads
0x50450113. Engines enabled again resume their threads at their own PCs
with empty instruction registers, and parked threads stay parked.

The change is an ECO on the signed-off database of 1.0. The frozen RTL stays
in `rtl/`, and the layout stages of `flow/` are those of 1.0 (only the ECO
stage and its settings changed since), so the same make rebuilds the 1.0
layout (final DEF sha256 prefix 7d67856d2952ce7e, as in r11), and
`eco/reload.patch` holds the RTL, bench and model changes, which make applies
to a copy in `build/eco/src`. Release 1.1's layout is `build/layout/eco.def`
(sha256 prefix f7eac0330863d772) and `eco.gds`, with its views in
`build/eco/views`.

To rebuild a release, clone the repository, check out its commit and run
`make signoff` with an empty build folder, then `make release`. At 1.2 and
1.2.1 that builds all three layouts, runs the sign-off command on each
(`signoff/pec_cluster.toml` for 1.0, `signoff/pec_cluster_eco.toml` for 1.1,
`signoff/pec_cluster_clock.toml` for 1.2) and the project's own checks on
all three, and `make release` judges 1.2; at 1.2.1 the own checks also
compare the netlist with supplies of 1.2's views with their GDS. At 1.1, 1.1.1 and 1.1.2 it builds
the first two layouts and `make release` judges 1.1. At 283b9d0 it builds and
signs off 1.0 alone, as in r11.

## Targets and results, releases 1.2 and 1.2.1

Every figure is from run r29 (`make signoff` from a clean checkout of the
1.2 commit), the sign-off command's report unless the row names an own
check, with 1.1's figure from r18 where it moved. Run r33, the same at the
1.2.1 commit, rebuilt the same layouts and gave the same sign-off figures,
with the record check holding them to `runs/signoff.csv`. Every SRAM path rests on
the SRAMs' typical-only Liberty with a 10% derate, so those figures are
estimates.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Banned cells | 0 in every netlist | 0 in both syntheses and in every stage's netlist of all three layouts, the three ECO rounds included | r29 |
| Function | RV32I+Zbb engines, crossbar, memories, lookup, AHB-Lite, and the reload rule | bench 16 of 16 items (12 runs), gate-level simulation 24 of 24 | r29 |
| Equivalence | netlist equal to the resynthesized RTL and to the RTL | `equiv` and `rtl` pass; own proof of the balanced netlist against the changed RTL passes | r29 |
| Frozen layout | ports, pins, pin order, outline, placement and logic of 1.1 | pass; 137 cells added, 0 removed, 24 resized, 15 moved (listed with their reason), 1,110 nets rerouted | r29 |
| Throughput | one header every 24 cycles | 21.71 cycles per header | r29 |
| Core clock, setup | 75 MHz at ss 1.60 V 100 C, 5% OCV, 0.4 ns | +0.625 ns (1.1: +0.441 ns, 1.0: +1.448 ns) | r29 |
| Fabric clock, scan shift | 50 MHz, 25 MHz | `hclk` +4.646 ns, shift +8.921 ns (own timing figures) | r29 |
| Hold | 50 ps, fast corner | +0.090 ns | r29 |
| Port budgets | ingress 6.0, egress 5.3, lookup 4.7, AHB 10 ns | sdc, constrained and clocks pass; port skew 0.117 ns (1.1: 0.153 ns) | r29 |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 electrical items | r29 |
| Outline | 4:3 L, notch 40% by 45%, at most 6,819,200 um2 | 6,819,100 um2, unchanged | r29 |
| Routing layers | signals on met1 to met4, met5 power only | routing passes | r29 |
| Static IR drop | 3% per rail, 5 mW per SRAM; the block's share 1% (plan) | 11.05 mV (0.61%) fed at the strap ends, own check; sign-off's `ir` with ideal met5 pins 0.044% | r29 |
| Scan | 8 balanced chains per domain | `core` 793 to 794 flops, `fab` 12 to 13; shift simulation through all 16 chains passes | r29 |
| DRC, LVS | no marker | pass (SRAMs as the kit's black boxes) | r29 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 | r29 |
| Notch pin order | documented for the lookup block | unchanged, own check passes | r29 |
| Hand-off views | GDS, LEF, timing model, netlist, constraints, cell-list script | `make clock-views`; read-back passes for every view at every corner, LEF routed in a top with no violation (own check); at 1.2.1 the netlist with supplies matches an extraction of the GDS (own check) | r29, r33 |

| Other figure, release 1.2 | Value | Run |
|---|---|---|
| clock skew, `clk` at ss (1.1: 0.518 ns, 1.0: 0.506 ns; the tree's bound 0.2 ns) | 0.327 ns | r29 |
| power on the workload, typical (1.1: 116.97 mW) | 117.31 mW | r29 |
| cell area, wire length | 361,614 um2, 2.622 m | r29 |

## Closed and open

Closed in release 1.2.1:

- The views' netlist with supplies had never been compared with the GDS; an
  own check in `make signoff` now does so on the views of the last release
  (runs record r32). The views of 1.0 and 1.1 are not compared.

Closed in release 1.2:

- The clock skew between registers that exchange data: the flop spread on
  `clk` at ss fell from 0.518 to 0.327 ns, the largest skew on a data or scan
  path inside engine 0 from +0.321 to +0.207 ns, and the core reset
  synchronizer now lies inside the spread of the flops it resets (plan,
  section Release 1.2 clock balance, runs record r28).

Closed in release 1.1:

- The microcode reload rule, specified with the outcome wherever a write
  meets an enable, a disable, the clock stop, a fetch, a read or a reset
  (`doc/interface.rst`), reviewed case by case (`doc/design_review.rst`,
  items 20 to 24), and tested by the new bench run `test=reload`.
- The ECO flow: the patch is found by comparing each register's next state
  between the 1.0 layout and the new synthesis, copied into the database,
  placed with every 1.0 cell locked and rerouted incrementally, in two
  scripted rounds (runs record r13).
- Sign-off's `equiv` check, which had left four bits of engine 2's count
  tree undecided, passes: the patch also copies that tree from the new
  synthesis (`eco/renew.txt`, runs record r17), and the old one is swept.
- The IR limit is shared out: 1% for the block with the supply at the strap
  ends, 2% for the top. An own check measures the block's share.
- The 0.5 ns clock skew is explained in the plan: it lies within engine 0's
  gated tree and between the reset synchronizer and the engines, and the
  paths between those sinks keep ample slack.
- The views read-back now compares every port's arcs at every corner, and
  `make signoff` writes every report that the documents cite.

Closed in release 1.1.2:

- The views read-back passes at ss. The model writer's late clock-to-output
  groups lay up to 10.8 ps above the timer's own arrivals, most on the long
  buffered clock of the egress registers (runs record r20). The views
  session now re-times every clock-to-output table with the timer on a
  finer grid, and the models' output arcs lie within 1.7 ps of the netlist
  at ss (runs record r24). `signoff/pending` held only this row and has
  been removed.
- A top now places and routes the LEF in the views read-back. All 375
  pins are reached with no violation when the block's origin lies on the
  met2 and met3 track grids, which the integration notes now ask for; off
  the grid, 99 met3 spacing violations were left at the west pins (runs
  record r25).

Open:

- The flop spread of 0.327 ns at ss is above the clock tree's 0.2 ns bound.
  The latest flops are engine 0's `pc_table[1]`, behind an inferred clock
  gate and its buffer that are slow by themselves at the largest sizes of
  the list; the earliest are leaves of the free-running gated tree that the
  resizing above them made earlier. The planner's estimate was 0.026 ns
  below the routed result (plan, section Release 1.2 clock balance). Four
  attempts have missed the bound. The fourth, on the unreleased branch
  `clock-tap`, moved late inferred gates up their gated tree: it planned
  0.176 ns, but its routed layout read 0.305 ns against 1.2's 0.336 ns on
  the same measure of the flow's own extraction, since the timer's estimates
  of new clock wires are optimistic (runs record r31). The spread stays open
  with 1.2's 0.327 ns as its best signed-off figure.
- The worst setup slack, +0.625 ns, is below 1.0's +1.448 ns: it lies in
  engine 2's renewed count tree, placed among locked cells by the ECO of 1.1.
- With a driver on the clock ports, the timing models' arcs differ from the
  netlist by up to 5.7 ps at ss, and 18 early clock-to-output arcs read up
  to 5.2 ps optimistic for hold there. The model carries the clock net as a
  lumped pin capacitance, which gives the driver a slower edge than the
  net's RC network does. The read-back times the ports without drivers and
  passes. At ff, where hold is closed, the difference is within 1.6 ps
  (runs record r24).
- Costs carried from 1.0: 3,977 slew and load buffers and 1,097 hold
  buffers, a thin hold margin of +0.090 ns on AHB write data, typical-only
  SRAM views, and the two surviving mutants
  that runs record r04 argues change nothing at the ports.

## Documents

- `doc/plan.rst`: the plan, with pipeline, memories, clocks and resets,
  scan, budgets, floorplan, clock tree and repair, power, the ECO and the
  clock balance.
- `doc/interface.rst`: ports, registers, the engine I/O window, latencies,
  the microcode reload and the outcome wherever requests meet.
- `doc/integration.rst`: outline, supplies, clocks, budgets, resets, scan,
  the notch pin order, routing rules, power, the hand-off views and what
  releases 1.1 and 1.2 moved.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, the runs and the reference model.
- `runs/index.rst`: the run table and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Building

The project needs the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Magic, Netgen, Python 3, GNU make and patch, the installed sign-off command
`signoff`, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command. Cell-list test, bench with coverage and mutants of both releases, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run, and the failing-input tests of the own checks it runs. Prints `N passed, N failed`. |
| `make synth` | Synthesis on the restricted cell list, with the banned-instance count |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, legal placement |
| `make gds` | Clock tree, routing, fill, final database and GDS of release 1.0 |
| `make eco-src`, `make eco-synth` | The patched sources of release 1.1 and their synthesis |
| `make eco-gds` | The two ECO rounds on release 1.0's routed database, GDS and picture |
| `make eco-except` | Writes the frozen check's list of removed cells from the ECO's swept cells |
| `make clock-gds` | The clock balance round on release 1.1's routed database, GDS and picture |
| `make clock-except` | Writes the frozen check's list of moved cells from the clock round's report |
| `make clock-views-pg-lvs` | Compares the netlist with supplies of release 1.2's views against an extraction of their GDS |
| `make views`, `make eco-views`, `make clock-views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of each release |
| `make signoff` | Everything from a clean checkout to the three layouts and their views, the whole sign-off run of each and the project's own checks on all three |
| `make release` | The sign-off run of release 1.2 with the release bars, on the same build |

RTL freeze was declared at commit 0f79e45. The only later RTL change is
release 1.1's, which stands in `eco/reload.patch` with its reason in its
commit.
