===============
Protocol models
===============

``make model`` generates each Murphi model's checker, compiles it with
``-O2 -mcx16`` and explores it on four threads with a five-minute limit.
The last runs before this record, on the committed models, gave:

.. list-table::
   :header-rows: 1

   * - Model
     - States explored
     - Time
     - Result
   * - ``queue_messages``
     - 759,535
     - 88 s
     - assertion "link write lands on a freed cell"
   * - ``dequeue_pipeline``
     - 1,244,686
     - 79 s
     - deadlock

Neither result has been traced to a fault of the RTL. The message model has
no cycle timing, so a sent junction write can wait in it past the free of
its parent, which the design's fixed lane timing (landing two cycles after
the send, a free at least five cycles after it) rules out; the model lacks
that timing guard. The pipeline model's deadlock trace ends in a state
where the walker is idle and no rule is enabled, which the model's drain
phase must be extended to leave. Both models are open items; the unit and
top-level benches carry directed tests of the same cases (the link-write
burst, the junction write held behind a backlog, the three candidates).

A third, smaller message model was tried with one shared link-write buffer
and at most two packets; it explored 5.7 million states without an error
but did not finish within five minutes, so it is not kept. The same model
with the bank's forwarding removed failed in 5 s on a stale head-window
pointer, which shows that such a model catches the fault it is meant for.
