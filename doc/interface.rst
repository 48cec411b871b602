.. ============================================================================
.. interface.rst
.. Pins, bus profile, registers and link of Gorse-PXB
.. ============================================================================

=================================
Gorse-PXB Interface Specification
=================================

1 Design
========

Gorse-PXB connects a host on a 32-bit PCI-X bus to a PCIe device behind a companion device, which exchanges
TLPs with the bridge over an 8-bit double-data-rate link. On the PCI-X bus the bridge is a target for host
memory commands, configuration cycles and split completions, and an initiator for device traffic and for
the split completions of host reads. On the link it sends and receives TLPs and flow-control updates.
How the bridge is built is described in the `Specification`_.

.. _Specification: spec.rst
.. _Pad List: pads.rst

Traffic towards the device is called downstream and traffic towards the host upstream. Active-low signals
end in ``_n`` on the pins and in ``#`` in bus terms (``pcix_frame_n`` is FRAME#), and are asserted when
low. Bit numbers of registers and bus fields count from 0 at the least significant bit.

2 Pins
======

2.1 Pin list
------------

The signal pins are listed below. Every output drives a board load of 10 pF.

+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| Pin                   | Dir    | Pad cell               | Edge   | Clock          | Function                 |
+=======================+========+========================+========+================+==========================+
| ``pcix_ad[31:0]``     | inout  | sg13g2_IOPadInOut30mA  | south  | ``pcix_clk``   | Address, attributes and  |
|                       |        |                        |        |                | data                     |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_cbe_n[3:0]``   | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | Command, byte count or   |
|                       |        |                        |        |                | byte enables             |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_par``          | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | Even parity over AD and  |
|                       |        |                        |        |                | C/BE#                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_frame_n``      | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | FRAME#                   |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_irdy_n``       | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | IRDY#                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_trdy_n``       | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | TRDY#                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_stop_n``       | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | STOP#                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_devsel_n``     | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | DEVSEL#                  |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_perr_n``       | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | PERR#                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_idsel``        | in     | sg13g2_IOPadIn         | west   | ``pcix_clk``   | IDSEL                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_serr_n``       | inout  | sg13g2_IOPadInOut30mA  | west   | ``pcix_clk``   | SERR#, open drain,       |
|                       |        |                        |        |                | driven low or released   |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_req_n``        | out    | sg13g2_IOPadOut30mA    | east   | ``pcix_clk``   | REQ# to the bus arbiter  |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_gnt_n``        | in     | sg13g2_IOPadIn         | east   | ``pcix_clk``   | GNT# from the bus        |
|                       |        |                        |        |                | arbiter                  |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_inta_n``       | inout  | sg13g2_IOPadInOut30mA  | east   | ``pcix_clk``   | INTA#, open drain,       |
|                       |        |                        |        |                | driven low or released   |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_rx_clk``        | in     | sg13g2_IOPadIn         | north  |                | Receive clock, forwarded |
|                       |        |                        |        |                | by the companion         |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_rx_data[7:0]``  | in     | sg13g2_IOPadIn         | north  | ``lnk_rx_clk`` | Receive data, both edges |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_rx_frame``      | in     | sg13g2_IOPadIn         | north  | ``lnk_rx_clk`` | Receive frame, both      |
|                       |        |                        |        |                | edges                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_tx_clk``        | out    | sg13g2_IOPadOut30mA    | north  |                | Transmit clock, copy of  |
|                       |        |                        |        |                | ``lnk_rx_clk``           |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_tx_data[7:0]``  | out    | sg13g2_IOPadOut30mA    | north  | ``lnk_tx_clk`` | Transmit data, both      |
|                       |        |                        |        |                | edges                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_tx_frame``      | out    | sg13g2_IOPadOut30mA    | north  | ``lnk_tx_clk`` | Transmit frame, both     |
|                       |        |                        |        |                | edges                    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``core_clk``          | in     | sg13g2_IOPadIn         | east   |                | Core clock, 117.5 MHz    |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_clk``          | in     | sg13g2_IOPadIn         | east   |                | PCI-X bus clock, 50 MHz  |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``rst_n``             | in     | sg13g2_IOPadIn         | east   | async          | Core reset               |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``pcix_rst_n``        | in     | sg13g2_IOPadIn         | east   | async          | PCI-X reset (RST#)       |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``lnk_rst_n``         | in     | sg13g2_IOPadIn         | east   | async          | Link reset               |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+
| ``test_mode``         | in     | sg13g2_IOPadIn         | east   | static         | Test mode                |
+-----------------------+--------+------------------------+--------+----------------+--------------------------+

The 26 supply pads (core VDD and VSS, IO supply) and the instance name of every pad are given in the
`Pad List`_.

2.2 Timing at the pins
----------------------

The PCI-X pins follow the budgets below at the pads, with ``pcix_clk`` as reference. The link timing is
given in section 5.1.

+--------------------------------+----------------------------------------------------+
| Parameter                      | Value                                              |
+================================+====================================================+
| Inputs valid                   | 9 ns after the rising edge of ``pcix_clk``         |
+--------------------------------+----------------------------------------------------+
| Inputs held                    | 2 ns after the rising edge                         |
+--------------------------------+----------------------------------------------------+
| Outputs valid                  | within 12 ns of the rising edge, into 10 pF        |
+--------------------------------+----------------------------------------------------+
| Outputs held                   | at least 2 ns after the rising edge                |
+--------------------------------+----------------------------------------------------+
| Input transition               | 1.0 ns on ``pcix_clk`` and ``pcix_rst_n``, 3.0 ns  |
|                                | on the other PCI-X pins, 1.0 ns on link and        |
|                                | control pins                                       |
+--------------------------------+----------------------------------------------------+

2.3 Test mode
-------------

With ``test_mode`` at 1, scan uses the PCI-X pads as listed below. Every other PCI-X output enable is
forced off and REQ# is driven high. The reset synchronizers are bypassed, so each reset comes straight from
its pin, and ``LINK_DISABLE`` no longer holds the link in reset. While ``scan_en`` is 0 the link outputs
behave as in functional mode. While ``scan_en`` is 1 each link transmit pad shows only the bit that is
launched on the rising edge of ``lnk_rx_clk``, so it changes once per clock, and ``lnk_tx_clk`` stays low.
``test_mode`` must be held at 0 in functional operation.

+-------------------+--------------------+----------------------------------------------------------+
| Signal            | Pin                | Use                                                      |
+===================+====================+==========================================================+
| ``scan_in[7:0]``  | ``pcix_ad[7:0]``   | Scan chain inputs, taken from the pads without gating    |
+-------------------+--------------------+----------------------------------------------------------+
| ``scan_out[7:0]`` | ``pcix_ad[15:8]``  | Scan chain outputs, output enables forced on             |
+-------------------+--------------------+----------------------------------------------------------+
| ``scan_en``       | ``pcix_ad[16]``    | Scan enable, gated with ``test_mode``                    |
+-------------------+--------------------+----------------------------------------------------------+

Chain n shifts in on ``scan_in[n]`` and out on ``scan_out[n]``. The registers of each clock domain are
assigned to chains as listed below.

+----------+------------------+----------------------------------------------------------------------+
| Chains   | Clock            | Registers                                                            |
+==========+==================+======================================================================+
| 0 to 5   | ``core_clk``     | Every ``core_clk`` register, cut into six chains whose lengths       |
|          |                  | differ by at most one, with any extra register in the lower-numbered |
|          |                  | chains                                                               |
+----------+------------------+----------------------------------------------------------------------+
| 6        | ``pcix_clk``     | Every ``pcix_clk`` register                                          |
+----------+------------------+----------------------------------------------------------------------+
| 7        | ``lnk_rx_clk``   | Every ``lnk_rx_clk`` register, the falling-edge registers first      |
+----------+------------------+----------------------------------------------------------------------+

The order within a chain follows placement, so the lengths and the order are those of the stitched
netlist, which the stitching stage writes to ``scan_chains.txt`` in the flow's build folder. No chain ends
on the first stage of a synchronizer.

Shift runs with ``scan_en`` at 1 and every clock at the 40 ns of the `Specification`_, section 11.1. A
capture cycle holds ``scan_en`` at 0 and pulses the clock of one domain, at the same period, while the other
two clocks are held. Paths inside a domain are timed at its functional period, so the pulse meets them.
Paths between domains are timed only as crossings, so a capture cycle never pulses two clocks. The order
in which the domains are captured is free. Capture is not a signed-off mode.

3 PCI-X bus
===========

3.1 Signalling
--------------

The bus follows a 32-bit PCI-X mode 1 profile at 50 MHz in which every signal is registered. Inputs are
sampled at the rising edge of ``pcix_clk``, and outputs change after the rising edge from flip-flops. A
turnaround clock separates two drivers of a signal. The bus is idle when FRAME# and IRDY# are both
deasserted.

3.2 Phases
----------

Clocks are counted from the address phase, which is clock 0. The phases of a transaction are listed below.

+----------+--------------------------------+--------------------------------------------------------+
| Clock    | Phase                          | Initiator drives                                       |
+==========+================================+========================================================+
| 0        | Address                        | FRAME# asserted, AD = address, C/BE# = command         |
+----------+--------------------------------+--------------------------------------------------------+
| 1        | Attribute                      | AD = attributes, C/BE# = byte count [11:8] for burst   |
|          |                                | commands, or the byte enables for DWORD commands and   |
|          |                                | Memory Write                                           |
+----------+--------------------------------+--------------------------------------------------------+
| 2        | Turnaround                     |                                                        |
+----------+--------------------------------+--------------------------------------------------------+
| 3 on     | Data                           | IRDY# asserted. For a write, the data word and the     |
|          |                                | byte enables on C/BE#, which are all enabled for       |
|          |                                | Memory Write Block and Split Completion. A Memory      |
|          |                                | Write repeats the attribute-phase enables in its data  |
|          |                                | phase                                                  |
+----------+--------------------------------+--------------------------------------------------------+

A data phase completes in every clock in which IRDY# and TRDY# are both asserted. Once the first data
phase has completed, neither side inserts wait states. The target keeps TRDY# asserted, and the initiator
supplies or accepts a word every clock until the end.

The initiator deasserts FRAME# in the clock of the last data phase it intends, which is the one that
reaches its byte count, with IRDY# still asserted. In the next clock it deasserts IRDY# and releases AD and
C/BE#. After a Disconnect, Retry, Split Response, Target-Abort or master abort the initiator deasserts FRAME#
(if still asserted) and IRDY#. The host does so in the next clock, and the bridge in the clock after that
(section 3.8). No data moves in between, because the target has deasserted TRDY#. The target deasserts
DEVSEL#, TRDY# and STOP# in the clock after the last data phase or response, and releases them one clock
later. Initiators in this profile never end a transaction early. A transaction ends when its byte count is
reached or when the target ends it.

The address disconnect boundary (ADB) is every 128-byte-aligned address.

3.3 Target response
-------------------

The target's response is sampled in every clock from decode on and is coded as below.

+-----------+-----------+-----------+-------------------------------------------------------------------+
| DEVSEL#   | TRDY#     | STOP#     | Meaning                                                           |
+===========+===========+===========+===================================================================+
| 1         | 1         | 1         | No claim yet. Master abort after clock 5                          |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 0         | 1         | 1         | Wait state, only before the first data phase                      |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 0         | 0         | 1         | Data transfer                                                     |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 0         | 1         | 0         | Retry, only as the first response. No data moves                  |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 0         | 0         | 0         | Disconnect. This data phase transfers and is the last one         |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 1         | 0         | 1         | Split Response, only as the first response and for read commands. |
|           |           |           | No data moves                                                     |
+-----------+-----------+-----------+-------------------------------------------------------------------+
| 1         | 1         | 0         | Target-Abort                                                      |
+-----------+-----------+-----------+-------------------------------------------------------------------+

The bridge as target gives its first response in clock 3 (decode speed B) and never inserts wait states.
The bridge as initiator accepts DEVSEL# first asserted in clock 2, 3, 4 or 5. If DEVSEL# is not asserted
by clock 5, it signals master abort and deasserts FRAME# and IRDY# in clock 7.

3.4 Commands
------------

The commands used by the bridge are listed below. Other commands are not claimed.

+--------+------------------------+--------------------------------------+------------------------------+
| Code   | Command                | Bridge as target                     | Bridge as initiator          |
+========+========================+======================================+==============================+
| 0x6    | Memory Read DWORD      | Yes, in BAR0                         | One-DWORD device reads with  |
|        |                        |                                      | non-contiguous enables       |
+--------+------------------------+--------------------------------------+------------------------------+
| 0x7    | Memory Write           | Yes, in BAR0, one data phase         | Device writes whose enables  |
|        |                        | (section 3.7)                        | are not contiguous           |
+--------+------------------------+--------------------------------------+------------------------------+
| 0xA    | Configuration Read     | Yes, type 0, function 0, with IDSEL  | No                           |
+--------+------------------------+--------------------------------------+------------------------------+
| 0xB    | Configuration Write    | Yes, type 0, function 0, with IDSEL  | No                           |
+--------+------------------------+--------------------------------------+------------------------------+
| 0xC    | Split Completion       | Yes, addressed to the bridge's       | Data for host reads, error   |
|        |                        | requester ID                         | messages                     |
+--------+------------------------+--------------------------------------+------------------------------+
| 0xE    | Memory Read Block      | Yes, in BAR0                         | Device reads                 |
+--------+------------------------+--------------------------------------+------------------------------+
| 0xF    | Memory Write Block     | Yes, in BAR0                         | Device posted writes         |
+--------+------------------------+--------------------------------------+------------------------------+

3.5 Attributes
--------------

The attribute phase of a memory command carries the requester attributes below. The byte count field
holds 0 for 4096 bytes. Memory Read DWORD has a byte count of 4.

+----------------+--------------------------------------------------------------------------------+
| Field          | Contents                                                                       |
+================+================================================================================+
| AD[31]         | 0                                                                              |
+----------------+--------------------------------------------------------------------------------+
| AD[30]         | NS, no snoop                                                                   |
+----------------+--------------------------------------------------------------------------------+
| AD[29]         | RO, relaxed ordering                                                           |
+----------------+--------------------------------------------------------------------------------+
| AD[28:24]      | Requester tag                                                                  |
+----------------+--------------------------------------------------------------------------------+
| AD[23:16]      | Requester bus number                                                           |
+----------------+--------------------------------------------------------------------------------+
| AD[15:11]      | Requester device number                                                        |
+----------------+--------------------------------------------------------------------------------+
| AD[10:8]       | Requester function number                                                      |
+----------------+--------------------------------------------------------------------------------+
| AD[7:0]        | Byte count [7:0]                                                               |
+----------------+--------------------------------------------------------------------------------+
| C/BE#[3:0]     | Byte count [11:8] for burst commands, byte enables (active low) for Memory     |
|                | Read DWORD and Memory Write                                                    |
+----------------+--------------------------------------------------------------------------------+

A Split Completion carries the fields below in its address and attribute phases. Its byte count is the
number of bytes still owed on the whole sequence, this transaction included.

+--------------+--------------+----------------------------------------------------------------------+
| Phase        | Field        | Contents                                                             |
+==============+==============+======================================================================+
| Address      | AD[31:29]    | 0                                                                    |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[28:24]    | Requester tag                                                        |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[23:16]    | Requester bus number                                                 |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[15:11]    | Requester device number                                              |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[10:8]     | Requester function number                                            |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[7]        | 0                                                                    |
+--------------+--------------+----------------------------------------------------------------------+
| Address      | AD[6:0]      | Lower address, the low 7 bits of the address of the first byte of    |
|              |              | this completion                                                      |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[31]       | 0                                                                    |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[30]       | SCM, split completion message                                        |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[29]       | SCE, split completion error                                          |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[28]       | BCM, 0                                                               |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[27:24]    | 0                                                                    |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[23:16]    | Completer bus number                                                 |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[15:11]    | Completer device number                                              |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[10:8]     | Completer function number                                            |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | AD[7:0]      | Byte count [7:0]                                                     |
+--------------+--------------+----------------------------------------------------------------------+
| Attribute    | C/BE#[3:0]   | Byte count [11:8]                                                    |
+--------------+--------------+----------------------------------------------------------------------+

A split completion error message has SCM and SCE set, a lower address of 0, a byte count of 4 and one
data phase. The data phase holds the message class and index as listed below.

+----------------+------------------------------------------+----------------------------------------+
| AD             | Meaning                                  | Sent by the bridge                     |
+================+==========================================+========================================+
| 0x0200_0000    | Class 2, index 0, completer error        | When a piece of a host read fails      |
|                |                                          | (section 6.6), and for a host read     |
|                |                                          | accepted after ``pcix_if`` has seen    |
|                |                                          | the link go down, while it is still    |
|                |                                          | down. A host read that a loss of the   |
|                |                                          | link ends while the link is starting   |
|                |                                          | also gets index 0, because ``pcix_if`` |
|                |                                          | only sees a link that was up go down   |
+----------------+------------------------------------------+----------------------------------------+
| 0x0201_0000    | Class 2, index 1, sequence lost in a     | When a core reset, or a loss of the    |
|                | reset                                    | link, ends a host read that was owed   |
|                |                                          | when ``pcix_if`` saw it                |
+----------------+------------------------------------------+----------------------------------------+

A type 0 configuration cycle has AD[1:0] = 00, the DWORD number in AD[7:2], the function in AD[10:8] and the
device number in AD[15:11] of its address phase, with IDSEL asserted. Its attribute phase carries the
requester bus number in AD[23:16]. Only function 0 is claimed. A Configuration Write takes its byte enables
from its data phase. During the data phase of a Configuration Read the host must hold C/BE# high, because
the bridge computes PAR over that value.

3.6 Data
--------

Data words on the bus are DWORD-aligned. The data phase for byte address A carries the DWORD that contains
A, little endian, with byte k of the DWORD on AD[8k+7:8k]. A transaction starting at an unaligned byte
address moves the DWORD that contains its first byte first.

3.7 Bridge as target
--------------------

The bridge claims memory commands whose address falls in BAR0 (16 MB) while Memory Space Enable is set. With
Memory Space Enable clear no memory command is claimed, and the host sees master abort. The PCIe address of
a claimed command is {``DOWN_XLAT[31:24]``, PCI-X address [23:0]}. The translation is applied when the
command is claimed, so a write of ``DOWN_XLAT`` takes effect from the next claimed command. Only the start
address is decoded. A Memory Read Block that runs past the top of BAR0 is claimed whole, and its bytes
above the window are read from the following 16 MB of PCIe space. The piece that starts at the top goes to
{``DOWN_XLAT`` + 1, 0x00_0000}, modulo 4 GB. A Memory Write Block never crosses the top, because the bridge
disconnects it at every 512-byte boundary, and its continuation starts above BAR0 and is not claimed.

A claimed memory command or split completion is retried, with no data moved, in the cases below.
Configuration cycles are always accepted while the PCI-X domain is out of reset, also during a core reset
or a BIST run.

+--------------------------------------+----------------------------------------------------------+
| Command                              | Retried when                                             |
+======================================+==========================================================+
| Every memory command                 | The core is in reset or running BIST (``BRIDGE_STATUS``  |
|                                      | core ready is 0)                                         |
+--------------------------------------+----------------------------------------------------------+
| Every memory command                 | The header FIFO to the core is full                      |
+--------------------------------------+----------------------------------------------------------+
| Memory Write Block, Memory Write     | No posted slot for the device is free, or the data FIFO  |
|                                      | to the core is full                                      |
+--------------------------------------+----------------------------------------------------------+
| Memory Read Block, Memory Read DWORD | Eight host sequences are already owed, or eight host     |
|                                      | reads still hold entries of the downstream non-posted    |
|                                      | queue (section 7.2)                                      |
+--------------------------------------+----------------------------------------------------------+
| Split Completion for an outstanding  | The core is not ready, the header FIFO to the core is    |
| bridge read                          | full, or the completion carries data and the data FIFO   |
|                                      | to the core is full                                      |
+--------------------------------------+----------------------------------------------------------+

The bridge answers each command as follows.

+------------------------+------------------------------------------------------------------------+
| Command                | Response                                                               |
+========================+========================================================================+
| Memory Write Block     | The data is accepted as one posted piece of up to 512 bytes. The       |
|                        | bridge signals Disconnect on the data phase that holds the last byte   |
|                        | before a 512-byte boundary when the write goes on past it, so a piece  |
|                        | never crosses one, and the host issues the rest as a new transaction   |
+------------------------+------------------------------------------------------------------------+
| Memory Write           | The bridge signals Disconnect on the first data phase, so each Memory  |
|                        | Write moves exactly one DWORD with the byte enables of its data phase  |
+------------------------+------------------------------------------------------------------------+
| Memory Read Block,     | Split Response. The request enters the record of host sequences, which |
| Memory Read DWORD      | has eight entries. An entry keeps the requester ID, the tag, the byte  |
|                        | count still owed and the 7-bit lower address of the next split         |
|                        | completion. A Memory Read Block has a byte count of 1 to 4096. A       |
|                        | Memory Read DWORD is taken as 4 bytes at its DWORD-aligned address     |
|                        | with the byte enables of its attribute phase                           |
+------------------------+------------------------------------------------------------------------+
| Split Completion       | Claimed when its requester bus and device numbers are the bridge's     |
|                        | captured numbers and its function is 0, and accepted in full without   |
|                        | Disconnect, up to the byte count of its attribute phase. The tag names |
|                        | one of the bridge's own outstanding reads (section 3.8). The bridge    |
|                        | frees the tag when the split completion starts and takes its data as   |
|                        | the whole piece, so the host must return all the data of a bridge read |
|                        | in one Split Completion transaction                                    |
+------------------------+------------------------------------------------------------------------+
| Configuration Read,    | One data phase. DEVSEL#, TRDY# and STOP# are asserted together in      |
| Configuration Write    | clock 3 (Disconnect on the first data phase). A write changes only the |
|                        | bytes whose enables are asserted in its data phase                     |
+------------------------+------------------------------------------------------------------------+

A split completion for a tag that a core reset left orphaned is accepted and its data discarded, and the
tag is then freed. No status bit is set. A split completion for a tag that is not outstanding is accepted
and discarded, and PCI-X Status bit 19 (unexpected split completion) is set.

The bridge checks neither the byte count nor the length of a split completion against its piece, and
counts nothing for a mismatch. The outcomes are listed below.

+--------------------------------------+----------------------------------------------------------+
| Split completion for a live tag      | Outcome                                                  |
+======================================+==========================================================+
| Ends before its byte count, or       | The piece is complete with the DWORDs received. Its CplD |
| carries fewer bytes than the piece   | carries those DWORDs and the byte count of section 6.5.  |
|                                      | A second split completion with the same tag is           |
|                                      | unexpected (PCI-X Status bit 19), or, once the tag has   |
|                                      | been issued again, is taken as the new read's data       |
+--------------------------------------+----------------------------------------------------------+
| Carries more bytes than the piece    | Accepted whole. Words that pass the end of the piece's   |
|                                      | 512-byte slot wrap around to its start, and the CplD     |
|                                      | carries the number of DWORDs received modulo 128, or 128 |
|                                      | when that is 0                                           |
+--------------------------------------+----------------------------------------------------------+

3.8 Bridge as initiator
-----------------------

The bridge requests the bus with REQ#, keeps REQ# asserted while it has work and during its own
transactions, and releases it when idle. REQ# is also asserted while the next block of a posted write or
split completion still lacks up to four DWORDs of its data in the crossing FIFO, so that the bus is not
handed away while they cross. IRDY# is not driven in the bridge's address phase, which is the turnaround
clock of the previous driver. Its outputs are registered, and GNT#, FRAME#, IRDY#, TRDY# and STOP# pass
through logic to the first register, which gives the timing below. Clocks are counted from the address phase
as in section 3.2.

+--------------------------------------+----------------------------------------------------------+
| Event                                | Bridge as initiator                                      |
+======================================+==========================================================+
| GNT# sampled asserted with the bus   | FRAME# asserted in clock n+1, if a class can start in    |
| idle in clock n                      | clock n (see the classes below)                          |
+--------------------------------------+----------------------------------------------------------+
| GNT# asserted while REQ# is out      | GNT# stays parked on the bridge until the data is in.    |
| ahead of a block's data              | FRAME# follows at most ten clocks after GNT# is first    |
|                                      | sampled with the bus idle, at the nominal clock          |
|                                      | frequencies (four DWORDs from the core at two every four |
|                                      | core cycles, then three synchronizer stages). The        |
|                                      | arbiter must keep GNT# asserted until the bridge's       |
|                                      | FRAME# appears or the bridge deasserts REQ#              |
+--------------------------------------+----------------------------------------------------------+
| End of a bridge transaction          | One idle clock before a bridge transaction of another    |
|                                      | class, at least two before one of the same class. The    |
|                                      | idle clock in which the bridge deasserts IRDY# (or FRAME#|
|                                      | and IRDY#) is the first of these                         |
+--------------------------------------+----------------------------------------------------------+
| Disconnect, Retry, Split Response or | FRAME# (if still asserted) and IRDY# deasserted in clock |
| Target-Abort in clock t              | t+2. On the data phase that the bridge intends as its    |
|                                      | last, the transaction ends as that data phase would      |
+--------------------------------------+----------------------------------------------------------+
| No DEVSEL# by clock 5                | Master abort, FRAME# and IRDY# deasserted in clock 7     |
+--------------------------------------+----------------------------------------------------------+
| Write, before its first data phase   | The first two words alternate on AD until the first data |
|                                      | phase. The target must therefore insert an even number   |
|                                      | of initial wait states (first TRDY# in clock 3, 5, 7 and |
|                                      | so on), as in PCI-X                                      |
+--------------------------------------+----------------------------------------------------------+
| Write or split completion of exactly | Sent as two transactions of one data phase each, because |
| two data phases                      | the bridge cannot deassert FRAME# in the second data     |
|                                      | phase when the target waits                              |
+--------------------------------------+----------------------------------------------------------+

Work towards the bus waits in three queues, one per class (posted writes, device read requests and split
completions). The classes are served in the fixed order posted writes, read requests, split completions,
starting after the class of the last transaction, so the round robin advances after every transaction.
After a reset of the PCI-X domain the order starts with posted writes. A class that cannot start is skipped,
not waited for, and in the clock right after a transaction its own class is not considered. A class cannot
start for the reasons below.

+----------------------+----------------------------------------------------------------------------+
| Class                | Cannot start while                                                         |
+======================+============================================================================+
| Posted writes        | The queue is empty, Bus Master Enable is clear, or the next block's data   |
|                      | is not all in the crossing FIFO                                            |
+----------------------+----------------------------------------------------------------------------+
| Read requests        | The queue is empty, Bus Master Enable is clear, a posted write queued      |
|                      | before the head has not completed, no PCI-X tag is free, Maximum           |
|                      | Outstanding Split Transactions is reached, or the failure of an earlier    |
|                      | read is still being reported to the core                                   |
+----------------------+----------------------------------------------------------------------------+
| Split completions    | The queue is empty, the head's relaxed-order bit is clear and a posted     |
|                      | write queued before it has not completed, or the next block's data is not  |
|                      | all in the crossing FIFO. Error messages after a core reset can always     |
|                      | start                                                                      |
+----------------------+----------------------------------------------------------------------------+

Posted writes go in their own order. A read request waits until every posted write queued before it has
completed on the bus, whatever its relaxed-order bit, and so does a split completion whose relaxed-order bit
is clear. A posted write counts as completed once all of its words have gone out on the bus or been discarded,
so one that ended in master abort or Target-Abort, or that is dropped because Bus Master Enable is clear,
counts when its remaining words have been discarded. A device write that the core drops before it reaches the
crossing FIFO was never queued before the read and is not waited for. The relaxed-order bit of a split
completion is the RO bit of the host's read request (its attribute phase).

Transactions with data (Memory Write Block, Memory Write and Split Completion) end at the next ADB. The
bridge issues one transaction per 128-byte-aligned block and starts it only when all of its data is in the
crossing FIFO. A Disconnect by the host ends a transaction earlier, and the rest is issued as a new
transaction. The bridge issues the transactions below.

+------------------------+------------------------------------------------------------------------+
| Transaction            | Contents                                                               |
+========================+========================================================================+
| Device posted write    | Memory Write Block from the first to the last enabled byte when the    |
|                        | enables are contiguous, or Memory Write with the enables of each DWORD |
|                        | otherwise. The byte count of a Memory Write is 4 times its data        |
|                        | phases. The tag is 0                                                   |
+------------------------+------------------------------------------------------------------------+
| Device read piece      | Memory Read Block from the address of the first enabled byte to the    |
|                        | last enabled byte, or Memory Read DWORD for a one-DWORD piece with     |
|                        | non-contiguous enables. The tag comes from the bridge's own free list  |
|                        | of 32 PCI-X tags                                                       |
+------------------------+------------------------------------------------------------------------+
| Split completion of a  | Byte count of the bytes still owed on the whole sequence, and lower    |
| host read              | address of the first byte of the transaction, both taken from the      |
|                        | record of host sequences                                               |
+------------------------+------------------------------------------------------------------------+
| Split completion error | As in section 3.5                                                      |
| message                |                                                                        |
+------------------------+------------------------------------------------------------------------+

The bridge's requester and completer ID is the captured bus and device number with function 0. The RO and
NS attributes of a forwarded request are the RO and no-snoop bits of its TLP, unchanged.

The host must answer a device read piece with Split Response, Retry, Target-Abort or no claim (master
abort). A tag is taken from the free list only at Split Response. The tags in use, including those that a
core reset left orphaned, are limited by Maximum Outstanding Split Transactions in the PCI-X Command
register. Pieces never exceed 512 bytes, so every setting of Maximum Memory Read Byte Count is met.

While Bus Master Enable is clear, device traffic for the bus meets the outcomes below. Split completions
for host reads still go out.

+--------------------------------------+----------------------------------------------------------+
| Device traffic when Bus Master       | Outcome                                                  |
| Enable is cleared                    |                                                          |
+======================================+==========================================================+
| Posted write still in the core's     | Dropped at the head of the queue, credits returned,      |
| posted queue, or arriving            | counted in ``DISCARD_COUNT`` up (section 4.5)            |
+--------------------------------------+----------------------------------------------------------+
| Posted write already handed to       | The block being issued runs to its end. The rest is      |
| ``pcix_if`` (crossing FIFO or being  | dropped and not counted. Its credits were returned when  |
| issued)                              | its slot drained into the crossing FIFO                  |
+--------------------------------------+----------------------------------------------------------+
| Read piece answered by Split         | Its split completion is still taken, and its data goes   |
| Response                             | to the device as CplD                                    |
+--------------------------------------+----------------------------------------------------------+
| Read piece queued for the bus, or    | Fails with Unsupported Request (section 6.6). The device |
| not yet cut                          | receives, in address order, the CplD of each piece       |
|                                      | before the first failed one, then one Cpl with           |
|                                      | Unsupported Request                                      |
+--------------------------------------+----------------------------------------------------------+

3.9 Errors and aborts
---------------------

The outcome of an error on a transaction that the bridge initiated is listed below. Immediate data on a
read, or a Split Response to a write, is treated as Target-Abort. Status bit 29 (received master abort) is
set on every master abort of a bridge transaction and Status bit 28 (received target abort) on every
Target-Abort, these two cases included. A read that sees immediate data ends as after any other response
(section 3.8), and the data phases that complete before its end are taken and discarded.

+----------------------------------------+----------------------------------------------------------+
| Event                                  | Outcome                                                  |
+========================================+==========================================================+
| Master abort or Target-Abort on a      | The rest of the write is dropped                         |
| posted write                           |                                                          |
+----------------------------------------+----------------------------------------------------------+
| Master abort on a read                 | The device gets a completion with Unsupported Request    |
|                                        | (section 6.6)                                            |
+----------------------------------------+----------------------------------------------------------+
| Target-Abort on a read, or immediate   | The device gets a completion with Completer Abort        |
| data                                   | (section 6.6)                                            |
+----------------------------------------+----------------------------------------------------------+
| Master abort or Target-Abort on a      | The rest of the sequence is dropped, and PCI-X Status    |
| split completion                       | bit 18 (split completion discarded) is set               |
+----------------------------------------+----------------------------------------------------------+
| Split completion from the host with    | The device gets a completion with Completer Abort, and   |
| SCM or SCE set                         | PCI-X Status bit 29 (received split completion error     |
|                                        | message) is set                                          |
+----------------------------------------+----------------------------------------------------------+
| Core reset during a bridge transaction | The transaction is not ended early, and its remaining    |
| with data                              | data phases carry zeros (below). A split                 |
|                                        | completion so cut is followed by an error message (index |
|                                        | 1) for its sequence. A posted write so cut is lost       |
|                                        | without being counted, because the same reset clears     |
|                                        | ``DISCARD_COUNT``                                        |
+----------------------------------------+----------------------------------------------------------+

Count the first rising edge of ``pcix_clk`` after ``rst_n`` is asserted as edge 1, or the second when the
assertion falls within the setup window of the first. Every data phase driven from edge 4 on carries zeros.
The data phase driven from edge 3 carries its word if that word had already been prefetched into
``pcix_if``, and zeros otherwise. Earlier data phases carry their words.

Status bit 27 (signaled target abort) is never set, because the bridge as target never signals
Target-Abort.

3.10 Parity
-----------

PAR is even parity over AD[31:0] and C/BE#[3:0]. It is driven in the clock after the phase it covers by the
agent that drove AD in that phase. The receiver of write or split completion data asserts PERR# after a
data phase whose parity was wrong, if Parity Error Response (Command bit 6) is set. The host does so two
clocks after the data phase. The bridge checks the address and attribute phases that other agents drive and
the data it receives as target, with the outcomes below.

+----------------------------------------+----------------------------------------------------------+
| Event                                  | Outcome                                                  |
+========================================+==========================================================+
| Parity error in an address or          | Status bit 31 (detected parity error) is set. If Parity  |
| attribute phase                        | Error Response and SERR# Enable are both set, SERR# is   |
|                                        | asserted for one clock and Status bit 30 (signaled       |
|                                        | system error) is set                                     |
+----------------------------------------+----------------------------------------------------------+
| Parity error in data received by the   | Status bit 31 is set. If Parity Error Response is set,   |
| bridge                                 | PERR# is asserted three clocks after the data phase      |
+----------------------------------------+----------------------------------------------------------+
| PERR# sampled asserted while the       | If Parity Error Response is set, Status bit 24 (master   |
| bridge drives write data or in the     | data parity error) is set                                |
| four clocks after                      |                                                          |
+----------------------------------------+----------------------------------------------------------+

