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
