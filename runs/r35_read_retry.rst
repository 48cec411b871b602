.. ============================================================================
.. r35_read_retry.rst
.. Host read retried on PCI-X, and its layout run
.. ============================================================================

==================================================
r35 Host Read Retried on PCI-X, and New Layout
==================================================

The first mend of the host read dropped after another read's error message (commit 562f92a) held that
read in ``core_pcix_rx`` until the downstream non-posted queue had room. While it waited, the headers
and data of later host writes and split completions waited behind it in ``p2c_hdr`` and ``p2c_data``,
against the passing rules of the interface specification, section 7.1. The PCI-X target tests the data
FIFO's room only at the attribute phase and takes every data phase after it, so the words that found
``p2c_data`` full were lost.

The PCI-X target can take more reads than the queue holds because a failed read's error message frees
its record entry while the read keeps its queue entry until its last piece is cut. ``cfg_core`` now
sends a Gray count of the host reads that have left the queue (``read_freed_gray``), ``pcix_if`` counts
the reads it accepts against it and retries a host read while eight are queued, and ``core_pcix_rx``
pushes every read at once (commit 9a5e984). The count crosses through four more ``gen_count_sync``
chains under the 6 ns pointer bound. Run r35 is the layout of the mended RTL from an empty build folder.

1 Bench runs before and after the mend
======================================

Two directed runs were added (commit b31d912), both on the input of ``read_after_error`` with the
companion holding its one non-posted credit: a 3072-byte host read fails on its first piece with UR,
seven host reads of 1 to 512 bytes fill the queue, and one more host read of 128 bytes follows the
error message. ``np_wait_passing`` then issues a 300-byte host write and a 200-byte device read and
requires both at the device within 20 us while the credit is held. ``np_wait_data`` issues three host
writes (300, 600 and 150 bytes) and three device reads (128, 512 and 333 bytes) and returns the credit
20 us later, and the scoreboard compares every MWr and CplD byte with the data phases that the bridge
accepted. The host model lets a queued write go ahead of a read that the bridge retried, as the ordering
rules allow, in these two runs only.

+----------------------+------------------------------------------------------------+----------------+
| Run                  | First failure on the RTL of commit d20f4c8                 | 9a5e984        |
+======================+============================================================+================+
| ``np_wait_passing``  | the MWr of the 300-byte host write (0 bytes arrived) and   | pass, both at  |
|                      | the CplD of the 200-byte device read did not reach the     | the device     |
|                      | device within 20 us with the non-posted credit held (at    | after 7.3 us   |
|                      | 27123.7 ns)                                                |                |
+----------------------+------------------------------------------------------------+----------------+
| ``np_wait_data``     | MWr at 83040100 byte 64 is 8f, the host wrote 9a (at       | pass           |
|                      | 47902.3 ns)                                                |                |
+----------------------+------------------------------------------------------------+----------------+

