.. ============================================================================
.. r30_skew_rule.rst
.. Skew stage with its setup rule, and the netlist simulations: run r30
.. ============================================================================

=====================================================================
r30: Skew Stage with its Setup Rule, and the Netlist Simulations
=====================================================================

Run r29 closed the own clock check on release 1.0's sized database, but its skew stage took the core's
worst setup path to +0.233 ns, inside the 0.35 ns that the sizing stage holds for metal fill, and its BIST
simulation of the final netlist timed out. Run r30 repeats the restart with the stage's setup rule, and
reads both simulation misses: the BIST time-out and release 1.0's timed BIST fail at slow.

1 How the run was made
======================

r30 is a copy of r29's build folder, whose stages up to ``size2`` are r27's own databases, under a
checkout of commit 6832b2d with the simulation scripts and ``Makefile`` of commit c676b47.
``make flow-skew FLOW_THREADS=8`` printed ``flow: skew inputs changed`` and ran the skew stage alone
(25 minutes); ``make layout FLOW_THREADS=8`` then ran ``skew_extract``, ``final`` and ``gds``. The whole
``signoff run signoff/gorse_pxb.toml -j 12`` ran without ``--record``, with ``make handoff``, ``make
handoff-sims`` and ``make handoff-cases`` beside it once its extraction was written, ``make own-sims``
beside its last 20 minutes, and ``make layout-checks`` after it. The run does not start from an empty build folder, so it is not a release.

2 The setup rule
================

In r29 the stage's own view read core setup +0.390 ns before its edits and +0.217 ns after them: two of
its 22 edits brought the 72 registers under ``u_tlp_tx``'s header gate earlier, and they capture the
path from ``u_seq_table.grant[0]``. The stage now keeps an edit only if the worst setup slack of the
captured clocks (the forwarded ``lnk_tx_clk`` left out, as in the ECO stage) stays at 0.35 ns or above,
or gets no worse where it already stood below. A bypass first moves the loads to the driving buffer's net,
and the buffer and its net are removed only once the edit is kept. The stage's lines, shortened::

    worst setup before the edits: 0.360 ns, floor 0.35 ns
    core_clk before: 2.568 to 3.103 ns, skew 0.535 ns, 10374 registers
      resize core_clk_tap_2_5_gates2 to sg13g2_buf_16 not kept (setup 0.317 ns after it)
      bypass clkbuf_0_u_core.u_tlp_tx.header_clk not kept (setup 0.306 ns after it)
      resize core_clk_tap_1_0_regs0 sg13g2_buf_16 to sg13g2_buf_1 (...): domain now 2.598 to 3.112 ns
      resize core_clk_tap_2_0_regs0 sg13g2_buf_16 to sg13g2_buf_1 (...): domain now 2.659 to 3.112 ns
      ... three more early-side resizes (two gate drivers to sg13g2_buf_4, one to sg13g2_buf_1) ...
      no subtree at either end can be changed
    core_clk after:  2.681 to 3.112 ns, skew 0.431 ns, 10374 registers
    lnk_rx_clk before: 2.468 to 3.018 ns, skew 0.549 ns, 476 registers
      resize lnk_rx_clk_gates1 sg13g2_buf_8 to sg13g2_buf_16 (...): domain now 2.472 to 2.873 ns
      bypass clkbuf_0_u_core.u_fifo_lnk_rx.gen_storage\[6\].u_gate.gated_clk (...): domain now 2.472 to 2.840 ns
    worst setup after the edits: 0.360 ns
    worst hold after the edits: 0.112 ns

With the late side of ``core_clk`` held by the rule, the stage closed the window from below: the western
collars' register roots and three gate drivers of the earliest ``u_seq_table`` and ``u_order_down``
subtrees became smaller buffers. Seven edits in all; 11 nets were routed again (93, 8, 6, 0 violations)
with no antenna violation.

3 Results
=========

The own clock check on r30's final database and sign-off extraction, against r29:

