===========================
Suir-MMU integration notes
===========================

Suir-MMU is the shared cell buffer of one egress slice, delivered as one hard
block in ASAP7 with an outline of 588.816 x 453.600 um (top-trial-38). It takes
cells from the slice's ingress pipeline at its west edge and serves the slice's
egress scheduler at its east edge. The ring, the clocks, the resets and the
scan pins are on its north edge, and the south edge has no pins. Inside it
holds four bank partitions (``mmu_bank``) and the queue-manager partition
(``mmu_qm``), each delivered with views of its own. The block comes in two
revisions, base and ECO, with the same outline, pins, power grid and clock
tree (see Revisions).

The behaviour at the pins is specified in the Suir-MMU interface
specification, and the design in the Suir-MMU specification. This guide gives
what you need to place the block in the chip. Its figures are those of the
base layouts bank-trial-5, qm-trial-7 and top-trial-38. The README's Targets
and results give the verdict of each level's whole sign-off. Every level of
both revisions had its whole sign-off in one release sign-off from a clean
checkout (release-7).

Pins
====

Every signal pin of the top is on M4 at the west and east edges and on M5 at
the north edge. The table lists the pins along each edge, with their place
measured from the die's south-west corner to the pin's placed origin on the
base top's final DEF (top-trial-38).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins
     - Place (um)
   * - west
     - M4
     - ``wr0_data[511:0]``, ``wr1_data[511:0]``
     - y 2.3 to 451.2
   * - west
     - M4
     - ``wrN_valid``, ``wrN_sop``, ``wrN_eop``, ``wrN_queue[6:0]``,
       ``wrN_credit`` (22 pins)
     - y 171.8 to 183.2
   * - east
     - M4
     - ``out0_data[511:0]``, ``out1_data[511:0]``, bit k of both ports side by
       side
     - y 2.2 to 451.3
   * - east
     - M4
     - ``out1_valid``, ``out1_eop``, ``out1_error``, ``out1_ready``
     - y 81.1 to 85.6
   * - east
     - M4
     - ``deq0_valid``, ``deq0_queue[6:0]``, ``deq0_grant``
     - y 86.9 to 106.8
   * - east
     - M4
     - ``deq1_valid``, ``deq1_queue[6:0]``, ``deq1_grant``
     - y 109.6 to 129.4
   * - east
     - M4
     - ``qstat_nonempty[47:0]``
     - y 132.3 to 265.4
   * - east
     - M4
     - ``out0_valid``, ``out0_eop``, ``out0_error``, ``out0_ready``
     - y 266.7 to 271.2
   * - north
     - M5
     - ``ring_in_data[39:0]``, ``ring_in_valid``
     - x 29.1 to 282.5
   * - north
     - M5
     - ``ring_rst_n``, ``scan_in[4:0]``, ``ring_clk``, ``clk``,
       ``scan_out[4:0]``, ``scan_en``, ``test_mode``, ``rst_n``
     - x 286.5 to 308.9
   * - north
     - M5
     - ``ring_out_data[39:0]``, ``ring_out_valid``
     - x 312.9 to 566.3

The west edge has 1,046 pins, the east edge 1,098 and the north edge 98. The
write data pins of each bit are placed as far from the middle of the edge as
the bank pins that they feed, so both data buses span the whole height of the
edge, and the east edge does the same for the read data. The descriptor and
credit pins sit at the height of the horizontal channel between the bank rows,
where the descriptor path leaves for the queue manager. The dequeue and
``qstat_nonempty`` pins face the queue manager's own pins.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 14 14 14

   * - Clock
     - Period
     - Registers
     - Insertion at SS (ps)
     - at TT (ps)
     - at FF (ps)
   * - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - everything but the ring
     - 544.8 to 671.8
     - 417.8 to 500.0
     - 338.4 to 408.1
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring nodes and ring-side registers
     - 191.9 to 206.1
     - 144.3 to 155.8
     - 115.3 to 127.8

The insertion delays are the earliest and latest arrival of the rising clock
edge at a register of the block, the partitions' registers included, as the
top's timing models give them (minimum and maximum clock-tree path at 0 ps
input transition, without derates) in the views of run release-7, on
top-trial-38. The models carry these delays in their arcs, so you need not
add them. Most registers that ``out0_ready`` and ``out1_ready`` enable take
their clock 20 to 50 ps later by the tree builder's estimate, through a
buffer of their own, which gives those inputs' paths room; this is part of
the spread above. The block needs no phase
relation between the two clocks. Every path between them ends at a two-stage
synchronizer or at held data qualified by a synchronized toggle.

