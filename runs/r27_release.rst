.. ============================================================================
.. r27_release.rst
.. The release run from an empty build folder, with no stop and no hand step
.. ============================================================================

====================================================
r27 Release Run: Whole Flow and Sign-Off, No Stops
====================================================

Run r27 is ``make signoff FLOW_THREADS=14 THREADS=14`` in a clean clone of commit 0fc9280 with an empty
build folder, then ``make handoff`` and ``make handoff-sims`` once, after sign-off's extraction was
written. It holds every fix of r26 (the ECO's antenna fallback, the sizing stage's ``FIRM`` cells, the
route stage's input list) from the start, so no stage was resumed and no file of the build folder was
written by hand. The ``clocks`` row of ``signoff/pending`` is gone since r26.

1 Reproducibility
=================

r27 was meant to repeat r26 from the start. Synthesis, floorplan, scan and the power grid gave
byte-identical databases, and placement, at the same thread count and with the same stage inputs, gave
identical placement reports; but ``place.odb`` differs from r26's in the orientation of two flip-flops
(read from both databases)::

    u_core.u_fifo_c2p_pwd.gen_storage[16].word_data[31]   r26 R180, r27 MX   at (854.880, 684.180)
    u_core.u_fifo_c2p_pwd.gen_storage[20].word_data[31]   r26 R0,   r27 MY   at (855.840, 687.960)

The tree stage's reports are again identical, but global route and its repair took another course from
there (section 2). So at 14 threads the flow is not exact from run to run: detailed placement's choice of
orientation can differ, and a small difference grows in the stages after the tree. During r27's first
25 minutes ``.ci/run`` ran on the same machine at 8 threads; whether load is what changes that choice
was not tried.

2 Flow figures
==============

Stage reports (``build/flow/reports/``), slow corner for setup, fast for hold; ``lnk_tx_clk`` is the
transmit window, which the flow leaves to sign-off. Times are the stage databases' write times.

+-----------------------------------------------+----------------------+----------------------+
| Stage                                         | r26                  | r27                  |
+===============================================+======================+======================+
| Global route, ``core_clk`` / ``pcix_clk``     | -2.810 / -0.755 ns   | -3.178 / -0.761 ns   |
| setup before repair                           |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| Global route, after repair                    | -0.017 / -0.160 ns   | +0.316 / +0.036 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Global-route overflow                         | 0                    | 0                    |
+-----------------------------------------------+----------------------+----------------------+
| Routed and extracted, before the ECO          | -3.779 / -2.401 ns   | -2.628 / -1.972 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Hold buffers of the ECO                       | 4,077                | 4,125                |
+-----------------------------------------------+----------------------+----------------------+
| Delay cells of ``flow/port_hold.tcl``         | 12                   | 12 (7 outputs, two   |
|                                               |                      | rounds)              |
+-----------------------------------------------+----------------------+----------------------+
| Before the first sizing stage                 | -0.495 / -1.530 ns   | -0.289 / -0.405 ns   |
+-----------------------------------------------+----------------------+----------------------+
| After the first sizing stage, on the          | +0.375 / +0.370 ns   | +0.378 / +0.178 ns   |
| extraction from before it                     |                      |                      |
+-----------------------------------------------+----------------------+----------------------+
| ``pcix_clk`` hold before the first sizing     | +0.124 ns            | +0.120 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Second sizing stage, before / after, on its   | \-                   | +0.390 / +0.138 ns,  |
| own extraction                                |                      | +0.390 / +0.359 ns   |
+-----------------------------------------------+----------------------+----------------------+
| Final utilization                             | 0.633                | 0.633                |
+-----------------------------------------------+----------------------+----------------------+

Synthesis to placement took 13 minutes, the tree stage 2, global route 5, detailed route with two
antenna rounds 72 (57 and 25 diodes) and the ECO 88 (4,125 hold buffers, 52 buffers and 2 resized cells
for slew, two antenna rounds of 124 and 5 diodes, each legalized at once, so the fallback of
``flow/antenna.tcl`` did not act). The ECO's hold repair again left ``pcix_par``'s output enable at
+0.011 ns (``RSZ-0064``), and ``flow/port_hold.tcl`` put delay cells ahead of the pad inputs of
``pcix_par``, ``serr_n``, ``perr_n``, ``trdy_n``, ``stop_n``, ``devsel_n`` and ``frame_n``::

    port hold: pcix_par 0.011 ns, setup 3.802 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_par/c2p_en
    ...
    port hold: pcix_par 0.103 ns, setup 3.505 ns, sg13g2_dlygate4sd1_1 ahead of pad_pcix_par/c2p_en
    ECO: 12 delay cells at output pads for hold

The two sizing stages took 28 and 25 minutes, and the final stage and the GDS with seal ring and fill
8 more (``final: 0 nets routed again where the extraction split them``): the flow took 4 hours 1
minute, from 14:33 to the filled GDS at 18:34.

3 Sign-off
==========

``signoff run signoff/gorse_pxb.toml -j 14 --record`` took about 76 minutes, DRC the longest (4,499 s)::

    OPEN  electrical   19 of 28 items passed (bidirectional pads at 10.39 pF, pending row)
    OPEN  slack        55 of 57 items passed
            fail output_setup/func/slow_1p08V_125C: -0.083805 ns (at least 0), lnk_rx_clk to
            lnk_tx_data[5]; 6 of 55 endpoints miss, by 0.2105 ns in all
    OPEN  routing      5 of 6 items passed (top_layer: 74 nets above Metal5, the bond pads' pins; tool: row)
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed (extra rule decks not run; 1,484 Pad.fR markers inside
                       the kit's pad cells not counted)
    SIGNOFF OPEN gorse_pxb (not signed off): 26 passed; open: routing, slack, electrical

+-----------------------------------------------+----------------------+----------------------+
| Figure                                        | r26                  | r27                  |
+===============================================+======================+======================+
| Transmit window at slow / typical / fast      | -0.098 / +0.036 /    | -0.084 / +0.048 /    |
|                                               | +0.155 ns            | +0.161 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Core setup at slow (FIFO word path to         | +0.363 ns            | +0.360 ns            |
| ``u_pcix_if.ad_out``)                         | (``ad_out[14]``)     | (``ad_out[15]``)     |
+-----------------------------------------------+----------------------+----------------------+
| Hold at fast                                  | +0.094 ns            | +0.116 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Output hold at fast (``pcix_cbe_n[3]``)       | +0.167 ns            | +0.148 ns            |
+-----------------------------------------------+----------------------+----------------------+
| Clock pin slew at typical                     | 115.75 ps            | 121.97 ps            |
+-----------------------------------------------+----------------------+----------------------+
| IR drop VDD / VSS                             | 0.50% / 0.42%        | 0.50% / 0.42%        |
+-----------------------------------------------+----------------------+----------------------+
| Power at typical on the workload              | 179.3 mW             | 179.3 mW             |
+-----------------------------------------------+----------------------+----------------------+
| Wire length, vias                             | 6,072,778 um,        | 6,077,986 um,        |
|                                               | 519,446              | 519,153              |
+-----------------------------------------------+----------------------+----------------------+

The pending rows were written for r26's figures (-0.098 ns in the slack row); they are brought to
r27's figures after the run. The top-layer item was retried, as every whole run retries it, with the
same result.

4 Hand-off, netlist simulations and the strict antenna deck
===========================================================

The driver started ``make handoff`` once, when sign-off's parasitics line appeared (18:40), and
``make handoff-sims`` after it, each alone in its folders::

    HANDOFF PASS 16 views, LEF and 3 Liberty models loaded back
    SCAN SDF PASS slow_1p08V_125C: 8 chains, longest 2202, 5058 flush bits checked, 12556 captured bits
        checked, 0 timing-check messages (161 synchronizer first stages unchecked)
    SCAN SDF PASS fast_1p32V_m40C: (the same figures)
    BIST SDF FAIL slow_1p08V_125C: 4 timing-check messages (BRIDGE_STATUS 0000001a)
    BIST SDF PASS fast_1p32V_m40C: 12 banks, after 43.9 us, BRIDGE_STATUS 0000001a, 0 timing-check
        messages (161 synchronizer first stages unchecked)
    BIST SDF FAIL slow_1p08V_125C with hsc2 stuck: 4 timing-check messages (BRIDGE_STATUS 0040000a)

At slow the BIST result is right (43.8 us, status ``0000001a``; with hsc2's stuck bit ``0040000a``),
and the four messages are of the class read in r26's record, section 3: setup on D at 815.65 to
815.77 ns on ``u_lnk_if.tx_fall_frame``, ``tx_state[0]``, ``u_fifo_lnk_tx.read_gray[1]`` and
``low_last``, as ``LINK_DISABLE`` asserts the link domain's reset. Their reset pins were not traced in
this run's waveforms. The runs stay listed fails.

The stricter copy of the kit's antenna deck (written at run time as 'signoff help closing' gives it,
for the IHP kit; 48 minutes, 5 GB) was run on r27's GDS and, for comparison, on r26's:

+----------------------------------+------------------+------------------+
| Gate pair (um)                   | r26 ratio        | r27 ratio        |
+==================================+==================+==================+
| 3943.9, 1287.3: D or scan input  | 201.0            | 201.0            |
| of ``u_order_down`` flip-flop    |                  |                  |
| ``gen_c_store[7].ahead[2]``      |                  |                  |
+----------------------------------+------------------+------------------+
| 616.7, 538.8: inside bank drc0   | 200.5            | 202.3            |
+----------------------------------+------------------+------------------+
| 3179.0, 1548.8: inside bank hsc2 | \-               | 202.5            |
+----------------------------------+------------------+------------------+

Each is marked on Metal2 or Metal3 and every layer above (cumulative ratio, limit 200). The nets of
the two gates inside the banks were not traced; which input pin of the flip-flop the first pair
belongs to was not read either. The guide that gives the deck allows up to 220; the kit's own deck and
sign-off's antenna check pass all three.

5 Own checks
============

``make own-checks`` after the sign-off command::

    SCAN PASS 8 chains, longest 2202, 5059 bits checked
    BIST PASS finished after 41.8 us, BRIDGE_STATUS 0000001a
    XCHECK PASS 352 samples, every control output known
    PASS  utilization: start 0.522, final 0.633
    FAIL  clocks: core_clk skew 0.535 ns at slow_1p08V_125C over its 0.50 ns budget
    FAIL  clocks: lnk_rx_clk skew 0.549 ns at slow_1p08V_125C over its 0.50 ns budget
    PASS  spares: 134 groups, every instance within 138.8 um of one
    PASS  decaps: 24380 of 24380 row gaps wide enough for a decap hold one

+-----------------------------------------------+----------------------+----------------------+
| Own clock check at slow                       | r26                  | r27                  |
+===============================================+======================+======================+
| ``core_clk`` registers, arrival and skew      | 2.538 to 3.059,      | 2.568 to 3.103,      |
|                                               | 0.521 ns             | 0.535 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``lnk_rx_clk`` registers, skew                | 0.561 ns             | 0.549 ns             |
+-----------------------------------------------+----------------------+----------------------+
| ``pcix_clk`` registers, skew (budget 1.0)     | 0.891 ns             | 0.859 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Bank offset                                   | 0.312 ns             | 0.302 ns             |
+-----------------------------------------------+----------------------+----------------------+
| Port groups: link receive / PCI-X bus         | 0.272 / 0.249 ns     | 0.275 / 0.243 ns     |
+-----------------------------------------------+----------------------+----------------------+

The last two layout checks::

    PASS  current_density: 1339878 resistors of VDD, VSS, worst 33.6% of the LEF limit on Metal1, within 70%
    PASS  top_layer: 63247 routed signal nets of 63249, wired on Metal1 to Metal5 only

The own checks took 34 minutes after the sign-off command (most of it the BIST model's compilation),
and ``make signoff`` returned 2 at 20:24 because the clock check failed. The core skew is the class
read in r26's record, section 4; its tails were not read again on r27's database.

6 Release
=========

Release 1.0 is this run's layout: the sources of commit 0fc9280, with sign-off verdict SIGNOFF OPEN (not
signed off) and the misses above, each in ``signoff/pending``. Its views are ``make handoff``'s, rebuilt
from the final database; none is committed.