Status bit 31 is set whatever the state of Parity Error Response. Data Parity Error Recovery Enable has no
effect. PERR# is asserted for one clock for each data phase with wrong parity, driven high in the next clock
and then released. SERR# is asserted for one clock, three clocks after the address phase or the attribute
phase with wrong parity (clock 3 or clock 4 of the transaction). A parity error does not change the decode,
so a transaction is claimed or not by its sampled address and command. Data received with a parity error is
used as received, so a host write is forwarded and split completion data is delivered unchanged, without
poisoning.

3.11 Interrupt
--------------

``pcix_inta_n`` is driven low while the last INTx message from the device was an Assert_INTx message (of
any of INTA to INTD) and Interrupt Disable (Command bit 10) is clear, and is released otherwise. Status bit
19 (interrupt status) follows the message state whatever the state of Interrupt Disable. The message state
is cleared when the link goes down.

An INTx message takes effect as soon as it has been received whole. It does not wait for the device's
earlier posted writes, which may still be on their way to host memory when INTA# falls. A driver that uses
data written by the device before the interrupt therefore first reads a register of the device through the
bridge, with RO clear. The split completion of that read does not pass the earlier writes (section 7.1).

4 Configuration space
=====================

4.1 Registers
-------------

The configuration space is a type 0 header with a PCI-X capability and the bridge's own registers, as
listed below. Other offsets read 0 and ignore writes.

