.. ============================================================================
.. r06_first_route.rst
.. First routed, filled GDS and the first whole sign-off run; RTL freeze
.. ============================================================================

==============================================
r06 First Route, Fill, GDS and Whole Sign-off
==============================================

The RTL of commit b8f5c14 went from synthesis through scan, the power grid, placement, the clock trees,
global and detailed routing, antenna repair, the final netlist and SPEF, seal ring and fill to a GDS.
The flow was that of commit 90a6624 without its ECO stage: the final stage read the routed database
directly. ``signoff run signoff/gorse_pxb.toml -j 8`` then ran whole on that GDS and database, every
check in every mode (``func``, ``shift``, ``bist``) at every corner, in 2 h 4 min. Its verdict was
SIGNOFF FAIL. The run's report folder was lost with the machine it ran on; the figures below were read
from its ``report.json`` and timing reports when the run ended. The flow stages were rebuilt on a new
machine for r07 at eight threads, and the stage reports quoted below as tool lines come from that
rebuild. Up to the routed database it repeats r06: the same commit, the same thread count, and the same
counts of repairs and slack at each stage.

1 Implementation
================

Eight scan chains were stitched by location (six on ``core_clk``, one on ``pcix_clk``, one on
``lnk_rx_clk``; longest 2,202 flops, 5,317 in all). The trees follow the floorplan: entry from the
east-end pads, clock gates clustered within 100 um, leaf clusters of at most eight sinks, and each
bank's ``A_CLK`` and ``A_BIST_CLK`` taken off the tree before it is built and joined to its capture
gate's net afterwards. 139 spare groups (gates and scan flops, inputs tied low) lie within 150 um of
every instance. Decap and filler go in before detailed routing.

Global route on Metal1 to Metal5 ended clean (``groute_overflow.rpt``)::

    overflow                    0
    routing cells               0

r03 had 1,297 overflow along Row M. The cause was the banks' routing blockage together with the
Metal5 straps over them; the fixes of commit b8f5c14 were Metal2 to Metal5 blockages over each bank
with its pin edge left free, 100 um pair gaps and 60 um end gaps in Row M, and soft blockages over the
gaps' mouths. Timing at global route after repair (``groute_timing.rpt``)::

    setup          WNS (ns)     TNS (ns)
    core_clk         -0.019       -0.019
    lnk_rx_clk        1.547        0.000
    lnk_tx_clk       -5.713      -43.938
    pcix_clk          0.151        0.000

    hold           WNS (ns)     TNS (ns)
    core_clk         -0.027       -0.027
    lnk_rx_clk        0.048        0.000
    lnk_tx_clk       -3.153      -27.026
    pcix_clk          0.054        0.000

``lnk_tx_clk`` is the forwarded link clock, whose output budgets are judged one corner at a time by
sign-off; the flow loads two corners, so its figure here is not a sign-off figure.

Detailed routing took about 12 minutes to no violations. Two rounds of antenna repair (filler taken
out beside each failing pin, diodes placed, filler put back, nets rerouted) took the antenna nets from
30 to 5 to 1 (``route_antennas.rpt``)::

    Net: u_core.u_seq_table.live\[15\]

The stage ended with ``router violations 0``. The GDS stage streamed 585,171 vias, added the kit's seal
ring and 282,907 fill shapes outside the core. 122,733 filler and decap cells fill the rows.

2 Sign-off
==========

