======================================
Release sign-off from a clean checkout
======================================

This record covers the sign-off of the base revision by ``make signoff`` from
a clean checkout with an empty build folder, the change to the layout
scripts that came with it, and the whole sign-off of ECO A and ECO B.

The release target
==================

``make signoff`` built every level first and then ran the five whole
sign-offs one after another. On this machine the runs alone take close to six
hours: 16 minutes for ``mmu_bank``, 70 for ``mmu_qm`` and 94 for
``suir_mmu`` (runs below), with the two ECO runs about as long as their base
runs. Commit b372dc5 runs the builds in lanes of their own beside the runs
(``make -j`` over lane targets, each lane's make one job at a time), keeps
the runs in their order, one at a time, and starts each once its layout is
built and the run before it has ended. The own checks on the final data
(``targets-check``, ``gate-simulations``, ``eco-scan-shift``) and the
hand-off views join the same call, and ``build/release/summary.txt`` lists
every verdict. ``SIGNOFF_REVISIONS=base`` runs the base revision alone. In
release-base-2 the bank's layout was ready three minutes after the start, the
QM's after seven and the top's after 20, while the bank's run went on; the
own checks had passed three minutes later.

Runs
====

release-base-1 (commit b372dc5, stopped)
   A clone under ``/var/cache`` with an empty build folder. The bank's run
   passed, but its ``lock`` check read N/A: the sign-off compares the locked
   limits from the checkout's parent folder, which held no copy there. The
   run was stopped during the QM's run, and the next one was made from a
   clone beside the project's own checkout, where the lock is compared.
   Its targets-check and gate-level simulations on the final data passed.

release-base-2 (commit 5a7f2dc)
   ``make signoff SIGNOFF_REVISIONS=base`` in a fresh clone, with ``build`` a
   link to an empty folder, started at 03:05 and ended at 06:14 with exit
   status 0. Every level passed, the lock compared at each, and the top's
   ``levels`` check found each partition's whole run on the GDS and RTL that
   the top merges.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Run time
   * - ``mmu_bank``
     - SIGNOFF PASS, 29 passed
     - +25.0
     - +13.3
     - 03:08 to 03:24
   * - ``mmu_qm``
     - SIGNOFF PASS, 29 passed
     - +4.3
     - +2.8
     - 03:24 to 04:34
   * - ``suir_mmu``
     - SIGNOFF PASS, 30 passed
     - +4.7
     - +11.8
     - 04:34 to 06:14

The top's other figures equal those of signoff-top-final-27: shift-mode
setup +164.9 ps, port skew 18.7 ps, clock slew 37.5 ps, static drop 1.41%,
no routing fault, LVS clean, and DRC clean on 543 of the die's 2,714 windows.
The own checks on the same build passed: targets-check (SLVT share,
utilization, channels, clock latency and flat timing) and the gate-level
scan shift, four-state and workload runs. The hand-off views of the base
revision were built and checked in the same call.

Reproduction
============

Every layout of the clean build equals the one that the earlier whole runs
signed off. The top's final DEF has the SHA-256 that the report of
signoff-top-final-27 lists as its input (``cbc73d874fa257d9...``). The
partitions' DEF, netlists and SPEF are the same files as those of
bank-final-14 and qm-final-4, and their GDS differ only in the time stamps
that the GDS merge writes into each structure (704 bytes of the bank's
37 MB). The ECO layouts built in the same clone equal those of
rebuild-hooks-1 in the project's own build, SPEF included.

Router hooks
============

A check of every command and option in the layout scripts against stock
OpenROAD's help found four that only the router takes: the timing
extraction option, the extraction that keeps its result despite connection
faults, design repair on ports under case analysis, and ``write_gds``. The
project's rule keeps every tool's own options in the tools folder, so these
now stand as procedures in ``tools/layout_hooks.tcl`` (commits bb64749 and
3cbb949), which the scripts call by name. Rebuilt in the project's own build
(run rebuild-hooks-1), the partitions and the top gave the same DEF,
netlists and SPEF as before.

ECO SPEF coupling
=================

The ECO layout wrote its SPEF from the router's timing extraction, which
folds coupling into ground, so the ECO revision's hand-off SPEF held no
coupling capacitance (views-5). It now extracts again for the SPEF after
writing the layout, as the top's final stage does. The ECO A QM's timing
views, written from that SPEF, changed, and so did ECO B's patch, which is
sized against them: 120 cells added, 13 removed, 173 resized and 14 moved,
against 81, 3, 125 and 10 before, within the budgets of 150 added and 400
moved or resized. Sign-off's equiv, frozen and slack checks pass on it
(signoff-eco-6, +4.7 ps at SS and +11.8 ps at FF).

ECO A, whole run
================

ECO A's whole run (``mmu_qm_eco_a``, run signoff-eco_a-3) started at 06:14
in the same clone, on the ECO layouts built there from commit 5a7f2dc, once
release-base-2 had ended, and ended at 07:29 in SIGNOFF FAIL: 23 passed, and grid, ir, clocks,
sdc, constrained, exceptions and record failed. Three causes:

- ``grid`` and ``ir``: the supply pins of the patch's cells were on no net,
  and ``ir`` could not count their current (below).
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` share one constraint
  audit, which stopped at the 60-minute time-out. The base QM's audit took
  59 minutes in release-base-2 with ``patience = 2``; the ECO configurations
  had no ``patience``. Both now set ``patience = 2``, as their base
  configurations do, which the top's ECO run needs for its 95-minute DRC too.
- ``record``: ``runs/signoff.csv`` has no row for ``mmu_qm_eco_a``. Each ECO
  configuration needs one whole run with ``--record``, committed, before a
  release run can compare its figures.

The grid check's failing line was::

   FAIL  grid         6 of 7 items passed, 95 s
           fail pins: 78 supply pins are on no net of their kind (global_connect
           ties cells that were added late): eco_a_cell_1/VDD, eco_a_cell_1/VSS, ...

The ECO layout read the routed database, whose global connection rules tie
every cell's VDD and VSS pins, but it never applied them after adding cells,
so the 39 cells of the patch had no supply. LVS passed, since it compares
the signal nets. A session on the final databases counted 78 such pins in
ECO A and 96 in ECO B, and none after ``global_connect``. Commit ddeefbe runs
it after the ECO's fill. Built again (run eco-gc-1), both ECO layouts kept
their counts and their flow slack, and sign-off's grid, equiv, frozen and
slack checks passed on both: ECO A +4.8 ps at SS and +2.9 ps at FF
(so-eco_a-gc), ECO B +4.7 ps and +11.8 ps (so-eco-gc). The fix changes only
the supply pins' connections, so the checks that passed in signoff-eco_a-3
were not run again, apart from those four; its power was read on the
unconnected layout. A whole run of the fixed ECO A, with ``--record``, is
still to do.

ECO A, recorded run
===================

Run signoff-eco_a-4 ran ``signoff run signoff/mmu_qm_eco_a.toml --record``
in the working build, at commit 34d2dae, on the ECO A layout of eco-gc-1
(08:33 to 10:00 UTC). It ended in SIGNOFF PASS, 29 passed; antenna, rebuilt,
levels and faults were not applicable, and record wrote the configuration's
18 figures to ``runs/signoff.csv`` without comparing them. Figures read from
its report:

- setup +4.8 ps at SS and hold +2.9 ps at FF (the same as so-eco_a-gc);
- frozen: 39 cells added, 40 removed, none moved or resized, 159 nets
  rerouted, and one change to the clock tree, which ``frozen.except`` allows;
- static drop 0.70% (4.9 mV), DRC and the router's check clean, wire length
  557,153 um, power 35.9 mW;
- the constraint audit, which the clocks, sdc, constrained and exceptions
  checks share, took 88 minutes, within the doubled time-out. The project's
  CI ran on the same machine during part of it.

Its verdict lines are in ``runs/signoff/mmu_qm_eco_a.txt``.

ECO B, first whole run
======================

Run signoff-eco-7 ran ``signoff run signoff/suir_mmu_eco.toml --record`` in
the working build at commit 839ba50, on the ECO B layout of eco-gc-1 (10:00
to 11:41 UTC). It ended in SIGNOFF FAIL: 27 passed, and crossings, electrical
and levels failed. Routing, DRC (543 windows, 6,076 s), LVS, IR drop, clocks
and the constraint audit passed, and frozen counted 120 cells added, 13
removed, 173 resized and 14 moved. The figures that it wrote to
``runs/signoff.csv`` were not committed. The causes:

- ``electrical``: two pins over the 320 ps slew limit at SS,
  ``eco_cell_90/B1`` at 339.5 ps and ``_16203_/B`` at 328.6 ps. The patch
  had joined the new cell's input to the net ``_07168_`` of a NAND2x1 that
  stands far from it; the layout's own timing read 359.4 ps there. The ECO
  layout had no slew step, and the earlier checks of the ECO layouts ran only
  grid, equiv, frozen and slack. Commit 52098cd adds one (below).
- ``crossings``: the scan inputs' path into bank 0 had no ``[[crossing]]``
  entry. The base configuration lists it as static, and the ECO
  configuration had been written before that entry. Commit bfddab7 adds the
  same entry.
- ``levels``: the bank's GDS in the working build had been written again
  after the bank's last whole run there, and the GDS merge puts its time
  stamps in the file, so no run of the bank had judged that GDS. The bank's
  whole run was made again in the working build (signoff-bank-ws, SIGNOFF
  PASS, 29 passed). In a release run the bank is signed off from the same
  build first. The same run gave the top a power of 76.8 mW, since without
  the bank's own run each bank counted only with its Liberty power.

Slew repair in the ECO layout
=============================

After the patch is routed, the ECO layout now lists the nets with a pin over
the slew limit. Where the net's driver is among the cells open to the repair
(the new cells and the drivers of their inputs), it takes the weakest
stronger cell of the same function and flavour that brings the net below the
limit less the slew margin (20%, ``ECO_PATCH_SLEW_MARGIN``), or the
strongest. The cells so resized are legalized and routed again with those of
the setup repair. The layout reports the nets over the limit after routing
and after the repair.

On ECO B (run eco-slew-1, commit c7b100f) it found the one net and swapped
``_16202_`` from NAND2x1 to NAND2x2: 359.4 ps before and 208.7 ps after, in
the layout's own timing, against a target of 256 ps, and no net was over the
limit after the repair. The patch now adds 120 cells, removes 13, resizes 174
and moves 14; the layout's setup and hold slack stayed at +14.3 ps and
+12.0 ps. A session on ECO A's final layout, with the same check, found no
net over the limit, so the step does nothing there. ECO A was therefore not
built again in the working build (make was told to take its layout as
current), which keeps its GDS the one that signoff-eco_a-4 judged; a clean
build runs the step on ECO A too.

On the new ECO B layout, sign-off's equiv, crossings, frozen, electrical and
slack checks passed (so-eco-slew; setup +4.7 ps, hold +11.8 ps). Its goals
check erred, since a run of those checks alone measures no outline, and was
left to the whole run. The project's own checks passed on it:
``make eco-scan-shift-eco`` and ``make eco-gate-simulations`` (run
eco-gate-2: four-state pass, 1.747 uniform reads per cycle, latency 8 to 8
cycles, 2.000 directed reads and writes, conflict run pass).

ECO B, recorded run
===================

Run signoff-eco-8 ran ``signoff run signoff/suir_mmu_eco.toml --record`` in
the working build at commit bfddab7, on the ECO B layout of eco-slew-1 with
the ECO A queue manager of eco-gc-1, after the bank's run signoff-bank-ws
(12:01 to 13:32 UTC). It ended in SIGNOFF PASS, 30 passed, levels included;
antenna, rebuilt and faults were not applicable, and record wrote the
configuration's 21 figures to ``runs/signoff.csv`` without comparing them.
Figures read from its report:

- setup +4.7 ps at SS and hold +11.8 ps at FF, as in the base top; clock
  skew 34.2 ps and port skew 18.7 ps;
- frozen: 120 cells added, 13 removed, 174 resized and 14 moved, 420 nets
  rerouted, and the one clock-tree change that ``frozen.except`` allows;
- static drop 1.41%, power 373.5 mW with each partition at its own run's
  power, DRC clean on 543 windows (5,470 s), routing check and LVS clean;
- 125,577 cells over all levels.

Its verdict lines are in ``runs/signoff/suir_mmu_eco.txt``.

What was not run
================

- A whole run of ECO A on a layout built with the slew step. The step found
  nothing to do on ECO A, so the layout that signoff-eco_a-4 judged was kept.
- ``make signoff`` for both revisions in one call. Its five runs take close
  to six hours, so release 1.0 is not declared.
