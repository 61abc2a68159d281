==========================================
S9: sign-off of main after release 1.2
==========================================

S9 is one run of ``make signoff SIGNOFF_FLAGS="-j 10" PNR_THREADS=8`` on a
fresh clone of commit 57c2ea0 with an empty build folder and an empty HOME,
from 05:47:16 to 07:39:12 UTC on 2026-12-27 (6,716 s, make's exit status
0). Main then held the RTL, testbench, constraints, layout scripts and views
of release 1.2 and the trial of lying macros (P3), which the flow does not
run. S9 rebuilt synthesis and the layout through GDS with the same final
DEF as R23 and S8 (sha256 prefix b105d30bc1207c6a079a), built the views,
ran the whole sign-off and then the project's own checks. The verdict::

   PASS  rebuilt      13 of 13 items passed, 17 s
   PASS  slack        54 of 54 items passed, 2153 s
   PASS  routing      6 of 6 items passed, 5228 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff-own: 0 of 7 checks failed

Without ``--record`` the record check compared the run's figures with
those of S8 in ``runs/signoff.csv`` and found all 23 within 2%. The lock
check had nothing to compare in the clone. The commits after 57c2ea0 change
only the trial's route hook and report and the documents, none of which the
flow or the sign-off reads.

.. list-table:: S9 against S8
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S8
     - S9
   * - setup slack, func and bist at SS, TT, FF (ps)
     - +2.0, +144.4, +224.5
     - +2.0, +144.4, +224.5
   * - hold slack, worst (shift at SS), func at FF (ps)
     - +3.8, +9.6
     - +3.8, +9.6
   * - power (mW), of it macros
     - 253.6, 215.6
     - 253.6, 215.6
   * - static IR drop, worst rail
     - 2.51%
     - 2.51%
   * - placed cells, cell area (um2), wire (um)
     - 116,968, 16,456.5, 1,493,689
     - 116,968, 16,456.5, 1,493,689
   * - line and branch coverage
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - testbench time in the sign-off's simulator
     - 44.8 s
     - 45.7 s

The routing check took 5,228 s against S8's 4,106 s, and the cause was not
examined. The trial of lying macros and a few small router runs shared the
machine with S9 for some minutes during its layout stages. No other figure
moved apart from the testbench's time.
