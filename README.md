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

**Status: signed off.** The whole sign-off run r07 at commit a23435c gave
SIGNOFF PASS. 29 checks passed, and frozen, rebuilt, levels, faults and record had
nothing to judge. `make signoff` from a clean checkout (run r08) rebuilt the
same layout and passed again, with the record check held to
`runs/signoff.csv`, and the project's own checks passed. `signoff/pending`
keeps one project row on the locked limits, described below.

## Targets and results

Figures from run r07 (commit a23435c) unless the row says otherwise. Macro
timing rests on the SRAMs' typical-only Liberty with a 10% derate, so every
figure on an SRAM path is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Banned cells | 0 in every netlist | 0 in synthesis, floorplan, grid, scan swap, global placement, stitching, placement, clock tree, routing and final | r07 |
| Core clock, setup | 75 MHz at ss 1.60 V 100 C, 5% OCV, 0.4 ns | +1.544 ns | r07 |
| Fabric clock, setup | 50 MHz, 0.6 ns | within the same figure | r07 |
| Scan shift | 25 MHz | +8.700 ns | r07 |
| Hold | 50 ps, fast corner | +0.079 ns at ff_n40C_1v95 | r07 |
| Port budgets | ingress 6.0, egress 5.3, lookup 4.7, AHB 10 ns | sdc, constrained and clocks pass; port skew 0.183 ns | r07 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | 19 of 19 electrical items pass | r07 |
| Starting utilization | 45% | 45.0% of the synthesized cells and macros over the L; 47.9% placed | r03 |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.044% on VPWR and VGND, fed at every met5 strap (the block's share) | r07 |
| Throughput | one header every 24 cycles | 21.71 cycles per header | r07 |
| Coverage | 90% of lines and branches | 100% and 100% | r07 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r07 |
| DRC, LVS | no marker | 0 markers, LVS clean | r07 |
| Scan | 8 balanced chains per domain | 8 of 793 to 794 flops on clk, 8 of 12 to 13 on hclk; shift simulation passes | own check |
| Notch pin order | documented | read back from the routed DEF into `doc/integration.rst` | own check |

| Other figure | Value | Run |
|---|---|---|
| cells | 20,497 synthesized, 30,725 placed (no taps or fill), against the requirements' estimate of 36,000 | r01, r07 |
| outline | 3015.30 x 2261.50 um L, 5.592 mm2 | r03 |
| clock latency and skew, clk at ss | 4.33 ns, 0.42 ns | r07 |
| power on the workload, typical | 115.4 mW, of which the macros 84.2 mW | r07 |

The project's own checks (`make own-checks`) cover what the command does not
measure: the floorplan and scan targets, a scan shift simulation through all
16 chains, a four-state simulation in which no control output is unknown
after reset, the notch pin order, clock skew and insertion per clock, and the
banned-cell count of every stage's netlist. Each was seen to fail on a bad
input.

## Open points

- Hold margin at the fast corner is thin (+0.079 ns).
- The IR figure feeds the grid at every met5 strap and leaves the chip grid's
  own drop out.
- The LEF abstract's OVERLAP rectangles need a technology LEF that defines an
  OVERLAP layer, which the kit's does not.
- Two mutants survive, both shown to change nothing at the ports under the
  specified minimum reset length (runs record r04).
- The ECO stage (`make eco`) is scripted and was tried, but the final layout
  needed none, so sign-off reads the finishing stage's database.

## Documents

- `doc/plan.rst`: the plan, with pipeline, memories, clocks and resets,
  scan, budgets and floorplan.
- `doc/interface.rst`: ports, registers, the engine I/O window, latencies and
  the outcome wherever requests meet.
- `doc/integration.rst`: resets shared with the neighbours and the notch pin
  order for the lookup block.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench, the runs and the reference model.
- `runs/index.rst`: the run table and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which step each runs.

## Building

The project needs the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD, KLayout with its Python module, Verilator,
Python 3, GNU make, the installed sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command. Cell-list test, bench with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run, and the equivalence check's own failing-input test. Prints `N passed, N failed`. |
| `make synth` | Synthesis on the restricted cell list, with the banned-instance count |
| `make place` | Floorplan, power grid, scan swap, global placement, scan stitching, legal placement |
| `make gds` | Clock tree, routing, fill, final database and GDS |
| `make eco` | The scripted ECO stage on the routed database |
| `make own-checks` | The project's own checks listed above |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

RTL freeze was declared at commit 0f79e45. Later RTL changes need a reason
from a report, a review or a failing test.
