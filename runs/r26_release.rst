.. ============================================================================
.. r26_release.rst
.. Gates split by the side of Row M, port hold cells, antenna fallback; the release run
.. ============================================================================

==========================================================================
r26 Release Run: Gates by the Side of Row M, Port Hold Cells, Empty Build
==========================================================================

Run r26 is ``make signoff FLOW_THREADS=14 THREADS=14``, then ``make handoff`` and ``make handoff-sims``,
in a clean clone with an empty build folder. It holds every change since r24: clock gates split first by
the side of Row M and 8x drivers for the link receive port registers (run r25, judged at global route),
delay cells at the pad inputs of outputs whose hold the ECO leaves (``flow/port_hold.tcl``), and the
kit's extra rule decks left out of sign-off's DRC, as the command's release leaves them out over 10,000
cells (r24's first extra deck had not ended after three hours).

1 The run and its two stops
===========================

The flow started at commit 01d7a7e. Synthesis to placement took 12 minutes, the tree stage 2, global
route 5 and detailed route 52. The ECO stopped after 72 minutes, in its second antenna round, where
``repair_antennas`` legalizes its diodes and found no site for one of four::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ANTENNA_527
    [ERROR DPL-0036] Detailed placement failed.

Only the sites whose filler the round clears (10 x 4 um round each failing pin, and the halo for a bank's
pins) are free then, and the round's seven nets included two bank data pins (``A_DIN[2]`` of hsc2 and
pwd0). Commit 8bf88be makes such a round take its diodes out again, clear filler over 40 x 12 um, and
repair once more; a round that legalizes at once runs as before. ``make signoff`` then went on in the same
clone from the routed database: the stage's input hash reran the ECO and every stage after it. The route
stage also sources ``flow/antenna.tcl``, but its stage inputs did not list the file, so make did not
rerun it; its rounds legalized at once and took the unchanged path, so the routed database is the one
that commit 8bf88be gives. Commit 16bbbaa adds the file to the route stage's inputs. In the rerun the
fallback acted once::

    antenna: no site for a diode (DPL-0036); 13 diodes of the round taken out, filler cleared 40 x 12 um
    [INFO GRT-0015] Inserted 13 diodes.

The sizing stage then stopped at once on its placement check (14 overlaps, ``DPL-0033``): its
legalization had moved only the 15 new buffers, not the 27 cells it had resized. Read on the ECO's
database, every standard cell was ``FIRM`` (196,248 of them, against 100 bond pads in ``route.odb``):
the placer inside ``repair_antennas`` had left them so when its legalization stopped, and the sizing stage
locks and frees only ``PLACED`` cells. Commit 84e739d makes the sizing stage set such cells ``PLACED``
again before it starts; pads, bond pads and banks keep their status. The run went on from the ECO's
database. Commit 16bbbaa had added ``flow/antenna.tcl`` to the route stage's inputs, which would have
made make route again from global route; since the routed database does not depend on the fallback path,
the route stage's input list in the build folder was written again with the new file and ``route.odb``
touched, by hand, so that make went on from the sizing stage. That is the one hand step of this run.
A dry run of make (``make -n signoff``) made before the restart ran the sign-off recipe all the same,
since the recipe calls make itself; on the unfinished build it only emptied the sign-off folder and
rewrote ``runs/signoff.csv``, which was restored from the commit before the run went on.

2 Flow figures
==============

Stage reports (``build/flow/reports/``), slow corner for setup, fast for hold; ``lnk_tx_clk`` is the
transmit window, which the flow leaves to sign-off:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r24                  | r26                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | +0.048 / -0.145 ns   | -0.017 / -0.160 ns   |
| setup                                         |                      | (one core endpoint,  |
|                                               |                      | ``u_pcix_rx.head``   |
|                                               |                      | to ``slot[0]``)      |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.575 / -1.461 ns   | -3.779 / -2.401 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 4,102                | 4,077                |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.709 / 0.000 ns    | -0.495 / -1.530 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the first sizing stage, on the          | \-                   | +0.375 / +0.370 ns   |
| extraction from before it                     |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| ``pcix_clk`` hold before the first sizing     | \-                   | +0.124 ns            |
+-----------------------------------------------+----------------------+----------------------+

The ECO's hold repair left ``pcix_par``'s output enable at +0.017 ns (``RSZ-0064``), as in r24, and
``flow/port_hold.tcl`` then put delay cells ahead of the pad inputs of seven outputs in two rounds::

    port hold: pcix_par 0.017 ns, setup 3.767 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_par/c2p_en
    port hold: pcix_serr_n 0.072 ns, setup 3.416 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_serr_n/c2p_en
    port hold: pcix_frame_n 0.100 ns, setup 3.618 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_frame_n/c2p_en
    ...
    port hold: pcix_par 0.108 ns, setup 3.471 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_par/c2p_en
    port hold: pcix_frame_n 0.148 ns, setup 3.507 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_frame_n/c2p_en

