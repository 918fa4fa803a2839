=============================
Coverage: lines and branches
=============================

The sign-off's coverage check measures the line and branch coverage of
the RTL by the top-level testbench, whose ten runs exercise the RTL of every
level. Run coverage-2 ran it alone on signoff/suir_mmu.toml at commit
bca9a66. The specification's limit is 90% of lines and 90% of branches.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Share
   * - Lines
     - 1,310 of 1,312
     - 99.85%
   * - Branches
     - 412 of 415
     - 99.28%

Nothing is excluded. The points that the top-level runs miss are the ECC
decoder's branch for an error in a check bit (bank_ecc_decode.sv, lines
44 and 45), the reset synchronizer's test-mode bypass
(mmu_reset_sync.sv, line 19) and the clipped length of two packets of 64
cells or more that end together on one queue (qm_enqueue.sv, line 372).
The bank's own testbench reaches the first, and the QM's unit testbench the
last, with a test added for it: two packets of 64, 65 and 66 cells end on one
queue in the same cycle, and their order and links are checked against the
queue model (the case fails with 27 errors on a copy of the RTL without the
clip). The unit testbenches do not count in the sign-off's figure.

An earlier run (coverage-1, commit 836b2fe) measured the same points with a
make target of the project's own, 100% of lines and branches with the unit
testbenches included. That target was removed, because it repeated a check
that the sign-off makes, and CI now runs the sign-off's check with the other
checks on the sources.

Only 48 queues are measured. The pushout sampler's round of two cycles for
more than 64 queues is switched off by the parameter and is not counted.
Toggle and expression coverage are not measured.