+------------+----------------------------------------------+--------------+----------------------------+
| Offset     | Register                                     | Access       | Reset value                |
+============+==============================================+==============+============================+
| 0x00       | Device ID [31:16], Vendor ID [15:0]          | RO           | ``DEVICE_ID``,             |
|            |                                              |              | ``VENDOR_ID`` of           |
|            |                                              |              | ``gorse_pkg``              |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x04       | Status [31:16], Command [15:0]               | see 4.2      | 0x0010_0000                |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x08       | Class code [31:8] 0x068000, revision ID      | RO           | 0x0680_0001                |
|            | [7:0] 0x01                                   |              |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x0C       | BIST [31:24] 0, header type [23:16] 0,       | RW in [15:0] | 0                          |
|            | latency timer [15:8], cache line size [7:0]  |              |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x10       | BAR0                                         | see 4.3      | 0x0000_0008                |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x14 to    | Not used                                     | RO           | 0                          |
| 0x28       |                                              |              |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x2C       | Subsystem ID and subsystem vendor ID         | RO           | 0                          |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x34       | Capabilities pointer [7:0] 0x40              | RO           | 0x0000_0040                |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x3C       | Max_Lat [31:24] 0, Min_Gnt [23:16] 0,        | RW in [7:0]  | 0x0000_0100                |
|            | interrupt pin [15:8] 0x01, interrupt line    |              |                            |
|            | [7:0]                                        |              |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x40       | PCI-X Command [31:16], next pointer [15:8]   | see 4.4      | 0x0000_0007                |
|            | 0x00, capability ID [7:0] 0x07               |              |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x44       | PCI-X Status                                 | see 4.4      | 0x0380_0000                |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x60       | ``BRIDGE_CONTROL``                           | see 4.5      | 0                          |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x64       | ``BRIDGE_STATUS``                            | RO           | see 4.5                    |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x68       | ``DOWN_XLAT``                                | RW in        | 0                          |
|            |                                              | [31:24]      |                            |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x6C       | ``DISCARD_COUNT``                            | RO           | 0 after a core reset       |
+------------+----------------------------------------------+--------------+----------------------------+
| 0x70       | ``ERROR_COUNT``                              | RO           | 0 after a core reset       |
+------------+----------------------------------------------+--------------+----------------------------+

