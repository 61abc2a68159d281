=========================
Farsund-WQS Specification
=========================

Farsund-WQS is the work-queue scheduler of one port of a virtualized Fibre
Channel host bus adapter. The quad-port 64G controller carries four instances
of it, one per port. The block takes doorbells from the PCIe DMA block, picks
the next virtual function by deficit-weighted round robin, reads 64-byte
work-queue entries from host memory over an AXI4 read master and hands each
entry, with an exchange ID, to the FC protocol engine. Completions return from
the engine, free their exchange ID and are written as 16-byte entries into
the function's completion queue in host memory over an AXI4 write master, with
interrupt moderation. Software configures the block over AHB-Lite on the
fabric clock.

The block is one flat level in ASAP7 with the top module ``wqs``. Its core
clock runs at 1.05 GHz at the slow corner (SS, 0.63 V, 100 C), and at the
planned four lanes it holds about 82,000 cells and 31 SRAM macros, with full
scan and memory BIST. Ports, registers and data formats are given in the
Farsund-WQS Interface document, and the checked faults of the plan in the
Farsund-WQS Design Review.


Function
========

Each of the 128 virtual functions owns eight submission queues (SQ) and eight
completion queues (CQ). SQ *n* of a function is paired with CQ *n* of the same
function. A queue is named by its 10-bit index *q* = {function, queue}, so
there are 1,024 queue pairs. The host writes entries into an SQ ring in host
memory and rings a tail doorbell. The block fetches the entries between head
and tail in ring order, one read per entry, and delivers each entry to the FC
engine together with a free exchange ID. When the engine finishes the
exchange it returns a completion with that ID. The block writes the
completion into the paired CQ at its tail, tagged with the CQ's phase, and
raises an interrupt when the moderation rule for that CQ is met. The host
consumes completions and rings a CQ head doorbell, which returns completion
credit to the SQ.

Scheduling works at two levels. The arbiter picks one function every two cycles
by deficit-weighted round robin and skips any function that has reached its
quota of outstanding exchanges. Inside the chosen function a round-robin
pointer picks one of its queues that has entries and completion credit. The
deficit of the function is charged with the transfer length of each fetched
entry once the entry has arrived.

The sustained rate at four lanes is one entry every three cycles (333 entries
per 1,000 cycles, 350 million entries a second). The arbiter's own limit is
one grant every two cycles. A round end costs the arbiter up to three frames
(one void grant and two frames without a grant), so the rate is met while the
quanta of the backlogged functions together hold at least six of their
entries' charges, and a function backlogged alone with a smaller quantum falls
short of it.

Sizing parameter
----------------

``LANES`` sets the number of fetch lanes. It is planned at 4 and accepted from
2 to 6. Each lane is budgeted at twelve cycles per entry, so four lanes reach
one entry every three cycles and six reach the arbiter's limit of one every
two. The lane as built needs seven cycles per entry, which leaves room for
contention on its macros and on the delivery link. Each lane adds three
macros, so the block holds 19 + 3 x ``LANES`` macros (31 at four lanes). The
value was fixed at the first synthesis as the one that comes nearest 82,000
cells, which is 4.

.. list-table:: Cells by lane count at synthesis (SS corner)
   :header-rows: 1
   :widths: 12 12 18 18 14 26

   * - ``LANES``
     - Macros
     - Cells
     - Flops
     - SLVT
     - Status
   * - 2
     - 25
     - 67,924
     - 15,258
     - 2.6%
     - accepted range
   * - 4
     - 31
     - 83,135
     - 19,572
     - 3.7%
     - chosen
   * - 6
     - 37
     - 97,970
     - 23,844
     - 1.8%
     - accepted range

The counts come from one RTL snapshot synthesized at each lane count. Later
RTL at four lanes gave between 82,643 and 84,335 cells.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Value
     - Measured by
   * - Entries per 1,000 cycles, sustained, four lanes
     - at least 333
     - workload run (``entries_per_kcycle``)
   * - Doorbell value beat to AR handshake, no contention
     - at most 12 cycles
     - latency run (``db_to_ar_cycles``)
   * - Spacing of two grants to one function
     - at most 2 cycles
     - latency run (``same_function_grant_cycles``)
   * - Macros passing one BIST run
     - 31 of 31
     - bist run (``bist_macros_passed``)
   * - Utilization of the area left by macros and halos
     - 63%
     - placement check
   * - SLVT cells
     - at most 32% of cells
     - synthesis report
   * - Static IR drop per rail
     - at most 3%
     - sign-off

The testbench runs print the figures named in the last column.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Frequency
     - Drives
   * - ``clk``
     - 1.05 GHz (952 ps) in func and bist, 100 MHz in shift
     - all scheduling logic, every macro, the BIST controllers
   * - ``hclk``
     - 400 MHz (2.5 ns) in func and bist, 100 MHz in shift
     - the AHB-Lite slave, the hclk-side registers and the hclk side of the
       configuration crossing

The two clocks are asynchronous. The only paths between them are the
configuration crossing (``cfg_cdc``), a request and acknowledge handshake
whose data is held while the request is up, and the status bits that
``sync2`` brings into hclk. Both synchronizers are two flops without reset.

Resets
------

``rst_n`` resets the core (clk) and ``hresetn`` the fabric side (hclk). Both
are active low and asynchronous at the pin. Each passes through its own
``reset_sync``, two flops clocked by its domain, and leaves as an active-high
synchronous reset (``rst`` and ``hrst``). Both edges are therefore
synchronous, and the internal reset follows the pin by two or three cycles of
its clock. No flop has an asynchronous reset, because no ASAP7 scan flop
offers one. The nine handshake outputs of the core (``db_ready``,
``rm_arvalid``, ``rm_rready``, ``wm_awvalid``, ``wm_wvalid``, ``wm_bready``,
``irq_valid``, ``wqe_valid`` and ``cpl_ready``) are gated with ``rst_n``
itself, so they are low in every cycle in which the pin is low, from
power-up on, as AXI asks of an interface in reset. Their registers keep their
power-up state until the internal reset reaches them. With ``test_mode`` set the synchronizer is bypassed and the reset
follows the pin directly, so scan test controls it.

Macro contents survive both resets. The initialization sweep after a core
reset puts in order the parts that the logic relies on (see `Initialization
sweep`_).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length at the pin
     - Reset asserted internally
   * - ``rst_n``
     - 16 clk cycles (15.2 ns)
     - at least 15 clk cycles
   * - ``hresetn``
     - 4 hclk cycles (10 ns)
     - at least 3 hclk cycles

The internal reset can be one cycle shorter than the pin's low time, because
each edge of an asynchronous pin is sampled with up to one cycle of
uncertainty. Every valid and ready output register, every pipeline valid bit
and every other control flop clears at the first clock edge that sees the
internal reset, except the flops that the sweep writes before their first use
(the pending AND room vector and the at-quota flops). Data registers without
reset are always qualified by a valid bit that does clear. No pipeline
therefore needs more than one cycle of reset. What sets the minimum length is
the handshake across the two clocks.

For the core reset the slowest case is an AHB access that waits on the core
when the reset arrives. The hclk side must see that the core is no longer
ready, end the access and drop its request, and the clk side must see the
request low, before ``rst`` falls. Otherwise the clk side could take the old
request as a new one after the reset.

.. list-table:: Core reset, crossing budget
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst time
   * - hclk synchronizer samples the core's ready flag low (one hclk period
       of sampling, two flops)
     - 7.5 ns
   * - hclk side ends the access with ERROR and drops its request
     - 2.5 ns
   * - clk synchronizer samples the request low
     - 2.9 ns (3 clk)
   * - Total
     - 12.9 ns (14 clk)

Fourteen cycles fit in the fifteen that ``rst`` is asserted at least, so the
crossing is idle at both ends before ``rst`` falls. The sweep that follows
adds 2,048 cycles of margin, because during the sweep the core side answers
every request with an error and carries none out.

For the fabric reset the hclk side's request is forced low for the whole of
``hrst``, which is at least 3 hclk cycles (7.5 ns). The clk side needs at most
three clk cycles (2.9 ns) to see the request low and then drops its
acknowledge as soon as any context access it has already started is
finished. The hclk side raises a new request only after it has seen the
acknowledge low, so the rest of the handshake is self-timed. Both
synchronizers carry no reset, so neither side can see a false acknowledge
after the reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset alone clears the AHB slave, ``CTX_SELECT`` and ``CTX_DATA``.
The core keeps running and keeps its registers, counters and traffic. An AHB
access that is cut by the fabric reset ends as the Farsund-WQS Interface
describes (section Reset during an AHB access). In short, a context command
already taken by the core completes in the core and its result is dropped,
and one not yet taken never happens.

A core reset alone clears every core-side flop, including ``CONTROL``,
``ERROR``, the counters and the arbiter round. The core-side ready and valid
outputs go low at the latest in the third or fourth clk cycle after ``rst_n``
falls (two or three cycles for the synchronizer and one for the output
register), and stay low until the sweep has ended. The AHB slave keeps
running. Its hclk-side registers answer normally. An access to a core-side
register ends with an ERROR response while the core is in reset (``STATUS``
bit 0 set), and a context command also while the sweep runs (``STATUS`` bit
1 clear).

The core reset alone is permitted in two cases only.

1. **After quiesce.** Software sets ``CONTROL.quiesce``, waits until
   ``STATUS.idle`` reads 1 and then asserts ``rst_n``. Quiesce stops new
   grants at once. The doorbell link finishes the pair it is in, if any, and
   then holds ``db_ready`` low, so that the reset never falls between the two
   beats of a doorbell. The doorbell sender keeps its next doorbell waiting,
   and after the sweep that doorbell is taken as a first beat. Reads in
   flight return, entries are delivered, completions are posted and their
   write responses and interrupts complete. ``STATUS.idle`` is set only when
   the conditions of the list below all hold. The last of them, that every
   exchange ID has returned, means that the FC engine holds no exchange of
   this block, so no completion from before the reset can arrive after it.
   If the engine keeps an exchange open, idle does not set and only the
   second case is available. A context write made while ``STATUS.idle``
   reads 1 is in its bank when its transfer ends with OKAY, so the reset may
   follow it at once.

