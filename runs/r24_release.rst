.. ============================================================================
.. r24_release.rst
.. Link port registers on a common delay cell; the release run from an empty build
.. ============================================================================

======================================================================
r24 Release Run: Link Port Registers on the Domain's Mean, Empty Build
======================================================================

Run r24 is ``make signoff FLOW_THREADS=14 THREADS=14``, then ``make handoff`` and ``make handoff-sims``,
in a clean clone of commit a97ffea with an empty build folder. Its flow is that of run r23 with one change
to the link receive port registers' clocks. Nothing was reused from an earlier run.

1 Change: the port registers follow the link domain
===================================================

Run r23 put the link receive port registers 1.69 to 2.05 ns after the receive clock pad at slow, against
a mean of 2.591 ns over the link domain's registers (sign-off ``port_skew`` 0.900 ns against 0.6, run
r23's record, section 3). The domain's registers stand below a delay cell, a root buffer and the tree
builder's leaves; the port registers on one buffer or inverter at the pad. The cause is the difference
in depth, so the port registers' drivers now follow one common ``sg13g2_dlygate4sd3_1`` at the pad
(``flow/clock_trunk.tcl``, ``link_port_delay`` in ``flow/settings.tcl``): about 0.6 ns at slow and 0.3 ns
at fast by the kit's tables at a light load. The receive budgets count from the ideal clock, and the
2.5 ns hold budget at the pads leaves room for the later capture.

At the tree stage with placement parasitics (the own layout check, and the same arrivals averaged over
every ``lnk_rx_clk`` register by a copy of it in the build folder):

