.. ============================================================================
.. spec.rst
.. Specification of the Gorse-PXB bridge
.. ============================================================================

=======================
Gorse-PXB Specification
=======================

1 Design
========

Gorse-PXB is a PCIe-to-PCI-X reverse bridge for embedded and instrument controller boards. A host on a
32-bit PCI-X bus at 50 MHz reaches a PCIe Gen1 x1 device behind the bridge, and the device reaches host
memory through it. The PCIe physical and data link layers live in a companion device, which exchanges
transaction layer packets (TLPs) with the bridge over an 8-bit double-data-rate link at 50 MHz in each
direction, with a frame bit, a forwarded clock and in-band credits. The bridge is configured by PCI-X
configuration cycles.

The part is built in IHP SG13G2 as one flat block of about 32,000 cells and twelve SRAMs inside a
100-pad ring, with its core clock at 117.5 MHz. The signed-off level is ``gorse_pxb``, the chip top with
its pads, which instantiates the core ``gorse_core`` once. The die is long and narrow, about 2 to 1,
because the part drops into the package and board footprint of the bridge it replaces.

What is seen at the pins and in configuration space is specified in the `Interface Specification`_.
This document describes how the bridge is built and derives its sizes and budgets.

.. _Interface Specification: interface.rst
.. _Design Review: design_review.rst
.. _Pad List: pads.rst
.. _Protocol Models: protocol_models.rst

The main parameters are listed below.

+----------------------------------------+------------------------------------------------------------+
| Parameter                              | Value                                                      |
+========================================+============================================================+
| Core clock ``core_clk``                | 117.5 MHz (8.51 ns)                                        |
+----------------------------------------+------------------------------------------------------------+
| PCI-X bus                              | 32 bits, 50 MHz, split transactions                        |
+----------------------------------------+------------------------------------------------------------+
| Link                                   | 8 bits, double data rate, 50 MHz in each direction         |
+----------------------------------------+------------------------------------------------------------+
| Sequence-table entries ``OUTSTANDING`` | 16                                                         |
+----------------------------------------+------------------------------------------------------------+
| Host sequences owed at once            | 8                                                          |
+----------------------------------------+------------------------------------------------------------+
| Buffer memory                          | 12 banks of 512 x 64 bits, 48 KB                           |
+----------------------------------------+------------------------------------------------------------+
| Read piece and maximum payload         | 512 bytes                                                  |
+----------------------------------------+------------------------------------------------------------+
| Largest read request                   | 4096 bytes                                                 |
+----------------------------------------+------------------------------------------------------------+
| Standard cells                         | about 32,000 planned, 48,997 at the first synthesis with   |
|                                        | 32 entries, 42,038 with 16                                 |
+----------------------------------------+------------------------------------------------------------+
| Pads                                   | 100                                                        |
+----------------------------------------+------------------------------------------------------------+

1.1 Data flow
-------------

Traffic towards the device is called downstream and traffic towards the host upstream. A host read of
device memory (downstream read) is claimed by the PCI-X target and answered with a split response. It is
sent to the link as memory read TLPs, the completion data is written into a read-completion bank, and the
PCI-X initiator returns the data to the host as split completions. A device read of host memory (upstream
read) arrives as a memory read TLP and is issued on PCI-X as a split read by the initiator. The host's
split completion data is written into a split-completion bank and sent to the device as completion TLPs.
Posted writes in each direction pass through their own banks. Every bank is written from one side and read
to the other.

2 Units
=======

The core consists of the units listed below. Instance names are below ``u_core``. Cells are counted
without the buffers that ABC inserts (``REMOVE_ABC_BUFFERS``). The last column holds the cell count of each
unit at the first synthesis, which was measured with ``OUTSTANDING`` at 32 and is recorded in
r01 First Synthesis and Placement, section 1. The link interface and the test and control units were
counted together there, and the total is that of ``gorse_core`` with its own glue logic.

+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Unit          | Module (instance)        | Clock          | Function                 | Planned | First     |
|               |                          |                |                          | cells   | synthesis |
+===============+==========================+================+==========================+=========+===========+
| PCI-X         | ``pcix_if``              | ``pcix_clk``   | Target and initiator,    | 5,000   | 5,304     |
| interface     | (``u_pcix_if``)          |                | split response and split |         |           |
|               |                          |                | completion, parity,      |         |           |
|               |                          |                | configuration space      |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Link          | ``lnk_if``               | ``lnk_rx_clk`` | DDR capture and launch,  | 2,500   | 950, with |
| interface     | (``u_lnk_if``),          |                | framing, in-band credits |         | test and  |
|               | ``ddr_out``              |                |                          |         | control   |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Test and      | ``mbist`` (``u_mbist``), | ``core_clk``   | Memory BIST engine,      | 1,000   | in link   |
| control       | ``cfg_core``             |                | core-side configuration  |         | interface |
|               | (``u_cfg_core``)         |                | registers and counters   |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| TLP parse and | ``tlp_rx``, ``tlp_tx``,  | ``core_clk``   | Header decode and check, | 4,000   | 3,423     |
| build         | ``core_pcix_rx``,        |                | header build, credit     |         |           |
|               | ``core_pcix_tx``         |                | accounting, PCI-X header |         |           |
|               | (``u_tlp_rx``,           |                | intake and egress        |         |           |
|               | ``u_tlp_tx``,            |                |                          |         |           |
|               | ``u_pcix_rx``,           |                |                          |         |           |
|               | ``u_pcix_tx``)           |                |                          |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Sequence      | ``seq_table``            | ``core_clk``   | Sequence ID to tag and   | 6,000   | 11,695    |
| table         | (``u_seq_table``)        |                | back, read cutting, byte |         |           |
|               |                          |                | counts, one-cycle        |         |           |
|               |                          |                | lookup, drain order      |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Ordering      | ``order_queue``          | ``core_clk``   | Posted, non-posted and   | 7,000   | 6,818     |
| queues        | (``u_order_down``,       |                | completion header        |         |           |
|               | ``u_order_up``)          |                | queues, passing rules    |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Buffer        | ``buf_mgr``              | ``core_clk``   | Slot allocation,         | 5,500   | 3,705     |
| manager       | (``u_buf_mgr``), twelve  |                | crossbar, bank           |         |           |
|               | ``sram_bank``            |                | arbitration, BIST        |         |           |
|               |                          |                | collars                  |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Crossings     | ``async_fifo``,          | both sides     | Gray-pointer FIFOs,      | 1,000   | 9,449     |
|               | ``sync_cell``,           |                | synchronizers, reset     |         |           |
|               | ``rst_sync``             |                | synchronizers            |         |           |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+
| Total         |                          |                |                          | 32,000  | 41,358    |
+---------------+--------------------------+----------------+--------------------------+---------+-----------+