.. list-table:: Insertion delays of the partitions alone, from their own views (ps, run release-3)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SS
     - TT
     - FF
   * - ``mmu_bank``
     - 258.9 to 313.7
     - 205.7 to 246.3
     - 170.2 to 207.8
   * - ``mmu_qm``
     - 252.7 to 296.6
     - 192.8 to 226.7
     - 158.5 to 189.1

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous.
Each passes a two-stage synchronizer in its own clock domain before it reaches
any logic, so you need not time either pin to a clock. Hold ``rst_n`` low for
at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, with both clocks running. The Suir-MMU specification, Clocks, resets
and modes, derives these lengths and says what each reset does.

Reset the ingress pipeline with the same core reset, because the block clears
its credit counts with it. In scan shift the synchronizers are bypassed and each
reset pin drives its domain's registers directly, so both pins must stay high
while the chains shift.

Port budgets
============

The budgets are external delays against the clock at the block's pin. The
time left inside the block is the period less the external delay and the 30 ps
setup uncertainty. The hold uncertainty is 10 ps, and every minimum external
delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 10 26 28

   * - Pins
     - Edge
     - External delay
     - Left inside (ps)
   * - ``wrN_valid``, ``wrN_sop``, ``wrN_eop``, ``wrN_queue``, ``wrN_data``
     - west
     - input 450 ps
     - 520
   * - ``wrN_credit``
     - west
     - output 400 ps
     - 570
   * - ``deqN_valid``, ``deqN_queue``
     - east
     - input 550 ps
     - 420
   * - ``outN_ready``
     - east
     - input 550 ps
     - 420, to the output register's hold enable
   * - ``deqN_grant``, ``outN_valid``, ``outN_data``, ``outN_eop``,
       ``outN_error``, ``qstat_nonempty``
     - east
     - output 400 ps
     - 570
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - north
     - 4 ns against ``ring_clk``
     - 5,970
   * - ``scan_in``, ``scan_out``
     - north
     - 4 ns in shift
     - 5,970

In shift mode every other port is timed with the same 4 ns against its clock.
The west budgets assume that the ingress pipeline is placed next to the west
edge, and the east budgets that the egress scheduler sits across a channel.
``outN_ready`` is the one input that is not registered at the pin, so drive it
from a flop close to the east edge.

Timing views and derates
========================

The block closes setup and hold at SS, and hold also at FF, both with 5%
on-chip variation (0.95 early and 1.05 late, on cells and wires) and an
uncertainty of 30 ps for setup and 10 ps for hold. The kit's SRAM macros have typical views only, so the
partitions derate them by a further 10%, and every figure that rests on them is
an estimate.

The timing models are written with the block's own derates in force, and they
take them up in part. The setup and hold checks of the input pins carry the
derates of the paths inside the block, while the clock-to-output arcs and the
clock-tree paths are nominal delays of their corner. No arc carries the clock
uncertainty (run record Hand-off views, Derates in the timing
models). Derate the block's arcs in your analysis as you
derate your own cells, so that the variation reaches its outputs and its clock
tree, and apply your own uncertainty. The macros' derate acts only inside the
partitions, because every partition pin is registered or driven from a flop,
and their own sign-off covers it.

The models are written from constraints without ``set_driving_cell``, because a
driving cell would be counted into every arc. Give the block's inputs the
drivers of your own design. Each model is written in a session that reads only
its own corner's libraries, so the fast model has the fast clock-to-output
delays that hold at the chip depends on.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT) or
0.77 V (FF), with no power switching. Its supply pins are 27 ``VDD`` and 27
``VSS`` stripes on M9, 1.6 um wide and running north to south from y = 2.151
um to y = 453.609 um. The west edges of the ``VDD`` stripes stand at x = 14.76
um and then every 21.6 um, and each ``VSS`` stripe lies 2.6 um west of a
``VDD`` stripe. The ``VSS`` pin also has a shorter M9 stripe off that pitch,
from x = 234.916 um to 236.516 um and from y = 2.151 um to 362.060 um. The
stripes stand for the bumps that feed the slice.

