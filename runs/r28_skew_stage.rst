.. ============================================================================
.. r28_skew_stage.rst
.. The skew stage on release 1.0's routed database: runs r28 and r29
.. ============================================================================

===========================================================
r28 and r29: Skew Stage on Release 1.0's Routed Database
===========================================================

Release 1.0 (run r27) missed the specification's 0.5 ns register skew at the slow corner in both
domains of the own clock check: ``core_clk`` 0.535 ns and ``lnk_rx_clk`` 0.549 ns. Runs r28 and r29 add
the skew stage (``flow/skew.tcl``) between the second sizing stage and the final one, and restart from
r27's sized database.

1 How the runs were made
========================

Each run is a copy of r27's build folder (``flow/`` of a clean clone of 0fc9280), under a checkout of a
later commit: r28 at 2cf3cea, r29 at d387763. ``make layout FLOW_THREADS=8`` ran only the stages whose
inputs changed (``flow: skew inputs changed``, then ``skew_extract``, ``final`` and ``gds``); every
stage up to ``size2`` is r27's own database. Then the whole ``signoff run signoff/gorse_pxb.toml`` ran
without ``--record`` (so ``runs/signoff.csv`` stays r27's), and ``make own-checks``. Neither run starts
from an empty build folder, so neither is a release; a whole ``make signoff`` with the skew stage, about
six hours, has not been made.

2 Cause: the tails of r27's arrivals
====================================

Late arrival of every counted register at slow, as the own check measures it (banks and port groups left
out), on r27's final database and sign-off extraction, grouped by the subtree that serves it:

+--------------+-----------------------------------------------------+-----------+-------------------+
| Domain       | Subtree                                             | Registers | Arrival (ns)      |
+==============+=====================================================+===========+===================+
| ``core_clk`` | trunk register root ``core_clk_tap_1_0_regs``       | 27        | 2.568 to 2.584    |
|              | (collars of pwu0 and drc0)                          |           |                   |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | trunk register root ``core_clk_tap_2_0_regs``       | 15        | 2.598 to 2.603    |
|              | (collar of hsc0)                                    |           |                   |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | the next earliest, ``u_seq_table`` entry gates      | 3 to 4    | from 2.659        |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | ``u_tlp_tx.u_header_gate``                          | 72        | 3.084 to 3.103    |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | ``u_buf_mgr`` ingress 0 spine gate                  | 75        | 3.028 to 3.042    |
+--------------+-----------------------------------------------------+-----------+-------------------+
| ``lnk_rx_clk`` | ``tx_fall_frame``, ``pair_data[6]`` (transmit,    | 2         | 2.468 to 2.469    |
|              | into ``ddr_out``)                                   |           |                   |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | receive FIFO storage gates 6 and 7                  | 74        | 2.973 to 3.018    |
+--------------+-----------------------------------------------------+-----------+-------------------+
|              | ``u_lnk_if.u_low_gate``                             | 16        | 2.952 to 2.955    |
+--------------+-----------------------------------------------------+-----------+-------------------+

The header gate's registers sat behind the gate's own ``sg13g2_buf_8``, a root buffer of the tree builder
that the ``sg13g2_buf_8`` fed alone, and three more levels (``clkbuf_0`` ... ``clkbuf_4_10__f``); the
western collars' registers hang on a three-buffer register root whose last two stages are the gate driver
and gate stand-ins of section 7.4 of the specification. Both tails are small subtrees at the ends of the
distribution: 42 and 147 of 10,374 ``core_clk`` registers.

3 The stage
===========

The stage measures every counted register's arrival on the second sizing stage's extraction at
sign-off's scale, and changes one subtree at a time, only where all loads below the changed buffer are
counted registers of the domain and none launches into an output pad's cell (the link's transmit
registers keep their place against the forwarded clock). It aims at 0.40 ns and stops when no subtree
at either end can be changed. Changed cells are legalized alone and only their nets are routed again.