Byte 64 is the first byte of the 17th word, one past the 16 entries of ``p2c_data``. With the error
limit raised, ``np_wait_data`` on the old RTL goes on to fail the CplD of the 128-byte device read
(ends at 00105074, not at the 64-byte RCB, and its bytes differ from the host's split completion). On
the mended RTL, ``read_after_error`` sees its late read retried 116 times before it is taken, and the 25
earlier bench and extra runs all pass.

2 Function checks
=================

CI on a clean clone of a5bf2fa (``.ci/run``, empty HOME, beside this run's global and detailed route)
passed in 23 minutes 48 seconds::

    PASS  bench        15 of 15 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 1235 s
            note: survivor 13 (all): rtl/sram_bank.sv:177: u_core.u_buf_mgr.u_bank_hsc2.bist_fail is never reset
            note: survivor 105 (control): rtl/pcix_initiator.sv:587: 'devsel_q && !trdy_q' stuck at 1, in the logic of u_core.u_pcix_if.u_initiator.is_retry
    PASS  coverage     3 of 3 items passed, 1330 s

The mutants read 96.7% and 95.0% (90.0% and 95.0% by the bench's own runs alone), and coverage 98.48% of
lines and 97.55% of branches, with the two survivors of release 1.1 and their reasons in
``signoff/pending``. ``make formal`` passes, its two bad inputs failing as they must, and the placement
check's bad-input case ``pointer_bound`` now reports 57 problems, the four new stages included.

3 Layout
========

``make layout FLOW_THREADS=14`` started at 10:30 in a clean clone of commit c8fb558 with an empty build
folder. It stopped at 13:13 in the port stage, which found no output under its hold margin and no clock
pin over its slew limit, and then failed on its early end::

    ports: no output under the hold margin of 0.05 ns, no clock pin over 0.18 ns
    Error: ports.tcl, 95 invoked "return" outside of a proc.

Commit cf543e3 ends the stage with ``exit`` there. The same command in the same clone at cf543e3 found
every earlier stage's inputs unchanged, ran the port stage again (13:14 to 13:15, no edit) and wrote the
filled GDS at 13:19, 2 hours 49 minutes after the start. Detailed route needed two antenna rounds (60
and 7 diodes), the ECO three (122, 16 and 3), and the first sizing stage one (2). Stage reports, slow
corner for setup, fast for hold:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r33                  | r35                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -3.435 / -0.992 ns   | -0.181 / -0.113 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | +0.204 / -0.013 ns   | +0.117 / +0.009 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.768 / -2.249 ns   | -2.486 / -1.834 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 3,918                | 3,818                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 11                   | 3                    |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.296 / -0.305 ns   | -1.564 / -0.607 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the second sizing stage                 | +0.406 / +0.361 ns   | +0.374 / +0.148 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``core_clk`` registers at slow,   | 0.600 / 0.393 ns     | 0.563 / 0.436 ns     |
| before / after (stage's own extraction)       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``lnk_rx_clk`` registers, before  | 0.734 / 0.510 ns     | 0.507 / 0.383 ns     |
| / after                                       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

The sizing stages left ``pcix_clk`` at +0.148 ns, under their 0.35 ns margin for fill. The path is a
FIFO word path under its 8 ns bound, from ``u_fifo_c2p_rd`` word 1 to ``u_pcix_if.ad_out[31]``, with two
long nets that the sizer cannot mend by cell size (0.185 pF on a ``sg13g2_nor2_2`` at 1.195 ns of slew,
and 0.271 pF on a ``sg13g2_nor2b_2`` at 1.741 ns, on the first sizing stage's extraction). The skew stage
met 0.436 ns for ``core_clk`` on its own extraction, without its stop, and the port stage had nothing to
do.

4 Sign-off and hand-off
=======================

``make signoff FLOW_THREADS=14 THREADS=14`` started in the same clone at 13:22 and found the layout up to
date. Its command was stopped at 13:39, once ``crossings`` had failed in the func and bist modes::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_pcix_if.generation[2] (pcix_clk)
        to u_core.u_cfg_core.gen_sync_gen[2].u_sync.stage[0] (core_clk)

Synthesis of the mended RTL merged the top bit of ``pcix_if``'s generation count with its Gray twin
``gen_gray[2]`` and kept the binary name. Commit 34fa04b names both in the tag generation's entry, and the
same command at 34fa04b ran from 13:40 to 14:23::

    PASS  crossings    14 of 14 items passed, 216 s
    PASS  slack        57 of 57 items passed, 513 s
    PASS  clocks       27 of 27 items passed, 949 s
    OPEN  routing      5 of 6 items passed, 1426 s
    PASS  lvs          25 of 25 items passed, 1759 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 2383 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

    PASS  utilization: start 0.523, final 0.635
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 141.3 um of one
    PASS  decaps: 24908 of 24908 row gaps wide enough for a decap hold one
    PASS  current_density: 1345058 resistors of VDD, VSS, worst 27.5% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63834 routed signal nets of 63836, wired on Metal1 to Metal5 only

The two open checks are the pending rows: the bidirectional pads' load (48 pins at 10.39 pF at slow) and
the top-layer count of the bond pads' pins (``tool:``, 74 nets, unchanged after the command's closing
notes were revised). Worst figures from the timing reports:

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r34                  | r35                  |
+===============================================+======================+======================+
| Transmit window setup at slow / typical /     | +0.181 / +0.210 /    | +0.187 / +0.214 /    |
| fast                                          | +0.267 ns            | +0.273 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical / fast | +0.354 / +0.547 /    | +0.349 / +0.541 /    |
|                                               | +0.695 ns            | +0.692 ns            |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` setup at slow                    | +0.405 ns            | +0.406 ns            |
+-----------------------------------------------+----------------------+----------------------+
| FIFO word path at slow                        | +0.351 ns            | +0.149 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.113 ns            | +0.055 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast                           | +0.126 ns            | +0.175 ns            |
|                                               | (``pcix_cbe_n[2]``)  | (``pcix_irdy_n``)    |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 109.67 ps            | 106.1 ps             |
+-----------------------------------------------+----------------------+----------------------+
| IR drop, VDD / VSS                            | 0.47 / 0.43%         | 0.55 / 0.45%         |
+-----------------------------------------------+----------------------+----------------------+
| Power on the workload, wire length            | 180.0 mW,            | 181.1 mW,            |
|                                               | 6,142,250 um         | 6,121,454 um         |
+-----------------------------------------------+----------------------+----------------------+

The worst hold path at fast ends on bank hsc1's ``A_DIN[62]`` from ``gen_ingress[1].wdata_q[62]`` (func
and shift), and the worst ``core_clk`` setup path runs from ``u_tlp_tx.drained_entry[0]`` to
``u_seq_table.state[44]``. The FIFO word path is the one of section 3, so by the fill estimate of the
specification's section 8.5 (about 0.12 ns on the FIFO word paths) it keeps about 0.03 ns. The own clock
check reads ``core_clk`` at 0.487, 0.304 and 0.200 ns and ``lnk_rx_clk`` at 0.383, 0.345 and 0.468 ns at
slow, typical and fast. ``runs/signoff.csv`` is this run's record.

A ``make handoff`` started by hand at 13:51 began its own ``signoff run``, since the target signs the
flow's database off first, and was stopped within a minute, once that run had refused the busy folder.
Its ``make own-sims`` had already reopened ``build/own_sims.log``, so the scan line of the sign-off's own
simulations was lost from that log (BENCH, BIST and XCHECK lines survive). The scan shift was run again
alone on the final netlist::

    SCAN PASS 8 chains, longest 2250, 5351 bits checked

``make handoff HANDOFF_FLOW=/var/cache/...`` (the flow folder by its own path, so that nothing is signed
off or rebuilt) then gave "HANDOFF PASS 16 views, LEF and 3 Liberty models loaded back", and ``make handoff-sims`` the
same way, beside the end of sign-off, passed from 14:14 to 14:47::

    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2250, 5350 flush bits checked, 12841 captured bits checked, 0 timing-check messages
    SCAN SDF PASS fast_1p32V_m40C: (the same figures)
    BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS slow_1p08V_125C: bank hsc2 stuck, reported alone, after 43.9 us, BRIDGE_STATUS 0040000a, 0 timing-check messages

Each line also says that 165 synchronizer first stages are left unchecked, as the timed simulations
leave them.

The stricter copy of the kit's antenna deck (written at run time as 'signoff help closing' gives it; 28
minutes) marks gates at 13 places in r35's GDS, each on Metal2 or Metal3 and every layer above
(cumulative ratio, limit 200). Nine lie inside banks, where their input pins meet the core's nets, two
are flip-flop inputs of bank pwd0's collar, and two were not traced:

+------------------------------------------+-----------------------------------+-----------------+
| Gate (um)                                | Instance                          | Ratio           |
+==========================================+===================================+=================+
| (3702.6, 1586.6 to 1589.2), two places   | bank hsc3                         | 242.4           |
+------------------------------------------+-----------------------------------+-----------------+
| (3665.6, 1094.8 to 1101.7), two places   | bank pwd1                         | 203.9, 211.6    |
+------------------------------------------+-----------------------------------+-----------------+
| (2839.6, 1135)                           | bank pwd0                         | 208.9           |
+------------------------------------------+-----------------------------------+-----------------+
| (582.9, 540)                             | bank drc0                         | 206.7           |
+------------------------------------------+-----------------------------------+-----------------+
| (3884.9, 1550), (4109.7, 1550)           | bank hsc3                         | 205.8, 201.0    |
+------------------------------------------+-----------------------------------+-----------------+
| (4004.8, 1135)                           | bank pwd1                         | 202.4           |
+------------------------------------------+-----------------------------------+-----------------+
| (2813.9, 1170 to 1175), two places       | ``u_bank_pwd0.bist_addr_q[8]``    | 200.4           |
|                                          | and ``bist_addr_q[1]``            |                 |
+------------------------------------------+-----------------------------------+-----------------+
| (3348.8, 770 to 775), two places         | not traced                        | 201.7           |
+------------------------------------------+-----------------------------------+-----------------+

The one inside bank hsc3 at 242.4 is over the 220 that the command's closing notes let stand. Sign-off's
antenna check and the kit's own deck pass every one of them. No diode was added for them.

The bad-input cases ran on r35's layout and views after sign-off. ``make layout-cases``: each of the eight
cases was stopped by its check (for example "FAIL  clocks: core_clk skew 2.620 ns at slow_1p08V_125C over
its 0.50 ns budget" and "FAIL  top_layer: 1 problems: _00000_ has a wire on TopMetal2").
``make handoff-cases`` caught all three::

    bad input caught: hsc2 reported
    bad input caught: u_core.u_order_down.gen_p_store[8].entry[48]$_DFF_P_ 39.8 ns late, 40 ns scan-data setup
    bad input caught: slow delays in the fast model, typical model cut short

CI on a clean clone of e7c999f, which holds this run's record, passed in 26 minutes 41 seconds. Not run
on r35: ``make pads-doc`` (the pad ring is unchanged).
