======================
Suir-MMU specification
======================

Suir-MMU is the shared cell buffer of one egress slice. It stores 64-byte cells
from two write ports in 2,048 cells of SRAM, keeps them in per-queue linked
lists, and returns them to two read ports eight cycles after the egress
scheduler requests them. With the reads on different banks it sustains two
writes and two reads per cycle (1.02 Tb/s each way), and under uniform random
traffic at least 1.7 reads per cycle. The block is built in ASAP7 for 1.0 GHz
in three levels:

- the bank partition ``mmu_bank``, placed four times, which holds 512 cells with
  their check bits, a link memory and a free-cell FIFO
- the queue-manager partition ``mmu_qm`` (the QM), which keeps the queues,
  admits packets and runs pushout
- the top ``suir_mmu``, which holds write steering, the read arbiter, the 4-to-2
  read crossbar and the register ring.

Cell data flows from the west edge to the east edge. A cell enters at a write
port, the ingress steers it to a bank, and the bank writes it into a free cell
and reports the cell's address to the QM. The QM links the cells of a packet as
they arrive and appends the packet to its queue when its last cell has been
written. A dequeue request enters at the east edge and goes straight to the QM,
which looks up the queue and offers the next cells to the read arbiter. The
arbiter resolves bank conflicts and sends the read command to the bank, and the
crossbar brings the decoded cell to the port's output register.

The ports, the ring registers and every rule that is visible at them are
specified in the Suir-MMU interface specification.

Queues
======

The number of queues ``NUM_QUEUES`` is the design's sizing parameter, accepted
from 48 to 96 in steps of 8. It is 48 in this design. With six classes per
egress port (NUM_QUEUES / 8), queue q belongs to egress port q / 6 and has
class q mod 6. Classes 4 and 5 are the lossless classes. Pushout never drops
their packets in the ECO revision, and treats them like the others in the base
revision (see ECO revisions). Read port 0 serves egress ports
0 to 3 (queues 0 to 23) and read port 1 serves ports 4 to 7 (queues 24 to 47).
A queue is therefore dequeued on one port only. A queue holds fewer than 2,048
cells, and the QM keeps each position in a queue as a 12-bit wrapping counter.

The count was set from the first synthesis of each level (the run record Queue
count from synthesis). The plan's 64 queues gave a QM three times its estimate.
Most of the QM's registers are the seven-entry head and tail windows, 10,752
flops at 64 queues and 8,064 at 48, which also bring a write multiplexer per
bit and the wide reads of the lookup and the append. Seven entries follow from the link round trip
(Dequeue path and latency), and no count in the accepted range brings the QM to
its estimate. 48 queues give the QM and the total nearest to the estimates. The
bank does not depend on the queue count.

.. list-table:: Synthesized cells, macros included
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Plan's estimate
     - 64 queues
     - 48 queues
   * - bank (each)
     - 19,000
     - 13,315
     - 13,315
   * - QM
     - 22,000
     - 66,952
     - 54,252
   * - top, own logic
     - 12,000
     - 11,470
     - about 11,400
   * - all levels
     - about 110,000
     - about 131,700
     - about 119,000

The top's own logic was synthesized with the partitions as black boxes at 64
queues. Its figure at 48 queues is that result less the smaller queue status
and counters, and it is an estimate until the top is synthesized whole.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Clock
     - Port
     - Period
     - Registers
   * - core
     - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - everything but the ring
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring nodes and ring-side registers, all in the top

The partitions have ``clk`` only. The ring-domain registers and all clock
crossings are placed in the top.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 20 20

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Reset synchronizers
   * - func
     - 1.0 ns and 10 ns
     - 0
     - 0
     - in use
   * - shift
     - both 10 ns
     - 1
     - 1
     - bypassed

Reset synchronizers
-------------------

Each clock domain has an active-low reset pin (``rst_n`` for the core,
``ring_rst_n`` for the ring). The pin passes two plain flops in that clock
before it reaches any logic. Both its assertion and its release are
therefore synchronous and take effect two edges after the pin changes. All
other flops use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. In test mode the synchronizers are bypassed and the pin
drives the reset directly.

The top's synchronized core reset reaches each partition's ``rst_n`` pin from a
top register, and the partition registers its pin once more before use. The
partitions therefore enter and leave reset two cycles after the top.

Both clocks must run while either reset is asserted.

What each reset does
--------------------

A core reset alone empties all queues, clears the credit counts on both sides
of each write port and starts the free-list initialization, which writes one
free-list word per cycle for 128 cycles. When all four banks report that their
free lists are ready, the top raises ``core_ready`` and returns four credit
pulses to each write port, one per cycle. The ring-side registers keep their
values. When the ring side sees ``core_ready`` rise, it sends the whole
configuration to the core again. The core's copies then do not depend on the
parity of the update toggle. The copy arrives within four ring_clk cycles of
the rise of ``core_ready``, and until then the core runs on the default
configuration. The held snapshot is not cleared, and the ring reads it as 0
until the next snapshot (Ring and clock crossings).

A ring reset alone returns the ring-side registers to their defaults and drops
the ring transfers in flight. The ring side then sends the defaults to the
core. After a ring reset the core therefore also runs on the default
configuration until you write it again. The core keeps running and keeps its
counters, and the ring reads the held snapshot as 0 until the next snapshot.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Port
     - During a core reset and initialization
     - During a ring reset
   * - ``wrN_credit``
     - 0, then four pulses once ``core_ready`` rises
     - unaffected
   * - ``wrN_valid`` and the cell
     - no credit is held, so a cell is discarded, and counted in OVERFLOW once
       the reset has ended
     - unaffected
   * - ``deqN_grant``
     - 0 (all requests are refused), and requests for a queue of the other
       port or out of range are counted in REFUSED_BAD_QUEUE once the reset
       has ended
     - unaffected
   * - ``outN_valid``
     - 0
     - unaffected
   * - ``qstat_nonempty``
     - all 0
     - unaffected
   * - ``ring_in_*``, ``ring_out_*``
     - transfers complete, STATUS reads ``core_ready`` = 0, configuration
       writes are kept and sent once the core is ready
     - transfers are dropped and ``ring_out_valid`` is 0

Minimum reset length
--------------------

A reset pin must stay low until the assertion has reached every register of
its domain and has held them all in reset together long enough to clear the
handshakes between them. The release passes the same stages as the
assertion and is delayed by the same amount.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ``rst_n`` (clk cycles)
     - ``ring_rst_n`` (ring_clk cycles)
   * - Pin edge is asynchronous, so one cycle can be lost in sampling
     - 1
     - 1
   * - Two synchronizer stages
     - 2
     - 2
   * - Top register that drives the partitions' reset pins
     - 1
     -
   * - Partition reset register
     - 1
     -
   * - Cycles with the whole domain in reset, to clear its handshakes
     - 3
     - 1
   * - **Minimum low time at the pin**
     - **8**
     - **4**