The latency timer and the cache line size can be written and read back but have no effect, because
initiators in this profile never end a transaction early.

Bits that sections 4.2 to 4.5 do not name read 0 and ignore writes. In the registers listed above these are
bits [31:23] of 0x40, [31:30] of 0x44, [31:2] of 0x60, [15:6] and [31:28] of 0x64, [23:0] of 0x68 and
[31:16] of 0x70. ``BIST_START`` reads 0. Writes to read-only fields are ignored, and writing 0 to an RW1C
bit has no effect.

Values that live in the core (``BRIDGE_STATUS``, ``DISCARD_COUNT``, ``ERROR_COUNT`` and Interrupt Status)
cross into the PCI-X domain as synchronized bits or Gray-coded counters, each bit through a two-stage
synchronizer, so bits that the core changes in one cycle can arrive one ``pcix_clk`` cycle apart.
``BRIDGE_STATUS`` bits [5:1] and [27:16] are therefore read from a copy that takes the synchronized bits
only when all of them have held one value at three consecutive rising edges of ``pcix_clk``. A
configuration read takes its data at the rising edge of ``pcix_clk`` that begins clock 2 of the read. It
shows a change of link up or Interrupt Status that the core made at least one ``core_clk`` cycle plus
three ``pcix_clk`` cycles before that edge, a change of the other ``BRIDGE_STATUS`` bits made at least one
``core_clk`` cycle plus six ``pcix_clk`` cycles before it, and a counter step at least two ``core_clk``
cycles plus three ``pcix_clk`` cycles before it (about 77 ns at the nominal clocks). Each further event
that waits behind it in the same counter adds one ``core_clk`` cycle (section 4.5), and a further change of
those ``BRIDGE_STATUS`` bits within the six cycles starts their wait again. A read inside that window
shows either the old or the new value, and for ``BRIDGE_STATUS`` bits [5:1] and [27:16] the old or the new
value of all of them together.

4.2 Command and Status
----------------------

The bits of the Command and Status register at offset 0x04 are listed below. Bits not listed read 0.

+----------+------------------------------------------+------------+------------------------------------+
| Bit      | Name                                     | Access     | Effect                             |
+==========+==========================================+============+====================================+
| 1        | Memory Space Enable                      | RW         | BAR0 is claimed while set          |
+----------+------------------------------------------+------------+------------------------------------+
| 2        | Bus Master Enable                        | RW         | The bridge initiates device        |
|          |                                          |            | traffic while set                  |
+----------+------------------------------------------+------------+------------------------------------+
| 6        | Parity Error Response                    | RW         | PERR# is asserted while set        |
+----------+------------------------------------------+------------+------------------------------------+
| 8        | SERR# Enable                             | RW         | SERR# is asserted while set        |
+----------+------------------------------------------+------------+------------------------------------+
| 10       | Interrupt Disable                        | RW         | INTA# is released while set        |
+----------+------------------------------------------+------------+------------------------------------+
| 19       | Interrupt Status                         | RO         | State of the device's INTx         |
|          |                                          |            | messages                           |
+----------+------------------------------------------+------------+------------------------------------+
| 20       | Capabilities List                        | RO         | 1                                  |
+----------+------------------------------------------+------------+------------------------------------+
| 24       | Master Data Parity Error                 | RW1C       | Section 3.10                       |
+----------+------------------------------------------+------------+------------------------------------+
| 27       | Signaled Target Abort                    | RW1C       | Never set                          |
+----------+------------------------------------------+------------+------------------------------------+
| 28       | Received Target Abort                    | RW1C       | Section 3.9                        |
+----------+------------------------------------------+------------+------------------------------------+
| 29       | Received Master Abort                    | RW1C       | Section 3.9                        |
+----------+------------------------------------------+------------+------------------------------------+
| 30       | Signaled System Error                    | RW1C       | Section 3.10                       |
+----------+------------------------------------------+------------+------------------------------------+
| 31       | Detected Parity Error                    | RW1C       | Section 3.10                       |
+----------+------------------------------------------+------------+------------------------------------+

4.3 BAR0
--------

BAR0 maps a prefetchable 16 MB window of 32-bit memory space, with the fields below.

+------------+----------------+----------+----------------------------------------------------+
| Bits       | Value          | Access   | Meaning                                            |
+============+================+==========+====================================================+
| [31:24]    | 0 after reset  | RW       | Base address of the window                         |
+------------+----------------+----------+----------------------------------------------------+
| [23:4]     | 0              | RO       | Size of 16 MB                                      |
+------------+----------------+----------+----------------------------------------------------+
| [3]        | 1              | RO       | Prefetchable                                       |
+------------+----------------+----------+----------------------------------------------------+
| [2:1]      | 00             | RO       | 32-bit decoder                                     |
+------------+----------------+----------+----------------------------------------------------+
| [0]        | 0              | RO       | Memory space                                       |
+------------+----------------+----------+----------------------------------------------------+

4.4 PCI-X capability
--------------------

The PCI-X Command register occupies bits [31:16] of offset 0x40, with the fields below.

+------------+----------------------------------------------+----------+--------------------------------+
| Bits       | Field                                        | Access   | Reset                          |
+============+==============================================+==========+================================+
| 16         | Data Parity Error Recovery Enable            | RW       | 0                              |
+------------+----------------------------------------------+----------+--------------------------------+
| 17         | Enable Relaxed Ordering                      | RW       | 0                              |
+------------+----------------------------------------------+----------+--------------------------------+
| [19:18]    | Maximum Memory Read Byte Count               | RW       | 0 (512 bytes)                  |
+------------+----------------------------------------------+----------+--------------------------------+
| [22:20]    | Maximum Outstanding Split Transactions       | RW       | 0 (one)                        |
+------------+----------------------------------------------+----------+--------------------------------+

Maximum Outstanding Split Transactions encodes 0 to 7 as 1, 2, 3, 4, 8, 12, 16 and 32 reads. A new value
applies to reads that start from the third clock after the write's data phase. Enable
Relaxed Ordering is storage only, because the bridge forwards the RO attribute of each request unchanged
(section 3.8). Data Parity Error Recovery
Enable and Maximum Memory Read Byte Count are stored but have no effect.

The PCI-X Status register at offset 0x44 has the fields below.

+------------+----------------------------------------------------+------------+------------------------+
| Bits       | Field                                              | Access     | Value                  |
+============+====================================================+============+========================+
| [2:0]      | Function number                                    | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| [7:3]      | Device number                                      | RO         | captured               |
+------------+----------------------------------------------------+------------+------------------------+
| [15:8]     | Bus number                                         | RO         | captured               |
+------------+----------------------------------------------------+------------+------------------------+
| 16         | 64-bit device                                      | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| 17         | 133 MHz capable                                    | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| 18         | Split Completion Discarded                         | RW1C       | Section 3.9            |
+------------+----------------------------------------------------+------------+------------------------+
| 19         | Unexpected Split Completion                        | RW1C       | Section 3.7            |
+------------+----------------------------------------------------+------------+------------------------+
| 20         | Device Complexity                                  | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| [22:21]    | Designed Maximum Memory Read Byte Count            | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| [25:23]    | Designed Maximum Outstanding Split Transactions    | RO         | 7 (32)                 |
+------------+----------------------------------------------------+------------+------------------------+
| [28:26]    | Designed Maximum Cumulative Read Size              | RO         | 0                      |
+------------+----------------------------------------------------+------------+------------------------+
| 29         | Received Split Completion Error Message            | RW1C       | Section 3.9            |
+------------+----------------------------------------------------+------------+------------------------+

The device and bus numbers are captured at every claimed configuration write, the device number from
AD[15:11] of the address phase and the bus number from AD[23:16] of the attribute phase. They form the
bridge's requester and completer ID on the PCI-X bus.

4.5 Bridge registers
--------------------

The bridge's own registers are listed below.

