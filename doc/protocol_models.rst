Protocol models
===============

The queue, exchange and function-state protocol of Farsund-WQS is checked by two
Murphi models in ``formal/``. The message model (``messages.m``) follows every
message between the doorbell sender, the submission context, the arbiter, issue,
the lanes, the exchange-ID table, completion routing, the completion context,
posting and the FC engine. The pipeline model (``pipeline.m``) follows the
function-state and context pipelines cycle by cycle. Both are explored exhaustively
at the smallest sizes at which requests collide. Each fix of the design review that
a model covers has a fault switch (a constant that is false in the checked model),
and every switch is run once to show that the model catches the fault.

Running the models
------------------

``make model`` builds and runs both models and every fault switch in
``build/model/`` (``BUILD_DIR`` moves it). The checker is the Debian package
``rumur``. Its C output is compiled with ``cc -O2 -mcx16`` and run with 4 threads,
a 4 GB address-space limit and a limit of 300 s per run. The target fails if a model
reports an error, if a fault switch is not caught with its expected message, or if
a run hits a limit. ``build/model/summary.txt`` lists every run with its state count
and time. The target is not part of CI.

Every state must be able to reach a drained state (liveness property "every queue
drains"). The message model also reports stuck states as deadlocks. Its idle rule is
enabled only in the drained state, so a finished run is not a deadlock. The clock
rule of the pipeline model is always enabled, so there only the liveness property
can find a blocked pipeline.

Message model
-------------

Each rule is one step of one unit, so every interleaving of the units is explored.
The arbiter may grant any eligible function, which covers every order that deficit
round robin can produce. The host writes entries, rings tail doorbells, consumes
completions and rings completion-queue head doorbells. Software may set
CONTROL.quiesce once and apply a core reset when STATUS.idle is set. After the
reset it enables both contexts again and clears quiesce.

===========================  ====================================================
Item                         Size
===========================  ====================================================
Functions                    2, one queue pair each
Submission ring              4 entries (function 0), 2 entries (function 1, wraps)
Completion ring              4 entries (function 0), 2 entries (function 1)
Entries rung                 2 per queue
Initial credit               function 0: 1 or 2 (two start states), function 1: 1
Quota                        function 0: 2, function 1: 1
Lanes                        2, one entry slot and one staged completion each
Exchange IDs                 2
Tracker records (ARIDs)      2
Grants ahead of issue        2
Owed returns per function    0 to 2
Core resets                  1, after quiesce
Read or write errors         1 per run
===========================  ====================================================

======================================  ==============================================
Check                                   Where it is checked
======================================  ==============================================
Exchange ID in one exchange only        delivery to the FC engine
Completion-queue slot taken once        slot allocation in completion routing
Entries fetched in queue order, once    head read in issue
Entries delivered in queue order        delivery and discard in slot-take order
Completion matches its own command      completion routing
Completion posted once                  write response
Interrupt after its entry's B           moderation request
No fetch without completion credit      head read in issue
No completion finds its queue full      completion routing
Outstanding count = grants - returns    invariant over every unit and message
Refused at quota with a return coming   invariant
No completion for an unallocated ID     invariant (no permitted reset may cause one)
Every entry delivered and posted        invariant in the drained state, with credit
Deadlock and livelock                   stuck states, liveness "every queue drains"
======================================  ==============================================

The model leaves out deficits and entry lengths, the two R beats of an entry (one R
message carries both), stale R beats, the tracker's three records a row, several
writes in flight on one lane, moderation counts and timers (the threshold is one and
the interrupt leaves with the moderation request), the core reset together with the
neighbours' interfaces, software recovery after an error, and AHB writes.

Pipeline model
--------------

One rule is one clock cycle. The environment may present one input per cycle: a
tail doorbell, a completion-queue credit return, a lane's deficit charge (or a read
error, which charges one unit and returns the outstanding count), software disabling
a queue, or a completion return. The model holds these tables and stages:

* function-state words A (outstanding count) and B (deficit and rounds since the last
  replenish), with the main stream reading in the grant cycle and writing in the
  update cycle, and the A side (returns) and B side (charges and refreshes) reading
  in the update cycle and writing in the grant cycle, each forwarding the other's
  write,
* the at-quota flop, the rounds-to-wait count, the owed count, the function
  round-robin pointer and the queue pointer of function 0,
* pending and room flops per queue and the function summary built from them,
* issue's head request and the submission-context bank: macro, an in-flight table of
  two rows, the merge stage and the request registers for head reads, tail doorbells,
  credit returns, read errors and software disables.