In the core the three cycles cover the handshakes between the partitions and
the top. Once a partition is in reset, its output registers show their reset
values (``init_done`` and all valid bits low) one cycle later, the top's input
registers take them in the next cycle, and the top's control registers
(``core_ready``, the grant and credit logic) in the third. Only then can no
stale ``init_done`` or valid bit from before the reset reach the top after it
leaves reset. The same three cycles cover the descriptor path, which passes
three top registers between the ingress and the QM.

The ring's registers all take the synchronized ring reset directly, and one
cycle in reset clears the four nodes. The crossings to the core add nothing,
because the core answers a toggle within four clk cycles, which is less than
half a ring_clk cycle.

The other clock sets no further term. During a core reset the ring side must
see ``core_ready`` low, and it stays low through the reset and the 128-cycle
initialization. That is at least 136 ns, well over the three ring_clk edges
that its synchronizer needs.

After the pin rises, the top leaves reset two or three edges later and the
partitions two edges after the top. A ring transfer presented at ``ring_in_*``
after the third rising edge of ``ring_clk`` that follows the release is
carried. An earlier one may be dropped.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Macro
     - Use
     - Per bank
     - Total
   * - ``fakeram_256x128``
     - cell data, words 0 to 7 (single port)
     - 8
     - 32
   * - ``fakeram_256x64``
     - check bits, eight (72,64) codes per cell (single port)
     - 2
     - 8
   * - ``fakeregfile_128x64``
     - link memory, four 16-bit slots a word, write mask per slot (1R1W)
     - 1
     - 4
   * - ``fakeregfile_128x64``
     - free-cell FIFO of both halves (1R1W)
     - 1
     - 4
   * - ``fakeregfile_32x46``
     - occupancy and reserved counts for the pushout sampler (1R1W)
     -
     - 4 (QM)

A bank has two halves (A and B) of 256 cells. Each half is four 256x128
macros and one 256x64 macro on one address, so a half reads or writes one
576-bit cell per cycle. The two halves work independently. Macro A\ *k*
holds data bits [128k+127:128k] of the half-A cells, and likewise for half B.
Code j of the eight Hsiao (72,64) SEC-DED codes covers data bits [64j+63:64j]
and check bits [8j+7:8j]. The decoder corrects one bit and flags two in each
code.

A cell address has 11 bits, with the bank in bits 10 and 9, the half in bit 8
and the index in bits 7 to 0. The free-cell FIFO keeps each half's free
indexes packed four to a word, with a 16-entry push buffer and an 8-entry pop
buffer in flops for each half. Each occupancy-copy word holds two queues of 23
bits ({count[11:0], reserved[10:0]}). At 48 queues a copy takes 24 of the 32
words of one macro, and each of the four macros holds a full copy.

Every macro sits behind a project wrapper. The register files return the old
word when the same word is written at the same edge, and the link memory's
forwarding (see Link memory) covers that case too. The project writes
its own simulation models, because the shipped register-file models do not
match their LEF.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Function
   * - top
     - ingress
     - two write ports, credit counters, write steering
   * - top
     - read arbiter
     - candidate choice, bank conflicts, dequeue grants, drop link reads
   * - top
     - read crossbar
     - 4-to-2 cell crossbar, output registers, replay of stalled cells
   * - top
     - ring
     - four ring nodes, registers, configuration and counter crossings
   * - bank
     - write path
     - 2:1 bus select, ECC encode, half choice, free-list pop
   * - bank
     - read path
     - half select, ECC decode
   * - bank
     - link memory
     - link-write queue with forwarding to link reads
   * - bank
     - free list
     - initialization, up to four frees per cycle, pop on write
   * - qm
     - queue table
     - count, head and tail index and head state of each queue, in flops
   * - qm
     - head and tail windows
     - first seven and last seven cell pointers of each queue, link refill
   * - qm
     - enqueue
     - packet assembly per write port, link-write buffers, append
   * - qm
     - admission
     - dynamic threshold per class
   * - qm
     - pushout
     - sampler, one drop walker, occupancy copy writer

Write path
==========

A packet's cells arrive in order on one write port, and the port carries no
other packet until the last cell. The ingress takes a cell only while it holds
a credit for that port. The steering picks a different bank for each of the
two cells of a cycle. Both 512-bit write buses run to all four banks, and the
chosen bank registers the bus that carries its cell.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Place
     - Step
   * - 0
     - top ingress
     - cell at the west pins, credit check, steering, input register loaded,
       credit register loaded unless held
   * - 1
     - top to bank
     - write buses to all banks, bank write register loaded
   * - 2
     - bank
     - ECC encode, half choice, free-list pop, macro write at the end of the
       cycle, allocation register loaded
   * - 3
     - bank to QM
     - allocated address and the descriptor into the QM input register
   * - 4
     - QM
     - enqueue

The descriptor reaches the QM through three top registers (ingress input
register, channel register, descriptor output register) so that it arrives in
the same cycle as the bank's allocation.

Steering
--------

For each bank the ingress keeps an estimate E of the free cells in the bank's
smaller half. It is the smaller of the two counts that the bank last reported,
less the cells steered to the bank whose pops the report does not show yet
(those of the last three cycles). Frees only add cells, and a freed cell is
reported only once it can be popped. E can therefore lag the truth but is not
above it. The bank with the largest E goes to port 0 and the next to port 1,
the lower bank number on a tie. The credit rule below keeps E at 1 or more for
every bank that a cell is steered to.

The bank writes the cell into the half that is not being read in that cycle.
With no read, it takes the half with more free cells (A on a tie). Both halves
of a chosen bank have a free cell, and a write neither waits nor is dropped.

Credits
-------

Each write port starts with four credits. One pulse on ``wrN_credit`` returns
one credit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Credit round trip
   * - 0
     - a cell is taken at the pins, its credit register is loaded at the end of
       the cycle
   * - 1
     - ``wrN_credit`` is high and the sender registers it
   * - 2
     - the sender sends a cell on that credit

A credit is back in use two cycles after the cell that spent it. Two credits
therefore sustain one cell per cycle, and the other two give the sender two
cycles for its pipeline between seeing a credit and sending.

