=====================================
S6: the release run of release 1.0
=====================================

S6 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 6" PNR_THREADS=8``
on a fresh clone of commit ebf534b with an empty build folder and an empty
HOME, from 11:31:59 to 13:49:39 UTC on 2026-12-26 (8,260 s, make's exit
status 0). It rebuilt synthesis (85,791 cells) and the layout through GDS
with the same final DEF as R21 and S5 (digest prefix 7de48d03554d438fb5cc),
built the hand-off views, ran the whole sign-off from 11:50 UTC and then the
project's own checks. The verdict::

   PASS  mutants      2 of 2 items passed, 6503 s
   PASS  sdc          30 of 30 items passed, 7033 s
   SIGNOFF PASS wqs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-own: 0 of 7 checks failed

Every check passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt (13 of 13 views) and goals (die area
72,336.3 um2). The pending list held only the project's own three items
(outline, lying macros, six-lane rate). The figures were written to
``runs/signoff.csv`` and equal those that S5 recorded, so the file is
unchanged.

Commit ebf534b differs from S5's eba3cc2 in the testbench (its main process
compiled in pieces, and the two checks below) and in the pending list, which
no longer holds ``wqs:mutants:all``. The RTL, constraints and flow are the
same, and the mutant draw was the same as S5's (the mutated netlist is equal
byte for byte).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S5
     - S6
   * - Setup at SS, TT, FF (func and bist)
     - +29.7, +162.1, +235.7 ps
     - +29.7, +162.1, +235.7 ps
   * - Hold at SS, TT, FF (every mode)
     - +29.0, +19.2, +12.3 ps
     - +29.0, +19.2, +12.3 ps
   * - Static IR drop, worst rail
     - 2.51%
     - 2.51%
   * - Power on the workload at TT (macros)
     - 251.1 mW (215.5)
     - 251.1 mW (215.5)
   * - Coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - Mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Testbench runs together
     - 48.0 s
     - 49.4 s
   * - Sign-off time (whole run)
     - 12,505 s (13,742 s)
     - 7,033 s (8,260 s)

Survivors 5 and 110 of S5 were caught. Mutant 5 (``sb_y_round`` loaded while
``sb_x_valid`` is low) fails the ordering run on the check that no function
is charged more than its rounds allow::

   ERROR cycle 28553 port wqe: bandwidth shares: function 20 was charged 7680 units in 1771 rounds at a quantum of 4 and ended at a deficit of -508, more than the 7596 the rounds allow

Mutant 110 (the copy of the entry-2 insert condition that gates the shift of
entry 3 into entry 2) fails the voids run, whose void queue now fills to four
entries of three functions::

   ERROR cycle 60531 port wqe: function whose debt was repaid: queue 440 delivered 4 of 8 entries after 5000 cycles

The commit message of ebf534b expected 27 of 30 over all modules. Mutant 110
belongs to the control draw, so the figures are 26 of 30 (85% needed) and
18 of 20. The survivors are 13, 21, 25 and 27 over all modules and 95 and 104
in control logic. The proofs of the Mutant proofs notes in ``formal/`` hold
for 25 and 27 at full depth and for 13, 21, 95 and 104 in the
specification's modes, but sign-off's search counts all six as survivors.

The release bars (``signoff run signoff/wqs.toml --release -j 5 --out ...``,
run S6R) ran on a clone of the same commit with a copy of S6's build (the
sign-off folder left out), from 11:50:27 to 13:59:38 UTC (7,751 s, exit
status 0)::

   PASS  mutants      2 of 2 items passed, 7742 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 30 passed; not applicable: frozen, antenna, levels, faults

They passed the same checks as S6 and the record check, which compared 23
figures with ``runs/signoff.csv`` as S6 had recorded it.

The bench check noted ``the runs took 49 s in all; over 40 s makes gatesim
and mutants slow``. The sign-off took 7,033 s against S5's 12,505 s, because
the testbench's builds are shorter and the RTL match ended in 1,523 s rather
than 7,750 s.
