==========================
Closure, second round
==========================

This round starts from bank-final-13, qm-final-4 and top-final-3 (commit
2e0e26e). The bank missed setup by 12.1 ps at six write inputs, and the top
missed static IR drop over the banks, slew and routing at the partitions'
edges. Runs are named as in the table of runs. Figures from a "slow session"
come from the router's timer with the slow corner alone and the final SPEF
read back.

Bank write inputs
=================

The routed repair gives every input that drives logic a port buffer of its
own beside the pin. A BUFx2 there drove 24 fF of wire to the flop at
``wr_data1[395]`` and missed setup by 12.1 ps. The level now names the cell for
its inputs (BUFx6f in the bank, BUFx2 elsewhere, so the QM's layout came out
byte for byte the same). The whole sign-off of bank-final-14 passes every
check.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Verdict
   * - bank-final-13
     - -12.1
     - +13.3
     - FAIL (slack)
   * - bank-final-14
     - +25.0
     - +13.3
     - SIGNOFF PASS

Routed repair of the top on ideal wires
=======================================

The top's routed repair extracted the wires but never handed them to the
timer. The router's extraction reaches the timer only through its own timing option or
through ``write_spef`` and ``read_spef``, so every repair on the routed top,
and the final report, had been timed on ideal wires. A session on top-final-5
read 13 ps of slew at ``_20594_/B1`` after extraction, where the SPEF written
from the same extraction gave 415 ps. This also explains the earlier trials
of setup and slew repair on the routed top that made things worse: they
could not see the wires they were repairing.

With the extracted wires in the timer, the slow-corner session of the
routed repair now does four things in order:

1. buffers the ports that repair left on logic, as before;
2. puts the cells of the ``outN_ready`` cones on SLVT again, because repair
   after the tree had added RVT and LVT buffers to them, up to eight in a row;
3. drives each net over 288 ps of slew harder: a buffer gets a stronger one,
   a partition pin gets a BUFx6f beside it, and a net that reaches more than
   60 um gets a BUFx6f halfway to its loads, since most of the slew on the
   channel nets comes from the wire (a BUFx6f in place of a BUFx3 still left
   346 ps at the far end, top-final-5);
4. repairs setup, with SLVT allowed and a lighter weight on area, because at
   the default weight the repair stopped after two cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, slow session (ps)
     - Pins over 320 ps at SS
   * - top-final-3
     - routed repair on ideal wires
     - +12.9
     - 16 in sign-off, 27 in the session
   * - top-final-5
     - extracted wires, drivers made stronger
     - -41.7
     - worst 346 ps
   * - top-final-9
     - halfway buffers, SLVT cones again, setup repair
     - -43.2
     - 8
   * - top-final-10
     - halfway buffers on every slow net
     - -43.2
     - 0
   * - top-final-11
     - setup repair may take SLVT
     - -32.3
     - 0
   * - top-final-13
     - cones freed after hold repair (layout of top-final-11)
     - -32.3 (sign-off -11.4)
     - 0
   * - top-final-12
     - crossbar registers clocked 70 ps later, hold at FF alone (dropped)
     - -87.7
     - not read
   * - top-final-14
     - the same, hold repaired with both corners loaded
     - +16.4 (sign-off -44.1)
     - 0
   * - top-final-15
     - constraints read again on the extracted wires, no late clock
     - +5.8
     - 0

Until top-final-15 the routed repair read the constraints before the
extraction. The SDC picks the register at the mean clock arrival as each
port's reference when it is read, so on ideal wires it picked a register
52 ps earlier than sign-off did (``u_ingress.write_data[185]`` at 586 ps
against ``u_descriptor_pipe.out_bank[1]`` at 638 ps on top-final-14). The flow
then read +16.4 ps on the ``outN_ready`` paths where sign-off read -44.1 ps,
and the repair worked to the wrong budget. The repair and the final report
now read the SDC again on the extracted wires. With the right reference, the
routed repair took top-final-15 from -26.4 to +5.8 ps at SS.

Before that, the ``outN_ready`` paths looked like a floor-plan limit. The data
registers of each output port stand along the whole east edge, beside their
data pins, and the ready signal reaches the far ones through the channel west
of the QM, with eight buffers. Top-final-3 passed sign-off there by 3.5 ps,
and top-final-13 missed by 11.4 ps. Clocking the crossbar's output registers
later (top-final-12 and 14) moved the mean clock arrival, and with it the
reference, by most of what it gained, so that change was taken out again.

With only the fast corner loaded, hold repair cannot see setup: on
top-final-12 it put 427 hold buffers in front of the crossbar's registers
and took setup from -15.6 to -87.7 ps. Hold is now repaired with both corners
loaded, and the extraction is read back for each corner.

Static IR drop over the partitions
==================================

Sign-off's voltage and current files of top-final-3 show where the banks'
34 mV came from. The analysis loads each of a partition's supply pins at one
point, the middle of its M5 strap, with the strap's share of the partition's
power (2.9 mA for a bank strap at 74.2 mW). From there the current ran up to
6.5 um along the 0.12 um strap to the next M6 crossing, and up through that
crossing's two V5 cuts.

