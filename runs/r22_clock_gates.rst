.. ============================================================================
.. r22_clock_gates.rst
.. Whole sign-off from an empty build, split tie net, clock gates at their registers
.. ============================================================================

===================================================================
r22 and r23 Empty-Build Sign-Off and Clock Gates at Their Registers
===================================================================

Run r22 is ``make signoff THREADS=8`` in a clean clone of commit 2e59afd with an empty build folder:
the first run of this flow from nothing, with the same flow as r19. Run r23 changes the tree stage
(clock gates at their registers, a link tree by edge) and the final stage (nets that the extraction
splits are routed again), and reuses r19's stages up to placement.

1 Run r22, the flow from an empty build
=======================================

The flow took 130 minutes from synthesis to the GDS at eight threads, beside other runs, and
the whole sign-off followed. Sign-off ended in SIGNOFF FAIL (``runs/signoff.csv`` holds its figures)::

    FAIL  parasitics   0 of 3 items passed, 432 s
    OPEN  electrical   19 of 28 items passed, 546 s
    OPEN  slack        55 of 57 items passed, 574 s
    OPEN  clocks       24 of 27 items passed, 598 s
    PASS  lvs          25 of 25 items passed, 1315 s
    OPEN  routing      5 of 6 items passed, 1416 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 8231 s
    SIGNOFF FAIL gorse_pxb (not signed off): 24 passed; failed: parasitics; open: routing, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against r19, whose stages came from earlier runs with older scripts, the layout differs in detail and
its figures with it:

+-----------------------------------------+----------------------+----------------------+
| Figure (sign-off)                       | r19                  | r22                  |
+=========================================+======================+======================+
| Worst setup, slow (transmit window)     | -0.123 ns, 7 pads    | -0.117 ns, 6 pads    |
+-----------------------------------------+----------------------+----------------------+
| Worst hold, fast                        | +0.023 ns            | +0.026 ns            |
+-----------------------------------------+----------------------+----------------------+
| Clock pin slew at typical               | 262 ps, 51 pins      | 270 ps, 43 pins      |
+-----------------------------------------+----------------------+----------------------+
| Cell area                               | 1,478,649 um2        | 1,476,232 um2        |
+-----------------------------------------+----------------------+----------------------+
| Wire length                             | 6.098 m              | 6.100 m              |
+-----------------------------------------+----------------------+----------------------+
| IR drop (VDD), power at typical         | 0.487%, 178.5 mW     | 0.489%, 178.5 mW     |
+-----------------------------------------+----------------------+----------------------+
| DRC, LVS                                | clean, clean         | clean, clean         |
+-----------------------------------------+----------------------+----------------------+
| Parasitics                              | pass                 | fail, one net        |
+-----------------------------------------+----------------------+----------------------+

The pad load, the top-layer item and the transmit window are open as in r19, under their pending rows.

The parasitics check failed on one net, ``spare_115_low2``, the tie net of a spare group (one
``sg13g2_tielo`` and eight inputs of the group's two scan flip-flops). LVS, which reads the shapes,
passed, so the wire is whole. The flow's own extraction of the routed database already shows the
fault: the resistor network joins the tie cell's output to two nodes and stops, and the eight inputs
hang on a second network that starts at ``spare_115_flopb``'s ``SCE``::

    *RES
    1 *113823:L_LO *11892:26 46.292
    2 *11892:26 *11892:30 21.012
    3 *113824:SCE *11892:36 20
    4 *11892:36 *11892:42 4.84
    ...

The router stores each segment of this net as a path of its own, and where two of them meet without
a junction the extraction does not join them. The same net came out split in r23's routed database,
which shares r22's placement of that group; r19's did not.

2 Fix: nets that the extraction splits are routed again
=======================================================

- ``flow/split_nets.py`` reads a SPEF and names every net whose resistor network leaves a pin of its
  ``*CONN`` section apart from the others, and exits 1 if any. On r22's ``route.spef`` it names
  ``spare_115_low2``; on r19's ``size.spef`` it names none.
- A new stage, ``size2_extract``, extracts the last sizing stage's database into ``size2.spef``.
- The final stage takes up the wires of each net that ``split_nets.py`` names in ``size2.spef`` and
  routes them again (incremental global route, detailed route) before the metal fill.

Tried on r22's own databases (a scratch build that held r22's ``size2.odb``, four threads): the
extraction of ``size2.odb`` named ``spare_115_low2``; the final stage routed that net again with no
router violation, and the extraction of the new ``final.odb``, fill included, named no net.