2. **Together with the neighbours.** ``rst_n`` is asserted while the
   neighbours' interfaces to this block are held in reset: the PCIe DMA
   block's doorbell sender, its AXI4 slave ports on ``rm_`` and ``wm_`` and
   its interrupt receiver on ``irq_``, and the FC protocol engine's ``wqe_``
   and ``cpl_`` interfaces. The engine drops every exchange that it holds and
   the doorbell sender restarts with a first beat. The neighbours must enter
   reset no later than ``rst_n`` falls and may leave it at any time after
   ``rst_n`` rises, because every core-side ready and valid output stays low
   until the sweep ends.

Idle requires all of the following while ``CONTROL.quiesce`` is set:

- no grant, head read or fetch in flight and the tracker empty
- every dirty row of the SQ cache written back to its bank (quiesce starts
  the write-back)
- the doorbell link between pairs, holding no offset beat, and ``db_ready``
  held low
- no message between the partitions in flight (outstanding returns, deficit
  charges, read-error and credit messages)
- every entry buffer empty and the delivery link idle
- every staging memory empty and no AW, W or B outstanding
- no moderation request, error interrupt or interrupt message waiting
- no moderation word with a pending count and a nonzero timer threshold, so
  every timer interrupt due for the completions posted has been sent
- every exchange ID returned

The timer sweep keeps running under quiesce, so idle follows the last
completion by at most the timer bound of its moderation word (Farsund-WQS
Interface, Moderation word). Completions held back by a word whose timer
threshold is 0 do not count against idle, because a count threshold alone
may never fire. The sweep clears their counts, so no interrupt is sent for
them after the reset.

A core reset in any other situation leaves the neighbours in an undefined
state. An accepted AW can lose its W, old R beats can meet reused ARIDs and an
old completion can free an exchange ID that has since been given out again.
The drop of an R beat without a tracker record and of a completion whose ID
is not allocated is a second line of defence for such faults, not a
permitted use. Clearing ``CONTROL.quiesce`` without a reset resumes normal
operation.

Initialization sweep
--------------------

When ``rst`` falls, and when ``bist_en`` falls, ``init_sweep`` runs for
exactly 2,048 clk cycles with ``init_busy`` set and ``init_index`` counting
from 0 to 2,047. Each unit uses those cycles to put its state in order:

- both exchange-ID free lists are rebuilt with every ID free
- every function gets an outstanding count of 0, no owed returns, a deficit
  of one quantum and a last round of 0, and keeps its quota and weight
- every tracker record is marked invalid
- staging is emptied and every moderation pending count and timer is cleared
- the enable bit of every SQ and CQ context is cleared by read-modify-write,
  and the other context fields are kept, except that after a core reset
  without quiesce an SQ row holds the value that the SQ cache last wrote
  back, so software then writes every SQ word again

The 2,048 cycles are set by the exchange-ID banks, which have 2,048 rows each
and are swept in parallel at one row a cycle. The other memories are smaller
and finish inside the same window. The BIST result flops lie outside the
sweep. After BIST or power-up the kept context fields, the quotas and the
weights hold whatever the macros hold, so software must write both function-
state words of a function, and every context word that it uses, before
enabling a queue.

A doorbell can still arrive for a queue that software has never written,
because any guest can ring any queue. Only the row's enable bit, which the
sweep writes, decides whether anything follows such a doorbell, and no other
field of the row reaches a valid or ready output. The outcome at the ports
is given in the Farsund-WQS Interface (section Doorbell for a disabled
queue).

While ``rst`` is asserted and while the sweep runs, every core-side ready
output is low and every core-side valid output is low, and ``STATUS`` bit 1
(init done) reads 0.

.. list-table:: First accepting cycle after the core reset
   :header-rows: 1
   :widths: 40 60

   * - Port
     - First cycle in which a transfer is accepted
   * - ``db_ready``, ``rm_rready``
     - the 2,051st rising clk edge after the edge that first samples
       ``rst_n`` high (the ready output rises after the 2,050th)
   * - ``wm_bready``, ``cpl_ready``
     - the 2,052nd rising clk edge after that edge
   * - ``rm_arvalid``, ``wm_awvalid``, ``wm_wvalid``, ``wqe_valid``,
       ``irq_valid``
     - not before the ready outputs above, and ``rm_arvalid`` only after
       ``CONTROL.run`` has been set
   * - AHB access to a core-side register
     - the first access after ``STATUS`` bit 0 reads 0
   * - AHB context command
     - the first command after ``STATUS`` bit 1 reads 1
   * - AHB access after ``hresetn``
     - an address phase at the second hclk edge after the edge that first
       samples ``hresetn`` high. An access that crosses into the core can take
       up to three extra hclk cycles of wait states after the reset.

Counted from the pin, an asynchronous ``rst_n`` adds up to one cycle. Both
values lie inside the window of 2,048 to 2,060 cycles that the testbench
checks, and the same window applies after ``bist_en`` falls, counted from the
first cycle in which the output of its synchronizer is low, two cycles after
the first rising edge that samples the pin low.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mode
     - Pin settings
     - Use
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_en`` = 0
     - normal operation, clk at 1.05 GHz and hclk at 400 MHz
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1, ``bist_en`` = 0
     - scan shift through 16 chains, both clocks at 100 MHz
   * - bist
     - ``bist_en`` = 1, ``scan_en`` = 0, ``test_mode`` = 0
     - memory BIST at 1.05 GHz, hclk at 400 MHz for reading the results

While ``bist_en`` is 1 every functional port is held off with its ready and
valid outputs low, and the BIST collars own the macros. Entering BIST therefore
has the same preconditions as a core reset alone (quiesced and idle, or the
neighbours in reset). The collar select of every macro and the hold-off of
the ports come straight from the ``bist_en`` pin rather than from a flop, so
that the constant pin removes the select paths to the macros in every mode.
Every register that acts on ``bist_en`` (the initialization sweep, the reset
of fetch control and the four BIST controllers) takes it through one
two-flop synchronizer, so all of them see it change in the same cycle, two
cycles after the pin. ``bist_en`` is therefore a static pin without timing
of its own. It may change only in the states that the BIST protocol gives,
when no functional or BIST access to a macro is under way (Farsund-WQS Scan
and Memory BIST, Protocol). The constraints and the sign-off limits are
arranged by these three mode names.


Units
=====

The RTL has two partitions below the top, fetch control (``fetch_ctrl``) and
exchange (``exchange_ctrl``), and a set of infrastructure units at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Partition
     - Function
   * - ``doorbell``
     - fetch
     - Assembles the two beats of each doorbell, drops malformed ones, queues
       tail and head doorbells in one FIFO per kind with a bypass when the
       FIFO is empty, and passes tail updates to ``sq_ctx`` and head updates
       to ``cq_ctx``.
   * - ``sq_ctx``
     - fetch
     - SQ context of the 1,024 queues in four banks, one port controller per
       bank with forwarding and a write-back cache of eight queues.
   * - ``pending``
     - fetch
     - 1,024-bit vector in flops of queues that are pending (enabled, with
       entries) and have room (completion credit), and its 128-bit summary
       per function.
   * - ``arbiter``
     - fetch
     - Deficit-weighted round robin over 128 functions in a two-cycle frame,
       quota skip, queue pick inside the function, rounds-to-wait count per
       function, owed returns, void grants.
   * - ``issue``
     - fetch
     - For each grant: head read and increment with credit take, void check,
       fetch address, lane and slot choice, tracker record, AR request. Looks
       up R beats in the tracker and forwards them to the lanes.
   * - ``lane`` x ``LANES``
     - exchange
     - Entry buffer of 64 slots, R beats in, length parse and deficit charge,
       exchange ID taken, delivery out.
   * - ``xid``
     - exchange
     - 4,096 exchange IDs in two banks by ID bit 0, allocated bit and owner in
       each word, free list per bank, prefetch queue of free IDs in flops.
   * - ``cpl_route``
     - exchange
     - Completion in, ID lookup and free, outstanding return, CQ slot
       allocation (tail and phase), push to the staging of the lane that
       delivered the entry.
   * - ``cpl_post`` x ``LANES``
     - exchange
     - AW and W of staged entries, B response, then the moderation request.
   * - ``cq_ctx``
     - exchange
     - CQ context of the 1,024 queues in four banks, one port controller per
       bank serving ``cpl_route``, head doorbells and AHB.
   * - ``intr_mod``
     - exchange
     - Count and timer moderation per CQ with one serialized updater for all
       lanes, timer sweep, ``irq_`` messages.
   * - ``ahb_regs``
     - top
     - AHB-Lite slave, hclk-side registers, indirect context access.
   * - ``cfg_cdc``
     - top
     - Request and acknowledge crossing between hclk and clk.
   * - ``core_regs``
     - top
     - Core-side registers (control, errors, counters, round, BIST results).
   * - ``init_sweep``
     - top
     - The 2,048-cycle sweep after reset and after BIST.
   * - ``bist_ctrl`` x 4
     - top
     - March test of one group of macros, per-macro pass and fail.

