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

![Routed layout](doc/layout_routed.png)

**Release 1.0, commit 283b9d0.** `make signoff` from a clean checkout of
that commit with an empty build folder (run r11) rebuilt the layout from
synthesis and gave SIGNOFF PASS, with the record check held to
`runs/signoff.csv` and every one of the project's own checks passing. The
release run on the same build (`make release`, run r12) passed the release
bars, and the hand-off views were read back (run r10). Later commits change
only documents and run records. The CI run of the same commit (`.ci/run`,
calling `make ci`) passed 10 of 10 checks in 11 minutes. `signoff/pending`
is empty.

## Targets and results

Every figure is from run r11 at commit 283b9d0, sign-off's report unless the
row names an own check. The picture above is the flow's `final.png` of the
same layout (run r09, which gave the same layout). Macro timing rests on the
SRAMs' typical-only Liberty with a 10% derate, so every figure on an SRAM
path is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Banned cells | 0 in every netlist | 0 in synthesis and in every stage's netlist from the floorplan to the final DEF (12 netlists) | r11 |
| Function | three RV32I+Zbb engines over eight threads, crossbar, memories, lookup, AHB-Lite | bench 15 of 15 items, gate-level simulation 22 of 22, equivalence 6 of 6 | r11 |
| Throughput | one header every 24 cycles | 21.71 cycles per header | r11 |
| Core clock, setup | 75 MHz at ss 1.60 V 100 C, 5% OCV, 0.4 ns | `clk` +1.447 ns in `func` (sign-off worst +1.448 ns) | r11, timing figures |
| Fabric clock, setup | 50 MHz, 0.6 ns | `hclk` +4.646 ns in `func` | r11, timing figures |
| Scan shift | 25 MHz | `clk` +11.769 ns, `hclk` +8.921 ns in `shift` (sign-off worst +8.923 ns) | r11, timing figures |
| Hold | 50 ps, fast corner | `clk` +0.103 ns, `hclk` +0.090 ns at ff_n40C_1v95, in both modes | r11, timing figures |
| Hold into SRAMs | 0.112 ns margin for the typical-only view (plan) | +0.156 ns beyond the 0.162 ns check | r11, timing figures |
| Crossing bound | 13 ns between the clocks | +8.921 ns | r11, timing figures |
| Port budgets | ingress 6.0, egress 5.3, lookup 4.7, AHB 10 ns | sdc, constrained and clocks pass; port skew 0.152 ns on `clk`, 0.117 ns on `hclk` | r11 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | 19 of 19 electrical items | r11 |
| Outline | 4:3 L, notch 40% by 45% at the northeast, at most 6,819,200 um2 | 3015.30 x 2261.50 um, notch 1206.12 x 1017.675 um, 6,819,100 um2 | r11 |
| Starting utilization | 45% | 45.0% of the synthesized cells and macros over the L at RTL freeze; 48.4% routed with taps | r03, r09 |
| Cells | about 36,000, an estimate | 20,812 synthesized, 27,715 placed without taps, fill and macros | r11 |
| Routing layers | signals on met1 to met4, met5 power only | 0 nets above met4, 0 signal wires on met5 | r11 |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.044% (0.79 mV) on VPWR and VGND, fed at every met5 strap, the block's share | r11 |
| Scan | 8 balanced chains per domain, clock gating | 8 of 793 to 794 flops on `clk`, 8 of 12 to 13 on `hclk`; shift simulation through all 16 chains passes | r11, own check |
| DRC, LVS | no marker | 0 markers, LVS clean (SRAMs as the kit's black boxes) | r11 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 caught | r11 |
| Notch pin order | documented for the lookup block | table in `doc/integration.rst`, read back from the routed DEF | r11, own check |
| Hand-off views | GDS, LEF, timing model, netlist, constraints, cell-list script | `make views`; read back with the kit's files, slack equal to sign-off's | r10 |

| Other figure | Value | Run |
|---|---|---|
| clock arrival at the registers, `clk` at ss / tt / ff | 4.163 / 2.284 / 1.516 ns | r11 |
| clock skew and slew | 0.506 ns at ss, 135 ps at typical | r11 |
| power on the workload, typical | 116.4 mW, of which the macros 84.1 mW | r11 |
| cell area, wire length | 357,286 um2, 2.585 m | r11 |

The project's own checks (`make own-checks`) cover what the command does not
measure: the floorplan and scan targets, a scan shift simulation through all
16 chains, a four-state simulation in which no control output is unknown
after reset, the notch pin order, clock arrival per clock, the slack of each
clock per mode and corner, the read-back of the hand-off views, and the
banned-cell count of every stage's netlist. Each was seen to fail on a bad
input.

## Closed and open

Closed in this release:

- Zero banned instances on the stricter reading of the yield rules, which
  also removes the six full adders (run r09).
- Sign-off in both modes at every corner, from a clean checkout (r11), and the
  release bars (r12).
- Hand-off views, read back as integration will read them (r10), and the
  integration notes in `doc/integration.rst`.

Open points and known costs:

- 3,977 cells of slew and load repair and 1,097 hold buffers, 660 of those on
  scan paths. They follow from the frozen outline, whose macros at the edges
  leave millimetre nets, and from stitching by location (run r09).
- Hold margin at the fast corner is thin: +0.090 ns on AHB write data, whose
  minimum input delay is 0 ns.
- The IR figure feeds the grid at every met5 strap and leaves the chip grid's
  own drop out.
- Every SRAM path rests on typical-only views, with a 10% derate and an
  added hold margin. DRC and LVS take the SRAMs as black boxes, and density
  was not checked.
- No top was placed or routed with the LEF, and the LVS netlist was not run
  through LVS. The timing models were compared with the netlist at 13 ports
  in functional mode.
- Two mutants survive, both shown to change nothing at the ports under the
  specified minimum reset length (runs record r04).
- The ECO stage (`make eco`) is scripted and was tried, but the final layout
  needed none, so sign-off reads the finishing stage's database.

## Documents

- `doc/plan.rst`: the plan, with pipeline, memories, clocks and resets,
  scan, budgets, floorplan, clock tree and repair.
- `doc/interface.rst`: ports, registers, the engine I/O window, latencies and
  the outcome wherever requests meet.
- `doc/integration.rst`: outline, supplies, clocks, budgets, resets, scan,
  the notch pin order, routing rules, power and the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, the runs and the reference model.
- `runs/index.rst`: the run table and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Building

The project needs the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Python 3, GNU make, the installed sign-off command `signoff`, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command. Cell-list test, bench with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run, and the equivalence check's own failing-input test. Prints `N passed, N failed`. |
| `make synth` | Synthesis on the restricted cell list, with the banned-instance count |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, legal placement |
| `make gds` | Clock tree, routing, fill, final database and GDS |
| `make eco` | The scripted ECO stage on the routed database |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | Everything from a clean checkout to GDS and views, the whole sign-off run and the project's own checks |
| `make release` | The sign-off run with the release bars, on the same build |

RTL freeze was declared at commit 0f79e45. Later RTL changes need a reason
from a report, a review or a failing test.
