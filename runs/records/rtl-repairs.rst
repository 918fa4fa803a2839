=====================================
RTL repairs after the freeze, layouts
=====================================

Directed tests at the pins found six faults in the frozen RTL of both
revisions, and each was mended in the RTL and in the ECO patches where they
touch the same lines (design review, DR-7, DR-13, DR-19 to DR-22). This record
covers the layouts that the repairs changed: every level of both revisions
was laid out again from the sources. Figures marked "flow" come from the
router's timer on its own extraction; figures marked "sign-off" come from
``signoff run`` with the checks named, or from the whole run where that is
said.

The repairs
===========

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Level
     - Change
   * - Pushout reserved a queue whose last cell had just been popped
     - QM
     - the sampler's table check reads the queue counts, not the registered
       ``qstat_nonempty``
   * - A replay read waited without bound beside the other port's reads
     - top
     - a replay read claims its bank after three cycles of waiting, and a
       drop link read after two refusals
   * - A read port stopped for good under a periodic ``outN_ready``
     - top
     - an empty output register loads whatever ``outN_ready`` is
   * - Link-write queue overflow (DR-20) and lost write rate
     - bank, QM, top
     - a bank's hold stops the link-write lanes to it, buffers of 32 entries,
       credits held by a full buffer alone
   * - A junction write was dropped before its parent left the queue
     - QM
     - every link write is dropped once its parent cell has been popped
   * - The held snapshot changed across a core reset
     - top
     - no reset reaches the held snapshot, and the ring reads it as 0 until a
       snapshot is taken with the core ready

The testbench keeps its twelve runs: ``+test=ready`` also runs the periodic
``outN_ready`` patterns and the replay beside reads of its bank, and
``+test=link_writes`` runs both overflow cases, the waiting junction writes
and the write-rate window. The twelve runs took 37.4 s together on this
machine with two layouts running beside them.

Layout changes
==============

The queue manager grew with the link-write buffers. Synthesis gave 54,632
cells before the repairs and 57,852 after them (61,208 with the buffers'
first version, whose pop counters the drop on the parent's pop replaced), and
its floorplan, sized for 48% utilization, went from 112.86 x 169.29 um to
115.56 x 173.34 um of core.

Power bands
   The top's grids over the partitions placed their M6 band and mesh at
   offsets set for a 171.45 um queue manager. The first top floorplan with a
   taller queue manager stopped on the grid's own check (VDD band of u_qm
   0.171 um off the middle of its straps). The offsets now follow each
   partition's middle (3ce86fd).

Output register enable
   The empty-register load put ``outN_ready`` through an OR2 ahead of its
   fan-out tree to the 512 data enables. On top-trial-1 the routed top read
   -50.8 ps at SS (flow, two corners) on ``out0_ready`` to
   ``u_crossbar.g_port[0].data[59]``, 71.7 ps of it in the OR2x6. Each 32-bit
   slice now has its own copy of the valid flag (ac1c3d4), and top-trial-3 read
   +2.1 ps after the functional repair (flow, one corner).

Slow buffers on long wires
   Sign-off's slack check on top-trial-3 read -27.0 ps at SS, 43 endpoints
   short, from the west strip's write-data registers to bank 1 and from bank
   0's read data to the east edge's output registers:

   .. code-block:: text

      fail setup/func/SS: -0.027048 ns (at least 0),
        u_ingress.write_data[997]$_DFF_P_/QN to u_bank1/wr_data1[485];
        43 of 11643 endpoints miss, by 0.2252 ns in all

   Each of the worst paths held two BUFx2 driving 14 to 17 fF of routed wire
   in 113 to 128 ps, which the repair had left. The routed repair now gives
   such buffers a stronger cell. Taking every small buffer on paths under the
   margin (top-trial-4) swapped 12,385 cells and gained nothing. Taking only
   stages over 80 ps (top-trial-5) swapped 17, and the routed top's two-corner
   report went from -16.5 to -1.4 ps.

