==========================
Queue count from synthesis
==========================

The queue count ``NUM_QUEUES`` is the design's sizing parameter, planned at
64 and accepted from 48 to 96 in steps of 8. It was set from the first
synthesis of each level, at SS for 1.0 GHz with registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Specification's estimate
     - 64 queues
     - 48 queues
   * - bank (each)
     - 19,000
     - 13,315
     - 13,315
   * - QM
     - 22,000
     - 66,952
     - 54,252
   * - top, own logic
     - 12,000
     - 11,470
     - about 11,400
   * - all levels
     - about 110,000
     - about 131,700
     - about 119,000

The QM's registers are 15,462 at 64 queues and 12,628 at 48. Of these, the
seven-entry head and tail windows take 64 x 7 x 12 x 2 = 10,752 flops at 64
queues and 8,064 at 48, with a write multiplexer per bit and the 64:1 reads
of the lookup and the append. Seven entries follow from the link round
trip (Suir-MMU specification, Dequeue path and latency), so the QM cannot
be brought to its estimate by another count within the accepted range.

48 queues give the QM nearest to its estimate and the total nearest to
110,000, so ``NUM_QUEUES`` is 48 (six classes per egress port). The bank is
below its estimate at any queue count, because its size does not depend on
the queues; it is neither padded nor shrunk. At 64 queues the QM's
synthesized netlist (66,952 cells) would also exceed 1.5 times the
specification's planned size, the sign-off's size bar.

Figures: synthesis by ``make synth-mmu_qm`` and ``make synth-mmu_bank`` on
the RTL of commit 655fdd8 (64 queues) and of the commit that sets 48; the
top's own logic from a synthesis with the partitions as black boxes at 64
queues. The top's figure at 48 queues is the 64-queue figure less the
smaller queue status and counters, an estimate until the top is
synthesized whole.
