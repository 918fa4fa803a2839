===================================
Bank placement: write-select pins
===================================

The first placements of ``mmu_bank`` at SS missed the clock on one path
group. ``wr_port`` and ``wr_valid`` select one of the two 512-bit write buses
into the bank write register, so each of them reaches 512 multiplexers
before its first flop. With those two pins at the south end of the west
edge the path ended at -30 ps after repair::

    wr_port (input, 750 ps budget) -> 512 x mux select -> u_write_path.write_data_q

The pins were moved to mid-height of the west edge, where the write
register's flops gather between the two bus halves, and the buffer tree of
the select is balanced over the whole edge. Placed setup slack went to
+13.5 ps with no negative endpoint.

.. list-table::
   :header-rows: 1

   * - Pins of wr_port and wr_valid
     - Placed WNS (ps)
     - TNS (ps)
   * - south end of the west edge
     - -30
     - negative on the write register
   * - mid-height of the west edge
     - +13.5
     - 0

A second trial widened the core so that each word channel between a
macro pair is 9.74 um instead of 7.45 um. The datapath band between the
macro rows then grew crowded and placed timing fell to -140 ps, so the
planned 46% core stays.

An estimate of global routing on the placed bank (a side run, not part of
the flow) puts about 2% of the die over capacity, up to 142% at the foot of
word channel 1, where about 420 nets of one macro pair enter the channel.
This is left for the routing stage: the choices are wider word channels
with a bank about 200 um wide, or routing the channel nets over the macro
row on M5. Not run: clock tree, routing, hold repair.
