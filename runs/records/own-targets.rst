============================================
Own target checks: first runs on early data
============================================

The sign-off times each level alone, with the partitions as blocks timed by
their Liberty views at the top, and counts the clock skew of one level's own
registers. The checks below cover what it leaves out: timing of the whole
chip flat, clock arrival across the hierarchy, the SLVT share, the channels
between partitions and the starting utilization. They are the make targets
of ``tools/targets.mk``, and ``make targets-check`` runs them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Make target
     - Script
   * - Setup and hold, whole chip flat, both modes, SS and FF
     - ``flat-timing``
     - ``scripts/flat_timing.tcl``
   * - Clock insertion delay and skew, each partition alone and flat
     - ``clock-latency``
     - ``scripts/clock_latency.tcl``
   * - SLVT at most 35% of each level's cells
     - ``vt-share``
     - ``scripts/vt_share.py``
   * - Channels between partitions at most 12 um, die outline
     - ``channels``
     - ``scripts/check_channels.tcl``
   * - Starting utilization 46% (bank) and 48% (QM)
     - ``utilization``
     - ``scripts/measure_utilization.tcl``, ``scripts/check_floorplan.tcl``

Each target reads ``build/flow/LEVEL/final.v``, ``final.spef`` and the
top's ``final.def`` unless you name other files on the make command line
(``FINAL_NETLIST_LEVEL``, ``FINAL_SPEF_LEVEL``, ``FINAL_DEF_suir_mmu``,
``START_NETLIST_LEVEL``, ``START_DEF_LEVEL``). Flat timing and the clock
report stop with an error when a netlist, a parasitics file or the link
fails, or when more than ``UNANNOTATED_LIMIT`` (10) loaded nets have no
extracted wires.

How flat timing is set up
=========================

The top's netlist is linked with the four bank instances and the QM kept as
modules (``link_design -hier``), and each partition's SPEF is read at its
instances with ``read_spef -path``. One session times one mode at one
corner, so that no clock latency of one corner leaks into the other. The
top's constraints are read after the parasitics with the clock tree marked
as built, and the top's SPEF is read again after them, because a load set in
the constraints is timed wrongly until then. The kit's macros get the same
10% derate as in the partitions' constraints, since the top's constraints
derate only the partition views. Port delays count from the mean clock
arrival of every register in the flat design, partitions included, so the
port paths differ a little from the top's own sign-off.

The clock report takes the derates off and gives the nominal arrival of the
rising clock edge at every register and macro clock pin, from the clock
ports of the level that is read. In the flat run the partitions' sinks are
listed by instance, as seen from the top's ``clk`` pin. There is no limit on
skew in the specification, so the report fails only when a register or
macro clock pin has no propagated clock.

Results
=======

Measured at commit af85313. None of these figures is on the final data of
every level. The QM had reached its final views. The bank had reached its
clock tree, in a database made with floorplan settings that were not yet
committed, and its routing had not passed. The top had no synthesis,
floorplan or layout from the flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Figures
     - Verdict
   * - SLVT share, QM
     - ``mmu_qm/final.v``, final
     - 0 of 64,033 cells (RVT 77.3%, LVT 22.7%)
     - pass
   * - SLVT share, bank
     - netlist of ``4_cts.odb``, clock tree
     - 0 of 22,236 cells (RVT 79.2%, LVT 20.8%)
     - pass, not final
   * - Starting utilization, bank
     - ``synth.v`` on ``2_floorplan.def``
     - 45.93% (14,603 cells, 2,202.1 um2, macros 13,202.1 um2, core
       191.97 x 174.69 um)
     - pass
   * - Starting utilization, QM
     - ``synth.v`` on ``2_floorplan.def``
     - 47.97% (54,628 cells, 8,756.5 um2, macros 408.6 um2, core
       112.86 x 169.29 um)
     - pass
   * - Clock, QM alone, SS
     - final, extracted
     - flops 264.4 to 288.3 ps (mean 276.8), skew 23.9 ps; macros 265.2 to
       267.2 ps
     - pass
   * - Clock, QM alone, FF
     - final, extracted
     - flops 165.3 to 180.9 ps (mean 173.6), skew 15.6 ps; macros 169.0 to
       174.9 ps
     - pass
   * - Clock, bank alone, SS
     - clock tree, wires estimated from placement
     - flops 352.6 to 363.6 ps (mean 356.4), skew 11.0 ps; macros 352.1 to
       360.4 ps
     - pass, not final
   * - Clock, bank alone, FF
     - clock tree, wires estimated from placement
     - flops 212.2 to 229.8 ps (mean 220.4), skew 17.7 ps; macros 220.7 to
       229.7 ps
     - pass, not final
   * - Flat timing, flat clock arrival
     - no top netlist from the flow
     - not measured
     - open
   * - Channels and die outline
     - no top layout
     - not measured
     - open

