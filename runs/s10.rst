===================================
S10: release run of release 1.3
===================================

S10 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10"
PNR_THREADS=4`` on a fresh clone of commit 05fb6ef with an empty build
folder and an empty HOME, from 22:28:57 UTC on 2026-12-27 to 00:15:00 UTC on
2026-12-28 (6,363 s, make's exit status 0). It rebuilt synthesis and the
layout through GDS with the same final DEF as R24k (sha256 prefix
befeafe5306baa68e895), built the views, ran the whole sign-off and then the
project's own checks. The verdict::

   PASS  rebuilt      13 of 13 items passed, 14 s
   PASS  bench        16 of 16 items passed, 732 s
   PASS  slack        54 of 54 items passed, 2082 s
   PASS  mutants      2 of 2 items passed, 3365 s
   PASS  routing      6 of 6 items passed, 4380 s
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 8 checks failed

The record check wrote the run's figures into ``runs/signoff.csv`` instead of
comparing them, and the lock check had nothing to compare in the clone. The
worst setup path at SS is the scan input ``scan_in[12]`` into the first
stage of a synchronizer on hclk, and the worst hold at FF lies between two
lane registers.

.. list-table:: S10 against S8
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S8 (release 1.2)
     - S10 (release 1.3)
   * - setup slack, func and bist at SS, TT, FF (ps)
     - +2.0, +144.4, +224.5
     - +16.4, +155.3, +228.8
   * - hold slack, worst and at SS (ps)
     - +3.8 (shift at SS), +30.1
     - +4.4 (FF, every mode), +30.6
   * - power (mW), of it macros
     - 253.6, 215.6
     - 253.2, 215.6
   * - static IR drop, worst rail
     - 2.51%
     - 2.51%
   * - synthesized cells, placed cells, cell area (um2), wire (um)
     - 87,957, 116,968, 16,456.5, 1,493,689
     - 88,955, 119,064, 16,669.7, 1,525,336
   * - line and branch coverage
     - 99.4%, 98.8%
     - 99.5%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - workload rate, doorbell to AR, grants to one function
     - 377, 11 cycles, 2 cycles
     - 377, 11 cycles, 2 cycles
   * - testbench time in the sign-off's simulator
     - 44.8 s
     - 49.6 s

The deck ran on 152 of the die's 756 windows, and 74,264 markers in 14 rules
that stock blocks break too were not judged. The six surviving mutants are
the mutations that the proofs in ``formal/`` cover (README, Closed and
open). The testbench took 49.6 s against the 40 s that the sign-off asks
for, a listed miss.
