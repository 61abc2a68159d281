=================================================
R24: the repairs after release 1.2 laid out (1.3)
=================================================

R24 lays out the RTL of release 1.3, which mends a CQ context write's
indices, STATUS.idle under a running moderation timer, the STATUS crossing
of BIST done and fail, the timing of ``bist_en`` and the deficit round
robin (design review D1 to D4 and R7). Every attempt ran the flow at four
threads from one synthesized netlist of 88,986 cells (88,955 standard
cells, 21,545 registers), against 87,988 for the RTL of release 1.2 with
the same synthesis. The floorplan's utilization is 64.9% (target 63%, the
floorplan check allows 2% either side). The outline is release 1.2's.
The release layout is R24k: R24's placement with the collar cells that its
fence left out moved into their strip, and the ECO of commit 67391ef.

.. list-table::
   :header-rows: 1
   :widths: 8 10 41 41

   * - Attempt
     - Commit
     - Change
     - Result
   * - R24
     - c9a9867
     - the repaired RTL with release 1.2's scripts
     - setup +34.0 ps at SS, hold +10.6 ps at FF, shift hold +19.2 ps at
       SS, no router marker, equivalence exit 0; the own checks fail on
       the clock-path slew (74.1 and 76.5 ps) and on nine collar cells
       beyond 150 um of their controller (up to 156.5 um)
   * - R24b
     - 41ac778
     - collar query through buffers and inverters that serve one collar;
       clock branches from 80 um
     - setup +17.5 ps, but shift hold -22.1 ps at SS and a clock trunk at
       124.8 ps, whose loads lay 43 to 74 um from the driver
   * - R24c
     - b9f8c86
     - branch bound back to 100 um; the ECO buffers long loads of the
       routed clock tree from the extraction
     - setup +2.6 ps before the ECO and -59.6 ps after it
   * - R24d
     - 94645ec
     - a second ECO round on the extracted design
     - setup +8.1 ps, no slew miss, shift hold -14.9 ps at SS
   * - R24e
     - c8ad04b
     - every scan chain starts on clk cells and ends on hclk cells
     - shift hold +33.1 ps at SS, but the route stage at -133.6 ps and,
       after two ECO rounds, setup -17.1 ps and five pins over their slew
       limit
   * - R24f
     - 5c411de
     - up to three ECO rounds, judged on setup, hold and every slew and
       load limit; clock-tree loads buffered from 20 um
     - setup +15.4 ps, hold +10.9 ps; one data pin at 444 ps against 320 ps
   * - R24g
     - 9318a02
     - data loads over their slew limit buffered halfway, as clock-tree
       loads are
     - setup -21.3 ps and five data pins over their limit after three
       rounds
   * - R24h
     - e4bd0d1
     - R24c's scripts with the scan input of an hclk-first chain taken
       through a lockup latch on clk
     - route stage -123.8 ps; after three rounds setup -12.2 ps and two
       data pins over their limit
   * - R24i
     - 456a34e
     - R24's scripts up to the route; the ECO of R24f with its clock-tree
       buffering, and collar cells beyond reach moved into their strip
     - every own check and equivalence pass on the final layout, but the
       floorplan check of the placed design finds the nine collar cells at
       156.6 um
   * - R24j
     - 66d25b4
     - the collar cells moved at the end of placement as well
     - setup +23.3 ps, hold +10.3 ps; one data pin at 487 ps against 320 ps
       through the ECO's rounds
   * - R24k
     - 67391ef
     - from the second ECO round, data nets over their slew limit routed
       again at twice the width and spacing
     - see Figures

R24b to R24d share one placement, R24e to R24g another and R24h a third.
R24i reuses R24's route, and R24j and R24k share R24's placement with the
nine collar cells moved.

Causes and fixes
================

**Collar distance (R24).** The fence of each BIST collar is drawn at
placement from a query that stops at every buffer and inverter, so that the
controller's broadcast trees stay out. Synthesis of the repaired RTL put an
inverter pair inside the read-data reduction of CQ context bank 3's collar,
so the fence left out the nine OR gates above it, which the placer put at
the east edge. Placement repair removed the pair, and the collar check on
the final layout, which reads the same query, counted those gates::

   FAIL bist completion: farthest collar cell 156.5 um from its controller, at most 150 (_105970_, compare of u_exchange.u_cq_ctx.g_bank[3].u_bank.u_bank.u_macro; 9 cells over)

A query that goes on through a buffer or inverter serving one collar alone
(R24b) fixes the fences, but each fence grew by 3 to 62 cells and the
placement that followed was harder to route. The placement now takes the
query after its repair instead, when the inverter pair is gone, and moves
each collar cell farther than 145 um from its controller into its strip, at
the point nearest to where it stood (R24k: nine cells). The ECO repeats the
move on the routed layout for any cell that its repair takes away (none in
R24k); done there alone (R24i), it came too late for the floorplan check of
the placed design::

   eco: collar cell _105970_ (compare) of u_exchange.u_cq_ctx.g_bank[3].u_bank.u_bank.u_macro at (414.6, 167.0) goes into its strip
   place: 9 collar cells moved into their strips