Every macro sits in a wrapper (``mem_*``, one module per macro kind) that
holds the macro and its BIST collar. Clock gates sit in ``clock_gate``
(``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) and synchronizers
in ``sync2`` and ``reset_sync``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 19 6 33 25

   * - Memory
     - Macro
     - Count
     - Contents
     - Users
   * - SQ context
     - ``fakeram_256x128``
     - 4
     - one 128-bit row per queue, bank = function[1:0] XOR queue[1:0], row =
       {function[6:2], queue}
     - tail doorbells, ``issue``, credit returns, read errors, AHB, sweep
   * - CQ context
     - ``fakeram_256x128``
     - 4
     - one row per queue, same banking
     - ``cpl_route``, head doorbells, write errors, AHB, sweep
   * - Moderation
     - ``fakeram7_256x32``
     - 4
     - one 32-bit word per CQ, same banking
     - moderation updater, timer sweep, AHB, sweep
   * - Doorbell FIFO
     - ``fakeregfile_32x46``
     - 2
     - 32 doorbells of one kind (tail or head), queue index and 16-bit
       value in 26 of the 46 bits
     - ``doorbell``
   * - Function state A
     - ``fakeregfile_128x64``
     - 1
     - quota, grant count, return count and queue pointer per function,
       each field with one writer through the write mask (AHB sees quota and
       outstanding)
     - arbiter, completion returns, AHB, sweep
   * - Function state B
     - ``fakeregfile_128x64``
     - 1
     - weight, deficit and last round per function
     - arbiter, deficit charges, AHB, sweep
   * - Tracker
     - ``fakeregfile_64x64``
     - 1
     - three 21-bit read records per row by write mask (192 reads), each with
       the read's function, queue, lane and entry-buffer slot
     - ``issue``
   * - Entry buffer
     - ``fakeram_256x128``
     - 2 per lane
     - entries of 64 bytes, row = slot x 2 + beat, low and high 128 bits of
       each beat in the two macros, 64 of the 128 slots in use
     - ``lane``
   * - Staging
     - ``fakeregfile_64x64``
     - 1 per lane
     - 16 completions waiting for AW and W, four 64-bit rows each (entry low
       and high, phase and slot address, queue and vector)
     - ``cpl_route`` writes, ``cpl_post`` reads
   * - Exchange ID
     - ``fakeram7_2048x39``
     - 2
     - one word per ID, bank = ID bit 0: allocated bit, owner (function, queue
       and delivering lane) and free-list link
     - ``xid``, sweep

The context memories have no write mask, so every field update is a read
followed by a write of the whole row. A single-port macro returns read data
in the cycle after the read, and the wrapper does not hold it, so it is
captured in that cycle. Each bank of the SQ and CQ context has one port
controller through which every reader and writer passes, and the moderation
memory has one updater for its four banks. Each of them pipelines a request
as read, merge and write, and forwards the merged row to a later request for
the same row, so two updates of one row never lose each other. The SQ
context also has a write-back cache in flops of eight queues, two ways in
each bank with the most recently used kept, so a busy queue is served from
flops and does not fill its bank's port. The number of ways per bank is a
parameter of ``sq_ctx``.

Bank load
---------

The loads below are derived for one entry every three cycles (four lanes) and
one every two (six lanes). Each entry is taken in the worst case, with its
own tail doorbell and its own CQ head doorbell. The table counts accesses of
one macro port per cycle, and a port can serve one per cycle.

Per entry the SQ context sees three read-modify-writes (tail doorbell, head
read and increment with credit take, credit return from the head doorbell),
which is six accesses. The CQ context sees two (slot allocation and head
doorbell), which is four accesses. When the traffic is spread over many
queues, the XOR banking puts the eight queues of a function two in each bank
and spreads consecutive functions as well, so each bank takes a quarter of the
accesses. In that case the SQ cache mostly misses, and a miss costs a fill
read and a write-back of the dirty victim, which is the same as the read-
modify-write it replaces. When one queue carries all the traffic it stays in
the cache and costs nothing in steady state, while without the cache its six
accesses per entry would all fall on one bank. The CQ context has no cache.
Its bank pipeline (read, capture, merge, write) serves two requests on
different rows every four cycles, which fills the port. A request that finds
its row in the merge stage takes the merged row and skips its read, so once
the requests of a hot row queue up they are served at one a cycle. A hot CQ
with a head doorbell per completion needs two requests per entry.

The moderation updater carries one operation a cycle over all four banks. A
count update is one operation per entry, and the timer sweep takes the
cycles that are left.

An exchange ID costs four accesses per entry on the free-list path: the pop
reads the list head's link, the allocation writes the owner, and the free
reads the word for its owner and writes it back with the link. When a freed
ID refills the prefetch queue directly, the pop and the link write fall away
and three accesses remain. The IDs spread evenly over the two banks.

Each function-state memory has one read and one write port. The grant
stream uses the read port in grant cycles and the side stream uses it in
update cycles, and the write port is shared the same way, so the side stream
carries one read-modify-write per two-cycle frame. The side stream of A
carries one outstanding return per entry and that of B one deficit charge
per entry.

