==========================================
R25: the mended round end laid out (1.5)
==========================================

R25 lays out the RTL of release 1.5, whose arbiter ends a deficit round
while a nonzero rounds-to-wait count is still on its way to its flops
(design review D5). The floorplan, placement, clock-tree, routing and ECO
scripts are those of release 1.4 (R24k), run in one pass at four threads
from one synthesized netlist of 88,813 cells (88,782 standard cells,
21,545 registers). The layout is a new run and not an ECO of R24k, because
the change reaches the arbiter's round-end logic in every function's
column of the pick. The ECO stage of the flow is the same scripted stage as
in R24k, and no script or patch of R24k was left unused: the flow holds no
change made for one layout alone.

Cause and fix
=============

A lane charges an entry when the entry reaches the head of the lane, so a
function that was granted on a stale deficit is charged entry by entry,
every few cycles, long after its grants. Each charge that left it in debt
took its rounds-to-wait count through the sg and sw stages of the B side
stream, in which the pick counted the function neither eligible nor
waiting, and no round ended while any such count was on its way. With one
backlogged function of quantum 2,048 units and 4 KB entries, rounds ended
only in the gaps between its charges, and the function waited for the lanes
to drain before its next grant.

Three forms of the mend were tried in the four-state simulator and through
synthesis before the layout run:

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Commit
     - Form
     - Result
   * - 7b9889f
     - a nonzero count on its way counts as waiting and a zero one holds the
       round end, both for each function that is ready and under its quota
     - drr_rate 457 at four and six lanes, the twelve sign-off runs pass;
       synthesis 44,558.6 um2 with the macros, utilization 65.1% at the
       floorplan, outside 63 +- 2% (flow stopped at the final stage)
   * - 8060c6a
     - both as three scalar terms of the round end, for any function
     - 44,510.7 um2 (64.8%), but the ordering run fails: rounds also ended
       while every backlogged function sat at its quota, and function 20
       took 0.279 of the bandwidth against the model's 0.167
   * - 7c9671d
     - a passing function that is ready and under its quota counts as
       waiting, and a zero count of such a function holds the round end
     - 44,543.8 um2 (65.0%, 64.99%), ordering 0.152, 0.161 and 0.686
       against 0.167, 0.167 and 0.667, drr_rate 457; laid out as R25

The ordering run fails in the four-state simulator as in the sign-off bench
on 8060c6a's arbiter and passes on 7c9671d's (seed 1).

Figures
=======

.. list-table:: Flow figures of the final layout
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R24k (releases 1.3 and 1.4)
     - R25
   * - Synthesized cells, area with the macros
     - 88,986, 44,533.6 um2
     - 88,813, 44,543.8 um2
   * - Utilization at the floorplan
     - 64.9%
     - 65.0% (64.99%)
   * - Placement, setup after repair
     - \-
     - +30.4 ps
   * - Clock tree, setup at SS, hold at FF
     - \-
     - +12.6 ps, +9.5 ps
   * - Route, setup at SS (TNS), hold at FF
     - \-
     - -7.6 ps (-15.7 ps), +10.2 ps
   * - Global route, gcell edges over the adjusted capacity
     - as R24j
     - 2,210, each with free tracks
   * - Final, func setup at SS and FF
     - +23.3 / +213.6 ps
     - +3.2 / +213.2 ps
   * - Final, func hold at SS and FF
     - +30.6 / +10.3 ps
     - +30.8 / +12.1 ps
   * - Final, shift hold at SS
     - +30.6 ps
     - +30.8 ps
   * - Worst clock-path slew at SS
     - 62.2 ps
     - 68.3 ps
   * - Router markers after the ECO
     - 0
     - 0
   * - Cells, cell area
     - 119,064, 16,669.7 um2
     - 117,328, 16,500.8 um2
   * - Farthest collar cell (fetch, lanes 0 and 1, lanes 2 and 3,
       completion)
     - 119.1, 119.6, 119.9, 136.9 um
     - 122.5, 117.7, 121.6, 137.4 um

The ECO needed one round::

   eco: 12 long clock-tree loads buffered
   eco: 1 clock-tree drivers one size up
   eco: round 1 leaves setup WNS 3.2 ps, hold WNS 12.1 ps, 0 slew or load limits over
   eco: 0 collar cells to move into their strips

The worst path in the flow's own timing runs from a read-capture flop of CQ
context bank 0 to its row register, through two hold buffers that the
repair left on it (+3.2 ps at SS). Sign-off's slack check, run alone on
R25 before the release run (``signoff run --only slack``, 1,301 s), passed
54 of 54 items with setup +6.9 ps at SS on the scan input ``scan_in[14]``
and hold +10.5 ps at FF. The project's own checks passed 8 of 8 on R25.
Placement stitched the chains anew: six chains (3, 4, 6, 13, 14 and 15)
now begin on hclk cells, where R24k had eight (8 to 15).

RTL figures
===========

The lanes run (``make bench-lanes``, seed 1) delivers 254, 419 and 430
entries per 1,000 cycles at two, four and six lanes (1.4: 251, 417 and
435). At six lanes all but three frames grant and 14.1% of the grants are
void (``make bench-frames``), against 12.7% in 1.4, and the miss stays in
the pending list. drr_rate gives 457 entries per 1,000 cycles at four and
six lanes, against 262 on the RTL of 1.4, and 363 and 420 at weight_log2 9
and 10. The deficit runs keep the shares and the bound at two, four and six
lanes with a quota that no function reaches. The collar proof of mutant 27,
which reads the arbiter, passed on 7c9671d's arbiter (599 s, 191 registers
matched).

A host that rings a CQ head doorbell at most 10 cycles after each consumed
completion, on each of four queues, offers more doorbells than the
two-beat doorbell link takes (about 9,900 taken and 10,100 stalled cycles
in 20,000), so the tail doorbells wait behind the head doorbells and the
lone function's rate falls to 283 to 299 per 1,000 cycles. drr_rate rings
each CQ head once per 32 completions, which the rate needs.

Not done: R25 was not compared with R24k path by path, and the frame and
collar path reports (``make frame-paths``, ``make collar-paths``) were not
run on it.
