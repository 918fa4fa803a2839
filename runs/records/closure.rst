=======================================
Closure after the first sign-off pass
=======================================

The first whole sign-off (commit 94f87bd) left the bank 4.0 ps short of hold
at two write inputs and the top failing routing, LVS, DRC, IR drop, slack,
slew, equivalence and its level checks. This record takes each class in
turn, with the cause found in the reports and the fix that followed. Runs
are named as in the table of runs; sign-off figures come from runs of the
named checks only (``signoff run --only``) unless a whole run is named.

Bank hold at the write inputs
=============================

Sign-off read ``wr_data0[412]`` 4.0 ps short of hold at FF, where the flow's
routed repair had read +3.7 ps. A timing session of the fast corner alone,
on the flow's own extraction, read the same +3.4 ps, and so did OpenSTA on
the same files, with the same reference register (mean arrival 164.0 ps).
Loading one corner at a time therefore does not close the gap: sign-off
extracts afresh and chose a reference register 11.5 ps earlier.

The write inputs sit in a narrow window. Their flops are clocked about
45 ps before the reference at SS and after it at FF, so hold buffers at FF
cost about twice their delay at SS. Repairing hold to 12 ps (bank-final-4)
passed hold (+4.5 ps) and missed setup (-1.2 ps, ten endpoints, two to four
hold buffers on each path). Giving the inputs 20 ps more of the crossing
passed both (bank-final-7, +9.1 ps and +6.8 ps), but the whole run then
failed the port budget of 750 ps, and the top missed setup by 81 ps at the
write pins of banks 1 and 3 on that bank's views (top-7), because the hold
buffers inside the bank moved onto the top's budget.

The fix shares hold at the crossing. The top drives every bank input from
a flop across a channel or a bank, at least 40 ps at FF, so the inputs now
hold for 40 ps after the reference, keep their full 750 ps budget, and need
few hold buffers. The top times the real crossing on the bank's views, and
its whole run on top-final-3 passed hold and setup there. The scan inputs
hold for 40 ps in shift mode too, since repairing shift-mode hold in the
layout (bank-final-12) put delay on nets that the functional paths share
and left setup 566 ps short.

The bank's final layout (bank-final-13) misses setup by 12.1 ps at six write
inputs. Repair had removed their port buffers, so they drove their flops
directly and failed the electrical check. The BUFx2 that the routed repair
now puts at each such pin drives the long wire to the flop too slowly. A
stronger buffer there is the next step, and was not tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - bank-final-3
     - hold repaired to 4 ps
     - +0.04
     - -4.0
   * - bank-final-4
     - hold repaired to 12 ps
     - -1.2
     - +4.5
   * - bank-final-6
     - and the M5 strip below, write inputs 270 ps
     - -5.6
     - +5.8
   * - bank-final-7
     - every input 270 ps
     - +9.1
     - +6.8
   * - bank-final-9
     - and routed port buffers
     - +8.8
     - +6.9
   * - bank-final-10
     - inputs hold 40 ps, 250 ps budget again
     - +25.1
     - -26.7 in shift mode
   * - bank-final-13
     - scan inputs hold 40 ps, eight input ports buffered
     - -12.1
     - +13.3

Bank-final-7 also failed the electrical check: repair had merged the port
buffer of ``scan_out[1]`` into its own buffering, so the port sat on the net
of its chain's last flop, which also feeds logic. Adding that buffer during
scan stitching (bank-final-8) moved enough cells that 757 endpoints missed
setup by up to 17.3 ps, so the buffer is added in the routed repair instead,
for every output that shares its net with logic (one in the bank, three in
the QM).

Routing, LVS and DRC at the partitions' edges
=============================================

The top's detailed route of top-3 ended with 357 violations, 240 of them M5
shorts and 75 M5 spacing faults, all at the banks' west and east edges. The
top enters the banks' M4 pins there with V4 vias from the M5 tracks right
above them, because its 11.6 um channels hold too few M4 tracks for every
pin. Two things blocked those tracks: the top's own M5 blockage over each
bank reached 0.3 um past the edge, and the banks' abstracts carried their
own M5 wires within 0.05 um of it. The earlier trial that closed a 0.3 um
strip in the partitions made this worse, because the abstract carried the
closed strip as one solid obstruction right over the pins.

Each bank now keeps M5 clear 1.2 um along its west and east edges, the
abstract leaves that strip open, and the top's M5 blockage stops 1.0 um
inside those edges. The top's detailed route then ended clean (top-4 and
later), and sign-off's routing check on top-6 found no short.

.. list-table::
   :header-rows: 1

   * - Run
     - Router's violations
     - Sign-off routing faults
   * - top-final-2
     - 486
     - 652 (303 M5 shorts)
   * - top-3
     - 357 after 7 iterations
     - not run
   * - top-6
     - 0 after 12 iterations
     - 204 end-of-line keep-out faults (66 on M4, 138 on M5), no short