3 Run r23, clock gates at their registers
=========================================

r19's clock misses, read per group of registers from the sign-off extraction at slow (a script that
walks each register's clock pin back to its clock gate and trunk tap):

- ``core_clk``: ungated registers under the taps were clocked 2.62 to 3.01 ns after the pad, gated ones
  2.67 to 3.46 ns. The latest groups were gates that placement had put far from their registers:
  ``u_seq_table.u_drain_gate`` at (3201, 1141) um with registers from y = 858 to 1183 um (3.455 ns),
  ``u_tlp_tx.u_c_fields_gate`` (3.398 ns) and the sixteen ``u_seq_table`` entry gates (up to 3.36 ns).
- ``lnk_rx_clk``: the rising-edge registers without a gate at 1.64 to 2.3 ns, the gated ones 0.3 ns
  later, and the falling-edge registers, behind inverters at the leaves of the same tree, up to 3.09 ns.
  The pad passes a falling edge about 0.75 ns after a rising one.
- Clock pin slew: every pin over the limit was on ``u_pcix_rx.u_wr_gate``, whose 46 registers stand in
  groups about 1 mm apart on both sides of Row M.

Changes, in ``flow/cts.tcl`` and ``flow/clock_trunk.tcl``:

- Before the trunk is built, each clock gate's registers are split by halves along the longer side
  until no group spans more than 500 um (or a half would hold fewer than four); the gate moves to the
  centre of its first group and each further group gets a copy of the gate on the same clock, enable
  and test enable. 342 gates were moved and 184 copies made. With a 250 um span there were 695 copies
  and no better skew at the tree stage.
- Every gate's output gets its own buffer, also where it drives a single register, so that gated
  registers stand at one depth.
- The link domain's falling-edge loads hang on a root buffer of their own; its rising-edge loads behind
  one delay cell, with ungated registers in groups no wider than 500 um, each on a root of three buffers
  at its centre, and gates on drivers in groups of eight. With one root for all ungated registers the
  tree builder left a leaf buffer driving sinks 900 um apart (310 ps at typical); with two delay cells
  the rising registers came 0.7 ns after the falling ones.

Judged at the tree stage with placement parasitics, against r19's tree stage on the same measure (the
group script above at slow; clock pin slew at typical):

+-------------------------------------------+-----------------+-----------------+
| Figure at the tree stage                  | r19             | r23             |
+===========================================+=================+=================+
| ``core_clk`` register skew, slow          | 0.757 ns        | 0.477 ns        |
|                                           | (2.810-3.567)   | (2.808-3.285)   |
+-------------------------------------------+-----------------+-----------------+
| ``lnk_rx_clk`` skew outside the port      | 1.520 ns        | 0.723 ns        |
| registers, slow                           | (1.673-3.193)   | (2.428-3.151)   |
+-------------------------------------------+-----------------+-----------------+
| Register clock pins over 150 ps, typical  | 53              | 9               |
+-------------------------------------------+-----------------+-----------------+
| Worst register clock pin, typical         | 363 ps          | 167 ps          |
+-------------------------------------------+-----------------+-----------------+
| Setup WNS, core / PCI-X, global route     | -0.029 /        | +0.070 /        |
|                                           | -0.157 ns       | +0.079 ns       |
+-------------------------------------------+-----------------+-----------------+
| Global-route overflow                     | 0               | 0               |
+-------------------------------------------+-----------------+-----------------+

Eight of r23's nine pins over 150 ps are the falling-edge receive port registers on their ``sg13g2_inv_4``
drivers at the pad, as in r19, whose sign-off passed them; the ninth is one register of
``u_pcix_rx.u_wr_gate``'s second copy (164 ps). The link domain's remaining spread is between its
ungated registers (2.43 to 2.77 ns, two levels under their roots) and its gated ones (2.85 to 3.15 ns,
four levels).

