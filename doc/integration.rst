.. ============================================================================
.. integration.rst
.. Notes for integrating Gorse-PXB on a package and board
.. ============================================================================

=============================
Gorse-PXB Integration Notes
=============================

1 Design
========

Gorse-PXB is handed over as a complete die, a PCIe-to-PCI-X reverse bridge in IHP SG13G2 with its own
100-pad ring, seal ring and fill. It fits the package and board footprint of the bridge it replaces, with
35 pads on each long edge and 15 on each end. The die as built is 4,468.32 x 2,090.34 um (9,340,308 um2),
with the core of 3,757.92 x 1,379.70 um derived from 52% starting utilization in the `Specification`_,
section 8.1. The behaviour at the pins is specified in the `Interface Specification`_. The figures of this
document come from run r27, the whole flow and sign-off from an empty build folder, which is release
1.0, unless another run is named. The layout is not signed off, and the
misses are listed in the repository's README.

.. _Specification: spec.rst
.. _Interface Specification: interface.rst
.. _Pad List: pads.rst

2 Pads
======

Every pad with its instance name, edge and order is given in the `Pad List`_. The PCI-X address and data
pads take the south edge and the other PCI-X pads the west end. The link takes the centre of the north edge,
and the clocks, resets, test mode and the PCI-X arbitration and interrupt pads sit at the east end. Each pad
cell is 80 x 180 um with a 70 x 70 um bond pad. The pad cells used are listed below.

+--------------------------+----------------------------------------------------+----------+
| Pad cell                 | Pins                                               | Count    |
+==========================+====================================================+==========+
| sg13g2_IOPadIn           | Clocks, resets, ``test_mode``, ``pcix_idsel``,     | 18       |
|                          | ``pcix_gnt_n``, link receive                       |          |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadOut30mA      | Link transmit, ``pcix_req_n``                      | 11       |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadInOut30mA    | PCI-X bus, including the open-drain                | 45       |
|                          | ``pcix_serr_n`` and ``pcix_inta_n``                |          |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadVdd          | Core VDD                                           | 4        |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadVss          | Core VSS                                           | 4        |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadIOVdd        | IO supply                                          | 10       |
+--------------------------+----------------------------------------------------+----------+
| sg13g2_IOPadIOVss        | IO ground                                          | 8        |
+--------------------------+----------------------------------------------------+----------+
| All                      |                                                    | 100      |
+--------------------------+----------------------------------------------------+----------+

3 Supplies
==========

The supplies are listed below. The SRAM array supply is joined to core VDD inside the die, so it has no
pad of its own.

+----------------+------------------------------+----------------+----------------------+
| Supply         | Pads                         | Nominal        | Range                |
+================+==============================+================+======================+
| Core VDD       | 2 north, 2 east              | 1.20 V         | 1.08 to 1.32 V       |
+----------------+------------------------------+----------------+----------------------+
| Core VSS       | 2 north, 2 east              | 0 V            |                      |
+----------------+------------------------------+----------------+----------------------+
| IO supply      | 10, on every edge            | 3.3 V          | 3.0 to 3.6 V         |
+----------------+------------------------------+----------------+----------------------+
| IO ground      | 8, on every edge             | 0 V            |                      |
+----------------+------------------------------+----------------+----------------------+

Core supply enters only at the north edge and the east end, so the package must bond all eight core supply
pads. The order in which the core and IO supplies come up is not specified.

The sustained DMA workload of section 9 draws the power below at the typical corner, from the final netlist
with its extraction and the testbench's activity without cell delays, so glitch power is left out. The static
drop is sign-off's, at that power with ideal supplies at the core supply pads.

+------------------------------------+----------------+
| Figure                             | Value          |
+====================================+================+
| Total power                        | 179.3 mW       |
+------------------------------------+----------------+
| Pad cells, mostly output drivers   | 136.3 mW       |
| into the 10 pF board loads         |                |
+------------------------------------+----------------+
| Banks                              | 4.7 mW         |
+------------------------------------+----------------+
| Core logic and clock trees         | 38.2 mW        |
+------------------------------------+----------------+
| Static drop on core VDD            | 0.50%          |
+------------------------------------+----------------+
| Static drop on core VSS            | 0.42%          |
+------------------------------------+----------------+

The drop limit is 2% at 1.25 times the workload's power, which sign-off checks as 1.6% at that power.
The pads' own current is left out of the drop, and the IO supplies were not analysed.

4 Clocks
========

The clocks are listed below. The three input clocks are asynchronous to one another, and no phase relation
between them is required. Timing is signed off at the highest frequency of each range, and the throughput
goal of section 9 holds at the nominal frequencies.