+--------------+--------+---------------------------------------------------------------------------+
| Check        | Result | Figure                                                                    |
+==============+========+===========================================================================+
| lock         | pass   |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| design       | pass   |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| bench        | pass   | 10 of 10 runs; 173.4 MB/s on ``test=workload``                            |
+--------------+--------+---------------------------------------------------------------------------+
| coverage     | pass   | 97.7% of lines, 96.2% of branches                                         |
+--------------+--------+---------------------------------------------------------------------------+
| mutants      | pass   | 28 of 30 caught; 16 of 20 in control logic (survivors in section 4)       |
+--------------+--------+---------------------------------------------------------------------------+
| gatesim      | pass   | 20 of 20 runs on the synthesized and the final netlist                    |
+--------------+--------+---------------------------------------------------------------------------+
| size         | pass   | 41,725 logic cells and 12,812 registers in the final netlist              |
+--------------+--------+---------------------------------------------------------------------------+
| structure,   | pass   | 12,288 crossing endpoints, each under a listed scheme                     |
| equiv, rtl,  |        |                                                                           |
| crossings    |        |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| placement,   | pass   | die 4468.32 x 2090.34 um (9,340,308 um2), core utilization 63.6%          |
| macros, grid |        |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| routing      | FAIL   | 74 pad nets reported on TopMetal2: the bond pads' own pins (section 3)    |
+--------------+--------+---------------------------------------------------------------------------+
| antenna      | FAIL   | 1 net, ``u_core.u_seq_table.live[15]``, Metal4 ratio 258.66 against 200   |
+--------------+--------+---------------------------------------------------------------------------+
| power        | pass   | 178.1 mW on ``test=workload``, 136.4 mW of it in the pads                 |
+--------------+--------+---------------------------------------------------------------------------+
| ir           | pass   | VSS 0.525%, VDD 0.49% against 1.6%                                        |
+--------------+--------+---------------------------------------------------------------------------+
| drc          | FAIL   | 59 markers: M2.j 1 (global Metal2 density), M2Fil.h 17 and M3Fil.h 5      |
|              |        | (window coverage), TV2.a 10 and TV2.b 26 in the via arrays of the north   |
|              |        | VSS pad straps                                                            |
+--------------+--------+---------------------------------------------------------------------------+
| lvs          | pass   |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| parasitics   | FAIL   | ``spare_130_low2`` (a spare group's tie net) has no parasitics            |
+--------------+--------+---------------------------------------------------------------------------+
| slack        | FAIL   | see the worst paths below                                                 |
+--------------+--------+---------------------------------------------------------------------------+
| clocks       | FAIL   | ``lnk_rx_clk`` port registers 1.37 ns apart against 0.6; clock pin slew   |
|              |        | 303 ps at typical on 85 pins against 150                                  |
+--------------+--------+---------------------------------------------------------------------------+
| electrical   | FAIL   | slew over at 173 pins (worst 4.8 ns at slow); two clock buffers over      |
|              |        | fanout 8 (16 and 9); bidirectional pad pins 10.39 pF against 10 pF tables |
+--------------+--------+---------------------------------------------------------------------------+
| sdc,         | pass   |                                                                           |
| constrained, |        |                                                                           |
| exceptions,  |        |                                                                           |
| corners,     |        |                                                                           |
| goals        |        |                                                                           |
+--------------+--------+---------------------------------------------------------------------------+
| record       | FAIL   | the run was made without ``--record``                                     |
+--------------+--------+---------------------------------------------------------------------------+

Worst paths per mode, at the corner where each is worst:

+-------+------+-------+--------+-------------------------------------------------------------------+
| Mode  | Kind | Corner| Slack  | Path                                                              |
+=======+======+=======+========+===================================================================+
| func, | setup| slow  | -1.593 | ``lnk_rx_clk`` to the ``lnk_tx_frame`` pad: the transmit window   |
| bist  |      |       |        | (-0.61 ns at typical, -0.19 ns at fast)                           |
+-------+------+-------+--------+-------------------------------------------------------------------+
| func  | setup| slow  | -1.57  | core: ``u_write_peer.stage[1]`` to ``c2p_rd.write_gray``, a net   |
|       |      |       |        | with unrepaired slew after routing (212 endpoints fail)           |
+-------+------+-------+--------+-------------------------------------------------------------------+
| func  | hold | fast  | -0.075 | ``order_down`` ``c_write[2]`` to ``gen_c_store[3].relaxed`` (12   |
|       |      |       |        | endpoints)                                                        |
+-------+------+-------+--------+-------------------------------------------------------------------+
| shift | setup| slow  | -0.696 | ``c2p_rd`` ``word_data[1]`` to ``pcix_if.ad_out[29]``, under the  |
|       |      |       |        | crossing's maximum delay                                          |
+-------+------+-------+--------+-------------------------------------------------------------------+
| shift | hold | slow  | -0.027 | ``pcix_ad[3]`` pad to ``order_down`` ``p_store[10].entry[48]``    |
+-------+------+-------+--------+-------------------------------------------------------------------+

The core tree has about 3.5 ns of insertion at slow and 1.59 ns of skew: it is built of chains of
single-fanout ``buf_16`` cells about twenty deep (``cts_latency.rpt``: bank pins at 1.46 ns, the latest
register at 4.21 ns).

The project's own scripts ran on the final netlist: the scan shift simulation passed through all eight
chains (5,317 bits), the BIST simulation passed (``BIST PASS``, 41.8 us of simulated time), and the
four-state reset check first failed to compile, because the final netlist instantiates the bond pads,
which have no model. The scripts now give them an empty module (commit 25181cd).

3 Diagnosis
===========

- Core setup: the routed wires add load that no repair saw. The extracted routed database of r07
  reads -0.813 ns before repair (``eco_timing_before.rpt``), with 38 slew, 15 fanout and 17
  capacitance misses. The fix is an ECO stage on the routed database (commit 90a6624): extraction,
  electrical and timing repair with a 0.15 ns setup margin, hold repair, rerouting of the touched
  nets and antenna repair again.
- Routing's top-layer item counts the 74 signal pads' bond-pad pins, which lie on TopMetal2 by the
  pad's design. No signal wire is drawn above Metal5: the router is limited to Metal2 to Metal5. This is
  listed as a fault of the command.
- DRC: the fill outside the core leaves Metal2 and Metal3 under their window coverage, and the via
  arrays that join the north VSS pads' TopMetal2 to the TopMetal1 straps break TopVia2's width and
  spacing. Both are in the flow's own files (``fill.py``, ``pdn.tcl``) and not yet changed.
- Transmit window: the pad's rise and fall into the 10 pF board load, with 5% derates and 0.6 ns of
  uncertainty, exceed the +/-1.5 ns window at the slow corner. It is an open question of the
  specification's budget, not of the layout.
- Port skew of the link: the receive registers on the falling edge are reached 1.37 ns after the rising
  ones; the tree does not balance the two edges' registers at the pads.

4 Misses of the RTL and bench
=============================

Two mutants survive: ``ddr_out.sv`` line 26 (``scan_en`` held at 0: no bench run asserts scan enable)
and ``sram_bank.sv`` line 141 (``bist_fail`` never reset: no run checks the flag after a reset that
follows a failing BIST). Both need a bench test; neither is written yet.

5 RTL freeze and die outline
============================

RTL freeze is declared at commit b8f5c14, the last commit that changes ``rtl/``. Its change, named
here, holds the link output multiplexers' select low under ``scan_en``, so that no falling-edge launch
reaches a pad in shift mode. Later RTL changes need a reason from a report, a review or a failing test.

The die outline from 52% starting utilization, from the frozen netlist (``floorplan.rpt``; cell area
without ABC's buffers, before scan, tree and repair)::

    cells                          889,992 um2
    twelve 512 x 64 banks        1,801,229 um2
    sum                          2,691,221 um2
    core area at 52%             2,691,221 / 0.52 = 5,175,425 um2
    core width, fixed by Row M   4 x 784.48 (bank pairs) + 2 x 100 (pair gaps) + 300 (spine)
                                 + 2 x 60 (end gaps) = 3,757.92 um
    core height                  5,175,425 / 3,757.92 = 1,377.2 um, 1,379.70 um on whole rows
    core                         3,757.92 x 1,379.70 um = 5,184,802 um2 (utilization 0.519)
    pad ring and clearance       355.20 um each side in x, 355.32 um in y
    die                          4,468.32 x 2,090.34 um = 9,340,308 um2

This die area, 9,340,308 um2, is the figure proposed as the goal on ``die_area_um2``.