**Clock-path slew (R24).** The trunk below the gated read-capture clock of
CQ context bank 3 reached 74.1 and 76.5 ps at SS against the
specification's 70 ps: the router took it 153 um round the crowded top edge
for loads 53 and 98 um away (160.5 ps on the routed extraction before the
ECO). A lower branch bound (R24b) cannot see a net whose loads are each near
but which spans 120 um. The ECO now reads the slew of every pin on the
extracted routed tree and gives each load within 4 ps of the limit and
farther than 20 um from its driver a buffer halfway, ahead of its repair
(four loads in R24k's first round and one in its second).

**ECO rounds (R24c to R24f).** The ECO's repair sizes from estimates for the
nets it changes, and its slew buffers can then be routed the long way: in
R24c a path into lane 0's staging macro went from +2.6 to -59.6 ps through
two BUFx2 at 417 and 113 ps of slew. The repair and route now form a round
that runs up to three times, until setup and hold in func mode and every
slew and load limit are met on the extraction. A repair buffer can still
sit across a standing macro from its load, and the router then takes the
net round the crowded top edge: in R24j a BUFx24 35 um from its load was
routed 291 um and stayed at 487 ps against 320 ps. From the second round
such a net takes the clock trunks' rule of twice the width and spacing and
is routed again. R24k needed two rounds::

   eco: round 1 leaves setup WNS 23.3 ps, hold WNS 10.3 ps, 3 slew or load limits over
   eco: data net net2843 at 553.4 ps on load_slew41419/A routed wide
   eco: data net net15163 at 367.7 ps on load_slew41426/A routed wide
   eco: round 2 leaves setup WNS 23.3 ps, hold WNS 10.3 ps, 0 slew or load limits over

**Placements that would not close (R24b to R24h).** Every change ahead of the
ECO moved the placement, and each placement that followed R24's came out
with a worse route: the route stage stood at -104 to -155 ps of setup at
SS against R24's +3.6 ps, with the global route's congestion at x 250 to
350 um and y 90 to 173 um, between the lanes and the completion region.
Halfway buffers on data loads over their slew limit (R24g) did not help,
because the router took the new nets round the same crowded edge.

**Scan input window (R24d, R24e, R24h).** A chain that begins on hclk cells
puts its scan input between a func-mode crossing bound and a shift-mode
hold against the hclk tree. In R24d the hclk tree came out at 356 to 418 ps
against R24's 313 to 374 ps, and shift hold fell to -14.9 ps at SS on eight
scan inputs. Chains that start on clk cells (R24e, +33.1 ps) and a lockup
latch on clk at the head of such a chain (R24h) both close the window, but
both moved the placement into one that the ECO did not close. R24k keeps
R24's chains and hclk tree (shift hold +30.6 ps at SS in the flow).

Figures
=======

.. list-table:: Flow figures of the final layout
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R23 (release 1.2)
     - R24k
   * - Final, func setup at SS and FF
     - +13.2 / +231.9 ps
     - +23.3 / +213.6 ps
   * - Final, func hold at SS and FF
     - +31.1 / +12.3 ps
     - +30.6 / +10.3 ps
   * - Final, shift hold at SS
     - +0.9 ps
     - +30.6 ps
   * - Worst clock-path slew at SS
     - 62.5 ps
     - 62.2 ps
   * - Router markers after the ECO
     - 0
     - 0
   * - Cells, cell area
     - 116,968, 16,456.5 um2
     - 119,064, 16,669.7 um2
   * - Utilization of the area left by macros and halos
     - 75.6%
     - 76.5%

RTL figures
===========

The lanes run (``make bench-lanes``, seed 1) delivers 251, 417 and 435
entries per 1,000 cycles at two, four and six lanes (1.2: 254, 428 and 438),
because whole rounds raise the share of void grants at four lanes from 14.8%
to 16.5% (``make bench-frames``). The six-lane miss stays in the pending
list. BIST passes 25, 31 and 37 macros at two, four and six lanes. The
deficit runs give the figures in the pending list and the design review
(R7). The collar proof of mutant 27, which reads the arbiter, passed again
on the arbiter of 1.3 (468 s, 191 registers matched), and the BIST
environment of mutant proof 21 passes with the top's new synchronizer (5 s).

Not checked
===========

The attempts R24b to R24h were judged on the flow's own reports, and their
own checks, equivalence and views were not run. The collar moves at the
end of placement and in the ECO are not followed by a timing repair of
their own; the clock tree and the ECO's rounds come after the first. The state collar proof's slice still builds the arbiter's reset from
``rst`` or ``bist_en``, where fetch control now takes ``bist_en`` through its
synchronizer.