+----------------+--------------+----------------------------+--------------------------------------+
| Clock pin      | Nominal      | Range                      | Source                               |
+================+==============+============================+======================================+
| ``core_clk``   | 117.5 MHz    | 100 to 117.5 MHz           | Board clock, rising edge             |
+----------------+--------------+----------------------------+--------------------------------------+
| ``pcix_clk``   | 50 MHz       | At most 50 MHz, and at     | PCI-X bus clock, rising edge         |
|                |              | most half the frequency of |                                      |
|                |              | ``core_clk``               |                                      |
+----------------+--------------+----------------------------+--------------------------------------+
| ``lnk_rx_clk`` | 50 MHz       | At most 50 MHz, duty cycle | Companion, forwarded with its data,  |
|                |              | 40% to 60%                 | both edges                           |
+----------------+--------------+----------------------------+--------------------------------------+
| ``lnk_tx_clk`` | 50 MHz       | As ``lnk_rx_clk``          | Output, the bridge's copy of         |
|                |              |                            | ``lnk_rx_clk``, forwarded with its   |
|                |              |                            | data, both edges                     |
+----------------+--------------+----------------------------+--------------------------------------+

The latest clock arrival at a register, from the clock pad with the 5% late derate, is listed below for
each corner. It is the insertion delay that a board sees between a clock at the pad and the registers that
it clocks.

+----------------+--------------------+--------------------+--------------------+
| Clock pin      | slow_1p08V_125C    | typ_1p20V_25C      | fast_1p32V_m40C    |
+================+====================+====================+====================+
| ``core_clk``   | 3.10 ns            | 1.98 ns            | 1.34 ns            |
+----------------+--------------------+--------------------+--------------------+
| ``pcix_clk``   | 2.50 ns            | 1.65 ns            | 1.16 ns            |
+----------------+--------------------+--------------------+--------------------+
| ``lnk_rx_clk`` | 3.02 ns            | 1.96 ns            | 1.57 ns            |
+----------------+--------------------+--------------------+--------------------+

The banks are clocked 0.14 to 0.30 ns ahead of the earliest core register, by design. The registers of
the PCI-X bus lie within 0.25 ns of each other, and the link's receive registers within 0.33 ns.

The lower limit of ``core_clk`` comes from the host's data. The core must take a word from the PCI-X
crossing FIFO at least every two core cycles while it holds words, because the bus cannot wait once data
moves and a word can arrive every ``pcix_clk`` cycle (`Specification`_, section 7.2). The duty cycle of
``lnk_rx_clk`` is derived in the `Interface Specification`_, section 5.1. Jitter is covered by the setup
uncertainty of section 9. Every clock must run while any reset is asserted and released.

5 Resets
========

The reset pins are active low and are listed below. Each is asserted asynchronously and released inside
the part through a synchronizer in its own domain.

+----------------+--------------------+--------------------------------------------------------------+
| Reset pin      | Domain             | Typical source                                               |
+================+====================+==============================================================+
| ``rst_n``      | Core and link      | Board reset. Also holds the link in reset                    |
+----------------+--------------------+--------------------------------------------------------------+
| ``pcix_rst_n`` | PCI-X              | RST# of the PCI-X bus                                        |
+----------------+--------------------+--------------------------------------------------------------+
| ``lnk_rst_n``  | Link               | Reset of the companion's link                                |
+----------------+--------------------+--------------------------------------------------------------+

Each reset pin must be held low for at least 80 ns, four cycles of the 50 MHz clocks, so that the far side
of every crossing FIFO sees the reset through its synchronizer (`Specification`_, section 7.3). No order of
assertion or release is required between the three resets. The outcome of each reset alone, and of resets
that overlap, is specified in the `Interface Specification`_, section 8.

After ``pcix_rst_n`` the host brings the bridge up through configuration space. It writes BAR0 and
``DOWN_XLAT``, normally raises Maximum Outstanding Split Transactions in the PCI-X Command register from
its reset value of one read, and sets Memory Space Enable and Bus Master Enable. The link comes up by
itself once the companion has answered the bridge's initial credit exchange, which ``BRIDGE_STATUS`` bit 0
shows.

6 Test mode and scan
====================

Scan uses the PCI-X pads while ``test_mode`` is 1. The pins are given in the `Interface Specification`_,
section 2.3. In test mode the resets come straight from their pins, every PCI-X output enable except those
of ``scan_out`` is held off, and REQ# is held deasserted, so the bridge never requests the bus while it
shifts. The tester timing of scan shift is listed below.

