======================================
P1: first floorplan and its placement
======================================

The first floorplan followed the requirements as written. The die was
540.00 x 135.00 um (4:1) with its long edges north and south, and the core
535.68 x 130.68 um, 2.16 um inside the die. The SQ context banks and the
entry buffers stood. Ten macros lay: both exchange-ID banks on the south edge
facing their shared channel, the four CQ context banks as two facing pairs
above them, and the four moderation banks on the north edge. Closed edges had
a 1.0 um halo and pin edges 6.0 um, half of a 12.0 um channel.

================ ================== ===========
Region           x in the core (um) Length (um)
================ ================== ===========
West edge        0 to 13.50         13.50
Fetch control    13.50 to 166.50    153.00
Lanes            166.50 to 356.58   4 x 47.52
Completion       356.58 to 535.68   179.10
================ ================== ===========

The outline was derived from the first full synthesis (10:03, 85,616 cells,
12,321 um2 of standard cells and 1,546 um2 more after the scan swap), which
filled 62.7% of the 22,127 um2 that the macros and halos leave. The same
floorplan was then placed with the netlists of 10:03, 10:23 and 10:35.

=================== ============ =========== ======================= =============== =====
Netlist             Cells placed Utilization WNS / TNS before repair WNS / TNS after SLVT
=================== ============ =========== ======================= =============== =====
10:03, 85,616 cells 97,448       66.8%       -343.2 ps / -304.3 ns   +6.8 ps / 0     9.2%
10:23, 80,427 cells 91,274       61.3%       -145.5 ps / -6.2 ns     +36.5 ps / 0    4.9%
10:35, 82,880 cells 93,502       62.7%       -216.9 ps / -21.1 ns    +36.0 ps / 0    5.9%
=================== ============ =========== ======================= =============== =====

Setup is at the slow corner in func mode. The placement goal (no worse than
-48 ps) was met after the stage's own setup repair and not before it. Almost
every path that failed before repair was caused by the RTL (the CQ context
doorbell-slot logic, the lanes' read-error request fanned out to every lane,
the BIST expected-data broadcast, and messages crossing 300 to 390 um with no
register). These went back to the RTL and were cut there.

Four changes to the flow came out of these runs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Before
     - After
   * - Pin channels under a soft blockage instead of a 30% partial one
     - placement check failed on 6,637 taps under the blockages, and
       legalization moved cells up to 138 um (+30% wirelength)
     - clean, cells moved up to 21 um (+1%)
   * - ``scan_en`` held untouched during global placement
     - the placer's own repair buffered ``scan_en``, leaving one load for
       the scan-enable tree
     - own tree of four levels
   * - M8 pitch from 21.6 to 4.32 um, M6 over lying macros from 8.64 to
       2.16 um
     - the lying moderation and CQ context banks were reached only after the
       grid builder lengthened straps by itself
     - every supply pin reached in one pass, grid check clean
   * - CQ context banks lying
     - 138.7 um of height needed by the completion column with standing
       banks
     - 115.5 um, within the 130.68 um core

The floorplan check passed on the placed 10:35 netlist (96 items). On a copy
with lane 1's lower entry buffer turned away from its channel it exited with
status 1::

    FAIL ...g_lane[1].u_lane.u_buffer_low.u_macro pins face west into a free channel of 6.0 um
    FAIL lane 1 entry buffers face each other across 12.00 um
    FAIL a soft blockage covers every pin channel (1 without)

The RTL kept changing during the runs. The 10:35 netlist filled only 58.9%
of the floorplan and failed the 63 +- 2% check, so the outline has to be
derived again on every netlist until RTL freeze. Left unchecked by this run
were the pin access of the lying macros (R1 found none), the V6 and V8 cut
pitches, the power-grid DRC and the IR drop. The output ports had no slew
limit, and 411 of them were left unbuffered (worst 393 ps). The sign-off
command's early checks failed on the port delays of the test ports in every
mode and of every port in shift mode. Equivalence of the scan-stitched
netlist was not run.
