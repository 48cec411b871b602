.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=================
Gorse-PXB Runs
=================

Every run that decided something is listed below, failed ones too, with the stage it reached. Slack is
at slow_1p08V_125C with 5% derates and the specification's uncertainties unless the record says
otherwise; hold is at fast_1p32V_m40C unless marked. A dash means the stage did not produce the figure.

+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| Run | Record                    | Commit   | Stage reached     | WNS ns  | TNS ns   | Hold   | Overflow | DRC | Area                 |
|     |                           |          |                   | core    | core     | ns     |          |     |                      |
+=====+===========================+==========+===================+=========+==========+========+==========+=====+======================+
| r01 | `r01_first_synthesis`_    | 3b85cf8  | global placement  | +0.294  | 0        | \-     | 0 (est.) | \-  | 1.146 mm2 cells,     |
|     |                           |          | (ideal clocks, no |         |          |        |          |     | utilization 0.546    |
|     |                           |          | scan, no repair)  |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r02 | `r02_scan_placement`_     | 525bf88  | placement (scan,  | -0.028  | -0.028   | \-     | \-       | \-  | 1.208 mm2 cells,     |
|     |                           | 2149502  | setup repair,     |         |          |        |          |     | utilization 0.581    |
|     |                           |          | ideal clocks)     |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r03 | `r03_clock_tree_groute`_  | 525bf88  | global route,     | -1.845  | -39.917  | -0.432 | 1,297    | \-  | 1.460 mm2 cells,     |
|     |                           | 2149502  | stopped           |         |          |        |          |     | utilization 0.630    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r04 | `r04_bench_mutants`_      | 015c83f  | RTL: bench,       | \-      | \-       | \-     | \-       | \-  | 10 of 10 runs,       |
|     |                           |          | mutants, coverage |         |          |        |          |     | 173.4 MB/s           |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r05 | `r05_ci`_                 | 5894164  | CI: placement     | +0.542  | 0        | \-     | \-       | \-  | 1.209 mm2 cells,     |
|     |                           |          | (scan, repair,    |         |          |        |          |     | utilization 0.581    |
|     |                           |          | ideal clocks)     |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r06 | `r06_first_route`_        | b8f5c14  | GDS, whole        | -1.57   | \-       | -0.075 | 0        | 59  | die 9,340,308 um2,   |
|     |                           | 90a6624  | sign-off (FAIL)   |         |          |        |          |     | utilization 0.636    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r07 | `r07_eco`_                | 90a6624  | GDS after ECO,    | -1.044  | \-       | -0.027 | 0        | \-  | 1.498 mm2 cells      |
|     |                           |          | partial sign-off  |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r08 | `r08_clock_trunk`_        | 924819c  | GDS, whole        | -0.516  | -13.11   | -0.047 | 0        | \-  | 1.437 mm2 cells,     |
|     |                           | 06bb8a6  | sign-off          |         |          |        |          |     | utilization 0.624    |
|     |                           | (tree)   |                   |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r09 | `r08_clock_trunk`_        | 6956ff8  | detailed route,   | \-      | \-       | \-     | \-       | \-  | stopped for r10,     |
|     | (section 4)               |          | stopped           |         |          |        |          |     | which held its       |
|     |                           |          |                   |         |          |        |          |     | changes              |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r10 | `r08_clock_trunk`_        | 1ccb14e  | global route,     | \-      | \-       | \-     | 1        | \-  | stopped by GRT-0232  |
|     | (section 4)               |          | failed            |         |          |        |          |     | in antenna repair    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r11 | `r08_clock_trunk`_        | 7f2c1e3  | global route,     | \-      | \-       | \-     | 96 cells | \-  | stopped by GRT-0232  |
|     | (section 4)               |          | failed            |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r12 | `r08_clock_trunk`_        | 81fc947  | global route,     | \-      | \-       | \-     | 76 cells | \-  | gap region           |
|     | (section 4)               |          | failed            |         |          |        |          |     | adjustment found as  |
|     |                           |          |                   |         |          |        |          |     | the cause            |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r13 | `r15_frozen_outline`_     | 2d07783  | GDS; sign-off     | -1.296  | \-       | \-     | 0        | \-  | die 9,374,090 um2,   |
|     | (section 1)               |          | not read          | (before |          |        |          |     | over the goal        |
|     |                           |          |                   | ECO)    |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r14 | `r15_frozen_outline`_     | b98a3b2  | ECO, stopped      | \-      | \-       | \-     | 0        | \-  | RSZ-3006 on a held   |
|     | (section 1)               |          |                   |         |          |        |          |     | clock gate           |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r15 | `r15_frozen_outline`_     | 8606a70  | GDS, partial      | -1.112  | -9.688   | +0.022 | 0        | \-  | 1.475 mm2 cells,     |
|     | (section 2)               | 8b470ac  | sign-off          |         |          |        |          |     | die 9,340,308 um2    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r16 | `r15_frozen_outline`_     | r15, ECO | GDS, partial      | -0.783  | -4.303   | +0.015 | 0        | \-  | 1.476 mm2 cells      |
|     | (section 3)               | d7e8a2f  | sign-off          |         |          |        |          |     |                      |
|     |                           | less its |                   |         |          |        |          |     |                      |
|     |                           | filler   |                   |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r17 | `r15_frozen_outline`_     | r15,     | GDS, whole        | -0.783  | -4.294   | +0.015 | 0        | 98  | 1.476 mm2 cells,     |
|     | (section 4)               | ECO and  | sign-off          |         |          |        |          |     | decaps in every      |
|     |                           | sign-off |                   |         |          |        |          |     | wide row gap         |
|     |                           | e3a25e5  |                   |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r18 | `r15_frozen_outline`_     | r17, ECO | GDS, partial      | -1.668  | -33.66   | \-     | 0        | \-  | crossing rule at     |
|     | (section 4)               | changed  | sign-off          |         |          |        |          |     | 1.0 ns, 345 buffers; |
|     |                           | in a copy|                   |         |          |        |          |     | worse, not kept      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r19 | `r19_sizing`_             | 693b0f7  | GDS, whole        | +0.094  | 0        | +0.023 | 0        | 0   | 1.479 mm2 cells,     |
|     |                           | (flow)   | sign-off (OPEN)   |         |          |        |          |     | utilization 0.633    |
|     |                           | ab2ba2e  |                   |         |          |        |          |     |                      |
|     |                           | (record) |                   |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r20 | `r19_sizing`_             | r19 and  | tree stage,       | \-      | \-       | \-     | \-       | \-  | leaf buffers across  |
|     | (section 7)               | a tree   | stopped           |         |          |        |          |     | Row M; 48 clock pins |
|     |                           | change   |                   |         |          |        |          |     | over; not kept       |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r21 | `r19_sizing`_             | r20 and  | tree stage,       | \-      | \-       | \-     | \-       | \-  | 2,063 unclocked      |
|     | (section 8)               | gate     | failed            |         |          |        |          |     | registers; not kept  |
|     |                           | copies   |                   |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r22 | `r22_clock_gates`_        | 2e59afd  | GDS from an empty | -0.117  | \-       | +0.026 | 0        | 0   | SIGNOFF FAIL: one    |
|     | (sections 1, 2)           |          | build, whole      | (tx     |          |        |          |     | tie net extracted in |
|     |                           |          | sign-off (FAIL)   | window) |          |        |          |     | two parts            |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r23 | `r22_clock_gates`_        | r19's    | GDS, partial      | -0.117  | \-       | +0.053 | 0        | \-  | core skew 0.717 ns,  |
|     | (section 3)               | placement| sign-off          | (tx     |          |        |          |     | link 0.543 ns; new   |
|     |                           | and      |                   | window) |          |        |          |     | port skew miss; not  |
|     |                           | e6fa06c  |                   |         |          |        |          |     | kept as the layout   |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r24 | `r24_release`_            | a97ffea  | GDS from an empty | -0.138  | \-       | -0.020 | 0        | \-  | port registers on    |
|     |                           |          | build, whole      | (tx     |          | (output|          |     | the domain's mean;   |
|     |                           |          | sign-off (DRC     | window) |          | hold)  |          |     | core +0.365 ns       |
|     |                           |          | running)          |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r25 | `r24_release`_            | r24's    | global route      | -0.134  | -0.140   | +0.057 | 0        | \-  | gates split by the   |
|     | (section 8)               | placement| (by hand), not    |         |          |        |          |     | side of Row M; 8x    |
|     |                           | and HEAD | routed            |         |          |        |          |     | link port drivers    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r26 | `r26_release`_            | 01d7a7e, | GDS, whole sign-  | -0.098  | \-       | +0.094 | 0        | 0   | FAIL on stale clocks |
|     |                           | 8bf88be, | off (ECO, sizing  | (tx     |          |        |          |     | row only; slew and   |
|     |                           | 84e739d  | resumed)          | window) |          |        |          |     | pcix_par pass        |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r27 | `r27_release`_            | 0fc9280  | GDS from an empty | -0.084  | \-       | +0.116 | 0        | 0   | SIGNOFF OPEN on      |
|     |                           |          | build, no stop,   | (tx     |          |        |          |     | pending rows only;   |
|     |                           |          | whole sign-off    | window) |          |        |          |     | core +0.360 ns       |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r28 | `r28_skew_stage`_         | 2cf3cea  | skew stage on     | -0.084  | \-       | +0.116 | 0        | 0   | SIGNOFF OPEN on      |
|     |                           |          | r27's sized       | (tx     |          |        |          |     | pending rows only;   |
|     |                           |          | database, whole   | window) |          |        |          |     | core skew 0.431 ns,  |
|     |                           |          | sign-off          |         |          |        |          |     | link 0.543 ns        |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r29 | `r28_skew_stage`_         | d387763  | skew stage (gate  | -0.084  | \-       | +0.104 | 0        | 0   | own clock check      |
|     |                           |          | drivers first) on | (tx     |          |        |          |     | passes: 0.469 and    |
|     |                           |          | r27's sized       | window) |          |        |          |     | 0.382 ns; core setup |
|     |                           |          | database          |         |          |        |          |     | +0.233 ns; BIST      |
|     |                           |          |                   |         |          |        |          |     | simulation timed out |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r30 | `r30_skew_rule`_          | 6832b2d, | skew stage with   | -0.084  | \-       | +0.116 | 0        | 0   | every own check      |
|     |                           | c676b47  | its setup rule on | (tx     |          |        |          |     | passes: 0.431 and    |
|     |                           |          | r27's sized       | window) |          |        |          |     | 0.382 ns; core setup |
|     |                           |          | database          |         |          |        |          |     | +0.360 ns; timed     |
|     |                           |          |                   |         |          |        |          |     | BIST passes at slow  |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r31 | `r31_tx_clock_delay`_     | 3b98c02  | delay on the      | +0.155  | \-       | +0.116 | 0        | \-  | slack group passes,  |
|     |                           |          | forwarded clock;  | (tx     |          |        |          |     | transmit window      |
|     |                           |          | sign-off's slack  | window) |          |        |          |     | closed; rest of      |
|     |                           |          | group read        |         |          |        |          |     | sign-off not read    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r32 | `r32_release`_            | 244a822  | GDS, whole        | +0.354  | 0        | +0.083 | 0        | 0   | release 1.1, SIGNOFF |
|     |                           |          | sign-off and      |         |          |        |          |     | OPEN on pad load and |
|     |                           |          | hand-off, from an |         |          |        |          |     | the top-layer        |
|     |                           |          | empty build       |         |          |        |          |     | ``tool:`` item       |
|     |                           |          | folder            |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r33 | `r33_rtl_mends`_          | 562f92a  | GDS; sign-off     | +0.351  | 0        | +0.113 | 0        | \-  | RTL mends; SIGNOFF   |
|     |                           |          | stopped after 20  |         |          |        |          |     | FAIL on output hold  |
|     |                           |          | checks            |         |          |        |          |     | (-0.087 ns), clock   |
|     |                           |          |                   |         |          |        |          |     | slew and a crossing  |
|     |                           |          |                   |         |          |        |          |     | name                 |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r34 | `r33_rtl_mends`_          | 1af5cb7  | port stage on     | +0.405  | 0        | +0.113 | 0        | 0   | SIGNOFF OPEN on      |
|     | (section 5)               |          | r33's skew        |         |          |        |          |     | pending rows only;   |
|     |                           |          | database, whole   |         |          |        |          |     | every own check and  |
|     |                           |          | sign-off and      |         |          |        |          |     | hand-off passes      |
|     |                           |          | hand-off          |         |          |        |          |     |                      |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r35 | `r35_read_retry`_         | c8fb558, | GDS from an empty | +0.406  | 0        | +0.055 | 0        | 0   | host read retried on |
|     |                           | cf543e3, | build folder (one |         |          |        |          |     | PCI-X; SIGNOFF OPEN  |
|     |                           | 34fa04b  | stop at the port  |         |          |        |          |     | on pending rows      |
|     |                           |          | stage); sign-off  |         |          |        |          |     | only; every own      |
|     |                           |          | and hand-off      |         |          |        |          |     | check and hand-off   |
|     |                           |          |                   |         |          |        |          |     | passes               |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r36 | `r36_bank_diodes`_        | b03a569  | GDS from r35's    | +0.373  | 0        | +0.118 | 0        | 0   | a diode at each bank |
|     |                           |          | clock-tree        |         |          |        |          |     | input that logic     |
|     |                           |          | database, no      |         |          |        |          |     | drives; SIGNOFF OPEN |
|     |                           |          | stop; sign-off    |         |          |        |          |     | on pending rows      |
|     |                           |          | and hand-off      |         |          |        |          |     | only; stricter       |
|     |                           |          |                   |         |          |        |          |     | antenna deck: worst  |
|     |                           |          |                   |         |          |        |          |     | 200.5 (r35: 242.4)   |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r37 | `r37_ring_gap`_           | f2b59ee, | GDS from an empty | +0.355  | 0        | +0.114 | 0        | 0   | core rings 5.0 um    |
|     |                           | ceea895, | build folder (two |         |          |        |          |     | apart for TM2.bR;    |
|     |                           | 264b264, | stops in the      |         |          |        |          |     | SIGNOFF OPEN on      |
|     |                           | fe275ac  | ECO); sign-off    |         |          |        |          |     | pending rows only;   |
|     |                           |          | and hand-off      |         |          |        |          |     | own clock check      |
|     |                           |          |                   |         |          |        |          |     | fails: core_clk skew |
|     |                           |          |                   |         |          |        |          |     | 0.506 ns at slow     |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r38 | `r38_skew_ends`_          | 1f65fe7, | GDS from r37's    | +0.359  | 0        | +0.101 | 0        | 0   | skew stage on both   |
|     |                           | bfa03a2  | sized database,   |         |          |        |          |     | ends of a domain:    |
|     |                           |          | no stop; sign-off |         |          |        |          |     | core_clk skew 0.393  |
|     |                           |          | and hand-off      |         |          |        |          |     | ns at slow; SIGNOFF  |
|     |                           |          |                   |         |          |        |          |     | OPEN on pending rows |
|     |                           |          |                   |         |          |        |          |     | only; every own      |
|     |                           |          |                   |         |          |        |          |     | check passes         |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+
| r39 | `r39_empty_build`_        | bfa03a2  | GDS from an empty | +0.359  | 0        | +0.101 | 0        | 0   | r38's sources from   |
|     |                           |          | build folder, no  |         |          |        |          |     | an empty build       |
|     |                           |          | stop; sign-off    |         |          |        |          |     | folder: every figure |
|     |                           |          | and hand-off      |         |          |        |          |     | equals r38's;        |
|     |                           |          |                   |         |          |        |          |     | SIGNOFF OPEN on      |
|     |                           |          |                   |         |          |        |          |     | pending rows only    |
+-----+---------------------------+----------+-------------------+---------+----------+--------+----------+-----+----------------------+

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_scan_placement: r02_scan_placement.rst
.. _r03_clock_tree_groute: r03_clock_tree_groute.rst
.. _r04_bench_mutants: r04_bench_mutants.rst
.. _r05_ci: r05_ci.rst
.. _r06_first_route: r06_first_route.rst
.. _r07_eco: r07_eco.rst
.. _r08_clock_trunk: r08_clock_trunk.rst
.. _r15_frozen_outline: r15_frozen_outline.rst
.. _r19_sizing: r19_sizing.rst
.. _r22_clock_gates: r22_clock_gates.rst
.. _r24_release: r24_release.rst
.. _r26_release: r26_release.rst
.. _r27_release: r27_release.rst
.. _r28_skew_stage: r28_skew_stage.rst
.. _r30_skew_rule: r30_skew_rule.rst
.. _r31_tx_clock_delay: r31_tx_clock_delay.rst
.. _r32_release: r32_release.rst
.. _r33_rtl_mends: r33_rtl_mends.rst
.. _r35_read_retry: r35_read_retry.rst
.. _r36_bank_diodes: r36_bank_diodes.rst
.. _r37_ring_gap: r37_ring_gap.rst
.. _r38_skew_ends: r38_skew_ends.rst
.. _r39_empty_build: r39_empty_build.rst
