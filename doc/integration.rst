===========================
Suir-MMU integration notes
===========================

Suir-MMU is the shared cell buffer of one egress slice, delivered as one hard
block in ASAP7. It takes cells from the slice's ingress pipeline on its west
edge and serves the slice's egress scheduler on its east edge. The ring, the
clocks, the resets and the scan pins are on its north edge. Inside it holds four
bank partitions and the queue-manager partition, which you see only through the
block's views. The outline of about 530 x 405 um is the plan's estimate and
will be replaced by the figure of the top placement.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners or modes
   * - GDS
     - the block merged with its partitions, macros and cells
     -
   * - LEF
     - outline, pins, routing obstructions and supply pins of the block
     -
   * - Liberty
     - timing model of the block's pins, clock insertion delay included
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
   * - Netlist
     - routed netlist of the top and the partitions, macros as instances
     -
   * - SPEF
     - extracted parasitics of the top and of each partition
     -
   * - SDC
     - the block's clocks, port budgets and exceptions
     - func, shift

The macros have typical timing views only and are derated by 10%, so every
figure in the Liberty model that passes through a macro is an estimate. The
block routes signals on M1 to M7 and its power grid on M6 to M9.

Clocks and resets
=================

``clk`` runs at 1.0 GHz in the functional mode and at 100 MHz in scan shift.
``ring_clk`` runs at 100 MHz in both modes and is asynchronous to ``clk``. The
block needs no phase relation between them. The port budgets below are referred
to each clock at the block's pin, and the Liberty model carries the block's
insertion delay.

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous.
Each is synchronized inside on both edges, and you need not time either of them
to a clock. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.
The Suir-MMU specification, Clocks, resets and modes, derives these lengths and
gives what each reset does. Reset the ingress pipeline and the egress scheduler
with the same core reset, because the block clears its credit state with it. In
test mode the synchronizers are bypassed, and both reset pins must then stay
high during shift.

Port budgets
============

The budgets are external delays against the clock at the block's pin. The
time left inside the block is the period less the external delay and the 30 ps
setup uncertainty. The hold uncertainty is 10 ps.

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
edge. The east budgets assume that the egress scheduler sits across a channel.
``outN_ready`` is the one input that is not registered at the pin, so drive it
from a flop close to the east edge.

Egress scheduler and ingress pipeline
=====================================

The block relies on the slice for the following.

Requests
--------

- Send at most one request per port and cycle, and name only queues of that
  port (queues 0 to 23 for port 0 and 24 to 47 for port 1). Other requests are
  refused and counted as errors.
- Expect the result on ``deqN_grant`` three cycles after the request and a
  granted cell eight cycles after it. Plan the egress port's use of the cell
  from the grant, because the latency is fixed while ``outN_ready`` stays high.
- You can request one queue in consecutive cycles without waiting for the
  grants. A request beyond the queue's last complete packet is refused and has
  no effect.
- Repeat refused requests as needed. Under uniform random traffic with a
  request on each port in every cycle the block grants about 1.73 reads per
  cycle (``+test=workload``), and most refusals are bank conflicts, all lost
  by port 1 in the base revision and shared by the ports in turn in the ECO
  revision.
- Treat ``qstat_nonempty`` as a hint, which can lag a queue by up to 20
  cycles.
- Decide what the slice does with a cell presented with ``outN_error``. The
  block counts it, and the cell's data is not reliable.

Output ready
------------

- Keep ``outN_ready`` high in normal operation, also while no cell is
  presented. A low ``outN_ready`` holds the output register, and a cell that
  arrives then is read again later (Suir-MMU interface specification, Dequeue
  ports).
- While a port has such cells to replay, its new requests are refused. Only
  requests made while ``outN_ready`` stays high keep the eight-cycle latency.

Credits
-------

- Keep a credit count per write port, cleared by the core reset. Add one for
  each ``wrN_credit`` pulse and subtract one for each cell sent. Send a cell only
  while the count is above zero. A cell sent without a credit is discarded and
  counted.
- The block returns four credits per port once it is ready after a reset. Two
  credits sustain one cell per cycle when you send a cell in the cycle after you
  register a credit. The other two allow your pipeline two more cycles between
  registering a credit and sending.
- Expect credits to be held back for any number of cycles while the buffer or a
  link-write queue is nearly full. Pushout frees cells and the credits then
  resume.
- Send a packet's cells in order on one write port, with no other packet between
  them on that port. The first cell names the queue.

Scan
====

The block has five scan chains. Chains 0 to 3 hold the core flops on ``clk``,
stitched by location inside each partition and joined at the top. Chain 4 holds
the ring-domain flops on ``ring_clk``. In shift you set ``scan_en`` and
``test_mode`` to 1 and run both clocks at 10 ns. ``scan_en`` also enables the
clock gates, and ``test_mode`` bypasses the reset synchronizers. The chains are
independent, so the two clocks need no phase relation in shift. The chain
lengths are given once scan has been inserted.

Power
=====

The block has one supply, ``VDD`` (0.7 V nominal) and ``VSS``, with no power
switching. The static IR-drop limit is 3% per rail (21 mV), counted from the
block's supply pins. The top grid takes 1.5% of it and each partition 1.5%.
The drop of the chip's grid up to the block's pins must come out of the chip's
own budget.

At full rate the macros are taken as 20.0 mW per bank and 1.6 mW in the queue
manager, 81.6 mW in all. These are estimates from the macros' stated figures.
The standard-cell power follows from the activity of the sustained workload run
once the block is routed.
