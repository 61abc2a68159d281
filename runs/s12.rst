===========================================================
S12: release run of the mended round end, SIGNOFF FAIL
===========================================================

S12 is one run of ``make signoff SIGNOFF_FLAGS="--record -j 10"
PNR_THREADS=4`` on a fresh clone of commit 888c4f7 with an empty build
folder and an empty HOME, from 08:34:38 to 10:07:57 UTC on 2026-12-28
(5,599 s, make's exit status 2). It rebuilt synthesis (88,813 cells) and the
layout through GDS with the same final DEF as R25 (sha256 prefix
84cbc9db949149b9a039), built the views (rebuilt 13 of 13), ran the whole
sign-off and then the project's own checks (8 of 8). The verdict::

   FAIL  mutants      1 of 2 items passed, 3261 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 22 (all): rtl/cfg_cdc.v:192: u_cfg_cdc.confirm_count[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)
   PASS  slack        54 of 54 items passed, 2187 s
   PASS  bench        16 of 16 items passed, 439 s
   SIGNOFF FAIL wqs (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults, record
   signoff-own: 0 of 8 checks failed

Every other check passed. The record check wrote its 21 figures into
``runs/signoff.csv`` in the clone; they were not committed, because the run
did not sign off, and the committed record stays that of S10.

Cause
=====

The mutants that sign-off draws depend on the design, and the changed
arbiter gave a new draw. Its survivors are 13, 21, 22, 25 and 27 over all
modules and 96 and 104 in control logic. Mutant 22 is new: it inverts bit 0
of the confirm count in ``cfg_cdc``, so the core side takes a request after
two cycles instead of four. The count exists to take a request only once it
has stayed up longer than the synchronizer delay after its fields were
captured. With the shorter window, a fabric reset that drops the request
within two to four clk cycles of its arrival either lets a context command
complete that the unmutated block drops, or lets the core read SQ context
row 0 with the reset fields, and every core access is answered about two clk
cycles sooner. The Farsund-WQS Interface (Reset during an AHB access) allows
both outcomes of a cut command, and no run times the crossing to the clk
cycle, so the testbench does not see the difference. A test that pins the
point at which the core takes a command, or a proof at the ports of
``cfg_cdc`` that the mutant is equivalent within what the Interface allows,
is still to be written; until then the release of the mended RTL is not
signed off.

Figures
=======

.. list-table:: S12 against S11 (release 1.4)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S11 (release 1.4)
     - S12
   * - setup slack, func and bist at SS, TT, FF (ps)
     - +16.4, +155.3, +228.8
     - +6.9 (``scan_in[14]``), +153.0, +235.8
   * - hold slack, worst and at SS (ps)
     - +4.4 (FF, every mode), +30.6
     - +10.5 (FF), +30.9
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
     - 25 of 30, 18 of 20
   * - workload rate, doorbell to AR, grants to one function
     - 377, 11 cycles, 2 cycles
     - 376, 11 cycles, 2 cycles
   * - testbench time, sign-off's figure for the twelve runs
     - 49 s
     - 38.7 s

The deck ran on the same 152 of the die's 756 windows, and 74,804 markers
in 13 rules that stock blocks break too were not judged. LVS traced the
GDS's metal and vias to the cells' pins and found no short and none of
121,099 nets open. The release bars (``--release``) were not run, since the
run did not sign off.