.. list-table:: Accesses per cycle on one port
   :header-rows: 1
   :widths: 46 18 18 18

   * - Memory and case
     - Per entry
     - Four lanes
     - Six lanes
   * - SQ context bank, traffic spread, cache missing
     - 1.5
     - 0.50
     - 0.75
   * - SQ context bank, one hot queue, no cache
     - 6
     - 2.00
     - 3.00
   * - SQ context bank, one hot queue, cache hitting
     - 0
     - 0
     - 0
   * - CQ context bank, traffic spread
     - 1
     - 0.33
     - 0.50
   * - CQ context bank, one hot queue (requests, one a cycle at most)
     - 2
     - 0.67
     - 1.00
   * - Moderation updater, count updates (operations per cycle)
     - 1
     - 0.33
     - 0.50
   * - Exchange-ID bank, free-list path
     - 2
     - 0.67
     - 1.00
   * - Exchange-ID bank, freed IDs refill the prefetch queue
     - 1.5
     - 0.50
     - 0.75
   * - Function state, main stream (one grant per entry)
     - 1
     - 0.33 (67% of frames)
     - 0.50 (every frame)
   * - Function state A or B, side stream
     - 1
     - 0.33 (67% of slots)
     - 0.50 (every slot)
   * - Entry buffer macro (each of a lane's two)
     - 4
     - 0.33
     - 0.33
   * - Tracker read port (one lookup per R beat)
     - 2
     - 0.67
     - 1.00

At four lanes every port has room when the traffic is spread, and the SQ cache
carries a hot queue. At six lanes the exchange-ID banks on the free-list path,
the function-state side streams and the tracker read port are full. Three
measures keep six lanes working: freed IDs refill the prefetch queue directly,
a void grant's return is kept as an owed bit and applied in the arbiter's
own write when the function next wins, and AHB accesses to function state,
which are rare, take a side-stream slot ahead of charges and returns, whose
messages wait in short buffers.

One limit remains. When the active SQs all fall into one bank, more of them
than its two ways hold, and every entry brings its own doorbells, that bank
takes six accesses per entry and holds the rate at one entry every six
cycles. Tail doorbells that each cover several entries remove the case. At
six lanes a single CQ that takes every completion, with a head doorbell for
each, also fills its bank.

The completion path does not reach one completion every two cycles. Its slot
allocations reach the completion context one at a time, each waits in its
bank behind a write-back or a head doorbell, a lane's staging takes one row
a cycle, and the returns to function state A take one side-stream slot a
frame. With eight allocations in flight it takes about 0.42 completions a
cycle when the traffic is spread, so the fetch rate at six lanes is held to
that figure once the 4,096 exchange IDs are all open. The pick's void
grants, about one frame in eight at six lanes, hold it below the arbiter's
limit as well.


Pipelines
=========

Arbiter frame
-------------

The arbiter works in a two-cycle frame of a grant cycle and an update cycle.
Each function-state memory has one read and one write port. The read port
serves the grant stream in grant cycles and the side stream (charges,
refreshes, returns and AHB accesses) in update cycles, and the write port is
shared between the two streams in the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Grant stream
   * - Grant
     - The eligible vector (all in flops) goes through a rotating-priority
       pick over the 128 functions, and the winner's index goes to the read
       ports of both memories.
   * - Update
     - The A word is forwarded from any side write in flight. The quota is
       compared with the outstanding count less the owed returns, the count
       is incremented with the owed returns applied, the at-quota flop is
       updated and A is written back. The queue inside the function is
       picked in the same cycle.
   * - Check
     - In the following cycle, which overlaps the next frame, the B word's
       deficit is replenished from the round counter and checked. A grant
       whose deficit is not positive is void, its count becomes owed and
       its rounds-to-wait count is set.

A function is eligible when it has at least one queue with pending AND room,
it is not at quota and its rounds-to-wait count is zero, and ``CONTROL.run``
is set and ``CONTROL.quiesce`` is clear. Because the update finishes inside
the frame, the same function can win again in the next grant cycle, two cycles
later. The two streams forward to each other, so a charge or return and a
grant to the same function in one frame see each other's result. B is written
only by the side stream, for charges, refreshes and AHB writes.

Deficit and quota
-----------------

The quantum of a function is 2^``weight_log2`` units of 64 bytes. The charge
of an entry is its transfer length in 64-byte units, rounded up, at least 1
and saturated at 2^22 units. A read error charges 1 unit. Because the length
is known only when the entry has arrived, the charge comes from the lane on
the side stream some time after the grant.

The deficit is replenished lazily from the arbiter round. The pick keeps
granting the function it granted last while that function stays eligible, and
a round ends only when no function is eligible while some wait for rounds, so
in every round each backlogged function spends its quantum. A function with a
queue ready and under its quota also waits while a nonzero rounds-to-wait
count is on its way from a charge or a void to its flops. If the count on its
way is zero, the function is about to be eligible, and the round does not end
until the count lands.

The grant's check adds one quantum for every round since the last round stored
in B and requires a positive result, and otherwise the grant is void. A charge
applies the same replenishment, caps the result at one quantum, subtracts the
charge and stores the current round as the last round. The cap takes credit
only from a function that could not spend it in some round, because it was
idle or held back by its quota or its completion credit. A charge that leaves
the deficit at or below zero sets the function's rounds-to-wait count in flops
to the rounds needed to bring it above zero, (quantum - deficit) / quantum
rounded down, saturating at 15. The function is not eligible while its count
is nonzero, and every round end decrements the nonzero counts. A debt too deep
for 15 rounds makes the next grant void, which sets the count again to the
rounds still missing. A charge arrives only after the read latency, so a turn
can overshoot its quantum by the entries already in flight, which the quota
bounds. Over any run of R rounds in which a function stays backlogged and
neither its quota nor its completion credit holds it back, the units charged
to it therefore differ from R times its quantum by no more than one quantum
plus the charges of the entries it can have in flight (at most its quota of
them), and over many rounds the shares of backlogged functions approach the
ratio of their quanta.

The round and the last round are 16 bits, and the rounds since the last round
are counted modulo 2^16. Every 64th round end therefore makes a refresh due,
which takes the next side-stream slot of B ahead of the charges and brings the
B word of one function, in turn, up to date as a charge of no units would:
replenished, capped and stamped with the current round. Every last round then
lies at most 8,192 rounds and one side slot behind the round, so a debt of any
depth that the deficit holds is repaid at one quantum a round, idle or not. A
refresh leaves the rounds-to-wait count as it is.

The quota limits the exchanges in flight per function. A grant increments
the outstanding count, and a completion, a void grant and a read error each
return one. A quota of 0 blocks the function. The arbiter keeps an at-quota
flop per function and compares the quota with the outstanding count less the
returns that are owed but not yet applied. A grant is void when no queue of
the function is left at the update, when the check finds the deficit not
positive or the count at quota, or when the head read finds the queue empty,
disabled, in error or without credit. A void is found some cycles after its
frame, when the function may already be at quota and not winning, so its
return cannot wait for the function's next write. It therefore passes
through a short queue into a per-function owed bit, which is applied in the
arbiter's own write when the function next wins, and a void of a function
that already owes a return goes back through the side stream of A instead.
No return is lost, however many voids a function has in flight. A void
clears the at-quota flop at once, unless the quota itself caused it, which
would otherwise repeat the void for good. At most six grants are in flight
between the pick and the AR handshake, so a stalled read address channel
stops the arbiter after six grants, and a void keeps its grant's place
among the six until its return has left the queue. A grant that nothing
delays holds its place for eight cycles, from the pick through the update,
the check, the head read, the address and the AR handshake to the release,
which is four frames. Six places therefore leave two frames for a head read
held at its bank by a write-back or an entry that waits for the AR register,
so that such a delay no longer costs the arbiter a frame. Nothing else
changes at the limits. A function at quota or waiting for rounds is skipped
as before, and a grant to it that is already in flight is voided at its
check and keeps its place until its return has left the void queue.
Software disable and a read error void the grants in flight to the queue at
their head read in the same way. Quiesce stops the picks and lets the
grants in flight finish. The core reset and memory BIST clear the count
with the rest of the control state, and scan shift leaves it arbitrary
until the reset that ends the test.

The queue inside a function is picked from the function's eight bits of
pending AND room, starting after the queue picked last. A queue without
credit is therefore never picked, even when another queue of the function
makes the function eligible. ``issue`` reads the queue's SQ row through the
port controller, with every update in flight merged, and voids a grant that
finds the queue empty or without credit. A void grant moves neither head nor
credit and sends no read. This catches a second grant to the same queue
that was picked before the first grant's head read had cleared the room bit.
Pending and room are kept as one 1,024-bit vector of their AND, because
nothing reads either bit alone, and every merge of a row recomputes it.

Completion credit
-----------------

Each queue pair carries a credit in its SQ context: the free slots of the CQ
less the entries fetched and not yet posted. Software sets it when it sets up
the pair, at most to the CQ's size less one, because a CQ holds one entry
less than its size. A fetch takes one credit. A CQ head doorbell returns the
slots the host has consumed, (new head - old head) mod size, and a read error
returns the credit its entry had taken. The room bit of a queue is clear
while its credit is zero, so no queue is fetched without a free CQ slot. A
guest that stops consuming completions therefore stops only its own queue
pair, and its entries never hold the shared staging.

Every head doorbell sends its credit message to the SQ context, a zero
credit too, whether the CQ is enabled or not. No field of the CQ row
therefore decides whether a message is sent, which matters for a row that
software has never written, whose head and size hold whatever the macro
holds. A zero credit costs one SQ bank access and leaves the row as it was.

Doorbell to read address
------------------------

Without contention the AR handshake on ``rm_`` starts at most 12 cycles after
the handshake of the doorbell's value beat, in either phase of the arbiter
frame. The budget is 11 cycles plus 1 for the frame phase: 1 at the input
register, 1 for decode and FIFO bypass, 2 for the SQ context read with the
pending bit set in the merge cycle, 2 for the arbiter frame, 2 for the head
read, 1 for the address and tracker write, 1 for the AR output register and
1 spare. The pipeline as built takes 10 cycles when the pending bit meets a
grant cycle and 11 when it meets an update cycle.

.. list-table:: Cycles after the value beat's handshake (cycle 0)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1
     - The input register holds the beat. Decode, FIFO bypass and bank
       select, with a macro read on a cache miss or a way select on a hit.
   * - 2
     - Merge: the tail is written, the row is installed in its cache way and
       the pending update is registered.
   * - 3
     - The queue's bit in the pending AND room vector is written.
   * - 4
     - Grant (in the other frame phase cycle 5, and every later step one
       cycle later).
   * - 5
     - Update: function-state read data and queue pick.
   * - 6
     - Check of deficit and quota, head-read request.
   * - 7
     - Bank select of the head read.
   * - 8
     - Merge: head checked and incremented, credit taken, response
       registered.
   * - 9
     - Address add (base + head x 64), lane and ARID chosen, AR register
       loaded, then the slot take and the tracker write.
   * - 10
     - ``rm_arvalid`` high, AR handshake when ``rm_arready`` is high.

The address add fits in one cycle because head x 64 touches only the low 22
bits of the base. One function alone with a full queue sends a read every 2
cycles. The latency run checks both figures (``db_to_ar_cycles`` and
``same_function_grant_cycles``) against the targets.

Fetch and read latency
----------------------

One AR fetches one entry as two 32-byte beats. Its ARID names a tracker
record, and three records share a tracker row through the write mask, so 192
reads can be in flight. A record is held from its tracker write until the
entry's last beat has been looked up.

By Little's law the tracker sustains a rate of 192 / T entries a cycle, where
T is the time a record is held. One entry every three cycles therefore needs
T <= 576 cycles. About six cycles of T are the block's own (tracker write,
AR output register, second beat, R input register and lookup), so the rate
holds up to a read latency of about 570 cycles from AR handshake to first R
beat at four lanes. At six lanes (T <= 384) the limit is about 378 cycles.
Beyond the limit the rate falls to 192 / (latency + 6) entries a cycle. The
workload run uses 500 cycles, where 192 reads in flight give 0.38 entries a
cycle against the 0.33 needed.

Other resources hold more. Each lane offers 64 entry-buffer slots, 256 at four
lanes, which hold 768 cycles of read latency at a lane's rate of one entry
every twelve cycles. The per-slot state (function, queue, beat and error
flags) lives in flops, which is why only the lower half of the macros' rows is
used. The 4,096 exchange IDs cover an FC exchange lifetime of 12,288 cycles
(11.7 us) at the full rate, and longer average lifetimes lower the rate to
4,096 divided by the lifetime.

Delivery order
--------------

A slot in a lane's entry buffer is taken at the grant's issue, at most one a
cycle, in grant order. The exchange partition keeps a FIFO of lane numbers in
that order, and the delivery mux serves the lane at its head once that lane's
oldest entry has both beats and an exchange ID. Entries therefore leave on
``wqe_`` in the order of their AR requests, whatever order the R beats return
in, and the entries of one queue leave in queue order. An entry discarded for
a read error leaves the FIFO without a delivery. An exchange ID is allocated
when the lane prepares the entry, before the entry's turn in the delivery
order, and a lane waits while no ID is free. When the pool runs out, up to
``LANES`` - 1 IDs can therefore be held by entries waiting behind the head of
the delivery order, and the FC engine sees that many fewer than 4,096 open
exchanges until completions free more IDs.

Completion
----------

``cpl_route`` accepts a completion only when the owning lane's staging has
room reserved for it. It looks the ID up in ``xid``, frees it and returns the
function's outstanding count. The CQ slot (tail and phase) is allocated once,
here, through the ``cq_ctx`` port controller that also serves head doorbells
and AHB, so two lanes never take one slot and the slots of one CQ follow the
order of acceptance on ``cpl_``. The entry then goes to the staging of the
lane that delivered it, with its address and phase in the row. Up to eight
allocations are in flight, counted from the request to the completion
context until the entry's address row is written to the staging. A bank of
the completion context needs a read and a write for each request, and a
request waits behind a head doorbell or a write-back in its bank, so with
four in flight the completion path took about one completion every 2.6
cycles, less than the one every two that six lanes deliver. The eight
change nothing at the limits: a completion whose ID is not allocated is
still dropped before it claims a place, the places are counted before each
request so that neither queue of results can overflow, and the core reset
and the initialization sweep that follows BIST clear them with the rest of
``cpl_route``.

Each ``cpl_post`` writes with AWID equal to its lane number and may have
several writes in flight. It sends the moderation request only after the
write's B response has returned OKAY, so an interrupt never overtakes the
entries it counts. ``intr_mod`` serves the moderation requests of all lanes
through one updater, so no count is lost between lanes, and a timer sweep
sends the timer interrupts of CQs whose deadline has passed. The moderation
rule, the interrupt message and the timer window are given in the
Farsund-WQS Interface, Moderation word.

Moderation timer
----------------

The timer of a moderation word is a deadline on a 17-bit time base, which
counts clk cycles from the end of the initialization sweep. The count update
that finds the pending count at 0 writes the deadline into the 8-bit timer
field, and every timer visit compares the field with the time base. A visit
writes nothing until the word is due, so the waiting timers add no writes to
the banks.

