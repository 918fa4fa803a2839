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

views-1 read the base databases built from commit 88ce81b: the bank and QM
final layouts and partition views, and the top's final layout written after
them. views-2 read the ECO databases that the ECO flow built after commit db6a0e0,
the ECO A QM and the ECO B top, together with the base bank. Both ran with all nine files checked at
every level.

.. code-block:: text

   views: suir_mmu at slow, 180 cell types, each with a timing view
   views: suir_mmu at slow, setup WNS -0.1 ps, hold WNS 13.9 ps
   views: suir_mmu at fast, setup WNS 138.2 ps, hold WNS 6.8 ps
   views: checking suir_mmu in build/views/base/suir_mmu
     ok   suir_mmu_slow.lib (5.9 MB)
          clk insertion 536.4 to 653.7 ps at 0 ps input transition
          ring_clk insertion 248.7 to 268.6 ps at 0 ps input transition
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

These slacks are not the sign-off's, which times the ports with the
constraints' drivers. The ECO top's setup slack is the one that the ECO flow
reports after its sizing step (-200.8 ps through the patch), so the ECO top's
models carry a database that does not yet meet timing.

Derates in the timing models
============================

The views are written with the constraints' derates in force, and the
integration notes had to say whether the models carry them. A bank model at SS
was written three times from the final bank database: with the constraints as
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

- The ECO revision's SPEF files hold no coupling capacitance, where the base
  top's holds 2.78 million coupling capacitors beside 0.94 million grounded
  ones. The ECO top's ``ring_clk`` insertion is 59 ps below the base's
  although the ECO keeps the clock tree, and the missing coupling is the likely
  cause. The ECO views were written from these files as they are, and their
  figures are provisional until the ECO extraction matches the base's.
- No view was read back into another tool. The abstracts and models were not
  used to place or time a chip, and the GDS files were not merged or checked
  for DRC by this run.
- The SRAM macros' cells are empty in every GDS, as the kit gives no layout
  for them.
- The top's models rest on typical-only SRAM views inside the partitions, so
  their figures are estimates.