r23 then ran through route, ECO, both sizing stages, the new ``size2_extract`` stage and the final stage
(``final: 1 nets routed again where the extraction split them``: ``spare_115_low2`` once more), at eight
threads, followed by a partial sign-off (structure, placement, equiv, crossings, antenna, parasitics,
electrical, corners, slack, exceptions, clocks, constrained, sdc) and the own layout check on its
extraction::

    PASS  parasitics   3 of 3 items passed, 143 s
    OPEN  electrical   19 of 28 items passed, 144 s
    OPEN  slack        55 of 57 items passed, 145 s
    OPEN  clocks       22 of 27 items passed, 228 s
            fail port_skew/func/slow_1p08V_125C/lnk_rx_clk: 0.89959 ns (at most 0.6),
                 u_core.u_lnk_if.rx_fall_frame$_DFF_NN0_/CLK at 1.691, mean 2.591; 18 of 18 port
                 registers over
            fail slew/func/typ_1p20V_25C: 203.61 ps (at most 150),
                 u_core.u_seq_table.gen_entry[8].host_q$_DFF_P_/CLK; 32 of 13070 pins over

+-----------------------------------------------+----------------------+----------------------+
| Figure (sign-off extraction)                  | r22                  | r23                  |
+===============================================+======================+======================+
| ``core_clk`` register skew, slow / typical    | 0.855 / 0.551 ns     | 0.717 / 0.443 ns     |
| (own check)                                   |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| ``lnk_rx_clk`` skew, slow / typical / fast    | 1.485 / 1.267 /      | 0.543 / 0.396 /      |
| (own check)                                   | 1.100 ns             | 0.502 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 270 ps, 43 pins      | 204 ps, 32 pins      |
+-----------------------------------------------+----------------------+----------------------+
| Link receive port registers against the       | within 0.6 ns        | 0.900 ns, all 18     |
| domain (sign-off ``port_skew``)               |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Worst setup, slow (transmit window)           | -0.117 ns, 6 pads    | -0.117 ns, 7 pads    |
+-----------------------------------------------+----------------------+----------------------+
| Worst hold                                    | +0.026 ns            | +0.053 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Parasitics                                    | fail, one net        | pass                 |
+-----------------------------------------------+----------------------+----------------------+

The gates at their registers took 0.14 ns off the core skew at slow and brought it under the budget at
typical, and the link tree by edge brought the link domain from 1.49 to 0.54 ns; both stay over the
specification's 0.5 ns at slow. The clock-pin slew miss moved from ``u_pcix_rx``'s write gate to other
leaves (``u_seq_table`` entry registers among them) at 204 ps, and these were not read here. The link
tree by edge made a new miss: sign-off's ``port_skew`` compares the receive port registers with the mean
of the whole domain, which the delay cell and the three root buffers of the rising registers took to
2.59 ns at slow while the port registers stayed at 1.69 to 2.05 ns. The port registers' own drivers
have to follow the domain (or the domain's delay come out) before this change can stand; r23 is not
signed off and not kept as the layout of record.
4 Strict antenna deck on r19's GDS
==================================

Sign-off does not see antennas on nets whose only diode is a driver that a higher metal joins, and the
kit's deck passes most of them. A copy of the kit's antenna deck, written at run time into the build
folder with the edits that count such drivers out, ran on r19's GDS (35 minutes): it marked one net,
the input of hold buffer ``hold30237`` (``u_order_down.gen_c_store[5].ahead[1]``) at (4028, 1397) um,
with a cumulative ratio of 202.1 against the rule's 200, from 198.3 on Metal2. The deck is not part of
the flow or of the own checks; the net is listed under Status in the README.

5 Not run
=========

- r23: DRC, LVS, IR, power, routing, the bench and mutant checks of sign-off, and the own current
  density, scan, BIST and four-state checks; its layout picture.
- r22: its own checks ran after its sign-off. Scan shift (8 chains, 5,059 bits), BIST (41.8 us) and the
  four-state check passed; the layout check failed on clock skew (``core_clk`` 0.855 ns at slow,
  ``lnk_rx_clk`` 1.485 ns) and passed utilization (0.522, 0.632), spares (135.4 um), decaps, current
  density (28.2%) and the top layer. Its hand-off views passed (16 views); the timed scan simulations
  passed at slow and fast, the BIST simulation passed at fast and failed at slow, in the clean run and
  in the run with a stuck bit in bank hsc2, on one timing-check message at the second stage of
  ``u_fifo_lnk_rx.u_write_peer`` (setup, 134 ps) at 0.81 us, during the reset sequence; its cause was
  not read.
- The split-net repair of the final stage has run on r22's databases and in r23, not in a whole sign-off.
- The strict antenna deck was run on r19's GDS only.
