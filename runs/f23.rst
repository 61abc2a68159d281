==================================================
F23: where the arbiter's frames go, six-lane rate
==================================================

F23 counts every two-cycle frame of the arbiter in the lanes run's window,
finds what keeps six lanes from one entry every two cycles, and compares the
designs tried against it. The counts come from a monitor beside the locked
testbench (``tests/frames``), which reads the design and drives nothing. A
first run finds the window from the bench's own note and a second counts
the frames in it::

    make bench-frames FRAMES_LANES="2 4 6"    # seed 1, the lanes run

The window is the 6,000 cycles, 3,000 frames, over which the lanes run
counts its entries. A frame is counted in its grant cycle, and a grant is
followed to its end (sent on ``rm_`` or voided) and counted with the frame
it was picked in. The traffic line asks the reference model, in every frame,
whether some queue has a rung and unfetched entry and credit while its
function is under quota.

Release 1.0
===========

The RTL of release 1.0, with the monitor of commit 1b4326e.

.. list-table:: Frames of the lanes window, release 1.0
   :header-rows: 1
   :widths: 58 14 14 14

   * - Outcome
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - Grant that is sent
     - 1,486
     - 2,357
     - 2,410
   * - of these, head read held one or more cycles by a write-back
     - 149
     - 507
     - 501
   * - Void at the update, no queue of the function left
     - 5
     - 39
     - 25
   * - Void at the check, deficit not positive
     - 1
     - 10
     - 6
   * - Void at the head read, queue empty
     - 20
     - 5
     - 5
   * - Void at the head read, second grant to a queue whose last entry was
       granted
     - 22
     - 72
     - 95
   * - Void at the head read, no completion credit
     - 0
     - 168
     - 121
   * - No grant, four grants in flight, an entry waiting for the AR register
     - 1,461
     - 211
     - 218
   * - No grant, four grants in flight, a void waiting in the void queue
     - 1
     - 66
     - 70
   * - No grant, four grants in flight, none of them delayed
     - 1
     - 72
     - 50
   * - No grant, four grants in flight, a head read held at its bank
     - 3
     - 0
     - 0
   * - No grant, no function eligible (no queue ready, quota, rounds, run)
     - 0
     - 0
     - 0
   * - Entries delivered in the window
     - 1,487
     - 2,372
     - 2,412
   * - Completions taken in the window
     - 1,422
     - 2,185
     - 2,248
   * - Frames with an unfetched entry with credit under quota (traffic)
     - 3,000
     - 3,000
     - 3,000

At two lanes the lanes set the rate, as they should: in 2,950 cycles of the
window an entry waits because no lane has a free slot, and the AR register
then holds back the grants. At four and six lanes the table is nearly the
same, so the arbiter and the fetch path, not the lanes, set the rate.

Two causes grow with the lanes. First, 8.4% of the frames at six lanes
(252) and 9.8% at four are void grants, most of them to a queue whose last
credit or last rung entry a grant in flight has already taken. The pending
AND room bit of a queue is cleared only when that grant's head read merges,
four cycles after its pick, so one or two more grants to the same queue can
be picked in the meantime. Second, 11.3% of the frames at six lanes (338)
are lost because four grants are in flight. A grant holds its place for
eight cycles when nothing delays it, which is exactly four frames, so every
head read that a write-back holds for a cycle (501 grants) and every entry
that waits for the AR register costs a frame.

A held head read waited behind the write-back of the bank's previous
access, after a credit return, a tail doorbell or a head read. No head read
waited for a software access or a read error in the windows, and none for a
read in flight on its row, since the bank's cache forwards the row.

The traffic is not a cause. In every frame at every size the reference
model has a queue with an unfetched entry and credit whose function is
under quota, and no frame is lost for want of an eligible function.

Designs tried
=============