+----------------+------------------+----------------------+----------------------+-----------+
| Domain         | Corner           | r29                  | r30                  | Budget    |
+================+==================+======================+======================+===========+
| ``core_clk``   | slow             | 2.568 to 3.037,      | 2.674 to 3.105,      | 0.50      |
|                |                  | 0.469                | **0.431**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.296 / 0.193        | 0.273 / 0.177        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| ``lnk_rx_clk`` | slow             | 2.471 to 2.854,      | 2.472 to 2.854,      | 0.50      |
|                |                  | 0.382                | **0.382**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.364 / 0.476        | 0.364 / 0.476        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| Bank offset    | slow             | 0.300                | 0.408                | 0 to 1.5  |
+----------------+------------------+----------------------+----------------------+-----------+
| Port groups    | slow             | 0.275 / 0.243        | 0.275 / 0.243        | 0.60      |
+----------------+------------------+----------------------+----------------------+-----------+

Timing at sign-off, against r27 and r29:

+---------------------------------------------+-------------+-------------+-------------+
| Figure                                      | r27         | r29         | r30         |
+=============================================+=============+=============+=============+
| Worst setup at slow (FIFO word path, 8 ns)  | +0.360 ns   | +0.233 ns   | +0.360 ns   |
+---------------------------------------------+-------------+-------------+-------------+
| ``grant[0]`` to ``header_word[9]``          | +0.400 ns   | +0.233 ns   | +0.402 ns   |
+---------------------------------------------+-------------+-------------+-------------+
| Worst hold at fast                          | +0.116 ns   | +0.104 ns   | +0.116 ns   |
+---------------------------------------------+-------------+-------------+-------------+
| Transmit window at slow                     | -0.084 ns   | -0.084 ns   | -0.084 ns   |
+---------------------------------------------+-------------+-------------+-------------+

The core's worst internal path is +0.392 ns (``u_seq_table.read_select[15]`` to ``drain_requester[21]``),
so the fill margin holds again. Sign-off, as printed::

    OPEN  electrical   19 of 28 items passed, 585 s   (the bidirectional pads' 10.39 pF, pending row)
    OPEN  slack        55 of 57 items passed, 614 s   (output_setup -0.083803 ns at slow, lnk_tx_data[5])
    OPEN  routing      5 of 6 items passed, 2632 s    (top_layer, tool: row)
    PASS  lvs          25 of 25 items passed, 2817 s
    PASS  drc          3 of 3 items passed, 4466 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, slack, electrical; not
    applicable: frozen, rebuilt, levels, faults

Its figures: clock pin slew 121.97 ps at typical, power 179.2 mW (136.3 mW in the pads), IR drop 0.50%,
0 DRC markers, 519,157 vias, 6.08 m of wire. The top-layer item, retried with signoff 1.6d, still counts
the 74 signal pads' bond-pad pins on TopMetal2.

Own checks, as printed::

    SCAN PASS 8 chains, longest 2202, 5059 bits checked
    BIST PASS finished after 41.8 us, BRIDGE_STATUS 0000001a
    XCHECK PASS 352 samples, every control output known
    PASS  utilization: start 0.522, final 0.633
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 138.8 um of one
    PASS  decaps: 24383 of 24383 row gaps wide enough for a decap hold one
    PASS  current_density: 1339874 resistors of VDD, VSS, worst 33.5% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63246 routed signal nets of 63248, wired on Metal1 to Metal5 only

``make layout-cases`` on r30's database: each of the eight bad inputs failed its own check (``clocks``,
``decaps``, ``current_density``, ``fill``, both ``spares`` cases, ``top_layer``, ``utilization``), so the
target passed.

The routed picture of r30 (``runs/route_r30.png``, 800 x 400 from its final DEF by ``flow/image.py``) is
the same image as r27's and r29's at that scale, since only clock buffers changed.

4 The BIST simulation time-out
==============================

The simulation binary built for r29's final netlist, run again with its output line-buffered while the
skew stage of r30 ran at 8 threads, printed ``bist: finished after 41.8 us`` at 179.1 us of simulated
time, as r27's did, and ``BENCH PASS`` after 678.9 s of wall time (``speed 290.784 ns/s``; r27's netlist
ran at 334.4 ns/s in 589.5 s). The model did not hang: this run was about 15% slower than r27's, and both
of r29's earlier runs went past the script's 900 s bound. What else ran during the second of them was not
recorded. Its log was empty because the killed process had not flushed its output. The bound is now
2,400 s, and ``make signoff`` runs the simulations beside the command. On r30's netlist the run took
567 s, beside the last part of sign-off.