+------------+------------+--------------------------------+------------+----------------------------------+
| Offset     | Bits       | Field                          | Access     | Meaning                          |
+============+============+================================+============+==================================+
| 0x60       | 0          | ``LINK_DISABLE``               | RW         | Holds the link in reset while    |
|            |            |                                |            | set (section 8)                  |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x60       | 1          | ``BIST_START``                 | W1, reads  | Writing 1 starts memory BIST     |
|            |            |                                | 0          | (section 9)                      |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 0          | Link up                        | RO         | The link has finished its        |
|            |            |                                |            | initial credit exchange          |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 1          | Core ready                     | RO         | The core is out of reset and not |
|            |            |                                |            | running BIST                     |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 2          | BIST busy                      | RO         | BIST is running                  |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 3          | BIST done                      | RO         | BIST has ended. Cleared by the   |
|            |            |                                |            | next start                       |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 4          | BIST pass                      | RO         | No bank failed, valid while BIST |
|            |            |                                |            | done is set                      |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | 5          | BIST refused                   | RO         | The last start was refused. Held |
|            |            |                                |            | until the next start             |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x64       | [27:16]    | BIST fail mask                 | RO         | One bit per bank, bit 16         |
|            |            |                                |            | upwards: ``drc0`` to ``drc3``,   |
|            |            |                                |            | ``hsc0`` to ``hsc3``, ``pwd0``,  |
|            |            |                                |            | ``pwd1``, ``pwu0``, ``pwu1``.    |
|            |            |                                |            | Held until the next start        |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x68       | [31:24]    | ``DOWN_XLAT``                  | RW         | Upper PCIe address bits of the   |
|            |            |                                |            | BAR0 window                      |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x6C       | [15:0]     | ``DISCARD_COUNT`` up           | RO         | Posted writes for the host       |
|            |            |                                |            | discarded                        |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x6C       | [31:16]    | ``DISCARD_COUNT`` down         | RO         | Posted writes for the device     |
|            |            |                                |            | discarded                        |
+------------+------------+--------------------------------+------------+----------------------------------+
| 0x70       | [15:0]     | ``ERROR_COUNT``                | RO         | Received packets and TLPs        |
|            |            |                                |            | dropped as faulty or unsupported |
+------------+------------+--------------------------------+------------+----------------------------------+

The two counters count the events below. They wrap at 65,536 and are cleared by a core reset. Every event
is counted. A counter steps once per core cycle, so when events meet in one cycle (a packet dropped by the
link receiver and a completion dropped by the parser, or two discarded writes) the counter advances by
their number over that many cycles. Writes are counted by the core at the points listed below. A write
that is lost in a crossing FIFO or in ``pcix_if`` at any other point is not counted.

+------------------------+------------------------------------------------------------------------+
| Counter                | Counted events                                                         |
+========================+========================================================================+
| ``DISCARD_COUNT`` up   | A device posted write dropped by the link receiver on arrival, or at   |
|                        | the head of the upstream posted queue, while Bus Master Enable is      |
|                        | clear or the PCI-X domain is in reset, as the core sees them. A device |
|                        | posted write whose move from its slot into the crossing FIFO is under  |
|                        | way when the core sees the PCI-X domain go into reset                  |
+------------------------+------------------------------------------------------------------------+
| ``DISCARD_COUNT`` down | A host posted write that reaches the head of the downstream posted     |
|                        | queue, or is being sent, while the link domain is in reset as the core |
|                        | sees it. A host posted write whose data is being taken from the        |
|                        | crossing FIFO into its posted slot when the core sees the PCI-X domain |
|                        | go into reset. A host write whose header still waits in ``p2c_hdr`` at |
|                        | that moment is cleared with the FIFO and not counted                   |
+------------------------+------------------------------------------------------------------------+
| ``ERROR_COUNT``        | A packet dropped by the link receiver (section 5.2). A TLP dropped by  |
|                        | one of the checks of section 5.5, including TLPs received without      |
|                        | credit. A completion dropped for an error status, poisoning, a missing |
|                        | payload, an unknown tag, another generation or an excess of data. An   |
|                        | INIT FC packet after link-up and an FC packet of class 3. A completion |
|                        | that fails the length check and also one of the completion checks is   |
|                        | counted twice                                                          |
+------------------------+------------------------------------------------------------------------+

5 Link
======

5.1 Electrical
--------------

Each direction of the link carries 8 data bits and a frame bit at double data rate on a 50 MHz clock. The
timing at the pins is listed below.

+------------------------------+------------------------------------------------------------------+
| Parameter                    | Value                                                            |
+==============================+==================================================================+
| Receive clock                | ``lnk_rx_clk``, 50 MHz, forwarded by the companion               |
+------------------------------+------------------------------------------------------------------+
| Receive data and frame       | Valid from 2.5 ns before to 2.5 ns after each edge of            |
|                              | ``lnk_rx_clk`` (centre aligned)                                  |
+------------------------------+------------------------------------------------------------------+
| Receive byte order           | The byte at a rising edge comes before the byte at the following |
|                              | falling edge                                                     |
+------------------------------+------------------------------------------------------------------+
| Transmit clock               | ``lnk_tx_clk``, the bridge's copy of ``lnk_rx_clk``              |
+------------------------------+------------------------------------------------------------------+
| Transmit data and frame      | Change within 1.5 ns of each edge of ``lnk_tx_clk`` (edge        |
|                              | aligned)                                                         |
+------------------------------+------------------------------------------------------------------+
| Transmit byte order          | The byte sent while ``lnk_tx_clk`` is high comes first           |
+------------------------------+------------------------------------------------------------------+

``lnk_tx_clk`` runs whenever ``lnk_rx_clk`` runs, also while the link domain is in reset, and copies its
duty cycle. ``lnk_rx_clk`` must have a duty cycle from 40% to 60%. The part is timed at 50%, but the receive
window is referenced to each edge on its own, and the paths that span half a period (from a falling-edge
capture register to the rising-edge word register, and into the transmit muxes) are single register stages
without logic.

5.2 Packets
-----------

A packet is a run of bytes with frame at 1. It starts on a rising-edge byte and is an even number of bytes
long. Between packets frame is 0 for at least one whole clock (two bytes). The bytes of a packet are
arranged as below, most significant byte of each DWORD first (PCIe byte order).

+------------------+------------------------------------------------------------------------------+
| Byte             | Contents                                                                     |
+==================+==============================================================================+
| 0                | Type                                                                         |
+------------------+------------------------------------------------------------------------------+
| 1                | Flags                                                                        |
+------------------+------------------------------------------------------------------------------+
| 2 to 4N + 1      | Payload of N DWORDs                                                          |
+------------------+------------------------------------------------------------------------------+

The packet types are listed below.

+----------+----------------------+------------------------------------------------------------------+
| Type     | Name                 | Flags and payload                                                |
+==========+======================+==================================================================+
| 0x01     | TLP                  | Flags 0. The payload is the TLP, a header of 3 or 4 DWORDs as in |
|          |                      | PCIe, then its data                                              |
+----------+----------------------+------------------------------------------------------------------+
| 0x02     | Flow control (FC)    | Flag bit 0 INIT, flag bit 1 ACK. The payload is one DWORD        |
+----------+----------------------+------------------------------------------------------------------+
| other    |                      | Dropped whole and counted in ``ERROR_COUNT``                     |
+----------+----------------------+------------------------------------------------------------------+

The payload of an FC packet has the fields below.

+------------+------------------------------------------------------------------------------------+
| Bits       | Field                                                                              |
+============+====================================================================================+
| [31:30]    | Class: 0 posted, 1 non-posted, 2 completion                                        |
+------------+------------------------------------------------------------------------------------+
| [29:28]    | 0                                                                                  |
+------------+------------------------------------------------------------------------------------+
| [27:20]    | Header limit                                                                       |
+------------+------------------------------------------------------------------------------------+
| [19:12]    | 0                                                                                  |
+------------+------------------------------------------------------------------------------------+
| [11:0]     | Data limit                                                                         |
+------------+------------------------------------------------------------------------------------+

The bridge sends flag bits 7:2 as 0 and holds the data bytes at 0 while frame is 0. Its receiver drops a
packet and counts it in ``ERROR_COUNT`` when frame differs between the two bytes of a clock, when the packet
ends inside a DWORD or has no payload, or when its type is unknown. A word that finds the receive FIFO full
is lost, and the rest of its packet is dropped and counted in the same way. A packet already under way
when the link domain leaves reset is dropped and counted in ``ERROR_COUNT``, unless the byte pair at which
the receiver joins it begins with a known type, in which case the receiver takes the rest as a new packet.
An FC packet of class 3 is ignored and counted. The receiver does not check the flags. Flag bits 7:2 are ignored on every packet, and
the flags of a TLP packet are ignored altogether. An FC packet acts on its first payload DWORD only, and
further DWORDs are ignored without being counted.

5.3 Credits
-----------

Credits work as in PCIe. Limits are cumulative, modulo 256 for headers and modulo 4096 for data, with one
data credit for 16 bytes. A TLP may be sent when the limit minus the credits consumed, modulo, covers one
header and one data credit for every started four DWORDs of payload. A limit of 0 in an INIT message means
infinite credit for that kind.

The bridge's receive credits are listed below.

+------------------+----------------+--------------------+----------------------------------------------+
| Class            | Headers        | Data               | Returned                                     |
+==================+================+====================+==============================================+
| Posted           | 16             | 512 (8 KB)         | When a posted slot frees, or at the end of a |
|                  |                |                    | posted TLP that takes no slot (an INTx       |
|                  |                |                    | message or a dropped TLP)                    |
+------------------+----------------+--------------------+----------------------------------------------+
| Non-posted       | 8              | infinite           | When the request leaves the non-posted       |
|                  |                |                    | queue, or at the end of a dropped request. A |
|                  |                |                    | read closed by a link reset returns none,    |
|                  |                |                    | because the INIT packets grant it again      |
+------------------+----------------+--------------------+----------------------------------------------+
| Completion       | infinite       | infinite           |                                              |
+------------------+----------------+--------------------+----------------------------------------------+

There is one posted header for each posted slot, and every posted TLP fits one 512-byte slot. A device read
leaves the non-posted queue when its last piece has taken a sequence-table entry. A request that the bridge
answers with a Cpl (Unsupported Request, including an MRd while Bus Master Enable is clear) takes one
sequence-table entry for that Cpl and leaves the queue then, so its credit is returned before the Cpl is
sent and never waits for the completion queue. Credits are returned with FC updates, which have INIT and
ACK clear, exactly for the TLPs that were counted against them. A request that finds the non-posted queue
full, or a posted TLP that finds all 16 slots taken, was sent without credit, so it is dropped, counted in
``ERROR_COUNT``, and returns no credit. Every other dropped TLP returns the credit of the class that its
header names, with the data credit of the Length field of its header, whatever length the packet had. A TLP
of unknown type returns one non-posted header credit, and a one-DWORD runt returns the credit of the class
that its only header word names. The transmitter sends FC updates ahead of TLPs, posted updates ahead of
non-posted ones, and takes posted, completion and non-posted TLPs in round robin.

5.4 Start
---------

The link is down while the link domain is in reset, as the core sees it through its synchronizer, and up
(``BRIDGE_STATUS`` bit 0) once the exchange below has finished. In between, the link is starting.

When ``lnk_if`` leaves reset (after ``rst_n``, after ``lnk_rst_n`` or when ``LINK_DISABLE`` is cleared), the
bridge sends an INIT FC packet for each of the posted, non-posted and completion classes, in that order,
with the credits of section 5.3, 0 for infinite, and ACK clear. Because the INIT packets hand out the full
receive credit again, they wait until the posted slots for the host are empty and no device read is
queued. A posted slot or a non-posted queue entry that frees before the INIT packets are sent returns no
credit, since the INIT packets already cover it. The link is up when the three INIT packets are sent and
an INIT FC packet, with or without ACK, has been received for all three classes. The ACK flag of a received
INIT is not examined. The bridge sends its three INIT packets once per start and never in answer to a
received INIT.

