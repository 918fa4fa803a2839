=======================================
Mutants: the bench on the converted RTL
=======================================

The first run of the sign-off's mutant check stopped before drawing any
mutant: with no mutant on, every bench run failed on the RTL as the mutant
flow reads it, for example::

    ERROR cycle 394 ring cycle 39: out0 cell for the request of cycle 386:
    queue 7 packet 0 (port 0, 64 cells) cell 11: data differs in 242 bits
    ... it is the cell 0 of packet 0 in this queue

Every failure was at a cell that the queue reaches through a link read.
Each partition in turn was replaced by its converted copy while the rest
stayed as written. Only the converted bank failed, and a probe on the
bank ports showed link returns of 0 where the RTL returned the stored
pointer. The link memory built its write mask with a variable part-select
write::

    ram_wr_mask[16*queue_slot[0][1:0] +: 16] = 16'hFFFF;

The conversion writes that as a select with a negative offset, which the
simulator reads as 0 for slots 1 to 3, so those link writes never reached
the register file. The mask and the slot read are now decoded with
constant selects, and the QM's class-factor select was changed the same
way. The converted bank then passed the directed and workload runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mutant check
   * - variable part-selects (commit 324d4c7)
     - error, every run fails with no mutant on
   * - constant selects (commit 6d1bb0b, 64 queues)
     - pass, 26 of 30 drawn and 14 of 20 in control logic needed

Survivors of the passing run: an inverted condition of the link-write
queue's lane 0 append (twice, once in each draw), a constant bit of the ECC
decoder's syndrome match for a data bit that the error injection cannot
reach, a stuck address bit of an occupancy copy, and bit 26 of a 32-bit
counter, which no short run reaches.

At 48 queues, after the reference model's fix and with each partition's own
testbench added as an extra bench (commit 49b48db), the checks gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (85% needed)
     - Control logic (70% needed)
     - Verdict
   * - suir_mmu
     - pass
     - pass
     - pass
   * - mmu_qm
     - pass
     - pass
     - pass
   * - mmu_bank
     - 23 of 30 (76.7%)
     - pass
     - open

The top-level bench alone caught 20 of the bank's 30 mutants, because most
of the bank's logic is masked at the top's ports. The bank's own bench adds
three. Four of the seven survivors are in the ECC decoder's correction of a
data bit: the error injection flips only bits 0 and 1 after encoding, and
no bench may reach inside the bank to corrupt a stored word, so these
corrections cannot be exercised from any port. Two are appends at
link-write queue entries 12 and above in lane patterns that neither bench
produces; the bank bench reaches 14 entries in three lane patterns. One
inverts the write clock of the free-list macro, which zero-delay simulation
does not show. The open item stands in the sign-off's list of open items.

The bank's item has since been closed at 27 of 30 by soft errors that the
bank's testbench plants in the SRAM models, as the record "Bank mutants:
soft errors in SRAM" describes.
