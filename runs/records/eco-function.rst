===========================
ECO revisions: function
===========================

ECO A (admission without reserved cells, no lossless victims) and ECO B
(same-bank conflicts in turn) are patches in ``eco/``, applied by ``make
eco-sources`` to copies under ``build/eco``. This record gives the runs that
tested them on those copies, the runs of the same tests on the base RTL and on
deliberate mutants, and the sign-off's function checks of both ECO
configurations. Every run used 4 threads, at commit 46faa02 of the patches.

Tests on the ECO revisions
==========================

``make eco-test`` lints each copy, runs the three unit testbenches on it and
runs the ten runs of the patched top-level testbench. Both revisions pass.

.. list-table::
   :header-rows: 1

   * - Revision
     - Lint
     - Unit testbenches (bank, QM, top units)
     - Bench runs
     - Uniform reads per cycle, latency
   * - ``eco_a``
     - clean
     - 193,893, 174,403 and 172 checks passed, none failed
     - 10 of 10 pass
     - 1.729, 8 to 8 cycles
   * - ``eco``
     - clean
     - 193,893, 174,403 and 211 checks passed, none failed
     - 10 of 10 pass
     - 1.747, 8 to 8 cycles

In the ``eco`` copy the bench judged the turn of 583 same-bank conflicts in
``+test=workload`` and 137 in ``+test=conflict``, where the directed part gave
51 (24 in consecutive cycles, 27 apart) and 10 refusals of a replaying port
next to a grant of the other. ``+test=ready`` judged 126 conflicts and 327
refusals for a replay. The QM unit testbench decided admission at the four
free counts around the limit of every factor from -4 to 3 with 7, 4 and 1
cells reserved, and refused all of 150 packets opened in consecutive cycles
across a release and a new reservation.

Fails on the base RTL
=====================

``make -k eco-test ECO_REVISIONS="eco_a_tests eco_tests"`` applies only the
test patches, so the patched tests run on the base RTL. Each ECO check fails
there::

    eco_a_tests: unit test mmu_qm_tb: 2166961 passed, 278085 failed
      FAIL cycle 4452: k 3, 100 cells, 6 free and 7 reserved: packet kept, expected refused
    FAIL +test=pushout +seed=6  BENCH FAIL
      ERROR cycle 5727 ring cycle 572: queue 4: packet 0 of 10 cells (last cell written in cycle 300) was never delivered
    eco_tests: unit test top_units_tb: 199 passed, 10 failed
      FAIL in cycle 746: port 1 wins the conflict after the one it lost
    FAIL +test=conflict +seed=2  BENCH FAIL
      ERROR cycle 1035 ring cycle 103: request of cycle 1032: deq1 lost a same-bank conflict that was its turn to win, having lost the one before

The base RTL counts the reserved cells as free, so it keeps the packet at 6
free cells that the ECO revision refuses, and its sampler drops a lossless
packet (queue 4, class 4) first, because the lossless queues hold the most
cells. Its arbiter gives port 1 the second conflict as well as the first.
The conflict check fails in 8 of the 10 bench runs at the second conflict
that the bench can judge, ``+test=pushout`` fails on the lossless packet first,
and ``+test=reset_crossing`` judges no conflict.

Deliberate mutants
==================

The checks that the base RTL cannot fail (the turn kept across cycles without
a conflict, across a replay, and cleared by a core reset) were tried on
mutants of the ECO RTL. Each is one patch in ``build/eco/mutants``, run with
``make -k eco-test ECO_REVISIONS=NAME ECO_PATCHES_NAME="PATCHES"``. Every one is
caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure
   * - turn on any pair
     - ``conflict = want[0] & want[1]`` (no bank compare)
     - ``+test=conflict``: requests of cycle 1059 for cells of two banks were not both granted. Also ``+test=directed`` and the top unit testbench (14 failed)
   * - turn on lookups
     - ``conflict = lk_valid[0] & lk_valid[1] & same_bank``
     - ``+test=conflict``: deq0 request for queue 8 in cycle 1170 refused. Also four more runs and the top unit testbench (an invalid candidate on the same bank keeps the turn)
   * - no reset of the turn
     - ``conflict_winner`` without its reset
     - ``+test=reset_core``: deq0 lost a same-bank conflict that was its turn to win, the first after the core reset. Also ``+test=reset_ring`` and the top unit testbench
   * - one lossless class
     - only class 5 skipped by the sampler
     - QM unit testbench: queue 4 of lossless class 4 reserved for eviction. Also ``+test=pushout``: queue 4 packet 0 never delivered
   * - no victim filter
     - ECO A without the sampler change
     - the same two failures as one lossless class
   * - base admission
     - ECO A without the admission change
     - QM unit testbench: k 3, 100 cells, 6 free and 7 reserved: packet kept, expected refused. No bench run fails (see Not checked)

