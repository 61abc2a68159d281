==================================================
R7: global route short of tracks across the lanes
==================================================

R7 was the first run of the clock tree and routing on the derived outline.
It used the 12:11 netlist (83,082 cells) with the floorplan derived for it
(core 407.7 x 168.75 um), which packed the lanes as P2 does, two lanes'
entry buffers stacked over the full core height in each lane column.

Placement closed setup at +45.5 ps (-114.5 ps before repair) at 68.2%
utilization. After the clock tree setup was -86.3 ps (TNS -2,432 ps) and
hold +10.0 ps fast (+22.7 ps slow), with 9 delay buffers on hclk and
4,855 + 2,915 hold buffers (BIST view, then functional). The cells took
15,022 um2, at 71.3% utilization.

Global routing stopped with GRT-0116. 4% of the die was over capacity, up to
139% near (163.0, 0.0) um. 4,332 nets needed to cross the strip from
x = 152.2 to 226.3 um, which offered 3,980 tracks. The macros in that strip
were the entry buffers of lanes 0 and 1, the staging macro of lane 0 and five
more.

A lane column of two stacked lanes is a full-height macro column. Over it M2
and M4 are blocked by the macros' obstructions and M5 and M7 run north to
south, so the east-west traffic between fetch control and completion has
only M6. The trial outline of R3 to R8, with one lane a column and about
70 um free above the entry buffers, had routed with no violation.

The lanes were therefore packed one lane a column. Each lane's entry buffers
face across the lane's own channel over a 14.04 um delivery band on the south
edge, and its staging macro stands at the north edge on the east side of the
column. An east-west band free of macros then runs through every column, and
the ``wqe_`` pins have the whole south edge of the lanes. The same rebuild
turned the second function-state macro, which still faced west in R7's
floorplan, to face east.

============================ ============================= ============================
Global route                 R7                            R10 and R11
============================ ============================= ============================
Lane packing                 two lanes a column            one lane a column
Core                         407.7 x 168.75 um             413.10 x 168.75 um (R10)
Result                       GRT-0116, 4% of the die over  passed in both, overflow 0 in
                             capacity                      R11 (967 edges over the
                                                           adjusted capacity, all with
                                                           free tracks)
============================ ============================= ============================

A global route of the R7 database with a layer adjustment of 0.10 instead of
0.25 was started to see how far it was from routing. Its result was not
recorded, and the packing of two lanes a column was not routed again.