+--------------------------------------+------------------------------------------+
| Parameter                            | Value                                    |
+======================================+==========================================+
| Shift clock on every clock pin       | 25 MHz (40 ns)                           |
+--------------------------------------+------------------------------------------+
| Chains                               | 8, with ``scan_in[7:0]`` and             |
|                                      | ``scan_out[7:0]``                        |
+--------------------------------------+------------------------------------------+
| Inputs change                        | 2 to 16 ns after the rising clock edge   |
+--------------------------------------+------------------------------------------+
| Outputs strobed                      | 24 ns after the rising clock edge        |
+--------------------------------------+------------------------------------------+

Which chain sits on which scan pin, how the registers are split into chains by clock, and how a capture
cycle is run are given in the `Interface Specification`_, section 2.3. The chains of the final netlist hold
1,729 scan cells each on ``core_clk`` (chains 0 to 5), 2,202 on ``pcix_clk`` (chain 6) and 494 on
``lnk_rx_clk`` (chain 7). The order within each chain follows from stitching and is delivered with the final
netlist (``build/flow/scan_chains.txt``).

7 Memory BIST
=============

Memory BIST is run from configuration space in the steps below. The link must be disabled first, because it
cannot refuse a TLP for which it has given credit.

+--------+----------------------------------------------------------------------------------------+
| Step   | Action                                                                                 |
+========+========================================================================================+
| 1      | Stop the traffic through the bridge in both directions and let every transfer complete |
+--------+----------------------------------------------------------------------------------------+
| 2      | Write ``BRIDGE_CONTROL`` = 0x1 to set ``LINK_DISABLE``                                 |
+--------+----------------------------------------------------------------------------------------+
| 3      | Write ``BRIDGE_CONTROL`` = 0x3 to keep ``LINK_DISABLE`` set and start BIST. Any        |
|        | configuration write after step 2 is late enough                                        |
+--------+----------------------------------------------------------------------------------------+
| 4      | Wait seven ``pcix_clk`` cycles plus six ``core_clk`` cycles (about 0.19 us at the      |
|        | nominal clocks), then read ``BRIDGE_STATUS``. If BIST refused (bit 5) is set, the      |
|        | start was refused and bits 3, 4 and 27 to 16 still hold the previous run. Otherwise    |
|        | read it until BIST done (bit 3) is set                                                 |
+--------+----------------------------------------------------------------------------------------+
| 5      | Read BIST pass (bit 4) and the fail mask (bits 27 to 16)                               |
+--------+----------------------------------------------------------------------------------------+
| 6      | Write ``BRIDGE_CONTROL`` = 0x0 to let the link come up again                           |
+--------+----------------------------------------------------------------------------------------+

The wait of step 4 covers the time that the start and its answer take to cross between the PCI-X domain and
the core (`Interface Specification`_, section 9.2), and a poll that starts earlier can end on the previous
run's result. The length of a run is derived in the `Specification`_, section 11.3. A refused start means
that a slot, sequence or request was still open. Setting ``LINK_DISABLE`` discards traffic as a link reset
does, so it must only be set once the traffic has stopped, and it must stay set until BIST done is seen,
because a link that comes up during the run loses the data of the device's posted writes. During the run,
memory commands are retried and configuration cycles are accepted.

8 Hand-off views
================

``make handoff`` builds the hand-off set below into ``build/handoff/`` from the final database and the
sign-off extraction of ``make signoff``. It fails when OpenSTA can't load the LEF abstract or a Liberty model
that it wrote, and names any view that could not be made.

+--------------+----------------------------------------------------------------------------------+
| View         | Contents                                                                         |
+==============+==================================================================================+
| GDS          | Final layout with seal ring and fill                                             |
+--------------+----------------------------------------------------------------------------------+
| LEF          | Abstract of the die with its signal pins                                         |
+--------------+----------------------------------------------------------------------------------+
| Liberty      | Timing model of the die at the slow, typical and fast corners, each written      |
|              | with that corner alone loaded (func mode, without the generated ``lnk_tx_clk``)  |
+--------------+----------------------------------------------------------------------------------+
| Netlist      | Verilog netlist of ``gorse_pxb`` with and without supply pins                    |
+--------------+----------------------------------------------------------------------------------+
| SPEF         | The sign-off extraction at each corner (without fill, see below)                 |
+--------------+----------------------------------------------------------------------------------+
| SDC          | Constraints for each mode (``func``, ``shift`` and ``bist``)                     |
+--------------+----------------------------------------------------------------------------------+
| SDF          | Delays at each corner for the netlist simulations                                |
+--------------+----------------------------------------------------------------------------------+

