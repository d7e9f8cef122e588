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

**Status: not signed off.** The open items are listed in `signoff/pending`
and below.

## Targets and results

Figures from the first whole sign-off run (runs record r05, commit f828d05)
unless the row says otherwise. Macro timing rests on the SRAMs' typical-only
Liberty with a 10% derate, so every figure on an SRAM path is an estimate.

| Target | Requirement | Result | Run | State |
|---|---|---|---|---|
| Banned cells | 0 in every netlist | 0 in synthesis, floorplan, grid, scan swap, global placement, stitching, placement, clock tree, routing and final | r05 | met |
| Core clock, setup | 75 MHz at ss 1.60 V 100 C, 5% OCV, 0.4 ns | +1.631 ns | r05 | met |
| Fabric clock, setup | 50 MHz, 0.6 ns | inside the same figure | r05 | met |
| Scan shift | 25 MHz | +8.932 ns | r05 | met |
| Hold | 50 ps, fast corner | +0.096 ns at ff_n40C_1v95 | r05 | met |
| Port budgets | ingress 6.0, egress 5.3, lookup 4.7, AHB 10 ns | sdc, constrained and clocks checks pass, port skew 0.186 ns | r05 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | 36 ports without a buffer in r05, buffered since | r05, r06 | see r06 |
| Starting utilization | 45% | 45.0% of the synthesized cells and macros over the L, 47.9% placed | r03 | met |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.044% on VPWR and VGND, fed at every met5 strap | r05 | met |
| Throughput | one header every 24 cycles | 21.71 cycles per header | r04 | met |
| Coverage | 90% of lines and branches | 100% and 100% | r04 | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r04 | met |
| DRC, LVS | no marker | 0 markers, LVS clean | r05 | met |
| Sign-off | SIGNOFF PASS | r05: FAIL on electrical (port buffers) and record (first run) | r05 | open, r06 running |

| Other figure | Value | Run |
|---|---|---|
| cells | 20,497 synthesized, 30,561 placed (no taps or fill), against the requirements' estimate of 36,000 | r01, r05 |
| outline | 3015.30 x 2261.50 um L, 5.592 mm2 | r03 |
| clock latency and skew, clk at ss | 4.38 ns, 0.43 ns | r05 |
| power on the workload | 115.5 mW (macros 84.2 mW) | r05 |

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
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make views` | The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

RTL freeze was declared at commit 0f79e45. Later RTL changes need a reason
from a report, a review or a failing test.
