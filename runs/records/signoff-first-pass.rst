=================================
Sign-off: first pass, every level
=================================

The whole sign-off ran at each level in both modes, the partitions first and
one whole run at a time. The checks that the command does not make ran as the
project's own targets and gate-level simulations on the same final netlists.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Failed checks
   * - ``mmu_bank``, bank-final-2 (0dd8127), whole run
     - fail, 27 passed
     - slack: setup -0.2 ps at one write input, hold -3.5 ps at two write inputs
   * - ``mmu_bank``, bank-final-3 (d7e85d5), slack and electrical only
     - fail
     - slack: hold -4.0 ps at the same two write inputs; setup +0.04 ps
   * - ``mmu_qm``, qm-final-3 (0dd8127), whole run
     - SIGNOFF PASS, 28 passed
     - none
   * - ``suir_mmu``, top-final-2 (ec5b2ed), whole run
     - fail
     - crossings, equiv, rtl, electrical, slack, ir, routing, lvs (and the checks listed in the open items)

The top's failures, with their figures and causes, are the ``suir_mmu`` rows
of the open items (``signoff/pending``). Its crossings were unlisted in that
run; they are listed now, and a run of the crossings check alone passes. The
others need layout or RTL work that was not done: the top's scan connections
to the partitions belong in the RTL, the M5 track at each partition's edge
must be closed to the top's router, the grid over the QM must be denser, and
``outN_ready`` needs a shorter path to the output register's enables.

The first whole runs, on bank-final-1 and on the QM build before qm-final-3,
also failed on gate-level runs from a random start (an RTL assertion fired in
the cycles before the synchronized reset), on unread inputs that had no
listed reason, on 33 scan-enable pins up to 2% over the slew limit in the QM,
and on hold at the QM's inputs (37 endpoints, -5.2 ps). The assertions now
wait for three cycles of reset, the unread inputs are listed with their
reasons, and the QM repairs drivers to 80% of the slew limit and repairs hold
on its routed layout.

The bank's hold miss
====================

The sign-off times an input against the register at the mean clock arrival
of the level, one corner at a time. At FF it takes
``u_read_path.select_data[362]``, clocked at 152.5 ps behind the read-select
clock gate, while the capturing write-register flop is clocked at 190.7 ps::

    wr_data0[412] (in) -> input535 (BUFx2) -> u_write_path.bus_data0[412]/D
    arrival 197.2 ps, required 201.3 ps, slack -4.0 ps

The flow reads both corners in one session and times the same input against a
later reference, so its repair saw +3.7 ps and added no hold buffer there.
Repairing each corner in a session of its own, or holding the write inputs'
flops to the bank's mean arrival, would close it. Neither was run.

Own checks
==========

``make targets-check`` (targets-2, on bank-final-3, qm-final-3 and
top-final-2) passed: no SLVT cell at any level, utilization 45.97% (bank) and
47.97% (QM) on the floorplan, six channels of at most 11.976 um, and every
register and macro clock pin with a propagated clock. Flat timing across the
hierarchy, with each partition's SPEF read at its instances, passed in both
modes at both corners: worst setup +11.6 ps (func, SS) and worst hold +8.6 ps
(func, FF). The clock reaches the 28,253 flops of the whole chip 520.2 to
599.9 ps after the clock pin at SS, a spread of 79.8 ps.

The gate-level runs on the final netlists (run record Gate-level
simulations) passed: scan shift through every chain of every level, the
four-state run and the workload, which measured 1.729 reads per cycle and a
latency of 8 cycles for every request.
