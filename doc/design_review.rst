.. ============================================================================
.. design_review.rst
.. Findings of the design reviews and their coverage
.. ============================================================================

=========================
Gorse-PXB Design Review
=========================

1 Review of the plan
====================

The plan of the bridge was reviewed before design work. Each finding below was shown with a concrete failing
case, and the fix now stands in the `Specification`_ and the `Interface Specification`_. The last column
names the testbench run (``test=NAME``), protocol model (run by ``make model``) or sign-off run that covers
it.

.. _Specification: spec.rst
.. _Interface Specification: interface.rst

+------+--------------------------------+----------+-------------------------------+---------------------------------+
| No.  | Failing case                   | Severity | Fix, or reason for none       | Covered by                      |
+======+================================+==========+===============================+=================================+
| R1   | A 4 KB device read is cut into | serious  | Pieces are chained in address | ``test=transfers``,             |
|      | eight pieces and the host      |          | order, each entry keeps the   | ``model/messages.m``            |
|      | answers the third first. Every |          | bytes of its request beyond   |                                 |
|      | piece reports a byte count of  |          | its piece, completions carry  |                                 |
|      | 512 with lower address 0, so   |          | the byte count of the whole   |                                 |
|      | the device retires its tag     |          | remaining request, and a      |                                 |
|      | after 512 bytes and stores     |          | piece drains only after the   |                                 |
|      | data at the wrong offset. A    |          | previous one                  |                                 |
|      | host Memory Read Block over    |          |                               |                                 |
|      | 512 bytes fails the same way   |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R2   | Every entry of the shared      | serious  | Posted requests pass          | ``test=ordering``,              |
|      | sequence table holds a host    |          | non-posted requests and       | ``model/messages.m``            |
|      | read. A device read waits for  |          | completions, completions pass |                                 |
|      | an entry at the head of the    |          | non-posted requests, a        |                                 |
|      | upstream queue, and the        |          | request waiting for an entry  |                                 |
|      | completions that would free    |          | blocks neither, and two       |                                 |
|      | entries are queued behind it   |          | entries are kept for each     |                                 |
|      |                                |          | direction                     |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R3   | ``rst_n`` alone freed the      | serious  | ``pcix_if`` keeps its record  | ``test=reset_core``             |
|      | PCI-X tags and host sequences  |          | of bus sequences, reset only  |                                 |
|      | that were still live on the    |          | by ``pcix_rst_n``. After      |                                 |
|      | bus. A tag was reissued while  |          | ``rst_n`` it ends each owed   |                                 |
|      | the host still owed its        |          | host sequence with a split    |                                 |
|      | completion, so old data went   |          | completion error message and  |                                 |
|      | to a new request, and the host |          | holds its tags until their    |                                 |
|      | sequences were never completed |          | completions have arrived and  |                                 |
|      |                                |          | been discarded                |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R4   | The link cannot refuse a       | serious  | ``rst_n`` holds ``lnk_if`` in | ``test=bist``,                  |
|      | credited TLP. During BIST      |          | reset and the link restarts   | ``test=reset_core``, gate-level |
|      | (43.7 us) or a core reset the  |          | from its initial credit       | BIST simulation on the final    |
|      | companion can send up to 8 KB  |          | exchange. BIST starts only    | netlist (r06)                   |
|      | of posted writes that nothing  |          | while the link-disable bit    |                                 |
|      | can hold, and the credit       |          | holds the link down, and      |                                 |
|      | counts diverge after the reset |          | memory transactions are       |                                 |
|      |                                |          | retried during BIST while     |                                 |
|      |                                |          | configuration cycles are      |                                 |
|      |                                |          | accepted                      |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R5   | A reset of one domain left the | serious  | Every ``async_fifo`` is       | ``test=reset_core``,            |
|      | other half of each crossing    |          | cleared from both sides when  | ``test=reset_pcix``,            |
|      | running. ``lnk_rst_n`` in the  |          | either domain is reset, and   | ``test=reset_link``             |
|      | middle of a CplD zeroed the    |          | neither side moves a word     |                                 |
|      | write pointer of the receive   |          | until both are out of reset.  |                                 |
|      | FIFO, so the core read 14      |          | A partly moved TLP is dropped |                                 |
|      | stale words as data and then   |          | and credit accounting         |                                 |
|      | parsed payload as headers      |          | restarts with ``lnk_if``      |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R6   | ``pcix_rst_n`` kept the        | serious  | At ``pcix_rst_n`` the posted  | ``test=reset_pcix``             |
|      | device's posted writes for the |          | writes queued for the host    |                                 |
|      | host. With Bus Master Enable   |          | are discarded and counted.    |                                 |
|      | cleared by the reset they      |          | While Bus Master Enable is    |                                 |
|      | could not be sent, and the     |          | clear, device posted writes   |                                 |
|      | completion for the rebooted    |          | are dropped with their        |                                 |
|      | host's first read of the       |          | credits returned and device   |                                 |
|      | device waited behind them      |          | reads get Unsupported Request |                                 |
|      | forever                        |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R7   | A 10 pF load, or a driving     | serious  | The 10 pF load applies to     | ``signoff run --early`` in CI,  |
|      | cell into it, gave input edges |          | outputs only. Input edges at  | electrical and sdc checks of    |
|      | of 8 to 16 ns at the slow      |          | the pads are set by           | the first full sign-off run     |
|      | corner, beyond the 3.5 ns at   |          | ``set_input_transition`` from |                                 |
|      | which the tables of every      |          | the bus edge rate, 3.0 ns on  |                                 |
|      | input pad end. The electrical  |          | the PCI-X bus pins and 1.0 ns |                                 |
|      | check and the link receive     |          | elsewhere                     |                                 |
|      | window would fail              |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R8   | The limit of 64,000 cells lets | serious  | None to the limit. It is the  | Cell count by unit in r01 First |
|      | a netlist of up to 96,000      |          | ceiling on the synthesized    | Synthesis and Placement,        |
|      | cells pass against about       |          | netlist, set at twice the     | section 1                       |
|      | 32,000 planned                 |          | estimate because synthesis    |                                 |
|      |                                |          | settings alone move the count |                                 |
|      |                                |          | by half. The size target of   |                                 |
|      |                                |          | about 32,000 cells, counted   |                                 |
|      |                                |          | without ABC buffers, is       |                                 |
|      |                                |          | approached through            |                                 |
|      |                                |          | ``OUTSTANDING``, set to 16    |                                 |
|      |                                |          | after the first synthesis     |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R9   | Each direction had sixteen     | minor    | Sixteen posted header entries | ``test=ordering``               |
|      | posted slots but only eight    |          | in each ordering queue, one   |                                 |
|      | posted headers, so the posted  |          | per slot                      |                                 |
|      | banks could never be more than |          |                               |                                 |
|      | half used                      |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R10  | ``lnk_rst_n`` stood on the     | minor    | Moved to the east end. The    | CI floorplan check of pin       |
|      | north edge, while the          |          | north edge holds 20 signal    | sides,                          |
|      | requirements put the resets at |          | pads and 11 IO supply pads    | ``scripts/check_floorplan.tcl`` |
|      | the east end                   |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| R11  | The bidirectional pads are     | minor    | The pad pins are listed under | Electrical check of the first   |
|      | characterized up to 10 pF, and |          | ``[[timing.macro_pin]]``. If  | full sign-off run               |
|      | the pad pin's own 0.37 pF      |          | the check counts the pin's    |                                 |
|      | takes the 10 pF board load     |          | own capacitance, the item     |                                 |
|      | 3.7% past that                 |          | stays pending with its        |                                 |
|      |                                |          | figure, and the load is not   |                                 |
|      |                                |          | reduced                       |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+

