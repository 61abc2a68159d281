=========================================
S15: release run of release 1.6
=========================================

S15 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10"
PNR_THREADS=4`` on a fresh clone of commit 8e6363a with an empty build
folder and an empty HOME, from 01:54:14 to 02:54:10 UTC on 2026-12-29
(3,596 s, make's exit status 0). The function checks of sign-off
(``signoff run --only lock,design,bench,coverage,mutants -j 4``) ran on
another clone of the same commit beside it from 01:54 to 02:10, and a run
of ``.ci/run`` on a third clone from 02:22 to 02:41. It rebuilt synthesis
(88,782 cells in sign-off's count) and the layout through GDS with the same
final DEF as R25, S12 and S14 (sha256 prefix 84cbc9db949149b9a039), built
the views (rebuilt 13 of 13), ran the whole sign-off and then the project's
own checks (8 of 8). The verdict::

   PASS  bench        16 of 16 items passed, 413 s
   PASS  slack        54 of 54 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  routing      6 of 6 items passed, 2689 s
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 8 checks failed

The mutant check gives 26 of 30 over all modules (86.667%, at least 85) and
18 of 20 in control logic (90%, at least 70), with the survivors of S14 (13,
21, 25 and 27 over all modules, 96 and 104 in control logic); the function
checks beside it gave the same. The record check wrote its 21 figures into
``runs/signoff.csv``, and the file came out equal byte for byte to the one
committed from S14, so no new record was committed.

The read beat before a core reset
=================================

Commit 8e6363a adds three core resets at the end of the resets run, each
taken together with the neighbours at the falling clock edge after an R
handshake of a last beat with an OKAY response. The reset synchronizer's
two flops bring that beat to its lane in the cycle in which the lane's
registered clear rises. After the sweep one queue produces 65 entries per
lane, two at a time, with every burst set aside after its first beat
(interleave 100%, gap 75%, read latency 4 to 12 cycles), so each slot of
each lane holds an entry since the reset while its lane waits on the
second beat.

A copy of the RTL without the clear of the lane's ``pin_valid`` flop
(``rtl/lane.v``) keeps the aimed beat's valid bit through the reset and the
sweep, marks that slot's second beat as seen when the clear falls, and
delivers the next entry of that slot with the old second beat: "queue 64
slot 10 delivered 10eff301... in its second beat, expected e01c1b43..." in
Verilator at four lanes (the resets run alone fails of the twelve), and the
resets run fails in the four-state simulator at two, four and six lanes.
With testbench seeds 2 to 9 at four lanes it failed at the first aimed
reset seven times and at the second once. The RTL passes at two, four and
six lanes. The run grows from 77,119 to 118,293 cycles, and its earlier
part is unchanged.

Figures
=======

.. list-table:: S15 against S14 (release 1.5)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S14 (release 1.5)
     - S15
   * - setup slack at SS, TT and FF, func and bist (ps)
     - +6.9, +138.2, +208.5
     - +6.9, +138.2, +208.5
   * - hold slack at FF, SS and TT, every mode (ps)
     - +10.5, +30.9, +20.3
     - +10.5, +30.9, +20.3
   * - power (mW), of it macros
     - 252.5, 215.6
     - 252.5, 215.6
   * - static IR drop, VDD and VSS
     - 2.36%, 2.50%
     - 2.36%, 2.50%
   * - line and branch coverage
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - workload rate, doorbell to AR, grants to one function
     - 376, 11 cycles, 2 cycles
     - 376, 11 cycles, 2 cycles
   * - testbench time, sign-off's figure for the twelve runs
     - 53 s, with the CI run beside it
     - 22.6 s, with the function checks beside it

The deck ran on the same 152 of the die's 756 windows, and 74,804 markers
in 13 rules that stock blocks break too were not judged. LVS found no short
and none of 121,099 nets open. The twelve runs took 22.6 s by sign-off's
figure, under the 40 s that it asks for. The whole run took 3,596 s
against S14's 7,237 s, under other loads, so the bench time is not
comparable with S14's 53 s.

The release bars (``signoff run signoff/wqs.toml --release -j 14 --out
build/signoff_release``, run S15R) ran on S15's build at the same commit
from 02:55:35 to 03:38:46 UTC (2,591 s)::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