A port is owed a credit while the sender holds fewer than four on it, counting
the cell taken in this cycle as spent. Let O be the credits that the sender
holds on both ports before this cycle's arrivals (at most 8). Owed credits are
returned only while ``core_ready`` is high and the QM does not report a full
link-write buffer (``qm_hold``, see Link memory). One credit is then
returned when at least two banks have E of at least O + 1, and a credit to each
port when at least two banks have E of at least O + 2. When both ports are owed
a credit and only one fits, the two ports take turns.

Each outstanding credit can bring a cell, and the two cells of one cycle need
two banks. The room test keeps a place for all cells already allowed. While a
credit is owed and the room test fails, the top raises ``credit_stall`` to the
QM, which starts pushout.

Enqueue and admission
---------------------

The packet framing and the admission rule are given in the Suir-MMU interface
specification, Write ports. The QM decides admission at the packet's first
cell, taking the free cells as the registered sum of the banks' free-cell
reports. The base revision adds the reserved count to that sum, and the ECO
revision does not. A refused packet and a packet whose queue is
out of range are written as usual, and the QM frees each of their cells as it
arrives.

Each queue is kept as seven interleaved lists (``LISTS`` = 7, derived under
Dequeue path and latency). The link slot of the cell at queue position p holds
the address and end-of-packet flag of the cell at position p+7. While a
packet arrives, the QM writes the slot of packet cell i-7 when cell i is
allocated. When the end-of-packet cell is allocated, the QM appends the packet:

- it writes the slots of the queue's last seven cells (from the tail window) to
  point at the packet's first seven cells, for each such parent still in the
  queue (junction writes)
- a packet cell whose parent has already been dequeued goes straight into the
  head window, because it is then within seven places of the head
- it updates the tail window, the count and ``qstat_nonempty``.

Each write port's assembly registers keep its packet's first seven and last
seven cells for the append. Two packets that end in one cycle on one queue are
appended port 0 first.

Dequeue path and latency
========================

A request names a queue of its port. It is granted or refused three cycles
later on ``deqN_grant``, and a granted request's cell is presented eight cycles
after the request.

.. list-table::
   :header-rows: 1
   :widths: 8 18 42 32

   * - Cycle
     - Place
     - Cell data
     - Link
   * - 0
     - QM input register
     - request captured at the end of the cycle
     -
   * - 1
     - QM
     - lookup, in-flight pop applied, candidates into the lookup register
     -
   * - 2
     - top arbiter
     - candidate choice, conflict and refusal, grant and read-command
       registers loaded
     - link read issued with the granted read command
   * - 3
     - top to bank, top to QM
     - ``deqN_grant`` shown, command into the bank input register, grant into
       the QM input register
     -
   * - 4
     - bank, QM
     - macro read at the end of the cycle, QM pops the granted cell
     - register-file read at the end of the cycle
   * - 5
     - bank
     - half select into the read register
     - forwarding into the link output register
   * - 6
     - bank to QM
     - ECC decode into the bank output register
     - link return into the QM input register
   * - 7
     - top, QM
     - crossbar into the output register
     - returned pointer into the head window
   * - 8
     - east pins
     - ``outN_valid`` and the cell presented
     -

Link round trip and the seven lists
-----------------------------------

The link read of cell x travels with x's granted read command, issued in
cycle 2, and its result is in the head window at the end of cycle 7. A lookup
made in cycle 1 therefore yields a pointer that the lookup in cycle 8 can use,
seven lookups later. A queue dequeued in each cycle needs the pointer of the
cell seven places on. Each queue is therefore kept as seven interleaved lists,
and the head and tail windows hold seven pointers each. Such a queue does not
wait for a pointer.

The read goes with the grant, not with the lookup. A refused candidate costs
no link read, and each granted cell's link is read once. The arbiter grants at
most one read per bank and cycle, which matches the single read port of a
bank's link memory.

Three candidates
----------------

A grant is in the QM input register in cycle 4 of its request, that is, in the
lookup cycle of the request made three cycles later. At a lookup in cycle L the
QM therefore knows the outcome of all older lookups of the same port except
the two made in cycles L-1 and L-2. Those two can have taken none, one or two
cells of the queue, and the QM sends three candidates, the cells at positions
base, base+1 and base+2, where base is the head after the in-flight pop. It
also sends two flags that tell whether the lookups in L-1 and L-2 named the
same queue. The arbiter picks candidate n, where n counts those same-queue
lookups that it granted itself in the previous two cycles. A refusal therefore
causes no other refusal.

A candidate is invalid when its position holds no cell of an appended packet,
when its head-window entry is not yet filled, when the queue is reserved for
eviction, when the queue is out of range or belongs to the other port, or while
``core_ready`` is low.

Refusals
--------

The causes of a refusal are listed in the Suir-MMU interface specification,
Dequeue ports. Port 0 wins every same-bank conflict in the base revision, and
the two ports take turns in the ECO revision. Under uniform random traffic the
two reads hit one bank in one cycle of four, which leaves 1.75 reads per cycle,
and all other causes together must stay well under 0.05 reads per cycle to hold
the required 1.7. The uniform random workload measured 1.729 reads per cycle in
the base revision and 1.747 in the ECO revision (``+test=workload``, see
Verification).

Waiting reads
-------------

New grants go before replay reads and drop link reads on a bank, and a port
that reads one bank in every cycle would hold those reads back for as long as
it reads. The arbiter bounds both waits with registers of its own:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Content
   * - ``replay_wait[N]``
     - 2
     - cycles in which port N's replay read was ready and not issued,
       saturating at 3 and cleared by the read or when no replay read is ready
   * - ``drop_refusals``
     - 2
     - refusals of the drop link read, saturating at 2 and cleared by its grant
   * - ``drop_target``
     - 2
     - bank of the last refused drop link read

A replay read whose count is 3 and a drop link read sent while the count of
refusals is 2 claim a bank, and the drop link read also claims the port of its
queue. The drop claims the bank of its last refusal, which is its own bank
because the walker sends the same cell again. A claim clears the valid bit of
each candidate in the claimed bank before the candidate choice, and refuses
every lookup of the claimed port, so it comes from registers alone and adds
nothing after the bank compare of the conflict test. A claimed bank goes to
the drop link read first, then to port 0's replay read, then to port 1's.
A replay read therefore waits at most five cycles, and a drop link read is
granted when it is sent for the third time, within eight cycles of its first
sending. A request refused for a claim is refused like one that loses a
conflict, and the candidate choice of the next lookups counts it as refused.

Output hold and replay
----------------------

``outN_ready`` is the one input that is not registered first. The output
register loads when ``outN_ready`` is high or when it holds no cell, and the
empty test comes from the register's own valid flop, so ``outN_ready`` passes
one OR gate before it fans out to the enables and the replay pointers. This
makes it the tightest path of the top. Its fan-out cone is kept in a region
beside its pin.