The deadline is kept in units of u cycles and rounded up. A threshold T (in
256-cycle steps) then covers k = ceil(256 T / u) units, and the field holds
the count update's unit plus k, which is the last unit before the word is
due. The word is due in the units after it, so the interrupt never comes
before 256 T cycles have passed. The 8-bit difference between the current
unit and the field must tell the k + 1 values of a timer still running (0
and 256 - k to 255) from a window of units in which a visit still finds the
word due. With u = 256 and T up to 127, k is at most 127, and with u = 512
and T up to 255, k is at most 128. The field therefore counts in 256-cycle
units below a threshold of 128 and in 512-cycle units from 128 up (bit 7 of
the threshold selects), the word is due while the difference is 1 to 127,
and the window after the deadline is 127 units (32,512 or 65,024 cycles).
The unit in which the count update falls and the rounding put the first due
cycle 256 T + 1 to 256 T + 256 cycles after the count update for short
units, and 256 T + 1 to 256 T + 768 cycles for long units (512 for an even
threshold).

The updater takes one operation a cycle, with the initialization sweep first,
then configuration, count updates and the timer visit. A two-bit counter
counts the cycles without a timer visit, and after three of them the
configuration and count updates wait until the visit is taken. The visit can
still be held for three more cycles by the writes of the three operations
ahead of it in its bank, so at most six cycles pass without a visit. The
1,024 visits from one visit of a word to the next therefore take at most
7 x 1,024 = 7,168 cycles under any load, and a due word is sent within 7,168
cycles of its first due cycle.

An operation takes a row that is in the read stage from the merged register
of the operation ahead, and a row that is in the merge stage from a copy of
that register one cycle later, so neither waits for the write to land. A
timer visit between two count updates of one row therefore costs the row no
cycle. When count updates want every cycle, the limit takes one cycle in
four from them, and four in seven in the worst case, in which the writes of
the three updates before a visit all hold its bank. Four lanes need 0.33
count updates a cycle (see `Bank load`_), so the updater keeps up. At six
lanes (0.50 a cycle) the worst bank pattern falls short, and requests then
wait in the write master's response queues.

A due word that finds two timer interrupts waiting for their vector lookup
has no room in the timer queue. Its deadline is then set to the previous
unit, so it stays due, and it is sent at the next visit. The queue fills when
many CQs expire together, and when ``irq_ready`` keeps the interrupt queue
full, because a vector lookup starts only with room in that queue.

From the write response to the count update, the request passes the
response registers of the write master, its response queue of up to 16 per
lane and the two-entry request queues, which is seven cycles when idle.
Under load at most 68 count updates can be ahead of it (16 for each of the
four lanes and four in the queues), and they are served at three in seven
cycles or better, which takes 68 x 7 / 3, about 160 cycles. From the due visit to the handshake on
``irq_`` the message passes the timer queue, the vector lookup in
``cq_ctx``, which takes lookups one at a time ahead of head doorbells and
slot allocations, and the eight-entry interrupt queue, about 40 cycles with
two timer interrupts and a full queue ahead and ``irq_ready`` high. The
interface window allows 256 cycles for the two together, so its latest
times are 256 T + 256 + 7,168 + 256 = 256 T + 7,680 for short units and
256 T + 768 + 7,168 + 256 = 256 T + 8,192 for long units. The earliest time
needs no allowance, because both latencies only add to it.


Error handling
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Action
   * - R beat with an error response
     - The entry is discarded and takes no exchange ID. The outstanding count
       and the credit return, the deficit is charged 1 unit, the SQ is
       disabled and its error bit set, and the read-error status and the
       error interrupt of the paired CQ are raised. These actions take place
       when the failed entry reaches the head of its lane, after the lane's
       earlier entries have been delivered, and entries of the queue fetched
       until then are delivered.
   * - B response with an error
     - The CQ's error bit is set, which stops the CQ. Moderation is skipped
       for that entry, and the write-error status and the error interrupt are
       raised.
   * - R beat whose ARID has no record
     - The beat is dropped and counted.
   * - Completion whose ID is not allocated
     - The completion is dropped and counted.
   * - Completion for a CQ that is disabled, in error or full
     - The ID is freed and the outstanding count returns, the entry is not
       written, and the drop is counted.
   * - Malformed doorbell
     - Both beats are consumed and the doorbell is dropped.

The counters, status bits and the rules for each case are given in the
Farsund-WQS Interface. A full CQ can only follow from a credit set larger than
the CQ can hold.


Protocol models
===============

The queue, exchange and function-state protocol is model-checked before the
RTL of ``arbiter``, ``issue``, ``xid`` and ``cpl_route``. A message model
covers every interleaving of the messages between the units, and a pipeline
model covers the function-state and context pipelines cycle by cycle. Their
contents, sizes, checks and run times are given in *Protocol models*. Each fix
has a switch in its model, and the model fails once with the switch set. The
results below are part of this specification.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Fault found with the fix taken out
     - Rule the design keeps
   * - Credit (C1)
     - With the queue pick on pending alone the first grant to a queue
       without credit is fetched. With the pick on pending AND room but
       ``issue`` checking only for an empty queue, two grants in cycles c and
       c+2 both see room, and the second fetches with no credit left.
     - Both parts together: the pick on pending AND room, and ``issue``
       voiding a grant whose merged row has no credit.
   * - Idle (C2)
     - With idle not waiting for the exchange IDs, an exchange still open at
       the FC engine completes a new command of another function after the
       reset.
     - Idle waits for every exchange ID and for every message between the
       units (outstanding returns, read-error messages and unsent
       interrupts), which a reset would otherwise drop.
   * - Doorbell pair (C3)
     - With ``db_ready`` dropped as soon as quiesce is set, the reset falls
       between the beats and the sender's value beat is taken as an offset.
     - ``db_ready`` is held low only at a pair boundary, and idle requires
       the doorbell unit to hold no offset beat.
   * - Quota with a void (C4)
     - A function with quota 1 is granted while software disables the
       granted queue. The void leaves the count at the quota with one return
       owed, and an entry on its other queue is refused for good.
     - The quota is compared with the count less the owed returns.
   * - Two voids
     - With one owed bit per function, two grants queued before a read error
       both find the SQ disabled, and one of the two returns is lost.
     - Every void's return is kept.
   * - Owed on a win only
     - A function whose last grant is void never wins again, so its owed
       return is never applied and its count stays one high.
     - The owed return must not wait for a win.
   * - Context forwarding
     - A software disable reads a row, a tail doorbell of the same queue
       reads the macro again a cycle later, and one update is lost.
     - Every request is compared with the rows in flight, including rows
       whose read is still in flight.
   * - State forwarding
     - An owed return written in a grant cycle and the grant's read of the
       same function: the update writes a count above the quota.
     - Each function-state stream takes the other's write of the same
       function.
   * - CQ slot
     - With each posting unit reading and writing the CQ tail itself, two
       lanes take one slot.
     - Slots allocated once, in ``cpl_route``.
   * - Interrupt order
     - With the moderation request sent with W rather than after B, an
       interrupt leaves before its entry's write response.
     - The moderation request follows an OKAY B.

The models also fixed points that the plan left open. A charge replenishes
before it subtracts, the replenish is capped at one quantum, and the
rounds-to-wait count runs to a positive deficit, because a zero deficit would
void a grant in every frame. The round advances when no function is eligible
while some wait for rounds. After a read error, the entries of that queue
fetched before the disable are still delivered, so queue order holds with the
failed entry as the only gap. A completion for a CQ in error still frees its
exchange ID and returns the outstanding count. The RTL follows all of these.

The RTL meets the two owed-return rules in its own way. It keeps one owed bit
per function, returns a second void of the same function through the side
stream of A, and subtracts an owed return in the quota compare and in the
AHB view of the outstanding count until the function's next write applies
it. The models keep a two-bit owed count and drain owed returns in free
side-stream slots. **Pending:** a rerun of the pipeline model with the RTL's
scheme.


Design for test
===============

Scan
----

Every flop is a scan flop after the flow's swap, and the flow stitches 16
chains by placement, balanced within 10% in length. A chain does not mix
clk and hclk flops unless a lockup latch separates them, and no chain ends on
the first flop of a synchronizer. ``scan_en`` drives the test enable of
every clock gate, so every gated register shifts. ``test_mode`` bypasses both
reset synchronizers. In the RTL ``scan_in`` is unread and ``scan_out`` is
tied low. The chains' ports are connected in the layout, and ``scan_en`` gets
its own buffer tree. Each chain covers one horizontal band of equal cell
count, out from the west edge and back, with its hclk flops first and a
lockup latch on hclk before its clk flops. The scan flop (``SDFH``) has only
an inverted output, so a chain of *n* cells inverts the shifted data *n*
times. The scan description handed over with the layout gives each
chain's order.

Memory BIST
-----------

Four controllers run a March C- test with solid backgrounds at the core
clock. A run starts on a rising edge of ``bist_start`` while ``bist_en`` is 1
and ends with ``bist_done``. Each collar compares the read data with the
expected value itself and keeps a sticky error flag, so only one-bit wires
run between collar and controller. ``bist_fail`` is the OR of every macro's
flag, and each macro's pass and fail bits are readable over AHB.

.. list-table:: BIST groups at four lanes
   :header-rows: 1
   :widths: 10 20 70

   * - Group
     - Region
     - Macros
   * - 0
     - fetch control
     - SQ context (4), doorbell FIFOs (2), function state (2), tracker (1)
   * - 1
     - lanes 0 and 1
     - entry buffers (4), staging (2)
   * - 2
     - lanes 2 and 3
     - entry buffers (4), staging (2)
   * - 3
     - completion
     - exchange ID (2), CQ context (4), moderation (4)

