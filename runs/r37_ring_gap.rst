.. ============================================================================
.. r37_ring_gap.rst
.. Core ring gap for the kit's rule TM2.bR, and a layout from an empty build folder
.. ============================================================================

==========================================================================
r37 Core Ring Gap for TM2.bR, and a Layout from an Empty Build Folder
==========================================================================

The kit's recommended rule TM2.bR (SG13G2 Layout Rules, section 5.25 TopMetal2) asks for 5.0 um
between TopMetal2 lines where one of them is wider than 5.0 um and they run side by side for more than
50.0 um. The core rings are 10 um wide on both top metals, and the floorplan put the VDD and VSS rings
2.0 um apart. Along the south and north edges they run on TopMetal2 for the whole core width, which
breaks the rule twice, at the middle of each run: ``gorse_pxb:drc:rule/TM2.bR`` at (2234.16, 340.32)
and (2234.16, 1750.02) in the layout of r36 (commit afa5f8d). The sign-off command runs the kit's
deck with this rule (its log: "Executing rule TM2.bR"), but the deck writes it as a separation check
under KLayout's default shielding, and so marks nothing between two 10 um lines 2 um apart over 100 um
at KLayout 0.30.8.

Commit f2b59ee sets ``ring_spacing`` to 5.0 um (``flow/settings.tcl``). The rings keep their width and
their offset from the core, so the outer (VDD) ring moves 3 um towards the pads; the core and its
stripes are unchanged, and the north pads' VDD straps, which end on the outer ring, are 3 um shorter. Commit 45163f1 adds an own check, ``scripts/check_tm2_wide_space.drc``,
which ``make layout-checks`` runs on the final GDS. It reads the rule's three values from the kit's rule
table and makes the deck's separation check transparent. Its bad input, ``tests/cases/layout/
tm2_ring_gap.sh``, draws the rings' TopMetal2 runs with the old 2.0 um gap beside two near misses that
the rule leaves alone; the check marks the two ring gaps alone, at the two places above::

    FAIL  tm2_wide_space: 2 space(s) under the rule: 2.00 um at (2234.16, 340.32); 2.00 um at
          (2234.16, 1750.02); 8 TopMetal2 polygons, 5 wider than 5.0 um; rule: 5.0 um beside a line
          wider than 5.0 um over a run of more than 50.0 um

Since settings.tcl is an input of every stage after synthesis, r37 is a layout from an empty build
folder.

1 Layout
========

``make signoff FLOW_THREADS=14 THREADS=14`` started at 09:37 in a clean clone of commit f2b59ee with an
empty build folder. The power grid stage drew the rings as planned (TopMetal2 runs of VSS at 341.32 to
351.32 um and of VDD at 326.32 to 336.32 um in y along the south edge, 5.0 um apart). The ECO stage
stopped four times, on two faults of the flow that the layout of r36, whose stages up to the clock tree
came from r35, had not met, and on one mend that did not hold:

- The route stage's second antenna round found no site for one diode (``ANTENNA_347``, DPL-0036). The
  failed legalization inside ``repair_antennas`` leaves every cell that it held FIRM, so the routed
  database held 185,302 FIRM core cells (fillers and decaps among them). The ECO's legalization then moved none of the cells that
  repair had sized up, and ``check_placement`` stopped the stage on 76 overlaps. Commit ceea895 gives
  each cell back its placement status after such a round (185,297 cells in the run that followed).
