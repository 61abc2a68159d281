=================================================
R3 to R8: trial outline with every macro standing
=================================================

While the derived outline was being built, the later stages were brought up
on a trial floorplan with every macro standing. The die was 540 x 172.8 um
and the floorplan scripts were those of P1 with every macro turned to stand,
one lane a column with about 70 um free above the entry buffers. Its core is
168.48 um high and about 35% used, so it is not the specification's outline,
and none of its figures stand for the block. R2 ran on the 11:12 netlist
(82,654 cells) and R3 to R8 on the 11:40 netlist (82,643 cells). From R3 on
every run routed with no DRC violation.

Function-state orientation
--------------------------

In R2 the two function-state macros faced each other (``u_state_a`` FN,
``u_state_b`` N). Detailed routing left 330 markers after four rounds, 313 of
them M4 end-of-line keep-out and spacing at the west (pin) edge of
``u_state_b`` at x = 98.19 um, between its signal pins and its own M4 supply
pins. The supply pins of fakeregfile_128x64 start 48 nm from the pin edge
(96 nm on the other register files), and facing west the router cannot
close them. R3 turned both macros to face east (FN) and routed clean, with
78 s of detailed routing.

Shift-mode hold across clk and hclk
-----------------------------------

R3 met every functional check on extracted parasitics, but shift-mode hold
failed at -85.9 ps fast (TNS -6,286 ps) and -131.3 ps slow. The failing paths
were hclk to clk crossings (``ahb_regs`` to ``cfg_cdc``). In shift mode both
clocks run in phase, while the functional view makes these crossings false
for hold, so no repair saw them, and the hclk tree (184 to 189 ps) arrived
about 150 ps ahead of clk (356 to 376 ps).

R4 checked hold between clk and hclk. The tree builder held hclk back by only
35 ps (219 to 231 ps), and the hold repair added 8,142 + 2,942 buffers. R5
placed one clock buffer beside the clock pins of every macro, which brought
the latest macro clock pin from 472 to 417 ps, and added delay buffers at the
hclk root until the middles of both trees met (7 buffers, 1.1 ps apart). The
hold buffers after the clock tree fell to 4,858, and shift-mode hold closed
at +5.0 ps fast and +4.0 ps slow. R8, with the flow scripts of 12:26, mended
the last shift-mode hold ends in the ECO (504 buffers).

BIST-mode setup
---------------

R3 missed BIST-mode setup by 77.8 ps on the free-list chain of ``u_issue``,
20 AO gates into ``id_candidate``. R5 missed it by 86.4 ps. The flow repaired
a view with ``bist_en`` left free, which timed that chain at +106.8 ps where
``bist_en`` = 1 gives -86.4 ps. From R6 on every repair runs once for each
value of the collar select (from R8 on the BIST view first), and R6 met
BIST-mode setup at +17.5 ps. The chain itself was later replaced in the RTL
by a tree of two-way picks (31 gates down to 15).

Electrical limits
-----------------

The sign-off command was started on R3 for slack and electrical checks only,
in one job. Each mode and corner took about 7 minutes, and the run was
stopped after 13. It had reported func setup at +69 ps at the slow corner and
hold at +11 ps, and max slew failing on the scan-enable tree
(``scan_enable_2_10_buffer/A`` at 428 ps against 320 ps, and 328 ps on the SE
pins of the cloned clock gates). The repair of limits had run with
``scan_en`` held at 0, where the timer sees no edge on that tree. From R6 on
the limits are repaired with ``scan_en`` free, and no electrical violation
was left after the clock tree.

Results
-------

Final timing on extracted parasitics, in ps. R4 stopped after routing
(setup -13.3 ps on the global routes) and is not in the table.

==================== ======== ====== ====== ======
Final                R3       R5     R6     R8
==================== ======== ====== ====== ======
func setup WNS       +53.1    +13.6  +0.7   +6.2
bist setup WNS       -77.8    -86.4  +17.5  +6.2
func hold, fast      +8.3     +9.9   +9.2   +9.9
shift hold, fast     -85.9    +5.0   +8.7   +8.8
shift hold, slow     -131.3   +4.0   +11.6  +17.5
DRC markers          0        0      0      0
Cell area (um2)      15,068   14,782 14,858 14,874
==================== ======== ====== ====== ======

In R8 the new worst setup path runs from ``scan_in`` to the hclk heads of the
scan chains, under the 952 ps crossing bound.

R6 and R8 met every mode at both corners, but only in the flow's own timing.
The sign-off command was not run on them, and on R3 it was stopped before it
finished.
