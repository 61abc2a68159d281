==========================================
F22: the function checks of the closure
==========================================

F22 collects the runs that decided the closure's testbench, proofs and CI
changes, on the RTL of R21. Each was run on its own, outside a whole
sign-off run.

New runs and what they caught
=============================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Checks
     - Seen to fail on
   * - voids
     - three voids queued in the arbiter at once (7 of 56 windows), every
       outstanding count against the model after each window
     - survivor 110 applied by hand: 41 errors, first "function 51
       outstanding reads 8191, the model expects 0"
   * - bist, fault phase
     - six BIST runs, each with one faulty cell (stuck-at or coupling) in a
       macro of each kind and each group; ``bist_fail``, ``STATUS`` and
       exactly one bit of ``BIST_FAIL``, every other bit in ``BIST_PASS``
     - collars whose error flag never sets: "tail doorbell FIFO faulty:
       bist_fail not raised"
   * - config, timer-load phase
     - the timer interrupt of a probe queue within the interface's window
       while sixteen other queues switch between idle and full load
     - a deadline one unit early: 2,960 cycles, outside 3,072 to 10,752;
       the earlier timer: three cases early
   * - four-state check
     - tail and head doorbells to eight never-written queues after power-up,
       in traffic and after BIST, with no control output unknown
     - the RTL before V3: "db_ready x" at cycle 2,134
   * - lanes, at 2, 4 and 6 lanes
     - sustained rate against the lane budget, AHB accesses to function
       state in the busiest window, and the bist run at each size
     - a bench told six lanes around a design of four: CONFIG and both BIST
       registers

The bench has twelve runs at most, so the fault phase runs inside the bist
run and the timer-load phase inside the config run.

.. list-table:: make bench-lanes, seed 1
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Entries per 1,000 cycles
     - Required
     - BIST macros passed
   * - 2
     - 247
     - 166 (one every six cycles)
     - 25
   * - 4
     - 395
     - 333
     - 31
   * - 6
     - 402
     - 500 (the arbiter's limit)
     - 37

The six-lane rate misses, and the miss stands open in the sign-off pending
list (design review R12). At two lanes the errors, ordering and drops runs
fail, because their limits are set for four lanes, and they are not part of
``make bench-lanes``. The lane sizes run only in the four-state simulator,
since the sign-off bench may not override the design's parameter.

Proofs
======

``make -f formal/mutants.mk`` proves survivors 13, 21, 95 and 104 of the
last draw equivalent at the ports of their unit, in the modes that the
specification defines, and fails each miter with the condition taken away
(``scan_en`` free, a one-cycle reset, BIST mode held high). All 11 verdicts
matched their expected values. The proofs start from all registers at zero
and take the macros as a shared read port. Survivor 25 (the 2048x39 collar's
compare enable) is proved equivalent by ``formal/collar`` only with the
controller's depth cut to 64 rows. At the real 2,048 rows the proof did not
end after 30 minutes, so it stays unproved. Survivor 27 (the 128x64 collar's
read enable in BIST writes) has no proof, and the fault phase of the bist run
does not kill it.

Bench build and CI time
=======================

Every task of the testbench was inlined into its main process, which
compiled as one C++ function of 330,472 lines. Each run call and the bus
helpers now sit in a one-branch ``fork``, so the largest function has 14,095
lines and the sign-off's bench build took about 3.6 minutes instead of
about 17. The runs print the same lines before and after. The twelve runs
take 39.9 s together in the sign-off bench (46 s on a loaded machine), at
the 40 s that the sign-off asks for, mostly because the config run grew from
2.3 to 7.4 s with its timer-load phase.

``make ci`` on a fresh clone with 8 of the 15 cores took 68 minutes before
and 33 minutes after the function checks and the early sign-off were moved
beside the flow, with the same verdicts (ci 6 passed, 0 failed). Before, the
function step took 63% of the run. Both measurements predate the bench
build change and the lane-size step, and neither was made on all 15 cores.

``signoff run --only design,bench`` on commit 8a8fede passed (design 14 of
14, bench 16 of 16, 348 entries per 1,000 cycles).