.. list-table::
   :header-rows: 1

   * - Segment, worst bank strap of top-final-3
     - Current (mA)
     - Drop (mV)
   * - M5 strap, middle to the M6 crossing, 4.3 um
     - 1.50
     - 24.7
   * - V5, two cuts
     - 1.31
     - 7.8
   * - M6 to the M7 crossing
     - 1.48
     - 4.6
   * - M7, M8 and their vias
     - 0.5 to 1.1
     - 1.9

These drops were computed from the current file with each layer's sheet
resistance and the straps' widths; their sum (41 mV) is higher than sign-off's
34 mV because the path was followed along the largest current at each node.

Each partition now has a band of M6 straps across the middle of its supply
straps: four VDD and VSS pairs in a bank, whose nearest straps lie 0.19 um from
the middle, and three pairs just below the middle of the QM. M8 straps over
each band carry its current to the M9 pins. The floorplan checks that the
bands meet the middle, and it failed as it should when an offset was wrong.
The bands span the supply pins only, so the open M5 strips along the
partitions' pin edges stay free for the top's signals: bands across the
whole outline left four shorts and 179 spacing faults there (top-final-4).

A macro grid takes the place of the top grid's straps on its own layers over
the partition. On top-final-13 the bands were therefore the partitions' only
M6 and M8: sign-off read 1.83% of VDD and 1.93% of VSS at the banks, but 26.4%
of VSS at the QM, whose band had no M8 VSS strap, and the banks' straps were
fed at one row only, which the analysis cannot see because it loads each
strap at its middle. Each partition grid now repeats the mesh's M6 and M8
pairs at 10.8 um, moved clear of the band, so that every strap is fed every
10.8 um as before and the band comes on top (top-final-14).

.. list-table::
   :header-rows: 1

   * - Run
     - VDD at the banks
     - VSS at the banks
     - QM
   * - top-final-3
     - 4.85%
     - 4.87%
     - within the banks' figure
   * - top-final-13, bands alone
     - 1.83%
     - 1.93%
     - 26.4% of VSS
   * - top-final-16, bands and mesh
     - 1.90%
     - 1.94%
     - 1.40% of VDD

The limit is 1.5%. Most of what is left lies along the partitions' 0.12 um
straps, between the middle where the analysis loads them and the band's V5
cuts, and in those cuts.

Routing at the partitions' pins
===============================

Sign-off's 226 end-of-line keep-out faults on top-final-3 lay where a top
wire ends on a partition pin's inner end. The abstract grows each layer's
shapes until they merge, so the pin's own wire behind the pin, and the gaps
beside it, became obstruction. A window over each pin's track is now cut out
of the obstructions: 0.15 um deeper than the pin and 0.08 um wider on each
side, since the obstructions are wide shapes that need 0.072 um of spacing.
A window of 0.06 by 0.03 um left 179 spacing faults at the QM's west edge
(top-final-4), and one of 0.1 um left one fault where the router ran a wire
35 nm past the pin (top-final-5). With 0.15 um the top's detailed route ends
with no violation (top-final-6 to 11).

Top-final-16
============

With the routed repair aiming 25 ps high, sign-off's slack check on
top-final-16 passes functional mode at both corners (setup +13.4 ps, hold
+12.8 ps). Two items fail in the whole run:

- In shift mode, the path from ``rst_n`` through the test bypass and the reset
  tree to ``u_ingress.report[32]`` takes 994 ps against the specification's
  1 ns bound on every ``set_max_delay``, 7.3 ps short. A 4 ns bound made the
  slack check pass but failed the constraint check, which holds every
  ``set_max_delay`` to 1 ns, so the bound is 1 ns again. The routed repair
  times functional mode only; repairing this path needs a session that reads
  the shift-mode constraints as well.
- The clock check holds the registers on port paths within 50 ps of the mean
  clock arrival. Thirty of the 2,140 port registers lie up to 51.0 ps late,
  the worst ``u_ingress.write_data[861]`` at 621 ps against a mean of 570 ps.
  The tree builder balances all sinks alike; these write-data registers at the
  west edge need their leaves shortened.

The whole run of top-final-16 (with the 4 ns bound, since taken back) passed
21 checks and ended SIGNOFF FAIL. Besides the two items above, it found static
drop of 1.90% of VDD and 1.94% of VSS at the banks' pins, one pin at 329.8 ps
of slew (``load_slew22668/A``), six LVS shorts (such as ``_04284_`` to
``slew_halfway_net_72``) where the router and sign-off's routing check found
none, and two M4 spacing faults at (442.50, 165.04) um by bank 3's east edge.
The shorts and the spacing faults were not traced before this record was
written.

ECO B on top-final-16
=====================

The ECO A patch of the QM passes sign-off's equivalence, frozen and slack
checks (+4.8 ps setup, +2.9 ps hold). The ECO B patch of top-final-16 is
equivalent and keeps the frozen parts, but misses setup by 101.0 ps at 100
endpoints, on the path from ``u_arbiter.gr_grant[1]`` to the crossbar's entry
registers. The fairness rule puts the same-bank comparison of the QM's lookup
in front of the grant, and the patch may only size its own cells and the
cells that drive them. The flow read -298.1 ps as routed and -116.8 ps after
that sizing.
