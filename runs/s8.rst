================================================
S8 and S8R: the release run and bars of 1.2
================================================

S8 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10" PNR_THREADS=8``
on a fresh clone of commit e0b13ae with an empty build folder and an empty
HOME, from 00:29:38 to 01:58:36 UTC on 2026-12-27 (5,338 s, make's exit
status 0). It rebuilt synthesis and the layout through GDS with the same
final DEF as R23 (sha256 prefix b105d30bc1207c6a079a, MD5
4270682f71ed5e9fba3756acb7c6aa0e), built the hand-off views, ran the whole
sign-off and then the project's own checks. The verdict::

   PASS  rebuilt      13 of 13 items passed, 11 s
   PASS  slack        54 of 54 items passed, 1680 s
   PASS  routing      6 of 6 items passed, 4106 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   pass collars
   signoff-own: 0 of 7 checks failed

Every check passed: design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt (13 of 13 views) and goals. The lock check had nothing
to compare in the clone; the release bars S8R compared the locked files.
The figures were written to ``runs/signoff.csv`` and committed unchanged as
commit d119bb3.

An earlier attempt, S8a, started at 23:45 UTC on commit 0700af4, whose
committed views were still those of R22. Its rebuilt check failed (4 of 13
views equal), because the layout and the view generators had changed, so
it was stopped after 31 minutes, the views of R23 were committed
(e0b13ae), and S8 started from a fresh clone. S8a's built views were equal
to those committed for S8.

.. list-table:: S8 against S7, the release run of release 1.1
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S7
     - S8
   * - Setup at SS, TT, FF (func and bist)
     - +36.2, +171.4, +237.6 ps
     - +2.0, +144.4, +224.5 ps
   * - Hold at FF (every mode), at SS (func and bist, shift)
     - +11.9, +32.9 ps
     - +9.6, +30.1 and +3.8 ps
   * - Clock skew, port skew, clock slew (sign-off's figures)
     - 46.1 ps, 14.1 ps, 42.2 ps
     - 40.1 ps, 22.1 ps, 44.7 ps
   * - Static IR drop, VDD and VSS
     - 2.36% and 2.51%
     - 2.36% and 2.51%
   * - Power at the workload, TT
     - 252.3 mW (215.6 mW macros)
     - 253.6 mW (215.6 mW macros)
   * - Cells: sign-off's synthesis count, placed
     - 87,957 and 111,718
     - 87,957 and 116,968
   * - Cell area
     - 16,089.5 um2
     - 16,456.5 um2
   * - Wire length
     - 1,337,341 um
     - 1,493,689 um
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
     - 377 and 442
     - 377 and 442
   * - Bench runs together
     - 49.1 s
     - 44.8 s

The RTL and the testbench are those of S7, so the function figures are the
same, and the six survivors are the same mutations (13, 21, 25, 27, 96 and
105). The layout figures moved with the collar fences (run R23). The worst
setup path is still a scan input into the first flop of a chain that starts
on hclk cells, ``scan_in[15]`` into ``u_ahb_regs.ahb_hrdata[5]`` (+2.0 ps
against +36.2), and the worst hold is the same kind of path in shift mode at
SS, ``scan_in[12]`` into ``u_ahb_regs.request_index[9]`` (+3.8 ps). They lost
34 and 29 ps to the longer clock trees (R23). Hold at FF fell by 2.3 ps, to
+9.6 ps on the shift path from ``u_dlv.order[217][0]`` into issue's
``r1_data[133]``. The wire length rose by 11.7%, cells by 4.7% and the cell
area by 2.3%, most of it buffering of the paths that now reach the muxes in
the pin channels.

The project's own checks passed 7 of 7 on S8's layout, the collar check
among them, with the farthest collar cell of each group at 122.0 (fetch),
119.3 (lanes 0 and 1), 133.3 (lanes 2 and 3) and 137.4 um (completion).

Release bars
============

S8R is ``signoff run signoff/wqs.toml --release -j 14`` on a fresh clone of
commit d119bb3, which adds S8's recorded figures to e0b13ae, with S8's build
folder and an empty HOME, from 01:59:56 to 03:26:19 UTC (5,183 s, exit 0).
The locked files were beside the clone, so the lock check compared them::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      13 of 13 items passed, 16 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wqs: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of S8 passed again on the same layout, with the lock check and
the record check (23 of 23 figures within 2% of ``runs/signoff.csv``).
