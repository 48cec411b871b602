.. ============================================================================
.. r31_tx_clock_delay.rst
.. Delay on the forwarded link clock: run r31
.. ============================================================================

===============================================
r31: Delay on the Forwarded Link Clock
===============================================

The link transmit window was the last timing miss: with clock and data matched cell for cell, r30 read
setup -0.084 ns and hold +0.634 ns at slow on sign-off's extraction (typical +0.048 and +0.722 ns, fast
+0.161 and +0.808 ns). The worst pair in r30's slow path report is a data pad rising against the clock pad
falling, through the same ``sg13g2_IOPadOut30mA`` into 10 pF::

    4.422   17.328 ^ gen_lnk_tx_data[5].pad_lnk_tx_data/pad (sg13g2_IOPadOut30mA)
    3.752   16.344 v pad_lnk_tx_clk/pad (sg13g2_IOPadOut30mA)

Every corner had hold to spare, so the data lay at the late end of the window and a delay on the clock
alone centres it. The skew stage now puts one ``sg13g2_dlygate4sd1_1`` ahead of the clock's pad driver
(``lnk_tx_pad_driver_6``), on the routed database, and routes its two nets.

1 How the run was made
======================

r31 is a copy of r30's build folder under a checkout whose flow is that of commit 3b98c02; ``make
layout FLOW_THREADS=8`` ran the skew stage, ``skew_extract``, ``final`` and ``gds``, and ``signoff run
signoff/gorse_pxb.toml -j 12`` started on it.

2 Trials and the first pass
===========================

On r30's final database and slow and fast extractions, each corner in a session of its own, a delay cell
inserted by script and timed in a fresh session gave:

+---------------------------------------------+--------------------+--------------------+
| Delay cell                                  | Slow setup / hold  | Fast setup / hold  |
+=============================================+====================+====================+
| none (r30)                                  | -0.084 / +0.634    | +0.161 / +0.808    |
+---------------------------------------------+--------------------+--------------------+
| ahead of the clock pad, driving its wire    | +0.235 / +0.189    | +0.272 / +0.662    |
+---------------------------------------------+--------------------+--------------------+
| ahead of the clock's pad driver             | +0.209 / +0.316    | +0.282 / +0.678    |
+---------------------------------------------+--------------------+--------------------+

The trial's new net has no extracted parasitics. The first pass of r31 put the cell ahead of the pad, and
once routed and extracted the cell drove the pad driver's wire to the pad: sign-off read output hold
-0.757 ns at slow and -0.084 ns at typical (9 of 55 endpoints), so the clock came about 1.4 ns later, and
that pass was stopped. The cell now stands ahead of the pad driver, which keeps the wire.

3 Result
========

The transmit window on r31's sign-off extraction (``signoff run`` slack group, each corner alone), worst
pad of each check:

+------------+----------------------+----------------------+
| Corner     | r30 setup / hold     | r31 setup / hold     |
+============+======================+======================+
| slow       | -0.084 / +0.634      | **+0.155** / +0.382  |
+------------+----------------------+----------------------+
| typical    | +0.048 / +0.722      | +0.196 / +0.562      |
+------------+----------------------+----------------------+
| fast       | +0.161 / +0.808      | +0.259 / +0.704      |
+------------+----------------------+----------------------+

Sign-off, as printed::

    PASS  parasitics   3 of 3 items passed, 295 s
    OPEN  electrical   19 of 28 items passed, 312 s   (the bidirectional pads' 10.39 pF, pending row)
    PASS  corners      15 of 15 items passed, 325 s
    FAIL  slack        57 of 58 items passed, 327 s
            fail pending/*: nothing fails under the pending row gorse_pxb:slack: remove the row

Every timing item passes, so the ``slack`` row of ``signoff/pending`` is gone. The other worst figures are
r30's: setup +0.360 ns at slow (FIFO word path), hold +0.116 ns at fast.

4 What was not run
==================

The whole sign-off of r31 was still running when this record was written; its DRC, LVS, routing,
antenna, IR, gate-level and power groups, the own checks and the hand-off simulations were not read on
r31. The run restarts from r27's sized database, so it is not a release.
