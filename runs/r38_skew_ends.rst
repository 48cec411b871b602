.. ============================================================================
.. r38_skew_ends.rst
.. Skew stage on both ends of a domain, from r37's sized database
.. ============================================================================

==========================================================================
r38 Skew Stage on Both Ends of a Domain
==========================================================================

In r37 the own clock check read a ``core_clk`` register skew of 0.506 ns at the slow corner on
sign-off's extraction, against the 0.5 ns of specification section 7.4, so ``make signoff`` failed.
The skew stage had taken the domain from 0.578 to 0.465 ns on its own extraction, above its 0.40 ns
window, and the flow had gone on to the GDS.

1 Cause
=======

The stage's clock report of r37 lists 24 edits for ``core_clk``, every one at the late end, and
no refusal::

    core_clk before: 2.483 to 3.061 ns, skew 0.578 ns, 10418 registers
      resize core_clk_tap_2_5_gates2 sg13g2_buf_8 to sg13g2_buf_16 (...header_word[15]...): domain now
          2.483 to 3.014 ns, skew 0.531 ns
      bypass clkbuf_0_core_clk_tap_1_5_regs2_net (...): domain now 2.483 to 2.994 ns, skew 0.510 ns
      ...
      bypass clkbuf_0_u_core.u_fifo_c2p_pwd.gen_storage\[8\].u_gate.gated_clk (...): domain now
          2.483 to 2.948 ns, skew 0.465 ns
    core_clk after:  2.483 to 2.948 ns, skew 0.465 ns, 10418 registers

The loop turned to the earliest register only in a round where nothing at the late end could be
changed. The late end of r37 is a tail of small gated subtrees (FIFO storage gates, the movers'
holders), each a few picoseconds behind the next, so after the first two edits (47 and 21 ps) no edit
gained more than 6 ps, and the late end never ran out. The 24 rounds ended with the earliest registers untouched.
Those are 16 BIST collar registers of bank ``hsc0`` under one register root (``core_clk_tap_2_0_regs0``
and the three buffers below it), at 2.483 to 2.486 ns, while the next register of the domain arrives
at 2.635 ns on the stage's extraction. Nothing after the loop judged the domain, so the stage wrote its database at 0.465 ns.
On sign-off's extraction the latest register arrived 0.041 ns later than the stage saw.

2 Mend
======

Commit 1f65fe7 makes each round of ``flow/skew.tcl`` try the latest register's subtree and then the
earliest's, for ``core_clk`` and ``lnk_rx_clk`` alike, with the same edits and the same rules as before
(window 0.40 ns, setup rule at the 0.35 ns fill margin, 24 rounds). A domain left over the window now
stops the stage with an error before the database is written. The clock report states why each
domain's loop ended.

The stage's bad input, ``tests/cases/layout/skew_late_leaf.sh`` (commit bfa03a2), runs the stage on the
sized database with the leaf buffer of ``u_tlp_tx.header_word[15]`` swapped for a
``sg13g2_dlygate4sd3_1``, which the stage neither resizes nor bypasses. On r37's sized database the
mended stage stops on it, and the stage of commit 7822aac writes its database::

    mended:  skew: core_clk after:  2.598 to 3.564 ns, skew 0.966 ns, 10418 registers
                 (no subtree at either end can be changed)
             FAIL  skew: skew.tcl, 572 skew: core_clk 0.966 ns over the stage's 0.40 ns window
    7822aac: skew: core_clk after:  2.598 to 3.564 ns, skew 0.966 ns, 10418 registers
             BAD INPUT NOT CAUGHT: the stage wrote .../cases/old/skew.odb

3 Layout
========

r38 is r37's layout from the skew stage on. Its clone of commit bfa03a2 took r37's build folder, and
``make signoff FLOW_THREADS=14 THREADS=14`` ran only the stages whose inputs had changed: the skew
stage and its extraction, the port stage, final and GDS. The skew stage, 12 minutes, now reads::

    core_clk before: 2.483 to 3.061 ns, skew 0.578 ns, 10418 registers
      resize core_clk_tap_2_5_gates2 sg13g2_buf_8 to sg13g2_buf_16 (...header_word[15]...): domain now
          2.483 to 3.014 ns, skew 0.531 ns
      resize core_clk_tap_2_0_regs0 sg13g2_buf_16 to sg13g2_buf_1 (...u_bank_hsc0.bist_addr_q[5]...):
          domain now 2.598 to 3.014 ns, skew 0.417 ns
      bypass clkbuf_0_core_clk_tap_1_5_regs2_net (...c_first[4]...): domain now 2.598 to 2.994 ns,
          skew 0.396 ns
    core_clk after:  2.598 to 2.994 ns, skew 0.396 ns, 10418 registers (window reached)
    lnk_rx_clk after:  2.512 to 2.881 ns, skew 0.369 ns, 476 registers (window reached)
    worst setup after the edits: 0.161 ns
    worst hold after the edits: 0.101 ns