Slew of the bank's scan enable
   The bank's whole sign-off on bank-trial-2 (run signoff-bank-rtl-1) passed
   27 checks and failed the electrical check:

   .. code-block:: text

      fail slew/func/SS: 23 pins over; worst u_read_path.u_output_gate.u_icg/SE
        0.3815 ns (at most 0.32), u_free_list.push_cell[2][8]$_DFF_P_/SE 0.3552 ns

   The placement repair's 20% slew margin, which the queue manager already
   had, did not move the bank's layout at all (bank-trial-3 repeated
   bank-trial-2). The functional constraints hold ``scan_en`` at 0, so
   neither the repair nor the flow's timer propagates a slew on its tree,
   and a first routed slew step that read the slews with the constants in
   place found no net (bank-trial-4). The partitions' routed repair now lifts
   the SDC's case-analysis constants while it reads the extracted slews,
   gives each net over 80% of the limit the weakest stronger driver of its
   function that brings it under, routes it again and puts the constants
   back (595e961). On bank-trial-5 it took the scan-enable net from 394.4 to
   231.5 ps (BUFx3 to BUFx8), and on qm-trial-5 four nets under 256 ps.

.. code-block:: text

   route_eco: 2 nets over the slew target of 256 ps
   route_eco: net net1857, 275.1 ps at BUFx2_ASAP7_75t_R, 208.6 ps at BUFx3_ASAP7_75t_R
   route_eco: net net1884, 394.4 ps at BUFx3_ASAP7_75t_R, 231.5 ps at BUFx8_ASAP7_75t_R

Results on the new layouts
==========================

Sign-off's slack and electrical checks passed on each base level of the new
layouts (runs bank-se-2, qm-se-2 and top-se-2, commit 595e961):

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``mmu_bank``
     - bank-trial-5
     - +8.1
     - +14.9
   * - ``mmu_qm``
     - qm-trial-5
     - +2.9
     - +0.8
   * - ``suir_mmu``
     - top-trial-7
     - +8.3
     - +9.9

The top gained most from the partitions' new views: its routed layout read
-24.9 ps before the routed repair and +24.9 ps after it, against -83.6 and
+2.1 ps on top-trial-3, and the slow-buffer step found nothing to do.

Whole sign-off
==============

The bank (signoff-bank-rtl-2) and the queue manager (signoff-qm-rtl-1) each
passed their whole sign-off with --record, 28 checks each, on the layouts of
commit 595e961. The bank read +8.1 ps of setup at SS, +14.9 ps of hold at FF
and 0.48% drop, the queue manager +2.9 ps, +0.8 ps and 0.70%.

The top's whole sign-off (signoff-top-rtl-1 on top-trial-7) passed 28
checks, levels included, and failed one goal:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail die_area_um2: 2.6954e+05 (at most 2.671e+05)

The queue manager's floorplan keeps a width to height of 0.667, so the
link-write buffers made it 2.7 um wider, and the top keeps its 1.3:1 ratio by
growing taller as well. A trial at 0.636 (qm-trial-6, not committed) kept the
queue manager's core at 112.86 um wide and brought the top back to 588.816 x
453.600 um (top-trial-8). The queue manager passed sign-off's slack and
electrical checks there, but the top did not (top-se-8):

.. code-block:: text

   fail setup/func/SS: -0.006931 ns, out1_ready to u_crossbar.g_port[1].data[174]; 16 endpoints
   fail setup/shift/SS: -0.21191 ns, rst_n to u_crossbar.g_port[1].slice_full[8]; 65 endpoints

The shift-mode path is the raw reset's 1 ns bound. Read on the routed
database of the same layout rebuilt from the committed change (top-trial-9),
it runs from ``rst_n``'s input buffer to the test bypass NAND2x1 beside the
core reset synchronizer, and from there to a halfway buffer that the slew
repair had placed 62 um to the south, because the net's farthest load lay
there. That buffer took every load of the net, also the AND2x6 4 um from the
NAND2x1 that feeds the reset tree, so the tree's signal ran south and back:

.. code-block:: text

   _17687_ (NAND2x1) at (447.1, 302.1) drives 81.3 um to slew_halfway_buffer_0 at (445.9, 240.6)
   slew_halfway_buffer_0 drives 273.7 um to five loads, among them _17689_ (AND2x6) at (451.4, 299.4)

The top's routed repair changed in three places (commit e2d07d1):

- a halfway buffer takes only the loads nearer to it than to the driver;
- shift mode is checked and repaired once more after the slew rounds, on the
  routed wires, since routing and those rounds come after its first repair;
- the hold session repairs functional setup first when it is negative,
  because the setup session routes again in shift mode after its
  functional repair.