The bank's estimated parasitics lack 224 loaded nets (``scan_en``,
``test_mode`` and nets of repair buffers), so its clock runs were made with
the limit raised. The QM's extracted SPEF leaves no loaded net without
wires.

Checks seen to fail
===================

Each check was run once on an input made bad on purpose, in a scratch
folder. The flat runs used a top netlist synthesized there from the RTL
against views of the partitions' clock-tree databases. That netlist has no
clock tree, so its timing figures (setup -2,069 ps at SS) say nothing of the
design and are not recorded as results.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``vt-share``
     - QM final netlist with every second RVT cell renamed to SLVT
     - ``vt mmu_qm: FAIL, SLVT 38.63 % of 64,033 cells and 42.32 % of
       10596.1 um2 (limit 35 %)``
   * - ``utilization``
     - bank netlist with 4,000 extra BUFx4 cells
     - ``utilization mmu_bank: FAIL, 47.15 % (target 46.0 %)``
   * - ``channels``
     - stand-in DEF of the top (the five partitions at the planned places)
       with banks 1 and 3 moved 2 um east
     - ``FAIL vertical channel u_bank0 to u_bank1: 13.610 um wide``, and
       ``channels: FAIL, 2 of 6 channels over 12 um or overlapping``; the
       same DEF unmoved passes with 11.61 um and 11.98 um
   * - ``clock-latency``
     - top netlist with the clock pin of ``u_bank2`` left open
     - ``clock suir_mmu slow: FAIL, 3112 register or macro clock pins
       without a clock``
   * - ``flat-timing``
     - top SPEF missing
     - ``ERROR: parasitics .../suir_mmu/final.spef for the top are missing``
   * - ``flat-timing``
     - QM netlist left out
     - ``ERROR: link of suir_mmu: ORD-2013`` (no module ``mmu_qm``)
   * - ``flat-timing``
     - no top SPEF in the list, default limit
     - ``parasitics: 12148 loaded nets without wires, 511 with loads not
       joined to their driver (limit 10 together)`` and an error

Open
====

Flat timing, the flat clock report and the channel check wait for the
top's final netlist, SPEF and DEF. The nets that cross a partition's
boundary are described half in the partition's SPEF and half in the top's,
and whether the layout tool joins the two halves has not been seen yet: with
the top's SPEF missing, 511 boundary nets show as not joined. The aspect
ratio of the outline is printed by the channel check but judged by the
sign-off's own goal.

Final layouts
=============

``make targets-check`` passed on the final layouts (run targets-2: bank-final-3,
qm-final-3 and top-final-2, commits d7e85d5, 0dd8127 and ec5b2ed). The first
run on the final layouts (targets-1, with bank-final-2 and top-final-1) had
failed flat timing by -19.6 ps of setup at nine endpoints and -0.3 ps of hold
at one.

.. list-table::
   :header-rows: 1

   * - Check
     - targets-2
   * - SLVT share
     - 0% at every level (bank 22,229 cells, QM 64,333, top 44,600)
   * - Starting utilization
     - bank 45.97%, QM 47.97%
   * - Channels
     - six channels, 11.610 um vertical and 11.976 um horizontal
   * - Clock arrival, whole chip at SS
     - 520.2 to 599.9 ps at 28,253 flops, spread 79.8 ps
   * - Flat setup, worst
     - +11.6 ps (func, SS)
   * - Flat hold, worst
     - +8.6 ps (func, FF)