At six lanes lanes 4 and 5 join group 2. A controller drives all macros of
its group with one sequence over the group's largest depth, and a macro
ignores addresses beyond its own depth. The collar's mux sits on the
functional path in front of the macro pins, so the functional timing closes
with it. No collar cell may lie more than 150 um, measured Manhattan, from
the middle of its controller, a collar being the wrapper's registers, the
compare and fail logic in front of them and the driver of each macro input
with the buffers between. A run takes ten operations per address over the
group's largest depth, one operation a cycle, so the completion group sets
the run length at 20,480 cycles plus about ten for start and finish.
``bist_done`` rises when every group has finished. Each collar is fenced into
a 2.16 um strip along its macro's pin edge, on the outer side of the half
channel (beyond it for the function-state macros), and each controller into
a 10 x 10 um region where the farthest corner of its group's strips is
nearest. In run R23 (runs are named as in *Runs*) the farthest collar cell
of a group lay 119.3 to 137.4 um from its controller (fetch 122.0, lanes 0
and 1 119.3, lanes 2 and 3 133.3, completion 137.4 um).


Floorplan
=========

Outline
-------

The block sits between the PCIe DMA block to the north and the FC protocol
engine to the south, so its long edges face north and south, and the AHB,
test and BIST ports go west. The requirements also ask for a 4:1 outline with
the two 2048x39 macros lying along the long axis. Neither can be met in this
kit. Every signal pin of the kit's SRAM macros is a small M4 shape on one
edge, under an M4 obstruction that covers the whole macro. Standing (R0 or
MY), that edge is vertical and each pin leaves by a horizontal M4 wire, the
preferred direction of M4. Turned by 90 degrees the pins sit on a horizontal
edge, where the wire runs along the obstruction and the via to M5 lands on
it, so the router finds no legal access and stops at pin access on every pin
of a lying macro. Three attempts were made (runs R1, P2 and P3), the third
with two accesses of the project's own, and none is legal under the kit's
rules (see Pin access of lying macros). Every macro therefore stands, the register files included,
so that one power grid and one pin-access pattern serve all. A 4:1 outline
tall enough for a standing 2048x39 macro would be about 690 um long and
about 20% used.

The outline keeps the 63% utilization rule, the long edges north and south
with their pins, and the order of the regions from west to east. The core
height is set by the tallest macro. The 2048x39 macro is 166.60 um tall and
needs 168.60 um with a closed halo above and below, which is 625 rows of
0.27 um, so the core is 168.75 um tall. Two stacked 256x128 banks
(2 x 84.00 um) also fill that height. The core width then holds the standard
cells at 63% of the area that the macros and their halos leave, which makes
the outline about 2.4 to 1.

The floorplan check measures the outline's aspect ratio against the
requirements' 4:1, within 5%, and the orientation of each 2048x39 macro
against the long axis, on the floorplan, the placed design and the final
layout. Both fail (2.41:1, both macros standing), and both stand open in the
sign-off pending list with their figures and cause. The chip floorplan must
therefore provide a slot of 417.96 x 173.07 um for each port instance
(72,336 um2) instead of a 4:1 slot. The north and south neighbours see an
edge of 417.96 um, so their facing pin rows must fit that length, and the
slot is 173.07 um tall where a 4:1 slot of the same area would be
537.9 x 134.5 um.

Every macro has all its signal pins on one edge, on M4. That edge faces a
channel and the other three edges are closed.

.. list-table:: Macro halos
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Halo
     - Keep-out
   * - closed
     - 1.0 um
     - rows cut back by 1.0 um
   * - pin
     - 6.0 um
     - soft placement blockage over the inner 3.84 um, and the collar's
       fence over the outer 2.16 um
   * - pin of a ``fakeregfile_128x64``
     - 6.0 um
     - soft placement blockage over the half channel, and a hard one from
       1.5 um beyond the pin edge; the collar's fence over the 2.16 um
       beyond the half channel

Two macros that face each other share one 12.0 um channel, which carries the
pin escapes and keeps room for the hold buffers that the macro inputs need.
The soft blockage keeps global placement away from the pins, while
legalization and later repairs may still place cells there (hold buffers). Where two 84 um macros stand one above the other, 0.72 um is
left between them once the pins are on their tracks, less than two closed
halos. This is accepted because no row fits there, and run R11 routed it
without a DRC marker.

The supply pins of ``fakeregfile_128x64`` start 48 nm from its pin edge, so
both function-state macros face east, and their half channels are kept free
of cells beyond the row ends, which leaves the router room to reach every pin
on M4. A west-facing copy left 313 M4 end-of-line and spacing markers against
its own supply pins in run R2, and both copies facing east routed clean in
run R3. On the derived outline, cells placed in the half channel of these
macros still left 780 M4 markers at their pin edges in run R10. A hard
blockage over that half channel keeps it free, and run R11 routed with none.
The blockage starts 1.5 um beyond the pin edge, because the row-end tap cells
stand in the first 1.5 um and fail the placement check under a blockage.
Each function-state macro keeps its pin edge 16 nm inside the M5 grid and
an M3 track 1 nm outside the edge, moving by whole M5 pitches. With an M3
track 11 nm inside the edge, run R18 left 43 markers at the pins of the
east macro, and run R18b, moved by one M5 pitch, routed with none.

The utilization is the standard-cell area over the core area less the area
of the macros with their halos. The standard-cell area is taken after the
scan swap, because that netlist fills the rows, and taps and end caps are
not counted. The floorplan stage finds the macros and cells by query and
derives the outline on every run, until the outline is frozen with the RTL.

.. list-table:: Outline derivation in run P2 (netlist of 84,335 cells, ``LANES`` = 4)
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Value
   * - standard cells at synthesis
     - 11,923.6 um2
   * - scan swap of 20,322 flops
     - 1,481.5 um2
   * - standard cells to place, A
     - 13,405.1 um2
   * - the 31 macros
     - 32,586.6 um2
   * - macros with halos and pin channels, clipped to the rows, M
     - 47,742.9 um2
   * - core area needed, M + A / 0.63
     - 69,020.8 um2
   * - core height
     - 168.75 um
   * - core width, 69,020.8 / 168.75 = 409.02 um on a 0.54 um step
     - 409.32 um
   * - die, 2.16 um beyond the core on every side
     - 413.64 x 173.07 um
   * - utilization on the floorplan
     - 62.9% of 21,327.7 um2

Run P2 still stacked two lanes in each lane column. With one lane a column
(see Regions), run R10 derived a core of 413.10 x 168.75 um for its netlist
of 85,397 cells, and run R11 derived its own width in the same way.

The outline is fixed at RTL freeze from the frozen netlist of 85,814 cells
(run R18): standard cells of 12,153.2 um2 and a scan swap of 20,875 flops
(1,521.8 um2) give A = 13,674.9 um2, the macros with halos and pin channels
take M = 48,020.5 um2, and (M + A) / 0.63 = 69,726.8 um2 over a core height
of 168.75 um asks for 413.19 um, which the 0.54 um step makes 413.64 um.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - core
     - 413.64 x 168.75 um, origin at (2.16, 2.16) um
   * - die
     - 417.96 x 173.07 um
   * - free area, the core less the macros with halos
     - 21,778.7 um2
   * - utilization on the floorplan
     - 62.8%
   * - regions, west to east (x0 and length in um)
     - west 0.00 and 0.54, fetch 0.54 and 87.48, lanes 88.02 and 189.76,
       completion 277.78 and 135.86

The floorplan stage still derives the width and reports it, and keeps the
frozen 413.64 um. A netlist whose utilization drifts more than two points
from 63% fails the floorplan check.

Pin access of lying macros
--------------------------

