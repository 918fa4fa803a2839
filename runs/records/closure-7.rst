=======================================
Flat hold of the ``outN_ready`` cones
=======================================

Release-6 (commit 224a68d) gave SIGNOFF PASS at every level of both
revisions, but ``make targets-check`` failed on flat hold at SS: -6.8 ps at
``u_crossbar.g_port[0].data[102]``, and -1.1 and -1.0 ps at ``data[114]`` and
``data[112]``, in the functional and the shift session. The release did not
time the ECO revision flat. This round finds the cause, adds a stage to the
top's flow that repairs it, times both revisions flat, and signs both off
again.

Figures marked "flow" come from the router's timer on its own extraction;
figures marked "sign-off" come from ``signoff run``, with the checks named
where ``--only`` was used.

The fault
=========

``make flat-timing-eco`` (flat timing with ECO A's queue manager and ECO B's
top, a target added in this round) on release-6's ECO layouts read hold at SS
of -7.1 ps in both sessions, with 4 violating endpoints: ``data[102]``
-7.08 ps, ``data[114]`` -1.36, ``data[112]`` -1.21 and ``data[116]`` -0.12
(flat-eco-1). Flat hold at FF was +10.4 ps on both revisions.

The worst path starts at ``out0_ready``, whose minimum input delay of 0
counts from the register that the SDC picks at the mean clock arrival
(``at_mean_arrival clk``). It passes ``input17``, ``rebuffer5832``,
``remap26603``, ``rebuffer13371``, ``rebuffer26794`` and ``_21866_`` and
ends at a register of the ``out0_ready`` cone whose clock comes late on
purpose, 709.7 ps at SS through ``ready_skew36268``, to give the cone its
setup. Its hold margin is therefore the gap between that late clock and the
clock of the reference register.

The two sessions pick different reference registers. A flat session of the
whole chip (clock-probe-1, on top-trial-37) counted 3,218 rising-edge
registers in the top, 3,112 in each bank and 13,124 in the queue manager:

.. list-table:: Mean clock arrival, midway between early and late (ps, clock-probe-1)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - the top's own
     - 641.0
     - 371.2
   * - the banks' (four)
     - 595.7 to 603.7
     - 364.9 to 373.2
   * - the queue manager's
     - 623.5
     - 393.4
   * - the whole chip
     - 615.1
     - 380.4

Flat timing takes the chip's mean, which the partitions' registers set, and
picks ``u_qm/u_head_window.head_valid[161]`` at SS (570.6 ps early). The
top's sign-off session and the flow's routed repair time the top on the
partitions' views, in which the partitions are cells, so they take the mean
of the top's own registers and pick ``u_crossbar.g_port[1].stage_bank[5]``
(598.9 ps early). At SS the chip's reference comes 28.2 ps earlier, and the
cone's hold reads that much worse flat: the routed repair had kept its
5 ps margin against the top's reference, and sign-off's top run read +27.4 ps
of hold at SS. At FF the chip's reference
(``u_bank1/u_free_list.commit_ptr[1][0]``, 353.6 ps early) comes 6.5 ps after
the top's (``u_config_crossing.toggle_seen``, 347.0 ps), so flat hold at FF
is no worse than the top's. Top-trial-36 read +2.9 ps on the same check
(targets-13), with the same repair and no allowance for this difference.

The mend
========

A stage after the top's routed repair (commits 0834a11 and a23429a) writes
the routed top's netlist, and for each corner a flat session
(``flow/suir_mmu/flat_reference.tcl``) reads it with the partitions'
netlists and parasitics, as flat timing does, and writes the early and late
clock arrival of the register that the SDC picks there. A session of the same
corner on the routed top (``flow/suir_mmu/route_flat_hold.tcl``) compares it
with the top's own reference; where the chip's is earlier, it moves the
``outN_ready`` ports' minimum input delay earlier by the difference, on the
same reference, and repairs hold to ``FLAT_HOLD_MARGIN`` = 5 ps. Setup is
timed there from the top's own reference, as sign-off times it, and the hold
repair takes no path below it. The cones' SLVT cells keep their size. The
clock tree does not change in this stage, so the reference found before it
holds after it.

