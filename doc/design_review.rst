=======================
Suir-MMU design review
=======================

The plan of Suir-MMU was reviewed by working concrete cases through it step by
step and recomputing its budgets. DR-1 to DR-10 were found before any design
work. DR-11 to DR-15 were found in a second review of the corrected plan, and
some of their fixes replace earlier ones. DR-16 to DR-19 are the hazards of the
two ECOs (Suir-MMU specification, ECO revisions), and apply to the ECO
revision. DR-20 to DR-22 were found after the RTL freeze, and their fixes
changed the RTL of both revisions. Each row gives the failing case, the
fix that the design now carries and the test or run that covers it. The tests
are runs of the top-level testbench (Suir-MMU specification, Verification), and
the pipeline model is the cycle-by-cycle Murphi model of the queue protocol.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix in the design
     - Test or run
   * - DR-1
     - serious
     - A 20-cell queue is requested in every cycle. With one next pointer per
       cell, each link read waits for the one before, and one pointer arrives
       per link round trip. Once the window is used up the queue gives one cell
       every five cycles, 0.4 reads per cycle with one such queue per port.
     - Each queue is kept as interleaved lists, with the slot of cell n
       pointing at cell n+7, and head and tail windows of seven pointers
       (six in the first fix, seven since DR-11).
     - ``+test=directed``, one 64-cell queue per port requested in every
       cycle, 64 grants in a row at eight cycles, 2.000 reads and 2.000 writes
       per cycle. Pipeline model.
   * - DR-2
     - serious
     - A request loses a bank conflict in the arbiter. The younger requests of
       its queue were looked up as if it had been granted and are refused too.
       With back-to-back requests each conflict costs three slots, and one port
       falls to 0.5 reads per cycle (1.5 in all).
     - The QM sends several candidates per lookup and the arbiter picks one
       from its own recent grants, so no refusal causes another (two
       candidates in the first fix, three since DR-12).
     - ``+test=conflict``. ``+test=workload``, 1.729 reads per cycle.
   * - DR-3
     - serious
     - The head window's last entry is the tail cell T. A one-cell packet is
       appended, and the write of T's slot waits in the bank's link-write
       queue while a refill read of that slot returns the old pointer. The
       appended cell is lost.
     - The bank forwards queued link writes to link reads. A cell that joins
       within seven places of the head goes straight into the head window.
       DR-13 extends the forwarding to writes still in the QM.
     - ``+test=conflict``, a queue held at the window depth while one-cell
       packets are appended and dequeued. Pipeline model.
   * - DR-4
     - serious
     - Steering ranks banks by the half with more free cells, from counts
       four cycles old.
       A bank with one full half gets a write while its other half is read,
       and the cell is dropped although other banks have room. The QM is not
       told, and the packet stays half linked.
     - The ingress estimates each bank's smaller half (last report less the
       cells steered since), steers only to a bank with room in it, and holds
       credits back while fewer than two banks can take the cells in flight.
       No cell is dropped for lack of a half.
     - ``+test=pushout``, uneven halves until the credits stall, no cell
       lost and the free count back to 2,048 after the drain.
       ``+test=workload``.
   * - DR-5
     - serious
     - At 64 queues deq0 names queue 40 (a port-1 queue) and deq1 names it a
       cycle later. Both are granted, the cell is read and freed twice, and two
       later writes share it. At 48 queues the codes 48 to 63 index past the
       queue table.
     - The QM refuses and counts a request for a queue of the other port or
       out of range, and drops and counts a packet for an out-of-range queue.
     - ``+test=admission``, wrong-port and out-of-range requests and writes
       with the free count unchanged.
   * - DR-6
     - serious
     - After a core reset no credit is returned. An ingress that cleared its
       count never sends again, and one that kept it spends it during
       initialization and then stops.
     - The ingress clears its count with the core reset, and the block returns
       four credits per port when initialization ends.
     - ``+test=reset_core``, core reset alone in mid-traffic at the minimum
       length, then a write in the first cycle with a credit.
   * - DR-7
     - serious
     - Cell X is presented with ``outN_ready`` low. A registered ready cannot
       stop the output register in time, and cell Y overwrites X. An
       eight-cell stall buffer per port would cost about 8,200 flops, over two
       thirds of the top's estimate.
     - ``outN_ready`` drives the hold of the output register directly. Each
       granted cell's address stays in an eight-entry replay queue until its
       transfer completes, and a cell that arrives while the register holds a
       cell and ``outN_ready`` is low is read again in order. An empty register
       loads whatever ``outN_ready`` is, so a periodic ``outN_ready`` cannot
       turn every re-read away. A replay read that has waited three cycles
       for new grants claims its bank, so the other port cannot hold it back.
       A cell is freed only after its transfer.
     - ``+test=ready``, with ten periodic patterns of
       ``outN_ready`` and a replay beside reads of its bank in every cycle.
       Top unit testbench, replay and drop link reads against a grant in
       every cycle. The top's own logic synthesized to 11,470 cells at 64
       queues (the run record Queue count from synthesis).
   * - DR-8
     - serious
     - Bank 1's write pins and bank 0's read pins change to M6 in the same
       12 um channel. Confined to the 101 um below the macro row they need
       about 1,540 of about 1,280 free M6 tracks.
     - The pins are spread over the full height of each bank edge (about 2,260
       free M6 tracks on the 181 um edge), with an escape margin between each
       edge and the first macro column.
     - Global route of the top on the bank abstracts, with the M6 overflow of
       the two vertical channels. Not run yet.
   * - DR-9
     - minor
     - The QM at 70 x 95 um leaves 2,783 um2 for 22,000 cells, and the pointer
       windows alone are over 5,000 flops (about 1,550 um2).
     - The QM is sized from its synthesized netlist, 54,252 cells in a
       112.54 x 168.75 um core.
     - QM utilization 47.96% by the project's script (run qm48-place-1).
   * - DR-10
     - minor
     - The configuration has been written an even number of times, so the
       update toggle is 0. After a core reset the core's synchronizer also
       reads 0, and the core runs on defaults while the ring reads back the
       programmed values.
     - The ring side sends the whole configuration again when the core becomes
       ready and after its own reset.
     - ``+test=reset_core`` (core side) and ``+test=reset_ring`` (ring side),
       each after both parities of writes, then the values in use read back
       through the ACTIVE registers.
   * - DR-11
     - serious
     - The link read was issued at the lookup. With two candidates per port the
       lookups of one cycle can want several link reads from one bank, which
       has one read port, and the candidate that is granted may be one whose
       read was not sent. The pointer of its successor is never fetched, and
       the queue stops there.
     - The link read is sent with the granted read command, at most one per
       bank and cycle. It is issued in cycle 2 and back in the head window at
       the end of cycle 7, so the queues are kept as seven interleaved lists
       with seven-entry windows.
     - ``+test=conflict``. Pipeline model.
   * - DR-12
     - serious
     - The QM learns each grant three cycles after the lookup. At a lookup the
       two previous lookups of the same queue are both still open, and two
       candidates cannot cover the case in which both are granted. The request
       then takes a cell that has already been granted, or must be refused.
     - The QM sends three candidates, and the arbiter picks one from its own
       decisions of the last two cycles.
     - ``+test=conflict``, a queue requested in every cycle against random
       reads of the other port, and bursts of three requests whose first loses
       a conflict. ``+test=workload``.
   * - DR-13
     - serious
     - A burst of link writes (the seven junction writes of an append on top
       of the internal writes) waits in the QM for its lane. The bank forwards
       only writes that have reached it, so a link read of a slot whose write
       is still in the QM returns the old value and the cell is lost.
     - Each write port has a link-write buffer in the QM that holds unsent and
       recently sent writes and corrects every link return. A link write
       whose parent cell has been popped is discarded, because that cell may
       already be free (DR-22). Credits are held while a buffer is full
       (DR-20).
     - ``+test=conflict``, bursts of one-cell packets from both write ports
       on queues dequeued near the window depth. Pipeline model.
   * - DR-14
     - serious
     - Reads keep one half of each bank busy, and writes fill the other. Fewer
       than two banks then have room in their smaller half, and the ingress
       stops with half of the buffer free. The free count stays above the
       pushout threshold, so pushout never starts.
     - Pushout also starts while credits are owed for lack of cells
       (``credit_stall``). Steering still prefers the bank with the most free
       cells in its smaller half. Pushout frees cells in whichever halves its
       victims occupy, and recovery can take several packets.
     - ``+test=pushout``, halves made uneven until the credits stall with a
       pushout threshold of 0, then pushout drops packets, the ingress resumes
       and no cell is lost.
   * - DR-15
     - serious
     - Each reset was asserted asynchronously and released through a
       synchronizer, while every flop uses a synchronous reset. The assertion
       reached the flops' reset inputs as an unsynchronized data change, and
       some flops could take it a cycle later than others.
     - Both edges of each reset pass two plain flops in their own clock. The
       two cycles are counted in the minimum reset length (8 clk cycles for
       ``rst_n``, 4 ring_clk cycles for ``ring_rst_n``).
     - ``+test=reset_ring``, ring reset alone and both resets together at the
       minimum length in mid-traffic. ``+test=reset_crossing``, core reset in
       each cycle of a configuration write and a snapshot. Every run from
       random register contents. Four-state run of ``+test=directed``.
   * - DR-16
     - minor
     - ECO A. A packet opens in the cycle in which a reservation is made or
       released. In the base revision the reserved count enters admission one
       cycle after the head window shows the packet, falls as the walker frees
       cells, and each freed cell enters the free count only once its bank
       reports it, so a decision can count a cell as free or not depending on
       the cycle.
     - Admission in the ECO revision reads the banks' free-cell reports alone,
       from the same register stage as before, so a reservation changes no
       decision and a freed cell counts once it is reported.
     - QM unit testbench: packets opened in 150 consecutive cycles across a
       release and a new reservation, at one free cell below the queue's limit,
       all refused, and the four free counts around the limit at every factor
       with 7, 4 and 1 cells reserved. Passes on ``eco_a`` and ``eco``, and
       fails on the base RTL (run record ECO revisions: function).
   * - DR-17
     - minor
     - ECO A. The sampler reads stale copies, and a lossless queue can hold the
       most unreserved cells in the cycle in which the walker releases and the
       next round starts. A filter applied to the winner alone would waste
       every round that a lossless queue wins, and one applied to the table
       check would depend on the copy's age.
     - The sampler drops a lossless candidate before it picks the largest. A
       queue's class follows from its number, so no copy age or round timing
       can let a lossless queue win.
     - ``+test=pushout``: lossless queues with the most cells, every other
       packet dropped and no lossless packet. QM unit testbench: victims with
       the lossless queues holding the most cells. Both fail on the base RTL
       and on a mutant that makes only class 5 lossless.
   * - DR-18
     - minor
     - ECO B. A conflict in the first cycle after a core reset. The turn flop
       holds the value from before the reset, or a random one after power-up,
       unless the reset clears it.
     - ``conflict_winner`` takes the core reset with the rest of the arbiter,
       so port 0 wins the first conflict. No request is granted during the
       reset and the 128-cycle initialization, so no conflict can come in the
       first cycle after the reset.
     - ``+test=reset_core``: a conflict lost by port 1, a core reset while port
       0 requests, and the first conflict after it, won by port 0. Top unit
       testbench, the same after a core reset. Both fail on a mutant without
       the flop's reset.
   * - DR-19
     - minor
     - ECO B. An output stall or a replay during conflicts. A port whose cells
       wait for a replay has its requests refused, and a turn kept on lookups
       rather than on requests that would be granted would hand the turn over
       in cycles without a real conflict.
     - The turn changes only when both ports' requests would be granted.
       A replaying port takes part in no conflict, nor does a request refused
       for a replay read or drop link read that claims its bank or port, and a
       stall without a replay refuses nothing, so those conflicts take turns
       as usual.
     - ``+test=conflict``: conflicts while ``outN_ready`` is low with no cell
       due, then five same-bank pairs while each port in turn replays, and the
       turn from before afterwards. Top unit testbench, the same with an
       invalid candidate, with ``core_ready`` low and beside a claiming drop
       link read. Both fail on a mutant that keeps the turn on lookups.
   * - DR-20
     - serious
     - Six queues end in seven cells that all lie in bank 0, and a
       seven-cell packet is appended to each, three from each write port
       back to back. Each append puts seven junction writes for bank 0 into
       its port's link-write buffer at once, and both lanes then write bank 0
       in every cycle while its link-write queue drains one write per cycle.
       The credit hold at four entries comes after the last cell has been
       sent, the queue passes 16 entries and the writes beyond it are lost.
       A 200-cell packet into an emptied bank 0 against appends to twenty
       bank-0 tails from the other port does the same. The same hold stops
       both write ports whenever one bank's queue reaches four entries, so
       appends from both ports to a few queues lose up to 3% of the write
       rate.
     - A bank's hold at 13 entries stops the buffers from sending to that
       bank, and the writes still on their way fill its queue to 16 at most.
       The buffers have 32 entries, and only a buffer with 12 unsent writes holds the credits,
       which leaves room for the 21 writes that can still come. The bounds
       are derived in the Suir-MMU specification, Link memory.
     - ``+test=link_writes``: both overflow cases, with no overflow and every
       cell read back, then 2.000 writes per cycle with 7-cell and 8-cell
       packets. Each part fails on the RTL without the fix.
   * - DR-21
     - serious
     - The ring reads OVERFLOW or FREE_CELLS in every ring cycle with no
       snapshot pending, and a core reset comes. A reset of the held snapshot
       registers changes them at a ``clk`` edge while the request and the
       synchronized acknowledge agree, so node 3 can take them as they change
       and its output register can go metastable. A reset of the core's copy
       of the request, with both toggles at 1, makes the core take a new
       snapshot three cycles after the release, which ``snapshot_busy`` does
       not cover either.
     - No reset reaches the core side of the snapshot crossing. The core
       loads the held registers only in the cycle after its synchronized
       request changes, and sets its acknowledge equal to the request in the
       same cycle. The ring side reads the held registers as 0 from its own
       reset and from each fall of the synchronized ``core_ready`` until a
       snapshot requested with ``core_ready`` high has been acknowledged.
     - ``+test=snapshot_reset``, a core reset under reads of 0x16 and 0x17 in
       every ring cycle, with both toggles at 0 and at 1, at each ``clk``
       offset in a ring cycle. An RTL assertion fails when the held registers
       change in a ring cycle at whose end node 2 or 3 takes them.
   * - DR-22
     - serious
     - After DR-20 a link write waits while its bank holds, 34 cycles in
       ``+test=link_writes``. A 51-cell queue is read in every cycle while the
       seven junction writes of its append wait behind appends to ten other
       bank-0 tails. Their count of pops to the parent stops at 31, so it
       reaches 0 and the writes are dropped while their parents are still in
       the queue, and a wrong cell is read. An internal write can likewise
       still wait when its parent has been popped, freed, allocated again and
       written by the other buffer, which takes 22 cycles at the least, and it
       then lands last in the slot.
     - Each write notes the first pop of its parent cell by comparing its
       slot with both pop lanes, and is discarded once that pop has come. A
       link return is corrected only by writes whose parent was popped in the
       cycle before.
     - ``+test=link_writes``, the appends to bank-0 tails while a 51-cell
       queue is read, which fails on the RTL without the fix. RTL assertions
       fail when a write is sent after its parent's pop or dropped before it.

Open items
==========

No item is open.