This is the study behind the third attempt (run P3). Every signal pin of
``fakeram7_2048x39`` (and of the kit's other SRAM macros) is a 24 x 24 nm M4
square at the macro's pin edge, one every 1.776 um, and the macro's
obstruction covers M1 to M4 over its whole outline, the pins included. M5 and
above are free. The kit draws no layout for these macros, so the rule deck
sees only the metal of the access, while the router and sign-off hold the
access to the obstruction. Lying, a macro has its pins on a horizontal edge:
the pin is 24 nm wide across M4's direction (east-west) and touches the
obstruction on both sides along it.

.. list-table:: Rules that bear on reaching a 24 nm M4 pin on a horizontal macro edge
   :header-rows: 1
   :widths: 28 30 42

   * - Rule (source)
     - Value
     - Bearing
   * - M4 DIRECTION, PITCH, WIDTH (technology LEF)
     - horizontal, 48 nm, 24 nm
     - a wire into the pin from the north or south runs against M4's
       direction
   * - M4 LEF58_RIGHTWAYONGRIDONLY, LEF58_RECTONLY (technology LEF)
     - right-way wires on the tracks; rectangles only
     - the router's check reads the first as forbidding an M4 shape that
       runs north-south off the tracks too, and the second forbids M4 that
       bends, such as a stub joined to a landing or a landing joined to the
       pin
   * - M4 LEF58_WIDTHTABLE (technology LEF)
     - 24, 120, 216, 312, 408 nm
     - a 24 nm wire is allowed
   * - M4 AREA (technology LEF)
     - 0.002 um2
     - an M4 shape of 24 nm width needs 84 nm of length
   * - M4 SPACING, SPACINGTABLE, LEF58_SPACING ENDOFLINE, LEF58_EOLKEEPOUT,
       LEF58_CORNERSPACING (technology LEF)
     - 24 nm, 72 nm beside a shape wider than 24 nm; 24 nm at a line end
       narrower than 25 nm, within 40 nm; keep-out 25 nm beyond a line end;
       40 nm at corners
     - every M4 shape keeps these distances to the obstruction beside the
       pin; a shape touching it along the macro edge breaks them
   * - V4 LEF58_CUTCLASS, LEF58_SPACINGTABLE (technology LEF)
     - cut Vx 24 x 24 nm; 34 nm between cuts
     - one cut per pin fits at the 1.776 um pin pitch
   * - V4 LEF58_ENCLOSURE (technology LEF)
     - 11 nm on two opposite sides, 0 on the other two
     - the M4 enclosure may run along the pin's depth (north-south), so an
       M4 shape as wide as the cut meets it
   * - VIA45 (technology LEF, the kit's only single-cut M4-M5 via; its
       other, M5_M4widePWR0p864, makes 216 nm cuts for power)
     - M4 46 x 24 nm, M5 24 x 46 nm
     - on the pin its M4 reaches 11 nm beyond the pin on each side, into
       the obstruction
   * - M5 DIRECTION, PITCH, WIDTH, AREA, LEF58_SPACING ENDOFLINE,
       LEF58_WIDTHTABLE, LEF58_RIGHTWAYONGRIDONLY, LEF58_RECTONLY
       (technology LEF)
     - vertical, 48 nm, 24 nm, 0.002 um2, and M4's spacing and width rules
     - the M5 of an access leaves the pin edge north or south, M5's own
       direction, on a track; the macro obstructs no M5
   * - M4.W.1, M4.W.2, M4.W.3 (rule deck)
     - north-south width at least 24 nm, at most 480 nm, no even multiple of
       24 nm
     - met by a 24 nm tall landing and by an 84 to 95 nm stub
   * - M4.W.5 (rule deck)
     - east-west width at least 44 nm
     - every M4 shape is at least 44 nm long in M4's direction; a shape that
       enters a 24 nm pin from the north or south is at most 24 nm wide
       there, or overlaps the obstruction beside the pin
   * - M4.AUX.3 (rule deck)
     - M4 may not bend
     - a narrow stub cannot widen into a via landing outside the macro
   * - M4.S.1 to M4.S.5, M4.AUX.1 (rule deck)
     - spacing 24 nm north-south, 40 nm east-west and tip to tip, parallel
       run at least 44 nm; line ends on a 24 nm grid
     - bear on neighbouring accesses at 1.776 um, which they meet
   * - V4.W.1, V4.S.1-2-3, V4.M4.EN.1, V4.AUX.1, V4.M5.AUX.2 (rule deck)
     - cut 24 nm, 33 nm apart, 11 nm M4 enclosure on two opposite sides,
       inside M4 and M5, as wide as M5 across it
     - met by the project's via and by the kit's via outside the macro;
       the LEF's enclosure, which the router applies, is the one that binds
   * - M5.W.1, M5.W.5, M5.S.1 to M5.S.5 (rule deck)
     - as M4, turned
     - M5 leaves each access to the north or south, its own direction

Together, M4.W.5 and M4.AUX.3 of the rule deck, with the LEF's obstruction,
decide the question, and the router's own check adds LEF58_RIGHTWAYONGRIDONLY
and LEF58_RECTONLY. Any M4 shape that overlaps the inside of a 24 nm pin on
a horizontal edge is a rectangle at least 44 nm long east-west, so it covers
10 nm or more of the obstruction on at least one side of the pin inside the
macro. A shape that only touches the pin's outer side at the macro edge
touches the obstruction on both sides of the pin as well, at no distance
against the 24 to 72 nm that the LEF asks, and meets the pin along a line
only. No candidate below is legal.

.. list-table:: Candidate accesses to the pins of a lying macro
   :header-rows: 1
   :widths: 24 40 36

   * - Candidate
     - Rule that decides
     - Run
   * - the router's own access (the kit's VIA45 on the pin, or a planar M4
       wire)
     - VIA45's M4 lies 11 nm into the obstruction on each side; a planar
       wire from the north or south is 24 nm wide (M4.W.5)
     - R1, P2 and P3 (``router``): no access point on any pin (DRT-0073)
   * - the router's options: vias held inside the pins on M4 and M5; wires
       free to leave the tracks
     - as above: VIA45 does not fit inside a 24 nm pin
     - P3 (``via_in_pin``, ``off_track``): DRT-0073 on every pin
   * - the project's via ``VIA45_EDGE_S`` or ``_N``: the kit's V4 cut
       astride the macro edge, M4 24 x 95 nm inside the pin's width and
       outside the macro, the kit's M5 landing
     - meets the LEF's enclosure (11 nm along the pin) and area (2,280 nm2)
       and stays off the obstruction, but breaks M4.W.5, 24 nm against
       44 nm, at both long edges of every access, and the router reads its
       north-south M4 as off the tracks (LEF58_RIGHTWAYONGRIDONLY)
     - P3 (``edge``): the deck leaves 184 M4.W.5 markers at each lying
       macro's 92 pins; the router's check of the drawn accesses gives 184
       RightWayOnGridOnly markers; routing from them, it counts them among
       its violations (186 NS Metal on M4 in its first pass), removes them
       at the end and stops with DRT-0073 on all 184 pins
   * - a wrong-way M4 stub drawn by query from each pin's middle 120 nm out
       of the macro to the kit's VIA45
     - the stub is 24 nm wide (M4.W.5), and its join with the via's 46 nm
       landing bends M4 (M4.AUX.3); a stub 44 nm wide would cover the
       obstruction beside the pin
     - P3 (``stub``): 184 M4.W.5 and 184 M4.AUX.3 markers at each lying
       macro's pins; the router's check gives 368 RightWayOnGridOnly and
       184 Rect Only markers, and the router stops as with ``edge``
   * - an M4 landing outside the macro, flush with its edge, touching the
       pin's outer side
     - touches the obstruction beside the pin at no distance (SPACING,
       SPACINGTABLE), meets the pin along a line, and forms a T with it
       (LEF58_RECTONLY)
     - not drawn: illegal by the LEF alone

The two drawn candidates are in ``flow/lying`` and ``make lying-trial`` runs
all five on one placement. The same deck over the pin edges of the standing
2048x39 macros of release 1.2 (``make lying-control``, run P3) leaves no
M4.W.5 or M4.AUX.3 marker off the windows' borders, so these two rules are
met wherever the router reaches a standing pin. It does leave other markers
there that the sign-off's rule check does not count (P3).

Regions
-------

The core is cut into four regions from west to east, and every macro stands
in the region of the unit that owns it. A region is as long as its packing,
or longer where its free area (the region less its macros with halos) must
grow to hold its share of the standard cells at 63%. A region's share counts
every gate with the unit of the registers that it connects to. Where the
core is too narrow for every region to get its share, the logic bands shrink
in proportion. The completion region takes the rest of the width.

A facing pair of 256x128 macros with its halos is
1.0 + 16.72 + 12.0 + 16.72 + 1.0 = 47.44 um wide, and a lane column is as
wide, because its staging macro stands above the east entry buffer. The
moderation column is 1.0 + 8.36 + 12.0 + 8.36 + 1.0 = 30.72 um and the pair
of exchange-ID banks 1.0 + 20.33 + 12.0 + 20.33 + 1.0 = 54.66 um. The fetch
column is 1.0 + 8.36 + 12.0 + 8.36 + 6.0 = 35.72 um, because the east
function-state macro faces east into a half channel of its own.

.. list-table:: Regions in run R10 (core 413.10 x 168.75 um)
   :header-rows: 1
   :widths: 18 30 22 30

   * - Region, west to east
     - Packing (um)
     - Logic band (um)
     - Logic
   * - West edge
     - none
     - the rest of the width
     - ``ahb_regs``, ``cfg_cdc``, ``core_regs``, ``init_sweep``, the reset
       synchronizers, test and BIST port logic
   * - Fetch control
     - 47.44 + 35.72 = 83.16
     - 3.78
     - ``doorbell``, ``sq_ctx``, ``pending``, ``arbiter``, ``issue``
   * - Lanes
     - 4 x 47.44 = 189.76
     - 0
     - ``lane``, ``cpl_post``, the delivery mux
   * - Completion
     - 54.66 + 30.72 + 47.44 = 132.82
     - 3.04
     - ``xid``, ``cpl_route``, ``cq_ctx``, ``intr_mod``, the write master

Each region is as long as its packing and its band. The share of the cells,
the free area and the utilization of each region are given by the floorplan
report of run R11, and they are fixed with the outline at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Packing, west to east
   * - Fetch control
     - The SQ context banks as two facing pairs stacked two high (banks 0
       and 1 on the south edge, 2 and 3 on the north edge), the logic band,
       then one column stacked down from the north edge, with free rows
       under it: the doorbell FIFOs facing across a shared channel next to
       the ``db_`` pins, the two function-state macros, and the tracker. The
       function-state macros and the tracker face east.
   * - Lanes
     - One column per lane, lane 0 at the west. The lane's entry buffers
       face across the lane's own channel over a 14.04 um delivery band on
       the south edge, and its staging macro stands on the north edge above
       the east entry buffer, facing west. Between them an east-west band
       free of macros crosses every column.
   * - Completion
     - Both exchange-ID banks standing the full height and facing across
       their shared channel, half of the logic band, the moderation banks
       in two facing pairs stacked down from the north edge next to the
       ``irq_`` pins with free rows under them, then the CQ context banks as
       two facing pairs stacked two high, and the other half of the band at
       the east end.

Standing macros face west (R0) or east (MY), with their clock and enable
pins at the north end. The packing of run R10 drawn to scale follows, with
one character 4 um wide and one line 6 um high (S SQ context, D doorbell
FIFO, F function state, T tracker, E entry buffer, G staging, X exchange ID,
M moderation, C CQ context, dots for the pin channels, blanks for logic
rows).

::

    +-------------------------------------------------------------------------------------------------------+
    |SSSSS...SSSS  D...DD          .GG         .GG        ..GG        ..GGXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS  D...DD          .GG         .GG        ..GG        ..GGXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS  D...DD          .GG         .GG        ..GG        ..GGXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..        .GG         .GG        ..GG        ..GGXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..        .GG         .GG        ..GG        ..GGXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..                                               XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..                                               XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..                                               XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS FF.. FF..                                               XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS TT..                                                    XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS TT..                                                    XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS TT..                                                    XXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS TT..     EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS TT..     EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXXMM...MMMCCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS          EEEE...EEEE EEEE...EEEE EEEE...EEEE EEEE...EEEEXXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS                                                         XXXXX...XXXXXX        CCCC...CCCC |
    |SSSSS...SSSS                                                         XXXXX...XXXXXX        CCCC...CCCC |
    +-------------------------------------------------------------------------------------------------------+
     ^                     ^                                              ^
     west edge and fetch   lanes                                          completion

