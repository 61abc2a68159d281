=========================================
S14: release run of release 1.5
=========================================

S14 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10"
PNR_THREADS=4`` on a fresh clone of commit 97dcea3 with an empty build
folder and an empty HOME, from 17:58:47 to 19:59:24 UTC on 2026-12-28
(7,237 s, make's exit status 0). A run of ``.ci/run`` on another fresh clone
shared the 15 cores with it from 18:21 to 18:59, which made it about half an
hour longer than S12. It rebuilt synthesis (88,782 cells in sign-off's
count) and the layout through GDS with the same final DEF as R25 and S12
(sha256 prefix 84cbc9db949149b9a039), built the views (rebuilt 13 of 13),
ran the whole sign-off and then the project's own checks (8 of 8). The
verdict::

   PASS  bench        16 of 16 items passed, 993 s
   PASS  slack        54 of 54 items passed, 2645 s
   PASS  mutants      2 of 2 items passed, 4365 s
   PASS  routing      6 of 6 items passed, 5137 s
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 8 checks failed

The mutant check gives 26 of 30 over all modules (86.667%, at least 85) and
18 of 20 in control logic (90%, at least 70). The survivors are 13, 21, 25
and 27 over all modules and 96 and 104 in control logic, the mutations that
survived S10. The record check wrote its 21 figures into
``runs/signoff.csv``. They equal S12's and differ from the committed record
of S10 by the new design's synthesis, area, wire, power and slack, and are
committed as the record of release 1.5.

Mutants 22 and 24
=================

S12 failed on survivor 22 of the new draw (``cfg_cdc``, bit 0 of the
confirm count read inverted), which makes the core take an AHB request after
two clk cycles of confirmation instead of four. The Farsund-WQS Interface
(Reset during an AHB access) now states when the core takes an access: once
the synchronized request has been high for five clk cycles, so an access is
never taken when ``hresetn`` is low at the second rising hclk edge after its
address phase (commit 2ec8c97). The resets run checks that rule with 24
writes cut by a fabric reset, 16 of them with ``hresetn`` falling between
the first and second edges, aimed over the clk phase (0.030 to 0.942 ns
after the request edge, widest gap 0.096 ns), and fails if the write took
effect (commit 378b4d0). A copy of the RTL with the count loaded with 1
fails it at two, four and six lanes.

The function checks of sign-off (``signoff run --only
lock,design,bench,coverage,mutants -j 10``) on commit 378b4d0 then caught
22, but mutant 24 survived, which S12 and CI had caught in the resets run.
Mutant 24 makes the tail doorbell FIFO's output register come out of reset
valid, so the core acts once more on the last tail doorbell taken before a
core reset. The run had caught it only because the doorbell last taken
before one of its core resets was older than a context write, and the added
trials moved that reset. The release run S13, started on commit 378b4d0
beside those function checks, was stopped in its layout stages once they
had shown survivor 24, and left no result. A check at the end of the resets run now rings a
disabled queue, rewrites its contexts after quiesce, resets the core and
reads every field but enable back as written (commit 97dcea3). The copy of
the RTL whose doorbell FIFOs come out of reset valid fails it (SQ 64 tail
reads 9, software wrote 15), and the run prints the same 22,951 lines as
before up to the new step.

Figures
=======

.. list-table:: S14 against S11 (release 1.4)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S11 (release 1.4)
     - S14
   * - setup slack at SS, func and bist (ps)
     - +16.4
     - +6.9 (``scan_in[14]``)
   * - setup slack at TT and FF, func and bist (ps)
     - +155.3, +228.8
     - +138.2, +208.5 (``wqe_ready``)
   * - hold slack, worst and at SS (ps)
     - +4.4 (FF, every mode), +30.6
     - +10.5 (FF, every mode), +30.9
   * - power (mW), of it macros
     - 253.2, 215.6
     - 252.5, 215.6
   * - static IR drop, VDD and VSS
     - 2.36%, 2.51%
     - 2.36%, 2.50%
   * - synthesized cells, cell area (um2), wire (um)
     - 88,955, 16,669.7, 1,525,336
     - 88,782, 16,500.8, 1,554,070
   * - line and branch coverage
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - workload rate, doorbell to AR, grants to one function
     - 377, 11 cycles, 2 cycles
     - 376, 11 cycles, 2 cycles
   * - testbench time, sign-off's figure for the twelve runs
     - 49 s
     - 53 s, with the CI run beside it

The record of S12 gave +153.0 and +235.8 ps as its setup slack at TT and
FF. Its report holds +138.2 and +208.5 ps, as S14's does, so those two
figures of S12 were misread. S11's figures were not read again.

The deck ran on the same 152 of the die's 756 windows, and 74,804 markers
in 13 rules that stock blocks break too were not judged. LVS traced the
GDS's metal and vias to the cells' pins and found no short and none of
121,099 nets open. The twelve runs took 53 s by sign-off's figure, over the
40 s that it asks for, which it notes without failing. The machine was
shared with the CI run then, and the function checks alone on commit
378b4d0 gave 53 s and on 97dcea3 57 s, with other runs beside them.

The release bars (``signoff run signoff/wqs.toml --release -j 14 --out
build/signoff_release``, run S14R) ran on S14's build at the same commit
from 19:59:34 to 21:04:09 UTC (3,875 s)::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