Each port's replay queue holds the addresses of its granted cells, eight
entries, until each transfer completes. A cell that reaches the output
register while the register holds a cell and ``outN_ready`` is low is not
loaded. The re-reads then restart from that cell, in order, once the output
register holds no cell, and reads still in flight behind it are ignored.
The first re-read then finds the register empty and is presented whatever
``outN_ready`` is, so a port presents a cell after every held cell, under any
pattern of ``outN_ready`` that is high now and then. The ECC counters count a
cell when it is loaded. A replay read reads the cell data only,
because the cell's link was read with its grant. Its priority against the
other reads of a bank is given in the Suir-MMU interface specification,
Requests that meet. A cell is freed into its bank's free list only when its
transfer completes, which keeps the replayed cells intact.

Link memory
===========

The link slot of cell c lies in c's bank, in register-file word c[8:2] and
16-bit slot c[1:0]. The slot holds {eop, cell} of the cell seven places later
in the same queue in bits 11 to 0, and bits 15 to 12 are written 0.

A link write leaves the QM from a lane register, one lane per write port. The
bank registers it in its link-write input register one cycle later and puts it
into its link-write queue (16 entries), which drains one write per cycle into
the register file. Both rules below keep a link read from overtaking a write
to its slot.

- **Bank forwarding.** A link read whose command is in the bank input register
  in cycle X returns the newest value for its slot among the register file,
  the link-write queue and the link-write input register in cycle X. Newest
  means the latest arrival, and lane 1 is newer than lane 0 in one cycle.
- **QM link-write buffer.** Each write port has a 32-entry buffer that holds
  the link writes that the QM has made and not yet sent, and each sent write
  for six cycles after it was sent. Each buffer sends its oldest unsent write,
  one per cycle, while that write's bank does not hold (see Link-write flow
  control). Every link return is compared by slot with the writes of both
  buffers whose parent cell was first popped in the cycle before, and the
  newest match replaces the returned value.

A write sent at the end of cycle s is in the bank's input register from
cycle s+2. A read that reached the bank in cycle s+1 or earlier misses it and
is compared with the buffer no later than cycle s+4. Six cycles of retention
leave two cycles of margin.

The parent of a link write is the cell whose slot it writes. Each write
compares its slot with the cells on both pop lanes, from the cycle in which it
enters its buffer, and notes the first pop of its parent. The link return of
that pop is the only one that the write corrects, so a write left over from a
cell's earlier use is never forwarded. A write whose parent has been popped is
discarded instead of sent, because the parent may already be free and in use
again, and its own link return has already been corrected from the buffer. A
write whose parent is popped in the cycle of its send still goes out and
reaches the bank's queue ahead of any write for the cell's next use. A link
return for position q is written into the head window only when q lies
between the head and the tail and the entry is still empty.

Link-write flow control
-----------------------

A bank raises ``lwq_hold`` when its link-write queue holds 13 or more entries
at the end of a cycle. The QM registers the four holds at its pins. A buffer
whose oldest unsent write is for a holding bank sends nothing until that hold
falls, and the writes behind it wait too, so the writes to each slot keep
their order. A write can wait for tens of cycles (34 in ``+test=link_writes``).
That is longer than its parent can take to be popped, freed, allocated again
and given a new link write by the other port's buffer, 22 cycles after the
write enters its buffer (19 when pushout drops the parent), so only the
discard on the parent's pop keeps the writes to a slot in order across the
cell's uses. The QM raises ``qm_hold`` while either buffer holds 12 or more
unsent writes, and the ingress then returns no credit. A bank's hold stops
only the lanes, and the credits are held only while a buffer is full. Both
write ports therefore keep two cells per cycle while the link writes spread
over the banks. They lose rate only where more than one link write per cycle
goes to one bank for long, for example when one write port sends a long
packet into one bank while the other appends to queues whose last cells lie
there.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bound
     - Derivation
   * - link-write queue, 16 entries
     - A write that a buffer sends in cycle t enters the bank's queue at the
       end of t+2 (lane register, bank input register). The hold of the
       count at the end of cycle x is registered in the bank and at the QM
       pins and stops the writes sent from x+2 on. The writes sent in x-1, x
       and x+1 still arrive, three cycles of at most two arrivals and one
       drain, so a queue that reaches 13 entries holds at most 16.
   * - link-write buffer, 32 entries
     - The writes of a cell enter its port's buffer seven cycles after the
       cell is taken at the pins. A hold raised in cycle c is registered in
       the QM and in the ingress and stops the credits from c+2. The writes
       that enter from the end of c-1 on come from the cells taken from c-8
       to c+1 (ten) and the four that the sender still holds. Each cell
       brings at most one internal write, and the last cell of a packet adds
       at most seven junction writes, whose cells may be taken earlier, so 14
       cells bring at most 21 writes. A buffer with 11 unsent writes before
       the hold then holds at most 32 entries, because a write kept after
       sending was counted among the unsent ones or leaves within six cycles,
       in which at most 12 writes arrive.

A link-write queue or buffer overflow is a design error and is asserted
against.

Pushout
=======

Pushout runs while the core is ready and either the free cells are below the
pushout threshold (default 256) or ``credit_stall`` is high. The second
condition starts pushout when the halves are uneven. The ingress can then
stall for lack of a bank whose smaller half has room while half of the buffer
is still free.

The QM has one drop walker, and one packet at a time is reserved. While the
walker is idle and pushout runs, the sampler reads a random word of each of the
four occupancy copies in every cycle and takes one of the word's two queues. A
draw of an unused word (24 to 31 at 48 queues) gives no candidate. For each
candidate it takes the unreserved occupancy (count less reserved count, 0 when
that is negative) and picks the largest. In the ECO revision a queue of a
lossless class gives no candidate. It reserves the winner's head packet
only when the queue's count in the queue table is above 0, the head is the
first cell of a packet, the queue has no lookup in the current cycle and had
none in the last three cycles, and nothing else is reserved.
The last three cycles cover the lookups whose grants the QM has not yet seen,
and the current cycle the lookup that does not see the reservation yet. The
check reads the count itself, because ``qstat_nonempty`` lags a pop by one
cycle, when the popping lookup has already left those four cycles. A
reserved queue refuses every request, and packets can still be appended behind
the reserved one.