The ``sg13g2_buf_1`` drives only the next buffer of the register root. The port stage again had
nothing to do. Sign-off's verdict and the own layout checks::

    PASS  clocks       27 of 27 items passed, 1301 s
    OPEN  electrical   19 of 28 items passed, 800 s
    PASS  slack        57 of 57 items passed, 803 s
    OPEN  routing      5 of 6 items passed, 1833 s
    PASS  lvs          25 of 25 items passed, 1864 s
    PASS  drc          4 of 4 items passed, 2832 s
    SIGNOFF OPEN gorse_pxb (not signed off): 27 passed; open: routing, electrical; not applicable:
        frozen, rebuilt, levels, faults, record
    PASS  clocks: skew, insertion delay, bank offset and port groups within budget at slow_1p08V_125C,
          typ_1p20V_25C, fast_1p32V_m40C

The two open checks are the pending rows of r37, unchanged (the bidirectional pads' 10.39 pF and the
``tool:`` top-layer count of 74 bond-pad pins). Every own check passed, so ``make signoff`` ended
without error. The figures, on sign-off's extraction:

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r37                  | r38                  |
+===============================================+======================+======================+
| ``core_clk`` register arrival at slow         | 2.483 to 2.989 ns    | 2.600 to 2.993 ns    |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` skew at slow / typical / fast    | 0.506 / 0.324 /      | 0.393 / 0.258 /      |
|                                               | 0.217 ns             | 0.189 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``lnk_rx_clk`` skew at slow / typical / fast  | 0.335 / 0.354 /      | 0.367 / 0.347 /      |
|                                               | 0.477 ns             | 0.458 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Bank offset at slow / fast                    | 0.24 / 0.11 ns       | 0.367 / 0.150 ns     |
+-----------------------------------------------+----------------------+----------------------+
| ``core_clk`` setup at slow                    | +0.355 ns            | +0.359 ns            |
+-----------------------------------------------+----------------------+----------------------+
| FIFO word path at slow                        | +0.161 ns            | +0.161 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.114 ns            | +0.101 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast (``pcix_perr_n``)         | +0.162 ns            | +0.162 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window setup at slow / typical /     | +0.166 / +0.192 /    | +0.166 / +0.192 /    |
| fast                                          | +0.254 ns            | +0.254 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Transmit window hold at slow / typical / fast | +0.316 / +0.522 /    | +0.316 / +0.522 /    |
|                                               | +0.681 ns            | +0.681 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 119.9 ps             | 119.9 ps             |
+-----------------------------------------------+----------------------+----------------------+
| IR drop, VDD / VSS                            | 0.55 / 0.45%         | 0.55 / 0.45%         |
+-----------------------------------------------+----------------------+----------------------+
| Power on the workload, wire length            | 181.1 mW,            | 181.1 mW,            |
|                                               | 6,156,893 um         | 6,157,198 um         |
+-----------------------------------------------+----------------------+----------------------+
| Decaps, spares                                | 24,901 of 24,901;    | 24,885 of 24,885;    |
|                                               | 141.7 um             | 141.7 um             |
+-----------------------------------------------+----------------------+----------------------+

The worst hold path at fast now runs from ``u_tlp_rx.r1_word[34]`` to the scan input of
``u_tlp_rx.h_has_data`` (func, shift and bist). The worst ``core_clk`` setup path is still
``u_buf_mgr.pwu_head_count[1]`` to ``u_tlp_tx.state[1]``, and the FIFO word path ``u_fifo_c2p_rd`` word 1
to ``u_pcix_if.ad_out[31]``. The FIFO word paths keep the +0.161 ns of r37, about 0.04 ns by the fill
estimate of specification section 8.5, still under the sizing stages' 0.35 ns margin for fill.

The layout picture is ``runs/route_r38.png``.

4 Other checks
==============

The own simulations beside the command passed (SCAN PASS, BENCH PASS, BIST PASS after 41.8 us, XCHECK
PASS, 352 samples). The stricter antenna deck of the command's closing notes (39 minutes beside the
command) marks the same two standard-cell gate pairs as in r37 at the same places, 200.7 (the clock
gate of ``u_fifo_p2c_hdr.gen_storage[0]``) and 201.1 (``u_seq_table.live[13]``), and no gate in a bank.
CI on a clean clone of bfa03a2 (``.ci/run``, empty HOME, beside the command) passed in 44 minutes 47
seconds.

``make handoff HANDOFF_FLOW=<build folder>/flow`` passed (HANDOFF PASS, 16 views), and ``make pads-doc``
left ``doc/pads.rst`` unchanged. ``make handoff-sims`` (scan and BIST with SDF at slow and fast) and
``make layout-cases`` were started on r38's layout and cut off when the machine was replaced; its build
folder was lost with it, so neither has a result on r38. The skew stage's bad input passed when run
alone on r37's sized database (section 2). ``make handoff-cases`` was not run.