A grant in cycle c is updated in c+1, its head read is issued in c+2 and merged and
written in c+3, and the pending and room flops it changes are seen by the grant in
c+4. A grant in c+2 therefore still sees the old room bit.

===========================  ====================================================
Item                         Size
===========================  ====================================================
Function 0                   queues 0 and 1, quota 1, quantum 2 units,
                             charge 1 unit per entry
Function 1                   queue 2, quota 2, quantum 1 unit, charge 2 units
Context bank                 all three queues in one bank, ring of 4
Entries rung                 queue 0: 1, queue 1: 1, queue 2: 2
Credit                       1 per queue
In-flight table              2 rows
Owed returns per function    0 to 2
Exceptional events           1 per run (read error or software disable)
===========================  ====================================================

========================================  ==========================================
Check                                     Form
========================================  ==========================================
Outstanding count = grants - returns      invariant, owed returns counted
Word B matches every replenish, charge    invariant against a ghost copy
Rounds-to-wait matches the deficit        invariant when no B write is in flight
At-quota flop matches the count           invariant when no A write is in flight
Context row matches every update          assertion at each merge, invariant
Pending and room match the row            invariant
Completion credit conserved               invariant
No fetch without completion credit        assertion at the head-read merge
Refused at quota with a return coming     invariant
Owed count does not overflow              assertion
Function not blocked forever              liveness "every queue drains"
========================================  ==========================================

The model leaves out the write-back cache of eight queues (the in-flight table is the
only forwarding source), the other context banks (one bank holds every queue, which
gives more collisions and no parallel banks), AHB writes to function state, more than
one input per cycle and more than one charge input. The round number is kept as
rounds since the last replenish, saturated, so a 16-bit round counter that wraps is
not modelled. Every round end makes a refresh of the next function due, where the
RTL makes one due every 64 round ends, and the refresh takes the B side ahead of a
waiting charge and leaves the rounds-to-wait count alone.

Decisions
---------

The plan leaves these points open. The models use the choices below,
and the RTL must match them or the models must be rerun.

#. The owed returns of a function are a 2-bit count, not one bit. At most two grants
   of one function lie between their update cycle and their head-read merge, and
   every update cycle of the function applies all its owed returns.
#. An owed return is also applied in any update cycle whose A-side slot is free, for a
   function other than the one in the update stage, and the count is decremented in
   the side write. A void arriving in the same cycle as a clear adds on top of it.
#. A function is eligible for the quota when ``!at_quota | owed != 0``, which equals
   outstanding less owed below the quota because outstanding never exceeds the quota.
#. STATUS.idle also waits for outstanding returns, the read-error message to the
   submission context and every unsent interrupt.
#. A grant cycle is skipped while issue still holds a head request that the bank
   cannot take in that cycle.
#. The bank takes one request per cycle: head read, then read error, software
   disable, credit return and tail doorbell. A request whose row is in the in-flight
   table is merged from the table without a read, and a request whose row has a read
   in flight waits one cycle. Reads go before write-backs, a merged row is written back
   in the first cycle with a free port (the read-data cycle when free), and never in a
   cycle in which a new request hits it.
#. A charge replenishes lazily before it subtracts. Rounds-to-wait counts the rounds
   to a positive deficit, because a zero deficit would void a grant every frame. The
   replenish is capped at one quantum.
#. The round advances in a grant cycle with no eligible function while a pending
   function with room and under quota waits for credit. When a charge and a round
   advance fall in one cycle, the advance also counts down the rounds-to-wait that
   the charge writes.
#. After a read error, entries of the same queue that were fetched before the queue
   was disabled are still delivered. The failed entry leaves the delivery order
   without a delivery, so queue order holds with that one gap.
#. A completion for a completion queue in error still frees its exchange ID and
   returns the outstanding count before it is dropped.

Findings
--------