The drop walker then drops the reserved packet cell by cell through the head
window. For each cell it sends a drop link read to the arbiter and waits three
cycles for the outcome, and it sends the read again when it was not granted.
The arbiter grants it only on a bank that no other read uses, in a cycle in
which the queue's port gets no grant, and a drop link read refused twice
claims its bank and port when it is sent again (Waiting reads). The granted
cell is popped on that port's pop lane and freed on a QM free lane, and its
link comes back like a granted read's, four cycles after the grant. The walker stops after the cell whose
end-of-packet flag is set and then releases the reservation. While a packet is
reserved, the reserved count is the number of its cells that are still in the
queue and visible in the head window, from the head up to the first
end-of-packet flag (at most seven). It falls as the walker frees cells and
rises as refilled entries show more cells of the packet, and it is 0 when no
packet is reserved. Admission and the copies see it one cycle after the
window.

The copy writer sweeps the counts of the queue table, with the reserved count
of the reserved queue, into all four copies, one word per cycle. At 48 queues a
copy is at most 24 cycles stale, and the check against the table makes a stale
value harmless. Above 64 queues one copy spans two macros, and the sampler
reads four queues in two cycles from two copies.

Pushout frees cells in whichever halves its victims occupy. When the halves of
all banks are uneven, several packets may have to be dropped before two banks
again have room in their smaller halves.

Ring and clock crossings
========================

The ring is a chain of four register nodes clocked by ``ring_clk``. A transfer
enters at ``ring_in_*``, passes the four nodes and leaves at ``ring_out_*`` four
cycles later. Each node decodes the frame at its input and fills in the read
data of the registers it serves.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Node
     - Registers
   * - 0
     - ID, STATUS and SNAPSHOT. It also sets the data field of every other
       read to 0, which a later node replaces.
   * - 1
     - PUSHOUT_THRESHOLD, CLASS_FACTOR0, CLASS_FACTOR1 and ERROR_INJECT, read
       and written here
   * - 2
     - snapshot registers 0x10 to 0x15
   * - 3
     - snapshot registers 0x16 to 0x1B

The configuration (pushout threshold, class factors and error injection)
crosses to ``clk`` as held data qualified by a toggle. The ring side flips the
toggle on each write to a configuration register, when it sees ``core_ready``
rise and after its own reset. The core synchronizes the toggle in two stages
and copies the held data into its configuration registers when the toggle
changes. It copies at most four clk cycles after the flip, and the held data
can change again only one ring_clk cycle (10 ns) later. The copy is therefore
stable.

Counters and figures cross back as a held snapshot. A write to SNAPSHOT flips a
request toggle, which the core synchronizes in two stages. In the next cycle
the core copies its counters into held snapshot registers and sets its
acknowledge toggle equal to the request, and the ring side synchronizes the
acknowledge. ``snapshot_busy`` is high while the request and the synchronized
acknowledge differ. The core loads the held registers at most four clk cycles
after the ring_clk edge at which the request flipped, and the constraints
bound their paths to the nodes to one core period, so they have settled at the
next ring_clk edge (10 ns after the flip). Nodes 2 and 3 read them without a
synchronizer while ``snapshot_busy`` is low. A read meets a load only in the
ring cycle after two SNAPSHOT writes in consecutive cycles: the second flip
brings the request back to the synchronized acknowledge's value before the
first acknowledge returns, so ``snapshot_busy`` reads 0 for that cycle while
the core loads the second snapshot, and the read takes the settled values of
the second snapshot. No reset reaches the core side of this crossing, because
the ring may read the held registers at any point of a core reset. Instead the ring side answers 0 for
them from its own reset and from each fall of the synchronized ``core_ready``
until a snapshot requested with ``core_ready`` high has been acknowledged.
``core_ready`` crosses to the ring through a two-stage synchronizer. The
constraints bound every path between the two clocks to one core period.

Floorplan
=========

::

    north strip: ring nodes, clock, reset and scan pins
   +--------+-----------+--+-----------+--+------------+
   |  west  |  bank 0   |  |  bank 1   |  | crossbar,  |
   | strip: |  (N)      |  |  (N)      |  | arbiter    |
   | input  +-----------+  +-----------+  +------------+
   | regs,  |  bank 2   |  |  bank 3   |  |    QM      |
   | steer  |  (FS)     |  |  (FS)     |  +------------+
   |        |           |  |           |  | crossbar   |
   +--------+-----------+--+-----------+--+------------+

The QM is placed in the east column at the height of the horizontal channel,
next to the dequeue pins, the arbiter and the crossbar. Banks 2 and 3 are
mirrored north to south. The control corner of each bank thus faces the
horizontal channel and the QM. Channels between partitions are at most 12 um
wide. Partitions route on M1 to M5. The top routes signals up to M7 and its
power grid on M6 to M9.

Partition sizes
---------------

Each partition is sized from its synthesized netlist. The core area is the
area of all instances, macros included, divided by the starting utilization
(46% for the bank, 48% for the QM), and rounded to whole sites and rows at the
set aspect ratio (width to height 1.20 for the bank, 0.636 for the QM). The
die adds four rows (1.08 um) on each side for the pin escapes. Utilization is
measured on the floorplan before scan, taps, clock tree and repair, by the
project's own script.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - bank
     - QM
   * - Run
     - bank-trial-5
     - qm-trial-7
   * - Synthesized cells (plan's estimate)
     - 14,550 (19,000)
     - 57,852 (22,000)
   * - Registers
     - 3,100
     - 13,120
   * - Macro area (um2)
     - 13,202.1
     - 408.6
   * - Standard-cell area (um2)
     - 2,205.6
     - 9,199.7
   * - Utilization
     - 46.0%
     - 48.0%
   * - Core (um)
     - 200.50 x 167.13
     - 112.86 x 177.39
   * - Die (um)
     - 202.66 x 169.29
     - 115.02 x 179.55
   * - Worst setup slack after routing, SS (ps)
     - +0.6
     - +4.0

The plan's QM of about 80 x 120 um for 22,000 cells no longer holds. The
seven-entry head and tail windows alone are 8,064 flops at 48 queues (see
Queues). Both runs are routed with no violation left, and their hold slack at
FF is +15.2 ps (bank) and +1.0 ps (QM), by the flow's final report. The QM's
aspect ratio keeps its width at the outline's freeze, so the top's die keeps
its area (see Top outline).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 18

   * - Macro
     - Width (um)
     - Height (um)
     - Area (um2)
     - Count
   * - ``fakeram_256x128``
     - 16.72
     - 84.0
     - 1,404.5
     - 8 per bank
   * - ``fakeram_256x64``
     - 16.72
     - 42.0
     - 702.2
     - 2 per bank
   * - ``fakeregfile_128x64``
     - 8.36
     - 33.6
     - 280.9
     - 2 per bank
   * - ``fakeregfile_32x46``
     - 6.08
     - 16.8
     - 102.1
     - 4 in the QM

Bank
----

In a bank the eight 256x128 macros stand in one row along the outer edge,
84 um high, as four mirrored pairs (A\ *k* flipped, B\ *k* upright). Each pair
faces a shared channel that carries data word pair k, and each macro is fed
from its pin edge on M4. The two 256x64 macros and the two register files stand
in a second row at the control corner. The band between the rows carries the
write data east from the west pins and the read data east to the east pins,
because a horizontal wire cannot cross a macro (M1 to M4 are blocked and M5 is
vertical).

The data macros take 133.9 um of the 200.50 um core width, each rounded up to
whole sites, and the backs of neighbouring pairs stand two sites apart. The
remaining 66.3 um is shared out as a west margin of 14.58 um for the write
pins beside the macro row, four pair channels of 10.77 um and an east margin
of 8.61 um. A channel carries the 406 nets of its pair (256 read bits, 128
shared write bits, address and control) out through its foot on M3 and M5, so
its width sets the bank's outline. At a width to height of 1.027 the channels
were 7.5 um, and at 1.15 they were 10 um with cells inside them, and global
routing failed at every channel's foot. The halos of a pair meet in the middle
of its channel, so the channel holds no cell, and the control corner stands
6.48 um above the south edge so that the control pins below it can escape
(run record Bank routing: pair channels and outline).

``wr_port`` and ``wr_valid`` each reach 512 write multiplexers within the
bank's 250 ps port budget. Their pins sit at mid-height of the west edge, where
the write register's flops gather (run record Bank placement: write-select
pins).

