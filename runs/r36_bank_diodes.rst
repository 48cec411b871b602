.. ============================================================================
.. r36_bank_diodes.rst
.. Antenna diodes at the banks' input pins, and their layout run
.. ============================================================================

=====================================================
r36 Antenna Diodes at the Banks' Input Pins
=====================================================

A stricter copy of the kit's antenna deck, written at run time as the sign-off command's closing notes
for ihp-sg13g2 give it (``signoff help closing``), marked gates in run r35's GDS at 13 places, at
cumulative ratios of 200.4 to 242.4 against the limit of 200 (runs/r35_read_retry.rst, section 4). Those
notes let a ratio up to 220 stand. The worst place, two gates inside bank hsc3 at (3702.6, 1586.6 to
1589.2) um at 242.4, was over it. Sign-off's antenna check and the kit's own deck pass them all.

The stricter copy counts a diffusion on the net, a driver or a diode, only from the metal level at
which it joins the gate. A gate inside a bank sits behind the bank's input pin on Metal2, and the net
reached its driver in r35 only through Metal4 or Metal5 on the worst pins, so the Metal2 and Metal3
wiring in front of the pin counted whole. The worst place was bank hsc3's ``A_ADDR[7]`` (Metal2 ratio
68.6, Metal3 172.8).

``flow/bank_diodes.tcl`` (commit b03a569) puts an ``sg13g2_antennanp`` on the net of each bank input
pin that logic drives, in the first row outside the 20 um halo, in front of its pin. A diode already on
the net within 40 um of a pin counts as that pin's. The global-route stage runs it once the clock tree
is built, before global routing, and legalizes the cells around the diodes. Pins driven by a tie cell
(each bank's ``A_DLY`` and 64 ``A_BIST_BM``) and the clock pins, which the bank's LEF gives as clock
pins and which a clock buffer drives from about 30 um away, are left alone.

1 Layout
========

``make layout FLOW_THREADS=14`` started at 16:56 in a clean clone of commit b03a569, with r35's build
folder copied up to and including the clock-tree stage's database. The stages up to the clock tree found
their inputs unchanged, and every stage from global route on ran. The filled GDS was written at 19:09,
2 hours 13 minutes after the start.

The global-route stage added 1,936 diodes for the 2,604 bank input pins that logic drives (each bank
157 to 166); the other 668 pins share a net with a pin whose diode lies within 40 um. Legalization
moved 1,761 cells, 8,212 um in all, the farthest 34.3 um, and every pin lay within 38.3 um of a diode.
All 1,936 diodes are in the final database, beside 496 that the flow's antenna repair added (574 in
r35). Repair after the diodes split some bank input nets, so that in the final database 2,094 of the
2,604 pins keep a diode within 40 um; the other 510 are driven by a buffer or gate that repair put on
the net (238 of them from within 40 um, 272 from farther, up to 242 um, mostly ``sg13g2_buf_1``). No
flow stage gives those a diode again. Detailed route needed two antenna rounds (65 and 11 diodes), the ECO two (121 and 5) and the first
sizing stage one (1). Stage reports, slow corner for setup, fast for hold:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r35                  | r36                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -0.181 / -0.113 ns   | -0.087 / -0.299 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | +0.117 / +0.009 ns   | +0.205 / +0.060 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.486 / -1.834 ns   | -2.926 / -2.478 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 3,818                | 3,837                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 3                    | 2                    |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -1.564 / -0.607 ns   | -0.147 / -1.517 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the second sizing stage                 | +0.374 / +0.148 ns   | +0.367 / +0.396 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``core_clk`` registers at slow,   | 0.563 / 0.436 ns     | 0.567 / 0.388 ns     |
| before / after (stage's own extraction)       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``lnk_rx_clk`` registers, before  | 0.507 / 0.383 ns     | 0.459 / 0.334 ns     |
| / after                                       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

The port stage had nothing to do. The run record's layout picture is ``runs/route_r36.png``.

2 Sign-off and hand-off
=======================

``make signoff FLOW_THREADS=14 THREADS=14`` in the same clone found the layout up to date; its command
ran from 19:12 to 19:57::

    PASS  crossings    14 of 14 items passed, 624 s
    PASS  slack        57 of 57 items passed, 621 s
    PASS  clocks       27 of 27 items passed, 1164 s
    OPEN  routing      5 of 6 items passed, 1933 s
    PASS  lvs          25 of 25 items passed, 1865 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2000 s
    PASS  drc          3 of 3 items passed, 2350 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

The two open checks are the pending rows, unchanged: the bidirectional pads' load (10.39 pF at slow) and
the top-layer count of the bond pads' pins (``tool:``, 74 nets, tried again with signoff 1.6d after the
command's closing notes were revised). Worst figures from the timing reports:

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r35                  | r36                  |
+===============================================+======================+======================+
| Transmit window setup at slow / typical /     | +0.187 / +0.214 /    | +0.183 / +0.206 /    |
| fast                                          | +0.273 ns            | +0.264 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical / fast | +0.349 / +0.541 /    | +0.314 / +0.520 /    |
|                                               | +0.692 ns            | +0.680 ns            |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` setup at slow                    | +0.406 ns            | +0.373 ns            |
+-----------------------------------------------+----------------------+----------------------+
| FIFO word path at slow                        | +0.149 ns            | +0.396 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.055 ns            | +0.118 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast                           | +0.175 ns            | +0.154 ns            |
|                                               | (``pcix_irdy_n``)    | (``pcix_irdy_n``)    |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 106.1 ps             | 122.6 ps             |
+-----------------------------------------------+----------------------+----------------------+
| IR drop, VDD / VSS                            | 0.55 / 0.45%         | 0.55 / 0.45%         |
+-----------------------------------------------+----------------------+----------------------+
| Power on the workload, wire length            | 181.1 mW,            | 181.1 mW,            |
|                                               | 6,121,454 um         | 6,160,353 um         |
+-----------------------------------------------+----------------------+----------------------+

The worst ``core_clk`` setup path runs from ``u_seq_table.accepted[0]`` to
``u_seq_table.down_piece_addr[23]``, the FIFO word path from ``u_fifo_c2p_rd`` word 1 to
``u_pcix_if.ad_out[23]``, and the worst hold path at fast from ``u_tlp_rx.r1_word[34]`` to the scan
input of ``u_tlp_rx.h_has_data`` (func and shift). The clock pin slew is at the same pin as in r35,
``u_lnk_if.rx_fall_data[0]``, under its 150 ps limit. By the fill estimate of the specification's
section 8.5 (about 0.32 ns on ``core_clk`` paths and 0.12 ns on the FIFO word paths) the worst
``core_clk`` path keeps about 0.05 ns and the worst FIFO word path about 0.28 ns.

The own simulations beside the command passed (SCAN PASS, 8 chains, longest 2,250, 5,351 bits; BENCH
PASS; BIST PASS after 41.8 us; XCHECK PASS, 352 samples), and so did every own layout check::

    PASS  utilization: start 0.523, final 0.638
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 141.7 um of one
    PASS  decaps: 24884 of 24884 row gaps wide enough for a decap hold one
    PASS  current_density: 1340735 resistors of VDD, VSS, worst 26.9% of the LEF limit on Metal1,
          within 70%
    PASS  top_layer: 64342 routed signal nets of 64344, wired on Metal1 to Metal5 only

The own clock check reads ``core_clk`` at 0.388, 0.258 and 0.194 ns and ``lnk_rx_clk`` at 0.364, 0.351
and 0.459 ns at slow, typical and fast. ``runs/signoff.csv`` is this run's record.

``make handoff HANDOFF_FLOW=/var/cache/...`` (the flow folder by its own path, so that nothing is signed
off or rebuilt), started once the command had written its parasitics, gave "HANDOFF PASS 16 views, LEF
and 3 Liberty models loaded back", and ``make handoff-sims`` the same way passed::

    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2250, 5350 flush bits checked, 12841 captured
        bits checked, 0 timing-check messages (165 synchronizer first stages unchecked)
    SCAN SDF PASS fast_1p32V_m40C: (the same counts)
    BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check
        messages (165 synchronizer first stages unchecked)
    BIST SDF PASS fast_1p32V_m40C: (the same)
    BIST SDF PASS slow_1p08V_125C: bank hsc2 stuck, reported alone, after 43.9 us, BRIDGE_STATUS
        0040000a, 0 timing-check messages (165 synchronizer first stages unchecked)

The bad-input cases ran on r36's layout and views after sign-off. ``make layout-cases``: each of the
eight cases was stopped by its check (for example "FAIL  spares: bank_diode_drc3_160 lies 3741.6 um
from the nearest group spare_20, over 150 um" and "FAIL  top_layer: 1 problems: _00000_ has a wire on
TopMetal2"). ``make handoff-cases`` caught all three::

    bad input caught: hsc2 reported
    bad input caught: u_core.u_order_down.gen_p_store[8].entry[48]$_DFF_P_ 39.8 ns late, 40 ns scan-data setup
    bad input caught: slow delays in the fast model, typical model cut short

CI on a clean clone of 15ef607 (``.ci/run``, empty HOME, beside these cases) passed in 27 minutes 16
seconds. Not run on r36: ``make pads-doc`` (the pad ring is unchanged).

3 Stricter antenna deck
=======================

The same stricter copy of the deck as for r35 (identical file, 30 minutes on r36's filled GDS,
``final.gds`` with seal ring and fill) marks gates at two places, each a pair of gate fingers, at 200.5
and 200.4, both under the 220 that the command's closing notes let stand. Neither lies in a bank:

+------------------------------------+--------------------------------------------+-----------+-----------+
| Gate (um)                          | Instance                                   | r35       | r36       |
+====================================+============================================+===========+===========+
| (3702.7, 1587.1 and 1588.9)        | bank hsc3 (``A_ADDR[7]``)                  | 242.4     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (3665.7, 1099.6 and 1101.4)        | bank pwd1 (``A_ADDR[4]``)                  | 211.6     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (2839.7, 1133.2 and 1135.0)        | bank pwd0 (``A_DIN[34]``)                  | 208.9     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (583.0, 539.3 and 541.1)           | bank drc0 (``A_DIN[20]``)                  | 206.7     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (3885.0, 1549.1 and 1550.9)        | bank hsc3 (``A_DIN[43]``)                  | 205.8     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (3665.7, 1095.1 and 1096.9)        | bank pwd1 (``A_ADDR[5]``)                  | 203.9     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (4004.8, 1133.2 and 1135.0)        | bank pwd1 (``A_DIN[59]``)                  | 202.4     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (4109.8, 1549.1 and 1550.9)        | bank hsc3 (``A_DIN[63]``)                  | 201.0     | \-        |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (2814.0 and 2814.3, 1172.8 and     | ``u_bank_pwd0.bist_addr_q[8]`` and         | 200.4     | \-        |
| 1174.4)                            | ``bist_addr_q[1]``                         |           |           |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (3348.9 and 3349.8, 772.1 and      | not traced                                 | 201.7     | \-        |
| 773.7)                             |                                            |           |           |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (3524.3, 1494.2 and 1496.0)        | an input of ``_53895_``                    | \-        | 200.5     |
|                                    | (``sg13g2_o21ai_1``, which drives          |           |           |
|                                    | ``u_buf_mgr.bank_addr[39]``)               |           |           |
+------------------------------------+--------------------------------------------+-----------+-----------+
| (1810.2, 1256.0 and 1257.7)        | an input of the clock gate of              | \-        | 200.4     |
|                                    | ``u_fifo_p2c_hdr.gen_storage[0]``          |           |           |
|                                    | (``sg13g2_slgcp_1``)                       |           |           |
+------------------------------------+--------------------------------------------+-----------+-----------+

The r35 column gives each place's worst cumulative ratio. The bank pins behind r35's marks were named by
a script outside the repository that computes each bank input net's ratio per metal level from the
wiring in r35's final database and the bank LEF's gate and internal Metal2 areas; its per-level ratios
for the eight bank places agree with the deck's within 1.6. The two flip-flop marks and the two untraced
ones are standard-cell gates. r36's two marks are standard-cell
gates on Metal4 (197.4 of the 200.5) and on Metal3 and Metal4 (164.0 and 33.8 of the 200.4). Sign-off's
antenna check and the kit's own deck pass r36 as they passed r35.
