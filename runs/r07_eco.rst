.. ============================================================================
.. r07_eco.rst
.. The routed-database ECO and a partial sign-off run
.. ============================================================================

==============================
r07 ECO on the Routed Database
==============================

The flow of commit 90a6624 was run from an empty build folder at eight threads: the stages of r06, then
extraction, the ECO stage and the final stage, then the GDS. The ECO read the routed database with its
extraction (before: core setup -0.813 ns, hold -0.097 ns, ``eco_timing_before.rpt``), resized 15 cells
and inserted 31 buffers for 38 slew, 15 fanout and 17 capacitance misses, repaired 35 setup endpoints
with a 0.15 ns margin, inserted 90 hold buffers and took 623 nets up for routing. Detailed routing of the
ECO and one round of antenna repair ended with no router violation and no antenna violation.

``signoff run signoff/gorse_pxb.toml -j 8 --out build/signoff/r07 --only placement,macros,grid,routing,
antenna,parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions`` ran on the final database
(14 minutes). drc, lvs, power, ir, the function and logic checks did not run on r07. Tool lines::

    PASS  placement    3 of 3 items passed
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row gorse_pxb:antenna: remove the row
    PASS  grid         11 of 11 items passed
    PASS  macros       7 of 7 items passed
    OPEN  parasitics   0 of 3 items passed   (spare_130_low2, as in r06)
    OPEN  electrical   1 of 28 items passed
    PASS  corners      15 of 15 items passed
    OPEN  slack        45 of 57 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       17 of 27 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          34 of 34 items passed
    OPEN  routing      5 of 6 items passed   (top_layer: the bond pads' pins)

The antenna item failed only because its pending row was then obsolete; the row is removed.

+---------------------------------+-----------------------------+-----------------------------+
| Figure                          | r06 (no ECO)                | r07 (ECO)                   |
+=================================+=============================+=============================+
| core setup, func, slow          | -1.57 ns, 212 endpoints     | -1.044 ns, 123 endpoints    |
+---------------------------------+-----------------------------+-----------------------------+
| hold, fast                      | -0.075 ns, 12 endpoints     | -0.027 ns, 1 endpoint       |
+---------------------------------+-----------------------------+-----------------------------+
| shift setup, slow               | -0.696 ns                   | -0.253 ns, 6 endpoints      |
+---------------------------------+-----------------------------+-----------------------------+
| transmit window, slow           | -1.59 ns                    | -1.601 ns                   |
+---------------------------------+-----------------------------+-----------------------------+
| slew misses at slow             | 173 pins, worst 4.8 ns      | 92 pins, worst 4.477 ns     |
+---------------------------------+-----------------------------+-----------------------------+
| antenna nets                    | 1                           | 0                           |
+---------------------------------+-----------------------------+-----------------------------+

Worst paths per mode (sign-off's timing reports):

- func, setup, slow: -1.044 ns, ``u_bank_pwd0.bist_mode`` to ``u_bank_hsc0.read_done`` (a bank's BIST
  mode bit across the die to another bank's collar).
- func, hold, fast: -0.027 ns, ``gen_ingress[0].select_q[1]`` to ``u_tlp_rx.wr_slot[4]``/SCD (scan data).
- func and bist, output setup, slow: -1.601 ns, ``lnk_rx_clk`` to ``lnk_tx_frame``.
- shift, setup, slow: -0.253 ns, ``u_fifo_c2p_rd.gen_storage[1].word_data[1]`` to ``pcix_if.ad_out[26]``.
- shift, hold, fast: -0.027 ns, the same scan-data path as in func.
- bist, setup, slow: -0.575 ns, ``u_mbist.bist_write`` to ``u_bank_hsc0.read_done``.

The project's own scripts on r07's final netlist: scan shift simulation ``SCAN PASS 8 chains, longest
2202, 5317 bits checked``; four-state reset check ``XCHECK PASS 352 samples, every control output
known``; the new top-layer check ``PASS  top_layer: 67028 routed signal nets of 67030, wired on Metal1
to Metal5 only``, and its bad input (a TopMetal2 segment) fails it. The BIST simulation and the other
layout checks were not run on r07.

Next: the bank-to-bank BIST and ``read_done`` paths need their budget read against the plan, the link
receive registers' falling-edge tree needs balancing at the pads, DRC needs denser Metal2 and Metal3
fill and new via arrays at the north VSS pads, and a whole run with ``--record``.

.. image:: route_r07.png
