=========================
Closure, fourth round
=========================

This round starts from top-final-22 (layout of e43ad58), whose whole sign-off
failed on two checks: routing, with 5,370 end-of-line keep-out faults on M4 and
526 on M5 at the partitions' pins, and static IR drop, with 1.55% of VSS at the
banks' supply pins against 1.5%. The first fix of the keep-out faults
(cdc7fbe) had left 250 faults on top-final-24 and moved the layout, which then
missed setup by 49.5 ps. The bank (bank-final-14) and the QM (qm-final-4) are
unchanged. Figures marked "flow" come from the router's timer on its own
extraction; figures marked "sign-off" come from ``signoff run --only`` with
the checks named, or from the whole run where that is said.

End-of-line keep-out at the pins
================================

All 250 faults of top-final-24 lay 0.39 um inside a partition, at the inner
end of a pin window (0.24 um of pin and 0.15 um of window), on both edges of
both kinds of partition:

.. code-block:: text

   Lef58EolKeepOut/M4: _03438_ and inst:u_qm at 454.854 205.920 um
   Lef58EolKeepOut/M4: _03438_ and inst:u_qm at 454.854 205.944 um
   Lef58EolKeepOut/M4: inst:u_bank0 and net21724 at 26.310 339.792 um

The markers come in pairs 0.024 um apart, at the two corners of one line end.
The pin of ``fq0_cell[7]`` ran from 0 to 0.39 um, and its top wire ended at
0.012 um, so the line end was the pin's own. cdc7fbe had joined each pin's own
wire in the window to the pin, up to the window's end, where the abstract's
obstruction starts again. M4's keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048 CORNERONLY``) reaches 0.024 um to each side, so the obstruction
over the neighbouring tracks lay in the corners of every pin whose wire ran
straight to the window's end. In the partition itself that wire goes on, so
the real metal has no line end there.

The pin's own wire now joins the pin only up to 0.06 um short of the window's
end (be2f83b), and the last 0.06 um stay open. That stretch is narrower than a
wire with its spacing at both ends, so no other net fits into it. The fill
also runs as a make step of its own (988550a), so a change to it rewrites the
abstract alone.

Top-final-25 was a false start: the top's stages do not rebuild the partition
views, so the banks kept the abstract of cdc7fbe. Top-final-26 had both new
abstracts, and sign-off's routing check found no keep-out fault. It found
three Rect Only markers on M5 at one net, ``net9487``, which the routed repair
had given the wide-wire rule (0.12 um on M5) and which the router laid with a
jog at bank 2's south-west corner. Top-final-27 has no net on that rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstracts
     - Sign-off routing faults
   * - top-final-22
     - own wire as obstruction 0.03 um past the pin
     - 5,370 M4 and 526 M5 keep-out
   * - top-final-24
     - own wire in the pin up to the window's end
     - 118 M4 and 132 M5 keep-out
   * - top-final-26
     - own wire in the pin up to 0.06 um short of the window's end
     - 0 keep-out, 3 Rect Only (M5, one wide-rule net)
   * - top-final-27
     - as top-final-26
     - none (whole run)

Static IR drop at the banks
===========================

On top-final-22 the banks read 10.8 mV of VSS (1.55%) and 9.0 mV of VDD
(1.29%). Tracing the largest currents of sign-off's current file from the
worst VSS node on bank 0's band back to the M9 pins gave this split:

.. list-table::
   :header-rows: 1

   * - Level
     - VSS (mV)
     - VDD (mV)
   * - M5, partition strap from the load point to the band
     - 2.95
     - 2.56
   * - V5
     - 0.80
     - 0.64
   * - M6, band
     - 1.85
     - 1.56
   * - V6, M7 and V7
     - 0.90
     - 0.68
   * - M8
     - 4.15
     - 3.37
   * - V8
     - 0.17
     - 0.21

M8 carries the largest part. Every VSS M7 strap lies halfway between two VSS
M9 pins (5.4 um of M8 either way), while half of the VDD M7 straps lie 3.5 um
from theirs, and the drop analysis spreads VSS over fewer of the band's straps
than VDD. No strap or via was missing: both nets had the same arrays over
every bank. The M8 pairs of the bank grid now stand at 5.4 um (681ad31),
twice as dense as the top's mesh. M8 carries no signals, and placement and the
clock tree of top-final-27 came out exactly as on top-final-26.