(12 cells; the ECO's holds are on its own extraction, with the margin of 0.15 ns.)


3 Timed BIST at slow: the five setup messages read in the waveforms
===================================================================

r24's timed BIST run at slow failed on five setup messages at 815.3 to 815.7 ns (r24's record, section
5). The same run was repeated on r24's netlist and slow SDF with a probe module beside the bench, which
printed the reset, clock, data and output pins of the five registers from 812 to 822 ns
(``cver +maxdelays``, the five messages came again at the same times)::

    814680 ps  RESET_B of u_lnk_if.tx_fall_frame falls
    815298 ps  RESET_B of tx_state[0] and tx_state[3] fall
    815339 ps  RESET_B of u_fifo_lnk_tx.read_gray[1] falls
    815368 ps  RESET_B of low_last falls
    815627 ps  first flagged clock edge (tx_fall_frame); 815716 to 815724 ps the other four

Each flagged clock edge comes 0.26 to 0.95 ns after that register's own ``RESET_B`` has fallen, with
its output already at the reset value, and the reset stays asserted for the rest of the run. The data
that changed inside the setup window came from other registers of the same domain as the reset reached
them. The kit's cell model checks setup on D whatever ``RESET_B`` is, and so does its Liberty (the
``setup_rising`` arc of ``sg13g2_sdfrbpq_1`` has no ``when``), so the check is made as the kit states it,
on a register that its reset holds. The run keeps its pass line, and it stays a listed fail.

4 Core clock skew: what makes r24's 0.766 ns
============================================

The late arrival of every ``core_clk`` register at slow, read from r24's final database and sign-off
extraction with the own check's method (a script of the build folder that also walks each register's
clock cells up to the pad), without the banks:

+-----------------------------------------------+----------------------+
| Arrival at slow                               | Registers            |
+===============================================+======================+
| 2.615 to 2.72 ns                              | 54                   |
+-----------------------------------------------+----------------------+
| 2.72 to 3.15 ns                               | 9,918                |
+-----------------------------------------------+----------------------+
| 3.15 to 3.381 ns                              | 402                  |
+-----------------------------------------------+----------------------+

The early 54 are mostly collar registers of the western banks (hsc0 15, pwu0 14, drc0 13), 42 of them
ungated, on taps at the west end of the trunk (``core_clk_tap_1_0``, ``core_clk_tap_2_0``). The late 402
are all behind clock gates (``u_tlp_tx.u_header_gate`` 72, the ``u_fifo_lnk_tx`` storage gates 54,
``u_bank_pwd1``'s capture gate 32, ``u_seq_table``'s drain gate 29 and entry gate copies), while 7,974
other gated registers lie in the middle band. Counted from the pad, the registers of both tails pass
through 16 or 17 clock cells, as the middle band does, so the tails are not a difference in the number of
levels; their stage delays were not read one by one. The tree builder balances each gate's and each tap's
subtree on its own, not against one another. Bringing the 456 registers of the tails inside the 0.43 ns
of the rest was not tried in this run.

5 Sign-off, own checks and hand-off
===================================

The flow ended with the final stage at 11:24 (``final: 0 nets routed again where the extraction split
them``). ``signoff run signoff/gorse_pxb.toml -j 14 --record`` then took 65 minutes, DRC the longest
(3,914 s)::

    OPEN  electrical   19 of 28 items passed (bidirectional pads at 10.39 pF, pending row)
    OPEN  slack        55 of 57 items passed
            fail output_setup/func/slow_1p08V_125C: -0.098408 ns, lnk_rx_clk to lnk_tx_data[4]; 6 of 55 endpoints
    FAIL  clocks       27 of 28 items passed
            fail pending/*: nothing fails under the pending row gorse_pxb:clocks: remove the row
    OPEN  routing      5 of 6 items passed (top_layer, tool: row)
    PASS  drc          3 of 3 items passed (extra rule decks not run; 1,484 Pad.fR markers inside
                       the kit's pad cells not counted)
    SIGNOFF FAIL gorse_pxb (not signed off): 25 passed; failed: clocks; open: routing, slack, electrical

Clock pin slew is 115.75 ps at typical (0 of 13,070 pins over 150 ps), so run r25's change closed that
class; the ``clocks`` row of ``signoff/pending`` is removed after this run, and no whole sign-off has run
since, so this run's verdict line stays FAIL. Core setup +0.363 ns (FIFO word path to ``ad_out[14]``),
hold +0.094 ns, worst output hold +0.167 ns (``pcix_cbe_n[3]``), IR VDD 0.50% and VSS 0.42%, power
179.3 mW; every other check passed. Own checks (``make own-checks``): scan shift 8 chains, 5,059 bits,
pass; BIST 41.8 us, pass; four-state check pass; layout check fails on ``core_clk`` skew 0.521 ns and
``lnk_rx_clk`` skew 0.561 ns at slow (budget 0.50), passes utilization (0.522, 0.633), spares (138.8 um),
decaps (24,385 of 24,385), current density (33.4%) and top layer.

Hand-off: the watcher of each of the run's three starts saw the parasitics line, so ``make handoff`` and
``make handoff-sims`` ran three times, partly at once, in the same folders. The last ``make handoff``
printed ``HANDOFF PASS 16 views``; of the simulations, two scan runs failed (``reference run: no flush
result``, runs sharing one folder), and one set gave scan SDF pass at slow and fast (5,058 flush, 12,556
captured bits, no message), BIST SDF pass at fast (43.9 us) and fail at slow on five timing-check
messages as in r24 (section 3). The simulations were not run again alone. No layout picture of r26 was
made, and the strict antenna deck was not run.
