.. ============================================================================
.. r33_rtl_mends.rst
.. RTL mends after release 1.1 and their layout run
.. ============================================================================

==============================================
r33 RTL Mends After Release 1.1 and New Layout
==============================================

Ten defects of the RTL and one of the crossing constraints were reported against release 1.1, each
found at the chip's pins with inputs that the interface specification allows. Each mend has a
directed bench run that was run on the RTL of release 1.1 (commit d7830ff, the same RTL as 244a822)
before the mend and on the RTL of commit 562f92a after it. The synthesized netlist now leaves out ABC's
buffers, for sign-off's size check of 48,000 cells. Run r33 is the layout of commit 562f92a.

1 Bench runs before and after the mends
=======================================

The runs were built with Verilator as sign-off builds the bench. A run stops at its first failure, so
the table gives the first failing line of each. Where a run covers two inputs, the second was shown to
fail with a scratch copy of the run that skips the first, which is not committed.

+------------------------+--------------------------------------------------------+-------------+
| Run                    | First failure on the RTL of release 1.1                | 562f92a     |
+========================+========================================================+=============+
| ``read_after_error``   | timed out waiting for the host read issued after the   | pass        |
|                        | error message (at 105143.7 ns)                         |             |
+------------------------+--------------------------------------------------------+-------------+
| ``poisoned_tag``       | link: bridge reused tag 00 while it is open (at        | pass        |
|                        | 6342.3 ns)                                             |             |
+------------------------+--------------------------------------------------------+-------------+
| ``credit_restart_      | link: bridge offers 20 class 0 headers, more than its  | pass        |
| posted``               | 16 (at 39702.3 ns)                                     |             |
+------------------------+--------------------------------------------------------+-------------+
| ``credit_restart_np``  | link: bridge offers 12 class 1 headers, more than its  | pass        |
|                        | 8 (at 16042.3 ns)                                      |             |
+------------------------+--------------------------------------------------------+-------------+
| ``reset_link_queued``  | timed out waiting for INIT packets after an 80 ns      | pass        |
|                        | ``lnk_rst_n`` (at 116203.7 ns); the 900 ns input alone |             |
|                        | at 121263.7 ns                                         |             |
+------------------------+--------------------------------------------------------+-------------+
| ``reset_pcix_queued``  | host got byte 4a020140 of its read before the device   | pass        |
|                        | returned it (at 10683.7 ns); the input with posted     |             |
|                        | writes ahead alone at 22383.7 ns                       |             |
+------------------------+--------------------------------------------------------+-------------+
| ``core_reset_data``    | timed out waiting for the host Memory Write Block      | pass        |
|                        | after a core reset in a Split Completion (at           |             |
|                        | 56463.7 ns); in a Memory Write Block alone at          |             |
|                        | 56863.7 ns                                             |             |
+------------------------+--------------------------------------------------------+-------------+
| ``posted_count_reset`` | device read at 00104000 reached the host before the    | pass        |
|                        | earlier device write to 00103000 (at 35623.7 ns)       |             |
+------------------------+--------------------------------------------------------+-------------+
| ``ro_read_order``      | device read at 00100800 reached the host before the    | pass        |
|                        | earlier device write to 00100800 (at 5063.7 ns)        |             |
+------------------------+--------------------------------------------------------+-------------+
| ``abort_last_phase``   | host received cmd f addr 00100048 that no device write | pass        |
|                        | explains (at 4543.7 ns)                                |             |
+------------------------+--------------------------------------------------------+-------------+
| ``irdy_single``        | bridge held FRAME# or IRDY# after the end of 00100100  | pass        |
|                        | (at 4323.7 ns)                                         |             |
+------------------------+--------------------------------------------------------+-------------+

The earlier run ``short_resets`` expected the old outcome of an 80 ns ``pcix_rst_n`` and now expects no
queued read to be requested. On the RTL of release 1.1 it fails with "2 queued host reads requested after
an 80 ns pcix_rst_n, expected none (at 39466.7 ns)". The bus model's end check now expects IRDY#
deasserted in the clock after a termination on the data phase that the bridge meant as its last, so
every run on the RTL of release 1.1 would fail it.

All 28 runs (the ten of the bench, the seven earlier extra runs and the eleven new ones) pass on commit
562f92a.

The two crossing defects cannot be shown by RTL simulation, whose synchronizers move every bit together:

- ``make formal`` gains the proof ``bist_status`` (SymbiYosys, PDR): ``cfg_core`` and ``pcix_config``
  with the 19 status synchronizers wired as in ``pcix_if``, each allowed to show its new value one
  sample late. On the RTL of release 1.1 its counterexample reads 0x00000008 (BIST done, pass clear, no
  bank named) where the engine held a fail mask of 0x001; on 562f92a it passes, and its bad input, a
  status copy that waits two edges instead of three, fails with a read of 0x0580000C (busy and done
  together).
- The placement stage's new check ``pointer_bounds`` stopped the placement of the constraints before
  the mend: "check pointer_bounds: u_core.u_pcix_if.gen_count_sync[0].u_sync.stage[0]$_DFF_PN0_/D:
  required 7.642 ns, bound 6.0 ns", 53 problems. With the 6 ns bound it reads clean, and the flow case
  ``pointer_bound``, which puts the 8 ns bound back, is stopped by it.

2 Function checks
=================

CI on a clean clone of 562f92a (``.ci/run``, empty HOME, at low priority beside this run's flow) passed
in 19 minutes 19 seconds::

    PASS  bench        15 of 15 items passed, 692 s
    PASS  coverage     3 of 3 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1080 s
            note: survivor 13 (all): rtl/sram_bank.sv:177: u_core.u_buf_mgr.u_bank_hsc2.bist_fail is never reset
            note: survivor 17 (all): rtl/sync_cell.sv:18: u_core.u_fifo_c2p_pw.gen_read_gray_sync[2].u_sync.stage[1] stuck at 0
            note: survivor 105 (control): rtl/pcix_initiator.sv:587: 'devsel_q && !trdy_q' stuck at 1, in the logic of is_retry

Coverage reads 98.47% of lines and 97.54% of branches, and the mutants 28 of 30 (93.3%) and 19 of 20
(95.0%). Survivor 17 is new in the draw: a stuck wrap bit of the read pointer that the posted-header
FIFO's writing side sees. No run kept that four-entry FIFO full while its reader advanced across a
wrap. The run ``posted_headers_full`` (commit d326984) does: 24 one-DWORD device writes with GNT#
withheld fill the 16 slots, the four FIFO entries and the initiator's register, and 72 more follow while
the host delays GNT#, adds wait states and retries about half the attempts. With the mutant switched on
in sign-off's mutated bench it fails with "host received cmd f addr 00106048 ... expected the device
write at 00106028", four headers overwritten; without it, and on the RTL, it passes.

CI on a clean clone of 996f35f, which adds that run, passed in 19 minutes 35 seconds, beside this run's
ECO stage::

    PASS  mutants      2 of 2 items passed, 1097 s
            note: survivor 13 (all): rtl/sram_bank.sv:177: u_core.u_buf_mgr.u_bank_hsc2.bist_fail is never reset
            note: survivor 105 (control): rtl/pcix_initiator.sv:587: 'devsel_q && !trdy_q' stuck at 1, in the logic of is_retry

The mutants read 29 of 30 (96.7%, 90.0% by the bench's own runs alone) and 19 of 20 (95.0%), and
coverage is unchanged. The two survivors are the ones of release 1.1, with their reasons in
``signoff/pending``. Run r33's own sign-off is of commit 562f92a, so its mutants check runs without
``posted_headers_full``.

3 Synthesis
===========

ORFS writes the synthesized netlist with ABC's buffers, 8,392 ``sg13g2_buf_1`` at 562f92a, which the
floorplan stripped before. The new stage ``flow/synth_clean.tcl`` strips them from the synthesized
database and writes ``build/flow/synth.v`` from it, so the netlist that sign-off calls synthesized is the
one that is placed. ``signoff run --only lock,size`` on it: PASS, ``synth_cells=42504`` (at most 48,000);
release 1.1's netlist held 50,419 with the buffers.

4 Layout
========

``make signoff FLOW_THREADS=14 THREADS=14`` started at 04:26 in a clean clone of commit 562f92a with an
empty build folder.
The flow took 2 hours 34 minutes, to the filled GDS at 07:00, against 6 hours 16 minutes in r32: detailed
route needed two antenna rounds (69 and 4 diodes), the ECO three (151, 12 and 1), and the first sizing
stage one (6). Stage reports, slow corner for setup, fast for hold:

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r32                  | r33                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -2.894 / -0.728 ns   | -3.435 / -0.992 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | +0.144 / +0.003 ns   | +0.204 / -0.013 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -3.006 / -2.366 ns   | -2.768 / -2.249 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 4,091                | 3,918                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 12 (7 outputs)       | 11                   |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.164 / -0.358 ns   | -0.296 / -0.305 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the second sizing stage                 | +0.357 / +0.398 ns   | +0.406 / +0.361 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``core_clk`` registers at slow,   | 0.550 / 0.447 ns     | 0.600 / 0.393 ns     |
| before / after (stage's own extraction)       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Skew stage: ``lnk_rx_clk`` registers, before  | 0.558 / 0.387 ns     | 0.734 / 0.510 ns     |
| / after                                       |                      |                      |
+-----------------------------------------------+----------------------+----------------------+

The ECO stage's ``flow/port_hold.tcl`` reported, in each of its rounds::

    port hold: pcix_cbe_n[3] -0.040 ns has no pad input on its path

It finds a path's pad by its instance name, which fails for the pads of bus bits
(``gen_pcix_cbe_n[3].pad_pcix_cbe_n``), so that output was left. The skew stage stopped on
``lnk_rx_clk`` with "no subtree at either end can be changed" at 0.510 ns on its own extraction, and left
the worst hold at -0.087 ns (the same output).

The sign-off command started at 07:01. It was stopped after 20 of its checks, once three had failed:

- ``slack``: output hold at fast -0.087 ns (func and bist) from ``u_core.u_pcix_if.cbe_n_oe`` to
  ``pcix_cbe_n[3]``, 1 of 55 output endpoints.
- ``clocks``: clock slew at typical 212.02 ps on
  ``u_core.u_pcix_if.gen_status_sync[6].u_sync.stage[0]/CLK``, against 150 ps, 1 of 13,143 pins. The
  tree builder had hung that register on the trunk net ``clknet_5_15__leaf_pcix_clk_in_regs``, about
  270 um from its driver. At slow it reads 260 ps, where the next worst registers outside the port
  groups read under 0.14 ns and the link's falling-edge receive registers 176 ps.
- ``crossings``: two crossings from ``u_core.u_cfg_core.core_up`` with no entry. Synthesis merged the
  core-domain FIFO alive flag with ``core_up`` and named it after the latter this time.

Of the other 17 checks that had ended, 16 passed and ``electrical`` was open on its pending row. The
own clock check (``scripts/check_layout.tcl`` on r33's final database and sign-off's extraction) passes:
``core_clk`` 0.409, 0.267 and 0.192 ns and ``lnk_rx_clk`` 0.491, 0.252 and 0.381 ns at slow, typical and
fast, against 0.5 ns.

5 Port stage and run r34
========================

The new stage ``flow/ports.tcl`` (commits 583ef08 and 1af5cb7) runs on the skew stage's database. It
takes a pad's input pin from the timing path's own pins, gives every output still under 0.05 ns of hold
a delay cell there while its setup keeps 0.5 ns, and gives each register outside the port groups whose
clock pin is over 0.18 ns of slew at slow a buffer of its own. On r33's skew database, run alone::

    ports: pcix_cbe_n[3] -0.087 ns, setup 3.780 ns, sg13g2_dlygate4sd1_1 ahead of gen_pcix_cbe_n[3].pad_pcix_cbe_n/c2p_en
    ports: pcix_cbe_n[3] 0.001 ns, setup 3.586 ns, sg13g2_dlygate4sd1_1 ahead of gen_pcix_cbe_n[3].pad_pcix_cbe_n/c2p_en

and its report after the edits reads ``pcix_clk`` hold +0.085 ns. The crossing of ``core_up`` is listed
with the FIFO clears, and ``signoff run --only crossings`` on r33's final database then passes.

Run r34 is ``make signoff FLOW_THREADS=14 THREADS=14`` in the same clone and build folder, moved to
commit 1af5cb7 at 07:30. Only the port stage's inputs changed, so it starts from r33's skew database and
runs the port stage, the final stage and the whole sign-off command.

In r34 the port stage ran from 07:30 to 07:52, with one antenna round (one diode)::

    ports: pcix_cbe_n[3] hold -0.087 ns
    ports: clock pin u_core.u_pcix_if.gen_status_sync[6].u_sync.stage[0]$_DFF_PN0_/CLK slew 0.260 ns at slow_1p08V_125C
    ports: 2 delay cells at output pads
    ports: sg13g2_buf_4 port_clock_0 ahead of u_core.u_pcix_if.gen_status_sync[6].u_sync.stage[0]$_DFF_PN0_/CLK

The final stage wrote the filled GDS at 07:56, and sign-off started at 07:57. Worst figures from its
timing reports (``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``):

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r32                  | r34                  |
+===============================================+======================+======================+
| Transmit window setup at slow / typical /     | +0.138 / +0.177 /    | +0.181 / +0.210 /    |
| fast                                          | +0.245 ns            | +0.267 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical        | +0.406 / +0.575 ns   | +0.354 / +0.547 ns   |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` setup at slow                    | +0.354 ns            | +0.405 ns            |
+-----------------------------------------------+----------------------+----------------------+
| FIFO word path at slow                        | +0.400 ns (shift)    | +0.351 ns (func and  |
|                                               |                      | shift)               |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.083 ns            | +0.113 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast                           | +0.155 ns            | +0.126 ns            |
|                                               | (``pcix_cbe_n[3]``)  | (``pcix_cbe_n[2]``)  |
+-----------------------------------------------+----------------------+----------------------+

The worst ``core_clk`` path runs from ``u_tlp_tx.n_credit`` to ``u_order_down.gen_c_store[6].ahead[3]``,
and the worst FIFO word path from ``u_fifo_c2p_rd`` word 1 to ``u_pcix_if.ad_out[26]``. Against the
grounded fill's cost in the specification's section 8.5 (about 0.32 ns for ``core_clk``
paths and 0.12 ns for the FIFO word paths at the slow corner's scale), the worst ``core_clk`` path keeps
about 0.085 ns and the worst FIFO word path about 0.23 ns.

The command ended at 08:42 with the own netlist simulations beside it, and the layout checks followed::

    PASS  slack        57 of 57 items passed, 805 s
    PASS  crossings    14 of 14 items passed, 806 s
    PASS  clocks       27 of 27 items passed, 1470 s
    OPEN  routing      5 of 6 items passed, 1386 s
    PASS  lvs          25 of 25 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1901 s
    PASS  drc          3 of 3 items passed, 2723 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record

    SCAN PASS 8 chains, longest 2238, 5274 bits checked
    BIST PASS finished after 41.8 us, BRIDGE_STATUS 0000001a
    XCHECK PASS 352 samples, every control output known
    PASS  utilization: start 0.523, final 0.634
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C
    PASS  spares: 134 groups, every instance within 130.9 um of one
    PASS  decaps: 24637 of 24637 row gaps wide enough for a decap hold one
    PASS  current_density: 1340445 resistors of VDD, VSS, worst 26.6% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63694 routed signal nets of 63696, wired on Metal1 to Metal5 only

The two open checks are the pending rows of release 1.1: the bidirectional pads' load (48 pins at
10.39 pF at slow) and the top-layer count of the bond pads' pins (``tool:``). Clock pin slew is 109.67 ps
at typical, IR drop 0.47% on VDD and 0.43% on VSS, power 180.0 mW on the workload, and wire length
6,142,250 um. The own clock check reads ``core_clk`` at 0.409, 0.267 and 0.192 ns and ``lnk_rx_clk`` at
0.491, 0.252 and 0.381 ns at slow, typical and fast. ``runs/signoff.csv`` is this run's record.

``make handoff`` started at 08:12, once the parasitics check had passed, and gave "HANDOFF PASS 16 views,
LEF and 3 Liberty models loaded back". The timed simulations needed GPL Cver, which this machine lacked
at first (``make handoff-tools``), and then passed::

    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2238, 5273 flush bits checked, 12886 captured bits checked, 0 timing-check messages
    SCAN SDF PASS fast_1p32V_m40C: (the same figures)
    BIST SDF PASS slow_1p08V_125C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check messages
    BIST SDF PASS slow_1p08V_125C: bank hsc2 stuck, reported alone, after 43.9 us, BRIDGE_STATUS 0040000a

Not run on r34: the layout and hand-off bad-input cases (``make layout-cases``, ``make handoff-cases``)
and the stricter copy of the kit's antenna deck.
