=================================
Bank mutants: soft errors in SRAM
=================================

The bank's mutant check was open at 23 of 30 mutants caught, where 85% is
needed. The run below is ``signoff run signoff/mmu_bank.toml --only
lock,design,bench,mutants`` with the output folder named in the table, on
the commit given.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules (85% needed)
     - Control logic (70% needed)
     - Verdict
   * - ``build/mutants-work/run0``
     - 9164e74
     - 23 of 30 (76.7%)
     - 18 of 20 (90%)
     - open
   * - ``build/mutants-work/run1``
     - 1c96ad6
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - pass

ECC decoder
===========

Four survivors were in the decoder's correction: the corrected value of
data bits 171 and 250 held at 1 and at 0, the syndrome match of code 0
against column ``0x31`` with syndrome bit 7 held at 0, and the single-error term of
code 1 inverted in its double-error flag. The write port's error injection
flips only data bits 0 and 1, which lie in code 0, so none of these can be
reached from the bank's pins. A soft error in the SRAM is the fault that
the decoder is there for, so the bank testbench now plants one.

A small module is bound into each macro simulation model. On a request
from the testbench it flips the requested bits of the word at one index,
in whichever macro holds the expected contents, and the testbench checks
that exactly one macro matched. The macro is found by its contents and not
by its path, because the mutant build flattens the bank and renames the
macro instances. The testbench then reads the cell and checks ``rd_data``
against the written data wherever no code holds two errors, and checks
``rd_corrected`` and ``rd_error`` for every cell. Three sweeps run:

- one error at each of the 72 bits of each of the eight codes, with the
  stored bit at 0 and at 1 (1,152 cells)
- every pair of one data bit and one check bit, in all eight codes of each
  cell (512 cells)
- 256 random pairs of any two bits within one code

Each of the four decoder mutants fails the bank testbench in run1, for
example::

    FAIL cycle 2593: cell e7 data corrected
    FAIL cycle 3417: cell 9d double error flagged, error 1 corrected 1

Note that the bind reaches into the macro models, which the design's own
bench may not do. The soft-error sweeps therefore count only through the
bank's extra bench, and an extra bench does not count at a release. The
design's own bench alone catches 20 of 30 (66.7%).

Free-list prefetch
==================

The new sweeps change the order of the random draws, and in a first run
with them (``build/mutants-work/try1``) a mutant that run0 had caught
survived: bit 2 of half B's fetch
pointer inverted in the remaining count that chooses which half to fetch.
The random traffic had caught it by chance (on 2 of 8 seeds tried). A
directed phase now brings both free counts down to between 3 and 8, then
for 32 cycles writes mostly into one half, by reading the other, while
each half takes single frees. The mutant then pops a position that has
not been loaded, which the testbench sees as an address allocated while in
use. It failed on 12 of 12 seeds in the mutant build, and the RTL's pop
assertion fired on 40 of 40 seeds with the same change made by hand.

Survivors
=========

Two survivors write a lane register into one entry of the link-write queue
under a wrong condition. Survivor 26 writes lane 1 into entry 6 when
``queue_base`` plus lane 0 is 6 and lane 1 is idle. Survivor 28 writes lane
1 into entry 13 as well as entry 12 when ``queue_base`` plus lane 0 is 12.
In both cases the entry written is the one at the new count, the first
entry past the queued writes. No output reads such an entry: forwarding
compares only entries below the count, and the register file is written
from entry 0 only while the count is not zero. Each drain moves the entry
down by one together with the count, so the entry stays at the count until
an append overwrites it. The only difference is on the register file's
write pins while its write enable is low. Both mutants are therefore
equivalent at the bank's pins as long as the queue does not overflow,
which the RTL asserts against. A new phase holds the queue at 12 to 16
entries for about 1,490 of 1,500 cycles with random lanes and a link read
every cycle, and it does not catch them, as the argument predicts. An
induction proof of this argument with SymbiYosys did not finish within 15
minutes, so it stands as a written argument only.

Survivor 8 inverts the write clock of the free-list register file. Its
write pins come from registers alone, so the inverted clock writes the same
word with the same data half a cycle earlier. Only a read of that word at
the next rising edge can see a difference, and the masked write changes
only the slots it writes. The slots loaded from a read are positions
between the fetch and commit pointers, and the slots written lie between
the commit and tail pointers. Both ranges fall within the positions from
the pop pointer to the tail, at most 256 for a half while each cell is
freed once, so no loaded slot is ever one being written. During
initialization the word written is always the one at the commit pointer,
above every word read. The pop indexes are therefore the same in
zero-delay simulation, and the fault can only be seen in timing.

The two control-logic survivors (the free list's read enable held at 1 and
a lane 0 append condition held at 1) were not analysed here, because the
control draw passes.

Checks on bad inputs
====================

Each new check was seen to fail once on a scratch copy of the testbench or
the RTL, and the copy was discarded:

- the upset found no macro when the expected word was inverted
- the flags failed when code 7's single errors were left out of
  ``corrected`` and when its double errors were left out of
  ``uncorrectable``
- link returns failed in the high-entry phase when forwarding took the
  oldest match, and when a lane 1 append to entry 15 was dropped, which no
  earlier phase reaches
- the depth, batch allocation and free count checks failed with their
  expected values changed
