===================================
S11: release run of release 1.4
===================================

S11 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10"
PNR_THREADS=4`` on a fresh clone of commit a2c40b2 with an empty build
folder and an empty HOME, from 02:00:19 to 03:31:51 UTC on 2026-12-28
(5,492 s, make's exit status 0). Release 1.4 changes the Specification and
the Interface alone (commit 0fcf402), so S11 rebuilt the same design as S10:
synthesis gave the same 88,955 cells, the layout ended with the same final
DEF as R24k (sha256 prefix befeafe5306baa68e895), and the views were
rebuilt equal to the committed ones. The verdict::

   PASS  rebuilt      13 of 13 items passed, 13 s
   PASS  bench        16 of 16 items passed, 410 s
   PASS  slack        54 of 54 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 3214 s
   PASS  routing      6 of 6 items passed, 3979 s
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 8 checks failed

The record check wrote its 21 figures into ``runs/signoff.csv``; the file
came out byte for byte equal to the one committed with S10's figures
(commit cd2e6b8), so no new record was committed. The lock check had
nothing to compare in the clone. The worst setup path at SS is again the
scan input ``scan_in[12]`` into the first stage of a synchronizer on hclk,
and the worst hold at FF lies between two lane registers.

.. list-table:: S11 against S10
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S10 (release 1.3)
     - S11 (release 1.4)
   * - setup slack, func and bist at SS, TT, FF (ps)
     - +16.4, +155.3, +228.8
     - +16.4, +155.3, +228.8
   * - hold slack, worst and at SS (ps)
     - +4.4 (FF, every mode), +30.6
     - +4.4 (FF, every mode), +30.6
   * - power (mW), of it macros
     - 253.2, 215.6
     - 253.2, 215.6
   * - static IR drop, VDD and VSS
     - 2.36%, 2.51%
     - 2.36%, 2.51%
   * - synthesized cells, placed cells, cell area (um2), wire (um)
     - 88,955, 119,064, 16,669.7, 1,525,336
     - 88,955, 119,064, 16,669.7, 1,525,336
   * - line and branch coverage
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - workload rate, doorbell to AR, grants to one function
     - 377, 11 cycles, 2 cycles
     - 377, 11 cycles, 2 cycles
   * - testbench time, the simulator's CPU seconds of the twelve runs
     - 49.6 s
     - 48.9 s

The deck ran on the same 152 of the die's 756 windows, and 74,264 markers
in 14 rules that stock blocks break too were not judged. LVS traced the
GDS's metal and vias to the cells' pins (no device extraction in the kit)
and found no short and none of 122,810 nets open. The testbench took 48.9 s
against the 40 s that the sign-off asks for (its own note gives 49 s), a
listed miss.

The release bars, S11R, ran after S11 on its build with ``signoff run
signoff/wqs.toml --release -j 14 --out build/signoff_release``, on the same
commit, from 03:32:16 to 04:48:35 UTC (4,579 s)::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
