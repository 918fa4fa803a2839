================================
Suir-MMU interface specification
================================

Suir-MMU meets the slice at three edges. The west edge takes cells from two
write ports and returns credits. The east edge takes dequeue requests from the
egress scheduler and presents cells on two read ports at a fixed latency. The
north edge carries the register ring and the clock, reset and scan pins. All
ports but the ring and scan pins are timed by ``clk``, and N is the port number
(0 or 1). The cycle numbers below count from cycle 0 of the write path or of the
dequeue path in the Suir-MMU specification.

The ports, registers and timing are the same in both revisions of the block
(Suir-MMU specification, ECO revisions). Three rules differ, and each is given
below for the base revision and for the ECO revision: the free cells that
admission counts, the queues that pushout may drop from, and the port that wins
a same-bank conflict.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 20 6 12 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning and timing
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns (func), 10 ns (shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in shift, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - both
     - scan chains 0 to 3 (``clk``) and 4 (``ring_clk``)
   * - ``wrN_valid``
     - in
     - 1
     - clk
     - a cell is present (write cycle 0)
   * - ``wrN_sop``
     - in
     - 1
     - clk
     - first cell of a packet (see Write ports for its use)
   * - ``wrN_eop``
     - in
     - 1
     - clk
     - last cell of a packet
   * - ``wrN_queue``
     - in
     - 7
     - clk
     - queue of the packet, taken from the cell that opens it
   * - ``wrN_data``
     - in
     - 512
     - clk
     - cell data
   * - ``wrN_credit``
     - out
     - 1
     - clk
     - one pulse returns one credit, at the earliest in write cycle 1 of the
       cell that spent it
   * - ``deqN_valid``
     - in
     - 1
     - clk
     - a dequeue request (dequeue cycle 0)
   * - ``deqN_queue``
     - in
     - 7
     - clk
     - queue of the request
   * - ``deqN_grant``
     - out
     - 1
     - clk
     - dequeue cycle 3, 1 when the request is granted, 0 when it is refused
       or when there was no request
   * - ``outN_valid``
     - out
     - 1
     - clk
     - a cell is presented, dequeue cycle 8 of its request
   * - ``outN_data``
     - out
     - 512
     - clk
     - cell data, corrected where a code had a single-bit error
   * - ``outN_eop``
     - out
     - 1
     - clk
     - the cell is the last of its packet
   * - ``outN_error``
     - out
     - 1
     - clk
     - a code of the cell had an uncorrectable error, and the data is not
       reliable
   * - ``outN_ready``
     - in
     - 1
     - clk
     - high takes the presented cell at the end of the cycle, low holds the
       output register, with or without a cell (not registered)
   * - ``qstat_nonempty``
     - out
     - 48
     - clk
     - bit q is 1 while queue q holds a cell of an appended packet
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring transfer enters
   * - ``ring_in_data``
     - in
     - 40
     - ring_clk
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring transfer leaves, four cycles after it entered
   * - ``ring_out_data``
     - out
     - 40
     - ring_clk
     - ring frame with read data filled in

Every input but ``outN_ready`` is registered at the first flop behind its pin,
and every output comes from a flop. The pin budgets are given in the Suir-MMU
integration notes, Port budgets. The behaviour of each port during a reset and
the minimum reset lengths are given in the Suir-MMU specification, Clocks,
resets and modes.

Queue numbers
-------------

The block has 48 queues (``NUM_QUEUES``), six classes for each of eight
egress ports. Queue q belongs to egress port q / 6 and has class q mod 6, and
classes 4 and 5 are the lossless classes. In the ECO revision pushout never
drops a packet of a lossless class, and in the base revision it treats them like
the others. Read port 0 serves queues 0 to 23 and
read port 1 serves queues 24 to 47. A code of 48 or more is out of range. A
write port may write to any queue in range.

Write ports
===========

The sender keeps a credit count for each write port. The count is cleared by
the core reset, rises by one for each ``wrN_credit`` pulse and falls by one for
each cell sent. You may send a cell (``wrN_valid`` high) only while the count
is above zero. The block counts a credit from the cycle of its pulse, so a cell
sent in that cycle is taken. After a core reset the block returns four credits
per port once it is ready. A credit is returned in the cycle after its cell is
taken unless the block holds it back, and a held credit comes back once the
block has room again (Suir-MMU specification, Credits).

``wrN_sop``, ``wrN_eop``, ``wrN_queue`` and ``wrN_data`` are used only in a
cycle with ``wrN_valid`` high. A packet's cells must be sent in order on one
write port, with no other packet between them on that port. Idle cycles inside
a packet are allowed. The block frames packets by this rule:

- a cell opens a packet when no packet is open on its port, whatever its
  ``wrN_sop``
- ``wrN_sop`` on a cell inside an open packet is ignored
- ``wrN_eop`` closes the packet, and a one-cell packet has both flags set.

A packet has at most 256 cells, and a longer packet is not allowed. The open
packets of both ports then hold at most 512 cells, which neither pushout nor
a read port can free. Once the other cells are freed, at least two banks still
have ten or more free cells in their smaller halves, as the credit rule needs
(Suir-MMU specification, Credits), so an open packet can always be completed.

The cell that opens a packet names its queue, and admission is decided at that
cell. The packet is kept when the queue's count is below the free cells shifted
left by k (for k of 0 or more) or right by -k (for k below 0), where k is the
class factor of the queue's class. The shift is an integer shift. The count is
the number of cells of the queue's appended packets that have not been
dequeued. The free cells are FREE_CELLS plus RESERVED_CELLS in the base
revision, where cells reserved for eviction count as free, and FREE_CELLS alone
in the ECO revision. Admission takes them from the banks' reports of write
cycle 2 of the opening cell, which do not yet include the opening cell or the
other port's cell of the same cycle. For example, with k = -4, FREE_CELLS at
1,915 and RESERVED_CELLS at 7, the limit is 1,922 >> 4 = 120 in the base
revision and 1,915 >> 4 = 119 in the ECO revision. A packet for a queue that
holds 119 cells is then kept by the base revision and refused by the ECO
revision.

A packet refused by admission is counted in DROPPED_ADMISSION, and a packet
whose queue is out of range is dropped and counted in DROPPED_BAD_QUEUE. The
block frees the cells of both.

Dequeue ports
=============

A request is one cycle with ``deqN_valid`` high and a queue of port N on
``deqN_queue``. A port takes one request per cycle. The result appears on
``deqN_grant`` three cycles later. A granted request's cell is presented eight
cycles after the request when ``outN_ready`` has been high since the request.
Cells of a port are presented in the order of their grants, and the cells of one
queue in queue order.

A packet joins its queue when its last cell has been taken, and packets are
appended in the order of their last cells (port 0 first within a cycle). A
request is granted when the queue's next cell belongs to a packet whose last
cell was at the west pins 16 or more cycles before the request, unless one of
the causes below refuses it. For a packet whose last cell came later the
outcome is free. A request is refused (``deqN_grant`` = 0) when:

- the queue holds no cell of an appended packet that is not yet granted
- the queue's head packet is reserved for eviction
- the request loses a same-bank conflict to the other port (see Requests that
  meet for the port that wins)
- the port has cells to replay
- a replay read or drop link read that has waited its bound claims the bank of
  the request's cell, or a drop link read of a queue of the port claims the
  port (see Requests that meet)
- the queue belongs to the other port or is out of range (counted in
  REFUSED_BAD_QUEUE)
- the core is in reset or initialization.

A refused request has no effect, and you can repeat it in any later cycle.

A cell is taken at a rising edge of ``clk`` with ``outN_valid`` and
``outN_ready`` both high. While ``outN_ready`` is low the output register holds
the cell that it presents. An empty output register takes the next cell
whatever ``outN_ready`` is, so ``outN_valid`` can rise while ``outN_ready`` is
low. A cell that reaches the output register while it holds a cell and
``outN_ready`` is low is not presented then, and neither are the cells granted
after it. They are read again and presented in order, later than eight cycles
after their requests. While the port has cells to replay its new requests are
refused. A port presents cells under any pattern of ``outN_ready`` that is high
now and then.

``qstat_nonempty`` is a registered hint for the scheduler with no fixed cycle
relative to the append or the grant. Bit q follows the state of queue q within
20 cycles. It can read 0 for a few cycles when the queue's last cell is granted
just before a new packet is appended. Only ``deqN_grant`` says whether a
request is served.

Ring
====

A ring transfer is one ``ring_clk`` cycle with ``ring_in_valid`` high. It
passes four ring nodes and leaves on ``ring_out_valid`` and ``ring_out_data``
four ``ring_clk`` cycles later. You can send one transfer in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of ``ring_in_data`` and ``ring_out_data``
   * - 39
     - 1 for a write, 0 for a read
   * - 38:32
     - register address
   * - 31:0
     - write data, or the read data on the way out

A read returns the register's value in bits 31 to 0, and 0 for an address
with no register. A write leaves the frame unchanged. Writes to read-only
registers and to addresses with no register are ignored, and their data field
passes unchanged. Bits that a register does not define read 0.

Ring registers
==============

.. list-table::
   :header-rows: 1
   :widths: 9 28 12 10 41

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     -
     - [31:24] 0x53, [23:16] 0x4D, [15:8] NUM_QUEUES, [7:0] revision 0x01,
       which reads 0x534D3001
   * - 0x01
     - STATUS
     - RO
     -
     - [0] ``core_ready``, [1] ``snapshot_busy``
   * - 0x02
     - SNAPSHOT
     - WO
     -
     - any write requests a counter snapshot, reads return 0
   * - 0x04
     - PUSHOUT_THRESHOLD
     - RW
     - 256
     - [11:0] free-cell count below which pushout runs
   * - 0x05
     - CLASS_FACTOR0
     - RW
     - 0
     - class c (0 to 7) at [3c+2:3c], k in two's complement (-4 to 3)
   * - 0x06
     - CLASS_FACTOR1
     - RW
     - 0
     - class c (8 to 11) at [3(c-8)+2:3(c-8)]
   * - 0x07
     - ERROR_INJECT
     - RW
     - 0
     - [1:0] test feature for cells written from write port 0: 1 flips data
       bit 0 after encoding, 2 or 3 flip data bits 0 and 1
   * - 0x10
     - DROPPED_ADMISSION
     - RO
     - 0
     - packets refused by admission
   * - 0x11
     - DROPPED_PUSHOUT
     - RO
     - 0
     - packets reserved for eviction by pushout
   * - 0x12
     - DROPPED_BAD_QUEUE
     - RO
     - 0
     - packets whose queue is out of range
   * - 0x13
     - REFUSED_BAD_QUEUE
     - RO
     - 0
     - requests for a queue of the other port or out of range
   * - 0x14
     - ECC_CORRECTED
     - RO
     - 0
     - cells loaded into an output register with a corrected single-bit
       error
   * - 0x15
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - cells loaded into an output register with ``outN_error``
   * - 0x16
     - OVERFLOW
     - RO
     - 0
     - cells received without a credit
   * - 0x17
     - FREE_CELLS
     - RO
     - 0
     - [11:0] free cells
   * - 0x18
     - RESERVED_CELLS
     - RO
     - 0
     - [11:0] cells reserved for eviction that the QM can see (at most 7)
   * - 0x19
     - ACTIVE_PUSHOUT_THRESHOLD
     - RO
     - 0
     - the core's copy in use, as 0x04
   * - 0x1A
     - ACTIVE_CLASS_FACTOR0
     - RO
     - 0
     - the core's copy in use, as 0x05
   * - 0x1B
     - ACTIVE_CLASS_FACTOR1
     - RO
     - 0
     - the core's copy in use, as 0x06

Registers 0x04 to 0x07 are ring-side registers and take their reset values
with the ring reset. Registers 0x10 to 0x1B are the core's held snapshot. The
counters behind them are 32 bits wide, wrap, and are cleared with the core
reset. The class factors of classes 6 to 11 are kept but not used at 48
queues.

ECC_CORRECTED and ECC_UNCORRECTABLE count a cell once, when it is loaded into
the output register. A cell that is held there or read again is therefore
counted once.

To read the counters, you write SNAPSHOT, read STATUS until ``snapshot_busy``
is 0, and then read 0x10 to 0x1B. The snapshot holds one consistent set of
values taken in one ``clk`` cycle. The snapshot registers read 0 while
``snapshot_busy`` is 1 and while STATUS reads ``core_ready`` = 0. After a ring
reset, and after ``core_ready`` has been 0, they also read 0 until you take a
snapshot with ``core_ready`` = 1.

A write to 0x04 to 0x07 reaches the core at most four ``clk`` cycles after the
ring register is written. You can check the values in use through 0x19 to 0x1B
after a snapshot.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two packets end in one cycle on one queue
     - Port 0's packet is appended first, and its cells are dequeued before
       port 1's.
   * - A packet ends on a queue in the cycle of a lookup of that queue
     - The order is free. The lookup sees the queue with or without the new
       packet, and either result is correct.
   * - A packet opens in the cycle in which a reservation is made or released
     - Base revision: the reserved cells count as free from one cycle after the
       head window shows them until the drop walker frees them, and a freed
       cell counts again once its bank reports it. ECO revision: the
       reservation plays no part in the decision.
   * - A dequeue and a reservation on one queue
     - A queue that has a lookup in this cycle or had one in the last three
       cycles is not reserved in this cycle. A queue is reserved only while it
       holds a packet, also in the cycle after its last cell is granted, and
       every reserved packet is dropped. One packet at a time is reserved.
       A reserved queue refuses every request until its head packet has been
       dropped. Packets can still be appended behind it.
   * - A link read and a queued link write to one slot
     - The read returns the newest value written or queued for the slot. The
       bank forwards from its link-write queue, and the QM corrects each link
       return from its link-write buffers.
   * - A link write to a slot whose parent cell has been dequeued
     - The write is discarded. The child cell goes straight into the head
       window at the append, or it came with the parent's own link return.
   * - Both ports request cells in one bank
     - Base revision: port 0 is granted and port 1 is refused. ECO revision:
       the port that lost the last such conflict is granted and the other is
       refused, and port 0 is granted in the first conflict after a core reset.
       A conflict is a pair of requests that would both be granted otherwise.
       A cycle without one leaves the turn as it was, also when a request is
       refused for another cause, such as cells of its port waiting for a
       replay, or a replay read or drop link read that claims the request's
       bank or port.
   * - A read and a write on one bank half
     - The write goes to the other half. Both halves of a bank chosen for a
       write have a free cell, so no write waits or is dropped.
   * - A replay read and another read on one bank
     - The other port's new grant goes first and the replay read waits, for at
       most three cycles. From the fourth cycle the replay read claims its
       bank: it goes before new grants, and a request of the other port for a
       cell of that bank is refused. Of two replay reads, port 0's goes first,
       unless only port 1's claims the bank. A port with cells to replay has
       its own new requests refused. A replay read waits at most five cycles
       in all.
   * - A drop link read and any other read on one bank
     - The drop link read waits. It is also not granted in a cycle in which the
       port that owns the dropped queue gets a grant. A drop link read that
       has been refused twice claims its bank and that port when it is sent
       again: it goes first, also before a claiming replay read, and every
       request of that port and every request for a cell of that bank is
       refused in that cycle.
   * - A ring access during the ring reset
     - The transfer is dropped and ``ring_out_valid`` stays 0.
   * - A ring access during the core reset
     - The transfer completes. STATUS reads ``core_ready`` = 0. Configuration
       writes are kept on the ring side and sent to the core when it is ready.
       Snapshot registers return the last snapshot until STATUS first reads
       ``core_ready`` = 0, and 0 from that ``ring_clk`` cycle on.
   * - A request for an empty or reserved queue
     - Refused and not counted.
   * - A request for a queue of the other port or out of range
     - Refused and counted in REFUSED_BAD_QUEUE. The other port's queues are
       unchanged.
   * - A packet for an out-of-range queue
     - Dropped, its cells freed, counted once in DROPPED_BAD_QUEUE.
   * - A cell sent without a credit
     - Discarded and counted in OVERFLOW. It is not passed to a bank or the
       QM. When the discarded cell carried ``wrN_eop``, the packet stays open
       and the next cell taken on the port continues it.
   * - Two requests name one queue in consecutive cycles
     - The second request gets the cell after the first one's when the first
       is granted, and the same cell when the first is refused. No refusal
       causes another, and the queue's cells are granted in order with no gap
       or repeat.
   * - Two SNAPSHOT writes in consecutive ``ring_clk`` cycles
     - Each takes a snapshot. The values are stable once ``snapshot_busy``
       reads 0. A read of the snapshot registers that meets the second
       snapshot's load returns the second snapshot's values.
