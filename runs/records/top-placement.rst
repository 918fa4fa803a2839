=======================================================
Top placement: channel rows and repair on global routes
=======================================================

The top is placed with the four banks and the QM as blocks, timed by the
views that their placed databases give (run top-place-1). Two settings
came from the first placements, all made on the partitions' placed views.

Without rows in the vertical channels, the buses that cross a bank on M6
could only be buffered by detours through the horizontal channel. Placement
ended at -125 ps, and repair on global routes added about 100,000 buffers.
With rows in the 11.6 um channels (halo 1.08 um) the buffers stand where the
wires rise, and the same repair keeps the cell count near 30,000.

Slew and load repair on the global routes made the same explosion, so that
pass repairs setup only. A separate global route afterwards showed 7 slew
misses, which are left to the clock-tree and routing stages.

.. list-table::
   :header-rows: 1

   * - Setting
     - Placed WNS (ps)
     - Cells after repair
   * - no rows in the vertical channels
     - -125
     - about 130,000
   * - rows in the vertical channels, setup repair only
     - +47.9
     - 29,073

The north strip is 49 um high, not the planned 20 um, because the QM
(115.0 x 171.5 um) is wider than the plan's 80 um column and the outline
must stay at 1.3:1. A QM of about 80 um width would bring the die to about
520 x 400 um. The global route at the end of placement reports 255 to 2,504
gcell edges over their adjusted capacity, all with free tracks, the worst
at the corner of bank 1 and the QM. Not run: clock tree, routing and the
DR-8 check of M6 overflow in the vertical channels on a detailed route.