- The retry of that round counts its diode names on past the five diodes that it took out, so the routed
  database held ``ANTENNA_1`` to ``ANTENNA_342`` and ``ANTENNA_348`` to ``ANTENNA_352``. In a new
  session ``repair_antennas`` starts its names at the first gap and counts on without looking, and the
  ECO's first antenna round crashed (signal 11 in ``RepairAntennas::setDiodeLoc``, twice, once under
  gdb). Renaming the diodes just before that round, in the same session as the stage's own detailed
  route (commit a906bb6), avoided the crash, but the round's detailed route then stopped on DRT-0206
  (checkConnectivity error). Commit 264b264 renames them in ``flow/diode_names.tcl``, which the ECO,
  sizing, skew and port stages source right after they load their database ("antenna: 347 diodes
  ANTENNA_1 to ANTENNA_347, 5 numbered again" in the ECO).

Each restart ran from the first stage whose inputs had changed: the route stage and the ECO after
ceea895 (crash), the ECO again at ceea895 (crash, the same place) and after a906bb6 (DRT-0206), and
the ECO after 264b264 (from 12:48), which then ran through to the GDS.

The flow's last stage wrote the filled GDS at 14:11. In the run that went through, detailed route
needed two antenna rounds (50 diodes, then 5 after the retry), the ECO two (133 and 2) and the first
sizing stage one (1). The port stage had nothing to do ("ports: no output under the hold margin of
0.05 ns, no clock pin over 0.18 ns"). Stage reports, slow corner for setup, fast for hold:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r36                  | r37                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -0.087 / -0.299 ns   | -0.087 / -0.299 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | +0.205 / +0.060 ns   | +0.204 / +0.060 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.926 / -2.478 ns   | -2.936 / -2.606 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 3,837                | 3,794                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 2                    | 1 (``pcix_par``)     |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.147 / -1.517 ns   | +0.102 / -1.339 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the second sizing stage                 | +0.367 / +0.396 ns   | +0.358 / +0.162 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``core_clk`` registers at slow,   | 0.567 / 0.388 ns     | 0.578 / 0.465 ns     |
| before / after (stage's own extraction)       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``lnk_rx_clk`` registers, before  | 0.459 / 0.334 ns     | 0.485 / 0.369 ns     |
| / after                                       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

Global route read the same figures as in r36 before its repair: the ring gap lies outside the core, and
the netlist and every other setting are those of r36. The figures part from global route's repair on
(+0.204 against +0.205 ns), and r36's stages up to the clock tree ran in r35's session, not in this
one.

2 Sign-off
==========

The same ``make signoff`` went on into the command at 14:11 (sign-off at commit fe275ac, which adds the
own TM2.bR check to the command's DRC as an own deck and changes no flow stage's input)::

    PASS  crossings    14 of 14 items passed, 1442 s
    PASS  slack        57 of 57 items passed, 1318 s
    PASS  clocks       27 of 27 items passed, 1574 s
    OPEN  routing      5 of 6 items passed, 1950 s
    PASS  lvs          25 of 25 items passed, 1890 s
    PASS  drc          4 of 4 items passed, 2024 s
    PASS  ir           2 of 2 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 2284 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

The command's DRC ran the own deck ("own/check_tm2_wide_space: 1 rules ran", no marker) beside the
kit's 591 rules. The two open checks are the pending rows, unchanged: the bidirectional pads' load
(10.39 pF at slow) and the top-layer count of the bond pads' pins (``tool:``, 74 nets, tried again with
signoff 1.6d after the command's closing notes were corrected). Worst figures from the command's
reports:

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r36                  | r37                  |
+===============================================+======================+======================+
| Transmit window setup at slow / typical /     | +0.183 / +0.206 /    | +0.166 / +0.192 /    |
| fast                                          | +0.264 ns            | +0.254 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical / fast | +0.314 / +0.520 /    | +0.316 / +0.522 /    |
|                                               | +0.680 ns            | +0.681 ns            |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` setup at slow                    | +0.373 ns            | +0.355 ns            |
+-----------------------------------------------+----------------------+----------------------+
| FIFO word path at slow                        | +0.396 ns            | +0.161 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.118 ns            | +0.114 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast                           | +0.154 ns            | +0.162 ns            |
|                                               | (``pcix_irdy_n``)    | (``pcix_perr_n``)    |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 122.6 ps             | 119.9 ps             |
+-----------------------------------------------+----------------------+----------------------+
| IR drop, VDD / VSS                            | 0.55 / 0.45%         | 0.55 / 0.45%         |
+-----------------------------------------------+----------------------+----------------------+
| Power on the workload, wire length            | 181.1 mW,            | 181.1 mW,            |
|                                               | 6,160,353 um         | 6,156,893 um         |
+-----------------------------------------------+----------------------+----------------------+

The worst ``core_clk`` setup path runs from ``u_buf_mgr.pwu_head_count[1]`` to ``u_tlp_tx.state[1]``,
the FIFO word path from ``u_fifo_c2p_rd`` word 1 to ``u_pcix_if.ad_out[31]`` (func, shift and bist),
and the worst hold path at fast from ``u_tlp_tx.header_word[36]`` to the scan input of
``u_buf_mgr.u_lnk_mover.flight_meta_2[1]`` (func, shift and bist). The second sizing stage left
``pcix_clk`` at +0.162 ns, under the stages' 0.35 ns margin for fill; by the fill estimate of the
specification's section 8.5 (about 0.32 ns on ``core_clk`` paths and 0.12 ns on the FIFO word paths)
the worst ``core_clk`` path keeps about 0.04 ns and the worst FIFO word path about 0.04 ns.

The own simulations beside the command passed (SCAN PASS, BENCH PASS, BIST PASS after 41.8 us, XCHECK
PASS, 352 samples). The own layout checks after it read::

    PASS  utilization: start 0.523, final 0.637
    FAIL  clocks: core_clk skew 0.506 ns at slow_1p08V_125C over its 0.50 ns budget
    PASS  spares: 134 groups, every instance within 141.7 um of one
    PASS  decaps: 24901 of 24901 row gaps wide enough for a decap hold one
    PASS  current_density: 1340234 resistors of VDD, VSS, worst 27.1% of the LEF limit on Metal1,
          within 70%
    PASS  top_layer: 64265 routed signal nets of 64267, wired on Metal1 to Metal5 only
    PASS  tm2_wide_space: no space under the rule; 4775 TopMetal2 polygons, 286 wider than 5.0 um;
          rule: 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

so ``make signoff`` ended in failure. The own clock check reads ``core_clk`` register arrivals of 2.483
to 2.989 ns at slow, a skew of 0.506 ns against the specification's 0.5 ns (section 7.4), and 0.324
and 0.217 ns at typical and fast; ``lnk_rx_clk`` reads 0.335, 0.354 and 0.477 ns. The skew stage had
brought ``core_clk`` from 0.578 to 0.465 ns on its own extraction (its log: worst setup before the
edits +0.161 ns, floor 0.35 ns, window 0.40 ns); on sign-off's extraction the latest register arrives
0.041 ns later than the stage saw. The cause of the stage's stop at 0.465 ns was not traced. This is a
miss of r37, not closed here. The bank offset reads 0.11 to 0.24 ns
and the port groups stay within 0.38 ns.

The run record's layout picture is ``runs/route_r37.png``.

3 Hand-off and bad inputs
=========================

``make handoff HANDOFF_FLOW=/var/cache/...`` (the flow folder by its own path), started once the
command had written its parasitics, gave "HANDOFF PASS 16 views, LEF and 3 Liberty models loaded back",
and ``make handoff-sims`` the same way passed: scan shift and capture with SDF at slow and fast (8
chains, longest 2,250, 5,350 flush and 12,841 captured bits, 0 timing-check messages), BIST with SDF at
slow and fast (after 43.9 us, 0 timing-check messages), and the forced stuck bit in bank hsc2 at slow,
reported alone. ``make layout-cases`` stopped each of its nine cases by its check, the new
``tm2_ring_gap`` among them. Not run on r37: ``make handoff-cases`` and ``make pads-doc`` (the pad ring
is unchanged).

The stricter antenna deck of the command's closing notes (written at run time from the kit's deck as
those notes give it; 28 minutes on r37's filled GDS) marks two gate pairs, neither in a bank: an input
of the clock gate of ``u_fifo_p2c_hdr.gen_storage[0]`` (``sg13g2_slgcp_1``, at (1810.2, 1255.7 to
1258.1) um) at 200.7, the place of r36's 200.4, and an input of ``u_seq_table.live[13]``
(``sg13g2_sdfrbpq_1``, at (3348.8 to 3349.8, 771.7 to 774.2) um) at 201.1, mostly on Metal4 (188.4).
Both are under the 220 that the notes let stand. The diodes at the bank input pins were not counted on
r37. CI on a clean clone of
45b1e02 (``.ci/run``, empty HOME, beside the flow) passed in 25 minutes 14 seconds, and on a clean clone
of 67bbf16 (beside the stricter antenna deck) in 35 minutes 44 seconds.

The own TM2.bR check has been seen to fail on its bad input, run alone and by ``make layout-cases``;
it has not been run through the command's DRC on a bad GDS, so the command's handling of a marker from
the own deck is not seen.

