===================
Hand-off views
===================

``make views`` writes the hand-off views of both revisions of every level to
``build/views/REVISION/LEVEL/``. The partitions' abstracts and timing models
are copied from those that their flows write for the top
(``build/flow/views``), and the GDS, netlist and SPEF from the final databases.
The top's abstract and its three timing models are written from its final
database, one corner a session, from its functional constraints without
``set_driving_cell`` (``flow/write_views_corner.tcl``). The ECO revision's QM
gets its views from the flows' partition writer on the ECO A database. Every
target ends with ``scripts/check_views.py``.

Runs
====

views-1 read the base databases built from commit 88ce81b, and views-2 the
ECO databases that the ECO flow built after commit db6a0e0 (the ECO A QM and
the ECO B top) with the base bank. The base was then built again several
times. views-3 read the base databases built from commit 2e0e26e, and views-4
the ECO databases built after commit de0c67b. views-5 (commit b372dc5) read
the base databases of bank-final-14, qm-final-4 and top-final-27 and the ECO
layouts patched on them. views-6 (commit 3cbb949) read the ECO revision again
once its SPEF held coupling (below). views-7 (commit 7fa8643) wrote the ECO
revision's views again after ECO B's slew step (eco-slew-1), with ECO A as
before. The integration notes give the figures of views-5 and views-7. Every
run checked all nine files at every level and passed.

.. code-block:: text

   views: suir_mmu at slow, 177 cell types, each with a timing view
   views: suir_mmu at slow, setup WNS 28.2 ps, hold WNS 15.6 ps
   views: suir_mmu at fast, setup WNS 166.1 ps, hold WNS 8.7 ps
   views: checking suir_mmu in build/views/base/suir_mmu
     ok   suir_mmu_slow.lib (5.9 MB)
          clk insertion 484.1 to 582.9 ps at 0 ps input transition
          ring_clk insertion 224.2 to 242.6 ps at 0 ps input transition
   views: PASS, all 9 views of suir_mmu

.. list-table:: Timing sessions of the top's views (setup at SS, hold at FF, without set_driving_cell)
   :header-rows: 1

   * - Run
     - Revision
     - Setup WNS (ps)
     - Hold WNS (ps)
     - ``clk`` insertion at SS (ps)
     - ``ring_clk`` insertion at SS (ps)
   * - views-1
     - base
     - -0.1
     - +6.8
     - 536.4 to 653.7
     - 248.7 to 268.6
   * - views-2
     - ECO
     - -200.8
     - +5.6
     - 525.4 to 609.8
     - 189.9 to 206.2
   * - views-3
     - base
     - +28.2
     - +8.7
     - 484.1 to 582.9
     - 224.2 to 242.6
   * - views-4
     - ECO
     - -193.2
     - +5.8
     - 497.2 to 609.8
     - 189.9 to 206.2
   * - views-5
     - base
     - +38.7
     - +12.0
     - 497.9 to 582.9
     - 225.8 to 246.1
   * - views-5
     - ECO
     - +24.8
     - +12.0
     - 497.8 to 582.7
     - 225.6 to 245.9
   * - views-6
     - ECO
     - +21.9
     - +12.0
     - 497.9 to 582.9
     - 225.8 to 246.1
   * - views-7
     - ECO
     - +21.8
     - +12.0
     - 497.9 to 582.9
     - 225.8 to 246.1

These slacks are not the sign-off's, which times the ports with the
constraints' drivers. The ECO top's setup slack is the one that the ECO flow
reports after its sizing step, so the ECO top's models of views-2 and views-4
carry a database that did not meet timing. The ECO top of views-4 was patched
on the base top of 23:44, not on the one that views-3 read. The ECO tops of
views-5 and views-6 were patched on top-final-27 and passed sign-off's slack
check (signoff-eco-5 and signoff-eco-6, +4.7 ps at SS and +11.8 ps at FF).

The base top of views-3 was floorplanned on the bank abstract that the bank's
flow wrote before its last build, and its GDS merges the bank of that last
build. The 1,694 signal pin shapes and the outline of ``mmu_bank`` in the top's
database were compared with the bank abstract of views-3 and are the same. The
obstructions were not compared.

Derates in the timing models
============================

The views are written with the constraints' derates in force, and the
integration notes had to say whether the models carry them. A bank model at SS
was written three times from the bank database of views-1: with the constraints as
they are, without the ``set_timing_derate`` lines, and without the
``set_clock_uncertainty`` lines.

.. list-table::
   :header-rows: 1

   * - Table of the model
     - Derates taken off
     - Uncertainty taken off
   * - clock to output (``rising_edge``), 79,981 values
     - the same
     - the same
   * - clock-tree paths, minimum and maximum
     - the same
     - the same
   * - setup and hold checks, 144,512 values each
     - up to 27.6 ps smaller
     - the same
   * - minimum pulse width
     - up to 31.3 ps smaller
     - the same
   * - minimum period
     - 48.6 ps smaller
     - 30.0 ps smaller

The setup and hold checks therefore carry the derates of the paths inside, and
the output and clock-tree arcs are nominal. No check carries the uncertainty.
The integration notes tell you to derate the block's arcs as your own cells and
to apply your own uncertainty. A first comparison of only one output arc and
the clock-tree paths had shown no change and was wrong to conclude that the
models hold no derate at all.

Check script
============

The check fails on a missing or empty file. Run on a copy of the base QM
views with the typical model removed and the shift constraints emptied, it
gave::

   FAIL mmu_qm_typical.lib: missing
   FAIL mmu_qm_shift.sdc: empty
   views: FAIL, 2 of 9 views of mmu_qm missing or wrong

and exit status 1.

What was not checked
====================

- Up to views-5 the ECO revision's SPEF files held no coupling capacitance,
  where the base top's of views-5 holds 2.86 million coupling capacitors
  beside 0.94 million grounded ones. The ECO layout wrote its SPEF from the
  router's timing extraction, which folds coupling into ground. From commit
  3cbb949 it extracts again for the SPEF after writing the layout, as the
  top's final stage does: in views-6 the ECO top's SPEF holds 2.87 million
  couplings and the ECO QM's 1.50 million, and the ECO top's insertion delays
  equal the base's. The ECO QM's new timing views changed the ECO B patch
  (run rebuild-hooks-1), which sign-off's equiv, frozen and slack checks
  passed (signoff-eco-6).
- No view was read back into another tool. The abstracts and models were not
  used to place or time a chip, and the GDS files were not merged or checked
  for DRC by this run.
- The SRAM macros' cells are empty in every GDS, as the kit gives no layout
  for them.
- The top's models rest on typical-only SRAM views inside the partitions, so
  their figures are estimates.