+-----------------------------------------------+----------------------+----------------------+
| Figure at the tree stage, placement estimate  | slow_1p08V_125C      | fast_1p32V_m40C      |
+===============================================+======================+======================+
| Link receive port registers                   | 2.443 to 2.651 ns    | 1.117 to 1.504 ns    |
+-----------------------------------------------+----------------------+----------------------+
| Mean over the 494 ``lnk_rx_clk`` registers    | 2.829 ns             | 1.514 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Earliest port register from the mean          | 0.386 ns             | 0.397 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``lnk_rx_clk`` skew outside the port          | 0.723 ns             | 0.548 ns             |
| registers (own check)                         |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` register skew (own check)        | 0.477 ns             | 0.236 ns             |
+-----------------------------------------------+----------------------+----------------------+

The rest of the tree is r23's, and the core figures equal r23's tree stage.

2 Run r24, the flow from an empty build
=======================================

The flow ran at 14 threads with nothing else on the machine until the ECO: synthesis to placement in 13
minutes, the tree stage 3, global route 6, detailed route 55, the ECO 95 (4,102 hold buffers), the two
sizing stages 22 and 24, and the final stage and GDS 23 (``final: 1 nets routed again where the
extraction split them``), 243 minutes in all. Stage reports (``build/flow/reports/``), slow corner for
setup:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | ``core_clk`` WNS     | ``pcix_clk`` WNS     |
+===============================================+======================+======================+
| Global route                                  | +0.048 ns            | -0.145 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -2.575 ns            | -1.461 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.709 ns            | 0.000 ns             |
+-----------------------------------------------+----------------------+----------------------+
| After the second sizing stage                 | +0.366 ns            | +0.364 ns            |
+-----------------------------------------------+----------------------+----------------------+

Detailed routing ended with no violation and no antenna violation, global routing with no overflow, and
the final utilization is 0.632 (1,477,203 um2 of cells beside the banks).

3 Sign-off
==========

``signoff run signoff/gorse_pxb.toml -j 14 --record`` started at the end of the flow. Its lines, with
the capacitance items of the bidirectional pads and the repeated mode items left out::

    PASS  parasitics   3 of 3 items passed, 326 s
    OPEN  electrical   19 of 28 items passed, 328 s
    OPEN  slack        51 of 57 items passed, 340 s
            fail output_setup/func/slow_1p08V_125C: -0.13827 ns (at least 0), lnk_rx_clk to
                 lnk_tx_data[4]; 7 of 55 endpoints miss
            fail output_setup/func/typ_1p20V_25C: -0.001345 ns (at least 0), lnk_rx_clk to
                 lnk_tx_data[4]; 1 of 55 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.019682 ns (at least 0),
                 u_core.u_pcix_if.par_oe$_DFF_PN0_/Q to pcix_par; 1 of 55 endpoints miss
    OPEN  clocks       24 of 27 items passed, 576 s
            fail slew/func/typ_1p20V_25C: 191.23 ps (at most 150),
                 u_core.u_tlp_tx.c_ro$_DFF_PN0_/CLK; 27 of 13070 pins over
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 1839 s
    OPEN  routing      5 of 6 items passed, 2477 s
            fail top_layer: 74 nets above Metal5: core_clk on TopMetal2 at 4363.000 1239.000 um, ...
    PASS  lvs          25 of 25 items passed, 2665 s

The 27 clock pins over 150 ps at typical, read on the final database and the typical extraction with
the func constraints (a script of the build folder): 8 on two tree-builder leaves of ``u_tlp_tx``'s
``c_fields`` gate, ``sg13g2_buf_16`` each with four registers that span y = 871 to 1174 um, across Row M
(up to 191 ps); 10 on leaves of ``u_seq_table`` entry gate copies (150 to 188 ps); and the 9 link receive
port registers on ``lnk_rx_port_rise_0`` (``sg13g2_buf_4``) and ``lnk_rx_port_fall_0``
(``sg13g2_inv_4``), 152 to 156 ps. The first class is r19's cause again: the gate split works on the
span of a gate's registers, not on the side of Row M. The last wants the 8x drivers.

Every other check that had ended by then passed (lock, design, size, placement, structure, antenna,
equiv, bench, crossings, corners, grid, exceptions, constrained, sdc, coverage, macros, gatesim, power,
rtl). The link receive port registers, 0.90 ns from the domain's mean in r23, now pass ``port_skew``.
From the reports of the timing check (``timing/MODE/CORNER``):

+-----------------------------------------------+----------------------+----------------------+
| Figure (sign-off)                             | r22                  | r24                  |
+===============================================+======================+======================+
| Worst setup of registers, slow                | +0.094 ns (r19)      | +0.365 ns, FIFO word |
|                                               |                      | path to              |
|                                               |                      | ``ad_out[10]``       |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window, slow / typical               | -0.117 ns, 6 pads /  | -0.138 ns, 7 pads /  |
|                                               | met                  | -0.001 ns, 1 pad     |
+-----------------------------------------------+----------------------+----------------------+
| Worst hold, fast                              | +0.026 ns            | -0.020 ns            |
|                                               |                      | (``pcix_par``),      |
|                                               |                      | registers +0.082 ns  |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 270 ps, 43 pins      | 191 ps, 27 pins      |
+-----------------------------------------------+----------------------+----------------------+
| Link port registers (``port_skew``)           | pass                 | pass                 |
+-----------------------------------------------+----------------------+----------------------+
| Parasitics                                    | fail, one net        | pass                 |
+-----------------------------------------------+----------------------+----------------------+
| IR drop, VDD / VSS                            | 0.49 / 0.42%         | 0.48 / 0.42%         |
+-----------------------------------------------+----------------------+----------------------+
| Power at typical (sum of sign-off's           | 178.5 mW             | 179.3 mW             |
| per-instance figures in r24)                  |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

4 New miss: pcix_par output hold
================================

The worst hold path runs from ``u_pcix_if.par_oe`` (clocked 0.70 ns after the ``pcix_clk`` pad at fast)
through a ``sg13g2_nor2b_2`` and a ``sg13g2_buf_2`` into the pad's output enable, and reaches the pin at
2.030 ns against the 2.0 ns output hold and 50 ps uncertainty. The ECO's hold repair saw it
(``build/flow/logs/eco.log``)::

    final |       0 |    4102 |            0 |    +2.1% |  -0.025 |  -0.025 | pcix_par load
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and the second pass found the same endpoint and inserted nothing: repair_timing puts no cell ahead of a
port. In r19 the same path met by 0.023 ns, so it has no margin of its own. The fix,
``flow/port_hold.tcl``, sourced by the ECO after its hold passes, takes each output whose hold stays
under the ECO's 0.15 ns margin, finds the pad's input pin on its worst hold path, and puts a
``sg13g2_dlygate4sd1_1`` ahead of it, beside the pin's driver, while the output's setup keeps at least
0.5 ns, for up to three rounds. Run on r24's sized database (``size2.odb`` with its extraction scaled per
corner, in a script of the build folder), it put 12 cells at the output enables of ``pcix_par``,
``pcix_stop_n``, ``pcix_devsel_n``, ``pcix_trdy_n`` and ``pcix_perr_n`` and took ``pcix_par`` to +0.15 ns
with 3.36 ns of setup; the four ``pcix_cbe_n`` outputs (+0.10 ns) have no pad input on the path that the
script reads and were left. The first version read timing paths after a later query had freed them and
stopped the ECO with a segmentation fault; the script now reads each path out whole first. A rerun of
r24's ECO stage with the script (sourced after the transmit paths' exception was lifted, where the
committed ECO sources it before) put 13 cells in over three rounds, three of them ahead of ``pcix_par``'s output
enable, which it found at -0.025, +0.066 and +0.150 ns (setup 3.89 ns before the first), and was stopped during its detailed routing to leave the machine to
sign-off's DRC, so its routed figures were not read. No whole run has used the script.

5 Hand-off views and timed simulations
======================================

``make handoff`` (4 minutes) and ``make handoff-sims`` ran in the same clone from r24's final database and
the sign-off extraction, once the parasitics check had written it. GPL Cver was not on the new machine,
so the first ``make handoff-sims`` stopped at once (``cver not found``); ``make handoff-tools`` installed
it and the second ran::

    HANDOFF PASS 16 views, LEF and 3 Liberty models loaded back
    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2202, 5058 flush bits checked, 12556 captured
        bits checked, 0 timing-check messages (161 synchronizer first stages unchecked)
    SCAN SDF PASS fast_1p32V_m40C: (the same figures)
    BIST SDF FAIL slow_1p08V_125C: 5 timing-check messages (BRIDGE_STATUS 0000001a)
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check
        messages (161 synchronizer first stages unchecked)
    BIST SDF FAIL slow_1p08V_125C with hsc2 stuck: 5 timing-check messages (BRIDGE_STATUS 0040000a)

At slow the result is right in both runs (43.8 us; pass in the clean run, and in the stuck run a fail
mask of 0x040, bank hsc2 alone), and both fail on the same five setup messages, between 815.3 and
815.7 ns, at ``u_lnk_if.tx_fall_frame``, ``tx_state[0]``, ``tx_state[3]``, ``low_last`` and
``u_fifo_lnk_tx.read_gray[1]``, each with its D falling 113 to 289 ps before its clock. The bench writes
``LINK_DISABLE`` after the core is ready at 0.7 us, and in the RTL ``LINK_DISABLE`` clears
``link_reset_in_n`` into the link domain's reset synchronizer, which asserts the domain's reset at once
(``gorse_core.sv``). The five registers are link-domain registers under that reset, and the kit's cell
models check setup on D whatever the reset pin. r22's one message, at the second stage of
``u_fifo_lnk_rx.u_write_peer`` at 0.81 us, fits the same event. This reading comes from the RTL and the
message times; the reset pins were not read in the waveforms, and the simulations stay failed.

6 Own checks
============

The layout check ran on r24's final database and sign-off extraction while DRC went on
(``make layout-checks`` with its own output folder)::

    PASS  utilization: start 0.522, final 0.632
    FAIL  clocks: core_clk skew 0.766 ns at slow_1p08V_125C over its 0.50 ns budget
    FAIL  clocks: lnk_rx_clk skew 0.567 ns at slow_1p08V_125C over its 0.50 ns budget
    PASS  spares: 134 groups, every instance within 133.0 um of one
    PASS  decaps: 24447 of 24447 row gaps wide enough for a decap hold one
    PASS  current_density: 1338407 resistors of VDD, VSS, worst 35.5% of the LEF limit on Metal1,
          within 70%
    PASS  top_layer: 63187 routed signal nets of 63189, wired on Metal1 to Metal5 only

+-------------+-----------------+---------+---------+---------+-----------+
| Clock       | Corner          | min ns  | max ns  | skew ns | budget ns |
+=============+=================+=========+=========+=========+===========+
| core_clk    | slow_1p08V_125C | 2.615   | 3.381   | 0.766   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+
| core_clk    | typ_1p20V_25C   | 1.678   | 2.158   | 0.480   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+
| core_clk    | fast_1p32V_m40C | 1.148   | 1.467   | 0.319   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+
| pcix_clk    | slow_1p08V_125C | 1.513   | 2.205   | 0.692   | 1.00      |
+-------------+-----------------+---------+---------+---------+-----------+
| lnk_rx_clk  | slow_1p08V_125C | 2.436   | 3.003   | 0.567   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+
| lnk_rx_clk  | typ_1p20V_25C   | 1.560   | 1.934   | 0.373   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+
| lnk_rx_clk  | fast_1p32V_m40C | 1.059   | 1.543   | 0.484   | 0.50      |
+-------------+-----------------+---------+---------+---------+-----------+

Port groups: the link receive registers at 2.601 to 2.804 ns at slow (0.202 ns), 1.142 to 1.522 ns at
fast (0.380 ns); the PCI-X bus registers within 0.240 ns. The banks are clocked 0.293 ns (slow), 0.185 ns
(typical) and 0.128 ns (fast) ahead of the earliest core register. Core insertion is 3.381 ns at slow
against 3.6.

Against r23's routed figures (0.717 ns), the core skew at slow is 0.05 ns wider, on a new placement; its
late groups were not read.

7 Not run at this record
========================

- DRC had not ended when this record was committed. Its decks density, front, wells and extra1 to
  extra5 had ended with no marker, the back deck with 1,484 markers of the kit's recommended Pad.fR rule
  (942 on Metal2, 142 on TopMetal2, 100 on each of Metal3 to TopMetal1), and extra0 was still running
  after 2 h 48 min. So the sign-off run has no verdict line and wrote no ``runs/signoff.csv`` record;
  the file in ``runs/`` is still r22's.
- The zero-delay own checks that ``make signoff`` runs after the command (scan shift, BIST and the
  four-state check on the final netlist) follow it and had not run.
- The strict antenna deck (r22's record, section 4) was not run on r24's GDS.
- A whole run with ``flow/port_hold.tcl``.

8 Run r25: gates split by the side of Row M, 8x link port drivers (tree stage and global route)
================================================================================================

From section 3's reading of the slew misses, two changes: ``flow/cts.tcl`` splits each clock gate's
registers first by the side of Row M's centre line, whatever their number, and then by span as before;
``flow/settings.tcl`` gives the link receive port registers ``sg13g2_buf_8`` and ``sg13g2_inv_8``
drivers. Run r25 ran the tree stage and global route by hand (``openroad -threads 6`` on each stage
script, since a changed ``settings.tcl`` makes the flow's make rerun every stage) on r24's placement:

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r24                  | r25                  |
+===============================================+======================+======================+
| Gates moved, copies                           | 342, 184             | 342, 191             |
+-----------------------------------------------+----------------------+----------------------+
| ``u_tlp_tx.u_c_fields_gate``: first group     | y = 1164 um, with    | y = 900 um, south    |
|                                               | registers on both    | of Row M; copies at  |
|                                               | sides of Row M       | 1244 and 1278 um     |
+-----------------------------------------------+----------------------+----------------------+
| Register clock pins over 150 ps at typical,   | 1 (164 ps)           | 1 (161 ps)           |
| tree stage, placement estimate                |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Setup WNS core / PCI-X, global route          | +0.048 / -0.145 ns   | -0.134 / -0.150 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+

The placement estimate does not show the routed slew of a leaf across Row M (r24's leaves were within the
limit there too), so the change can only be judged after routing. The core path of r25 at -0.134 ns is one
endpoint, ``u_pcix_rx.head[63]`` to ``u_pcix_rx.slot[0]``, not read here; the ECO has repaired paths of
this size in every run since r19. r25 was not routed, and the flow at the head of this repository holds
both changes without a routed run.