r28 (2cf3cea) knew two edits: take out a series buffer above the latest subtree, and give the earliest
subtree a smaller top buffer. r29 (d387763) first gives the latest subtree a ``sg13g2_buf_16`` at the top
of its late-only part where a smaller buffer stands, and only then takes out a series buffer
(section 5).

4 r28
=====

The stage's own lines (``build/flow/reports/skew_clock.rpt``), shortened::

    core_clk before: 2.568 to 3.103 ns, skew 0.535 ns, 10374 registers
      bypass clkbuf_0_u_core.u_tlp_tx.header_clk (registers 3.084 to 3.103 ns): domain now 2.568 to 3.042 ns
      ... nine more bypasses under clock gates and one register root ...
      resize core_clk_tap_1_0_regs0 sg13g2_buf_16 to sg13g2_buf_4 (registers 2.568 to 2.584 ns before):
        domain now 2.598 to 2.984 ns, skew 0.386 ns
    lnk_rx_clk before: 2.468 to 3.018 ns, skew 0.549 ns, 476 registers
      bypass clkbuf_0_u_core.u_fifo_lnk_rx.gen_storage\[6\].u_gate.gated_clk: domain now 2.468 to 2.985 ns
      bypass clkbuf_0_u_core.u_fifo_lnk_rx.gen_storage\[7\].u_gate.gated_clk: domain now 2.468 to 2.955 ns
      bypass clkbuf_0_u_core.u_lnk_if.low_clk: domain now 2.468 to 2.912 ns, skew 0.444 ns
      no subtree at either end can be changed
    worst hold after the edits: 0.094 ns

Its setup view fell from +0.390 to +0.290 ns (``core_clk``) and hold from +0.116 to +0.094 ns, so no
hold repair ran. Detailed routing of the 14 joined nets and one resized cell ended with 0 violations
(11, 6, 0), and antenna checks found none.

The own clock check on r28's final database and sign-off extraction:

+----------------+------------------+----------------------+----------------------+-----------+
| Domain         | Corner           | r27                  | r28                  | Budget    |
+================+==================+======================+======================+===========+
| ``core_clk``   | slow             | 2.568 to 3.103,      | 2.598 to 3.029,      | 0.50      |
|                |                  | 0.535                | **0.431**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.333 / 0.206        | 0.264 / 0.185        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| ``lnk_rx_clk`` | slow             | 2.468 to 3.018,      | 2.468 to 3.011,      | 0.50      |
|                |                  | 0.549                | **0.543**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.366 / 0.478        | 0.366 / 0.478        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| Bank offset    | slow             | 0.302                | 0.333                | 0 to 1.5  |
+----------------+------------------+----------------------+----------------------+-----------+
| Port groups    | slow             | 0.275 / 0.243        | 0.275 / 0.243        | 0.60      |
+----------------+------------------+----------------------+----------------------+-----------+

``core_clk`` meets the budget. The routed header subtree came 0.074 ns earlier, where the stage's view,
in which the joined net kept only the gate buffer's old short wire, had read 0.12 ns. ``lnk_rx_clk`` did
not move: the receive FIFO's storage 6 subtree went from 3.006 to 3.018 ns to 2.992 to 3.011 ns, because
the bypassed root buffer had fed eight leaves, which the gate's ``sg13g2_buf_8`` now drives over their
wires. The link domain's earliest registers are transmit registers, which the stage leaves alone.

Sign-off on r28, lines as printed::

    OPEN  electrical   19 of 28 items passed   (the bidirectional pads' 10.39 pF, pending row)
    OPEN  slack        55 of 57 items passed   (transmit window -0.083803 ns at slow, pending row)
    OPEN  routing      5 of 6 items passed     (top_layer, tool: row)
    PASS  drc          3 of 3 items passed, 4620 s
    PASS  lvs          25 of 25 items passed, 2622 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, slack, electrical; not
    applicable: frozen, rebuilt, levels, faults

Own checks on r28 (``make own-checks``): ``SCAN PASS 8 chains, longest 2202, 5059 bits checked`` and
``XCHECK PASS 352 samples, every control output known``; the BIST simulation failed on its 900 s time-out
(``BIST FAIL time-out after 900 s``; it ran in 590 s in r27), while r29's sign-off, its simulations and a
CI run loaded the machine with about 19 runnable threads on 15 cores; it was not run again on r28. The
layout checks did not run within ``make own-checks``: the checkout had moved on to d387763 by then, so
make began to rebuild the skew stage for it, and that rebuild was stopped. ``scripts/check_layout.tcl``
was run by hand on r28's database and extraction instead (table above; utilization, spares and decaps
pass); current density and the top-layer check were not run on r28.

