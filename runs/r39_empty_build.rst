.. ============================================================================
.. r39_empty_build.rst
.. The sources of commit bfa03a2 from an empty build folder, with no stop
.. ============================================================================

==========================================================================
r39 The Layout from an Empty Build Folder, with No Stop
==========================================================================

r38 (``r38_skew_ends.rst``) made its layout from r37's databases up to the second sizing stage, and
its build folder was lost when its machine was replaced, before ``make handoff-sims`` and ``make
layout-cases`` had ended. r39 makes the layout again from the same sources: a clean clone of commit
bfa03a2 with an empty build folder, ``make signoff FLOW_THREADS=14 THREADS=14``.

1 Layout
========

The command started at 18:47 and wrote the GDS at 23:52, with no stop. The stage times, from the
databases' dates (CI ran beside the first 23 minutes):

+-------------------------------+---------+
| Stages                        | Minutes |
+===============================+=========+
| synthesis to global route     | 33      |
+-------------------------------+---------+
| detailed route and antennas   | 60      |
+-------------------------------+---------+
| ECO                           | 92      |
+-------------------------------+---------+
| first and second sizing       | 53, 25  |
+-------------------------------+---------+
| skew stage                    | 26      |
+-------------------------------+---------+
| port stage, final, GDS        | 3, 8    |
+-------------------------------+---------+

The route stage's antenna round met the failed diode legalization of r37 (DPL-0036: "5 diodes of the
round taken out, filler cleared 40 x 12 um"); the statuses were given back ("185297 cells given back
their placement status from before the round") and the ECO stage renumbered the diodes after load
("347 diodes ANTENNA_1 to ANTENNA_347, 5 numbered again"), so neither fault of r37 stopped the flow.
The ECO gave ``pcix_par`` its delay cell at the pad input again, and the port stage had nothing to do.

The skew stage's clock report is that of r38, line for line: ``core_clk`` from 2.483 to 3.061 ns
(0.578 ns) to 2.598 to 2.994 ns (0.396 ns, "window reached") by the same three edits, ``lnk_rx_clk``
0.485 to 0.369 ns, worst setup after the edits 0.161 ns, worst hold 0.101 ns.

2 Sign-off
==========

The sign-off command ran at 23:52 and took about 69 minutes, DRC 4,134 s of it, beside the own
simulations, the timed simulations and the stricter antenna deck::

    PASS  clocks       27 of 27 items passed, 1138 s
    OPEN  electrical   19 of 28 items passed, 641 s
    PASS  slack        57 of 57 items passed, 648 s
    OPEN  routing      5 of 6 items passed, 2570 s
    PASS  lvs          25 of 25 items passed, 2438 s
    PASS  drc          4 of 4 items passed, 4134 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

The two open checks are the pending rows, unchanged (the bidirectional pads' 10.39 pF, and the
``tool:`` top-layer count of 74 bond-pad pins, retried). The 17 figures that the command wrote to
``runs/signoff.csv`` equal r38's, digit for digit (setup 0.160896 ns, hold 0.100931 ns, 181.079 mW,
6.1572e+06 um of wire), and so do the own layout checks::

    PASS  utilization: start 0.523, final 0.638
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
          core_clk    slow 2.600 to 2.993 ns, skew 0.393; typ 0.258; fast 0.189
          lnk_rx_clk  slow 2.459 to 2.825 ns, skew 0.367; typ 0.347; fast 0.458
    PASS  spares: 134 groups, every instance within 141.7 um of one
    PASS  decaps: 24885 of 24885 row gaps wide enough for a decap hold one
    PASS  current_density: worst 27.1% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 64285 routed signal nets of 64287, wired on Metal1 to Metal5 only
    PASS  tm2_wide_space: no space under the rule; 4775 TopMetal2 polygons, 286 wider than 5.0 um

The own simulations beside the command passed (SCAN PASS, 5,351 bits; BENCH PASS; BIST PASS after
41.8 us; XCHECK PASS, 352 samples), and ``make signoff`` ended without error after 6 hours 21 minutes.
The figures of r38's table (``r38_skew_ends.rst``, section 3) stand for r39. The layout picture is
``runs/route_r39.png``.

3 Other checks
==============

``make handoff HANDOFF_FLOW=<build folder>/flow``, started once the command's extraction was written,
passed (HANDOFF PASS, 16 views, LEF and 3 Liberty models loaded back), and ``make handoff-sims`` the same
way passed in 33 minutes::

    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2250, 5350 flush bits checked, 12841 captured
        bits checked, 0 timing-check messages (165 synchronizer first stages unchecked)
    SCAN SDF PASS fast_1p32V_m40C: (the same counts), 0 timing-check messages
    BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS slow_1p08V_125C: bank hsc2 stuck, reported alone, after 43.9 us, BRIDGE_STATUS 0040000a

The stricter antenna deck of the command's closing notes (56 minutes beside the command) marks 16
items, two standard-cell gate pairs at the places and ratios of r37's and r38's, each on Metal4 to
TopMetal2: cumulative ratio 200.7 at (1810.15, 1255.74) and (1810.15, 1257.30), which r37's record names
as the clock gate of ``u_fifo_p2c_hdr.gen_storage[0]``, and 201.1 at (3349.705, 773.18) and (3348.82,
771.71), ``u_seq_table.live[13]`` there. No gate in a bank is marked.

``make layout-cases`` (37 minutes) ran every bad input of the layout checks and of the skew stage on
r39's databases, and each was stopped by its check, ``skew_late_leaf`` on r39's own sized database::

    layout case skew_late_leaf: FAIL  skew: skew.tcl, 572 skew: core_clk 0.966 ns over the stage's
        0.40 ns window

and nine more (``clocks_leaf_delay``, ``decaps_swapped_for_fill``, ``density_hot_strap``,
``fill_database_pair``, ``spares_group_without_flops``, ``spares_west_end``, ``tm2_ring_gap``,
``top_layer_wire``, ``utilization_start_60``).

CI on a clean clone of d62d765, r38's record commit, whose sources are those of bfa03a2 (``.ci/run``,
empty HOME, beside the flow's first stages), passed in 23 minutes. ``make pads-doc`` and ``make
handoff-cases`` were not run on r39 (the pad ring is that of r37).
