================================================
S7 and S7R: the release run and bars of 1.1
================================================

S7 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10" PNR_THREADS=8``
on a fresh clone of commit abbb182 with an empty build folder and an empty
HOME, from 19:07:08 to 20:37:22 UTC on 2026-12-26 (5,414 s, make's exit
status 0). It rebuilt synthesis and the layout through GDS with the same
final DEF as R22 (digest prefix c0221775512c1a8e38c2), built the hand-off
views, ran the whole sign-off from about 19:23 UTC (4,333 s) and then the
project's own checks. The verdict::

   PASS  mutants      2 of 2 items passed, 3446 s
   PASS  routing      6 of 6 items passed, 4333 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 7 checks failed

Every check passed: design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt (13 of 13 views) and goals (die area 72,336.3 um2). The
lock check had nothing to compare, because the clone had no locked files
beside it; the release bars S7R compared them (3 of 3). The pending list
held only the project's own items (outline, lying macros, core width,
six-lane rate). The figures were written to ``runs/signoff.csv`` and
committed unchanged as commit 0b0c552.

.. list-table:: S7 against S6, the release run of release 1.0
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S6
     - S7
   * - Setup at SS, TT, FF (func and bist)
     - +29.7, +162.1, +235.7 ps
     - +36.2, +171.4, +237.6 ps
   * - Hold at FF and SS (every mode)
     - +12.3 and +29.0 ps
     - +11.9 and +32.9 ps
   * - Clock skew, port skew, clock slew (sign-off's figures)
     - 42.6 ps, 25.7 ps, 45.4 ps
     - 46.1 ps, 14.1 ps, 42.2 ps
   * - Static IR drop, VDD and VSS
     - 2.36% and 2.51%
     - 2.36% and 2.51%
   * - Power at the workload, TT
     - 251.1 mW (215.5 mW macros)
     - 252.3 mW (215.6 mW macros)
   * - Cells: sign-off's synthesis count, placed
     - 85,791 and 110,823
     - 87,957 and 111,718
   * - Registers
     - 20,904
     - 21,522
   * - Cell area
     - 15,853.7 um2
     - 16,089.5 um2
   * - Wire length
     - 1,351,358 um
     - 1,337,341 um
   * - DRC (deck, 152 windows), router markers
     - pass, 0
     - pass, 0
   * - Coverage of lines and branches
     - 99.4% and 98.8%
     - 99.4% and 98.8%
   * - Mutants caught, all modules and control logic
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
   * - Workload and hot queue, entries per 1,000 cycles
     - 348 and 386
     - 377 and 442
   * - Bench runs together
     - 47.8 s
     - 49.1 s

No setup or hold figure got worse by more than 10 ps. Setup at SS rose by
6.5 ps. The worst setup path is again a scan input into the first flop of a
chain that starts on hclk cells, now ``scan_in[14]`` into
``u_ahb_regs.phase_word[12]`` (+36.2 ps), where S6 had ``scan_in[15]`` into
``u_ahb_regs.ctx_data[108]`` (+29.7 ps). The worst path of the clk group is
the input ``irq_ready`` into ``u_intr_mod.irq_used[3]`` (+38.8 ps). Hold at
FF fell by 0.4 ps, to +11.9 ps on the shift path between two registers of
issue's R data input (``r1_data[133]`` to ``r1_data[153]``).

The survivors are the same six mutations as in S6. The two of control logic
are numbered 96 and 105 in this draw (95 and 104 in S5 and S6), both in
``rtl/sq_ctx_bank.v`` line 279, which did not change. The proof of survivor
27 reads the arbiter's RTL, which did change, and was run again on it (see
the README's Closed and open).

Release bars
============

S7R is ``signoff run signoff/wqs.toml --release -j 14`` on a fresh clone of
commit 0b0c552, which adds S7's recorded figures to abbb182, with S7's build
folder and an empty HOME, from 20:39:00 to 22:01:15 UTC (4,935 s, exit 0).
The locked files were beside the clone, so the lock check compared them::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  routing      6 of 6 items passed, 4924 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of S7 passed again on the same layout, with the lock check and
the record check (23 of 23 figures within 2% of ``runs/signoff.csv``).