Every TLP received before link-up is discarded without a count and returns no credit. An FC update (INIT
clear) for a class whose INIT has not yet been received is ignored without a count. Once the link is up,
the bridge ignores every INIT FC packet and counts it in ``ERROR_COUNT``.

The companion answers an INIT without ACK by resetting its own credit state, voiding whatever it had
outstanding with the bridge, and sending an INIT FC packet with ACK for each of its three classes. When both
sides start at once, the bridge can come up on the companion's own INIT packets, and the companion's
answering INIT packets with ACK then arrive after link-up and are counted, three in all. No TLP of the
bridge is lost in that case, because the bridge sends TLPs only after link-up, and its INIT packets reach
the companion ahead of them.

Host transfers towards the device meet the outcomes below, according to the state of the link when they
reach the link side of the core.

+----------------------+------------------------------------------+------------------------------------------+
| Link                 | Host posted write                        | Host read                                |
+======================+==========================================+==========================================+
| Down                 | Discarded and counted in                 | Ends with a split completion error       |
|                      | ``DISCARD_COUNT`` down                   | message (section 3.5)                    |
+----------------------+------------------------------------------+------------------------------------------+
| Starting             | Waits in its posted slot for link-up and | Waits for link-up and credit             |
|                      | credit                                   |                                          |
+----------------------+------------------------------------------+------------------------------------------+
| Up                   | Sent                                     | Sent                                     |
+----------------------+------------------------------------------+------------------------------------------+

5.5 TLPs
--------

The maximum payload is 512 bytes in both directions. The maximum read request is 4096 bytes from the device
and 512 bytes from the bridge, and the read completion boundary is 64 bytes. The bridge's requester and
completer ID on PCIe is 0x0000. The bridge sends the TLPs below.

+--------------------+----------------------------------------------------------------------------+
| TLP                | Use                                                                        |
+====================+============================================================================+
| MRd32              | One per piece of a host read, up to 512 bytes, with a tag as in section    |
|                    | 5.6                                                                        |
+--------------------+----------------------------------------------------------------------------+
| MWr32              | One per host posted piece, up to 512 bytes, from the address of the host's |
|                    | first byte. A host Memory Write gives a one-DWORD MWr32 at its             |
|                    | DWORD-aligned address with the byte enables of its data phase as first     |
|                    | enables and 0 as last enables                                              |
+--------------------+----------------------------------------------------------------------------+
| CplD               | One per piece of a device read, up to 512 bytes (section 6.5)              |
+--------------------+----------------------------------------------------------------------------+
| Cpl                | Unsupported Request or Completer Abort for a device read, and Unsupported  |
|                    | Request for requests the bridge does not serve                             |
+--------------------+----------------------------------------------------------------------------+
| FC                 | Initial credits and credit updates                                         |
+--------------------+----------------------------------------------------------------------------+

Every TLP that the bridge sends has a 3-DWORD header with TC 0, TD 0 and EP 0. Its Attr field holds the RO
and NS bits of the request that it serves, taken from the host's attribute phase for MWr32 and MRd32 and
from the device's MRd for CplD and Cpl. A completion has BCM 0 and carries the device's requester ID and
tag, and the byte count and lower address of section 6.5.

The bridge's response to each received TLP is listed below. A TLP that is counted is counted in
``ERROR_COUNT`` unless another counter is named. The rows are checked in order, and the first that
applies decides.

+------------------------------+------------------------------------+----------------------------------+
| Received TLP                 | Condition                          | Outcome                          |
+==============================+====================================+==================================+
| Any                          | One DWORD long, or the packet ends | Dropped and counted. A           |
|                              | before or after the last DWORD     | completion so dropped also fails |
|                              | that the header names (3 or 4      | the piece of a live tag          |
|                              | header DWORDs, plus Length DWORDs  |                                  |
|                              | for a TLP with data)               |                                  |
+------------------------------+------------------------------------+----------------------------------+
| Fmt and Type not one of      |                                    | Dropped and counted, one         |
| those below                  |                                    | non-posted header credit         |
|                              |                                    | returned                         |
+------------------------------+------------------------------------+----------------------------------+
| Request                      | Sent without non-posted credit     | Dropped and counted              |
+------------------------------+------------------------------------+----------------------------------+
| MRd32, MRd64 with upper      | Bus Master Enable set when the     | Issued on PCI-X, one read per    |
| address 0                    | request reaches the head of the    | piece, then one CplD per piece   |
|                              | non-posted queue                   |                                  |
+------------------------------+------------------------------------+----------------------------------+
| MRd32, MRd64 with upper      | Bus Master Enable clear or the     | Cpl with Unsupported Request     |
| address 0                    | PCI-X domain in reset at that      |                                  |
|                              | moment                             |                                  |
+------------------------------+------------------------------------+----------------------------------+
| I/O, configuration, locked   |                                    | Cpl with Unsupported Request,    |
| read or atomic request,      |                                    | not counted. Requests other than |
| MRd64 above 4 GB             |                                    | memory reads get byte count 4    |
|                              |                                    | and lower address 0              |
+------------------------------+------------------------------------+----------------------------------+
| MWr32, MWr64                 | Over 512 bytes, upper address bits | Dropped and counted, credits     |
|                              | set, poisoned, or sent without     | returned unless sent without     |
|                              | posted credit                      | credit                           |
+------------------------------+------------------------------------+----------------------------------+
| MWr32, MWr64                 | Bus Master Enable clear, or PCI-X  | Dropped, credits returned,       |
|                              | domain in reset                    | counted in ``DISCARD_COUNT``     |
+------------------------------+------------------------------------+----------------------------------+
| MWr32, MWr64                 | Otherwise                          | Posted write to the host         |
+------------------------------+------------------------------------+----------------------------------+
| Msg Assert_INTx,             |                                    | Interrupt state set or cleared   |
| Deassert_INTx (codes 0x20 to |                                    | (section 3.11)                   |
| 0x27, no data)               |                                    |                                  |
+------------------------------+------------------------------------+----------------------------------+
| Other messages, and every    |                                    | Dropped and counted, credits     |
| MsgD                         |                                    | returned                         |
+------------------------------+------------------------------------+----------------------------------+
| CplD                         | The bridge's tag in the current    | Data written to its piece        |
|                              | generation, live, status           | (section 6.5)                    |
|                              | successful, not poisoned, at most  |                                  |
|                              | 128 DWORDs and no more data than   |                                  |
|                              | its piece still owes               |                                  |
+------------------------------+------------------------------------+----------------------------------+
| Cpl, CplD, CplLk, CplDLk     | The bridge's tag in the current    | Dropped and counted. Its piece   |
|                              | generation, live, and any other    | fails (section 6.6)              |
|                              | case (a Cpl without data is one)   |                                  |
+------------------------------+------------------------------------+----------------------------------+
| Cpl, CplD, CplLk, CplDLk     | Unknown tag, another generation,   | Dropped and counted              |
|                              | or a tag whose piece has seen its  |                                  |
|                              | last completion                    |                                  |
+------------------------------+------------------------------------+----------------------------------+

The bridge examines no other field. TC, Attr, the reserved bits and the routing of a message are ignored.
TD is not examined, so a TLP that carries a digest is one DWORD longer than its header names and is dropped
by the length check. A request is not checked against a 4 KB boundary, and the last enables of a one-DWORD
request are ignored. EP is examined only on MWr and on completions, so a poisoned MRd is served like any
other read. Of a completion, only the tag, the generation, the status, EP, the type and the Length are
used. Its byte count, lower address, requester ID and completer ID are not checked, and its data is placed
by count (section 6.5).

A completion without data (Cpl) for a live tag reaches the address stage at least three core cycles after
the header before it, because every TLP header takes three words of the receive FIFO, so its piece's
received count needs no bypass.

5.6 Tags
--------

Each piece of a host read takes an 8-bit PCIe tag made of the fields below.

+------------+--------------------------------------------------------------------------------------+
| Bits       | Field                                                                                |
+============+======================================================================================+
| [7:5]      | Generation                                                                           |
+------------+--------------------------------------------------------------------------------------+
| [4:0]      | Tag from a free list of 16, as many as the sequence table has entries, so bit 4 is 0 |
+------------+--------------------------------------------------------------------------------------+

The part is built and verified with 16 sequence-table entries (``OUTSTANDING`` in ``gorse_pkg``), and this
specification holds for that value only. The RTL also builds with 32, which gives tags 0 to 31, but that
configuration is not verified.

A piece stops matching completions at the header of its last completion (section 6.6), and its tag returns
to the free list at the end of that packet. Every tag returns to the free list when the link goes down. A
completion whose generation differs from the current one is dropped and counted.

The generation is kept by ``pcix_if`` and stepped by 1, modulo 8, when ``pcix_if`` sees the core go down
(a core reset) or the link go down. Both seen in the same ``pcix_clk`` cycle give one step. It returns to 0
at ``pcix_rst_n`` and does not step while the PCI-X domain is in reset. The core resets its own copy to 0
at ``rst_n``, follows ``pcix_if`` while the link is not up, and holds its copy while the link is up.
``pcix_if`` steps the generation within six ``core_clk`` cycles plus four ``pcix_clk`` cycles after the core
sees the link go down (about 130 ns at the nominal clocks), and the core takes the new value within four
``core_clk`` cycles more. This is before the next link-up can happen, because the link domain stays in
reset for at least 80 ns and the companion's three INIT packets then take at least nine ``lnk_rx_clk``
cycles.

The core thus starts each link session with the value that ``pcix_if`` holds then. A late completion from
before a reset is dropped when that value differs from the one of the session in which it was requested.
The value can be the same, and such a completion can then be taken as data of a new piece that holds the
same tag, in the cases below.

- ``pcix_rst_n`` while the link stays up returns ``pcix_if`` to 0 while the core keeps its value g. The
  next link loss or core reset steps ``pcix_if`` to 1, which the core takes, and which equals g when g is 1.
- A link loss or a core reset while the PCI-X domain is in reset, including ``rst_n`` together with
  ``pcix_rst_n`` (section 8.4), takes no step. The core takes 0, which equals the old value when that was 0.
- A link loss followed by ``pcix_rst_n`` before the next link-up steps ``pcix_if`` and then returns it to 0,
  and the core follows it to 0 while the link is not up, which equals the old value when that was 0.
- Eight steps between the request and its late completion.

6 Transfers
===========

6.1 Host writes to the device
-----------------------------

A host Memory Write Block is accepted into a free posted slot, one piece of up to 512 bytes per
transaction, and sent as one MWr32 of the same bytes. A host Memory Write moves one DWORD per transaction,
so disabled bytes never reach device memory. Posted writes reach the device in the order the host issued
them.

6.2 Host reads of device memory
-------------------------------

A host Memory Read Block or Memory Read DWORD is answered with Split Response and cut into pieces, each
sent as one MRd32. The data returns to the host in split completions of at most one ADB block each, in
address order whatever order the device answered the pieces in.

6.3 Device writes to host memory
--------------------------------

A device MWr is accepted into a free posted slot and issued on PCI-X as transactions of at most one ADB
block each, in the order of the device's writes.

6.4 Device reads of host memory
-------------------------------

A device MRd of up to 4096 bytes is cut into pieces, each issued on PCI-X as one split read. The data of
each piece is returned to the device as one CplD, in address order whatever order the host answered the
pieces in.

6.5 Pieces and completions
--------------------------

A read request is taken as the address A of its first enabled byte and its byte count N, which for a
device MRd runs from the first to the last enabled byte. It is cut at 512-byte-aligned addresses, so only
the first and the last piece can be shorter than 512 bytes, and an unaligned read of 4096 bytes takes nine
pieces. A device read of one DWORD with non-contiguous enables stays one piece and goes out as a Memory
Read DWORD with its enables.

