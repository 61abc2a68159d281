=====================================================
R22: the layout of release 1.1 on the frozen outline
=====================================================

R22 lays out the RTL of design K (runs F23), six grants in flight in the
arbiter and eight slot allocations in flight in ``cpl_route``, at
``LANES`` = 4 on the outline, floorplan and macro placement of release 1.0.
Both attempts ran the whole flow at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Attempt
     - Change
     - Result
     - Figures
   * - R22a
     - the 1.1 RTL on the flow of 1.0
     - clock-tree check fails
     - func setup +13.3 ps, two pins at 71.4 and 72.4 ps
   * - R22
     - a long macro feed gets a buffer halfway, as other long branches do
     - all flow and own checks pass
     - func setup +36.0 ps, slew 63.8 ps

The 1.1 RTL adds 363.6 um2 of cells with the scan swap, 87,365 cells after
synthesis against 85,822. The floorplan's utilization rises from 62.9% to
64.5%, inside the specification's 63% and the check's 2% either side, and
66.6% to 68.5% after placement, under the 70% ceiling. The core width that
63% would give is 416.88 um, against the 413.64 um that the outline froze
with the RTL of 1.0, and that item of the floorplan check stands in the
pending list (floorplan_core_width).

In R22a the tree's taps moved with the placement, and the feeds of macro
clock buffers 14, 15 and 16 (the completion context banks at the east end)
came out 125 to 150 um from the tap that fed them. A feed net has one load,
so the long-branch rule of the tree script left it alone, and the ECO's
upsizing of the two feed buffers to BUFx16f did not bring the far pin under
the limit, since the wire sets the slew on a net that long::

   FAIL func slow clk: buffer pin macro_clock_16_buffer/A slew 71.4 ps over the limit of 70.0 ps
   FAIL func slow clk: buffer pin macro_clock_14_buffer/A slew 72.4 ps over the limit of 70.0 ps

The tree script now splits a macro feed longer than 100 um as it splits
other long branches, with a BUFx12 halfway. Four feeds got one in R22 and
the worst clock-tree pin is 63.8 ps at SS. Sign-off's timing check on R22a
(``--only timing``) passed every mode and corner, with setup +15.0 ps at SS
and hold +9.8 ps at FF, and equivalence of R22a's final netlist passed.

.. list-table:: R22, flow figures of the final layout, against R21 of release 1.0
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R21
     - R22
   * - Cells after synthesis
     - 85,822
     - 87,365
   * - Cells placed, with the tree and repair buffers
     - 110,823
     - 111,718
   * - SLVT share
     - 6.1%
     - 3.7%
   * - Cell area
     - 15,853.7 um2
     - 16,089.5 um2
   * - Setup WNS at SS, func and bist
     - +35.4 ps
     - +36.0 ps
   * - Hold WNS at FF, every mode
     - +12.4 ps
     - +12.4 ps
   * - Router DRC
     - 0
     - 0
   * - Clock-tree pin slew at SS
     - 64.0 ps
     - 63.8 ps

The own checks pass 7 of 7 on R22 (``make signoff-own``): scan shift through
all 16 chains, SLVT share, clock-tree slew in every mode at SS and FF,
routing layers, collar distances, the floorplan and scan check on the final
layout and the four-state check.

The arbiter's frame
===================

``make frame-paths`` reports the worst setup path into the registers of each
stage of the frame on the final layout, func mode at SS, with the flow's own
parasitics. The stages are unchanged by 1.1 apart from the count of grants
in flight, which enters only the pick's enable.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Stage
     - Slack
     - Worst path
   * - Pick
     - +57.7 ps
     - ``dw_valid`` (a rounds-to-wait on its way to its flop) through the
       eligible vector and the pick over 128 functions to the read address
       of function state A
   * - Update
     - +51.3 ps
     - ``u_select`` through the decoded winner, its eight ready bits and the
       queue pick to the queue pointer written back
   * - Check
     - +38.8 ps
     - ``dv_round`` through the rounds left after a void (a 26-bit sum) to
       the rounds-to-wait register ``dw_wait``, the worst path between
       registers of the block (the worst of all, +36.0 ps, is the input
       ``irq_ready`` against its 400 ps budget)

Hand-off views
==============

``make views`` on R22 built the thirteen small views, and
``make views-commit`` copied them into ``views/``. The LEF abstract and the
pin orders are unchanged from release 1.0, and the timing models, the
stand-alone constraints and the scan chain listing follow the new layout.
``make views-compare`` compared the functional models with the layout::

   corner  arc class                 ports  timed  min diff  max diff  mean diff  listed  one side  worst port
   ss      input setup requirement     526    524    -307.5       1.4       -3.3      90         0  scan_in[9] (-307.5)
   ss      input hold requirement      526    519      -5.5      -0.1       -0.7      21         0  wm_bid[2] (-5.5)
   ss      output delay, latest        812    775      -0.5       0.5       -0.0       0         0  wm_awaddr[12] (-0.5)
   ff      input setup requirement     526    524    -169.9       2.7       -1.8      33         0  scan_in[15] (-169.9)
   ff      input hold requirement      526    519      -4.7      -0.1       -0.4      21         0  wm_bid[2] (-4.7)

The five scan inputs whose chains begin on hclk cells are about 307 ps too
optimistic in setup at SS, as seven were on R21, and ``wm_bid[2]`` is 5.5 ps
too optimistic in hold. These stay open with the other findings of V2.