The static IR-drop limit of the block is 3% of the supply per rail (21 mV at
0.70 V). The drops of the levels add, so the limit is shared out as 1.5% for
the top, from the M9 pins to the partitions' pins, and 1.5% inside each
partition. The block's analysis holds every M9 stripe at the supply over its
whole length. You must therefore connect each M9 stripe along its length,
with bumps on every stripe or a chip grid strapped to it, and the drop from the
chip's supply to the stripes is part of the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Level
     - Limit
     - Measured static drop
     - Run
   * - ``mmu_bank``
     - 1.5%
     - 0.48% of VDD, 0.47% of VSS
     - release-3, on bank-trial-5
   * - ``mmu_qm``
     - 1.5%
     - 0.70% of VDD, 0.69% of VSS
     - release-3, on qm-trial-7
   * - ``suir_mmu``
     - 1.5%
     - 1.07% of VDD and 1.30% of VSS
     - release-7, on top-trial-38

Each partition is fed from the top's M6 straps, which cross its M5 supply
straps every 10.8 um, and from a band of M6 straps across the middle of its
supply straps, with M8 straps over the band. Over the banks the M8 pairs
stand at 5.4 um, twice as dense as the top's mesh. The drop analysis loads each of
a partition's supply pins at the middle of its strap, so the band carries that
load straight up to the M9 pins. If you replace a partition, keep its supply
straps on M5, and keep their middles at the same height, or move the band
with them (the floorplan's power-grid script checks that every band meets
the middle of its partition's straps). The partitions' power in the top's
analysis is each one's own sign-off figure. A bank takes 74.45 mW
(release-3), and the queue manager 37.06 mW (release-3).

Scan
====

The block has five scan chains. Chains 0 to 3 shift on ``clk`` and chain 4 on
``ring_clk``, so no chain crosses between the clocks. In shift you set
``scan_en`` and ``test_mode`` to 1 and run both clocks at 10 ns. ``scan_en``
also opens the clock gates, and ``test_mode`` bypasses the reset
synchronizers. Chain k of 0 to 3 enters at ``scan_in[k]``, runs through chain k
of bank 0, bank 2, bank 1, bank 3 and the queue manager, then through a share
of the top's own flops, and leaves at ``scan_out[k]``. Chain 4 holds the ring
domain's flops.

.. list-table:: Chain lengths in flops (run release-7, on top-trial-38)
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Chain
     - Clock
     - Banks (4 x)
     - Queue manager
     - Top
     - Total
   * - 0, 1, 2
     - ``clk``
     - 775
     - 3,280
     - 805
     - 7,185
   * - 3
     - ``clk``
     - 775
     - 3,280
     - 803
     - 7,183
   * - 4
     - ``ring_clk``
     -
     -
     - 225
     - 225

The scan flops of the kit have only an inverting output, so a value is
inverted at every flop it passes. Your test patterns must allow for it.

Revisions
=========

The ECO revision changes the queue manager (ECO A) and the top (ECO B). The
bank is the same in both revisions, and so are the outline, the pins, the ring
registers, the power grid and the clock tree. The specification allows each
ECO at most 150 added cells and 400 moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - ECO revision
     - Change at the pins
   * - ``mmu_bank``
     - as base
     - none
   * - ``mmu_qm``
     - ECO A
     - admission no longer counts cells reserved for eviction as free, and
       pushout never takes a victim from the two lossless classes
   * - ``suir_mmu``
     - ECO B, with the ECO A queue manager
     - a same-bank read conflict goes to the port that lost the last one,
       where port 0 always wins in the base revision

Under uniform random traffic most refusals are bank conflicts. In the base
revision port 1 loses all of them, and in the ECO revision the ports take
turns. The Suir-MMU specification, ECO revisions, gives the rules. Build and
deliver the views of one revision together, because the ECO top's models and
netlist assume the ECO A queue manager.

ECO A on qm-trial-7 adds 34 cells and removes 40, and ECO B on top-trial-38
adds 31, removes 18, resizes 81 and moves 7. Both are within the
specification's limits, and release-7 built the views of the ECO revision from
them. Both had their whole sign-off in release-7 (SIGNOFF PASS), the ECO top
with a static drop of 1.07% of VDD and 1.30% of VSS.