Worst figures at sign-off against r27: ``core_clk`` setup at slow +0.330 ns (r27 +0.360 ns), now from
``u_seq_table.grant[0]`` to ``u_tlp_tx.header_word[9]``, whose registers capture earlier; hold +0.116 ns
at fast (unchanged); worst output hold +0.148 ns (unchanged); transmit window -0.084 ns at slow
(unchanged, the stage does not touch the transmit clock); clock pin slew 121.97 ps at typical; power
179.2 mW; IR drop 0.50%.

5 r29
=====

On r28's routed extraction, ``lnk_rx_clk_gates1``, the ``sg13g2_buf_8`` that drives the gates of the
receive FIFO's storage 6 and 7 and of ``u_low_gate``, brought their registers 0.18 ns earlier as a
``sg13g2_buf_16`` (storage 6 from 2.992 to 3.011 ns to 2.810 to 2.830 ns), and the transmit registers
moved by 0.004 ns. The stage now tries that first. Its own lines for r29::

    core_clk before: 2.568 to 3.103 ns, skew 0.535 ns
      resize core_clk_tap_2_5_gates2 sg13g2_buf_8 to sg13g2_buf_16 (header gate's registers 2.911 to 3.103 ns
        before): domain now 2.568 to 3.042 ns
      ... two more gate drivers to sg13g2_buf_16 and 17 bypasses ...
    core_clk after:  2.568 to 2.967 ns, skew 0.399 ns
    lnk_rx_clk before: 2.468 to 3.018 ns, skew 0.549 ns
      resize lnk_rx_clk_gates1 sg13g2_buf_8 to sg13g2_buf_16: domain now 2.472 to 2.873 ns, skew 0.401 ns
      bypass clkbuf_0_u_core.u_fifo_lnk_rx.gen_storage\[6\].u_gate.gated_clk: domain now 2.472 to 2.840 ns
    lnk_rx_clk after:  2.472 to 2.840 ns, skew 0.368 ns
    worst hold after the edits: 0.097 ns

Four gate drivers became ``sg13g2_buf_16`` and 18 series buffers were taken out (22 edits); the early
side was not touched, since the stage reached its 0.40 ns aim from the late side alone. The stage's own
setup view fell from +0.390 to +0.217 ns (``core_clk``) and hold from +0.116 to +0.097 ns. Detailed
routing of the changed nets ended with 0 violations (240, 10, 4, 0).

The own clock check on r29's final database and sign-off extraction:

+----------------+------------------+----------------------+----------------------+-----------+
| Domain         | Corner           | r28                  | r29                  | Budget    |
+================+==================+======================+======================+===========+
| ``core_clk``   | slow             | 2.598 to 3.029,      | 2.568 to 3.037,      | 0.50      |
|                |                  | 0.431                | **0.469**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.264 / 0.185        | 0.296 / 0.193        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| ``lnk_rx_clk`` | slow             | 2.468 to 3.011,      | 2.471 to 2.854,      | 0.50      |
|                |                  | 0.543                | **0.382**            |           |
+----------------+------------------+----------------------+----------------------+-----------+
|                | typical / fast   | 0.366 / 0.478        | 0.364 / 0.476        | 0.50      |
+----------------+------------------+----------------------+----------------------+-----------+
| Bank offset    | slow             | 0.333                | 0.300                | 0 to 1.5  |
+----------------+------------------+----------------------+----------------------+-----------+
| Port groups    | slow             | 0.275 / 0.243        | 0.275 / 0.243        | 0.60      |
+----------------+------------------+----------------------+----------------------+-----------+

``PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
typ_1p20V_25C, fast_1p32V_m40C``. The core's window is 0.031 ns inside the budget: the routed bypasses
again gave less than the stage's view, and r29 left the western collars' early subtree as it was, whose
resize in r28 had raised the domain's earliest arrival by 0.03 ns.

Sign-off on r29, lines as printed::

    OPEN  electrical   19 of 28 items passed   (the bidirectional pads' 10.39 pF, pending row)
    OPEN  slack        55 of 57 items passed   (output_setup -0.084022 ns at slow, lnk_tx_data[5], pending row)
    OPEN  routing      5 of 6 items passed, 2980 s   (top_layer, tool: row)
    PASS  lvs          25 of 25 items passed, 3133 s
    PASS  drc          3 of 3 items passed, 5048 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, slack, electrical; not
    applicable: frozen, rebuilt, levels, faults

Its figures: clock pin slew 121.97 ps at typical, power 179.3 mW (136.3 mW in the pads), IR drop 0.50%,
0 DRC markers, 519,014 vias, 6.08 m of wire.

Worst figures at sign-off: ``core_clk`` setup at slow **+0.233 ns**, from ``u_seq_table.grant[0]`` to
``u_tlp_tx.header_word[9]``, whose registers the stage clocks earlier (r27 +0.360 ns, r28 +0.330 ns);
hold +0.104 ns at fast, a scan-data input of ``u_lnk_mover.holder[29]`` from ``u_tlp_tx.header_word[1]``
(r27 +0.116 ns); shift setup +0.360 ns; transmit window -0.084 ns at slow.

The routed layout of r29 (``runs/route_r29.png``, from its final DEF by ``flow/image.py``) looks as r27's
at this scale: the stage changed 22 clock cells and their nets.

6 What stands
=============

- The skew stage closes the own clock check on r27's sized database (r29), but it costs the core's
  setup: +0.233 ns at slow is inside the 0.35 ns that the sizing stage holds for metal fill, which
  sign-off's extraction does not see (specification 8.5), and the loss that fill gives that path was not
  measured. The stage's own view already read +0.217 ns after its edits; it should refuse an edit that
  takes setup under the fill margin, and r29 shows that a smaller set of edits suffices for the link
  domain (one gate driver) and nearly for the core (r28's early-side resize).
- The BIST simulation of the final netlist times out on r28 and r29 (section 5); its cause must be read
  before the skew stage can go into a release.
- Neither run is a release: both restart from r27's sized database. The release of record stays r27, whose
  own clock check fails.

Own checks on r29, first pass, beside r29's sign-off and a CI run: ``SCAN PASS 8 chains, longest 2202,
5059 bits checked`` and ``XCHECK PASS 352 samples, every control output known``; the BIST simulation
failed on its 900 s time-out (``BIST FAIL time-out after 900 s``) under that load.

Second pass, ``make own-checks`` after sign-off with the machine otherwise idle: ``SCAN PASS`` and
``XCHECK PASS`` again, and the BIST simulation again ``BIST FAIL time-out after 900 s``, with an empty run
log (its Verilator build took 1,135 s; r27's run printed ``BENCH PASS`` after 589.5 s of wall time). So the
BIST simulation fails on both skew-stage layouts, r28's and r29's, and the cause was not read. The stage
changes only clock buffers, so the netlist's function is the same; one possible cause is the zero-delay
simulation itself, in which the removed buffers leave registers of one domain at different buffer depths
and can let a clock edge race its data. Until it is read, a layout from the skew stage fails this own
check. The layout checks of that pass, as printed::

    PASS  utilization: start 0.522, final 0.633
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 138.8 um of one
    PASS  decaps: 24392 of 24392 row gaps wide enough for a decap hold one
    PASS  current_density: 1339612 resistors of VDD, VSS, worst 33.6% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63229 routed signal nets of 63231, wired on Metal1 to Metal5 only
