# Gorse-PXB

Gorse-PXB is a PCIe-to-PCI-X reverse bridge for embedded and instrument controller boards. A host on a
32-bit, 50 MHz PCI-X bus reaches a PCIe Gen1 x1 device, whose physical and data link layers live in a
companion chip joined by an 8-bit double-data-rate link. The bridge is built in IHP SG13G2 as one flat
block of standard cells and twelve 512 x 64 SRAMs inside a 100-pad ring, with its core clock at
117.5 MHz. It is not signed off: the flow reaches a routed, filled GDS (runs r06 and r07), and sign-off
finds the misses listed under Status. The RTL is frozen at commit b8f5c14 (run record r06, section 5).

![Routed layout after the ECO, run r07](runs/route_r07.png)

The figures below come from the runs and commits named in the last column. Timing is at
slow_1p08V_125C with 5% derates and the specification's uncertainties.

| Target | Specification | Measured | Status | Run, commit |
|---|---|---|---|---|
| Core clock, placed with scan and clock gates | 117.5 MHz, WNS no worse than about -0.43 ns (5%) | WNS +0.542 ns, ideal clocks | met at placement | r05 (CI), 5894164 |
| Core clock after routing, every mode and corner | 117.5 MHz, setup and hold met | func setup -1.044 ns, hold -0.027 ns, shift setup -0.253 ns | open | r07, 90a6624 |
| PCI-X and link port budgets | the specification's limits | sdc and constrained pass; link transmit window -1.601 ns at slow; link receive port skew 1.38 ns against 0.6 | open | r07, 90a6624 |
| Cells | about 32,000 (`OUTSTANDING` 16 to 32) | 48,997 at `OUTSTANDING` 32, 42,038 at 16 (synthesized, ABC buffers, pads and banks not counted) | 31% over plan | r01, 3b85cf8; CI, 2149502 |
| Core utilization at the start | 52% | 52.0% at the floorplan, 58.1% placed | met | r01, r05 |
| Sustained DMA payload | at least 150 MB/s | 173.4 MB/s (`test=workload`) | met | bench, 525bf88 |
| Bench, mutants, coverage | all runs pass; 85% and 70% of mutants caught; 90% of lines and branches | 10 of 10 runs; 28 of 30 and 16 of 20 mutants caught (two survivors listed in `signoff/pending`); 97.7% lines, 96.2% branches | met, survivors open | r06, b8f5c14 |
| Scan | eight chains on PCI-X pads | 8 chains (6 core, 1 PCI-X, 1 link), shift simulation passes | met | r02, 2149502 |
| Routing, fill, GDS | routed, filled, no overflow | overflow 0, router violations 0, antennas 0, seal ring and fill | met | r07, 90a6624 |
| DRC, LVS, IR drop | clean, 1.6% per rail | DRC 59 markers (fill density, TopVia2 at the north VSS pads); LVS passes; drop VSS 0.525%, VDD 0.49% | DRC open | r06, b8f5c14 with 90a6624's flow |
| Die outline at 52% start | goal on `die_area_um2` | 4468.32 x 2090.34 um, 9,340,308 um2 (derivation in r06, section 5) | proposed | r06 |

## Status

Closed: the RTL (frozen at b8f5c14) with its bench, reference model, protocol models and mutants;
constraints for the func, shift and bist modes; the flow from synthesis through scan, clock trees,
global and detailed routing, the routed-database ECO, antenna repair, seal ring and fill to a GDS; the
own scan shift, four-state reset and top-layer checks on the final netlist and layout.

Open, each in `signoff/pending` with its figure: core setup (-1.044 ns at slow, bank BIST-mode and
`read_done` paths across the die), the link transmit window (-1.601 ns at slow) and receive port skew,
clock pin slew at typical, slew at 92 pins, two clock buffers over fanout 8, the bidirectional pads'
load against their tables, one spare tie net without parasitics, DRC (fill density and TopVia2 at the
north VSS pads; run r06), two surviving mutants, and a whole sign-off run with `--record` on the ECO
layout. The routing top-layer item is a fault of the sign-off command (it counts the bond pads' own
pins on TopMetal2); `scripts/check_top_layer.py` stands in for it and passes. The core tree is too deep
(about 3.5 ns of insertion) and needs its redesign. The cell count is 31% over the plan.

## Use

The tools are the ones of the machine: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, rumur for the protocol models, and the
sign-off command `signoff`, which the project needs for every check it signs off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench and mutants through `signoff`, the flow through placement with its design checks and bad-input cases, the four-state reset check and the early sign-off |
| `make bench`, `make mutants` | the testbench runs and the mutants through `signoff` |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make flow-cts`, `make flow-groute` | the clock trees and global route |
| `make layout` | every stage to the filled GDS `build/flow/final.gds` (route, extraction, ECO, final, GDS) |
| `make signoff` | the layout, then the whole `signoff run` and the own checks (`make own-checks`: scan shift, BIST and four-state simulations of the final netlist, and the layout checks) |
| `make xcheck` | the Icarus four-state check of the synthesized netlist |
| `make model` | the two protocol models (outside CI) |

`scripts/scan_shift.sh NETLIST CHAINS` shifts a pattern through every chain of a stitched netlist.

## Documents

The specification is `doc/spec.rst`, the interface `doc/interface.rst`, the design-review table
`doc/design_review.rst`, the protocol models `doc/protocol_models.rst`, the pad list `doc/pads.rst` and
the integration notes `doc/integration.rst`. Run records are in `runs/`.