Queue manager
-------------

The four occupancy copies stand in one row along the QM's north edge, which
faces the arbiter and the crossbar, as two mirrored pairs that each face a
channel. The dequeue request and ``qstat_nonempty`` pins are on the east edge,
the lookup, grant and drop-read pins on the north edge, the bank-facing pins on
the west edge, and the clock, reset, scan, configuration and event pins on the
south edge. The admission and victim-selection cells are padded by two sites on
each side before detailed placement, which leaves free sites among them for the
planned changes to that logic.

Top outline
-----------

The first part of this section is the plan's estimate.

The height is two banks and the horizontal channel (185 + 12 + 185 = 382 um)
plus a north strip of about 23 um, which gives about 405 um. The slice pitch
sets the outline to about 1.3:1 west to east, which makes it about 530 um
wide. Two bank columns and two channels take 404 um of it. The remaining 126 um
are split into the east column (about 90 um, for the QM at 80 um and the
crossbar) and the west strip (about 36 um). The top's cells fill only a small
part of the strips. The partitions and the aspect ratio set the top's size.

The measured partitions change these terms. The banks are 202.66 x 169.29 um
and the QM is 115.02 um wide. The bank columns, their channels and the QM
alone then take 588.8 um of the width, so the top floorplan keeps the 1.3:1
ratio with a taller north strip (100.9 um above the north banks). The
measured outline is 588.816 x 453.600 um (267,087 um2), a ratio of 1.298
(run top-trial-10).

Pin edges and M6 tracks
-----------------------

The write pins are on each bank's west edge and the read-data pins on its east
edge, on M4. The write buses to banks 1 and 3 cross banks 0 and 2 on M6, and
the read buses of banks 0 and 2 cross banks 1 and 3 on M6. Both sets change
layer in the same vertical channel, whose horizontal M6 tracks must take bank
1's write pins and bank 0's read pins together. The table uses the measured
bank edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Full edge
     - Band below the macro row
   * - Edge length (um)
     - 169.3
     - 84.2
   * - M6 tracks at 0.064 um pitch
     - 2,645
     - 1,316
   * - Left after the top's M6 power straps (run top-final-2)
     - 2,433
     - about 1,210
   * - Wires needed (1,028 write and 515 read pins)
     - 1,543
     - 1,543
   * - Use
     - 63%
     - 128%

The pins are therefore spread over the whole height of each edge and not only
along the band below the macro row, with the bits of the two write buses
alternating. Each bank keeps an escape margin between its edges and its first
macro column, so that pins beside the macro row are reached on M4 and then on
M5 over the macros. The 1,028 write pins use 29% of the 3,527 M4 tracks of the
edge.

Partition port budgets
======================

Each partition input is registered at the first flop behind its pin, and each
partition output comes from a flop. A crossing between two partitions therefore
has the whole 1,000 ps cycle. The partition constraints set an input delay and
an output delay of 750 ps against the mean clock arrival. Each partition
therefore keeps 250 ps on its side of a pin, 220 ps after its own setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share of a partition-to-partition crossing
     - Time (ps)
     - Constraint
   * - Inside the source partition (clock to output pin)
     - 250
     - output delay 750 ps
   * - Top wires and repeaters, clock skew between partitions
     - 470
     -
   * - Inside the destination partition (input pin to setup)
     - 250
     - input delay 750 ps
   * - Clock uncertainty
     - 30
     -
   * - Total
     - 1,000
     -

With minimum delays of 0, each side keeps its own hold margin at a
crossing. The longest crossing is the descriptor from the west ingress to the
QM, about 450 um. It takes a pipeline register in the channel, which leaves
about 225 um for each half.

The QM's dequeue request pins come straight from the top's pins with no
register. The top's input delay of 550 ps then leaves 200 ps from the top pin
to the QM pin, which is why the QM is placed next to the dequeue pins.
``qstat_nonempty`` leaves the QM from a flop, and the 400 ps output delay at the
top pin leaves 350 ps from the QM pin to the top pin. The pin budgets of the
block are given in the Suir-MMU integration notes, Port budgets.

In shift mode the partitions time their scan ports with 4 ns of the 10 ns
period and their functional ports with 75% of it (7.5 ns), so that every port
stays timed while the chains shift.

Timing, power and test budgets
==============================

Setup and hold are closed at SS (0.63 V, 100 C), and hold also at FF (0.77 V,
0 C), both with 5% OCV and the same uncertainties: 30 ps for setup and 10 ps
for hold. The macros
have typical views only. They carry a 10% derate, and each figure that
rests on them is an estimate.

