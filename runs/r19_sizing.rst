.. ============================================================================
.. r19_sizing.rst
.. Corner-scaled parasitics, sizing stages and fill spacing
.. ============================================================================

==============================================
r19 Corner-Scaled Parasitics and Sizing Stages
==============================================

Run r19 repeats run r17 from its routed database with three changes: the ECO reads its extraction at
sign-off's corner scales, two new sizing stages resize cells on fresh extractions of the routed
database, and the GDS stage takes out fill cells that break the kit's fill-to-fill spacing. Synthesis
to detailed route are r17's (r15's stages, commit 8b470ac and earlier), reused by their input hashes.

1 Causes
========

Flow and sign-off did not see the same setup. On r17's layout the flow's own extraction read the worst
FIFO word path at -0.241 ns, and sign-off read -0.783 ns on the same path. The two SPEF files hold the
same network (the same 1036.75 pF in all), but sign-off's states a capacitance unit of 1.12 pF at the
slow corner and 0.88 pF at the fast corner::

    *C_UNIT 1.12 PF        (slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF        (fast_1p32V_m40C.spef)

Read at those scales in the flow, r17's final database gave -0.783 ns setup and +0.015 ns hold, sign-off's
figures to the picosecond. The ECO had also left its view on nets without parasitics (``EST-0027``) and
on placement estimates, so its last repair was blind to the ``sg13g2_buf_1`` into 223 fF that set r17's
worst path. Setting the technology LEF's cut resistances before extraction, as sign-off does, changed
nothing in the SPEF.

The 98 fill spacing markers of r17 came from the GDS stage's own fill. On r17's sealed layout every one of
the 47 Metal2 pairs lay between two cells of one freely placed pattern in one tile (16 pairs of 2 um
squares, 31 of 2 x 5 um strips): each piece of area and each round of a free pattern gets its own origin,
so cells of neighbouring pieces keep no spacing to each other.

2 Fixes
=======

- ``corner_spef.tcl``: the ECO and the sizing stages read the nominal extraction scaled by 1.12 at the
  slow corner and 0.88 at the fast corner (specification, section 10.1).
- ``size.tcl``, run twice (``size``, ``size2``): a fresh extraction, then only cell sizes change, so every
  net keeps its parasitics. Setup is sized to a 0.35 ns margin for the fill's load, bank input pins to
  80% of their 0.5952 ns limit. Only the changed cells are legalized, and only their nets are routed
  again. The second pass exists because the first one's routing moves some nets: on r17's ECO database a
  ``u_seq_table`` path read +0.301 ns after sizing and -0.064 ns once routed, two nets having come back
  20% longer.
- ``fill.py``: each metal layer's fill is checked with the database's fill at the kit's fill spacing, and
  both cells of each pair are taken out. On r17's sealed layout it took out 128, 32, 84 and 4 shapes on
  Metal2 to Metal5 and left no pair under 0.6 um in the own spacing script. A pair it can't take out stops
  the stage (layout case ``fill_database_pair``, seen failing).

3 Run
=====

Run r19 ran with the flow of commit 693b0f7 at eight threads from r17's routed database: route extraction, ECO,
extraction, ``size``, extraction, ``size2``, final and GDS. The figures below are each stage's own view,
which from the ECO on is sign-off's scale.

+-------------------------+-----------------+-----------------+---------------+
| Point                   | ``core_clk``    | ``pcix_clk``    | Hold, fast    |
|                         | setup, slow     | setup, slow     | worst         |
+=========================+=================+=================+===============+
| ECO, before repair      | -2.622 ns       | -1.969 ns       | -0.040 ns     |
+-------------------------+-----------------+-----------------+---------------+
| ``size``, before        | +0.114 ns       | -0.318 ns       | +0.023 ns     |
+-------------------------+-----------------+-----------------+---------------+
| ``size``, after sizing  | +0.357 ns       | +0.312 ns       | +0.023 ns     |
+-------------------------+-----------------+-----------------+---------------+
| ``size2``, before       | +0.365 ns       | +0.093 ns       | +0.023 ns     |
+-------------------------+-----------------+-----------------+---------------+

The ECO resized 79 cells and added 120 buffers in repair, 13 at nets across bank rows, 4,373 hold buffers
and 47 more in its last slew pass, and its three antenna rounds left one net. The first sizing pass
resized 18 cells for setup and 23 bank-pin drivers (3 resized, 20 given a ``sg13g2_buf_8``), routed 91
nets again and ended with no antenna violation. The second resized nothing: the one endpoint under its
margin, ``u_pcix_if.ad_out[24]`` at +0.093 ns, has no smaller cell left on its path. It gave one more
bank pin a buffer. Cell area is 1,478,649 um2 (utilization 0.633).

4 Sign-off
==========

A partial sign-off (slack, clocks and electrical, ``--only`` with its own ``--out``) on r19's layout read:

+---------------------------------------+-------------------------+-------------------------+
| Item                                  | r17                     | r19                     |
+=======================================+=========================+=========================+
| Setup at slow, func                   | -0.783 ns (22 endpoints)| +0.094 ns               |
+---------------------------------------+-------------------------+-------------------------+
| Transmit window at slow               | -0.134 ns (8 pads)      | -0.123 ns (7 pads)      |
+---------------------------------------+-------------------------+-------------------------+
| Hold, worst                           | +0.015 ns               | +0.023 ns               |
+---------------------------------------+-------------------------+-------------------------+
| Bank input pins over 0.5952 ns, slow  | 8 (0.734 ns worst)      | none                    |
+---------------------------------------+-------------------------+-------------------------+
| Bidirectional pad load                | 10.39 pF                | 10.39 pF                |
+---------------------------------------+-------------------------+-------------------------+
| Clock pin slew at typical             | 261 ps (56 pins)        | 262 ps (51 pins)        |
+---------------------------------------+-------------------------+-------------------------+

The worst setup path is the FIFO word path from ``u_fifo_c2p_rd``'s storage to ``u_pcix_if.ad_out[24]``,
as the flow's last view read it (+0.093 ns). Against the fill's measured load on FIFO word paths (0.104 ns
nominal, about 0.12 ns at the slow corner's scale) it keeps no margin, so the fill's load stays open on
this one path. The whole sign-off of r19 follows in section 5.

5 Whole sign-off
================

``make signoff THREADS=10`` ran at commit ab2ba2e in a clean clone whose build folder held r19's stages, so
that no stage ran again. Sign-off ended in SIGNOFF OPEN with 25 checks passed and routing, slack, clocks and
electrical open, each under its pending row::

    PASS  drc          3 of 3 items passed, 6722 s
    PASS  lvs          25 of 25 items passed, 1523 s
    PASS  ir           2 of 2 items passed, 1565 s
    SIGNOFF OPEN gorse_pxb (not signed off): 25 passed; open: routing, slack, clocks, electrical

DRC ran 863 rules with density and found nothing, where r17 had 98 fill spacing markers. IR drop is
0.487% on VDD and 0.416% on VSS, power 178.5 mW at typical (136.4 mW in the pads, 4.7 mW in the banks),
mutants 29 of 30 and 19 of 20, coverage 98.1% of lines and 97.0% of branches. The own checks passed the
scan shift (8 chains, 5,059 bits), BIST (41.8 us), the four-state check, utilization (0.522 at the start,
0.633 final), spares (134.6 um), decaps (24,747 of 24,747 gaps), current density (28.2%) and the top layer,
and failed the clock skew check: ``core_clk`` 0.834 ns at slow and 0.537 ns at typical, ``lnk_rx_clk``
1.445 ns at slow, against 0.5 ns. The hand-off views of r19, written from its partial sign-off's
parasitics, passed, and the timed scan and BIST simulations passed at slow and fast with no timing-check
message.

6 Not checked
=============

The clock tree, the transmit window and the bidirectional pads' load were left as in r17. The sizing
stages do not repair hold; r19's hold figures are the ECO's, read again after sizing.

7 Run r20, leaf buffers across Row M
====================================

Sign-off's clock-slew miss is the gated clock of ``u_pcix_rx``'s write registers. In r19 its leaf buffer
``clkbuf_3_1_0`` stands north of Row M at (2081, 1274) um and drives five registers south of the row, at
x = 1512 to 1591 um, through a gap of the row. Run r20 tried a fix in the tree stage: every leaf net of the
tree builder whose sinks lie across a bank row from its driver gave those sinks a ``sg13g2_buf_16`` of their
own at their centre. It was judged at the tree stage with placement parasitics at typical, against r19's
tree stage on the same measure, which r19 took over from r15 (four threads, ``make flow-groute`` stopped
after the tree):

+---------------------------------------------+-----------------+-----------------+
| Figure at typical, placement parasitics     | r15 tree stage  | r20 tree stage  |
+=============================================+=================+=================+
| Leaf groups given their own buffer          | \-              | 36              |
+---------------------------------------------+-----------------+-----------------+
| ``u_pcix_rx.wr_data[15]`` clock pin slew    | 363 ps          | 36 ps           |
+---------------------------------------------+-----------------+-----------------+
| Register clock pins over 150 ps             | 53              | 48              |
+---------------------------------------------+-----------------+-----------------+
| Worst register clock pin                    | 363 ps          | 339 ps          |
+---------------------------------------------+-----------------+-----------------+

The pins that stay over are the other leaves of the same gated clock (``clknet_3_0_0`` to ``clknet_3_5_0``
of ``u_pcix_rx.u_wr_gate``, five or six each) and of ``gen_ingress[1].spine_clk``: the tree builder spreads
the 56 write registers of ``u_pcix_rx`` over about 1 mm on both sides of Row M, so its leaf nets are long
wherever their buffers stand. The change was not kept. The cause lies in where placement puts these
registers, and a fix has to keep them together or give the gated clock its own placed distribution, as the
trunk does for the core clock.

8 Run r21, clock gates copied to distant sinks
==============================================

Run r21 kept r20's change and also gave each clock gate whose sinks stand in two groups more than 300 um
apart a copy at the far group, on the same enable, test enable and clock. Seven gates were copied,
``u_pcix_rx.u_wr_gate`` among them (32 of its 46 sinks). The tree stage stopped in its own timing check
with 2,063 unclocked registers: the copies were placed before the trunk was built, and the trunk's search
for sinks did not reach them. The run was stopped there, and the change was not kept.
