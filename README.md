# Gorse-PXB

Gorse-PXB is a PCIe-to-PCI-X reverse bridge for embedded and instrument controller boards. A host on a
32-bit, 50 MHz PCI-X bus reaches a PCIe Gen1 x1 device, whose physical and data link layers live in a
companion chip joined by an 8-bit double-data-rate link. The bridge is built in IHP SG13G2 as one flat
block of standard cells and twelve 512 x 64 SRAMs inside a 100-pad ring, with its core clock at
117.5 MHz. The RTL is frozen at commit b8f5c14, with one later change from a report (per-collar BIST
stages, commit 5d028d4).

**Run r26 (commit 84e739d, empty build, runs/r26_release.rst) ended after this text was drafted:** its
sign-off verdict line is SIGNOFF FAIL on one item only, a pending row for clocks under which nothing fails
any more (clock pin slew 115.75 ps at typical, 0 of 13,070 pins over 150 ps), and that row is removed at
the commit that adds this paragraph; no whole sign-off has run since. Open in r26: the transmit window
(-0.098 ns at slow on 6 pads, typical met), the bidirectional pads' load and the top-layer `tool:` item.
DRC (extra rule decks left out, as at a release), LVS, IR (VDD 0.50%, VSS 0.42%), power (179.3 mW),
core setup (+0.363 ns), hold (+0.094 ns) and the `pcix_par` output hold (worst output hold +0.167 ns)
pass. Own layout check: core skew 0.521 ns and link skew 0.561 ns at slow against 0.5 (fail),
utilization 0.522/0.633, spares 138.8 um, decaps, current density 33.4% (pass). The figures below are
still r24's unless named. runs/signoff.csv is r26's record.