Inside a partition the slowest planned stage is the bank read (macro access,
half select and register). The 256x128 macro's clock to output is 218 ps in its
typical view, 240 ps with the derate, which leaves about 700 ps for the half
select and the wires from the macro row after setup and uncertainty. A
partition's slack must leave at least 5 ps of hold margin for the flat
analysis. SLVT cells stay at or below 35% of each level's cells. The
partitions are built from RVT and LVT cells alone. The top also takes SLVT
for the ``outN_ready`` cones and in its routed setup repair, and so does the
ECO B repair.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 1.5% (10.5 mV at 0.7 V) from its supply pins
to the partition pins, and each partition takes 1.5% inside. Macro power at
full rate is taken as 2.0 mW per 256x128, 1.2 mW per 256x64, 0.8 mW per
128x64 and 0.4 mW per 32x46 macro. That is 20.0 mW for each bank and 1.6 mW
for the QM.

Scan chains are stitched by location inside each partition, four chains each.
At the top, chain k runs on through chain k of every partition from west to
east, and chains 0 to 3 leave at ``scan_out[3:0]``. The ring domain has chain 4
to itself because it shifts on ``ring_clk``. In test mode the reset
synchronizers are bypassed and ``scan_en`` enables the clock gates.

ECO revisions
=============

The block has two revisions. The base revision is the one that the sections
above describe, and it stays in use until the customer approves the lossless
profile. The ECO revision adds two late changes, ECO A in the QM and ECO B in
the top. The bank is the same in both revisions, and so are all ports and ring
registers (ID reads 0x534D3001 in both).

.. list-table::
   :header-rows: 1
   :widths: 24 24 40 12

   * - Rule
     - Base revision
     - ECO revision
     - Change
   * - Free cells for admission
     - FREE_CELLS plus RESERVED_CELLS
     - FREE_CELLS
     - ECO A
   * - Pushout victims
     - every queue
     - every queue but those of the lossless classes
     - ECO A
   * - Same-bank conflict
     - port 0 wins
     - the port that lost the last conflict wins, port 0 the first after a core
       reset
     - ECO B

The RTL stays frozen, so that ``make`` rebuilds the base revision. Each change
is a patch of the RTL and a patch of the testbenches and the reference model in
``eco/``, and ``make eco-sources`` applies them to copies of the sources.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 24

   * - Revision
     - Levels
     - Patches, in order
     - Copy
   * - ``eco_a``
     - ``mmu_qm``
     - ``eco/eco_a/rtl.patch``, ``eco/eco_a/tests.patch``
     - ``build/eco/eco_a``
   * - ``eco``
     - ``suir_mmu`` with the ``eco_a`` QM
     - those of ``eco_a``, then ``eco/eco_b/rtl.patch`` and
       ``eco/eco_b/tests.patch``
     - ``build/eco/eco``

Admission (ECO A)
-----------------

A packet reserved for eviction keeps its cells until the drop walker has freed
them, and the ECO revision no longer counts them as free. A packet is kept when
its queue's count is below the cells in the free lists shifted by the class
factor. The admission register keeps its place in the pipeline, so the decision
uses the free cells of the same cycle as in the base revision. A reservation
that is made or released therefore changes no decision, and a cell that the
walker frees counts once its bank reports it.

Victim selection (ECO A)
------------------------

The sampler discards a candidate of a lossless class (queue q with q mod
``CLASSES`` of ``CLASSES`` - 2 or more) before it picks the largest, so a
lossless queue is never reserved, even when it holds the most unreserved cells.
The class follows from the queue number alone, and a stale occupancy copy
cannot make a lossless queue a victim. When only lossless queues hold complete
packets, pushout reserves nothing. The credits then stay held until the egress
scheduler reads cells, and the class factors must keep the lossless queues
from filling the buffer.

Same-bank conflicts (ECO B)
---------------------------

A same-bank conflict is a cycle in which both ports have a request that would
otherwise be granted and the two cells lie in one bank. The arbiter keeps one
flop, ``conflict_winner``, which names the port that wins the next conflict. A
conflict grants that port's request, refuses the other's and hands the turn to
the loser. The core reset clears the flop, so port 0 wins the first conflict
after the reset. No request is granted during the reset and the 128-cycle
initialization, so that conflict comes well after the reset ends.

Every other cycle leaves the flop as it is. That covers a cycle with one
request or none, two requests on two banks, and a request that is refused for
another cause: no cell ready, a reserved queue, a port with cells to replay, a
bank or port claimed by a waiting replay read or drop link read, a queue of the
other port, or the core not ready. A low ``outN_ready`` refuses nothing by
itself, so requests made during a stall take turns as usual until cells of that
port wait for a replay. Replay reads and drop link reads take the banks that
the new grants leave, or claim them after their bound, as in the base
revision, and play no part in the turn. The claims reach the grants through
``want``, so a claimed request is no part of ``conflict``.

The uniform random workload measured 1.747 reads per cycle in the ECO
revision, against 1.729 in the base revision, and 8 cycles of latency for every
cell in both.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 22 50 18

   * - Change
     - Module
     - Signals
     - Flops
   * - ECO A
     - ``qm_admission``
     - ``admission_free`` takes ``free_total`` alone, and the input
       ``reserved_total`` is removed
     - ``admission_free`` narrowed from 13 to 12 bits
   * - ECO A
     - ``mmu_qm``
     - the reserved count no longer goes to ``qm_admission``
     - none
   * - ECO A
     - ``qm_pushout_sampler``
     - ``candidate_ok`` is low for a queue of a lossless class
     - none
   * - ECO B
     - ``top_arbiter``
     - ``conflict`` (new), ``grant[0]`` and ``grant[1]`` by the turn
     - ``conflict_winner`` (new), synchronous reset to 0

Each revision has a sign-off configuration of its own (``signoff/mmu_qm_eco_a.toml``
and ``signoff/suir_mmu_eco.toml``), with the locked limits of its base and the
goals of an ECO: at most 150 cells added and at most 400 moved or resized.

Each module synthesized alone with the project's synthesis script changes by
-51 cells (``qm_admission``), +33 cells (``qm_pushout_sampler``) and +5 cells
with one flop (``top_arbiter``). These are estimates for the 150-cell limit of
an ECO. The count on the routed database comes from the ECO script.

Verification
============

