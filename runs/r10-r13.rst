=========================================
R10 to R13: routed on the derived outline
=========================================

R10 and R11 are the routed runs on the derived outline with the lanes packed
one lane a column (R7), and R12 and R13 are ECO and final runs on R11's
routed database. Each lane's entry buffers stand over a 14.04 um
delivery band on the south edge and its staging macro stands on the north
edge, so an east-west band free of macros runs through every lane column.
Both function-state macros face east. R10 used the 12:49 netlist (85,397
cells), and the floorplan stage derived a core of 413.10 x 168.75 um, with
logic bands of 3.78 um in fetch control, none in the lanes and 3.04 um in
completion. The four lane columns pack into 189.76 um.

R10: markers at the register-file pins
--------------------------------------

Global routing passed. Detailed routing ended after eight rounds with 850
markers, at 74.0% utilization.

================================== ===== ===================================
Markers                            Count Where
================================== ===== ===================================
M4 corner, end-of-line and spacing 780   east (pin) edges of both
                                         fakeregfile_128x64, x = 63.2 and
                                         83.6 um
M6 shorts                          38    over the north macros at x = 77.3
                                         and 224.7 um
others                             32    not broken down
================================== ===== ===================================

The ECO stage then stopped on RCX-0577 (73 layout faults) during extraction,
so R10 has no final database.

The supply pins of fakeregfile_128x64 start 48 nm from its pin edge, and
facing east alone did not keep the router clear of them. The soft blockage
over a pin channel keeps out global placement only, and legalization and the
later repairs put cells into the half channel, which left the router too
little room to reach every pin from outside on M4. R11 added a hard placement blockage over
the pin half channel of every fakeregfile_128x64, from 1.5 um beyond the pin
edge to the end of the half channel. A first try with the blockage starting
at the macro edge failed the placement check, because 252 row-end tap cells
lay under it.

R11: routed clean
-----------------

R11 used the netlist of the make run of 12:57 on the same outline scheme and
routed with no DRC marker and no global-route overflow (967 gcell edges over
the adjusted capacity, all with free tracks). The M6 shorts of R10 were
gone as well. No change was aimed at them, and R11 differs from R10 in its
netlist and placement as well as in the blockage, so their cause is not
known.

================================ ==================== ====================
Stage                            R10                  R11
================================ ==================== ====================
Place, setup WNS after repair    +55.0 ps             +33.9 ps
Place, utilization               67.2%                66.7%
Clock tree, setup WNS / TNS      -2.5 / -2.5 ps       -43.5 / -292.4 ps
Clock tree, hold WNS             +9.7 ps              +8.4 ps
Clock tree, hold buffers         4,816 + 3,481        4,001 + 2,536
Route, setup WNS / TNS           +33.9 / 0 ps         +55.0 / 0 ps
Route, DRC markers               850                  0
Route, cell area                 16,057 um2           15,961 um2
ECO                              stopped (RCX-0577)   738 hold buffers,
                                                      1,641 nets rerouted
Final, cell area                 none                 16,017 um2 (72.9%)
================================ ==================== ====================

Route setup figures are global-route estimates. The clock trees held hclk
back with delay buffers at its root (6 in R11, leaving 9.1 ps between the
middles of the two trees).

Final timing of R11 on extracted parasitics, in ps:

===== ================ ================ ================
Mode  Setup WNS / TNS  Hold WNS, fast   Hold WNS, slow
===== ================ ================ ================
func  +50.3 / 0        +10.0            +24.2
shift +4,492           +10.0            +24.2
bist  -120.6 / -400.9  +10.0            +24.2
===== ================ ================ ================

BIST-mode setup
---------------

The worst BIST-mode path runs from ``u_bist_completion.bist_addr[3]`` to the
address inputs (``addr_in``) of the moderation macros. The ECO mended hold in
the BIST view and then functional hold, and its BIST-view hold buffers
lengthened this path after the ECO's last setup check. The ECO stage was
changed to repair setup once more after hold.

R12 ran that ECO on R11's routed database, and BIST-mode setup stayed at
-120.6 ps (TNS -400.9 ps). The path itself showed the cause. A NOR2x1
(``_115291_``) on it drives 32.5 fF at a slew of 511 ps in the BIST view, and
the electrical limits had been repaired with ``bist_en`` held at 0, where
that net is constant. R13 repaired the limits with ``bist_en`` free as well
and met every mode at both corners in the flow's own timing.

================= ============== ============== ==============
Final             R11            R12            R13
================= ============== ============== ==============
func setup WNS    +50.3 ps       not recorded   +14.7 ps
bist setup WNS    -120.6 ps      -120.6 ps      +14.7 ps
bist setup TNS    -400.9 ps      -400.9 ps      0
Hold WNS, fast    +10.0 ps       +10.0 ps       +10.0 ps
DRC markers       0              0              0
Cell area         16,017 um2     16,017 um2     16,018 um2
================= ============== ============== ==============

R13 still has four slew violations, up to 416 ps against 320 ps, which the
repair on the routed design did not buffer. The sign-off command was not run
on any of these runs, and the core width that R11 derived for its own
netlist is not recorded.