Sign-off's IR check on top-final-27 (``--only ir``, in a second checkout of
the same grid whose layout matched this one byte for byte) read 1.39% of VDD
at ``rebuffer21228`` (24.516, 202.77) and 1.41% of VSS at ``rebuffer10589``
(24.57, 192.78), both in the west strip. The banks are no longer the worst
points on either net.

Setup on the new layouts
========================

Each change of the abstracts or the grid moved the routing, and setup on the
``outN_ready`` paths moved with it:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, setup at SS
     - Sign-off, setup at SS
     - Worst path in sign-off
   * - top-final-25
     - -44.4 ps
     - not run
     - (flow) out0_ready to g_port[0].data[267]
   * - top-final-26
     - +6.5 ps
     - -2.3 ps, 8 endpoints
     - out0_ready to g_port[0].data[467]
   * - top-final-27
     - +14.3 ps
     - +4.7 ps
     - none missing

On top-final-25 the router's report of failing paths put the cause in the
buffering of the ready net: 223 ps in ten buffers and 71 ps of wire over
334 um, against 107 ps for the best wire, and -100 ps of clock skew between the
port's reference register and the capture register, which the 5% derates on
two branches of a 575 ps tree make. Two rebuilt trees were tried on its
clocked database (the net's 228 buffers removed, then either a tree built as a
clock tree or fanout repair at 16): both read worse on the placement's
estimate after repair (-6.7 and -85.5 ps against -0.8 ps), so neither went
into the flow. A closing repair on extracted wires at both corners was tried
on the routed databases of top-final-26 and top-final-27: it gained 4.5 ps and
lost 0.6 ps on the flow's own extraction, adding 448 buffers for slew on the
first, and was left out. The margin of top-final-27, 4.7 ps at SS, is thin:
the next change that moves the routing can take it away.

Own checks on the final data
============================

``make targets-check`` on bank-final-14, qm-final-4 and top-final-27
(targets-9) passed: flat timing +29.9 ps setup at SS and +11.3 ps hold at FF,
SLVT 4.45% of the top's cells, and the clock at the flops from 538.5 to
594.8 ps at SS.

ECO B on the new base
=====================

The ECO B patch of top-final-27 first read -80.4 ps at SS in the flow, all on
112 endpoints behind ``u_arbiter.gr_grant[0]``: the rectification puts an
AO32, an AO33 and an AO21 of the patched synthesis in series in the grant
path, and the patch's repair could size only its own cells and their drivers.
The repair now takes in every combinational cell on the failing paths, with
registers, macros and the clock tree locked, and may buffer and swap pins as
well as size (f40ed4a). The flow then read +14.3 ps (the base's own worst
path) and +24.8 ps through the patch, with 81 cells added (61 of them
buffers), 3 removed, 125 resized and 10 moved, within the budgets of 150 and
400.

Sign-off's extraction of that layout first left six QM nets unjoined, such as
``dr_cell[2]``, so its timer refused the parasitics: the ECO QM's abstract came
straight from its slow view session, without the pin-window fill, and the base
top's routes end on the pins' own wires in the windows. The ECO revision's
partition abstracts now get the same fill (ce9643f). On the layout built with
it (signoff-eco-5), sign-off's equiv, frozen and slack checks passed: setup
+4.7 ps at SS (the base's ``outN_ready`` path) and hold +11.8 ps at FF.

Whole sign-off of the top
=========================

The whole run of ``signoff/suir_mmu.toml`` with ``--record`` on top-final-27
(signoff-top-final-27, run at 526585d) ended in SIGNOFF PASS, with 29 checks
passed and none failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  ir           2 of 2 items passed, 2086 s
   PASS  routing      4 of 4 items passed, 2252 s
   PASS  lvs          7 of 7 items passed, 3378 s
   PASS  drc          3 of 3 items passed, 5630 s
   SIGNOFF PASS suir_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC ran on 543 of the die's 2,714 windows, as sign-off samples them. The
verdict lines are kept in ``runs/signoff/suir_mmu.txt``.

What is left
============

- Setup at SS passes by 4.7 ps. The outN_ready paths have read between -49.5
  and +14.1 ps in sign-off over the last five layouts, and every change that
  moves the top's routing moves them.
- The routed repair's wide-wire rule can give a net a jog on M5, which the
  routing check reads as a Rect Only fault (top-final-26). Top-final-27 has no
  net on that rule, and the rule was not changed.
- The ECO revisions have had no whole run, and ``make signoff`` has not run
  from a clean checkout.