.. list-table::
   :header-rows: 1

   * - Step, slow session
     - top-trial-9
     - top-trial-10
   * - Functional setup after repair
     - +8.1 ps
     - +8.1 ps
   * - Shift mode before routing
     - +58.5 ps
     - +61.9 ps
   * - Shift mode after the slew rounds
     - -192.5 ps
     - -20.8 ps, repaired to +60.0 ps
   * - Functional setup at the hold session's start
     - -3.0 ps
     - -4.7 ps, repaired to +7.4 ps
   * - Final, two-corner session
     - -3.1 ps / +13.0 ps
     - +7.8 ps / +13.0 ps

Sign-off's slack and electrical checks passed on top-trial-10 (top-se-10):
setup +0.4 ps at SS on ``out1_ready`` to read port 1's output data, hold
+12.9 ps at FF, and +43.5 ps in shift mode on the raw reset's bound. The die
is 588.816 x 453.600 um, 267,087 um2.

The project's own checks
========================

The gate-level workload and directed runs passed on the final netlists of the
new base (gate-6: 1.736 reads per cycle, latency 8 to 8, 2.000 directed reads
and writes), and so did the check of every hand-off view (views-8). The
target checks (targets-10) passed the SLVT share (4.16% of the top), the
starting utilization, the channels and the clock latency, and failed the flat
timing on hold at SS:

.. code-block:: text

   flat func slow: hold WNS -8.8 ps, TNS -86.4 ps, 13 violating endpoints
   flat func fast: hold WNS 10.2 ps, TNS 0.0 ps, 0 violating endpoints

Each failing path runs from ``out1_ready`` to read port 1's output data
register, through the slice's OR2 in 118 ps. The flat session takes its input
delays from the register nearest the mean clock arrival of all registers, the
partitions' included, and that register's clock comes 102 ps before the output
register's. The top's own sessions take the mean of the top's registers and
read +9.9 ps at FF (top-se-2). The timing models' sessions of views-8, which
have no driving cell on the inputs, read -1.7 ps at SS and -14.8 ps at FF on
the same cone. The cone's setup slack is +8.3 ps at SS, the top's worst, so a
hold delay there would cost setup. The failure stands open.

ECO A on qm-trial-5 adds 34 cells and removes 44 (eco-a-trial-2). ECO B on
top-trial-7 does not close (eco-b-trial-2). The patch's rectification added
158 cells and a register and removed 93, and four of its cells stand in
series on a replay path that was already deep in the repaired arbiter:

.. code-block:: text

   u_crossbar.g_port[1].issue[1] ... eco_cell_54 (OR3x2), eco_cell_56 (AND2x4),
     eco_cell_58 (AND4x2), eco_cell_62 (AO32x2) ... u_arbiter.rc_cell[20]
   slack -141.6 ps at SS (flow)

The ECO's repair then grew the patch to 1,135 cells added, 260 resized and 59
moved, past the specification's limit of 150 added, and left the slack as it
was.

The random patterns of the patch generator never held a same-bank conflict
with the turn flop set, so its search accepted 179 single-pin moves deep in
the read-command logic. The generator now also takes the solver's proofs of
changed sinks as patterns (``--witnesses``, ECO B alone), which moves the
whole nets of the port-0 request and the port-1 grant first, and the ECO B
patch keeps ``want`` and ``same_bank`` as nets, so the patch takes both
requests as routed (eco-b-2: 55 cells and a register). The ECO's setup repair
now sizes first and buffers only the nets of the new cells and their drivers
(eco-b-3). The change makes port 0's grant wait for port 1's request, which
arrives as late as port 0's own, and the routed arbiter rebuilds the requests
in many places, so about 150 endpoints still miss by up to 67 ps with sizing
alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch added / removed
     - Final added / removed / resized / moved
     - Setup at SS (ps)
   * - eco-b-trial-2
     - 158 and a register / 93
     - 1,135 / 93 / 260 / 59
     - -141.6
   * - eco-b-2
     - 55 and a register / 41
     - 932 / 41 / 276 / 38
     - +13.4
   * - eco-b-3
     - 55 and a register / 41
     - 289 / 41 / 93 / 23
     - +14.4

Sign-off's slack and electrical checks pass on eco-b-3 (ecob-se-3, +8.3 ps
at SS on the base's ``out0_ready`` cone, +9.9 ps at FF), and the patched
layout is equivalent to the patched RTL, but 289 added cells break the
specification's limit of 150.

The top's ECO repair was held to RVT and LVT, while the top's own routed
repair takes SLVT. With SLVT open to the ECO's sizing (commit 80b40e1) and the
new base top-trial-10, the generator's patch adds 22 cells and a register and
removes 8, and the repair closes it with 27 Vt swaps and 12 buffers
(eco-b-4). The patch is smaller than on top-trial-7 because the routed
netlist of the new base offers other cut points, so the two changes are not
judged apart.

