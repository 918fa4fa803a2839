=========================================
Bank routing: pair channels and outline
=========================================

The first global routes of ``mmu_bank`` failed with GRT-0232. The bank was
1.15 times as wide as high, with 9.98 um pair channels. The router reported
the foot of the first channel as the tightest place::

    [WARNING GRT-1285] 684 nets must cross the edge of the area from (31.9, 86.6)
    to (43.3, 172.8) um, but at these settings the router counts 575 tracks across it
    [INFO GRT-9011] Tightest area (41.0, 86.6) (43.3, 88.9) um: 133% of what detailed
    routing can fill; 2.4% of the die is above 100%.

A pair channel carries the pins of two data macros (256 read bits, 128 shared
write bits and 22 address and control pins, 406 nets) down to the datapath
band. M2 to M4 are closed over the macros and M5 runs north to south, so these
nets leave the channel only through its foot on M3 and M5. Cells placed inside
the channels made it worse. The placer put write-data drivers and their repair
buffers there, and a net between two channels could then only take the strip
above the macro row, which overflowed along its whole length.

Diagnosis and fixes
===================

Each trial ran through global routing from the same netlist. Overflow is the
count of tracks over the adjusted capacity after the first global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Width to height
     - Channel (um)
     - Cells in channels
     - Overflow
     - Tightest place
   * - bank-route-1
     - 1.15
     - 9.98
     - yes
     - 3,131 (GRT-0232)
     - foot of channel 0
   * - bank-route-2
     - 1.30
     - 12.14
     - yes
     - 4,023
     - strip above the macros, south edge under the control corner
   * - bank-route-3
     - 1.30
     - 12.14
     - no
     - 3,492
     - strip above the macros
   * - bank-route-4
     - 1.20
     - 10.82
     - no
     - 413
     - foot of channel 2
   * - bank-route-5
     - 1.20
     - 10.77
     - no
     - 191
     - none over the physical tracks

The fixes that were kept:

- The core is 1.20 times as wide as high, so that the pair channels are
  10.8 um wide.
- The halos of the two macros of a pair meet in the middle of their channel,
  so the rows there are cut and the channel holds no cell.
- The control corner stands three rows (6.48 um) above the core's south edge,
  because the control pins below it had only 2 um to escape along.
- The backs of neighbouring pairs stand two sites apart. Abutting, their M4
  shapes left three metal-spacing violations after detailed routing
  (bank-route-4).

A region adjustment that closed M2 and M4 over the strip above the macro row
did not change the overflow there, because the demand came from cells in the
channels, and it was dropped. The 1.30 outline was not kept either. Its
macro row ends only about 1 um below the core's north edge, and the strip
above the macros overflowed even with empty channels.

Results
=======

bank-route-5 routed with no violation left after detailed routing. Its
slack after routing and extraction, before the repair on the routed layout,
was -9.6 ps setup (26 endpoints on the link memory's lanes and the command
registers) and -4.6 ps hold (one write-data input). The repair on the routed
layout with a 5 ps hold margin then put 75 hold buffers on write-data inputs,
which missed setup by 12.8 ps. The hold margin of that repair is therefore
zero. The figures of the final run are in the table of runs.

Not checked here: static IR drop and sign-off timing, which the sign-off
runs of the bank report.