2 Second review of the plan
===========================

A second review of the plan worked further cases through the bus and link protocol. Each case below held
for the plan as first written and is fixed in the `Interface Specification`_ and the `Specification`_.

+------+--------------------------------+----------+-------------------------------+---------------------------------+
| No.  | Failing case                   | Severity | Fix                           | Covered by                      |
+======+================================+==========+===============================+=================================+
| S1   | A host Memory Write carries    | serious  | The target signals Disconnect | ``test=transfers``              |
|      | its own byte enables in every  |          | on the first data phase, so   |                                 |
|      | data phase, but a memory write |          | each Memory Write moves one   |                                 |
|      | TLP has enables for its first  |          | DWORD with its own enables    |                                 |
|      | and last DWORD only. Bytes     |          |                               |                                 |
|      | disabled inside the burst were |          |                               |                                 |
|      | written to device memory       |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| S2   | A host read cut into nine      | serious  | A completion header enters    | ``test=ordering``,              |
|      | pieces, with the device        |          | the queue only when its piece | ``model/messages.m``            |
|      | answering the later pieces     |          | is complete and next to       |                                 |
|      | first. Their completion        |          | drain. Arrivals are recorded  |                                 |
|      | headers fill the eight         |          | in the sequence table, which  |                                 |
|      | completion entries, the first  |          | always has room               |                                 |
|      | piece cannot enter, and the    |          |                               |                                 |
|      | later pieces cannot drain      |          |                               |                                 |
|      | before it                      |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| S3   | An unaligned read cut into     | serious  | Reads are cut at              | ``test=transfers``              |
|      | 512-byte pieces from its start |          | 512-byte-aligned addresses,   |                                 |
|      | address puts every piece       |          | and the bridge's initiator    |                                 |
|      | boundary off the 64-byte read  |          | transactions end at ADBs      |                                 |
|      | completion boundary and off    |          |                               |                                 |
|      | the ADB, where no completion   |          |                               |                                 |
|      | may end except the last        |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| S4   | A device read that the host    | serious  | One FIFO per class to the     | ``test=ordering``,              |
|      | retries sits at the head of    |          | PCI-X initiator, with round   | ``model/messages.m``            |
|      | one queue to the PCI-X         |          | robin between eligible        |                                 |
|      | initiator, and the split       |          | classes after a Retry         |                                 |
|      | completions for host reads,    |          |                               |                                 |
|      | which must pass it, wait       |          |                               |                                 |
|      | behind it                      |          |                               |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| S5   | After a core reset a device    | serious  | The PCIe tag carries a        | ``test=reset_core``             |
|      | completion for a tag issued    |          | generation number, stepped at |                                 |
|      | before the reset arrives late, |          | each core reset and link      |                                 |
|      | matches a new request with the |          | restart and latched by the    |                                 |
|      | same tag, and is returned as   |          | core at link-up, and a        |                                 |
|      | its data                       |          | completion of another         |                                 |
|      |                                |          | generation is dropped         |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
| S6   | The reset of one domain was    | serious  | Each side is cleared          | ``test=reset_core``,            |
|      | also applied asynchronously to |          | synchronously from a          | ``test=reset_pcix``,            |
|      | the other side of each         |          | synchronized copy of the      | ``test=reset_link``, static     |
|      | ``async_fifo``, so FIFO state  |          | other side's reset, and the   | timing of the now synchronous   |
|      | in the running domain changed  |          | pointers cross in three       | clear paths in sign-off         |
|      | at an arbitrary point of its   |          | stages, so a side is cleared  |                                 |
|      | clock, for example in the      |          | before it sees the other      |                                 |
|      | middle of a pop                |          | side's cleared pointer        |                                 |
+------+--------------------------------+----------+-------------------------------+---------------------------------+
