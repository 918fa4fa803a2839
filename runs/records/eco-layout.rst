=====================================
ECO layouts: ECO A and ECO B patches
=====================================

Each ECO is made on a copy of its level's routed database (runs qm-eco-a-1
and top-eco-b-1). The patched RTL is synthesized with the base script, so
that registers keep their names. ``scripts/eco_patch.py`` compares the routed
netlist with that synthesis register by register, moves the changed
registers' inputs onto copies of the new logic, and sweeps the gates that
drive nothing afterwards. ``flow/eco/eco_layout.tcl`` then applies the edits,
places each new cell in a gap of fillers near the cells it connects to,
hangs a new register on the clock leaf of the nearest flop of its clock and
puts it into that flop's scan chain, routes the changed nets incrementally
and fills the rows again. You run both with ``make eco-layout``, and the
checks with ``make eco-equivalence``, ``make eco-scan-shift`` and
``make eco-signoff-eco_a`` or ``make eco-signoff-eco``.

Matching by patterns alone
==========================

Nets of the two netlists were first paired by their values on 8,192 random
patterns. The first ECO A layout failed the comparison with its own
synthesis on the four ``value_ok`` registers of the sampler::

    diagnosis (unchecked): suspect: eco_a_cell_4 (OR2x2_ASAP7_75t_R) net eco_a_net_3,
    should be the golden's _027308_; a change here can mend all

The routed net taken for the sampler's reset term differed from it only in a
rare case. Random patterns also missed ECO B completely, because a grant
changes only when both ports want the same bank and the new register is set.
Three changes followed. A sink now counts as changed when its value or the
set of registers and ports that it reads differs. A routed net is reused
only when a SAT solver (z3) proves it equal to the net it replaces, and a
sink whose patterns agree but whose sources differ is proved unchanged or
taken as changed. Of ECO A's 30 such sinks, 14 were proved unchanged.

Internal pin moves
==================

In ECO B the grant feeds the read commands, the grant register and the
replay queues of the crossbar, so 258 register inputs change. Copying each
changed register's cone took 372 cells, and 427 once the matches had to be
proved, against the limit of 150. The generator now first looks for routed
nets whose function is close to a new one and moves their loads onto the
new function, keeping each move that brings the changed registers closer.
Every register that a move reaches is then proved. Where a proof fails, its
counterexample is added to the patterns and the search runs again. ECO B
took three searches (32 and 12 counterexamples) and ends with 128 moved pins
and 31 new cells. ECO A needs 7 moved pins, and 12 of its 16 changed inputs
take copied cones.

The patch of ECO A narrows ``admission_free`` to 12 bits, so the carry
register ``u_admission.admission_free[12]`` goes. Its scan successor takes
its scan input, and its other loads are tied to the value (0) that leaves
fewest registers changed.

Results
=======

Timing is the layout tool's extraction at SS for setup and FF for hold.
The sign-off figures are from ``signoff run ... --only equiv,frozen,slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A, mmu_qm
     - ECO B, suir_mmu
   * - Changed register inputs
     - 16 (30 by patterns, 14 proved unchanged)
     - 258 (264 by patterns, 6 proved unchanged)
   * - Pins moved, cone copies
     - 7, 12
     - 128, 1 (the new register)
   * - Cells added, removed (patch)
     - 39, 40 (one register)
     - 31 and one register, 16
   * - Detailed-route violations
     - 0
     - 0 (the incremental route's own count)
   * - Setup WNS before, after (ps)
     - +9.6, +9.6
     - -81.4, -193.2
   * - Hold WNS before, after (ps)
     - -0.1, -0.1
     - +6.0, +5.8
   * - Worst setup, hold through the patch (ps)
     - +231.3, +20.4
     - -193.2, +56.1
   * - Equivalence with the synthesis, with the patched RTL
     - equivalent, equivalent
     - equivalent, equivalent
   * - Scan shift
     - pass, chains of 3,169, 3,169, 3,168 and 3,167 flops
     - pass, ``conflict_winner`` behind ``u_crossbar.g_port[1].tail[3]``
   * - Sign-off equiv, frozen, slack
     - pass, pass, pass (setup +4.8 ps, hold +2.9 ps)
     - pass, pass, fail (setup -166.9 ps, hold +0.9 ps)
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 39, 40, 0, 0
     - 32, 16, 0, 0

ECO B misses setup
==================

ECO B makes port 0's grant depend on the same-bank comparison, which lies
on the QM's lookup path. Sign-off reads::

    fail setup/func/SS: -0.16689 ns (at least 0), u_qm/lk0_same2 to u_arbiter.rc_cell[15]$_DFF_P_/D;
    384 of 11562 endpoints miss, by 8.412 ns in all

The same path in the layout tool after sizing::

    430.1  759.4 ^ u_qm/lk0_same2 (mmu_qm)
     53.4 1064.3 v _18138_/Y (XNOR2x1_ASAP7_75t_L)
     95.4 1159.7 v eco_cell_6/Y (AO33x2_ASAP7_75t_L)
    100.2 1259.9 v eco_cell_8/Y (AO32x2_ASAP7_75t_L)
     43.1 1303.0 ^ eco_cell_10/Y (INVx11_ASAP7_75t_L)
          1700.9   data arrival time
          -193.2   slack (VIOLATED)

The new grant logic takes three levels after the comparison, because it
keeps the structure of the patched synthesis. Sizing, which may change the new
cells and their drivers, resized five new cells and took the patch from
-332.6 to -193.2 ps. New cells are made in LVT. A grant built in two levels after the
comparison would save about 150 ps, but that needs the patch logic to be
mapped again for its inputs' arrival times, which was not tried.

Not checked
===========

Only equiv, frozen and slack of the sign-off were run on the ECO layouts.
The routing, DRC, LVS and the rest of the sign-off, the gate-level workload
and the four-state run on the ECO netlists were not run. The top ECO was
made on the top's routed database as it stood at the time of the run, whose
own setup WNS is -81.4 ps, and must be made again on the top's final
database.