The 256-bit paths run north to south inside a lane, with a register at the
pin, one at the memory and one before the delivery mux. Messages that cross
the block's length (outstanding returns, deficit charges, CQ head doorbells,
configuration) tolerate latency and get a registered hop about every 150 um.

Each lane has a column of its own because two lanes' entry buffers stacked
in one column make a macro column of the full core height. Over such a
column M2 and M4 are blocked by the macros and M5 and M7 run north to south,
which leaves only M6 for the east-west wires between fetch control and
completion. In run R7, with two lanes a column, global routing stopped with
GRT-0116, because 4,332 nets had to cross the first lane column, which
offered 3,980 tracks. With one lane a column, global routing passed in runs
R10 and R11, and run R11 routed with no overflow and no DRC marker.

Pins
----

.. list-table:: Pins in run P2
   :header-rows: 1
   :widths: 18 46 9 14 13

   * - Edge, over
     - Ports, in order along the edge
     - Pins
     - Free edge (um)
     - Pitch (um)
   * - North, fetch control
     - ``db_`` (34), then the AR half of ``rm_`` (87)
     - 121
     - 58.2
     - 0.481
   * - North, lanes
     - the R half of ``rm_``, ``rm_rdata`` last
     - 269
     - 68.8
     - 0.255
   * - North, middle of the die (x = 206.82 um)
     - ``clk``, on M7
     - 1
     -
     -
   * - North, completion
     - ``wm_`` (380), then ``irq_`` (20)
     - 400
     - 142.7
     - 0.357
   * - South, lanes
     - ``wqe_``, ``wqe_data`` last
     - 281
     - 85.6
     - 0.304
   * - South, completion
     - ``cpl_``, ``cpl_data`` last
     - 142
     - 68.6
     - 0.483
   * - West, the whole core height
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``bist_``,
       ``rst_n``, ``hresetn``, ``hclk``, ``ahb_``
     - 131
     -
     -

Within a group the ports follow the order of the table, and each bus runs
from bit 0 at its west or south end upward. The pins of a north or south
group are spread evenly over the stretches of the region's edge that no macro
reaches, because a pin over a macro sends its wire along the edge or across
the macro on M6, the only horizontal signal layer left over a macro. Where
those stretches would put the pins closer than 0.2 um, the group is spread
over the whole region. North and south pins are on M5 and west pins on M4.
These orders and positions are the ones to agree with the neighbours.

The free edge lengths, the pitches and the clock position in the table are
those of run P2. With one lane a column the south edge of the lanes is free
of macros over its whole length, and the staging macros take part of the
north edge. The floorplan report of run R11 gives these figures for that
packing.


Power grid
==========

Signals route on M2 to M7, inside the M1 to M7 that the limits allow, and M1
carries the cells' pins and the rails. M8 and M9 carry only the power mesh,
fed at the block's M9 pins. Lower-layer straps are added only where the
rails and the macros need them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5
     - straps at 10.8 um pitch that pick up the rails and reach the M4
       supply pins of the SRAMs, and a pair every 1.92 um over each register
       file
   * - M8
     - mesh at 4.32 um pitch
   * - M9
     - mesh at 21.6 um pitch, with the block's supply pins

The static IR drop is at most 3% per rail (21 mV at the typical 0.7 V, the
corner of the analysis). The macros' own power views are taken with an
estimate added to each instance, 4 mW for each 256x128 or 2048x39 macro and
2 mW for each smaller one (98 mW for the 31 macros). The register files are
only 6 to 8 um wide, so the core's straps would cross each with one pair at
most, and the current of a whole macro would run along its thin M4 pins to
that pair. Their own macro grid keeps the pin runs under 2 um. The clock
enters mid-north, and the SRAM clock pins join the register tree rather than
a tree of their own.


Timing budgets
==============

Core clock
----------

At the slow corner the period is 952 ps. Setup uncertainty takes 30 ps, and
the 5% derate slows the data path and the launching clock. A flop-to-flop
path therefore has (952 - 30 - setup) / 1.05 for clock-to-output, logic and
wire. With a scan flop's setup of about 35 ps and clock-to-output of about
90 ps (RVT, SS), about 750 ps remain for logic and wire. A path longer than
600 ps at trial synthesis is cut in the RTL before the floorplan, which keeps
about 150 ps for the wire and buffering that synthesis does not see.

A macro read costs 218 ps, and the macros carry a 10% derate because their
timing view is typical only, so a read stage starts at 240 ps. That leaves
(952 - 30 - 240 - 35) / 1.05, about 615 ps, for logic after a read. The BIST
collar's mux lies in the stage in front of the macro, which must meet the
macro's 50 ps setup.

Ports
-----

Every port is registered at the boundary, ready outputs included, so each
budget covers one pin-to-flop or flop-to-pin path. The external delays are
referenced to the mean clock arrival at the port registers, so the clock
insertion delay cancels.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Edge
     - External delay
     - Input, pin to first flop
     - Output, clock-to-output, logic and wire
   * - North (clk)
     - 400 ps
     - (952 - 30 - 400 - 35) / 1.05 = 464 ps
     - (952 - 30 - 400) / 1.05 = 497 ps
   * - South (clk)
     - 430 ps
     - (952 - 30 - 430 - 35) / 1.05 = 435 ps
     - (952 - 30 - 430) / 1.05 = 469 ps
   * - West, AHB (hclk)
     - 1.2 ns
     - (2500 - 30 - 1200 - 35) / 1.05 = 1,176 ps
     - (2500 - 30 - 1200) / 1.05 = 1,210 ps

The scan and BIST ports carry no budget in the requirements. The constraints
give ``scan_in``, ``scan_out``, ``bist_start``, ``bist_done`` and
``bist_fail`` 400 ps on clk, which the chip's DFT owner must agree.
``scan_en``, ``test_mode`` and ``bist_en`` are constant in each mode, and
``bist_en`` is static between modes (Modes).

Hold is checked with 10 ps uncertainty at the slow and fast corners.

Crossings
---------

Every path between clk and hclk passes a two-flop synchronizer or the held
data of the configuration crossing. Such paths are bounded by a maximum
delay of 952 ps in both directions, without clock latency, and are not
timed for hold. ``rst_n`` is bounded by 952 ps and ``hresetn`` by 2,500 ps
into their synchronizers in the same way. In shift mode both clocks run in
phase at 100 MHz, so the crossings are timed as ordinary paths there.

Clock tree
----------

Each clock is one buffered tree from its port. The tree is built on the
placed design from LVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx16f at
the root). Its skew is bounded to 30 ps, and the registers' clock pins are
aimed at 60 ps of slew, both at the slow corner. Clock gates may be copied so
that each copy stands nearer its registers.

The clock pins of the SRAM macros and register files are taken off before the
tree is built. Afterwards each macro gets a BUFx16f beside its clock pins,
driven by a BUFx12 feed that stands beside the driver of a leaf net and taps
that driver's input. A macro thus sees the ungated clock through as many
stages as the registers, and the long wire to it carries a single input pin.
A feed already on a net counts as 10 um of extra distance, so a row of macros
spreads its feeds over the nets near by.

Two rules keep the long nets of the tree fast. A load farther than 100 um
from the driver of its net gets a BUFx12 halfway. A net that drives only
buffers and clock gates and reaches a load farther than 60 um is routed at
twice the width and spacing. Both are needed because the extracted slew of
such nets came out more than 40 ps above the placement estimate from which
the tree is built. Wide wires on every net above the leaves crowded the top
edge of the core, where a leaf net then took a long detour.

For scan shift, hclk gets delay buffers at its root until the middle of its
register latencies meets that of clk.

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

Every pin of the clock network is held to 70 ps of slew. This covers the
buffers, the clock gates and any other logic on the tree, and the clock pins
of registers, latches and macros. The limit is the same for clk and hclk in
all three modes, the shift clocks included, and the constraints state it once
with ``set_max_transition -clock_path``. One value serves every corner, so it
binds at the slow corner, where the slews are largest.

The value is the lowest of three bounds at the slow corner, rounded down to
leave room for the extraction at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Bound
     - At SS
     - Basis
   * - Sign-off's 60 ps at the registers' clock pins at the typical corner
     - 74 ps
     - A register clock pin above 45 ps at SS has 1.24 to 1.57 times its
       slew at TT on this tree
   * - Launch spread within a third of the 30 ps skew bound
     - 76 ps
     - The SDFHx1 clock-to-Q at SS grows by 0.27 ps per ps of clock slew
       between 40 and 80 ps, and the register pins have a median of 39 ps
   * - Characterized range of the timing views
     - 227 ps
     - Cells are characterized at clock slews of 5 to 320 ps, macro clock
       pins at 9 to 227 ps

At 70 ps a register's clock pin stays at or under 56 ps at the typical
corner, and a register clocked at the limit launches about 8 ps later than
one at the median slew. The limit falls in the 40 to 80 ps step of the scan
flop and clock gate tables, well inside their range. The 10 ps between the
tree's aim and the limit covers the usual difference between the estimate and
the extraction at the register pins. It does not cover a leaf wire that
detours in detailed routing, which has added up to 23 ps at a single
register.

The project's clock-tree check reads the slew at every clock-tree pin from the
final stage's reports, at the slow and fast corners of the flow and in each
mode. It fails on a pin over the limit of its mode's constraints, on a pin
without a slew check, and on a missing report, mode or corner. The flow has
no typical corner, which sign-off's clock check covers.
