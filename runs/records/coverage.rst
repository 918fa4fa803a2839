=============================
Coverage: lines and branches
=============================

Run coverage-1 measured the line and branch coverage of the RTL at commit
836b2fe, from a clean copy of that commit, with ``make coverage`` and three
threads. The target builds the top-level bench and the three unit
testbenches with line coverage, runs the ten runs of ``tb/runs.txt`` and the
three unit testbenches, merges their data and counts it by folder. Every run
passed. The specification's limit is 90% of lines and 90% of branches in
all.

A line counts when a block or a branch arm of the coverage data spans it,
and it is covered when one of them was reached. A branch is one arm of an
``if`` (an absent ``else`` included), one ``case`` item or one arm of a
``?:``. Every instance of a module counts once, and only ``rtl/`` is
counted, not the macro models, the testbenches or the reference model.

Results
=======

.. list-table::
   :header-rows: 1

   * - Folder
     - Lines, top-level runs
     - Branches, top-level runs
     - Lines, all testbenches
     - Branches, all testbenches
   * - ``rtl/top``
     - 357 of 357
     - 109 of 109
     - 357 of 357
     - 109 of 109
   * - ``rtl/qm``
     - 653 of 653
     - 199 of 200
     - 653 of 653
     - 200 of 200
   * - ``rtl/bank``
     - 290 of 292
     - 101 of 102
     - 292 of 292
     - 102 of 102
   * - ``rtl/lib``
     - 10 of 10
     - 3 of 4
     - 10 of 10
     - 4 of 4
   * - all
     - 1,310 of 1,312 (99.8%)
     - 412 of 415 (99.3%)
     - 1,312 of 1,312 (100.0%)
     - 415 of 415 (100.0%)

The last lines of the report were::

    all          1312/1312  100.0%    415/415   100.0%
    Excluded: 0 lines, 0 branches
    COVERAGE PASS: lines 100.0%, branches 100.0%, 90% needed

Nothing is excluded. The list of exclusions in ``scripts/coverage_report.py``
is empty, and the report counts its entries.

Uncovered items and the added test
==================================

The top-level runs alone missed three branches:

- the ECC decoder's acceptance of a single error in a check bit, because the
  write path's error injection flips data bits only
- the reset synchronizer's bypass in test mode, because the functional runs
  hold ``test_mode`` at 0
- the clipped length of the earlier of two packets appended to one queue in
  one cycle (``earlier_short`` in ``qm_enqueue.sv``), which needs that packet
  to have 64 cells or more

The bank and top unit testbenches reach the first two. No testbench reached
the third, so the QM unit testbench now ends two packets of 64, 65 and 66
cells on one queue in one cycle and checks their order and links against
its queue model (commit 1266f57). Such packets are appended port 0 first,
as the Suir-MMU specification gives under Enqueue and admission. The new test fails with 27
errors on a copy of ``qm_enqueue.sv`` in which the length is not clipped,
and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Testbenches
     - Lines
     - Branches
   * - top-level runs
     - 99.8%
     - 99.3%
   * - top-level and unit, before the QM test (working copy)
     - 100.0%
     - all but ``earlier_short``'s clipped arm
   * - top-level and unit (coverage-1)
     - 100.0%
     - 100.0%

Checks of the report script
===========================

The script was seen to fail, with exit code 2, on an empty file, on text
that is not coverage data, on a cut line and on data without RTL points,
and with exit code 1 when 99.9% was asked of the data of the top-level runs::

    coverage: error: empty.dat: not a coverage data file (no SystemC::Coverage-3 header)
    coverage: error: broken.dat:2: cannot read this line
    coverage: error: nortl.dat: no coverage point in the RTL
    COVERAGE FAIL: lines 99.8%, branches 99.3%, 99.9% needed

An exclusion that matches no uncovered item also stops it with exit code 2.

What was not measured
=====================

- The design was built at 48 queues. The pushout sampler's two-cycle round
  for more than 64 queues is switched off by the parameter and is not
  counted. ``make bench-queues`` runs it at 96 queues, without coverage.
- Continuous assignments without ``?:`` and assertions carry no coverage
  points. Toggle and expression coverage were not built.
- The simulator's own build writes no coverage points, so Verilator builds
  these programs with the simulator's options. ``tools/README.rst`` gives
  the version.
- The sign-off's coverage check was not run for this record.

The whole target took 5 minutes 1 second with three threads from a clean
copy, of which the four builds took about 4 minutes 40 seconds and the runs,
merge and report 20 seconds. CI runs it with four threads in a lane of its
own, beside the sign-off and flow lanes.
