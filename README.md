# Gorse-PXB

Gorse-PXB is a PCIe-to-PCI-X reverse bridge for embedded and instrument controller boards. A host on a
32-bit, 50 MHz PCI-X bus reaches a PCIe Gen1 x1 device, whose physical and data link layers live in a
companion chip joined by an 8-bit double-data-rate link. The bridge is built in IHP SG13G2 as one flat
block of standard cells and twelve 512 x 64 SRAMs inside a 100-pad ring, with its core clock at
117.5 MHz. The RTL is frozen at commit b8f5c14, with one later change from a report (per-collar BIST
stages, commit 5d028d4).

**The design is not signed off.** The last whole sign-off of a complete layout, run r19 at commit ab2ba2e,
ended in SIGNOFF OPEN: 25 checks passed, DRC and LVS clean, and every failing item (the link transmit
window, one gated clock's pin slew, the bidirectional pads' load and the command's top-layer count) is on
the pending list. The first run from an empty build folder, r22 at commit 2e59afd, failed sign-off's
parasitics check on one spare tie net that the router left in two parts (run r22's record, section 2).
The flow at the head of this repository (run r23) routes such nets again and moves clock gates to their
registers; its partial sign-off passed parasitics and cut the clock
skew, and failed the link port-skew item (run r22's record, section 3). The own clock skew check
fails on r19. Every miss is listed under Status.

![Routed layout of run r19](runs/route_r19.png)

## Targets

The table gives each target of the requirements with the figure measured on the final layout of run
r19 (sign-off at commit ab2ba2e, flow of commit 693b0f7) unless another run is named. Timing is sign-off's, with extracted
parasitics, 5% derates and the specification's uncertainties; setup at slow_1p08V_125C, hold at
fast_1p32V_m40C unless marked.

| Target | Specification | Measured | Status | Run, commit |
|---|---|---|---|---|
| Core clock, setup at slow | 117.5 MHz (8.51 ns), 5% OCV, 0.25 ns uncertainty | met in every mode; worst +0.094 ns on the FIFO word path from `u_fifo_c2p_rd` to `u_pcix_if.ad_out[24]` under its 8 ns bound | met | r19, ab2ba2e |
| Hold at fast and slow, every mode | 50 ps uncertainty | met at every mode and corner; worst +0.023 ns at fast (`pcix_par` output hold, func and bist), registers +0.132 ns | met | r19, ab2ba2e |
| PCI-X port budgets | inputs valid 9 ns after the clock, 2 ns hold; outputs 12 ns into 10 pF | met at every corner and mode | met | r19, ab2ba2e |
| Link receive window | ±2.5 ns around each forwarded edge | met; receive registers within 0.6 ns of each other (0.37 ns at slow, 0.42 ns at fast) | met | r19, ab2ba2e |
| Link transmit window | data within ±1.5 ns of `lnk_tx_clk`, 0.6 ns uncertainty | -0.123 ns at slow on 7 pads; clock and data matched cell for cell, the rest is 5% derate on the 10 pF pads (runs/r15_frozen_outline.rst, section 5) | open | r19, ab2ba2e |
| Clock trees | specification 7.4: insertion 3.6 ns at slow, skew 0.5 ns, slew 150 ps at typical, port groups within 0.6 ns | `core_clk` register skew 0.834 ns at slow and 0.537 ns at typical (own check), `lnk_rx_clk` 1.445 ns at slow; banks early by design; port groups within 0.42 ns; clock pin slew 262 ps at typical on 51 pins of one gated clock | open | r19, ab2ba2e |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met, bank input pins included; the bidirectional pads see 10.39 pF against their 10 pF tables | open | r19, ab2ba2e |
| Modes | func, scan shift at 25 MHz, memory BIST | all three timed at every corner; shift and BIST setup as func | see above | r19, ab2ba2e |
| Scan | full scan, eight chains on PCI-X pads under test mode | 8 chains (6 x 1,729, 2,202, 493 cells); zero-delay shift passes (5,059 bits); SDF shift and capture at slow and fast pass (5,058 and 12,556 bits) with no timing-check message | met | r19, ab2ba2e |
| Memory BIST | March C- over twelve banks from the configuration register | passes on the final netlist in 41.8 us (zero delay); with SDF at slow and fast 43.8 and 43.9 us, no timing-check message, and a forced fault is reported for its bank alone | met | r19, ab2ba2e |
| Starting core utilization | 52% | 52.2% at the floorplan, 63.3% final | met | r19, ab2ba2e |
| Die outline | at most 9,341,000 um2 (goal) | 4468.32 x 2090.34 um, 9,340,308 um2 | met | r19, ab2ba2e |
| Layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | signals on Metal1 to Metal5 (`scripts/check_top_layer.py`; sign-off's item counts the bond pads' pins, a `tool:` row) | met by own check | r19, ab2ba2e |
| Static IR drop | 2% per rail at 1.25 times the workload's power | VDD 0.49%, VSS 0.42% at the workload's power, against 1.6% there (2% at 1.25 times) | met | r19, ab2ba2e |
| Current density | under 70% of the technology LEF's limit | 28.2% of the LEF limit at worst (Metal1) | met | r19, ab2ba2e |
| Spare cells | groups of gates and scan flops within 150 um of every instance | 134 groups, every instance within 134.6 um of one | met | r19, ab2ba2e |
| Decaps | one in every row gap that holds one | 24,747 of 24,747 row gaps wide enough hold one | met | r19, ab2ba2e |
| Fill | in the GDS; timing and IR closed on its extraction | sign-off's extraction does not see fill; the sizing stage holds a 0.35 ns setup margin for it, which the worst FIFO word path (+0.094 ns) does not reach against its measured 0.12 ns (specification 8.5) | open on one path | r17, r19 |
| DRC | clean, density and antennas included, no waiver | clean (863 rules and density); the kit's recommended Pad.fR rule marks every bond pad where it meets its I/O cell, inside cells that sign-off reads as black boxes | met | r19, ab2ba2e |
| LVS | clean, no waiver | clean (25 of 25 items; the banks, bond pads and I/O fillers are black boxes) | met | r19, ab2ba2e |
| Power | measured on the sustained workload | 178.5 mW at typical on the sustained workload (136.4 mW in the pads) | recorded | r19, ab2ba2e |
| Cells | about 32,000 (`OUTSTANDING` 16 to 32) | 50,419 synthesized cells with ABC's buffers, 41,702 placed logic cells and flops at `OUTSTANDING` 16 (`make cell-count`); sign-off's size limit of 1.5 times the plan is met | over the plan | r17; c465d8a |
| Sustained DMA payload | at least 150 MB/s | 173.4 MB/s (`test=workload`) | met | r19, ab2ba2e |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants caught; 90% of lines and branches | 10 of 10 runs; 29 of 30 and 19 of 20 mutants caught (two survivors in `signoff/pending`); 98.1% of lines, 97.0% of branches | met, survivors open | r19, ab2ba2e |
| Netlist simulations | bench on the final netlist; four-state reset check | bench passes on the synthesized and final netlists (20 of 20); four-state reset check passes (352 samples) | met | r19, ab2ba2e |

## Status

Closed: the RTL with its bench, reference model, protocol models, mutants and coverage; constraints
for the func, shift and bist modes; the flow from synthesis through scan, the placed clock trunk, global
and detailed routing, the routed-database ECO and two sizing stages on corner-scaled extractions,
antenna repair, decaps, seal ring and fill to a GDS on the frozen outline; the hand-off views
(`make handoff`) with the timed scan and BIST simulations of the final netlist, and the generated pad
list. Setup and hold in every mode, the PCI-X and link receive budgets, antennas, crossings,
equivalence, power, placement and the die goal pass sign-off in r19 and r22; parasitics passed in r19
and failed in r22 on one net.

Open, each in `signoff/pending` with its figure and cause:

- The link transmit window, -0.123 ns at slow on 7 pads: clock and data are matched cell for cell, and
  5% derates on the 10 pF pads and on the shared receive-clock path take about 0.67 ns of the 0.9 ns
  budget, so the rest is a question of the specification's budget.
- Clock pin slew at typical, 262 ps on 51 registers of one gated clock in `u_pcix_rx`, which stand on
  both sides of Row M, 500 um from their tree buffer.
- The bidirectional pads' 10.39 pF against their 10 pF tables (a limit of the kit's characterization).
- The own clock check: `core_clk` register skew 0.834 ns at slow and 0.537 ns at typical over the
  specification's 0.5 ns, and the link domain's 1.445 ns between the receive registers at the pads and the
  rest of the domain. Two attempts on the gated clock's slew at the tree stage (runs r20, r21) were not
  kept (runs/r19_sizing.rst, sections 7 and 8); a third, run r23, brought the skew to 0.717 ns (core) and
  0.543 ns (link) at slow and the slew to 204 ps on 32 pins, and broke the link port-skew item.
- The fill's load on one path: the worst FIFO word path keeps +0.094 ns against the 0.12 ns that
  grounded fill costs such paths (specification, section 8.5).
- Parasitics in r22: `spare_115_low2` extracted in two parts. The final stage now routes such nets
  again; r23's partial sign-off passed parasitics, and no whole sign-off has run with it.
- r22's timed BIST simulation at slow: one setup message at the second stage of
  `u_fifo_lnk_rx.u_write_peer` during the reset sequence (cause not read); scan and fast runs passed.
- Two surviving mutants that no legal stimulus can show (listed in `signoff/pending` with the reason).
- The routing top-layer item is a fault of the sign-off command, which counts the bond pads' own pins
  on TopMetal2 (`tool:` row, retried with signoff 1.6d on r17's and r19's layouts, and the same in
  r22); `scripts/check_top_layer.py` stands in for it and passes.

The whole sign-off of r19 ran in a clean clone at commit ab2ba2e whose build folder held r19's stages.
Run r22 then ran `make signoff` from an empty build folder at commit 2e59afd (runs/r22_clock_gates.rst):
its layout differs from r19's in detail, and sign-off failed its parasitics check on `spare_115_low2`,
whose extraction fell into two parts although LVS found the wire whole. The final stage now routes each
such net again; this was tried on r22's databases and in r23, not yet in a whole run. Run r23 (the flow at the head
of this repository: clock gates moved to their registers and split where these lie over 500 um apart, and
the link tree built by edge) went through the whole flow and a partial sign-off: parasitics passed with
the split net routed again, `core_clk` skew fell to 0.717 ns at slow (0.443 ns at typical) and the link
domain's to 0.543 ns, clock pin slew to 204 ps on 32 pins, but sign-off's link port-skew item, which r19
and r22 passed, failed at 0.90 ns against 0.6, since the rising half of the link tree now runs later than
the port registers. r23 is not the layout of record, and its DRC, LVS, IR and power were not run.
A stricter copy of the kit's antenna deck, which counts out
drivers that only a higher metal joins, marked one net of r19's GDS (a hold buffer's input at a
cumulative ratio of 202.1 against 200); sign-off and the kit's own deck pass it. The cell
count is 31% over the plan of about 32,000. Possible defects found by reading the interface
documents and not yet tested or changed in the RTL: tag generation can repeat across reset sequences, a
short `pcix_rst_n` or `lnk_rst_n` pulse can let an old read through, clearing `LINK_DISABLE` during BIST
corrupts the device's posted writes, a host split completion of the wrong length is not detected, and a
read while the link is held down reports the wrong message index.