.. code-block:: text

   eco: routed, setup WNS -90.3 ps (slow), hold WNS 13.0 ps (fast)
   [INFO RSZ-0051] Resized 36 instances: 8 up, 0 up match, 1 down, 27 VT
   [INFO RSZ-0040] Inserted 12 buffers.
   eco: 35 cells added, 8 removed, 38 resized, 2 moved

The layout's netlist is equivalent to the patched synthesis and to the
patched RTL, and sign-off's slack and electrical checks pass (ecob-se-4):
setup +0.08 ps at SS on the same ``out1_ready`` cone as the base, whose cells
the ECO leaves as they are, and hold +12.9 ps at FF. The 0.35 ps lost there
comes from the ports' reference register, which the SDC picks at the mean
clock arrival: with the ECO's new register it is another one, clocked 0.5 ps
later. ECO A on qm-trial-7 adds 34 cells and
removes 40 (eco-a-trial-3), and is equivalent to its patched RTL.

Release sign-off
================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of commit
020601c (release-3, 05:05 to 08:36). It rebuilt every level, and the
layouts came out as in the working build (the top's final path report has
the same checksum as top-trial-10's). Its whole runs and checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Minutes
   * - ``mmu_bank``
     - bank-trial-5
     - SIGNOFF PASS, 28 passed
     - 13
   * - ``mmu_qm``
     - qm-trial-7
     - SIGNOFF PASS, 28 passed
     - 42
   * - ``suir_mmu``
     - top-trial-10
     - SIGNOFF FAIL, 27 passed, ir and drc failed
     - 55
   * - ``mmu_qm_eco_a``
     - eco-a-trial-3
     - SIGNOFF PASS, 29 checks
     - 48
   * - ``suir_mmu_eco``
     - eco-b-4
     - SIGNOFF FAIL, 28 passed, ir and drc failed
     - 53
   * - own checks
     - all
     - targets, gate, eco-scan-shift and eco-gate PASS
     -

The top's two failures:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1213 s
           fail drop/VDD: 1.5116 % (at most 1.5), 10.6 mV at rebuffer29513 (24.516, 148.77)
   FAIL  drc          3 of 4 items passed, 3285 s
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (454.69, 98.32) in suir_mmu

The drop was 1.41% of VDD on top-trial-7, also at 24.5 um. Read along a
row at 148.8 um, the drop is 3.2 to 4.1 mV from the die's west edge to 14 um,
4.8 mV at 16 um and 10.6 mV at 24.5 um. The top grid's last M5 pair in the
west strip stands at 20.5 um and its M6 straps end there, while the rows, full
of write-data drivers, run on to the banks' halo at 24.8 um. Those rows are
fed along their M1 and M2 rails alone.

The V4 marker lies at the queue manager's pin ``desc1_queue[2]``. The
queue manager's router ended the pin's wire with a V4 at 0.204 um inside the
edge, within the pin's shape, and the top's router put its own V4 at 0.252 um,
24 nm away. The abstract holds no cut shapes, so the top's router could not
see the other via. The DRC deck ran on 543 of the die's 2,714 windows.

Three trials, kept out of the tree, went at these causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - top-trial-11
     - an M5 pair at 23.8 um in the west strip
     - drop 1.07% of VDD and 1.30% of VSS (ir-11); setup -10.7 ps at SS on
       ``out1_ready`` (flow +7.7 ps)
   * - top-trial-12
     - the same, the partitions' cuts in the pin windows as obstruction,
       setup kept at the routed repair's margin while hold is repaired
     - setup -10.3 ps at SS, one endpoint of ``out0_ready`` (flow +10.1 ps)
   * - top-trial-13
     - the same, with 20 ps more input delay on ``outN_ready`` in the routed
       repair
     - setup -10.0 ps at SS, three endpoints, and three slew faults; the
       router left one cut short between a top V3 and a bank's cut
       obstruction

Sign-off reads the ready cones 7 to 20 ps worse than the flow's sessions. It
takes a reference register for the ports' budgets that is clocked up to
12.5 ps later, and on top-trial-11 its worst path ran through another branch
of the cone than the flow's. So the IR fix moves the layout enough to lose
the cone's thin margin. The next work is to give the ready cones a margin that
the flow sees, to add the extra M5 pair, and to keep the top's vias off the
partitions' cuts at the pins without blocking the pins.