Sign-off function checks
========================

``signoff run signoff/mmu_qm_eco_a.toml --only lock,design,bench,mutants --out
build/signoff-eco-eco_a`` and the same for ``signoff/suir_mmu_eco.toml`` with
``--out build/signoff-eco-eco``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lock, design, bench
     - Mutants, all modules (85% needed)
     - Mutants, control (70% needed)
   * - ``mmu_qm_eco_a``
     - pass (13 bench items)
     - 26 of 30 (86.7%), pass
     - 18 of 20 (90%), pass
   * - ``suir_mmu_eco``
     - pass (14 bench items)
     - 25 of 30 (83.3%), fail
     - 20 of 20 (100%), pass

For ``mmu_qm_eco_a`` the QM unit testbench, an extra bench, catches one
mutant that the top-level bench misses, so the top-level bench alone catches
25 (83.3%), which is what a release counts. Of the draws, one fell on a
changed statement of the sampler and survived::

    survivor 17 (all): qm_pushout_sampler.sv:207: 'read_valid && (7'(read_word[c]) < 7'(WORDS))' stuck at 0,
      in the logic of u_pushout_sampler.candidate_ok

It takes away the candidate of one of the four occupancy copies. The other
three copies still find every queue, so pushout only searches more slowly,
and no test from the specification can tell the two apart. The draws that
fell on the changed admission and arbiter logic were caught.

For ``suir_mmu_eco`` the check of all modules fails by one mutant. No draw
fell on the changed logic, and the five survivors lie in logic that the ECOs
leave as it was::

    survivor 0:  bank_link_memory.sv:97: 'lane_valid[0] && DEPTH_W'(entry) == queue_base' inverted (entry 12 of bank 0)
    survivor 5:  bank_ecc_decode.sv:36: bit 6 of a constant inverted in 'syndrome[code] == column'
    survivor 25: u_pushout_sampler.lfsr[2] stuck at 1 at the read address of copy 0
    survivor 28: bit 26 of a 32-bit event counter stuck at 0
    survivor 32: the write clock of bank 0's link register file inverted

Four of them cannot be reached from the top's pins: the error injection flips
only data bits 0 and 1, a stuck draw bit only narrows one copy's search, a
short run never reaches bit 26, and a zero-delay simulation cannot tell the
write clock's edges apart. Survivor 0 shows only with 13 entries in bank 0's
link-write queue. A trial of back-to-back appends of seven-cell packets from
both write ports, onto queues whose last seven cells all lie in bank 0,
reached 11 entries, seen through a probe inside the design that is not part
of the bench, because the link-write holds stop the credits at four entries.
The base configuration's draw passed this check, and the draw of the copy
differs because its files lie under ``build/eco``. The item stays failed, and
no better test was found for it.

Size of the changed logic
=========================

Each changed module was synthesized alone with the project's synthesis script
and the SS libraries, against the same module of the base revision. These are
estimates, because the modules were not synthesized in context.

.. list-table::
   :header-rows: 1

   * - Module
     - Base cells
     - ECO cells
     - Flops added
   * - ``qm_admission``
     - 401
     - 350
     - none (one removed)
   * - ``qm_pushout_sampler``
     - 851
     - 884
     - none
   * - ``top_arbiter``
     - 374
     - 379
     - 1 (``conflict_winner``)

Not checked
===========

The top-level bench does not decide admission while a reservation is held
(specification, Verification), so the QM unit testbench alone checks ECO A's
admission with reserved cells. The four-state run, the runs from random
register contents and the run at 96 queues were not repeated on the copies,
and the layout of the ECO revisions is not part of this record.