## Use

The tools are the ones of the machine: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, rumur for the protocol models, and the
sign-off command `signoff`, which the project needs for every check that it signs off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement with its design checks and bad-input cases, the four-state reset check and the early sign-off |
| `make bench`, `make mutants`, `make coverage` | the testbench runs, the mutants and coverage through `signoff` |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make flow-cts`, `make flow-groute` | the clock trees and global route |
| `make layout` | every stage to the filled GDS `build/flow/final.gds` (route, extraction, ECO, two sizing passes, final, GDS) |
| `make signoff` | the layout, then the whole `signoff run` with `--record` and the own checks (`make own-checks`: scan shift, BIST and four-state simulations of the final netlist, and the layout checks) |
| `make layout-cases` | the layout checks' bad inputs, each of which must fail its check |
| `make xcheck` | the Icarus four-state check of the synthesized netlist |
| `make cell-count` | cells by unit and kind of the placed database |
| `make model` | the two protocol models (outside CI) |

A whole `make signoff` from an empty build folder takes about four hours at eight threads: the flow
about 100 minutes with the ECO and both sizing passes, the sign-off command about two hours, most of it
in DRC.

## Documents

The specification is `doc/spec.rst`, the interface `doc/interface.rst`, the design-review tables
`doc/design_review.rst`, the protocol models `doc/protocol_models.rst`, the pad list `doc/pads.rst` and
the integration notes `doc/integration.rst`. Run records are in `runs/`, with their table in
`runs/runs.rst`.