Each design was run through the frame monitor at 2, 4 and 6 lanes and
through the twelve runs in the four-state simulator. Entries and
completions are those of the 6,000-cycle window. A peak of 4,096 exchange
IDs means that the pool ran out, after which the entries follow the
completions.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 12 28

   * - Design
     - 2 lanes
     - 4 lanes
     - 6 lanes
     - Completions at 6 lanes
     - Outcome
   * - Release 1.0
     - 1,487
     - 2,372
     - 2,412
     - 2,248
     - listed miss at six lanes
   * - A: in-flight-aware eligibility, a level of entries and credit per
       queue less the grants in flight, four in flight
     - 1,525
     - 2,634
     - 2,600
     - not measured
     - voids fall from 252 to 41 at six lanes, but the ordering run fails:
       function 20 takes 0.219 of the bandwidth against 0.167 and 25%
   * - B: A with six or eight grants in flight
     - not run
     - 2,241
     - 2,305
     - 2,310
     - the exchange IDs run out (4,096); the completion path takes 0.385 a
       cycle and refuses ``cpl_`` in 3,690 cycles of 6,000
   * - C: A counting credit alone, four in flight
     - 1,524
     - 2,622
     - 2,580
     - not measured
     - all twelve runs pass; 111,914 cells after synthesis (85,822 in
       1.0), and the level update misses the clock by 355 ps there
   * - D: C with eight slot allocations in flight in ``cpl_route``
     - 1,524
     - 2,450
     - 2,457
     - 2,460
     - the completion path keeps up (53 IDs at the peak)
   * - F: D with six grants in flight
     - 1,524
     - 2,726
     - 2,956
     - 2,430
     - 2,999 of 3,000 frames grant at six lanes, but the IDs run out at
       four lanes and reach 4,049 at six, so the figure outruns the
       completion path
   * - G: F counting entries as well
     - not run
     - 2,556
     - 2,900
     - 2,478
     - IDs run out at both sizes; the ordering run's share 0.200 against
       the 0.208 allowed
   * - H: G with slot allocations ahead of head doorbells
     - not run
     - not run
     - 2,911
     - 2,440
     - no gain; the banks' write-backs still hold the allocations
   * - J: two bits per queue (one grant left, two left) with six grants and
       eight allocations in flight
     - 1,524
     - 2,424
     - 2,526
     - 2,483
     - 102,468 cells and 1,943 um2 more standard-cell area; 72.4%
       utilization at the floorplan and 76.5% after placement on the
       frozen outline; the IDs run out
   * - K: 1.0's pick with six grants in flight and eight slot allocations
     - 1,524
     - 2,571
     - 2,632
     - 2,497
     - adopted: 87,365 cells, 64.5% utilization at the floorplan, all
       twelve runs pass

Designs A, C and J remove the voids in three ways and cost between 1,000
and 2,500 um2 of cells, which the frozen outline does not hold at the
specification's utilization. Each of them, once the grants flow, runs into
the completion path: with four slot allocations in flight it takes 0.385
completions a cycle, and with eight about 0.41. Beyond that rate the
entries only run ahead while the 4,096 exchange IDs last, so a figure such
as F's 2,956 at six lanes is not one the block sustains.

K takes the two measures that cost little area. Six grants in flight
cover the delays of the head read and the AR register, and eight slot
allocations in flight lift the completion path from 0.385 to about 0.416 a
cycle at six lanes. The table of K follows.

.. list-table:: Frames of the lanes window, design K (release 1.1)
   :header-rows: 1
   :widths: 58 14 14 14

   * - Outcome
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - Grant that is sent
     - 1,524
     - 2,557
     - 2,621
   * - of these, head read held one or more cycles by a write-back
     - 142
     - 699
     - 693
   * - Void at the update, no queue of the function left
     - 4
     - 57
     - 51
   * - Void at the check, deficit not positive
     - 2
     - 8
     - 10
   * - Void at the head read, queue empty
     - 34
     - 0
     - 0
   * - Void at the head read, second grant to a queue whose last entry was
       granted
     - 12
     - 94
     - 124
   * - Void at the head read, no completion credit
     - 0
     - 284
     - 194
   * - No grant, six grants in flight (an entry waiting for a lane slot)
     - 1,423
     - 0
     - 0
   * - No grant, no function eligible
     - 1
     - 0
     - 0
   * - Entries delivered in the window
     - 1,524
     - 2,571
     - 2,632
   * - Completions taken in the window
     - 1,417
     - 2,409
     - 2,497
   * - Exchange IDs allocated, peak in the window
     - 985
     - 1,894
     - 1,706

At four and six lanes every frame now grants. What keeps six lanes below
3,000 is, first, the voids (379 frames, 12.6%), which the pick's one bit per
queue cannot avoid, and second, the completion path, which takes 2,497
completions in the window. The monitor shows where the slot allocation is
held at six lanes: the return buffer to function state A is full in 1,265
cycles, the lane's staging port is busy in 856, and the completion context
does not take the request in 1,030, in which a bank writes back (1,750
cycles of waiting at the bank) or serves a head doorbell first (851).

Open
====

The six-lane lanes run gives 2,632 entries (438 per 1,000 cycles) against
the 2,999 it needs, and stays a listed miss. Reaching the arbiter's limit
needs both a pick that leaves no void and a completion path of one
completion every two cycles, which means more than one slot allocation at
a time in the completion context's banks, more than one staging row a cycle
per lane, and a return stream to function state A that merges returns of
one function. The area of the first, as J measured it, does not fit the
frozen outline at the specification's utilization.
