========================
Closure, fifth round
========================

This round starts from the release sign-off of the repaired design
(release-3, commit 020601c). Both tops ended in SIGNOFF FAIL on two items:
static drop of 1.51% of VDD (base) and 1.52% (ECO) against the top's share of
1.5%, and one V4.S.1-2-3 marker where the top's V4 stood 24 nm from the queue
manager's own V4 at pin ``desc1_queue[2]``. A directed test had also found the
held-snapshot rule of the ring crossing broken by two SNAPSHOT writes in a
row. The bank (bank-trial-5), the queue manager (qm-trial-7) and ECO A
(eco-a-trial-3) do not change. They were built again from the sources on this
machine for the top and gave the recorded figures: bank +0.6 / +15.2 ps,
21,116 cells; QM +4.0 / +1.0 ps, 67,946 cells; ECO A 34 added and 40 removed,
+4.8 / +3.2 ps, 67,940 cells (flow, setup at SS / hold at FF).

Figures marked "flow" come from the router's timer on its own extraction;
figures marked "sign-off" come from ``signoff run --only`` with the checks
named, or from the whole run where that is said.

Two SNAPSHOT writes in a row
============================

Sequence: a snapshot taken with ``core_ready`` = 1, a counter that moves in
every ``clk`` cycle, a read of a held register entering node 0 in ring cycle
c-1 and SNAPSHOT writes in ring cycles c and c+1. The request toggle flips at
the ends of c and c+1, so in c+2 it is back at the value that the synchronized
acknowledge still holds, ``snapshot_busy`` reads 0, and node 3 takes the held
registers while the core loads the second snapshot into them, about 3 ns into
that ring cycle. The assertion of the old rule ("the held registers change
only while ``snapshot_busy`` is high") failed there.

A first mend (337e469) held a SNAPSHOT write while a request was in flight.
It made the old rule true, but it changed the top's synthesis well beyond the
ring registers: the ECO B patch solved on the two synthesized netlists grew
from 22 to 63 cells, and ECO B on the new tops added 371 cells (eco-b-5 on
top-trial-22), 310 (eco-b-6) and 339 (eco-b-7, on top-trial-23) against the
ECO budget of 150. The data itself was right without it: the core loads the
held registers within four ``clk`` cycles of the ``ring_clk`` edge at which
the request flipped, on paths bounded to one core period, so the read takes
the settled second snapshot. 9f793e6 keeps the frozen logic, and the
specification, the interface specification, both crossing reasons and the
assertion state the rule that the design keeps: the held registers change at
least 1.0 ns before each ``ring_clk`` edge at which node 2 or 3 takes them.

``test_snapshot_pair`` in the top unit testbench runs the sequence. With the
old assertion it stops at ring cycle c+2; with the new one it passes (218
passed in the top unit testbench, 218 and 262 in the ECO unit runs of eco_a
and eco), and the new assertion fails on the same sequence when its settle
time is raised to 8 ns, since the load came 7.55 ns before the capturing
edge.

West strip supply and the V4 marker
===================================

The rows of the west strip between its last M5 pair (20.5 um) and the banks'
halo (24.8 um) were fed through the rails alone. One more M5 VDD/VSS pair at
21.6 um, checked in the grid script to stay 0.4 um clear of the halo, brought
sign-off's static drop to 1.30% (top-ir-14). On top-trial-11 an extra pair had
cost the ``outN_ready`` cones 10.7 ps of setup in sign-off, with no other
change to the layout, so the cones needed room of their own (below).

The V4 marker came from the abstract, which has no cuts: the top router put a
V4 on the queue manager's pin 24 nm from the partition's own V4 at the pin's
inner end. The pin windows of both abstracts now carry the partitions' cuts on
the via layer above the pin layer as obstruction. With the cuts below the pin
layer as well (top-trial-17), the router read a top M4 wire over a bank's own
V3 as a cut short that it could not mend, so those stay out (top-trial-18 on).

Room for the ``outN_ready`` cones
=================================

``outN_ready``'s input budget counts from the mean clock arrival of the port
registers, and its cones end at the output registers that it enables. The
cones were as fast as buffering made them (+0.4 ps on top-trial-10), so the
registers of the cones now take a later clock through a BUFx8 ahead of their
clock pins, where their own outputs keep 100 ps of setup slack and their
inputs 20 ps of hold slack, in groups of at most 16 registers a buffer. The
trials that led there:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Layout
     - Change
     - Sign-off (slack, electrical, clocks)
   * - top-trial-14
     - the supply pair and the cuts; no later clock
     - setup +18.6 ps, hold +2.3 ps; 17 scan-enable pins over the slew
       limit; port skew 52.65 ps
   * - top-trial-16
     - BUFx8 for the cones' registers with under 40 ps of slack
     - setup missed at an output register on a leaf net that the skew
       buffers had lightened, which then came earlier
   * - top-trial-18
     - every register of the cones; V4 cuts alone in the windows
     - setup -5.7 ps (write data to bank 3, lost between the repair
       sessions); port skew 51.3 ps
   * - top-trial-21
     - the hold session repairs setup under the margin; late-only port skew
       loop
     - setup -0.8 ps at an output register
   * - top-trial-24
     - leaf nets of up to 33 registers behind one buffer
     - slack pass; clock slew 85.5 ps at TT, port skew 74.6 ps
   * - top-trial-26
     - groups of at most 16 a buffer
     - setup +11.7 ps, hold +11.4 ps; port skew 52.6 ps
   * - top-trial-27
     - routed setup margin 35 ps (222cc89)
     - setup +15.2 ps, hold +5.2 ps; port skew 45.2 ps, clock slew 50.2 ps:
       pass

The whole sign-off of top-trial-27 was stopped once its crossing check had
failed: scan chain 2 ended on the first stage of
``u_config_crossing.u_toggle_sync``, whose output then fed the chain's
scan-out besides its second stage. No chain now ends on a synchronizer stage
(ab6f26b). That changed the scan order and so the placement, and on the new
layout (top-trial-29) sign-off read:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.055273 ns (at most 0.05),
     u_crossbar.g_port[1].data[20]$_DFFE_PP_/CLK at 0.6463, mean 0.591;
     43 of 2172 port registers over

Port skew with a later clock
============================

The later clock splits the port registers in two: on top-trial-29 the flow's
timer put the 1,066 later registers at a mean of 653.4 ps and the 1,108
others at 592.4 ps, around a mean of 622.3 ps. The limit of 50 ps either way
must hold the gap between the two and the spread inside each. The latest
registers sat behind skew buffers on a few leaf nets, up to 63 ps after the
mean by the flow's timer. A BUFx12f in place of the BUFx8 took 10.8 ps off
them in a trial session on the routed database, a BUFx16f 8.5 ps and a BUFx24
3.3 ps.

The routed repair's port-skew loop took a clock buffer's size only where it
brought the worst register of all nearer the mean. The latest registers lay
behind several buffers within 0.25 ps of each other, so no single swap moved
that worst, and the loop stopped at its first round (116.8% of the limit).
Judged on the register that it works on, with no port register taken further
from the mean than the worst deviation before (top-trial-30), the loop could
still not move the latest registers: a larger skew buffer loads its leaf net
and so delays the registers behind its sibling on the same leaf, and sign-off
read 54.7 ps at the same register. With each buffer also tried together with
its siblings of the same size (top-trial-31), the loop resized the buffers on
that leaf net, but routing the resized cells again made the leaf net itself
18 ps later (651.1 ps at the skew buffers' inputs against 633.0 ps), and
sign-off read 60.9 ps. Resizing after routing therefore does not hold, and
the bound moved before routing.

Bound before routing
--------------------

After the skew buffers are in, the tree's step now reads the port registers'
arrivals on its estimated wires, and a skew buffer whose port registers lie
more than ``READY_SKEW_PORT_LATE`` after their mean becomes a BUFx12f; one
that already is hands its registers back to its leaf net (up to three
rounds). On the routed wires of top-trial-32, with a bound of 35 ps, the 28
latest port registers were all cone registers in the horizontal channel
between the banks (52 to 60 ps after the mean by the flow's timer), whose leaf
nets already came 20 ps after the mean before the later clock; the tree's
estimate did not show that, since the channel's clock wires run late only
once routed. The cones' registers in that channel now keep the tree's clock.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Layout
     - Channel rule, bound
     - Sign-off (slack, electrical, clocks)
   * - top-trial-32
     - no, 35 ps
     - port skew 52.4 ps at SS; setup +17.3 ps, hold +11.1 ps
   * - top-var-4
     - no, 25 ps
     - port skew 54.5 ps
   * - top-trial-33
     - yes, 35 ps
     - port skew 50.7 ps
   * - top-var-5
     - yes, 25 ps
     - port skew 48.9 ps; clock slew 62.5 ps at TT at one west-strip
       register (2 pins), over the 60 ps limit
   * - top-var-6
     - yes, 15 ps
     - pass: port skew 28.9 ps at SS, clock slew 55.1 ps at TT, setup +21.4
       ps (``out0_ready`` to an output register), hold +4.8 ps

With a bound of 15 ps the tree's step made 64 skew buffers BUFx12f and handed
475 registers back to their leaf nets; the routed top read its latest port
register at 72.4% of the limit, so the routed loop resized nothing. The
settings of top-var-6 were committed (9b85a35), and the same flow built
top-trial-35 from them, with a final DEF and GDS equal to top-var-6's.

The stage stamps did not hold settings given on make's command line, so a
trial with such a setting ran only the stages whose other inputs had changed.
Every trial above changed a script or the configuration file as well and so
ran from the stage that changed; the stamps now hold every setting that the
top's configuration exports (ec8dc5b).

Whole sign-off of top-trial-35
==============================

The whole run of top-trial-35 (top-so-35, with ``--record``) passed 27
checks and failed two:

.. code-block:: text

   FAIL  drc     3 of 4 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
             at (442.45, 227.20) in suir_mmu, (442.46, 227.20) in suir_mmu
   FAIL  levels  0 of 2 items passed
           fail mmu_bank: no run of its own has judged this GDS
           fail mmu_qm: no run of its own has judged this GDS

Its static drop passed (1.01% of VDD and 0.96% of VSS in the drop tool's own
log), and the V4 marker of release-3 was gone.

The two M4.S.2 markers are one gap of 14 nm between a top M4 wire's via at
442.451 um and bank 1's own wire at ``rd_data[129]``, which runs from the pin
to 202.273 um in the bank and drops to M3 there, at the pin window's inner end
(202.272 um). The pin window joins the pin's own wire to the pin only up to
0.06 um short of that end, so the wire's last stretch is not in the abstract,
and the bank has no M4 of its own beyond the window on that track (its
abstract has no obstruction from 201.232 to 202.273 um there), so the top
router ran a wire up to 14 nm from it. A DRC run of top-trial-29 had marked
the same pin of bank 3. Such a pin now gets 0.05 um of obstruction on its
track beyond the window's inner end (473fc3c), and the top was built again
from the new abstracts (top-trial-36).

The levels check asks that a partition's own whole run has judged the GDS
that the top reads. The partitions were built again on this machine from
their committed sources, with the figures of bank-trial-5 and qm-trial-7, but
the runs of release-3 were made on another machine, so the bank
(signoff-bank-rtl-3) and the queue manager (signoff-qm-rtl-3) had their whole
runs again.

Top-trial-36 and ECO B
======================

With the new abstracts the tree came out differently (the port registers'
mean at 690.0 ps on the tree's estimate against 671.0 ps before); the bound
of 15 ps made 56 skew buffers BUFx12f and handed 298 registers back, 16 cone
registers in the channel kept the tree's clock, and the routed top read its
latest port register at 62.0% of the limit, so the routed loop again resized
nothing. The flow's final report read +18.5 ps of setup and +5.3 ps of hold
(+36.2 and +6.2 ps on top-trial-35). Sign-off's checks on top-trial-36:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack (top-se-36)
     - setup +5.2 ps at SS, ``out1_ready`` to
       ``u_crossbar.g_port[1].data[492]``; hold +8.8 ps at FF
   * - clocks (top-se-36)
     - port skew 30.4 ps at SS, clock slew 50.8 ps at TT
   * - drc (top-drc-36)
     - pass, 3 of 3 items
   * - whole run (top-so-36)
     - SIGNOFF PASS, 29 checks passed, levels on signoff-bank-rtl-3 and signoff-qm-rtl-3; static drop 1.07% of VDD and 1.30% of VSS

ECO B on top-trial-36 (eco-b-16) adds 23 cells, removes 11, resizes 29 and
moves 2; its flow report read +17.4 ps and +5.3 ps. Sign-off read the same
worst setup and hold as the base top (ecob-se-16, whose worst paths do not
pass through the patch) and passed its clocks check. A run of its static
drop, DRC, LVS, routing and crossing checks (ecob-x-16) passed the crossing
check and was then killed by the kernel's out-of-memory killer in the drop
analysis (13 GB), with the base top's whole run and CI on the machine beside
it. The drop, LVS and routing checks ran again alone (ecob-y-16): all three
passed, with a drop of 1.10% of VDD and 1.30% of VSS.

The ECO top's levels check reads ECO A's own whole run of the queue
manager's GDS, and release-3's was made on another machine, so ECO A had its
whole run again (signoff-eco_a-5). It passed with the figures of release-3
(setup +3.5 ps, hold +3.1 ps), and ``--record`` left ``runs/signoff.csv``
unchanged. The ECO top's DRC ran beside it (ecob-drc-16, 50 minutes on 543
of 2,714 windows) and passed, and its whole run with ``--record`` followed
(ecob-so-16, 46 minutes):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 735 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  drc          3 of 3 items passed, 2904 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS suir_mmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup and hold are the base top's (+5.2 and +8.8 ps), port skew 30.4 ps at
SS and the drop 1.10% of VDD and 1.30% of VSS. Against release-3's figures
in ``runs/signoff.csv`` the cell area grew from 5,162.8 to 5,307.3 um2 and
the moved or resized cells fell from 40 to 31. The mutants that survived
are those of release-3's runs (5, 26, 29 and 32 on the ECO top; 0, 15, 17,
91 and 100 on ECO A), and both mutants checks passed.

Release sign-off
================

The first ``make signoff`` from a clean clone of d26d4f7 (release-4) failed
its ``eco-scan-shift`` check 20 minutes in: the ECO views lane and that
check's lane both checked the ECO A synthesis stamp, and one moved the shared
``synth.stamp.new`` away under the other (``mv: cannot stat``). The run was
stopped, each stamp check now writes its hash to a file of its own shell
(5cd87d3), and the target ran again from a clean clone of 5cd87d3
(release-5, 21:26 to 00:43). Every layout came out with the figures of the
working build, and every run compared its figures with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Minutes
   * - ``mmu_bank``
     - bank-trial-5
     - SIGNOFF PASS, 29 passed
     - 7
   * - ``mmu_qm``
     - qm-trial-7
     - SIGNOFF PASS, 29 passed
     - 43
   * - ``suir_mmu``
     - top-trial-36
     - SIGNOFF PASS, 30 passed
     - 48
   * - ``mmu_qm_eco_a``
     - eco-a-trial-3
     - SIGNOFF PASS, 30 passed
     - 43
   * - ``suir_mmu_eco``
     - eco-b-16
     - SIGNOFF PASS, 31 passed
     - 54

The targets, gate, eco-scan-shift and eco-gate checks passed in the same
call, and the summary is kept in ``runs/signoff/release-5.txt``.

Left open
=========

- Mutant survivors 5, 26, 29 and 32 on the tops, and 0, 15, 17, 91 and 100
  on the queue manager, have no test that kills them.
- Setup at SS on the base top is +5.2 ps in sign-off against +21.4 ps on
  top-trial-35; the cones' paths are again the worst.
- The routed port-skew loop's resizing routes leaf nets again and made them
  later on top-trial-31; the bound before routing left it nothing to do on
  the last three layouts, but the loop itself stays as it is.
