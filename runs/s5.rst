=====================================
S5: the release run of release 1.0
=====================================

S5 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 6" PNR_THREADS=8``
on a fresh clone of commit eba3cc2 with an empty build folder and an empty
HOME, started at 06:51 UTC. It rebuilt synthesis (85,791 cells) and the
layout through GDS with the same final DEF as R21 (digest prefix
7de48d03554d438fb5cc), built the hand-off views, ran the whole sign-off
(12,505 s, about 3 h 28 min, of which the testbench builds took most) and
then the project's own checks. The sign-off verdict is SIGNOFF FAIL, on the
mutant check alone::

   FAIL  mutants      1 of 2 items passed, 12363 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 5 (all): rtl/arbiter.v:876: u_fetch.u_arbiter.sb_x_valid inverted as the condition of 'if (sb_x_valid) begin'
         note: survivor 110 (control): rtl/arbiter.v:512: ... inverted as the condition of 'void_entry[i] <= {1'b1, iv_function};'
   SIGNOFF FAIL wqs (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt (13 of 13 views) and goals (die area
72,336.3 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S4 (R20)
     - S5 (R21)
   * - Setup at SS, TT, FF (func and bist)
     - +33.4, +159.0, +227.9 ps
     - +29.7, +162.1, +235.7 ps
   * - Hold at SS, TT, FF (func and bist)
     - +24.7, +16.8, +9.8 ps
     - +29.0, +19.2, +12.3 ps
   * - Hold in shift mode at SS and FF
     - +10.2, +9.8 ps
     - +29.0, +12.3 ps
   * - Static IR drop, VDD and VSS
     - 2.36%, 2.50%
     - 2.36%, 2.51%
   * - Power on the workload at TT (macros)
     - 252.4 mW (215.7)
     - 251.1 mW (215.5)
   * - Coverage, lines and branches
     - 98.9%, 98.1%
     - 99.4%, 98.8%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20
   * - Workload, entries per 1,000 cycles
     - 347
     - 348
   * - Testbench runs together
     - 29.3 s
     - 48.0 s

Survivor 110 survives although the voids run was written for it (F22). On
the final RTL an inversion of the entry-2 insert condition made by hand
fails the voids run (41 errors), while the sign-off's mutant bench with
``+signoff_mutant=110`` passes it (BENCH PASS at cycle 55,935). The drawn
mutant therefore inverts another copy of the unrolled condition than
entry 2, and the voids run was aimed at the wrong entry. Survivor 5 is new in this draw and has no test yet. Survivors 13,
21, 95 and 104 are proved equivalent in the specification's modes only
(F22), and 25 and 27 are not killed by the BIST fault phase. The miss stands
in the pending list as ``wqs:mutants:all``.

The testbench runs took 48.0 s together, over the 40 s that the sign-off
asks for. This run used the testbench of eba3cc2, whose main process
compiled as one function, so each of its builds took about 35 minutes. The
figures went to ``runs/signoff.csv`` with ``--record``. The project's own
checks then passed 7 of 7 (``signoff-own: 0 of 7 checks failed``), and the
run ended at 10:40 UTC after 13,742 s (3 h 49 min) with make's exit status
2, from the sign-off verdict.

The release bars (``signoff run --release -j 4``, run S5R) ran beside S5 on a
copy of the R21 build. They had passed lock, rebuilt, size, structure,
design, grid, crossings, equiv, placement, lvs, rtl, coverage, parasitics,
electrical, slack and corners when the session had to end, and were stopped
before a verdict.