The top was built again from synthesis with the stage (top-trial-38, commit
a23429a). Every stage up to the routed repair gave top-trial-37's results
again: the routed repair's database and parasitics are byte for byte those
of release-6's build. At SS the session read the shift as -28.2 ps and
``out0_ready``'s worst hold as -6.6 ps before the repair (``out1_ready``
+26.0 ps); the repair added 748 hold buffers (713 BUFx2, 35 BUFx4), 574 of
them at register data inputs, and resized 171 cells. Every other endpoint had
kept at least 12.4 ps of hold in the routed repair's two-corner session, so
only paths from ``out0_ready`` were under the margin.
Detailed routing left no violation. After it the session read +11.4 ps on
``out0_ready`` and +29.5 ps on ``out1_ready`` against the chip's reference,
and setup at +27.8 ps (flow). At FF the shift is +6.5 ps, and the stage left
the layout as it was. The final report read +29.7 ps of setup and +12.4 ps of
hold (flow, two corners); the top has 43,351 cells and 5,302.4 um2 of cells
(748 and 59.5 um2 more than top-trial-37).

ECO B on it (eco-b-18) adds 31 cells, removes 18, resizes 81 and moves 7, as
on top-trial-37; its flow report read +16.0 ps of setup and +12.4 ps of hold,
with 43,364 cells. The ECO layout step does not run the flat hold stage: the
ECO top keeps the base's hold buffers, and ``make flat-timing-eco``, now one
of the release's checks (``eco-flat``), times it flat.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make flat-timing`` (targets-14), base
     - PASS: hold +11.0 ps at SS and +10.4 ps at FF in both sessions, setup
       +17.5 ps at SS
   * - ``make flat-timing-eco`` (flat-eco-2), ECO revision
     - PASS: hold +12.4 ps at SS and +10.4 ps at FF in both sessions, setup
       +15.9 ps at SS
   * - ``make cut-spacing`` (cuts-3)
     - PASS, no pair under the rule on any level of either revision
   * - sign-off slack, electrical, clocks and routing on top-trial-38
       (top-so-38)
     - pass; setup +9.6 ps at SS (``out1_ready``), hold +36.0 ps at SS and
       +9.8 ps at FF

Release sign-off
================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of c3675c2
(release-7, from 21:17), with top-so-38 and CI (ci-9) beside it for its
first hour. It built every level of both revisions again and gave the
working build's layouts: the final DEFs of both tops are byte for byte those
that top-so-38, targets-14 and flat-eco-2 read. Each run wrote its figures to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Minutes
   * - ``mmu_bank``
     - bank-trial-5
     - SIGNOFF PASS, 28 passed
     - 8
   * - ``mmu_qm``
     - qm-trial-7
     - SIGNOFF PASS, 28 passed
     - 37
   * - ``suir_mmu``
     - top-trial-38
     - SIGNOFF PASS, 29 passed
     - 47
   * - ``mmu_qm_eco_a``
     - eco-a-trial-3
     - SIGNOFF PASS, 29 passed
     - 38
   * - ``suir_mmu_eco``
     - eco-b-18
     - SIGNOFF PASS, 30 passed
     - 45

The top's whole run read setup +9.6 ps at SS, hold +36.0 ps at SS and
+9.8 ps at FF, port skew 36.2 ps at SS, a static drop of 1.07% of VDD and
1.30% of VSS, and no DRC marker on its 543 windows. The ECO top's read the same setup, hold,
port skew and drop, no DRC marker on its 543 windows, and no change to the
frozen pins, outline or clock tree. ECO A's read
+3.5 ps of setup and +22.1 / +3.1 ps of hold at SS / FF, as in release-6.
The bank's and the queue manager's read as in release-6.

Every one of the project's own checks passed in the same call: targets
(flat timing of the base, +11.0 ps of hold at SS and +10.4 ps at FF, +17.5 ps
of setup), gate, cuts, eco-scan-shift, eco-gate, eco-cuts and eco-flat (flat
timing of the ECO revision, +12.4 and +10.4 ps of hold, +15.9 ps of setup).
The summary is kept in ``runs/signoff/release-7.txt``.

Left open
=========

- The ECO layout step keeps the base top's hold repair and does not repeat
  the flat hold stage; an ECO that moved cone registers or changed the
  partitions' clock trees would rely on ``make flat-timing-eco`` to show a
  miss.
- Sign-off's DRC still samples a fifth of each level's windows, and outside
  them the metal is measured by nothing but the router's own rule check.
- Mutant survivors as before: 5, 26 and 29 on the tops; 0, 15, 17, 91 and 100
  on the queue manager; 8, 26, 28, 100 and 107 on the bank.