The remaining faults are end-of-line keep-outs between a top wire that ends
on a partition pin and the partition's obstruction behind the pin. The
abstract merges the partition's own wire that continues the pin into that
obstruction, so the keep-out reaches it. The top's router did not report
them.

Static IR drop
==============

The sign-off's voltage file of top-3 put the worst drop, 4.60% of VDD and
of VSS, in the west strip, along the banks' west edges (24.5, 163.4 um), not
over the QM. The power file shows why: the write-data flops and the drivers
of the write buses there draw 20.0 of the top's 41.5 mW on a twentieth of
its area. The grid there had one M7 strap of each net at 21.6 um, M8 and M9
at 43.2 um, and rails that ran up to 10 um past their last M5 strap to the
bank edges. M5 and M7 now stand twice as dense, M8 four times and the M9
pins twice, which left 1.19% at the top (top-6), against 1.5%.

That run, however, loaded the partitions with no power, because their own
whole runs had not yet given a power figure. The whole run on top-final-3
loaded them at their own runs' power (74.2 mW a bank, 35.9 mW the QM) and
read 4.85% of VDD and 4.87% of VSS, worst at the middle of bank 2 and bank 0
(130.6, 88.7 um). The top's M6 straps over the banks, 0.288 um wide at
10.8 um, carry each bank's current from the M7 and M8 mesh to the bank's M5
straps, and were not sized for it. This is open.

Setup on outN_ready
===================

``outN_ready`` stays unregistered. In a session of the slow corner alone the
top read -19.6 ps on ``out0_ready`` to ``data[190]`` (top-3), matching
sign-off's -19.1 ps on top-final-2: the ready tree took 327 ps, and the
output data registers were clocked 96 ps before the reference register.
The cone of each ``outN_ready``, about 1,340 gates up to its registers, now
takes the SLVT twin of each gate, and no other cell may take SLVT.

Flat timing read +11.6 ps on top-final-2 because it times the partitions'
own netlists and wires and takes the flat clock tree's arrivals, where the
top's run times the partitions' Liberty views and the port budgets against
the mean arrival of the top's registers. Sign-off binds, and it runs the
top on the views.

Repairing the routed top in a session of both corners misled the repair:
one corner's clock latencies leak into the other. The routed repair now
runs one corner a session. Setup repair on the routed top made setup worse
every time it was tried (+41.7 to -25.1 ps with buffers, -17.0 to -19.6 ps
by sizing alone), so setup is left as routed, and hold repair at FF keeps
off the SLVT cells of the ready cones, since on top-6 it had resized them
and the ready paths came out 56 ps worse at SS (-17.0 ps in sign-off).

A trial that put each port's output register in one compact pin group
(top-7) made the ready paths worse (-26.7 ps) and was dropped.

Slew
====

Sign-off read 13 pins over the 320 ps limit on top-final-2. The top's
repair now keeps the partitions' 20% margin, at placement, after the clock
tree, and on the extracted wires of the routed top. Top-6 still had 9 pins
over, up to 381 ps, on long nets over the partitions driven by buffers that
repair placed for wire length.

Scan connections, equivalence and RTL
=====================================

The RTL now runs chain k from ``scan_in[k]`` through chain k of bank 0,
bank 2, bank 1, bank 3 and the QM, and the layout appends the top's own
flops behind the QM. The partitions' pins then agree between netlist and
RTL.

Whole runs on the final layouts
===============================

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Failed checks
   * - ``mmu_bank``, bank-final-13 (2e0e26e)
     - fail, 27 passed
     - slack (setup -12.1 ps), record (the cell area moved from 3,113 to 2,951.5 um2; renewed since)
   * - ``mmu_qm``, qm-final-4 (72461eb)
     - fail, 24 passed
     - clocks, sdc, constrained and exceptions stopped unjudged at the 60 minute time-out of the constraint audit while four other runs shared the machine, and record then missed their figures
   * - ``suir_mmu``, top-final-3 (2e0e26e)
     - see below
     - equiv, rtl, slack, bench, gatesim, coverage, clocks, sdc and mutants passed; ir failed (4.85% over the banks); crossings found four scan-input crossings unlisted, which a crossings-only run passes since they are listed; electrical failed on slew (16 pins up to 352.2 ps)

The own scripts passed on the final data (targets-3): flat timing +12.0 ps
setup and +8.7 ps hold, SLVT 0% in the partitions and 1.05% at the top,
utilization 45.97% and 47.97%, channels at most 11.976 um, and clock
insertion of 525.0 to 594.9 ps at the flops at SS. The gate-level
simulations (``make gate-simulations``) were not rerun on these netlists.
