================================================
Partition closure: repair on the routed layout
================================================

Routing and extraction took 10 to 25 ps from the slack that global routing
estimated in both partitions, and sign-off read hold at their inputs up to
7 ps worse again. Two changes followed. Repair before routing aims at 15 ps
of setup and 12 ps of hold, and a stage after detailed routing times the
extracted wires at SS and FF, repairs the last endpoints and routes their nets
again (the routed repair).

The routed repair was tried in several forms. Each line is one build of the
level from the same netlist, with the figures of the flow's final report.

.. list-table::
   :header-rows: 1

   * - Level, repair
     - Before repair (setup, hold ps)
     - After (setup, hold ps)
     - Violations after routing
   * - bank, setup then hold at 5 ps
     - -9.6, -4.6
     - -13.9, +4.3
     - 0
   * - bank, setup, hold at 0 ps, setup again
     - -9.6, -4.6
     - +1.9, +3.7 (bank-final-1)
     - 0
   * - QM, the same
     - -2.4, -4.2
     - +2.1, +0.3 (qm-final-1)
     - 0
   * - bank after a trial without the read register's clock gate
     - -4.5, -6.5
     - about 0, +1.6
     - 360 to 379
   * - QM, hold at 0 ps, sizing only after hold
     - +15.5, -6.7
     - +15.4, +0.9 (qm-final-3)
     - 0
   * - bank, the same
     - -9.6, -4.6
     - -8.7, +4.3 (bank-final-2)
     - 0

The 5 ps hold margin put 75 hold buffers on the bank's write inputs, whose
250 ps port budget then missed setup. A second setup pass after the hold
buffers mended it. A trial that took the clock gate off the bank's read
register, with its output flops 41 ps later than the bank's mean clock
arrival, left 360 to 379 violations on M4 at the link memory's pin edge with
every form of the repair and also without it. The write-mask pins there are
driven in groups of 16 by buffered nets that run along the edge, between the
ends of the macro's supply bars. That trial and its slew margin on the bank
were dropped, and the bank went back to bank-final-1's netlist and settings.
The second setup pass now only resizes cells within their footprints, and the
macros' nets are left untouched, so that no route at a macro's pin edge is
taken up again. The switch ``ROUTE_ECO`` turns the stage off for a level.

Sign-off of bank-final-1 failed on two write inputs by 3.5 ps of hold, where
the flow had read +3.7 ps, and sign-off of the QM build that followed failed
on 37 inputs by up to 5.2 ps of hold and on 33 scan-enable pins up to 2% over
the slew limit. The QM now repairs its drivers to 80% of the slew limit
(``SLEW_MARGIN = 20``).

Not tried: a driver at each write-mask pin, which would take those nets off
the pin edge, and a repair of bank-final-2's remaining -8.3 ps of setup on two
write-data inputs.
