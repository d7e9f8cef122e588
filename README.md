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

![Routed layout of release 1.2.7](doc/layout_clock.png)

## Targets and results

The layout handed over is release 1.2.7's. Every figure is from run r53
(`make signoff` from a clean checkout of the 1.2.7 commit), the sign-off
command's report unless the row names an own check, with the figures of the
1.1 and 1.0 layouts of the same run where they differ. Release 1.2.7
rebuilt all three layouts from a new netlist, so its figures differ from
release 1.2's (run r29), which the release notes give beside them. Every
SRAM path rests on the SRAMs' typical-only Liberty with a 10% derate, so
those figures are estimates.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Banned cells | 0 in every netlist | 0 in both syntheses and in every stage's netlist of all three layouts, the three ECO rounds included | r53 |
| Function | RV32I+Zbb engines, crossbar, memories, lookup, AHB-Lite, and the reload rule | bench 16 of 16 items (12 runs), gate-level simulation 24 of 24; `ID` of the two-engine build (own check) | r53 |
| Equivalence | netlist equal to the resynthesized RTL and to the RTL | `equiv` and `rtl` pass, against the RTL of 1.2.6; own proof of the balanced netlist against that RTL passes; the 15 points that `rtl` leaves to random cycles are proved against the RTL on every layout (own check) | r53 |
| Frozen layout | ports, pins, pin order, outline, placement and logic of 1.1 | pass; 100 cells added, 0 removed, 13 resized, 6 moved (listed with their reason), 819 nets rerouted | r53 |
| Throughput | one header every 24 cycles | 21.71 cycles per header | r53 |
| Core clock, setup | 75 MHz at ss 1.60 V 100 C, 5% OCV, 0.4 ns | +0.686 ns (1.1: +0.433 ns, 1.0: +1.204 ns) | r53 |
| Fabric clock, scan shift | 50 MHz, 25 MHz | `hclk` +4.975 ns, shift +8.929 ns (own timing figures) | r53 |
| Hold | 50 ps, fast corner | +0.072 ns | r53 |
| Port budgets | ingress 6.0, egress 5.3, lookup 4.7, AHB 10 ns | sdc, constrained and clocks pass; port skew 0.176 ns (1.1: 0.195 ns) | r53 |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 electrical items | r53 |
| Outline | 4:3 L, notch 40% by 45%, at most 6,819,200 um2 | 6,819,100 um2, unchanged | r53 |
| Routing layers | signals on met1 to met4, met5 power only | routing passes | r53 |
| Static IR drop | 3% per rail, 5 mW per SRAM; the block's share 1% (plan) | 11.14 mV (0.62%) fed at the strap ends, own check; sign-off's `ir` with ideal met5 pins 0.044% | r53 |
| Scan | 8 balanced chains per domain | `core` 793 to 794 flops, `fab` 12 to 13; shift simulation through all 16 chains passes | r53 |
| DRC, LVS | no marker | pass (SRAMs as the kit's black boxes); the kit's density deck writes no marker on any layout, met1 at 20.1%; in 700 um windows no layer above 28.5% against the maximum of 60% (own checks) | r53 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 20 of 20 (1.2.4 and earlier: 19 of 20) | r53 |
| Notch pin order | documented for the lookup block | unchanged, own check passes | r53 |
| Hand-off views | GDS, LEF, timing model, netlist, constraints, cell-list script | `make clock-views`; read-back passes for every view at every corner, LEF routed in a top with no violation (own check); the netlist with supplies of every layout matches an extraction of its GDS (own check) | r53 |

| Other figure, release 1.2.7 | Value | Run |
|---|---|---|
| clock skew, `clk` at ss (1.1: 0.402 ns, 1.0: 0.401 ns; the tree's bound 0.2 ns) | 0.325 ns | r53 |
| power on the workload, typical (1.1: 117.71 mW) | 117.86 mW | r53 |
| cell area, wire length | 364,024 um2, 2.616 m | r53 |

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.2.7 | b81fb3f | All three layouts rebuilt from the netlist of constraints that give the SRAM clock pins a setup uncertainty beside their hold uncertainty, with new views; function as 1.2.6 | SIGNOFF PASS, own checks 51 of 51 (runs r53, r54, r55) |
| 1.2.6 | 10c0851 | Release 1.2's layout and views, unchanged, with RTL whose `ID` gives the engine count in the two-engine build, proved equal to the layout | SIGNOFF PASS, own checks 51 of 51 (runs r49, r50) |
| 1.2.5 | d146d98 | Release 1.2's layout and views, unchanged, with a bench run at a 20 MHz fabric clock that catches a surviving mutant, and an own check of metal density in 700 um windows | SIGNOFF PASS, own checks 49 of 49 (runs r46, r47) |
| 1.2.4 | dc3f5c7 | Release 1.2's layout and views, unchanged, with an own proof of the 15 compare points that sign-off's `rtl` check leaves to random cycles | SIGNOFF PASS, own checks 45 of 45 (runs r42, r43) |
| 1.2.3 | 2c7ebc8 | Release 1.2's layout and views, unchanged, with the netlist with supplies compared against the GDS on the views of every release | SIGNOFF PASS, own checks 41 of 41 (runs r39, r40) |
| 1.2.2 | 4503420 | Release 1.2's layout and views, unchanged, with an own check of metal density by the kit's density deck | SIGNOFF PASS, own checks 39 of 39 (runs r37, r38) |
| 1.2.1 | 2121d7c | Release 1.2's layout and views, unchanged, with an own check that compares the views' netlist with supplies against their GDS | SIGNOFF PASS, own checks 35 of 35 (runs r33, r34) |
| 1.2 | 717994c | Release 1.1's function with its clock tree balanced, as a third ECO round on its routed layout: flop spread 0.327 ns at ss, from 0.518 ns | SIGNOFF PASS, own checks 33 of 33 (runs r29, r30) |
| 1.1.2 | 713de38 | Release 1.1's layout, unchanged, with timing models whose clock-to-output tables the timer re-times, and a views read-back that also routes the LEF in a top | SIGNOFF PASS, own checks 23 of 23 (runs r26, r27) |
| 1.1.1 | c2e6bf2 | Release 1.1's layout and views, unchanged, with the views read-back that reads every corner after a miss and keeps its reports | SIGNOFF PASS (runs r22, r23) |
| 1.1 | 4d46957 | Microcode reload without a core reset, as an ECO on the routed layout of 1.0 | SIGNOFF PASS (runs r18, r19) |
| 1.0 | 283b9d0 | The block as first handed over | SIGNOFF PASS (runs r11, r12) |

To rebuild a release, clone the repository, check out its commit and run
`make signoff` with an empty build folder, then `make release`. From 1.2 on
that builds all three layouts (1.0, the ECO of 1.1 and the clock balance of
1.2), runs the sign-off command on each (`signoff/pec_cluster.toml`,
`signoff/pec_cluster_eco.toml` and `signoff/pec_cluster_clock.toml`) and the
project's own checks on all three, and `make release` judges the balanced
layout, 1.2's up to 1.2.6 and its rebuild from 1.2.7 on. At 1.1,
1.1.1 and 1.1.2 it builds the first two layouts and `make release` judges
1.1. At 283b9d0 it builds and signs off 1.0 alone, as in r11. The release
notes (`doc/releases.rst`) give each release's change, its runs and what it
closed.

At b81fb3f, `make signoff` from a clean checkout with an empty build folder
(run r53) rebuilt the three layouts from the netlist of the new constraints,
the same as run r52 byte for byte, and gave SIGNOFF PASS for each, with
`sdc`, `[frozen]` and the record check passing; all 51 own checks passed and
make ended with exit 0, in 120 minutes. The release run (r54) gave SIGNOFF
PASS. The commits after b81fb3f change only the documents and the run
records, `runs/signoff.csv` among them. A second release run (r55) against
the figures recorded in r52 also gave SIGNOFF PASS. The CI runs of b81fb3f
and of the declaration commit 48f33a3 (`.ci/run` in an empty environment)
passed 15 of 15 checks in 14 and 13 minutes.

## Closed

The release notes (`doc/releases.rst`) give each item in full.

- 1.2.7: the 20 SRAM clock pins carried a hold uncertainty alone, which
  took the place of the clock's setup uncertainty at every SRAM input
  (`pec_cluster:sdc:uncertainty/func` and `uncertainty/shift`, and the same
  two items of `pec_cluster-eco` and `pec_cluster-clock`). They now carry
  0.60 ns for setup and 0.162 ns for hold, and the three layouts were
  rebuilt from the new netlist.
- 1.2.6: `ID` bits 3:0 give the engine count in the two-engine build
  (0x50450112), which read 3 before; the three-engine value and the layout
  are unchanged. The interface specification no longer promises the reload
  outcome of a write right after the last disable above twice the `clk`
  frequency.
- 1.2.5: mutant 106 of the bridge, which survived every draw since 1.0, is
  caught by transfers at a 20 MHz `hclk`; metal density is checked in the
  kit's 700 um windows for the maximum, and the minimum's shortfall is
  measured.
- 1.2.4: the 15 compare points of each layout that sign-off's `rtl` check
  leaves undecided, bits 0 to 4 of the engines' `data_s4`, are proved
  against the RTL by an own check; sign-off's check itself still rests them
  on random cycles.
- 1.2.3: the views' netlist with supplies is compared with the GDS on the
  views of 1.0 and 1.1 too; the integration notes give release 1.2's
  figures.
- 1.2.2: metal density is checked on every layout, by the kit's density deck.
- 1.2.1: the views' netlist with supplies is compared with their GDS.
- 1.2: the clock skew between registers that exchange data, from 0.518 to
  0.327 ns of flop spread at ss.
- 1.1.2: the views read-back passes at ss, with re-timed clock-to-output
  tables, and routes the LEF in a top.
- 1.1.1: the views read-back reads every corner after a miss.
- 1.1: the microcode reload rule; the ECO flow; sign-off's `equiv` on engine
  2's count tree; the IR limit shared between the block and the top; the
  0.5 ns clock skew explained; every port's arcs compared at every corner;
  every report that the documents cite written by `make signoff`.

## Open

- The flop spread of 0.325 ns at ss is above the clock tree's 0.2 ns bound.
  In release 1.2.7's rebuilt balance the latest flop is engine 0's
  `data_s6[31]` and the earliest is the ingress skid read pointer on the
  free-running clock (own clock-spread report of r53). The causes found on
  release 1.2's layout, an inferred gate and its buffer slow by themselves
  and leaves made earlier by the resizing above them (plan, section Release
  1.2 clock balance), were not analysed again on the rebuilt layout. Four
  attempts have missed the bound, the fourth on the unreleased branch
  `clock-tap` (runs record r31). The spread stays open with 1.2.7's
  0.325 ns as its best signed-off figure.
- The worst setup slack, +0.686 ns, is below the rebuilt 1.0 layout's
  +1.204 ns. It lies on engine 2's count tree, renewed and placed among
  locked cells by the ECO of 1.1, with five `data_s4` endpoints between
  +0.686 and +0.994 ns in r53. On release 1.2's layout, letting the clock
  round resize the tree's cells reached +0.771 ns against +0.625 ns for 66
  moved cells and was not adopted (runs record r35, branch `setup-repair`).
- The SRAM clock pins carry 0.60 ns of setup uncertainty where `clk`, the
  only clock that reaches them, asks for 0.40 ns. Sign-off's SDC check holds
  an uncertainty on a pin to the limit of every clock, `hclk`'s 0.6 ns
  included (runs record r51), so the SRAM inputs give up 0.20 ns of setup
  slack that their clock does not need.
- With a driver on the clock ports, the timing models' arcs differed from
  the netlist by up to 5.7 ps at ss on release 1.1's views, and 18 early
  clock-to-output arcs read up to 5.2 ps optimistic for hold there (runs
  record r24). The model carries the clock net as a lumped pin capacitance,
  which gives the driver a slower edge than the net's RC network does. The
  read-back times the ports without drivers and passes on 1.2.7's views.
  These differences were not measured again on the views of 1.2 or 1.2.7.
- The router's own DRC marks each of the 109 notch pins as a short with the
  outside of the L, where the pin shape ends on the outline; sign-off's DRC
  marks none of them, and the finishing stage lists them apart without
  counting them (integration notes, section Routing over and around the
  block).
- The block carries no metal fill, and no 700 um window inside it reaches
  the kit's minimum density on any layer (met3 down to 1.8% on 1.2.7's
  layout, run r53). The fill over the block is left to the chip
  (integration notes, section Metal density). Windows that cross the
  outline and the front-end layers were not measured.
- Costs carried from the flow of 1.0, on the rebuilt layout of r53: 3,939
  slew and load buffers and 1,016 hold buffers, a thin hold margin of
  +0.072 ns on AHB write data (`ahb_wdata[21]`), typical-only SRAM views,
  and the surviving mutant 30 of the bridge, which runs records r04 and r44
  argue no run within the interface can show.

## Documents

- `doc/plan.rst`: the plan, with pipeline, memories, clocks and resets,
  scan, budgets, floorplan, clock tree and repair, power, the ECO and the
  clock balance.
- `doc/interface.rst`: ports, registers, the engine I/O window, latencies,
  the microcode reload and the outcome wherever requests meet.
- `doc/integration.rst`: the layout handed over (release 1.2.7) with its
  outline, supplies, clocks, budgets, resets, scan, notch pin order, routing
  rules, power and hand-off views, and the figures of earlier releases.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, the runs and the reference model.
- `doc/releases.rst`: the release notes, with each release's change, runs and
  what it closed.
- `runs/index.rst`: the run table and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Building

The project needs the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Magic, Netgen, Yosys with its `read_slang` front end and its ABC
(`yosys-abc`), Python 3, GNU make and patch, the installed sign-off command
`signoff`, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command. Cell-list test, bench with coverage and mutants of both releases, the two-engine bench on the patched and on release 1.1's sources, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the proof of its 15 `data_s4` points against the RTL, the early sign-off run, and the failing-input tests of the own checks it runs. Prints `N passed, N failed`. |
| `make synth` | Synthesis on the restricted cell list, with the banned-instance count |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, legal placement |
| `make gds` | Clock tree, routing, fill, final database and GDS of release 1.0 |
| `make eco-src`, `make eco-synth` | The patched sources and their synthesis |
| `make two-engine-id` | Reads `ID` in the two-engine build of the patched sources; `make test-two-engine-id` runs it on release 1.1's sources, where it must fail |
| `make eco-gds` | The two ECO rounds on the routed database of release 1.0's flow, GDS and picture |
| `make eco-except` | Writes the frozen check's list of removed cells from the ECO's swept cells |
| `make clock-gds` | The clock balance round on the ECO's routed database, GDS and picture |
| `make clock-except` | Writes the frozen check's list of moved cells from the clock round's report |
| `make clock-views-pg-lvs` | Compares the netlist with supplies of the balanced layout's views against an extraction of their GDS |
| `make rtl-points` | Proves the 15 `data_s4` points that sign-off's `rtl` check leaves undecided against the RTL, on release 1.0's layout; `make own-checks` runs it on all three with the settings `ECO_CHECK_SETTINGS` and `CLOCK_CHECK_SETTINGS` of the Makefile |
| `make density` | Runs the kit's density deck on a layout's GDS (`CHECKS_STAGE=final`, `eco` or `eco_clock`) |
| `make density-windows` | Measures each metal layer's density in 700 um windows inside the outline, on the same GDS, and fails above the kit's maximum |
| `make views`, `make eco-views`, `make clock-views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of each release |
| `make signoff` | Everything from a clean checkout to the three layouts and their views, the whole sign-off run of each and the project's own checks on all three |
| `make release` | The sign-off run of the balanced layout (release 1.2.7) with the release bars, on the same build |

RTL freeze was declared at commit 0f79e45. The later RTL changes stand in
`eco/` as patches that make applies in order to a copy of the sources, each
with its reason in its commit: `eco/reload.patch` (release 1.1) and
`eco/engine_count.patch` (release 1.2.6).