The CplD of a device-read piece carries as byte count the bytes of the request that remain from the start
of the piece, and as lower address bits [6:0] of the piece's start address. The split completions of a
host read carry the byte counts and lower addresses of section 3.8.

Completion data is placed by count, not by address. Each piece has a DWORD pointer that starts at its first
DWORD and advances by the DWORDs received, and the data of a completion is written at that pointer
whatever lower address the completion carries. A host-read piece is complete when its DWORD count has been
received. A device-read piece is complete at the end of the host's Split Completion for it, which carries
all of its data (section 3.7). A split completion error message carries no data.

A request with no enabled byte is forwarded as a request of one DWORD with no enabled byte, as listed below.

+--------------------------------+----------------------------------------------------------------+
| Request                        | Outcome                                                        |
+================================+================================================================+
| Host Memory Write with C/BE#   | One-DWORD MWr32 with first enables 0000, which writes nothing  |
| 1111 in its data phase         |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Host Memory Read DWORD with    | One-DWORD MRd32 with first enables 0000. The host receives a   |
| C/BE# 1111 in its attribute    | split completion with byte count 4 and the DWORD of the        |
| phase                          | device's completion                                            |
+--------------------------------+----------------------------------------------------------------+
| Device MWr of one DWORD with   | Memory Write of one data phase with C/BE# 1111, byte count 4   |
| first enables 0000             |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Device MRd of one DWORD with   | Memory Read DWORD with C/BE# 1111 in its attribute phase. The  |
| first enables 0000             | device receives a CplD of one DWORD with byte count 1 and the  |
|                                | lower address of the DWORD                                     |
+--------------------------------+----------------------------------------------------------------+

6.6 Failed pieces
-----------------

A piece fails on the events of sections 3.9 and 5.5, and a device-read piece also when Bus Master Enable
is clear (section 3.8). The first failed piece of a request carries the error to the requester, as a split
completion error message (index 0) to the host or as a Cpl with Unsupported Request or Completer Abort to
the device. The pieces before it are delivered, and the later pieces drain without sending anything.

A completion with Successful status and data does not end its request, even when it fails the piece. When
its Length is no more than the piece still owes and it fails for EP, a locked completion type or a packet
that ends before or after the last DWORD of its header, its Length is counted against the piece as for a
good completion. The piece then fails at the end of its last completion, the one that leaves nothing owed,
and keeps its entry and its tag until then. Any other completion that fails a piece is its last completion,
and the piece fails at the end of that packet. The later completions of a failed piece are checked as
usual, and their data never reaches the host. They are counted in ``ERROR_COUNT`` only when they fail a
check of their own.

