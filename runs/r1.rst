======================================================
R1: first route, stopped at pin access of lying macros
======================================================

R1 took the 10:55 netlist (82,654 cells) through clock tree synthesis and
routing on the floorplan of P1 (540 x 135 um, ten lying macros).

After clock tree synthesis setup was -51.1 ps (TNS -218.4 ps) and hold
+6.6 ps at the fast corner (+22.0 ps slow), with 15,513 um2 of cells at 70.1%
utilization. The hold repair used a 20 ps margin and left ``scan_en`` free in
the setup view as well, so it added 16,944 hold buffers, 6,682 of them on
scan-in ends. The worst setup path ran from ``cpl_valid`` to the enable of an
input clock gate, whose gated clock arrived 228 ps before the mean.

Global routing was clean. Its 2,005 gcell edges above the capacity adjusted
by 0.25 all had free tracks, so the overflow was 0. The setup estimate on the
global routes went from -838.9 ps (TNS -137,688 ps) before repair to -42.2 ps
after, with hold at -51.5 ps on scan-in ends.

Detailed routing stopped at pin access with DRT-0073 on 1,552 pins, which are
every signal pin of the ten lying macros.

=========== ================ =====
Macro       Master           Count
=========== ================ =====
exchange ID fakeram7_2048x39 2
CQ context  fakeram_256x128  4
moderation  fakeram7_256x32  4
=========== ================ =====

The lying macros had DEF orientations E, FE, FW and W, and the standing
macros had access. A separate pin-access run on the same DEF failed in the
same way after 17 s, so the fault is in the layout and not in the router.

The kit's fakeram macros have their signal pins as 24 x 24 nm squares on M4
along one edge, under an M4 obstruction over the whole macro. Turned by 90
degrees, the pins sit on a horizontal edge. M4 is horizontal, and the only
M4-M5 via (VIA45) has a 46 x 24 nm M4 landing in x that overlaps the
obstruction beside the pin. A wrong-way M4 stub breaks M4.W.5 (horizontal
width at least 44 nm) and M4.AUX.3 (no bends). No legal access exists, so no
fakeram can lie in this kit. Standing, fakeram7_2048x39 is 166.6 um tall.

After this run every macro stands. The core height follows from the standing
2048x39 macro and its halos, and the width from the 63% rule, so the 4:1
outline and the lying 2048x39 macros of the requirements are not met (P2).
The hold settings changed for the next run as well. R2, on a trial outline
with every macro standing, left ``scan_en`` free for hold only, used a 10 ps
margin and cloned the clock gates.

===================== ================= ============
After clock tree      R1                R2
===================== ================= ============
Hold margin           20 ps             10 ps
Hold buffers          16,944            8,148
Clock gate copies     none              243
Setup WNS / TNS       -51.1 / -218.4 ps +21.0 / 0 ps
Hold WNS, fast corner +6.6 ps           +5.7 ps
Cell area             15,513 um2        14,857 um2
===================== ================= ============

Nothing after global routing ran on this floorplan, so R1 has no DRC count,
no extracted timing and no final database.
