===============
Protocol models
===============

``make model THREADS=4`` generates each Murphi model's checker with Rumur
(v2025.02.02, ``--deadlock-detection stuck``), compiles it with ``-O2
-mcx16`` (GCC 12.4) and explores it on four threads with a 300 s limit.
These runs used the models as committed at 0b609b6:

.. list-table::
   :header-rows: 1

   * - Model
     - States explored
     - Rules fired
     - Time
     - Result
   * - ``queue_messages``
     - 6,264,629
     - 28,277,343
     - 163 s
     - no error, no deadlock
   * - ``dequeue_pipeline``
     - 4,000,186
     - 9,332,499
     - 291 s
     - no error, no deadlock, all nine covers reached

A second run of the pipeline checker alone took 283 s. It was 247 s when the
model was last changed (94a3202). These runs shared the machine with a
place-and-route job, so the pipeline model has little room left under the
limit. Any growth of that model needs a cut somewhere else.

What the models check
=====================

Both models check these properties in every state:

- Ownership: every cell has exactly one owner (the free list, a packet being
  written, a queue, or a read on its way out). No cell is freed twice, and
  no link write lands on a freed cell.
- Data: every head-window entry holds the true cell and eop of its position.
  The pipeline model also checks the tail window. Every empty head-window
  entry has a link return on its way. A window is filled only from a written
  link slot, and at most one link-write buffer corrects a link return. The
  models carry cells, not payload bits.
- Order: a pop takes only the head of its queue, each port presents cells in
  grant order with their eop, and a drop starts at a packet start.
- Deadlock: once the inputs go quiet, every cell returns to the free list
  within a bounded drain, where the open packets close and the queued cells
  are requested. Rumur also reports any state with no enabled rule.

What they leave out
===================

The message model has two banks of two cells, two lists, two write ports and
two read ports. It has two queues (one per read port), packets of at most
two cells and at most two packets. It has no cycle timing. The design's
fixed timing appears only as guards: a cell is freed only when no link read
or internal link write for it is on its way, link writes retire as early as
the design allows, and the arbiter holds while link returns are
outstanding. The bank's link-write queue is folded into its memory, and
replay is not modelled.

The pipeline model has two banks (three cells and two cells), three lists,
two ports and two queues. A packet has at most four cells, and at most two
packets are written. It starts in one of two ways:

- Two queues are preloaded in one layout: a four-cell packet in banks
  0 0 1 1, and one cell in bank 0. Both ports read, nothing is written, and
  only port 0 may hold ready low.
- The queues start empty. Both write ports feed queue 1, and port 1 reads
  alone with ready high.

The other three preload layouts (one-cell packets and other bank orders) ran
past the limit together and are left out. So are reads and writes in the
same run.

Neither model has the seven-entry windows, the full queue count, ECC,
resets, the configuration ring, or admission classes. Credit stalls appear
only as idle write cycles.

Earlier runs and how they were settled
======================================

The first runs (b3a55c6) failed. The message model failed on "link write
lands on a freed cell" after 759,535 states (88 s). The pipeline model
deadlocked after 1,244,686 states (79 s). Both were gaps in the models, not
faults of the RTL, and the RTL was not changed.

- Message model (44fb658): the model compared a link return with the
  link-write buffer when the return arrived, so it could take a write that
  belonged to the cell's next owner. The model now corrects the return in
  the step of the pop, as the QM does in the cycle after it. A junction
  write matches only its own parent's return, which is what
  ``qm_link_write_buffer`` forwards. The model was cut to finish within the
  limit: from three queues to two, packets from three cells to two, three
  packets to two, and the link-write queue and replay dropped. Rumur's
  deadlock check now counts only states with no enabled rule, and the drain
  check covers the rest.
- Pipeline model (94a3202): a write port had to send a cell every cycle
  inside a packet. That left two open packets stuck with one bank full. A
  port may now idle inside a packet, as it does while its credits are held.
  The QM's correction at the pop was fixed in the same way as in the message
  model. The writing start was added to the preloaded one. The packet budget
  was cut from three to two, and the start layouts from four to one.

A smaller message model was also tried with one shared link-write buffer. It
did not finish within the limit and was not kept. With the bank's
forwarding removed, it failed in 5 s on a stale head-window pointer. This
shows that a model of this kind catches the fault it is meant for.