**The design is not signed off.** The layout of record is run r24: `make signoff` from an empty build
folder in a clean clone of commit a97ffea (runs/r24_release.rst). Of its sign-off checks, every one that
had ended when this was committed passed, or failed only on items of the pending list: the link
transmit window (-0.138 ns at slow), one PCI-X output hold (`pcix_par`, -0.020 ns at fast), clock pin
slew at typical (191 ps on 27 pins), the bidirectional pads' load and the command's top-layer count.
Parasitics, LVS, IR, power and the link port registers pass. DRC had not ended, so the run has no
verdict line and no `runs/signoff.csv` record (the file holds r22's), and the own zero-delay simulations
that follow the command had not run. Release 1.0 has not been made: the
`pcix_par` hold miss is new in r24. Run r26 (runs/r26_release.rst), the whole flow and sign-off from
an empty build folder with the `pcix_par` fix (`flow/port_hold.tcl`) and run r25's clock tree changes,
stopped twice after routing (an antenna diode without a site in the ECO, and the cells that this left
`FIRM` in the sizing stage); both are fixed in the flow, and r26 was in its sizing stages, going on from
the ECO's database, when this was committed. Every miss is listed under Status.

![Routed layout of run r24](runs/route_r24.png)

## Targets

The table gives each target of the requirements with the figure measured on the final layout of run
r24 (flow and sign-off at commit a97ffea, from an empty build folder) unless another run is named.
Timing is sign-off's, with extracted parasitics, 5% derates and the specification's uncertainties; setup
at slow_1p08V_125C, hold at fast_1p32V_m40C unless marked.

| Target | Specification | Measured | Status | Run, commit |
|---|---|---|---|---|
| Core clock, setup at slow | 117.5 MHz (8.51 ns), 5% OCV, 0.25 ns uncertainty | met in every mode; worst +0.365 ns on the FIFO word path from `u_fifo_c2p_rd` to `u_pcix_if.ad_out[10]` under its 8 ns bound | met | r24, a97ffea |
| Hold at fast and slow, every mode | 50 ps uncertainty | registers met at every mode and corner (worst +0.082 ns at fast, into bank hsc0); output `pcix_par` -0.020 ns at fast (func, bist) | open | r24, a97ffea |
| PCI-X port budgets | inputs valid 9 ns after the clock, 2 ns hold; outputs 12 ns into 10 pF | setup met at every corner; output hold missed on `pcix_par` by 0.020 ns at fast, the next output +0.051 ns | open | r24, a97ffea |
| Link receive window | ±2.5 ns around each forwarded edge | met; receive registers within 0.6 ns of the link domain's mean (sign-off), 2.60 to 2.80 ns at slow against a domain spread of 2.44 to 3.00 ns (own check) | met | r24, a97ffea |
| Link transmit window | data within ±1.5 ns of `lnk_tx_clk`, 0.6 ns uncertainty | -0.138 ns at slow on 7 pads and -0.001 ns at typical on one; clock and data matched cell for cell, the rest is 5% derate on the 10 pF pads (runs/r15_frozen_outline.rst, section 5) | open | r24, a97ffea |
| Clock trees | specification 7.4: insertion 3.6 ns at slow, skew 0.5 ns, slew 150 ps at typical, port groups within 0.6 ns | `core_clk` insertion 3.381 ns at slow, register skew 0.766 ns at slow, 0.480 ns at typical and 0.319 ns at fast; `lnk_rx_clk` skew 0.567 ns at slow (own check); port groups within 0.38 ns; bank offset 0.13 to 0.29 ns; banks early by design; clock pin slew 191 ps at typical on 27 pins | open | r24, a97ffea |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met, bank input pins included; the bidirectional pads see 10.39 pF against their 10 pF tables | open | r24, a97ffea |
| Modes | func, scan shift at 25 MHz, memory BIST | all three timed at every corner; shift setup +0.365 ns, shift hold +0.082 ns | see above | r24, a97ffea |
| Scan | full scan, eight chains on PCI-X pads under test mode | 8 chains (6 x 1,729, 2,202, 494 cells); SDF shift and capture at slow and fast pass (5,058 flush and 12,556 captured bits) with no timing-check message; the zero-delay shift check of r24 runs after the sign-off command and had not run at this commit | met | r24, a97ffea |
| Memory BIST | March C- over twelve banks from the configuration register | with SDF at fast 43.9 us, no timing-check message, and a forced fault reported for its bank alone; at slow the result is right (43.8 us) but five setup messages at link registers when `LINK_DISABLE` asserts the link reset fail the run; the zero-delay run of r24 had not run at this commit | open at slow | r24, a97ffea |
| Starting core utilization | 52% | 52.2% at the floorplan, 63.2% final | met | r24, a97ffea |
| Die outline | at most 9,341,000 um2 (goal) | 4468.32 x 2090.34 um, 9,340,308 um2 | met | r24, a97ffea |
| Layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | signals on Metal1 to Metal5 (`scripts/check_top_layer.py`: 63,187 routed signal nets) (sign-off's item counts the bond pads' pins, a `tool:` row) | met by own check | r24, a97ffea |
| Static IR drop | 2% per rail at 1.25 times the workload's power | VDD 0.48%, VSS 0.42% at the workload's power, against 1.6% there (2% at 1.25 times) | met | r24, a97ffea |
| Current density | under 70% of the technology LEF's limit | 35.5% of the LEF limit at worst (Metal1) | met | r24, a97ffea |
| Spare cells | groups of gates and scan flops within 150 um of every instance | 134 groups, every instance within 133.0 um of one | met | r24, a97ffea |
| Decaps | one in every row gap that holds one | 24,447 of 24,447 row gaps wide enough hold one | met | r24, a97ffea |
| Fill | in the GDS; timing and IR closed on its extraction | sign-off's extraction does not see fill; the sizing stage holds a 0.35 ns setup margin for it, and the worst FIFO word path keeps +0.365 ns against the 0.12 ns that grounded fill costs such paths (specification 8.5) | met by margin | r24, a97ffea |
| DRC | clean, density and antennas included, no waiver | not ended at this commit: of the command's DRC decks, density, front, wells and five of six extra decks had ended with no marker, the back deck with 1,484 markers of the kit's recommended Pad.fR rule at the bond pads (as in r19, whose DRC passed), and the last extra deck was still running after 2 h 48 min | not yet known | r24, a97ffea |
| LVS | clean, no waiver | clean (25 of 25 items; the banks, bond pads and I/O fillers are black boxes) | met | r24, a97ffea |
| Power | measured on the sustained workload | 179.3 mW at typical on the sustained workload (136.3 mW in the pads), summed from sign-off's per-instance figures | recorded | r24, a97ffea |
| Cells | about 32,000 (`OUTSTANDING` 16 to 32) | 50,419 synthesized cells with ABC's buffers, 41,702 placed logic cells and flops at `OUTSTANDING` 16 (`make cell-count`); sign-off's size limit of 1.5 times the plan is met | over the plan | r17; c465d8a |
| Sustained DMA payload | at least 150 MB/s | 173.4 MB/s (`test=workload`) | met | r24, a97ffea |
| Bench, mutants, coverage | every run passes; 85% and 70% of mutants caught; 90% of lines and branches | 15 of 15 bench items; 93.3% and 95.0% of mutants caught (two survivors noted by sign-off and listed in `signoff/pending`); 98.0% of lines, 96.6% of branches | met | r24, a97ffea |
| Netlist simulations | bench on the final netlist; four-state reset check | bench passes on the synthesized and final netlists (20 of 20); r24's four-state reset check had not run at this commit | met | r24, a97ffea |

## Status

Closed: the RTL with its bench, reference model, protocol models, mutants and coverage; constraints
for the func, shift and bist modes; the flow from synthesis through scan, the placed clock trunk with
clock gates at their registers, global and detailed routing, the routed-database ECO and two sizing
stages on corner-scaled extractions, antenna repair, decaps, seal ring and fill to a GDS on the frozen
outline; the hand-off views (`make handoff`, 16 views, LEF and three Liberty models loaded back) with the
timed scan and BIST simulations of the final netlist, and the generated pad list. In r24, from an empty
build folder, core setup in every mode, register hold, the PCI-X input budgets, the link receive budgets
and port registers, parasitics, antennas, crossings, equivalence, LVS, IR, power, placement and the die
goal pass sign-off.

Open, each in `signoff/pending` with its figure and cause:

- The link transmit window, -0.138 ns at slow on 7 pads and -0.001 ns at typical on one: clock and
  data are matched cell for cell, and 5% derates on the 10 pF pads and on the shared receive-clock path
  take about 0.67 ns of the 0.9 ns budget, so the rest is a question of the specification's budget
  (attempts r08, r15, r19).
- `pcix_par` output hold, -0.020 ns at fast in r24 (0.023 ns met in r19): the ECO's hold repair left
  it at -0.025 ns (RSZ-0064), since it puts no cell ahead of a port. `flow/port_hold.tcl`, added after
  r24, puts delay cells at the pad input of each output whose hold stays under the ECO's margin; on r24's
  sized database it took `pcix_par` to +0.15 ns with 3.36 ns of setup left, but no whole run has used it.
- Clock pin slew at typical, 191 ps on 27 pins in r24: 8 on two leaves of `u_tlp_tx`'s `c_fields` gate
  whose registers stand on both sides of Row M (y 871 to 1174 um), 10 on leaves of `u_seq_table` entry
  gate copies, and the 9 link receive port registers at 152 to 156 ps on their `sg13g2_buf_4` and
  `sg13g2_inv_4` drivers; in r19 262 ps on 51 registers of one gated clock in `u_pcix_rx`, also across
  Row M (attempts r20, r21 and r23). The flow at the head of this repository now splits each gate's registers
  by the side of Row M first and gives the port registers 8x drivers (run r25, judged only at the tree
  stage and global route, where the core's worst path read -0.134 ns on one endpoint).
- The bidirectional pads' 10.39 pF against their 10 pF tables (a limit of the kit's characterization).
- The own clock check: `core_clk` register skew 0.766 ns at slow against the specification's 0.5 ns (0.480 ns at typical), and the link domain's 0.567 ns at slow. Runs r19 (0.834 ns), r23 (gates at their registers, 0.717 ns) and r24 (0.766 ns) tried it. In r24, 9,918 of 10,374 registers arrive within 0.43 ns (2.72 to 3.15 ns); 54 collar registers of the western banks arrive earlier and 402 registers behind clock gates later (runs/r26_release.rst, section 4).
- The timed BIST simulation at slow: five setup messages at 0.815 us on link-domain registers
  (`u_lnk_if.tx_state`, `tx_fall_frame`, `low_last`, `u_fifo_lnk_tx.read_gray[1]`), as at the second
  stage of `u_fifo_lnk_rx.u_write_peer` at 0.81 us in r22. That is when the bench's write of
  `LINK_DISABLE` reaches the link domain, whose reset it asserts asynchronously (`gorse_core.sv`,
  `link_reset_in_n`). Read in the waveforms of a repeat of r24's run (runs/r26_release.rst, section 3),
  each flagged clock edge comes 0.26 to 0.95 ns after that register's own `RESET_B` has fallen, with its
  output at the reset value; the kit's cell model and its Liberty both check setup on D whatever the
  reset. The run stays a fail.
- Two surviving mutants that no legal stimulus can show (listed in `signoff/pending` with the reason).
- The routing top-layer item is a fault of the sign-off command, which counts the bond pads' own pins
  on TopMetal2 (`tool:` row, retried with signoff 1.6d on r17's, r19's and r24's layouts);
  `scripts/check_top_layer.py` stands in for it and passes.

Run r24 is the first whole run of this flow from an empty build: r22 (commit 2e59afd) failed sign-off's
parasitics check on a tie net that the router left in two parts, which the final stage now routes
again (r24: one net), and r23 moved clock gates to their registers and built the link tree by edge but
put the link receive port registers 0.90 ns from the domain's mean, which r24's common delay cell
brought inside the 0.6 ns (runs/r24_release.rst, section 1). A stricter copy of the kit's antenna deck,
which counts out drivers that only a higher metal joins, marked one net of r19's GDS (a hold buffer's
input at a cumulative ratio of 202.1 against 200); sign-off and the kit's own deck pass it, and it was
not run on r24. The cell count is 31% over the plan of about 32,000. Possible defects found by reading
the interface documents and not yet tested or changed in the RTL: tag generation can repeat across
reset sequences, a short `pcix_rst_n` or `lnk_rst_n` pulse can let an old read through, clearing
`LINK_DISABLE` during BIST corrupts the device's posted writes, a host split completion of the wrong
length is not detected, and a read while the link is held down reports the wrong message index.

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

A whole `make signoff` from an empty build folder took about six and a half hours in run r24 at
`FLOW_THREADS=14 THREADS=14`: the flow 243 minutes (detailed route 55, the ECO 95), the sign-off command
over two hours, most of it in DRC. The hand-off views take 4 minutes and the timed simulations
(`make handoff-sims`, which needs `make handoff-tools` once for GPL Cver) about 20.

## Documents

The specification is `doc/spec.rst`, the interface `doc/interface.rst`, the design-review tables
`doc/design_review.rst`, the protocol models `doc/protocol_models.rst`, the pad list `doc/pads.rst` and
the integration notes `doc/integration.rst`. Run records are in `runs/`, with their table in
`runs/runs.rst`.
