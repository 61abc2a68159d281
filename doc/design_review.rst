=========================
Farsund-WQS Design Review
=========================

The plan was reviewed before design work from the requirements and the plan
alone. The review worked concrete cases through the plan by reading and
arithmetic and kept only faults it could show with a failing case (R1 to
R12). A second review of the fixed plan added four cases (C1 to C4). The first
routing trial then showed that no macro of the kit can lie (L1), which
changed the floorplan and was reviewed in the same way (a third attempt at
the lying 2048x39 macros after release 1.2, run P3, found no legal access
either), and a later global
route showed that two lanes stacked in one column leave too few east-west
tracks (L2). The first full pass added a pin-access finding at the
function-state macros (L3) and two findings of the sign-off run (V1, V2).
After RTL freeze a four-state run that rang queues never written since
power-up added V3, and the moderation timer was found to have no bound under
a changing load (M1). For release 1.1 a design that counts a queue's credit
against the grants in flight, with six grants and eight completion-queue slot
allocations in flight, was reviewed in the same way before its RTL
(X1 to X4). That design was not kept, because of X2, and release 1.1 takes
only its two windows (runs F23). After release 1.2 cases worked through the
documents found four faults in the RTL and constraints (D1 to D4) and two in
the deficit round robin, which R7 now gives. After release 1.4 a check of
the deficit round robin at the ports found that a lone backlogged function
missed the rate (D5). Each has a testbench run or a check that fails on the
RTL before its fix.
Every fix below is part of the Farsund-WQS Specification, and
each finding is covered by a testbench run, a protocol model or a flow run.
Testbench results are for the current RTL at ``LANES`` = 4 with seed 1, and
workload, ordering, errors and resets also pass with seeds 2 and 3. Flow
runs are named as in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At 495 x 124 um a standing 256x128 macro, 88 um tall with halos,
       leaves 36 um, less than the 48.7 um of the two stacked exchange-ID
       banks. With a pin channel for each facing pair the regions need about
       560 um of length.
     - Packing drawn to scale from the first synthesis, pin channels counted
       as halo, outline from the 63% rule with those halos, region lengths in
       the specification. The lying exchange-ID banks of this fix were later
       given up (L1).
     - In run P2 the floorplan check passes on the floorplan (109 items)
       and after placement (115 items). Run R11 routes the standing packing
       with no DRC marker.
   * - R2
     - high
     - Grants come every other cycle. A doorbell whose pending bit lands just
       before an update cycle waits a further cycle, and the AR starts in
       cycle 13.
     - Pending bit set in the merge cycle, one-cycle address add, budget of
       11 cycles plus 1 for the frame phase.
     - latency (both frame phases) passes, with doorbell to AR in 11
       cycles and grants to one function 2 cycles apart.
   * - R3
     - high
     - A tail doorbell and a head read update one SQ row as separate
       read-modify-writes. The head write restores the old tail, and the
       entries just rung are never fetched. Two grants in a row read the same
       head and deliver one entry twice.
     - One port controller per bank with an in-flight table that forwards
       the merged row, head written in the read-data cycle, pending bit
       cleared from the forwarded compare.
     - ordering and the protocol models pass, and the models catch the
       forwarding faults.
   * - R4
     - high
     - The context macros have no write mask. One busy queue with a doorbell
       per entry needs four accesses every three cycles on one bank at four
       lanes (133%).
     - Write-back cache of eight queues in each SQ context bank, banks
       chosen by function XOR queue bits, bank loads at four and six lanes
       derived in the specification.
     - ordering passes with 388 entries per 1,000 cycles for one hot
       queue with a doorbell per entry (at least 300), and workload passes
       with 347.
   * - R5
     - high
     - Entries of one queue go to two lanes. Both posting units read tail 7
       and write slot 7, so one completion is lost. A head doorbell's
       read-modify-write can restore an old tail, and two lanes' moderation
       updates can lose a count.
     - CQ slot allocated once, in ``cpl_route``, through the CQ controller
       that also serves head doorbells and AHB. One serialized moderation
       updater.
     - ordering and workload (every posted entry checked) pass, and the
       protocol models catch the slot-per-lane fault.
   * - R6
     - high
     - One guest stops consuming completions. Its full CQ blocks the head of
       a lane's staging, staging fills, ``cpl_ready`` falls and every function
       of the port stops.
     - Completion credit per queue pair in the SQ context, room ANDed with
       pending so that a fetch needs a free CQ slot. A completion that still
       finds its CQ full is dropped and counted.
     - errors passes, with 409 entries per 1,000 cycles while one guest is
       stalled.
   * - R7
     - high
     - A 64 KB charge against a 4 KB quantum clears the credit bit, and only a
       grant could replenish it, so the function starves. Re-arming every bit
       each round instead gives every function one entry a round whatever its
       weight. A round that also ends at each wrap of the pick ends before
       every function has spent its quantum (quanta of 16, 32 and 64 units
       with 64-byte entries share 1 : 2.14 : 4.60 at six lanes), and a 16-bit
       round difference never repays a debt of more than 65,535 rounds.
     - Rounds-to-wait count per function, set at each charge and counted down
       at round advances. A grant whose replenished deficit is not positive
       is void. A round ends only when no function is eligible while some
       wait for rounds, and one function's state B is refreshed every 64
       rounds.
     - ordering (bandwidth shares) and the protocol models pass. The deficit
       runs (``make bench-drr``) check shares and the bound over ROUND with
       three functions of quanta 16, 32 and 64 units and a quota none of
       them can reach, and fail if a quota or a completion credit holds a
       function back in their window: drr_short at two, four and six lanes
       and drr_long at two and four pass, and drr_debt repays debts of
       16,384 and 81,920 rounds in exactly those rounds (before the fix
       81,919 units were not repaid after 82,985 rounds).
   * - R8
     - high
     - One read per entry and a 64-row tracker allow 64 reads in flight, so
       one entry every three cycles holds only up to 192 cycles of read
       latency. A host read through PCIe takes 500 cycles or more.
     - Three tracker records per row by write mask (192 reads, 8-bit ARID).
       The specification derives the latency the rate holds at.
     - workload (500 cycles of read latency) and errors (192 reads in
       flight at 3,000 cycles) pass.
   * - R9
     - high
     - A read error leaves its entry undeliverable and its outstanding count
       never returns, so after as many errors as the quota the function is
       blocked. A write error still raises an interrupt for an entry that was
       never written.
     - A read error discards the entry, takes no exchange ID, returns the
       count and the credit, charges 1 unit, disables the SQ and raises the
       error status and interrupt. A write error stops the CQ and skips
       moderation.
     - errors passes.
   * - R10
     - high
     - A core reset alone in mid-traffic leaves an accepted AW without its W,
       lets old R beats meet reused ARIDs and lets an old completion free an
       ID that is already free, so one ID serves two exchanges.
     - Core reset alone only after quiesce and idle, or together with the
       neighbours' interfaces. R beats without a record and completions of
       unallocated IDs are dropped and counted.
     - resets, errors and review pass.
   * - R11
     - high
     - BIST leaves a background pattern in every macro and no reset follows.
       Every free-list link reads one value, so one ID goes to many
       exchanges, and quotas and enables hold arbitrary values.
     - Initialization sweep after the core reset and after ``bist_en``
       falls, ready outputs low until it ends, its length and the first
       accepting cycle in the specification.
     - bist (traffic after BIST without a reset) passes with all 31
       macros passed, and the four-state check finds no control output
       unknown after reset.
   * - R12
     - medium
     - At six lanes the function-state side streams and the exchange-ID
       banks are full, so AHB writes and void-grant returns find no slot.
     - Freed IDs refill the prefetch queue directly, void-grant returns are
       owed and applied in the arbiter's own write, and the rare AHB access to
       function state takes a side-stream slot while charges and returns wait
       in short buffers.
     - The lanes run at ``LANES`` = 6 (``make bench-lanes``, four-state
       simulator) reads and rewrites quotas over AHB during its busiest
       window, and every AHB access completes and every outstanding count
       matches the model after the drain. The frame monitor (``make
       bench-frames``, runs F23) counts every frame of that window. In
       release 1.0 8.4% of the frames were void grants and 11.3% were lost
       with four grants in flight, for 2,412 entries in 6,000 cycles. With
       six grants and eight slot allocations in flight every frame grants,
       and six lanes give 2,632 entries (438 per 1,000 cycles), four lanes
       2,571 and two lanes 1,524. The voids (12.6%) and a completion path
       of about 0.42 completions a cycle still hold six lanes below the
       arbiter's limit of 500 that the requirements expect, so the miss
       stays open in the sign-off pending list (bench_lanes6_lanes).
   * - C1
     - high
     - A queue without credit is fetched because another queue of the
       function makes the function eligible, or because a second grant is
       picked before the first grant's head read has cleared the room bit.
       Its completion then finds the CQ full.
     - Queue picked from pending AND room per queue. ``issue`` voids a grant
       that reads zero credit, with updates in flight merged, and leaves the
       head where it is.
     - review and the protocol models pass, and both models catch the
       pick and second-grant faults.
   * - C2
     - high
     - After a permitted core reset an exchange still open in the FC engine
       completes with an ID that has since been given to another function's
       new command, which is completed with the wrong entry.
     - Idle only when the entry buffers, the delivery link and staging are
       empty and every exchange ID has returned. Otherwise the FC engine must
       be reset with the core.
     - review, resets and the protocol models pass.
   * - C3
     - high
     - A core reset between the two beats of a doorbell makes the next value
       beat look like an offset, and every later doorbell is misaligned.
     - Quiesce holds ``db_ready`` low after a complete pair before idle
       sets. In the reset together with the neighbours the doorbell sender
       is reset as well.
     - review, resets and the protocol models pass.
   * - C4
     - high
     - A void grant's outstanding count is to be returned in the function's
       next arbiter write, but the count itself holds the function at quota,
       so it never wins again.
     - Quota compared with the count less owed returns, at-quota flop cleared
       when a return becomes owed, and a return kept for every void grant in
       flight (an owed bit per function, and a further void of that function
       returned through the side stream).
     - review and the protocol models pass. The models keep a two-bit
       owed count drained in free side-stream slots, which is not the RTL's
       scheme, and a rerun of the pipeline model with the RTL's scheme is
       still to be made.
   * - L1
     - high
     - The kit's SRAM macros have their signal pins on M4 along one edge,
       24 x 24 nm each, under an M4 obstruction over the whole macro. A
       lying macro puts them on a horizontal edge with no legal via access,
       so detailed routing stops at pin access on every pin of the ten lying
       macros, and on every pin of both lying 2048x39 macros in the third
       attempt.
     - Every macro stands with its pins facing a channel. The core height is
       set by the standing 2048x39 macro, the length by the 63% rule and the
       packing. The 4:1 outline and the lying 2048x39 macros of the
       requirements are not met, and the specification says so.
     - In run R1 detailed routing stops with DRT-0073 on all 1,552 pins
       of the ten lying macros. In run P2 pin access finds an access point
       for every one of the 3,818 macro pins, and the floorplan and
       placement checks pass. Run R11 routes with no DRC marker. The third
       attempt, run P3, lays both 2048x39 macros along a 4:1 trial outline
       and tries five accesses: the router's own, with its vias held in the
       pins and with wires off the tracks, stops with DRT-0073 on all 184
       pins; the project's via astride the macro edge and wrong-way M4 stubs
       drawn by query break the rule deck's M4.W.5 (44 nm east-west width)
       at every pin, the stubs also M4.AUX.3 (no bend), and the router
       removes both and stops with DRT-0073. An M4 shape that enters a
       24 nm pin on a horizontal edge is a rectangle at least 44 nm long,
       so it covers the obstruction beside the pin: no legal access exists
       in this kit (Farsund-WQS Specification, Floorplan, Pin access of
       lying macros). The floorplan check measures the aspect ratio (2.41:1
       against 4:1) and the orientation of both 2048x39 macros on every
       layout and fails both, and the two misses stand open in the sign-off
       pending list (floorplan_outline, floorplan_lying_macros).
   * - L2
     - high
     - Two lanes' entry buffers stacked in one column make a macro column
       of the full core height, over which only M6 carries east-west wires.
       Global routing stops with GRT-0116, because 4,332 nets must cross
       the first lane column, which offers 3,980 tracks.
     - One lane a column, with its entry buffers over a 14.04 um delivery
       band on the south edge and its staging macro on the north edge, so
       that an east-west band free of macros runs through every lane
       column.
     - Global routing passes in runs R10 and R11, and run R11 routes with
       no overflow and no DRC marker.
   * - L3
     - medium
     - On the frozen outline the east function-state macro moved by 0.528 um
       and kept its pin edge on the M5 grid, but an M3 track fell 11 nm
       inside the edge. The router left 43 markers at its pins, and routing
       its 187 nets again from scratch left 56.
     - Each function-state macro also keeps an M3 track 1 nm outside its pin
       edge, moving by whole M5 pitches.
     - Run R18 stops in the ECO on the markers. Runs R18b and R19 route with
       no marker.
   * - V1
     - medium
     - Synthesis built the reset select of ``reset_sync`` with the consensus
       term of the select, so with ``test_mode`` at 0 the reset pin still
       reached 1,407 registers in func mode, which is not the structure of a
       synchronized reset.
     - The two terms of the select are kept apart in the RTL, and the pin
       meets ``test_mode`` at one AND gate.
     - Sign-off crossings fail on run R17 and pass on runs R18b and S3.
   * - V2
     - medium
     - The valid outputs of the AXI write master are cleared only through
       the synchronized reset, so for the first three or four cycles after
       power-up they hold their random state, and at a later reset their
       last state. A slave that is not held in reset then takes writes that
       were never posted. The other valid and ready outputs behave alike.
     - The nine handshake outputs (every valid and ready of the core links)
       are ANDed with ``rst_n``, so they are low in every cycle in which the
       pin is low, as AXI asks of an interface in reset.
     - Every run checks the nine outputs low, four-state, in each cycle of a
       core reset from power-up on. The RTL before the fix fails the resets
       run that way, and the resets run failed on the final netlist from one
       random start in run S3.
   * - V3
     - medium
     - A head doorbell to a queue whose CQ word was never written since
       power-up reckons its credit from the row's arbitrary head and size,
       and the credit message was sent only when that credit was not zero.
       In four-state simulation the send is unknown, and it spreads through
       the SQ context's credit buffer and bank select into the tail doorbell
       FIFO's fill count, so ``db_ready`` becomes unknown. Any guest can ring
       such a queue. Tail doorbells alone do not show it.
     - Every head doorbell sends its credit message, a zero credit too, so
       no context field decides a valid or ready. Gating the message on the
       CQ's enable bit instead fails the resets run, because head doorbells
       rung after a core reset must return credit to rows that the sweep has
       disabled.
     - The four-state check (``make signoff-own``) rings tail and head
       doorbells to eight never-written queues after power-up, in traffic
       and after BIST. On the RTL before the fix it fails with ``db_ready``
       unknown at cycle 2,134. With the fix no control output is unknown,
       no transfer belongs to another queue and ``ERROR`` and the drop
       counters stay 0. The review run now rings never-written SQ rows
       instead of writing them first. The testbench runs pass with the fix,
       with 386 and 348 entries per 1,000 cycles (388 and 347 before, the
       change from M1).
   * - M1
     - medium
     - Each timer visit added the length of the previous sweep pass, and the
       first visit after a completion credited a whole pass, so under a
       steady load the timer interrupt could come a pass early or late. A
       change of load while a word counted moved it by another pass, and
       because count updates could take every cycle of the updater, a pass
       had no upper bound and neither had the interrupt time.
     - The first count update writes a deadline on a free-running time base,
       rounded up so that the interrupt never comes early, and the sweep is
       served ahead of count updates and configuration after three cycles
       without a visit, which bounds the time between two visits of a word
       to 7,168 cycles.
     - config passes, with the timer interrupt 1,004, 4,038 and 10,540
       cycles after the write response at thresholds 2, 12 and 40, held to
       the interface's window. Its second phase holds a probe queue's timer
       interrupt to the window while sixteen other queues switch between
       idle and full load (thresholds 1, 3, 12, 128 and 129), and fails on
       a deadline one unit early and on the earlier timer. The latest time
       is not a bound when the two-entry timer queue is full (many CQs
       expiring together, or ``irq_ready`` stalls), since a due word then
       waits for its next visit, and no run reaches that case.
   * - X1
     - low
     - With a ready and a more bit per queue, a grant voided by its check
       gives its credit back a cycle late. If the row merged in the check's
       cycle with its enable clear or its error set, the return sets ready
       again on a queue that has no credit left to give, and the next grant
       to it is void.
     - Not needed in release 1.1, which keeps one pending AND room bit per
       queue. A design that brings the bits back must drop the return when
       an update of the queue in the check's cycle carried level 0.
     - No project run covers it, since the bits are not in the RTL. Design J
       of runs F23 had them.
   * - X2
     - medium
     - The two bits per queue, 1,024 more flops with their steering, do not
       fit the outline frozen at RTL freeze: the flops alone take the
       floorplan's utilization from 62.9% to 64.3%, and the core width that
       63% gives moves by 2.8 um, past the one step the floorplan check
       allows.
     - The bits were left out. Design J measured 1,943 um2 more cells and
       72.4% at the floorplan. Release 1.1 keeps the two windows, which add
       363.6 um2 and give 64.5%. The core width item stands in the pending
       list (floorplan_core_width).
     - R22: floorplan check, 64.5% at the floorplan and 68.5% after
       placement; runs F23, design J.
   * - X3
     - medium
     - The pipeline model keeps one pending and one room bit and has no
       table of grants in flight, so it does not check the two-bit design.
     - Not needed in release 1.1, whose pick is the one the models check.
       The message model bounds the grants in flight at two, the smallest
       size at which they collide, so the change from four to six does not
       touch its rules.
     - The models' files are unchanged, and they were not run again for
       release 1.1.
   * - X4
     - low
     - ``arbiter`` and ``issue`` defaulted to eight grants in flight and
       ``pending`` to six, so an instance without the parameter, such as the
       collar proof's slice of the arbiter, would size its window apart.
     - Both default to six, the value that ``fetch_ctrl`` passes.
     - Lint of the RTL. The collar proof's slice instantiates ``arbiter``
       without the parameter and so takes six; that proof was not run again
       for release 1.1.
   * - D1
     - high
     - A CQ context write stored head and tail as written. With tail 0x1235
       and head 0x4565 in a ring of 16 slots the first completion was
       written to base + 0x12350, outside the ring, and the full check
       compared the masked next tail with the unmasked head, so the CQ was
       never found full until a head doorbell rewrote the head.
     - The write masks both indices with the written size, as the SQ bank
       does, so every stored index lies in the ring.
     - cq_indices (``make bench-extra``, 2, 4 and 6 lanes) reads the row
       back as tail 5 and head 5, finds the first write at base + 0x50, and
       sees a ring with two free slots take two of four completions and drop
       two. It fails on the RTL before the fix with 16 errors.
   * - D2
     - high
     - Idle counted queued moderation requests and messages but not a word
       whose pending count waited for a running timer, and the timer sweep
       runs under quiesce. STATUS.idle read 1 and the timer interrupt left
       600 to 2,650 cycles later, so a core reset permitted by that read cut
       the message and BIST entry cleared it.
     - The moderation unit counts the words with a pending count and a
       nonzero timer threshold, and idle waits until none is left, so idle
       follows the last completion by at most the latest timer time.
     - idle_timer (``make bench-extra``) holds ``irq_ready`` low from the
       idle read and fails on any message after it, at timer thresholds 1
       and 8 with one to three entries. It fails on the RTL before the fix in
       all six cases.
   * - D3
     - medium
     - BIST done and fail crossed into hclk in two separate synchronizers,
       set in the same core cycle, so with fail slightly later than done
       STATUS could read done 1 and fail 0 for one hclk cycle after a failing
       run.
     - Only done is synchronized. Fail, held while done is up, is taken as
       data once the synchronized done is seen, into a flop that changes
       together with the done flop that STATUS reads.
     - ``make bench-status`` sweeps the clock phase over 2,000 trials with
       fail 20 to 200 ps behind done. Before the fix 16 to 160 trials per
       delay showed done without fail, after it none.
   * - D4
     - medium
     - ``bist_en`` was documented as a test input timed on clk, while the
       constraints hold it constant in every mode and time none of its
       transitions. Single flops in the sweep and in each BIST controller
       sampled it, and it drove the synchronous reset of fetch control, so
       the sweep of function-state row 0 after BIST relied on the arbiter's
       reset and the sweep seeing the pin fall in about the same cycle.
     - ``bist_en`` is a static pin. One two-flop synchronizer feeds every
       register that acts on it, and the collar selects and the hold-off of
       the nine handshake outputs take the pin directly.
     - ``make check-bist-en`` lists every register that the pin reaches
       through logic alone and allows only the synchronizer and the collars'
       read strobes. It fails on the RTL before the fix (341 registers) and
       is one of the project's own checks.
   * - D5
     - high
     - A charge that left a function in debt took its rounds-to-wait count
       through two pipeline stages, in which the pick counted the function
       neither eligible nor waiting, and no round ended while such a count
       was on its way. A lane charges each entry when it reaches the head of
       the lane, long after the grant, so a lone backlogged function of
       quantum 2,048 units with 4 KB entries was charged every few cycles,
       rounds ended only between charges, and it took 262 entries per 1,000
       cycles at four and at six lanes.
     - A function with a queue ready and under its quota waits while a
       nonzero count is on its way, and only a zero count of such a
       function holds the round end.
     - drr_rate (``make bench-drr``) holds that function to 333 entries and
       completions per 1,000 cycles at four lanes and to the four-lane
       figure at six. It gives 457 at both, and fails on the RTL before the
       fix at 262.