``make scan-sdf`` shifts a pattern through every chain of the final netlist and captures once, and
``make bist-sdf`` runs the BIST sequence of section 7 and a second run with a stuck bit forced into one
bank's model, both with SDF at the slow and fast corners and timing checks on. A register's data checks
hold only while its asynchronous reset and set are released, and its recovery and removal checks always.
On run r27's database the scan runs passed at both corners with no timing-check message (5,058 flush and
12,556 captured bits), and the BIST runs gave the right result at both corners (43.8 us at slow, 43.9 us
at fast, and the forced fault reported for its bank alone at slow). With the kit's data checks as stated,
which ignore the reset, the slow BIST run gave four setup messages at link-domain registers that the
link domain's reset, asserted by the write of ``LINK_DISABLE``, held at the flagged edges; with the
reset condition it passes. On run r30's database every timed run passes. The pad list is generated from
the final database by ``make pads-doc``.

The figures below are estimates or were not checked:

- The SRAM has no view at -40 C, so the fast corner uses its -55 C view. Fast-corner figures that involve
  the banks, including the fast Liberty model and SDF, are estimates.
- Sign-off's extraction does not see metal fill. The load of grounded fill costs up to about 0.3 ns of setup
  at the slow corner and no hold (`Specification`_, section 8.5). Run r27's worst FIFO word path keeps
  +0.360 ns, more than the 0.12 ns that fill can cost such a path. The SPEF views carry no fill.
- Power is estimated from an activity without cell delays, so glitch power is left out, and the pads' own
  supply current is not part of the drop analysis.

9 Limits
========

The limits of the specification that concern integration are listed below.

+--------------------------------+----------------------------------------------------------------+
| Limit                          | Value                                                          |
+================================+================================================================+
| Timing corners                 | slow_1p08V_125C with maximum RC and fast_1p32V_m40C with       |
|                                | minimum RC, setup and hold at both                             |
+--------------------------------+----------------------------------------------------------------+
| On-chip variation              | 5% derate, early and late                                      |
+--------------------------------+----------------------------------------------------------------+
| Clock uncertainty              | Setup 0.25 ns on ``core_clk`` and 0.6 ns on the 50 MHz clocks, |
|                                | hold 50 ps                                                     |
+--------------------------------+----------------------------------------------------------------+
| Port timing                    | `Interface Specification`_, sections 2.2 and 5.1               |
+--------------------------------+----------------------------------------------------------------+
| Static IR drop                 | 2% per rail at 1.25 times the workload's power, checked as     |
|                                | 1.6% at the workload's power                                   |
+--------------------------------+----------------------------------------------------------------+
| Supply current density         | Under 70% of the technology LEF's limits                       |
+--------------------------------+----------------------------------------------------------------+
| Cells                          | At most 64,000 in the synthesized netlist, about 32,000        |
|                                | planned                                                        |
+--------------------------------+----------------------------------------------------------------+
| Throughput                     | At least 150 MB/s of full-duplex DMA payload, both directions  |
|                                | together                                                       |
+--------------------------------+----------------------------------------------------------------+

The throughput limit applies to the traffic below, which the testbench's workload run offers, with every
clock at its nominal frequency. The rate is the payload of the three streams together, over 200 us after
250 us of warm-up. Other mixes, sizes and host timing are not part of the limit.

+----------------------------+--------------------------------------------------------------------+
| Item                       | Condition                                                          |
+============================+====================================================================+
| Device posted writes       | MWr of 512 bytes, 512-byte aligned, RO and NS clear, with up to    |
|                            | four waiting at the companion                                      |
+----------------------------+--------------------------------------------------------------------+
| Device reads               | MRd of 2 KB (four pieces), 2 KB aligned, RO and NS clear, four in  |
|                            | flight                                                             |
+----------------------------+--------------------------------------------------------------------+
| Host posted writes         | Memory Write Block of 512 bytes, 512-byte aligned, with up to      |
|                            | three queued at the host                                           |
+----------------------------+--------------------------------------------------------------------+
| Host reads                 | None                                                               |
+----------------------------+--------------------------------------------------------------------+
| Host as target             | First response in clock 3, no wait states, no Disconnect and no    |
|                            | Retry. Device reads are answered with Split Response, and each     |
|                            | Split Completion starts 4 clocks later, oldest read first, with    |
|                            | all the data of its piece                                          |
+----------------------------+--------------------------------------------------------------------+
| Bus arbiter                | GNT# without added idle clocks, and parked on the bridge while the |
|                            | host has nothing to send                                           |
+----------------------------+--------------------------------------------------------------------+
| Configuration              | Maximum Outstanding Split Transactions 7 (32 reads)                |
+----------------------------+--------------------------------------------------------------------+
| Companion                  | 32 posted header and 512 posted data credits, 16 non-posted header |
|                            | credits, each credit returned 8 byte times after its TLP           |
+----------------------------+--------------------------------------------------------------------+

The die is signed off flat, so no part of the IR-drop budget is left to the package or board. The drop in
the package and on the board adds to it and must be budgeted separately.