A failure does not stop the pieces after it. Pieces not yet cut are still cut and requested, and each later
piece keeps its sequence-table entry and its tag until its own data has arrived (the device's completions
for a host read, the host's Split Completion for a device read), and is then dropped. Device-read pieces
queued for the bus are still issued on PCI-X, and count against Maximum Outstanding Split Transactions
until their Split Completions arrive. Only a piece that the core fails as it is cut ends the request, and
the pieces after it are then not cut. This is a device-read piece cut while Bus Master Enable is clear or
the PCI-X domain is in reset, and a host-read piece cut while the link is down.

A reset that ends a request fails its pieces in the same way, with the outcomes of section 8.1. After a
link reset, host-read pieces whose data is complete are still delivered, and after ``pcix_rst_n``,
device-read pieces whose data is complete are still delivered. The first piece that is not complete then
carries the error.

7 Ordering and contention
=========================

7.1 Passing rules
-----------------

The rules below hold between the requests of one direction, at each egress and on the bus or link that it
feeds. "Must pass" means that the later request is never blocked by the earlier one. "Free" means that
either order is correct.

+--------------------------+----------------------+------------------------+----------------------------+
| Later request            | Earlier posted       | Earlier non-posted     | Earlier completion         |
+==========================+======================+========================+============================+
| Posted                   | never passes         | must pass              | must pass                  |
+--------------------------+----------------------+------------------------+----------------------------+
| Non-posted               | never passes         | free                   | free                       |
+--------------------------+----------------------+------------------------+----------------------------+
| Completion, RO clear     | never passes         | must pass              | never passes one of the    |
|                          |                      |                        | same request, free         |
|                          |                      |                        | otherwise                  |
+--------------------------+----------------------+------------------------+----------------------------+
| Completion, RO set       | may pass             | must pass              | never passes one of the    |
|                          |                      |                        | same request, free         |
|                          |                      |                        | otherwise                  |
+--------------------------+----------------------+------------------------+----------------------------+

Because a non-posted request never passes a posted one, a host read issued after a host write to the same
address returns the written data, and a device read issued after a device write to the same host address
is issued on PCI-X after that write has completed. A non-posted request that waits for a sequence-table
entry blocks neither posted requests nor completions.

7.2 Shared resources
--------------------

Requests can meet on the resources listed below, with the outcome of each meeting.

+------------------------+--------------------------------+------------------------------------------+
| Resource               | Requests that meet             | Outcome                                  |
+========================+================================+==========================================+
| SRAM bank              | An ingress write and an egress | The write goes first and the read waits  |
|                        | read in one core cycle         | one cycle. No data is lost or reordered, |
|                        |                                | and only latency is seen at the pins     |
+------------------------+--------------------------------+------------------------------------------+
| Read slot              | The completions of its piece   | A slot belongs to one sequence-table     |
|                        | and the reading of the slot    | entry from allocation until it has       |
|                        |                                | drained and is read only after its piece |
|                        |                                | is complete, so the two never meet       |
+------------------------+--------------------------------+------------------------------------------+
| Posted slot for the    | A host write when all 16 slots | Retry until a slot frees                 |
| device                 | are in use                     |                                          |
+------------------------+--------------------------------+------------------------------------------+
| Posted slot for the    | A device write when all 16     | Cannot happen while the companion        |
| host                   | slots are in use               | respects the posted credits (section     |
|                        |                                | 5.3). Otherwise dropped and counted      |
|                        |                                | (section 5.5)                            |
+------------------------+--------------------------------+------------------------------------------+
| Sequence-table entry   | Host read pieces and device    | Two entries are kept for each direction. |
|                        | read pieces when few entries   | The order in which the two directions    |
|                        | are free                       | take the other free entries is free      |
+------------------------+--------------------------------+------------------------------------------+
| Record of host         | A ninth host read while eight  | Retry                                    |
| sequences              | are owed                       |                                          |
+------------------------+--------------------------------+------------------------------------------+
| Record of host         | A host read with the requester | Taken as a further sequence with its own |
| sequences              | ID and tag of a sequence still | record entry. Each is completed on its   |
|                        | owed                           | own with that ID and tag, and the order  |
|                        |                                | of their split completions is free.      |
|                        |                                | Nothing is counted                       |
+------------------------+--------------------------------+------------------------------------------+
| Device requester tag   | A device MRd with the          | Served as a further read. Both are       |
|                        | requester ID and tag of a read | completed with that ID and tag, each in  |
|                        | still outstanding              | its own address order, and the order     |
|                        |                                | between them is free. Nothing is counted |
+------------------------+--------------------------------+------------------------------------------+
| Non-posted queue, up   | A device read when the queue   | Cannot happen while the companion        |
|                        | is full                        | respects the eight non-posted credits.   |
|                        |                                | Otherwise dropped and counted            |
+------------------------+--------------------------------+------------------------------------------+
| Non-posted queue, down | A host read when the queue is  | Retry, with no record entry taken. A     |
|                        | full                           | read keeps its queue entry until its     |
|                        |                                | last piece is cut, which can be after    |
|                        |                                | its error message has freed its record   |
|                        |                                | entry (section 6.6). Later host writes   |
|                        |                                | and split completions are never held     |
|                        |                                | behind it                                |
+------------------------+--------------------------------+------------------------------------------+
| Completion queue       | A completion whose piece is    | It waits in the sequence table and never |
|                        | not next to drain              | holds a queue entry                      |
+------------------------+--------------------------------+------------------------------------------+
| Bridge PCIe tag        | Host read pieces waiting for a | Which free tag is used is free. A tag is |
|                        | tag                            | not reused before the end of the last    |
|                        |                                | completion packet of its piece (section  |
|                        |                                | 5.6)                                     |
+------------------------+--------------------------------+------------------------------------------+
| Bridge PCI-X tag       | Device read pieces waiting for | Which free tag is used is free. After a  |
|                        | a tag or for Maximum           | core reset a tag stays allocated until   |
|                        | Outstanding Split Transactions | the host's split completion for it has   |
|                        |                                | arrived                                  |
+------------------------+--------------------------------+------------------------------------------+
| PCI-X bus              | The bridge's initiator and     | Decided by the host's arbiter through    |
|                        | other bus masters              | REQ# and GNT#. The order is free         |
+------------------------+--------------------------------+------------------------------------------+
| Initiator classes      | Posted writes, read requests   | Round robin over the classes that can    |
|                        | and split completions of the   | start, advanced after every transaction  |
|                        | bridge                         | (section 3.8)                            |
+------------------------+--------------------------------+------------------------------------------+
| Link transmit credits  | A TLP whose class has too few  | It waits, and later requests pass it     |
|                        | credits                        | only where section 7.1 allows            |
+------------------------+--------------------------------+------------------------------------------+
| Header FIFO to the     | A host memory command when the | Retry                                    |
| core                   | FIFO is full                   |                                          |
+------------------------+--------------------------------+------------------------------------------+
| Configuration register | A host write of 1 and an event | The bit stays set, so no event is lost.  |
|                        | that sets the same RW1C bit,   | This holds for Status bits 24 and 28 to  |
|                        | in one ``pcix_clk`` cycle      | 31 and PCI-X Status bits 18, 19 and 29   |
+------------------------+--------------------------------+------------------------------------------+
| ``ERROR_COUNT``,       | Two counted events in one core | Both are counted, one cycle apart        |
| ``DISCARD_COUNT``      | cycle                          | (section 4.5)                            |
+------------------------+--------------------------------+------------------------------------------+
| ``BIST_START``         | A start while BIST runs or     | Ignored (section 9.2)                    |
|                        | while an earlier start is      |                                          |
|                        | pending                        |                                          |
+------------------------+--------------------------------+------------------------------------------+
| ``LINK_DISABLE``       | Setting the bit while TLPs are | As a link reset (section 8)              |
|                        | in flight                      |                                          |
+------------------------+--------------------------------+------------------------------------------+

8 Resets
========

8.1 Reset of one domain
-----------------------

A domain leaves reset at the second rising edge of its own clock after its reset is deasserted at the pin,
or at the third when the deassertion falls within the setup window of the first. The cycle that follows is
its first cycle out of reset, and a bus phase sampled at that edge or earlier is not seen. The minimum
pulse width is given in the `Specification`_, section 7.3.

A reset of one domain alone, with the other two running, has the outcome listed below.

+--------------------+----------------------------------------------------------------------------+
| Reset              | Outcome                                                                    |
+====================+============================================================================+
| ``rst_n``          | The core and ``lnk_if`` are reset. Sequences, queues, slots, credits and   |
|                    | the counters of ``DISCARD_COUNT`` and ``ERROR_COUNT`` are cleared, and the |
|                    | link restarts from its initial credit exchange. ``pcix_if`` keeps          |
|                    | configuration space and its record of host sequences, and retries memory   |
|                    | commands until the core is ready. When it sees the core go down, it sends  |
|                    | a split completion error message (index 1) for every host sequence still   |
|                    | owed and frees it. Each of its own outstanding PCI-X tags stays allocated  |
|                    | until the host's split completion for it has arrived, which is accepted    |
|                    | and discarded. A bridge transaction in progress ends as in section 3.9,    |
|                    | and a host transaction in progress as in section 8.2. The tag generation   |
|                    | steps                                                                      |
+--------------------+----------------------------------------------------------------------------+
| ``pcix_rst_n``     | ``pcix_if`` and configuration space return to their reset values, so       |
|                    | Memory Space Enable and Bus Master Enable are clear, and the tag           |
|                    | generation of ``pcix_if`` returns to 0 (section 5.6). The core discards    |
|                    | and counts the posted writes queued for the host, and each pending device  |
|                    | read ends with Unsupported Request as in section 6.6. Its pieces already   |
|                    | cut are dropped, or issued on PCI-X once Bus Master Enable is set again,   |
|                    | and their data is dropped. Host writes already committed to a posted slot  |
|                    | are still sent to the device, and a host write whose data is being taken   |
|                    | into its slot is discarded and counted (section 4.5). The completions owed |
|                    | to the host are discarded. Each host-read piece keeps its entry and its    |
|                    | PCIe tag until the device's completions for it have arrived, and then      |
|                    | drains without sending anything, so a new host read, which takes new       |
|                    | entries and tags, never receives them. Every host read still waiting in    |
|                    | the downstream non-posted queue when the core sees the PCI-X domain in     |
|                    | reset is closed without being requested, whatever the length of the reset  |
|                    | and whatever posted writes are queued ahead of it. No data of a read from  |
|                    | before the reset can therefore reach a new host read                       |
+--------------------+----------------------------------------------------------------------------+
| ``lnk_rst_n``      | The link stops and its credits return to their initial values. A partly    |
|                    | moved TLP is dropped in both directions. Each host read still owed ends    |
|                    | with a split completion error message (index 1) as in section 6.6. A host  |
|                    | read of which no piece had been cut before the link domain left reset is   |
|                    | served after link-up instead. Posted writes queued for the device are      |
|                    | discarded and counted. Device posted writes already in their slots for the |
|                    | host are still issued on PCI-X, and the INIT exchange waits until they     |
|                    | have left (section 5.4). A device read loses its pieces not yet cut. Each  |
|                    | piece already cut keeps its entry, its slot and its PCI-X tag, is still    |
|                    | issued on PCI-X if it was queued for the bus, and counts against Maximum   |
|                    | Outstanding Split Transactions until the host's Split Completion for it    |
|                    | arrives. That Split Completion is accepted as usual and sets no status     |
|                    | bit, and its data is written to the piece's own slot and dropped, so it    |
|                    | never reaches a new device read. Every device read still waiting in the    |
|                    | upstream non-posted queue when the core sees the link down is closed       |
|                    | without a completion, also when posted writes are queued ahead of it, and  |
|                    | returns no credit (section 5.3). The interrupt state is cleared. The link  |
|                    | restarts from its initial credit exchange, and the tag generation steps    |
+--------------------+----------------------------------------------------------------------------+
| ``LINK_DISABLE``   | As ``lnk_rst_n``, held until the bit is cleared                            |
| set                |                                                                            |
+--------------------+----------------------------------------------------------------------------+

While ``LINK_DISABLE`` is held, the link is down, and host transfers for the device meet the outcomes of
section 5.4.

8.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset, as listed below.

+--------------------+----------------------------------------------------------------------------+
| Domain in reset    | Behaviour at the pins                                                      |
+====================+============================================================================+
| PCI-X              | The bridge claims nothing and releases every PCI-X signal except REQ#,     |
|                    | which sits on an output-only pad and is driven high. INTA# and SERR# are   |
|                    | released                                                                   |
+--------------------+----------------------------------------------------------------------------+
| Core               | The PCI-X target retries every memory command and accepts configuration    |
|                    | cycles. It accepts and discards split completions, whose tags the core     |
|                    | reset has left orphaned. A host transaction already in its data phases     |
|                    | runs to its end with TRDY# asserted and no Disconnect. Its data phases     |
|                    | sampled from the second rising edge of ``pcix_clk`` after ``rst_n`` is     |
|                    | asserted (the third when the assertion falls within the setup window of    |
|                    | the first) are discarded up to the end of the transaction, also after the  |
|                    | core has left reset. The link is held in reset with the core               |
+--------------------+----------------------------------------------------------------------------+
| Link               | ``lnk_tx_frame`` is 0 and nothing is received. Host transfers for the      |
|                    | device meet the outcomes of section 5.4                                    |
+--------------------+----------------------------------------------------------------------------+

8.3 First cycle after a reset
-----------------------------

A transfer in the first cycle after a domain leaves reset is handled as listed below.

+--------------------+----------------------------------------------------------------------------+
| Reset that ended   | Transfer in the first cycle                                                |
+====================+============================================================================+
| ``pcix_rst_n``     | The first address phase seen is the one sampled at the third rising edge   |
|                    | of ``pcix_clk`` after ``pcix_rst_n`` is deasserted, or at the fourth when  |
|                    | the deassertion falls within the setup window of the first. A              |
|                    | configuration cycle with that address phase is claimed. A memory command   |
|                    | is not claimed, because Memory Space Enable is clear after the reset       |
+--------------------+----------------------------------------------------------------------------+
| ``rst_n``          | On PCI-X, a configuration cycle is accepted, and a memory command is       |
|                    | retried until the core's ready state has crossed into the PCI-X domain. On |
|                    | the link, ``lnk_if`` starts its INIT exchange (section 5.4). An FC packet  |
|                    | received in the first cycle of the link domain is taken, and a TLP is      |
|                    | discarded until the link is up                                             |
+--------------------+----------------------------------------------------------------------------+
| ``lnk_rst_n``      | ``lnk_if`` starts its INIT exchange. An FC packet received in the first    |
|                    | cycle is taken, and a TLP is discarded until the link is up                |
+--------------------+----------------------------------------------------------------------------+

8.4 Overlapping resets
----------------------

No order of release is required between the three resets. A domain that leaves reset first waits for the
others. ``pcix_if`` retries memory commands until the core is ready, a crossing FIFO moves no word until
both of its sides are out of reset, and the link starts its INIT exchange only once ``rst_n`` and
``lnk_rst_n`` are both released and ``LINK_DISABLE`` is clear. When resets overlap, each domain meets the
outcome of its own reset, and the combinations below follow.

+--------------------------------+----------------------------------------------------------------+
| Resets                         | Outcome                                                        |
+================================+================================================================+
| ``rst_n`` and ``pcix_rst_n``   | Every domain starts from its reset values. ``pcix_if`` owes no |
| together, released in either   | host sequence and holds no tag, so it sends no error message   |
| order                          | and orphans no tag, and the generation is 0 in ``pcix_if`` and |
|                                | in the core. Whatever ``pcix_if`` began after seeing the core  |
|                                | go down, before its own reset, is cleared by that reset        |
+--------------------------------+----------------------------------------------------------------+
| ``pcix_rst_n`` during a core   | As above for the overlap. The domain that stays in reset       |
| reset, or ``rst_n`` during a   | longer then meets the outcome of section 8.1 for its own reset |
| PCI-X reset                    | alone, with the other domain out of reset                      |
+--------------------------------+----------------------------------------------------------------+
| ``lnk_rst_n`` during a core    | No further outcome. The link is already held in reset by       |
| reset                          | ``rst_n``, and the generation does not step again              |
+--------------------------------+----------------------------------------------------------------+
| ``lnk_rst_n`` during a PCI-X   | Each as on its own, except that the generation does not step   |
| reset                          | (section 5.6)                                                  |
+--------------------------------+----------------------------------------------------------------+

A core reset also takes the link down, so ``pcix_if`` sees both, and the generation steps once when it sees
them in the same ``pcix_clk`` cycle and twice when the two synchronizers pass them one cycle apart.

9 Memory BIST
=============

9.1 Start and result
--------------------

Memory BIST is started by writing 1 to ``BIST_START``. The write sets a request in ``pcix_if``, which
crosses into the core. The core evaluates the request once, in the cycle in which it first sees it, and
accepts it if it then sees ``LINK_DISABLE`` set, no run in progress and the buffer manager idle. Otherwise
it sets BIST refused. The buffer manager is idle when all of the conditions below hold.

- No sequence-table entry is allocated and no read is being cut. This includes a device-read piece whose
  Split Completion the host still owes, and a host-read piece that still awaits the device's completions.
- Both ordering queues and both rings of posted slots are empty.
- The crossing FIFOs from ``pcix_if`` to the core hold no word, and no bank read or write is under way.

Words in the crossing FIFOs towards ``pcix_if``, the record of host sequences and the PCI-X tags are not
part of the test.

Once a start is accepted, BIST busy is set and BIST done cleared, core ready is 0, and the PCI-X target
retries memory commands and still accepts configuration cycles. The length of a run is derived in the
`Specification`_, section 11.3. At its end BIST done is set, BIST pass is set if no bank failed, and the
fail mask names the banks that failed. A refused start changes neither BIST done, BIST pass nor the fail
mask, which still describe the previous run. BIST refused, BIST pass and the fail mask hold their values
until the next start or a core reset. A core reset clears BRIDGE_STATUS bits [5:2] and [27:16],
``DISCARD_COUNT`` and ``ERROR_COUNT`` to 0. BIST overwrites the contents of every bank.

9.2 Timing of a start
---------------------

A configuration read shows the answer to a start (BIST busy, or BIST refused) when its clock 2 begins at
least seven ``pcix_clk`` cycles plus six ``core_clk`` cycles after the data phase of the write, about
0.19 us at the nominal clocks. An earlier read can still show BIST done of the previous run, or BIST
refused of the previous request. ``pcix_if`` keeps the request until it sees BIST busy, the core go down,
or, after a holdoff of seven ``pcix_clk`` cycles, BIST refused. A write of ``BIST_START`` while the request
is kept starts nothing and restarts the holdoff, and one while BIST busy is seen is ignored.

``LINK_DISABLE`` and the request cross into the core through separate synchronizers. When one write sets
both (``BRIDGE_CONTROL`` written with 0x3 while it holds 0x0), the core can see the request one cycle before
``LINK_DISABLE``, so the start is either accepted or refused. When ``LINK_DISABLE`` was set by an earlier
configuration write, it always reaches the core first, so no wait is needed between the two writes for
this condition. The idle condition is met at once if every transfer had completed before ``LINK_DISABLE``
was set. Otherwise the discards of the link reset must drain first, and an early start is refused. A write
of 0x2 while ``BRIDGE_CONTROL`` holds 0x1 clears ``LINK_DISABLE`` and sets the request together. It is
refused, unless the core sees the request one cycle before the change of ``LINK_DISABLE``, in which case
BIST starts while the link comes up (section 9.3).

9.3 Traffic during a run
------------------------

Until BIST busy has crossed into the PCI-X domain, the PCI-X target still accepts memory commands. A host
posted write accepted then is written while BIST owns the banks, so its data is lost, and it is then
discarded and counted in ``DISCARD_COUNT`` down because the link is down. A host read accepted then ends
with a split completion error message (section 5.4). A split completion for a live tag cannot arrive,
because a device-read piece whose Split Completion is owed keeps the start from being accepted. Split
completions for tags that a core reset left orphaned are accepted and discarded as at any time, and touch
no bank.

Clearing ``LINK_DISABLE`` during a run, or ``pcix_rst_n``, which clears it, does not stop the run. The link
leaves reset, sends its INIT packets and comes up while BIST still owns the banks. A device posted write
received then is written to a bank that ignores every functional access during the run, so its data is
lost, and the write is then issued on PCI-X with whatever its slot holds. Device reads are issued on PCI-X,
and their Split Completions are retried until the run ends. After ``pcix_rst_n``, Bus Master Enable is
clear, so device writes are dropped and counted on arrival instead. The result of the run is not affected,
because no functional access reaches the array while BIST owns it. ``LINK_DISABLE`` must therefore stay set
until BIST done is seen.
