.. ============================================================================
.. r32_release.rst
.. Release run with the skew stage, from an empty build folder
.. ============================================================================

=========================================================
r32 Release Run: Skew Stage and Clock Delay, No Stops
=========================================================

Run r32 is ``make signoff FLOW_THREADS=14 THREADS=14`` in a clean clone of commit 244a822 with an empty
build folder, then ``make handoff`` and ``make handoff-sims`` once, after sign-off's extraction was
written. Against r27 it holds the skew stage with its setup rule (commit 6832b2d), the delay cell on the
forwarded link clock (commit 3b98c02) and the timed simulations' reset condition (commit c676b47), all
from the start, so no stage was resumed and no file of the build folder was written by hand.

1 Flow figures
==============

Synthesis, floorplan, scan and the power grid gave the same databases as r27 (checksums equal). As in
r27, ``place.odb`` differs from the run before it while the placement and tree reports are identical, and
global route and its repair take another course from there. Stage reports (``build/flow/reports/``), slow
corner for setup, fast for hold; ``lnk_tx_clk`` is left to sign-off.

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r27                  | r32                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -3.178 / -0.761 ns   | -2.894 / -0.728 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | +0.316 / +0.036 ns   | +0.144 / +0.003 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.628 / -1.972 ns   | -3.006 / -2.366 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 4,125                | 4,091                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 12 (7 outputs)       | 12 (7 outputs)       |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.289 / -0.405 ns   | -0.164 / -0.358 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the first sizing stage, on the          | +0.378 / +0.178 ns   | +0.363 / +0.243 ns   |
| extraction from before it                     |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Second sizing stage, before / after, on the   | +0.390 / +0.138 ns,  | +0.357 / +0.269 ns,  |
| extraction from before it                     | +0.390 / +0.359 ns   | +0.357 / +0.398 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``core_clk`` registers at slow    | \-                   | 2.532 to 3.082 ns    |
| (stage's own extraction), before / after      |                      | (0.550), 2.642 to    |
|                                               |                      | 3.089 ns (0.447)     |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``lnk_rx_clk`` registers, before  | \-                   | 0.558 / 0.387 ns     |
| / after                                       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: worst setup / hold after its      | \-                   | +0.363 / +0.083 ns   |
| edits                                         |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

The skew stage made five clock edits (three tap drivers at the early end of ``core_clk`` made smaller,
one ``lnk_rx_clk`` gate driver made larger and one gate bypassed), turned down one bypass whose setup
would have fallen to +0.264 ns, and put ``lnk_tx_clock_delay`` ahead of the forwarded clock's pad
driver::

    skew: core_clk after:  2.642 to 3.089 ns, skew 0.447 ns, 10374 registers
    skew: lnk_rx_clk after:  2.423 to 2.811 ns, skew 0.387 ns, 476 registers
    skew: sg13g2_dlygate4sd1_1 lnk_tx_clock_delay ahead of lnk_tx_pad_driver_6, which drives pad_lnk_tx_clk
    skew: worst setup after the edits: 0.363 ns

The stages took: synthesis to placement 14 minutes, the tree 2, global route 5, detailed route with two
antenna rounds 57 (36 and 7 diodes), the ECO 110 (4,091 hold buffers, 205 buffers for slew and long
nets, three antenna rounds of 81, 13 and 1 diodes), the first sizing stage 99, the second 24, the skew
stage 28 and the final stage with the GDS 26 (one net routed again where the extraction split it, then fill, seal ring and the GDS). The first sizing stage's three antenna rounds
(5, 1 and 2 diodes) took about 25 minutes each, since each round routes again and checks the whole
design; r27's first sizing stage, with none, took 28 minutes. The flow took 6 hours 16 minutes, from 10:14 to the
filled GDS at 16:30.

2 Sign-off
==========

``signoff run signoff/gorse_pxb.toml -j 14 --record`` started at 16:30, with the own netlist simulations
beside it::

    OPEN  electrical   19 of 28 items passed, 396 s
            fail capacitance/func/slow_1p08V_125C: 49 pins over; worst gen_pcix_ad[0].pad_pcix_ad/pad
            1.039e+04 fF (at most 1e+04) [open: the bidirectional pads' own 0.37 pF ...]
    PASS  slack        57 of 57 items passed, 421 s
    PASS  ir           2 of 2 items passed, 1828 s
    OPEN  routing      5 of 6 items passed, 2317 s
            fail top_layer: 74 nets above Metal5: core_clk on TopMetal2 at 4363.000 1239.000 um, ...
            [open: tool: ...]
    PASS  lvs          25 of 25 items passed, 2546 s
    PASS  drc          3 of 3 items passed, 4133 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

Every timing item passes, at every mode and corner, the link transmit window included, so the verdict
is open only on the pending rows of the bidirectional pads' load and the top-layer item. Worst figures
from sign-off's reports (``timing/MODE/CORNER/sta.tsv``):

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r27                  | r32                  |
+===============================================+======================+======================+
| Transmit window setup at slow / typical /     | -0.084 / +0.048 /    | +0.138 / +0.177 /    |
| fast                                          | +0.161 ns            | +0.245 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical        | +0.634 / +0.722 ns   | +0.406 / +0.575 ns   |
|                                               | (read in r30)        |                      |
+-----------------------------------------------+----------------------+----------------------+
| Core setup at slow                            | +0.360 ns (FIFO word | +0.354 ns            |
|                                               | path to ``ad_out``)  | (``u_seq_table``     |
|                                               |                      | grant to             |
|                                               |                      | ``u_tlp_tx``         |
|                                               |                      | ``header_word[9]``)  |
+-----------------------------------------------+----------------------+----------------------+
| Shift setup at slow (FIFO word path under     | +0.360 ns            | +0.400 ns            |
| the 8 ns crossing bound)                      |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.116 ns            | +0.083 ns (bank hsc0 |
|                                               |                      | ``A_DIN[59]``)       |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast (``pcix_cbe_n[3]``)       | +0.148 ns            | +0.155 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 121.97 ps            | 115.29 ps            |
+-----------------------------------------------+----------------------+----------------------+
| IR drop VDD / VSS                             | 0.50% / 0.42%        | 0.50% / 0.42%        |
+-----------------------------------------------+----------------------+----------------------+
| Power at typical on the workload              | 179.3 mW             | 179.2 mW             |
+-----------------------------------------------+----------------------+----------------------+
| Wire length                                   | 6,077,986 um         | 6,069,686 um         |
+-----------------------------------------------+----------------------+----------------------+

The command took 76 minutes, DRC the longest (4,133 s). The top-layer item was retried, as every whole
run retries it, after the command's closing notes were revised again, with the same result.
``runs/signoff.csv`` is this run's record.

3 Hand-off, netlist simulations and the strict antenna deck
===========================================================

The driver started ``make handoff`` once, when sign-off's parasitics line appeared (16:35), and
``make handoff-sims`` after it, each alone in its folders::

    HANDOFF PASS 16 views, LEF and 3 Liberty models loaded back
    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2202, 5058 flush bits checked, 12556 captured bits
        checked, 0 timing-check messages (161 synchronizer first stages unchecked)
    SCAN SDF PASS fast_1p32V_m40C: (the same figures)
    BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.8 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS slow_1p08V_125C: bank hsc2 stuck, reported alone, after 43.8 us, BRIDGE_STATUS 0040000a,
        0 timing-check messages
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages

The hand-off simulations ended at 17:14. Unlike r27, the slow BIST runs pass, since the timed
simulations check a register's data only while its reset is released (commit c676b47).

The stricter copy of the kit's antenna deck (written at run time as 'signoff help closing' gives it,
for the IHP kit; 46 minutes, 5 GB) was run on r32's GDS beside sign-off. It marks four gate pairs, each
on Metal2 or Metal3 and every layer above (cumulative ratio, limit 200):

+----------------------------------+------------------+------------------+
| Gate pair (um)                   | r27 ratio        | r32 ratio        |
+==================================+==================+==================+
| 3943.9, 1287.3: ``u_order_down`` | 201.0            | 201.0            |
| flip-flop input                  |                  |                  |
+----------------------------------+------------------+------------------+
| 616.7, 538.8: inside bank drc0   | 202.3            | 200.5            |
+----------------------------------+------------------+------------------+
| 3179.0, 1548.8: inside bank hsc2 | 202.5            | \-               |
+----------------------------------+------------------+------------------+
| 3442, 1241                       | \-               | 201.1            |
+----------------------------------+------------------+------------------+
| 3373, 791                        | \-               | 200.4            |
+----------------------------------+------------------+------------------+

The two new pairs were not traced to their nets. The guide that gives the deck allows up to 220; the
kit's own deck and sign-off's antenna check pass all of them.

4 Own checks
============

The own netlist simulations ran beside the command (``build/own_sims.log``)::

    SCAN PASS 8 chains, longest 2202, 5059 bits checked
    BIST PASS finished after 41.8 us, BRIDGE_STATUS 0000001a
    XCHECK PASS 352 samples, every control output known

The layout checks ran after the command (17:45 to 17:47), on sign-off's extraction, and all pass, so
``make signoff`` returned 0::

    PASS  utilization: start 0.522, final 0.633
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 138.8 um of one
    PASS  decaps: 24365 of 24365 row gaps wide enough for a decap hold one
    PASS  current_density: 1339208 resistors of VDD, VSS, worst 33.3% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63200 routed signal nets of 63202, wired on Metal1 to Metal5 only

+-----------------------------------------------+----------------------+----------------------+
| Own clock check                               | r27                  | r32                  |
+===============================================+======================+======================+
| ``core_clk`` registers at slow, arrival and   | 2.568 to 3.103,      | 2.645 to 3.078,      |
| skew                                          | 0.535 ns             | 0.432 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` skew at typical / fast           | 0.333 / 0.206 ns     | 0.274 / 0.190 ns     |
+-----------------------------------------------+----------------------+----------------------+
| ``lnk_rx_clk`` skew at slow / typical / fast  | 0.549 ns at slow     | 0.383 / 0.384 /      |
|                                               |                      | 0.490 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``pcix_clk`` skew at slow (budget 1.0)        | 0.859 ns             | 0.865 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Bank offset at slow                           | 0.302 ns             | 0.390 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Port groups at slow: link receive / PCI-X bus | 0.275 / 0.243 ns     | 0.280 / 0.241 ns     |
+-----------------------------------------------+----------------------+----------------------+

The link domain's skew at fast, 0.490 ns, is the figure closest to its 0.5 ns budget. ``make
layout-cases`` and ``make handoff-cases`` (the checks' bad inputs) were not run on r32's database.

5 Release
=========

Release 1.1 is this run's layout: the sources of commit 244a822, with sign-off verdict SIGNOFF OPEN (not signed off) and the
items above, each in ``signoff/pending``. Its views are ``make handoff``'s, rebuilt from the final
database; none is committed.