Every fault below is caught by ``make model`` with its switch set. The models pass
with all fixes in place.

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - Case
     - Counterexample
     - Fix
     - Directed test
   * - C1 (pick)
     - Pick on pending alone, issue checking only for an empty queue: the first grant
       to a queue with credit 0 is fetched (both models).
     - Queue pick on pending and room.
     - Queue with entries and credit 0: no AR until a head doorbell returns credit.
   * - C1 (second grant)
     - Function 1 with quota 2 wins in cycles c and c+2 on a queue with one credit and
       two entries. Both grants see room, the first merge takes the credit and the
       second fetches with none.
     - The head-read merge voids a grant whose forwarded row has no credit.
     - Credit 1, two entries, back-to-back grants: one AR, one void grant, FS A
       outstanding back to 0 after the drain.
   * - C2
     - Idle without waiting for exchange IDs: after the reset function 1's entry is
       delivered with the ID that function 0's open exchange holds, or function 0's
       late completion is dropped as unallocated.
     - STATUS.idle requires every exchange ID returned.
     - Quiesce with one exchange open: idle stays 0 until its completion, then reset
       and reuse of the ID. BADXID_COUNT stays 0.
   * - C3
     - db_ready dropped as soon as quiesce is set: reset after the offset beat, then
       the value beat is decoded as an offset.
     - db_ready held low only at a pair boundary, idle requires no held offset beat.
     - Quiesce in the cycle after an offset beat: the value beat is still accepted,
       and the next pair after the reset decodes correctly.
   * - C4
     - Function 0 with quota 1 and two queues is granted while software disables
       queue 0. The grant is void, so outstanding equals the quota with one return
       owed, and queue 1's entry is refused for good. With owed returns applied only
       on a win the message model deadlocks.
     - Quota compare on outstanding less owed.
     - The same sequence: queue 1's entry is fetched without any completion.
   * - Owed bit
     - Two queued grants of one function are both void after a read error disables
       the queue, and a one-bit owed vector loses one return.
     - 2-bit owed count (decision 1).
     - Read error on the first entry while a second grant of the function is in
       flight: FS A outstanding reads 0 after the drain.
   * - Owed on win only
     - A function whose second grant is void goes idle and never wins again, so FS A
       outstanding stays one high (liveness fails).
     - Owed returns applied in free A-side slots (decision 2).
     - Void grant, then no further doorbells: FS A outstanding reads 0.
   * - Table forwarding
     - A software disable reads a row, and a tail doorbell for the same queue in the
       next cycle reads the macro again, so one of the two updates is lost.
     - Requests compare with the in-flight table, including reads in flight.
     - Tail doorbell, credit return and head read of one queue in consecutive cycles.
   * - State forwarding
     - An owed return written in a grant cycle and the main read of the same function
       in that cycle: the update writes an outstanding count above the quota.
     - Each stream takes the other's write of the same function.
     - Completion returns of a function timed against its own back-to-back grants.
   * - Slot per lane
     - Each posting unit reading and writing the tail: two lanes take one slot.
     - Slot allocated once in completion routing.
     - Completions of one queue from both lanes in one cycle.
   * - Interrupt order
     - Moderation request sent with W: the interrupt leaves before its entry's B.
     - Moderation request after an OKAY B.
     - B held back 100 cycles: no irq before it.

Measured runs
-------------

The figures below come from one ``make model`` run on the project machine with 4
threads. Times include the liveness proof and exclude compiling each verifier, which
took 7 to 10 s. The whole target took 6 min 38 s. The fault runs stop at the first
error, so their state counts depend on the order in which the threads meet it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Run
     - States
     - Time (s)
     - Result
   * - messages
     - 589,066
     - 27
     - no error
   * - pipeline
     - 858,115
     - 53
     - no error
   * - messages, C1 pick
     - 499
     - 0
     - credit check fails
   * - messages, C1 second grant
     - 943
     - 0
     - credit check fails
   * - messages, C2
     - 1,164
     - 0
     - unallocated-ID completion
   * - messages, C3
     - 37
     - 0
     - value beat taken as offset
   * - messages, C4 (plan text)
     - 146,978
     - 2
     - deadlock
   * - messages, owed bit
     - 14,105
     - 0
     - owed return lost
   * - messages, slot per lane
     - 130,888
     - 1
     - slot taken twice
   * - messages, interrupt order
     - 740
     - 0
     - interrupt before B
   * - pipeline, C1 pick
     - 2,031
     - 0
     - credit check fails
   * - pipeline, C1 second grant
     - 3,004
     - 0
     - credit check fails
   * - pipeline, C4
     - 2,053
     - 0
     - refused at quota
   * - pipeline, owed on win only
     - 942,140
     - 169
     - liveness fails
   * - pipeline, state forwarding
     - 47,544
     - 0
     - count above quota
   * - pipeline, table forwarding
     - 71
     - 0
     - context update lost

The update-cycle void for a replenished deficit that is not positive needs two
fetched entries of one function in flight, which these sizes do not reach. A run with
credit 2 on queue 2 reaches it and finds no error (2,114,335 states, 116 s), but loses
the C1 second-grant case, so it is not part of the target.