5 The timed BIST run at slow
============================

Release 1.0's timed BIST run at slow failed on four setup messages at link-domain registers at 0.815 us,
when the bench's write of ``LINK_DISABLE`` asserts the link domain's reset. A probe module beside the
bench, on r27's netlist and slow SDF (``cver +maxdelays``), printed each register's ``RESET_B`` and clock:

+-------------------------------------+--------------------+--------------------+
| Register                            | ``RESET_B`` falls  | Flagged clock edge |
+=====================================+====================+====================+
| ``u_lnk_if.tx_fall_frame``          | 814.556 ns         | 815.641 ns         |
+-------------------------------------+--------------------+--------------------+
| ``u_lnk_if.tx_state[0]``            | 815.415 ns         | 815.765 ns         |
+-------------------------------------+--------------------+--------------------+
| ``u_fifo_lnk_tx.read_gray[1]``      | 815.441 ns         | 815.768 ns         |
+-------------------------------------+--------------------+--------------------+
| ``u_lnk_if.low_last``               | 815.488 ns         | 815.771 ns         |
+-------------------------------------+--------------------+--------------------+

Each register was held by its own reset at the flagged edge, with its output at the reset value, and the
data that moved came from registers that the reset reached first, as r26 had read. The kit's cell model
checks D whatever ``RESET_B``, so the message tells of no capture. The copies of the cell models that GPL
Cver reads (``scripts/handoff/cver_prepare.py``) now check a register's D, SCD and SCE only while its
``RESET_B`` and ``SET_B`` are high; the recovery and removal
checks, which judge the release, stay as the kit states them. Cver takes a single operator in a check's
condition, so a condition of several terms is a wire of the model.

With that condition, r27's slow run gives ``BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.8 us,
BRIDGE_STATUS 0000001a, 0 timing-check messages``. On r30's views every timed run passes: scan shift and
capture at slow and fast (5,058 flush and 12,556 captured bits, no message), BIST at slow (43.8 us) and
fast (43.9 us), and the stuck bit of bank hsc2 reported alone at slow.

The bad input of the scan run (``tests/cases/handoff/scan_late_flop.sh``), one chain register with its
clock-to-output delay raised to 39.8 ns, failed on flush bits only, with no timing-check message, both
with the old models on r27's views and with the new ones on r30's: the case then reported ``BAD INPUT
NOT CAUGHT``. It was not run on r27's views at release. The case now also raises that register's own
scan-data setup to the whole 40 ns cycle, so that every scan-data change it takes is flagged; every reset
is released in shift, so it also shows that the condition leaves a released register's checks on. On
r30's views it now prints::

    SCAN SDF FAIL slow_1p08V_125C: 410 of 5058 flush bits differ; 1255 of 12556 captured bits differ
    from the reference; 1780 timing-check messages
    bad input caught: u_core.u_order_down.gen_p_store[13].entry[45]$_DFF_P_ 39.8 ns late, 40 ns
    scan-data setup

and every message is that register's scan-data setup check, under its ``check_SCD`` condition. The other
two hand-off cases passed on r30's views within ``make handoff-cases`` (the stuck bit reported for
hsc2, and the fast model made from slow delays refused).

6 What stands
=============

- r30 is the best layout so far: every own check passes and sign-off is open only on the three pending
  items. It restarts from r27's sized database, so it is not a release; a whole ``make signoff`` from an
  empty build folder with the skew stage and the setup rule has not been made. r27's took 5 hours 50
  minutes with the own checks after the command, and the stage adds about 25 minutes.
- The late end of ``core_clk`` (the header gate's registers, 3.105 ns) stays where the setup rule holds
  it; the window closed from the early side, and the stage's view and the routed figure agree (0.431 ns).
- The stage's new buffers on the early side include three ``sg13g2_buf_1`` on register roots; sign-off's
  slew items pass and the clock pin slew is unchanged at 121.97 ps.