The specification's ceiling on the synthesized netlist is 64,000 cells. It is twice the estimate because
synthesis settings alone move the count by about half. At the first synthesis the flat netlist held 48,997
cells, and the units mapped one by one came to 41,358, about 29% over the plan. ``OUTSTANDING`` in
``gorse_pkg`` is the size lever of the plan. The sequence table costs about 335 cells an entry, so 16
entries, the lower end of the range of 16 to 32, come nearest 32,000 cells. They take about 5,400 cells
out of the table and leave it at about 6,300. Most of the remaining excess is in the crossings, where each
of the two 32-word data FIFOs to the PCI-X initiator takes about 2,500 cells. They hold a whole ADB block
because the initiator starts a transaction only when all of its data has crossed (section 7.2). With 16
entries the synthesized netlist holds 42,038 standard cells (12,812 flip-flops and 342 clock gates,
without ABC's buffers, the pads and the banks), 31% over the plan, so the target of about 32,000 cells is
not met and the function is kept whole. The part is built, verified and specified with 16 entries only,
and the `Interface Specification`_, section 5.6, gives what 16 entries fix at the pins.

Each bank is an instance ``u_bank_<name>`` of ``sram_bank`` inside ``u_buf_mgr`` and holds the macro as
``u_sram``. The SRAMs, clock gates and synchronizers are used only through their wrappers (``sram_bank``,
``clk_gate``, ``sync_cell`` and ``rst_sync``).

3 Memories
==========

3.1 Banks
---------

The twelve banks are RM_IHPSG13_1P_512x64_c2_bm_bist macros of 512 words of 64 bits (4 KB), each
784.48 x 191.34 um, with all pins on one long edge. Each macro is wrapped in ``sram_bank`` together with its
read-data capture register, the expansion of byte enables to the 64-bit mask and its BIST collar.
``A_DLY`` is tied high, as the macro's datasheet recommends. A request in cycle t returns read data from
the capture register in cycle t+2. ``A_REN`` is the inverse of ``A_WEN``, so a write never passes its data
through to ``A_DOUT``. The capture register is clock-gated. It is enabled in the cycle after a read and
holds its data until the next read.

The kit's Liberty file of the macro gives the output load limit as 6.4e-14 in a file whose capacitance unit
is the picofarad. The flow therefore reads a copy corrected to 0.064 pF.

The banks are assigned as follows.

+--------------------+--------------+------------+----------------------------------------------+------------+
| Banks              | Written from | Read to    | Contents                                     | Slots of   |
|                    |              |            |                                              | 512 bytes  |
+====================+==============+============+==============================================+============+
| ``drc0`` to        | link         | PCI-X      | Device completions for host reads            | 32         |
| ``drc3``           |              |            |                                              |            |
+--------------------+--------------+------------+----------------------------------------------+------------+
| ``hsc0`` to        | PCI-X        | link       | Host split-completion data for device reads  | 32         |
| ``hsc3``           |              |            |                                              |            |
+--------------------+--------------+------------+----------------------------------------------+------------+
| ``pwd0``, ``pwd1`` | PCI-X        | link       | Posted writes from the host to the device    | 16         |
+--------------------+--------------+------------+----------------------------------------------+------------+
| ``pwu0``, ``pwu1`` | link         | PCI-X      | Posted writes from the device to the host    | 16         |
+--------------------+--------------+------------+----------------------------------------------+------------+

3.2 Slot map
------------

A slot holds 512 bytes, which is 64 words. Entry i of the sequence table owns read slot i x 32 /
``OUTSTANDING`` of its direction's group, which is slot 2i with 16 entries, so the entries spread over all
four banks of each group and the odd read slots stay unused. The posted slots of each direction are used
as a ring. The map is the same for every group, as shown below.

+----------------------------+----------+--------------------+------------------------------------+
| Group                      | Slots    | Bank of slot s     | Words of slot s                    |
+============================+==========+====================+====================================+
| Read completions (``drc``) | 0 to 31  | ``drc`` (s div 8)  | 64 (s mod 8) to 64 (s mod 8) + 63  |
+----------------------------+----------+--------------------+------------------------------------+
| Split completions          | 0 to 31  | ``hsc`` (s div 8)  | 64 (s mod 8) to 64 (s mod 8) + 63  |
| (``hsc``)                  |          |                    |                                    |
+----------------------------+----------+--------------------+------------------------------------+
| Posted down (``pwd``)      | 0 to 15  | ``pwd`` (s div 8)  | 64 (s mod 8) to 64 (s mod 8) + 63  |
+----------------------------+----------+--------------------+------------------------------------+
| Posted up (``pwu``)        | 0 to 15  | ``pwu`` (s div 8)  | 64 (s mod 8) to 64 (s mod 8) + 63  |
+----------------------------+----------+--------------------+------------------------------------+

Data is stored by address and little endian. Byte address A of a piece sits in bits 8 (A mod 8) + 7 to
8 (A mod 8) of word (A mod 512) / 8 of its slot. A link payload DWORD holds the lowest address in bits
31:24, as in PCIe, so the bytes of every DWORD are swapped between the link and a bank.

3.3 Crossbar
------------

The crossbar in ``buf_mgr`` has two ingress ports (link side and PCI-X side) and two egress ports (to the
link side and to the PCI-X side). An egress port keeps one bank read in flight and hands each word on as
two DWORDs, which gives two DWORDs every four core cycles (235 MB/s). That is more than the PCI-X bus or a
link direction can take, and a 512-byte slot drains in 256 cycles. A bank is single-ported and has one
writer, so at most one ingress write and one egress read meet on a bank in a cycle. The write wins, and the
read is issued again in the next cycle.

The read data of a bank is captured by a register with no logic in front of it, placed against the bank's
pin edge, and egress muxing happens one cycle later. Section 10.2 gives the budget that forces this.

4 Reads cut into pieces
=======================

A host Memory Read Block or a device memory read, each of up to 4096 bytes, is cut into pieces at
512-byte-aligned addresses. Only the first and the last piece can be shorter than 512
bytes, so an unaligned read of 4096 bytes takes nine pieces. Each piece takes one sequence-table entry and
one tag on the bridge's side, and the pieces of one request are chained in address order.

Completions to the requester carry the byte count of the whole remaining request, which is the piece's own
remaining count plus the bytes of the request beyond the piece. A piece's slot drains only after the
previous piece of the same request has drained, and a completion header enters its ordering queue only when
its piece is complete and next to drain. The requester therefore sees one request completed in address
order, whatever order the pieces were answered in.

Cutting at aligned addresses keeps every piece boundary on a 64-byte read completion boundary and on a
128-byte PCI-X address disconnect boundary (ADB), where completions on both sides are allowed to end.

The pieces of a host Memory Read Block of 4096 bytes at address 0x0000_01F0 are listed below as an
example. The byte count is the one carried by the first completion of each piece.

+---------+------------------------------+------------+--------------+
| Piece   | Addresses                    | Bytes      | Byte count   |
+=========+==============================+============+==============+
| 1       | 0x01F0 to 0x01FF             | 16         | 4096         |
+---------+------------------------------+------------+--------------+
| 2       | 0x0200 to 0x03FF             | 512        | 4080         |
+---------+------------------------------+------------+--------------+
| 3       | 0x0400 to 0x05FF             | 512        | 3568         |
+---------+------------------------------+------------+--------------+
| 4       | 0x0600 to 0x07FF             | 512        | 3056         |
+---------+------------------------------+------------+--------------+
| 5       | 0x0800 to 0x09FF             | 512        | 2544         |
+---------+------------------------------+------------+--------------+
| 6       | 0x0A00 to 0x0BFF             | 512        | 2032         |
+---------+------------------------------+------------+--------------+
| 7       | 0x0C00 to 0x0DFF             | 512        | 1520         |
+---------+------------------------------+------------+--------------+
| 8       | 0x0E00 to 0x0FFF             | 512        | 1008         |
+---------+------------------------------+------------+--------------+
| 9       | 0x1000 to 0x11EF             | 496        | 496          |
+---------+------------------------------+------------+--------------+

5 Queues and passing rules
==========================

The ordering queue is one module, ``order_queue``, instantiated for each direction and named by where its
traffic goes. Each instance holds its headers in flip-flops, as listed below.

+------------------+--------------------------------------------+----------+--------------+--------------+
| Instance         | Traffic                                    | Posted   | Non-posted   | Completion   |
+==================+============================================+==========+==============+==============+
| ``u_order_down`` | Host posted writes, host read pieces,      | 16       | 8            | 8            |
|                  | completions for device reads               |          |              |              |
+------------------+--------------------------------------------+----------+--------------+--------------+
| ``u_order_up``   | Device posted writes, device read pieces,  | 16       | 8            | 8            |
|                  | split completions for host reads           |          |              |              |
+------------------+--------------------------------------------+----------+--------------+--------------+

There is one posted entry for every posted slot. The passing rules applied at each egress are those of the
`Interface Specification`_, section 7.1. A non-posted request that waits for a sequence-table entry blocks
neither posted requests nor completions. Completion arrivals are recorded in ``seq_table``, which always
has room, so a completion header never waits for a queue entry while a later piece holds one.

Each non-posted entry carries an expired flag, which is set while the core sees the requester's side in
reset (the PCI-X domain for ``u_order_down``, the link for ``u_order_up``). An expired request leaves the
queue whatever posted entries are ahead of it, and ``seq_table`` closes it without cutting a piece, so a
reset of any length ends every request queued before it. A host read keeps its downstream entry until its
last piece is cut, which can be after its error message has freed its record entry. ``pcix_if`` therefore
counts the reads that it has accepted against those that have left the class (``read_freed_gray``) and
retries a host read while eight are queued. ``core_pcix_rx`` therefore never waits for room, and it empties
``p2c_data`` faster than the PCI-X target fills it, so the data FIFO does not fill during a transaction.

``RESERVED_ENTRIES`` (2) entries of the shared table are kept for each direction so that neither direction
can take them all. A direction takes a free entry only while free > max(0, ``RESERVED_ENTRIES`` - in use
by the other direction). A piece whose predecessor in the same request has drained takes over that entry
without this test, so a request never needs a second entry to make progress.

Towards the PCI-X initiator the upstream queue feeds three crossing FIFOs, one per class (``c2p_pw``,
``c2p_rd`` and ``c2p_cpl``). Each read request and split completion carries ``pw_stamp``, the number of
posted-write headers pushed into ``c2p_pw`` before it, modulo 64. A read request, and a split completion
whose relaxed-order bit is clear, waits until every posted write with an earlier stamp has completed on the
bus. The initiator counts the posted writes it has completed, modulo 64, and a stamp has passed when
(writes done - stamp) mod 64 < 32.
Both counts restart at a core reset and at a PCI-X reset. The initiator serves the three classes in round
robin, advanced after every transaction, so a retried device read never holds back the split completions
that must pass it.

6 Sequence table
================

6.1 Entries
-----------

The sequence table holds ``OUTSTANDING`` (16) entries shared by both directions, so one direction can
hold at most 14 while two are kept for the other. Each entry owns one read slot of its direction's group
(section 3.2). At most one entry is allocated every three core cycles, in the cycle after the consumer
takes the piece, and the two directions alternate when both wait. Each entry holds the fields listed below.

+------------------------------------------+----------------------------------------------------+
| Field                                    | Contents                                           |
+==========================================+====================================================+
| PCI-X sequence ID                        | Requester ID and 5-bit tag                         |
+------------------------------------------+----------------------------------------------------+
| PCIe requester ID and tag                | Requester ID and 8-bit tag                         |
+------------------------------------------+----------------------------------------------------+
| Piece count                              | Remaining byte count of the entry's own piece      |
+------------------------------------------+----------------------------------------------------+
| Beyond count                             | Bytes of the request that lie beyond the piece     |
+------------------------------------------+----------------------------------------------------+
| Lower address                            | Lower address of the next completion               |
+------------------------------------------+----------------------------------------------------+
| Received count                           | DWORDs received, the write pointer into the slot   |
+------------------------------------------+----------------------------------------------------+
| Attributes                               | Relaxed-order and no-snoop bits                    |
+------------------------------------------+----------------------------------------------------+
| Next piece                               | Link to the next piece of the same request         |
+------------------------------------------+----------------------------------------------------+
| State                                    | ``FREE``, ``AWAIT``, ``FILLING`` or ``FULL``       |
+------------------------------------------+----------------------------------------------------+

PCIe tags issued by the bridge come from a free list of ``OUTSTANDING`` tags and return to it at the end
of the last completion of their piece, while the entry lives until its slot has drained. A link completion
is therefore matched by comparing all five tag bits and the generation with every entry that still
awaits completions (with 16 entries the bridge issues tags 0 to 15, so a completion with tag bit 4 set
matches nothing), and a tag can be reissued while its previous entry drains. Split completions from the host arrive
from ``pcix_if`` with their entry index already resolved, because ``pcix_if`` records which entry each of
its own PCI-X tags serves.

6.2 Lookup pipeline
-------------------

The lookup is fixed at one core cycle. It is a compare of the tag with every waiting entry, and its one-hot
result selects the bank and the slot base address. The completion path is pipelined as follows, counting
from the receive FIFO's core-side register.

+----------+----------------------------+------------------------------------------------------------+
| Cycle    | Stage                      | Work                                                       |
+==========+============================+============================================================+
| 1        | Receive register           | Header DWORD from the core side of the ``lnk_rx`` FIFO     |
+----------+----------------------------+------------------------------------------------------------+
| 2        | Decode                     | Header decode and check in ``tlp_rx``                      |
+----------+----------------------------+------------------------------------------------------------+
| 3        | Lookup                     | Tag compare against every waiting entry, one-hot result    |
+----------+----------------------------+------------------------------------------------------------+
| 4        | Address                    | Slot base plus the count already received                  |
+----------+----------------------------+------------------------------------------------------------+
| 5        | Spine register             | Register stage across the spine of Row M to the bank       |
+----------+----------------------------+------------------------------------------------------------+

The bank write address is therefore set in cycle 5, within the limit of six cycles given in section 10.3.
Every bank has a single writer (``drc`` and ``pwu`` banks from the link, ``hsc`` and ``pwd`` banks from
PCI-X), and a write always wins over an egress read, so the completion path never stalls.

An entry is ``FREE`` until the request side writes it, and ``AWAIT`` while the lookup matches it. When the
header of its last completion advances out of the address stage, the entry becomes ``FILLING``. It leaves
the lookup in that cycle, while its data words are still in the pipeline, and its tag returns to the free
list at the end of that completion packet. The piece is complete (``FULL``) when its last data word is
written to the bank. The address stage marks that word, and the bank write sets the state. Only then can
the completion header be queued and, once the entry is head of its request, the slot drain. After the last
word of the slot has been read the entry is ``FREE`` again.

The address stage writes the received count, releases the tag and sets ``FILLING`` only in a cycle in which
it advances. The received count needs no bypass, because two headers reach the address stage at least two
cycles apart, each being followed by at least one data word. An entry allocated in the cycle in which its
predecessor in the same request finishes draining becomes head at once, and no link is written. These
rules are the fixes of the pipeline model, listed in `Protocol Models`_, section 3.2.

7 Clocks and resets
===================

7.1 Clocks
----------

The clocks are listed below. These names are used in every SDC and in the specification's limits.

+----------------+--------------------------------------+----------------------+----------------------------+
| Clock          | Source                               | Period               | Domain                     |
+================+======================================+======================+============================+
| ``core_clk``   | Pad, east end                        | 8.51 ns (117.5 MHz)  | Every core unit except     |
|                |                                      |                      | ``pcix_if`` and            |
|                |                                      |                      | ``lnk_if``, and the SRAMs  |
+----------------+--------------------------------------+----------------------+----------------------------+
| ``pcix_clk``   | Pad, east end                        | 20 ns                | ``pcix_if``                |
+----------------+--------------------------------------+----------------------+----------------------------+
| ``lnk_rx_clk`` | Pad, north edge, forwarded by the    | 20 ns, both edges    | ``lnk_if``, receive and    |
|                | companion                            |                      | transmit                   |
+----------------+--------------------------------------+----------------------+----------------------------+
| ``lnk_tx_clk`` | Generated on its output pad from     | 20 ns                | Forwarded transmit clock   |
|                | ``lnk_rx_clk`` by ``ddr_out``, like  |                      |                            |
|                | the data                             |                      |                            |
+----------------+--------------------------------------+----------------------+----------------------------+

The three source clocks are asynchronous to one another. The library has no falling-edge flip-flop, so the
link's falling-edge registers are rising-edge cells on an inverted ``lnk_rx_clk``.

7.2 Crossings
-------------

Every crossing goes through an ``async_fifo`` with Gray-coded pointers, or through ``sync_cell`` in the
receiving domain for single bits. The FIFOs are listed below with their payload types from ``gorse_pkg``.

+--------------+------------------------------+--------------------------+----------+
| FIFO         | From, to                     | Type                     | Depth    |
+==============+==============================+==========================+==========+
| ``p2c_hdr``  | ``pcix_if`` to core          | ``p2c_hdr_t``            | 4        |
+--------------+------------------------------+--------------------------+----------+
| ``p2c_data`` | ``pcix_if`` to core          | ``p2c_data_t``           | 16       |
+--------------+------------------------------+--------------------------+----------+
| ``c2p_pw``   | core to ``pcix_if``          | ``c2p_pw_t``             | 4        |
+--------------+------------------------------+--------------------------+----------+
| ``c2p_pwd``  | core to ``pcix_if``          | 32-bit data              | 32       |
+--------------+------------------------------+--------------------------+----------+
| ``c2p_rd``   | core to ``pcix_if``          | ``c2p_rd_t``             | 4        |
+--------------+------------------------------+--------------------------+----------+
| ``c2p_cpl``  | core to ``pcix_if``          | ``c2p_cpl_t``            | 4        |
+--------------+------------------------------+--------------------------+----------+
| ``c2p_cpld`` | core to ``pcix_if``          | 32-bit data              | 32       |
+--------------+------------------------------+--------------------------+----------+
| ``lnk_rx``   | ``lnk_if`` to core           | ``lnk_word_t``           | 8        |
+--------------+------------------------------+--------------------------+----------+
| ``lnk_tx``   | core to ``lnk_if``           | ``lnk_word_t``           | 8        |
+--------------+------------------------------+--------------------------+----------+

``p2c_hdr`` is pushed at the start of a host transaction (for a Memory Write, at its single data phase),
and the data words follow in ``p2c_data`` with the last one flagged. The bus cannot wait once data moves,
so the core must drain ``p2c_data`` at a rate of at least one word every two core cycles while it holds
words. A word arrives at most every 20 ns, which is 2.35 core cycles. The PCI-X initiator starts a
transaction with data only when all of its data is in ``c2p_pwd`` or ``c2p_cpld``, for the same reason.

The quasi-static crossings are listed below. Each bit passes through its own ``sync_cell``, and the
counters cross Gray-coded.

+----------------------+--------------------------------------------------------------------------+
| Direction            | Signals                                                                  |
+======================+==========================================================================+
| ``pcix_if`` to core  | ``link_disable``, ``bme``, ``bist_req``, ``gen_gray[2:0]``               |
+----------------------+--------------------------------------------------------------------------+
| Core to ``pcix_if``  | ``core_up``, ``link_up``, ``bist_busy``, ``bist_done``, ``bist_pass``,   |
|                      | ``bist_refused``, ``bist_fail[11:0]``, ``intx``,                         |
|                      | ``pwd_freed_gray[4:0]``, ``read_freed_gray[3:0]``,                       |
|                      | ``disc_host_gray[15:0]``, ``disc_dev_gray[15:0]``, ``err_gray[15:0]``    |
+----------------------+--------------------------------------------------------------------------+

``bist_req`` is a level, and the core evaluates a request at each of its rising edges. ``pcix_if`` clears
it when the core goes down or ``bist_busy`` is seen, and when ``bist_refused`` is seen after a holdoff of
seven PCI-X clocks. The holdoff is needed because ``bist_refused`` of the previous request stays set until
the core has seen the new one. ``bist_pass`` and ``bist_fail`` change only in a cycle in which
``bist_done`` changes, and are stable while it is set. ``core_up`` shows the core reset only, BIST shows in
``bist_busy``, and core ready in ``BRIDGE_STATUS`` is ``core_up`` and not ``bist_busy``. ``pcix_config``
shows ``core_up``, ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_refused`` and ``bist_fail`` from a
copy that takes them once all of them have held one value at three consecutive ``pcix_clk`` edges, because
bits that the core changes in one cycle can pass their synchronizers one edge apart. The core follows
``gen_gray`` while the link is down and holds its generation while the link is up. Every word of the
``lnk_rx`` FIFO carries the kind and flags of its packet.

7.3 Resets
----------

Each domain has one ``rst_sync``, which asserts the domain's reset asynchronously and releases it after two
rising edges of the domain's clock. Under ``test_mode`` the synchronizer is bypassed and the reset comes
straight from its pad. The sources are listed below.

+------------+--------------------------------------------------+------------------------------------+
| Domain     | Reset input of its ``rst_sync``                  | Copies kept in the core domain     |
+============+==================================================+====================================+
| Core       | ``rst_n``                                        |                                    |
+------------+--------------------------------------------------+------------------------------------+
| PCI-X      | ``pcix_rst_n``                                   | ``pcix_down``                      |
+------------+--------------------------------------------------+------------------------------------+
| Link       | ``rst_n`` and ``lnk_rst_n`` and (not             | ``link_down``                      |
|            | ``LINK_DISABLE`` or ``test_mode``)               |                                    |
+------------+--------------------------------------------------+------------------------------------+

A core reset and the link-disable bit therefore hold ``lnk_if`` in reset, and the link restarts from its
initial credit exchange afterwards. ``test_mode`` masks the link-disable bit, which comes from a scan flop,
so that no scan flop drives a reset in test mode. The core applies the outcome of a PCI-X or link reset
from its own synchronized copies. The outcome of each reset alone is given in the
`Interface Specification`_, section 8.

Every ``async_fifo`` is cleared from both sides when either of its domains is in reset. Each side is reset
asynchronously by its own domain and cleared synchronously by a two-stage synchronized copy of the other
side's reset. The pointers cross in three stages, so a side is cleared before it can see the other side's
cleared pointer. Neither side moves a word until both sides are out of reset. A reset thus never changes
FIFO state asynchronously in the domain that keeps running.

Every reset pin must be asserted for at least four cycles of the slowest clock, which is 80 ns with the
50 MHz clocks. The other side of each FIFO sees a reset only through a two-stage synchronizer in its own
clock, and a shorter pulse could end before that copy is taken. All clocks must run while a reset is
asserted and released, because the clearing and the release are synchronous.

7.4 Clock trees
---------------

The core clock enters from its pad at the east end, level with the north edge of Row M, and reaches about
10,100 register clock pins, 248 clock gates and the twelve banks, spread over a core 3,758 um long and
1,380 um high. The tree is built in three parts, each placed by the flow's own script from the floorplan.

+--------------------+-------------------------------------------------------------------------------+
| Part               | Structure                                                                     |
+====================+===============================================================================+
| Feed               | ``sg13g2_buf_16`` repeaters every 400 um from the pad along the north edge of |
|                    | Row M to the spine, and one driver in the spine at the core's centre          |
+--------------------+-------------------------------------------------------------------------------+
| H-tree             | From the centre to the middle of each channel, then branches at a quarter, an |
|                    | eighth and a sixteenth of the core's width, to eight taps per channel, each   |
|                    | at the centre of a section 470 um long. Every level is a ``sg13g2_buf_16``,   |
|                    | and the first branch is repeated half way, so no segment exceeds 470 um.      |
+--------------------+-------------------------------------------------------------------------------+
| Local trees        | Under each tap, the ungated registers of its section hang on a root of three  |
|                    | buffers, and the clock gates on drivers of eight gates each. The tree builder |
|                    | makes only the trees below these roots and below each gate, with leaves of at |
|                    | most eight sinks within 60 um. Each gate then gets a ``sg13g2_buf_8`` of its  |
|                    | own, and any net over eight loads a level of buffers, one for each group of   |
|                    | loads split in halves along the longer side.                                  |
+--------------------+-------------------------------------------------------------------------------+

Before the trunk is built, each clock gate is moved to the centre of its registers. A gate with
registers on both sides of Row M's centre line is first split by side, whatever their number, since the
banks of Row M lie between them (run r24's latest clock pins, 191 ps at typical, were such a gate's
leaves). A gate whose registers span more than 500 um is then split: its registers are halved along the longer side until each group
spans at most 500 um or a half would hold fewer than four, and each group beyond the first gets a copy of
the gate on the same clock, enable and test enable (184 copies of 342 gates in run r23). A gate placed
where its enable logic pulled it stood up to 500 um from its registers and gave the latest clock pins, and
one gate's registers on both sides of Row M gave every clock pin over the slew limit (run r19). Every gate,
also one that drives a single register, gets its own output buffer.

A register joins the tap of its section, and one in Row M's spine joins the nearer channel. The second
and third buffers of each register root stand for the gate driver and the clock gate, so that gated and
ungated registers sit at about one depth below the tap. Every driver of the tree is held (dont_touch) once
the tree stage ends, so that later repair leaves it as built.

Each bank's two clock pins are driven by a ``sg13g2_buf_8`` at its pin edge, fed straight from the tap of
the section in front of it. The banks are therefore clocked ahead of the core registers by the local
trees' delay. The read path of section 10.2 takes this offset as margin, and the bank input paths, which
have about 5 ns to spare, give it up.

The design figures at the slow corner are derived below from the stage delays of the placed tree, with
the placement's wire estimate. The routed figures are those of the run records.

+------------------------------------------------+----------------+
| Stage                                          | ns             |
+================================================+================+
| Pad (``sg13g2_IOPadIn``, rising edge)          | 0.17           |
+------------------------------------------------+----------------+
| Feed, four repeaters of 0.18                   | 0.72           |
+------------------------------------------------+----------------+
| Centre and five H-tree levels of 0.20          | 1.20           |
+------------------------------------------------+----------------+
| Tap reached                                    | 2.09           |
+------------------------------------------------+----------------+
| Ungated: register root 0.37, local tree 0.6    | 3.06           |
+------------------------------------------------+----------------+
| Gated: gate driver 0.16, gate 0.35, gate's     | 3.32           |
| buffer 0.12, tree 0.6                          |                |
+------------------------------------------------+----------------+
| Bank pin: bank driver 0.15                     | 2.24           |
+------------------------------------------------+----------------+

The tree's design figures follow from this table.

+------------------------------------------------+--------------------------------------------------+
| Figure                                         | Value                                            |
+================================================+==================================================+
| Insertion delay at the slow corner             | at most 3.6 ns                                   |
+------------------------------------------------+--------------------------------------------------+
| Skew between register clock pins, banks left   | at most 0.5 ns at every corner                   |
| out                                            |                                                  |
+------------------------------------------------+--------------------------------------------------+
| Bank offset: earliest register less latest     | 0 to 1.5 ns                                      |
| bank pin                                       |                                                  |
+------------------------------------------------+--------------------------------------------------+
| Clock pin slew at the typical corner           | at most 150 ps                                   |
+------------------------------------------------+--------------------------------------------------+
| Registers of one port group                    | within 0.6 ns of one another                     |
+------------------------------------------------+--------------------------------------------------+

The common path of two registers in one channel ends at the latest at that channel's driver, and of two
registers in different channels, such as the two ends of a spine register stage, at the centre driver
(1.09 ns from the pad). The 5% derate then acts on up to about 4 ns of tree, which costs up to 0.25 ns of
setup at the slow corner. A clock gate's clock pin is 0.7 to 1.0 ns ahead of the registers that launch its
enable, which the enable paths give up from their period.

``pcix_clk`` reaches about 2,200 pins of ``pcix_if`` along the south channel through a tree that the tree
builder makes from the pad.

The link's receive registers are placed at their pads, just inside Row N's banks, and clocked from the
``lnk_rx_clk`` pad through one common ``sg13g2_dlygate4sd3_1``, then by two ``sg13g2_buf_8`` for the
rising edge and two ``sg13g2_inv_8`` for the falling edge (the 4x cells of run r24 gave their registers
152 to 156 ps of clock slew at typical). Sign-off holds the registers of a port path
within 0.6 ns of the mean clock arrival over their domain. In run r23, without the common cell, they were
clocked 1.69 to 2.05 ns after the pad at the slow corner against a domain mean of 2.591 ns, which the
domain's delay cell, root buffers and local trees set; the common cell adds about 0.6 ns at the slow
corner and 0.3 ns at the fast corner, and the 2.5 ns hold budget of the receive pads leaves room for the
later capture. The receive pad passes a falling edge about 1.1 ns later than a rising one at the slow corner and
0.9 ns later at the fast corner, so the rising edge's buffers follow two ``sg13g2_dlygate4sd3_1`` cells.
These give about 1.1 ns at the slow corner and 0.5 ns at the fast corner, so they centre the two edges'
registers within the 0.6 ns of a port group rather than cancel the pad's difference. The data pads have
the same difference, which narrows the receive window at the registers from 5 ns to about 3 ns. The rest of the link domain is
driven from the centre of its registers by edge. The falling-edge loads, inverters that the flow copies next
to their registers, hang on one ``sg13g2_buf_16``. The rising-edge loads follow one
``sg13g2_dlygate4sd3_1`` and a ``sg13g2_buf_16``; below that, as under a core tap, the ungated registers in
groups no wider than 500 um each hang on a root of three buffers at their centre, and the gates on drivers
of eight. In run r19 one tree for both edges clocked the falling-edge registers, behind inverters at its
leaves, 1.4 ns after the earliest rising-edge ones.

The trunk and the tree builder leave both domains' register arrivals spread by their tails: in run
r27 at the slow corner, ``core_clk`` from 2.568 ns (collar registers of the western banks, on their taps'
register roots) to 3.103 ns (the 72 registers under ``u_tlp_tx``'s header gate), and ``lnk_rx_clk`` from
2.468 to 3.018 ns (the receive FIFO's storage gates). The skew stage of the flow (``flow/skew.tcl``) trims
these tails on the routed and sized database, one subtree at a time, measuring each register's arrival as
the own clock check does. A late subtree first gets a ``sg13g2_buf_16`` at the top of the part that
serves only late registers where a smaller buffer stands, most often a gate driver (0.18 ns at the slow
corner for the receive FIFO's storage gates in run r28's layout); failing that, it loses a series clock
buffer, one that its driving buffer feeds alone, such as the tree builder's root buffer behind a gate's
own output buffer (0.07 ns once routed for the header gate in run r28). An early subtree gets a smaller
buffer at the top of the part that serves only it. Each of up to 24 rounds tries the latest
register's subtree and then the earliest's, since a late tail of small gated subtrees gives a few
picoseconds an edit where a few early registers under one root can give a tenth of a nanosecond. Only
subtrees whose loads are all counted registers of the domain change: the banks, the port groups, and the
registers that launch into an output pad's cell (the link's transmit registers and their ``ddr_out``
muxes) keep their designed offsets. The stage aims at 0.40 ns, 0.1 ns inside the figure above, since a
joined net keeps the driving buffer's old parasitics until it is routed and extracted again, and a
domain that it leaves over 0.40 ns stops the flow before the database is written. In run r29
it brought ``core_clk`` to 0.469 ns and ``lnk_rx_clk`` to 0.382 ns at the slow corner on sign-off's
extraction, but registers that it clocked earlier took the core's worst setup path to +0.233 ns, inside
the sizing stage's margin for fill (section 8.5). The stage therefore keeps an edit only if the worst
setup slack of the captured clocks stays at 0.35 ns or above, or, where it already stood below, gets no
worse. A bypass is first made by moving the loads, and undone if the rule refuses it. In run r30 the rule
refused both edits at the header gate, and the stage closed ``core_clk`` from the early side (smaller
buffers on the western collars' register roots and three gate drivers) to 0.431 ns, with the worst setup
path at +0.360 ns.

The ten ``ddr_out`` muxes of the transmit pads, ``lnk_tx_clk`` among them, are placed at their pads. The
link clock reaches their selects from the receive clock pad through one buffer to the centre of the
transmit pads and two leaf buffers that drive five selects each. Each mux drives its pad through a
``sg13g2_buf_16`` beside it, so that the pad sees a sharp edge, whose rise and fall it passes about 0.2 ns
apart at the slow corner against 0.5 ns behind a ``sg13g2_mux2_2`` and a long wire. Every transmit pad is
the same ``sg13g2_IOPadOut30mA``. The forwarded clock and the data share the receive pad and the two buffers
ahead of the leaves. Sign-off gives a clock that is data no credit for a shared buffer, so the 5% derate
acts on the whole of both paths, and the output pad's rise and fall into 10 pF differ by about 0.3 ns at
the slow corner. Only three of the link pads face Row N's centre gap, so most muxes stand just below
Row N, and their wires to the pads differ by up to about 300 um. The pad rises about 0.67 ns slower than it falls
into 10 pF at the slow corner, so with matched paths the data sat at the late end of the window (setup
-0.084 ns, hold +0.634 ns at slow in run r30). The skew stage therefore puts one ``sg13g2_dlygate4sd1_1``
ahead of the clock's pad driver, which moves the forwarded clock later at every corner. In run r31 the
window reads setup +0.155 ns and hold +0.382 ns at slow, and +0.259 and +0.704 ns at fast. The cell drives
only the pad driver's input, since driving the wire to the pad itself it delayed the clock about 1.4 ns.

8 Floorplan
===========

8.1 Core and die
----------------

The core outline follows from a starting utilization of 52% over the standard cells and the twelve SRAMs
together, and was fixed at the RTL freeze from the frozen netlist. The derivation is tabulated below for
the planned cell count and for the frozen netlist.

+--------------------------------+----------------------------------+----------------------------------+
| Item                           | Planned                          | RTL freeze                       |
+================================+==================================+==================================+
| Standard cells                 | about 32,000, 0.85 mm2           | 889,992 um2 at placement         |
+--------------------------------+----------------------------------+----------------------------------+
| SRAMs, 12 x 784.48 x 191.34 um | 1.80 mm2                         | 1,801,229 um2                    |
+--------------------------------+----------------------------------+----------------------------------+
| Cells and SRAMs together       | 2.65 mm2                         | 2,691,221 um2                    |
+--------------------------------+----------------------------------+----------------------------------+
| Core area at 52%               | 5.10 mm2                         | 5,175,425 um2                    |
+--------------------------------+----------------------------------+----------------------------------+
| Core outline                   | 3,500 x 1,450 um (5.08 mm2,      | 3,757.92 x 1,379.70 um           |
|                                | 52.2%)                           | (5,184,802 um2, 51.9%)           |
+--------------------------------+----------------------------------+----------------------------------+
| IO ring on each side           | about 355 um                     | 355.2 um at the ends, 355.3 um   |
|                                |                                  | on the long edges                |
+--------------------------------+----------------------------------+----------------------------------+
| Die outline                    | 4,210 x 2,160 um (9.09 mm2,      | 4,468.32 x 2,090.34 um           |
|                                | aspect 1.95)                     | (9,340,308 um2, aspect 2.14)     |
+--------------------------------+----------------------------------+----------------------------------+

The IO ring adds the 70 um bond pad, the 180 um pad cell, and about 105 um for the seal ring with its
offset and for the core supply ring. The length is set by Row M, whose four banks, the spine and the gaps
need 3,758 um, and the height then follows from the utilization. The specification holds the die at most
at 9,341,000 um2.

8.2 Pad ring
------------

The pad ring has 35 pads on each long edge and 15 on each end. Every pad cell is 80 um wide and 180 um deep,
and the corner cells are 180 x 180 um. A long edge therefore holds 2,800 um of pad cells and an end
1,200 um, which is less than the core edges of 3,500 um and 1,450 um that the pad rows face. The ring is set
by the core and not by the pads, and filler cells spread the pads at a pitch of about 100 um on the long
edges and about 97 um at the ends.

The pads are assigned to the edges as follows. The full list with pad instances is the `Pad List`_.

+----------+--------------------------------------------------------+--------------+------------+---------+
| Edge     | Signal pads                                            | Core supply  | IO supply  | Total   |
+==========+========================================================+==============+============+=========+
| South    | ``pcix_ad[31:0]`` (32)                                 | none         | 3          | 35      |
+----------+--------------------------------------------------------+--------------+------------+---------+
| North    | ``lnk_rx_clk``, ``lnk_rx_data[7:0]``,                  | VDD 2, VSS 2 | 11         | 35      |
|          | ``lnk_rx_frame``, ``lnk_tx_clk``,                      |              |            |         |
|          | ``lnk_tx_data[7:0]``, ``lnk_tx_frame`` (20), grouped   |              |            |         |
|          | at the centre                                          |              |            |         |
+----------+--------------------------------------------------------+--------------+------------+---------+
| West     | ``pcix_cbe_n[3:0]``, ``pcix_par``, ``pcix_frame_n``,   | none         | 2          | 15      |
|          | ``pcix_irdy_n``, ``pcix_trdy_n``, ``pcix_stop_n``,     |              |            |         |
|          | ``pcix_devsel_n``, ``pcix_idsel``, ``pcix_perr_n``,    |              |            |         |
|          | ``pcix_serr_n`` (13)                                   |              |            |         |
+----------+--------------------------------------------------------+--------------+------------+---------+
| East     | ``core_clk``, ``pcix_clk``, ``rst_n``, ``pcix_rst_n``, | VDD 2, VSS 2 | 2          | 15      |
|          | ``lnk_rst_n``, ``test_mode``, ``pcix_req_n``,          |              |            |         |
|          | ``pcix_gnt_n``, ``pcix_inta_n`` (9)                    |              |            |         |
+----------+--------------------------------------------------------+--------------+------------+---------+
| All      | 74                                                     | 8            | 18         | 100     |
+----------+--------------------------------------------------------+--------------+------------+---------+

The pad cells are instantiated in the RTL of ``gorse_pxb``, and the supply pads are kept in the netlist.

8.3 Bank rows and channels
--------------------------

The banks stand in three rows of four, with every pin edge facing a channel. Three rows take
3 x 191.34 = 574 um of the planned 1,450 um core height. The remaining 876 um give two channels of about
420 um and about 18 um of clearance at the north and south core edges. At the first placement Rows S and N
sit on the core edges of the 1,515.78 um core, which leaves 470.9 um for each channel. The regions are
listed from south to north.

+--------------+-------------+-------------+--------------------------------------------------------------+
| Region       | Planned     | First       | Contents                                                     |
|              | height      | placement   |                                                              |
+==============+=============+=============+==============================================================+
| Row S        | 191 um      | 191.34 um   | ``drc0`` to ``drc3``, pins facing north                      |
+--------------+-------------+-------------+--------------------------------------------------------------+
| Channel 1    | about 420   | 470.9 um    | ``pcix_if``, PCI-X ingress and egress, ``u_order_down``,     |
|              | um          |             | capture registers of Row S and of the south-facing banks of  |
|              |             |             | Row M                                                        |
+--------------+-------------+-------------+--------------------------------------------------------------+
| Row M        | 191 um      | 191.34 um   | ``pwu0`` and ``pwu1`` at the west end facing south, ``pwd0`` |
|              |             |             | and ``pwd1`` at the east end facing north, and a spine of    |
|              |             |             | about 300 um between them. The banks stand 40 um from both   |
|              |             |             | core edges                                                   |
+--------------+-------------+-------------+--------------------------------------------------------------+
| Channel 2    | about 420   | 470.9 um    | ``lnk_if`` under the link pads, ``tlp_rx``, ``tlp_tx``,      |
|              | um          |             | ``seq_table``, ``u_order_up``, capture registers of Row N    |
|              |             |             | and of the north-facing banks of Row M                       |
+--------------+-------------+-------------+--------------------------------------------------------------+
| Row N        | 191 um      | 191.34 um   | ``hsc0`` to ``hsc3``, pins facing south, with a wider gap at |
|              |             |             | the centre below the link pads                               |
+--------------+-------------+-------------+--------------------------------------------------------------+

Four banks take 3,138 um of the core length. Row M sets that length. Its banks stand 40 um from both core
edges, so that wires between the channels can also pass at the ends, and 20 um apart within each pair, and
the spine takes 300 um. This gives 3,557.92 um, rounded up to 3,558.24 um on the track grid. In Rows S and
N the remaining 420 um form the gaps through which pad signals reach the channels, the widest one
(240.3 um) at the centre of Row N. The two channels hold 3.35 mm2, so the 1.00 mm2 of cells of the first
synthesis starts at about 30% density. This leaves room for the 64-bit egress buses that run along the
channels and for the repeaters of 3.5 mm wires.

Each channel reads the banks that face it, so every egress path stays in one channel and runs along the
length of the die. Write data crosses between the channels only through the spine, where a register stage
is placed. Placement keeps logic out of the gaps between banks, except the pad registers, and soft
blockages keep the channel mouths free.

8.4 Spare cells and decaps
--------------------------

Spare groups of gates and scan flops, with their inputs tied, sit on a grid that puts one within 150 um of
every instance. Every row gap wide enough for a decap cell gets one. The ECO places the decaps with only the
fill cells narrower than a decap beside them, because the placer otherwise takes a fill cell as often as a
decap of the same width.

8.5 Fill and its load
---------------------

Metal fill is added to the database before the final extraction (``density_fill`` with the kit's rules),
and the GDS stage adds the front-end fill and the metal fill of the pad ring and of the gaps that the
database's fill leaves. The sign-off extraction does not see fill. On run r15's final database it wrote the
same SPEF with and without the database's 284,205 fill shapes. Timing and IR drop are therefore closed on an
extraction without fill, and the load of the fill is held as a margin.

The margin was measured on run r17's final database by extracting it twice with the kit's rules, once as
built and once with every fill shape of the database joined to a grounded net. Grounded fill is the upper
bound, since the real fill floats. The table gives the results, timed with the func constraints on the
unscaled extraction.

+------------------------------------------+----------------+----------------+
| Figure                                   | Without fill   | Grounded fill  |
+==========================================+================+================+
| Total net capacitance                    | 1036.8 pF      | 1073.0 pF      |
+------------------------------------------+----------------+----------------+
| Worst ``core_clk`` setup, slow           | +0.410 ns      | +0.123 ns      |
+------------------------------------------+----------------+----------------+
| Worst FIFO word path to ``pcix_if``,     | -0.241 ns      | -0.345 ns      |
| slow                                     |                |                |
+------------------------------------------+----------------+----------------+
| Worst ``core_clk`` hold, fast            | +0.130 ns      | +0.129 ns      |
+------------------------------------------+----------------+----------------+

Fill costs at most about 0.3 ns of setup at the slow corner and no hold. The bound was measured on the
nominal extraction; at the slow corner's capacitance scale of 1.12 it is about 0.32 ns. The sizing stage
(section 10.1) sizes setup to a margin of 0.35 ns on the extraction without fill, which covers it where
sizing reaches the margin; the ECO's margin of 0.25 ns alone did not. The FIFO word paths lost 0.104 ns to
grounded fill (about 0.12 ns at the slow corner's scale). Run r19's worst one kept +0.093 ns, which left
the fill's load open on that path; in run r24 the worst setup path of the core keeps +0.365 ns. The database's fill leaves the pad ring and the GDS stage's gap fill
out of this measurement.

9 Power grid
============

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the grid. The grid has Metal1 rails,
TopMetal1 stripes running north to south and TopMetal2 stripes running east to west, with a core ring on
both top metals. The banks block Metal1 to Metal4. Over each bank, Metal5 stripes cross its Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join TopMetal1, and signals do not cross the banks on
Metal5. The array supply is joined to core VDD.

Core supply enters only through the two VDD and two VSS pads on the north edge and the two of each at the
east end. The south and west of the core are fed across the short dimension and along the length, and the
farthest cells sit about 1,520 um from the north pads and 3,560 um from the east pads.

The IR-drop budget is derived below. The design is flat, so the whole budget belongs to this level.

+--------------------------------------------------+----------------------------------------------+
| Item                                             | Value                                        |
+==================================================+==============================================+
| Limit of the specification                       | 2% per rail at 1.25 times the workload's     |
|                                                  | power                                        |
+--------------------------------------------------+----------------------------------------------+
| Static drop is linear in current                 | 2% / 1.25 = 1.6%                             |
+--------------------------------------------------+----------------------------------------------+
| Limit checked at the workload's own power        | 1.6% per rail (19 mV at 1.20 V)              |
+--------------------------------------------------+----------------------------------------------+
| Workload power                                   | from the activity of the workload run        |
|                                                  | (pending)                                    |
+--------------------------------------------------+----------------------------------------------+
| Supply current density                           | under 70% of the technology LEF's limits     |
+--------------------------------------------------+----------------------------------------------+

10 Timing budgets
=================

10.1 Corners
------------

The corners of the specification are listed below. Setup and hold are signed off at the slow and the fast
corner, with 5% derate early and late. Uncertainty is 0.25 ns for setup on ``core_clk``, 0.6 ns for setup
on the 50 MHz clocks and 50 ps for hold.

+----------------------+------------+------------+
| Corner               | Role       | RC         |
+======================+============+============+
| slow_1p08V_125C      | slow       | max        |
+----------------------+------------+------------+
| fast_1p32V_m40C      | fast       | min        |
+----------------------+------------+------------+
| typ_1p20V_25C        | typical    | nominal    |
+----------------------+------------+------------+

The kit gives the banks a fast model at -55 C only (fast_1p32V_m55C), which is read at the fast corner
with the cells' -40 C model. Bank figures at the fast corner are therefore estimates.

Max and min RC are the nominal extraction with its capacitance scaled by 1.12 and by 0.88, as the sign-off
SPEF of each corner states in its capacitance unit. The flow's ECO and sizing stages read their own
extraction at the same scales. Up to run r17 the flow timed both corners on the nominal extraction, which
read the worst FIFO word path at -0.241 ns where sign-off read -0.783 ns; with the scale the sizing stage's
view of run r17's layout gave -0.783 ns and a hold slack of +0.015 ns, sign-off's figures.

The routed database is repaired in two stages. The ECO repairs slew, capacitance, setup (0.25 ns margin)
and hold (0.15 ns margin); the nets that it makes have no extracted parasitics. The sizing stage then
extracts the routed database again and only changes cell sizes, so that every net keeps its extracted
parasitics while it works. It runs twice, because the nets of a resized cell are routed again and can
come back longer (20% on two nets of one path of run r17, which lost 0.36 ns). Setup is sized to a
margin of 0.35 ns, which covers the fill's load (section 8.5), and each bank input pin to 80% of the
bank's 0.5952 ns slew limit, a buffer or inverter driver by taking the 8x cell and any other driver by a
``sg13g2_buf_8`` beside it. Where no larger cell is left on a path, the margin is not reached: in run r19
the FIFO word path to ``u_pcix_if.ad_out[24]`` ended at +0.093 ns, less than the fill's bound on such
paths, and in run r24 the worst, to ``u_pcix_if.ad_out[10]``, at +0.365 ns.

10.2 SRAM read path
-------------------

The macro's clock-to-output time decides the core pipeline. Its budget at the slow corner is derived
below.

+----------------------------------------------------+----------------+
| Item                                               | ns             |
+====================================================+================+
| Period of ``core_clk``                             | 8.51           |
+----------------------------------------------------+----------------+
| Setup uncertainty                                  | -0.25          |
+----------------------------------------------------+----------------+
| Clock to output, 6.42 ns with 5% late derate       | -6.74          |
+----------------------------------------------------+----------------+
| Setup of the capture flop (``sg13g2_sdfrbpq_1``)   | -0.30          |
+----------------------------------------------------+----------------+
| Left for the wire from pin to capture flop         | 1.22           |
+----------------------------------------------------+----------------+

About 1.2 ns remains for the wire and for the derate of the clock tree, so the read data is captured by a
register with no logic in front of it, placed against the bank's pin edge. Egress muxing happens one cycle
later.

10.3 Completion header
----------------------

A completion header must set its bank write address within 6 core cycles of the receive FIFO's core-side
register. The pipeline of section 6.2 uses four cycles after that register (decode, lookup, address and the
spine register). Two cycles remain for a bypass or for a register stage that layout may need.

10.4 Ports
----------

The port budgets of the specification and what they leave inside the part are derived below. Pad delays are
those of the IO library at 10 pF. Every board output drives 10 pF. Input edges at the pads are given by
``set_input_transition`` (3.0 ns on the PCI-X bus pins, the edge of a 1 V/ns bus driver over the 3.3 V
swing, and 1.0 ns on ``pcix_clk``, ``pcix_rst_n``, the link and the control pins), because a driving cell
into the 10 pF bus load would give an edge beyond every pad's characterization. The budgets are timed
against the pins with plain ``-clock`` constraints, so the pads lie inside the timed paths.

+----------------------+--------------------------------+--------------------------------------------+
| Ports                | Budget at the pins             | Left inside the part                       |
+======================+================================+============================================+
| PCI-X inputs         | Valid 9 ns after ``pcix_clk``  | 20 - 9 - 0.6 = 10.4 ns for the pad, route  |
|                      | at the pad, held 2 ns          | and setup. Hold limits the ``pcix_clk``    |
|                      |                                | insertion delay beyond its pad to about    |
|                      |                                | 1.9 ns at the fast corner                  |
+----------------------+--------------------------------+--------------------------------------------+
| PCI-X outputs        | Valid within 12 ns into 10 pF, | The output pad takes 4.2 to 4.5 ns at the  |
|                      | held 2 ns                      | slow corner, so 12 - 0.6 - 4.5 = 6.9 ns    |
|                      |                                | remain for clock insertion, clock to       |
|                      |                                | output and route. At the fast corner the   |
|                      |                                | pad takes 1.5 to 1.9 ns, so clock          |
|                      |                                | insertion and clock to output must add at  |
|                      |                                | least 0.55 ns                              |
+----------------------+--------------------------------+--------------------------------------------+
| Link receive         | Data and frame valid 2.5 ns    | Clock insertion minus data delay between   |
|                      | either side of each            | -1.6 ns (setup, with 0.6 ns uncertainty    |
|                      | ``lnk_rx_clk`` edge            | and 0.3 ns flop setup) and +2.4 ns (hold)  |
+----------------------+--------------------------------+--------------------------------------------+
| Link transmit        | Data and frame within 1.5 ns   | Clock and data leave through the same      |
|                      | of each ``lnk_tx_clk`` edge,   | ``ddr_out`` cell and pad type, and their   |
|                      | 10 pF                          | paths must match within 1.5 - 0.6 = 0.9 ns |
+----------------------+--------------------------------+--------------------------------------------+

The bidirectional pads are characterized up to 10 pF only, and the pad pin's own 0.37 pF takes the board
load past that. Their pad pins are therefore listed under ``[[timing.macro_pin]]`` in the sign-off
configuration, and the load is not reduced.

The forwarded clock leaves through the same ``ddr_out`` mux as the data, with ``lnk_rx_clk`` on the mux
select. The transmit window is therefore checked with a multicycle of 0 for setup and -1 for hold on the
paths through that select, so that data and clock are compared at the same edge. The exception is true
by construction: each output is ``out = clk ? rise_data : fall_data``, with ``rise_data`` launched on the
falling edge and ``fall_data`` on the rising edge, so an output changes only when the select (the clock)
changes, at the same edge that makes ``lnk_tx_clk``, whose own mux has constant inputs. The paths from the
launching flip-flops into the mux keep the default checks against the next edge, which hold the data
still for half a period around the select's change.

During scan shift the select is held low by ``scan_en``, so each transmit pad shows ``fall_data`` alone,
launched on the rising edge, and ``lnk_tx_clk`` stays low. A falling-edge launch would leave the pad only
20 ns into the 40 ns shift cycle, plus the pad's delay, and would not be settled at the tester's output
strobe (Integration Notes, section 6). In functional and BIST modes ``scan_en`` is low, and the select is
``lnk_rx_clk`` through one gate in every ``ddr_out``, clock included.

10.5 Crossings
--------------

Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` at 8.0 ns at most, so that every
Gray-pointer bit settles within one core period and a pointer never shows two changing bits. The FIFO clear
from the other side's synchronized reset is an ordinary synchronous path in its own domain and is timed as
one. No crossing is declared false, and every exception in the SDC carries its reason.

11 Test
=======

11.1 Modes
----------

The signed-off modes are listed below.

+------------+------------------------------------------+--------------------------------------------+
| Mode       | Held by case analysis                    | Clocks                                     |
+============+==========================================+============================================+
| ``func``   | ``test_mode`` = 0                        | All at their functional periods            |
+------------+------------------------------------------+--------------------------------------------+
| ``shift``  | ``test_mode`` = 1, ``scan_en`` = 1       | All at 40 ns (25 MHz)                      |
+------------+------------------------------------------+--------------------------------------------+
| ``bist``   | ``test_mode`` = 0, ``bist_enable`` = 1   | All at their functional periods            |
+------------+------------------------------------------+--------------------------------------------+

The implementation flow uses the functional SDC with ``test_mode`` left free and one false path from
``pcix_ad[16]`` (scan enable) to the core and link registers. The ``shift`` SDC sets ``scan_en`` on the
core-side pin of its pad and holds the resets released.

11.2 Scan
---------

Every flip-flop is a scan flop. The chains are stitched by location by the project's own script, and each
chain has one clock, as listed below. The link's registers on the inverted clock lead their chain, and no
chain ends on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind the ``clk_gate``
wrapper, with the test enable tied to ``scan_en``. Under ``test_mode`` the reset synchronizers are bypassed,
so the resets come from their pads. The pins that scan uses are given in the `Interface Specification`_,
section 2.3.

+----------+------------------+
| Chains   | Clock            |
+==========+==================+
| 0 to 5   | ``core_clk``     |
+----------+------------------+
| 6        | ``pcix_clk``     |
+----------+------------------+
| 7        | ``lnk_rx_clk``   |
+----------+------------------+

11.3 Memory BIST
----------------

Memory BIST is a March C- engine in ``mbist``, started from the ``BIST_START`` bit of configuration space.
It runs over the 512 words of all twelve banks at once with one data background, in the elements below.

+----------+------------------+--------------------------------+
| Element  | Order            | Operations                     |
+==========+==================+================================+
| 1        | up               | write 0                        |
+----------+------------------+--------------------------------+
| 2        | up               | read 0, write 1                |
+----------+------------------+--------------------------------+
| 3        | up               | read 1, write 0                |
+----------+------------------+--------------------------------+
| 4        | down             | read 0, write 1                |
+----------+------------------+--------------------------------+
| 5        | down             | read 1, write 0                |
+----------+------------------+--------------------------------+
| 6        | up               | read 0                         |
+----------+------------------+--------------------------------+

The ten operations per word take 5,120 core cycles. The engine waits ``GUARD_CYCLES`` (4) cycles after it
raises the BIST enable, drains for as many after the last operation and waits as many again after it lowers
the enable, so BIST busy lasts 5,120 + 3 x ``GUARD_CYCLES`` = 5,132 core cycles (43.7 us). The engine
broadcasts address, operation and data background to the twelve collars. Each collar expands the
background to 64 bits, compares its read data locally and keeps a sticky fail bit, so only one
fail bit per bank returns to the engine. A start while the engine is busy is ignored, and the pass bit and
fail mask are held until the next start.

The banks span about 3.7 mm of the die, so the broadcast and the fail bits cross it between registers
only. The register stages are listed below.

+------------------+---------------------------+---------------------------------------------------------+
| Stage            | Placed                    | Registers                                               |
+==================+===========================+=========================================================+
| Engine output    | at ``mbist``              | ``bist_enable``, ``bist_access``, ``bist_write``,       |
|                  |                           | ``bist_addr``, ``bist_value``, ``bist_check``,          |
|                  |                           | ``bist_clear``                                          |
+------------------+---------------------------+---------------------------------------------------------+
| Collar input     | in each collar, at its    | the same seven, as ``bist_*_q``, one copy per collar    |
|                  | bank                      |                                                         |
+------------------+---------------------------+---------------------------------------------------------+
| Collar mode      | in each collar            | ``bist_mode`` (drives ``A_BIST_EN``),                   |
|                  |                           | ``bist_mode_last``                                      |
+------------------+---------------------------+---------------------------------------------------------+
| Fail bit         | in each collar            | ``bist_fail``                                           |
+------------------+---------------------------+---------------------------------------------------------+
| Status return    | at ``mbist``              | ``bank_fail_q[11:0]``                                   |
+------------------+---------------------------+---------------------------------------------------------+

A register-to-register hop over about 2 mm of routed wire takes about 1.5 to 2 ns at the slow corner,
against the 8.51 ns period, so one stage at each end is enough. The collar input registers are equal in
all twelve collars, and synthesis merges equal registers into one unless they are kept. Run r07 showed
the cost: with one merged ``bist_mode`` register serving the whole die, core setup failed by 1.044 ns at
the slow corner from ``u_bank_pwd0.bist_mode`` to ``u_bank_hsc0.read_done``, and by 0.575 ns in BIST mode
from ``u_mbist.bist_write``. The collar input registers are therefore kept through synthesis, and every
collar has its own copy of each collar register in the netlist.

``A_BIST_EN`` follows the engine's ``bist_enable`` by two cycles and each BIST access by one, so the
engine's guard cycles leave four idle cycles between an ``A_BIST_EN`` change and the nearest BIST access.
The macro forbids any access in the cycle before and the cycle after ``A_BIST_EN`` changes, and the collar
also drops any access in those two cycles. The last compare of a run reaches ``bank_fail_q`` two cycles
before the engine takes the result, so the added stages leave the run time, the result and its timing in
configuration space unchanged. The testbench's model of the macro checks the rule at every bank and can
hold one read-data bit of a chosen bank at 1.

The link cannot refuse a TLP for which it has given credit. BIST therefore starts only while the
link-disable bit holds the link down and the buffer manager is empty, under the conditions given in the
`Interface Specification`_, section 9. While it runs, the PCI-X target retries memory transactions and
still accepts configuration cycles, so the host can read the result.

12 Throughput
=============

12.1 Link
---------

Each link direction carries 8 bits on both edges of a 50 MHz clock, 100 MB/s of bytes. A packet adds a
2-byte prefix and a 12- or 16-byte header to its payload, and is followed by at least one idle clock of two
bytes. The derivation assumes that the credit of every posted TLP returns as its own flow-control update
of 8 bytes (prefix, one DWORD and the idle clock) in the other direction, which is what the bridge does for
the TLPs it receives. In full-duplex traffic each direction therefore also carries the updates for the
other. The payload rate of 512-byte TLPs is derived below.

+------------------------------+--------------------------+------------------+----------------+
| Packet                       | Bytes on the link        | With the update  | Payload rate   |
+==============================+==========================+==================+================+
| 512 bytes, 12-byte header    | 2 + 12 + 512 + 2 = 528   | 536              | 95.5 MB/s      |
+------------------------------+--------------------------+------------------+----------------+
| 512 bytes, 16-byte header    | 2 + 16 + 512 + 2 = 532   | 540              | 94.8 MB/s      |
+------------------------------+--------------------------+------------------+----------------+

Each link direction therefore carries about 95 MB/s of payload.

12.2 PCI-X bus
--------------

The PCI-X bus carries 32 bits at 50 MHz, 200 MB/s shared by both directions. A transaction takes an address
phase, an attribute phase and a turnaround clock before its first data phase, and one idle clock after its
last. The bridge leaves one idle clock before its next transaction of another class, and at least two
before one of the same class, four between its blocks of 32 data phases, the idle clock that ends a
transaction included (`Interface Specification`_, section 3.8).
Its transactions with data end at every 128-byte ADB, while the host's Memory Write Block runs to the
bridge's 512-byte boundary. The table below assumes that targets claim in clock 3 without wait states and
that the bus is granted without further idle clocks.

+----------------------------------------------+--------------------+----------------+
| 512-byte burst                               | Clocks             | Payload rate   |
+==============================================+====================+================+
| Host Memory Write Block, one transaction     | 3 + 128 + 1 = 132  | 193.9 MB/s     |
+----------------------------------------------+--------------------+----------------+
| Bridge Memory Write Block, four of 128 bytes | 4 x (3 + 32 + 4) = | 164.1 MB/s     |
|                                              | 156                |                |
+----------------------------------------------+--------------------+----------------+
| One burst each way                           | 288                | 177.8 MB/s     |
+----------------------------------------------+--------------------+----------------+

The bus therefore carries about 178 MB/s of 512-byte bursts in both directions together, less than the two
link directions together, and it is the limit of the part.

12.3 Goal
---------

The specification's goal is a sustained full-duplex DMA rate of at least 150 MB/s of payload through the
bridge in both directions together. This leaves about 16% of the bus for read requests, split responses,
Retries and arbitration. The workload run of the testbench prints the rate as ``FIGURE dma_mbps``.

Upstream reads hold link rate only while the host round trip is short. At 95 MB/s a 512-byte piece takes
5.4 us of link time, so with E entries available to upstream reads the rate holds while the host answers
within E x 5.4 us, which is 75 us for the 14 entries that one direction can hold.
Maximum Outstanding Split Transactions in the PCI-X Command register must allow as many reads.

13 Verification
===============

The specification and a reference model come before the RTL. Two small Murphi models check the protocol
before ``order_queue`` and ``seq_table`` are written. One models the messages (host, bridge queues, a
shared sequence table and the device, with split transactions, reads cut into two pieces and credits), and
one models the sequence-table pipeline cycle by cycle. The message model's table has three entries, one
kept for each direction under the reserve rule of section 5. Three is the smallest size at which the two
pieces of one read can be outstanding together and collide. Both check ownership, data, order and
deadlock, and ``make model`` runs them outside CI. What they leave out is described in `Protocol Models`_.

The self-checking testbench is written from this specification and the `Interface Specification`_ by
someone other than the RTL's author. Its runs and the findings that each covers are listed in the
`Design Review`_. Sign-off is ``signoff run signoff/gorse_pxb.toml`` with the specification's limits.
The project's own scripts cover the scan shift simulation through every chain, the four-state reset
simulation, utilization, clock skew and insertion delay, current density, spare-cell distance and the
floorplan rules.
