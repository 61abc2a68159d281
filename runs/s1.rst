==================================
S1: first synthesis and LANES
==================================

The whole design was synthesized at LANES = 2, 4 and 6 from one RTL snapshot
(source digest 904883d5e828), with the team's synthesis script at the slow
corner (SS, RVT, LVT and SLVT, macros as black boxes) and the func-mode
constraints. The requirements ask for the lane count that comes nearest
82,000 cells.

===== ====== =========================== ====== ====== ============ ====
LANES Cells  Cells without buffers, ties Flops  Macros Std-cell um2 SLVT
===== ====== =========================== ====== ====== ============ ====
2     67,924 67,583                      15,258 25     9,365        2.6%
4     83,135 82,802                      19,572 31     11,614       3.7%
6     97,970 97,604                      23,844 37     13,853       1.8%
===== ====== =========================== ====== ====== ============ ====

LANES = 4 was chosen. It is 1.4% above the planned size and gives the
31 macros of the plan. Each lane adds about 7,400 cells and three macros.

Timing at this stage was read from the synthesis tool's own path report with
ideal clocks and no buffering. The worst path at LANES = 4 (-337 ps) ran from
the arbiter's sweep flag to the write enable of function-state memory A, four
cells deep, with one small inverter driving 87 fF of macro pins. That is a
fanout problem which placement buffers away, and placement showed it did.
The lists of deeper logic paths went back to the RTL, which was cut before the
floorplan.

Not checked in this run: equivalence against the RTL itself. The netlist was
proved equal to the synthesis tool's word-level reading of the RTL in about a
minute, and a netlist with one AND gate changed to OR failed that proof. The
proof against the tool's reference model of the RTL did not close in three
attempts (two inconclusive after 10 and 23 minutes, one out of its 40-minute
budget), so that link is still open.