The top-level testbench checks the block at its pins against a reference model
of the queues, written from this specification and the interface
specification. ``make bench`` builds it in the simulator and runs the twelve
runs below, each of which reports its progress and ends with ``BENCH PASS`` or
the first error. The figures are from the runs at 48 queues.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Run
     - Content
     - Figures
   * - ``+test=workload +seed=1``
     - uniform random workload, two writes per cycle to random queues and a
       request on each read port in every cycle, also the activity for power
     - 1.729 reads per cycle, latency 8 cycles for every cell
   * - ``+test=directed +seed=1``
     - two writes and two reads per cycle on different banks, queues requested
       in every cycle
     - 2.000 reads and 2.000 writes per cycle
   * - ``+test=conflict +seed=2``
     - bank conflicts on a queue requested in every cycle, three-request
       bursts, packets that end in one cycle, queues held at the window depth
       with one-cell packets
     -
   * - ``+test=ready +seed=3``
     - ``outN_ready`` low at random and in long stalls, replay, then both read
       ports requesting one 500-cell queue each in every cycle, with
       ``outN_ready`` high for h of every p cycles (ten patterns, p from 2 to
       7), no gap between cells longer than p + 16 cycles, ECC counts of the
       presented cells, then a replay of read port 0 while read port 1 reads
       the bank of its cells in every cycle, no gap longer than 16 cycles
     -
   * - ``+test=ecc_ring +seed=4``
     - single and double errors, every ring register, unused addresses,
       snapshots
     -
   * - ``+test=admission +seed=5``
     - wrong-port and out-of-range requests and writes, class factors -4
       and -3
     -
   * - ``+test=pushout +seed=6``
     - pushout near full and on a credit stall with uneven halves, free count
       back to 2,048 after the drain
     -
   * - ``+test=reset_core +seed=7``
     - core reset alone in mid-traffic at the minimum length, a write on the
       first credit after it
     -
   * - ``+test=reset_crossing +seed=9``
     - core reset at every offset of a configuration write and a snapshot
     -
   * - ``+test=reset_ring +seed=8``
     - ring reset alone, in each ring cycle of a crossing, and both resets
       together
     -
   * - ``+test=snapshot_reset +seed=10``
     - core reset under reads of OVERFLOW and FREE_CELLS in every ring cycle,
       with the snapshot toggles both at 0 and both at 1, at each clk offset
       in a ring cycle
     -
   * - ``+test=link_writes +seed=1``
     - appends from both write ports to six queues whose last cells lie in
       bank 0, then a 200-cell packet on write port 0 into an emptied bank 0
       while write port 1 appends to twenty queues whose last cells lie there,
       then 7-cell and 8-cell packets from both write ports at full rate to
       four queues, with random reads, 1,500 cycles each, at least 1.995
       writes per cycle. Between them, appends from both write ports to ten
       queues whose last cells lie in bank 0, the last to a 51-cell queue that
       read port 0 reads in every cycle while its junction writes wait
     - 2.000 writes per cycle for both lengths

The same testbench also runs every run from random register and memory
contents (``make bench-random-start``), ``+test=admission`` at 96 queues on a
copy of the package (``make bench-queues``), and ``+test=directed`` in a
four-state simulation that fails on any unknown control output
(``make bench-four-state``).

The queue protocol is also checked in two Murphi models, which ``make model``
runs outside CI on four threads with a 300 s limit for each. The message model
(``model/queue_messages.m``) follows the messages of enqueue, dequeue, link
refill, reservation and drop. It has no cycle timing, and the design's fixed
timing appears only as guards. The pipeline model
(``model/dequeue_pipeline.m``) follows the dequeue pipeline cycle by cycle. It
covers the head and tail windows, the three candidates, the link-write buffer
and queue with their forwarding, replay and the drop walker. Both models check
four things in every state:

- Ownership: every cell has one owner, and no link write lands on a freed
  cell.
- Data: the windows hold the true cell and eop of their positions, and
  every empty head-window entry has a link return on its way.
- Order: cells are presented in grant order, and drops start at packet
  starts.
- Deadlock: once the inputs go quiet, every cell returns to the free list.

The models are small. The message model has two banks of two cells, two
lists, two queues, and at most two packets of up to two cells. The pipeline
model has five cells in two banks, three lists, two queues, and at most two
packets of up to four cells. It starts either from one preloaded layout read
on both ports or from empty queues fed by both write ports. Neither model has
the seven-entry windows, the full queue count, payload bits, ECC, resets or
configuration. Three more preload layouts ran past the time limit and are left
out.

Both models pass: 6.3 million states in 163 s, and 4.0 million in 291 s. The
failures of their first runs were gaps in the models, not faults of the
RTL. The fixes are in the models. The one that matters for the design is
that the QM corrects a link return at the pop, and that a junction write
matches only its own parent's return. The RTL does this, and no RTL change
followed (run record Protocol models).

ECO revisions
-------------

``make eco-test`` lints each patched copy, runs the three unit testbenches on
it, the QM's at 48 and at 96 queues, and runs the twelve runs of the patched
top-level testbench. The patched
reference model takes the free cells for admission as FREE_CELLS alone, fails
when a lossless queue loses a packet that admission is known to have kept, and
follows the turn of same-bank conflicts. A refusal next to a grant of the other
port that nothing else explains is a lost conflict, and the model fails when
the port whose turn it was loses. A refusal that a replay may explain leaves
the turn unknown until the next such conflict. The bench cannot see banks, so
it writes one-cell packets from one write port into an empty buffer. The
steering then takes the banks in turn, and every fourth cell lies in one bank.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run or testbench
     - Checks added for the ECO revisions
   * - every run
     - the turn of every same-bank conflict that the bench can judge
   * - ``+test=conflict``
     - both ports requesting cells of one bank in every cycle, conflicts apart
       with idle cycles, one-port cycles and pairs on two banks between them,
       conflicts while ``outN_ready`` is low and no cell of that port is due,
       and a replay of each port during same-bank requests, after which the
       turn is the one from before
   * - ``+test=reset_core``
     - a conflict lost by port 1, a core reset while port 0 requests, and the
       first conflict after the reset, which port 0 must win
   * - ``+test=pushout``
     - lossless queues with 40 cells and the others with one 6-cell packet at a
       pushout threshold of 2,040: every other packet is dropped, no lossless
       packet is, and DROPPED_PUSHOUT counts exactly the others
   * - QM unit testbench
     - admission at the four free counts around the limit of each factor (-4
       to 3) with 7, 4 and 1 cells reserved, packets opened in 150 consecutive
       cycles across a release and a new reservation, and victims while the
       lossless queues hold the most cells
   * - top unit testbench
     - turns in a row and across idle, one-port, two-bank, invalid-candidate,
       not-ready and replay cycles, the turn kept across a drop link read that
       claims the bank of a same-bank pair, and the first conflict after a core
       reset

The top-level testbench does not decide admission while a reservation is held,
because the pins can hold a reservation only by granting the owner's port in
every cycle, and each grant frees a cell, so the free count does not stay
still. The QM's unit testbench covers that case. ``make eco-test
ECO_REVISIONS="eco_a_tests eco_tests"`` runs the patched tests on the base RTL,
where each new check fails (run record ECO revisions: function).
