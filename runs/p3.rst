========================================================
 P3: third attempt at lying 2048x39 macros (pin access)
========================================================

P3 is the third attempt to reach the pins of a lying ``fakeram7_2048x39``,
after R1 (ten macros turned) and P2 (one moderation bank turned). The study
that chose its candidates, with every rule that bears on them, is in the
Farsund-WQS Specification (Floorplan, Pin access of lying macros). The trial
is ``make lying-trial`` on the synthesized netlist of release
1.2 (the RTL of release 1.1, unchanged), and its control is
``make lying-control`` on the final layout of release 1.2 (R23, as rebuilt
by S8). The figures below are those of the trial at commit b6a30cd, from
05:57:44 to 06:02:02 UTC on 2026-12-27 at 4 threads, and of the control at
commit 1653fe8, from 05:25:59 to 05:42:01 UTC. The control's make call
rebuilt the layout first, at 4 threads, since the thread count is part of
each stage's input digest, and the final DEF came out the same as R23's and
S8's (sha256 prefix b105d30bc1207c6a079a); a rebuild at 8 threads just
before gave the same. The trial at commits 1653fe8 and ea13c8e (8 threads)
gave the same summary apart from the router's check of the drawn
accesses, which it did not yet run, and the control at ea13c8e gave the
same summary too.

Trial floorplan
===============

The trial is not a layout of the design. It places the whole netlist once,
without timing, scan swap, clock tree or repair, on an outline with the core
area of release 1.2 (413.64 x 168.75 um) at a die aspect of 4:1, and asks
only whether the pins of the two lying macros can be reached.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Trial
   * - core, die
     - 535.68 x 130.41 um, 540.00 x 134.73 um (aspect 4.008)
   * - standing macros
     - the other 29 along the north edge in facing pairs, each pair across a
       12 um channel, from 20.0 to 517.2 um of the core
   * - lying macros
     - both exchange-ID banks along the south edge, R270 (pins to the
       north), at (199.296, 3.160) and (370.224, 3.160) um, 166.60 x
       20.33 um each, each pin on an M5 track
   * - power grid
     - the flow's grids for the core, the standing macros and the register
       files; for the lying macros, whose M4 supply bars now run north to
       south, M6 straps across them with stacked vias, and M7 straps up to
       the core's M8. Every shape of VDD and VSS is connected
       (check_power_grid).
   * - placement
     - 12,485.7 um2 of cells placed at a target density of 0.68, final
       overflow 0.099
   * - global route
     - 1,024 gcell edges over the adjusted capacity, by 1,096 tracks, all
       with free tracks

.. image:: ../doc/lying_trial.png
   :width: 720
   :alt: trial placement on a 4:1 outline, the two 2048x39 macros lying along the south edge

The picture (``doc/lying_trial.png``, drawn by ``make lying-trial`` with the
project's picture script from the trial's placement) shows the standing
macros along the north edge and the two lying exchange-ID banks along the
south edge, their pins facing the cells to the north.

Candidates
==========

Each candidate starts from the same placed and globally routed database.
``router``, ``via_in_pin`` and ``off_track`` leave the access to the router,
the second with its vias held inside the pins on M4 and M5, the third with
wires free to leave the tracks for the pins. ``edge`` and ``stub`` draw an
access into every signal pin of both lying macros by query before detailed
routing, as the net's own wire (``flow/lying/access.tcl``):

- ``edge``: the project's via (``VIA45_EDGE_N`` for pins on a north edge),
  the kit's V4 cut astride the macro edge, 13 nm inside it, with an M4 shape
  24 x 95 nm that lies within the pin's width inside the macro and runs on
  outside it, and the kit's M5 landing, then M5 for 0.3 um;
- ``stub``: a wrong-way M4 wire as wide as the pin from the pin's middle
  0.12 um out of the macro, the kit's VIA45 there, then M5 for 0.3 um.

Before routing, the router's own check ran over the drawn accesses, with
the nets still unrouted. The drawn access alone was also streamed to GDS and the kit's KLayout rule deck
run on a flat window over each lying macro's pin edge, the macro's length
and 1 um on each side of the edge. Markers within 0.1 um of a pin's middle or
of its access via, and markers within 0.05 um of the window's border, where
clipping cuts shapes, are counted apart.

.. list-table:: Results (184 signal pins, 92 on each lying macro)
   :header-rows: 1
   :widths: 12 30 58

   * - Candidate
     - Router
     - Rule deck, each window
   * - router
     - stops before routing: no access point on any of the 184 pins
       (DRT-0073); every pin of the 29 standing macros has one
     - \-
   * - via_in_pin
     - the same: DRT-0073 on all 184 pins
     - \-
   * - off_track
     - the same: DRT-0073 on all 184 pins
     - \-
   * - edge
     - checks the drawn accesses: 184 RightWayOnGridOnly markers, one at
       each access's north-south M4, besides the opens and dead ends of the
       unrouted nets (91,666 and 368). It then takes the drawn accesses as
       the nets' start and routes the whole
       design through seven passes (9,991 violations after the first, 238
       after the seventh); the first pass counts 186 NS Metal violations
       on M4, against 184 drawn accesses. At the end it removes the drawn
       accesses and stops with DRT-0073 on all 184 pins.
     - 580 and 568 markers; at the pins and access vias 184 and 184, all
       M4.W.5 (two at each pin, one at each long edge of the 24 nm M4
       shape); the rest are the trial grid's V7.M8.AUX.2 (390, 384) and
       V5.M6.AUX.2 (6, 0), of which 66 and 64 lie on the window's border
   * - stub
     - checks the drawn accesses: 368 RightWayOnGridOnly (one on the stub, one on the
       via's landing, which lies off the M4 tracks) and 184 Rect Only
       (the join of stub and landing), besides 91,666 opens and 552 dead
       ends. Then the same as ``edge``: seven passes (9,993 violations after
       the first, 68 after the seventh), 188 NS Metal violations on M4 in
       the first pass, then DRT-0073 on all 184 pins
     - 764 and 752 markers; at the pins and access vias 368 and 368, M4.W.5
       184 (the 24 nm stub) and M4.AUX.3 184 (the stub's join with the
       via's landing); the rest as with ``edge``

LVS was not run: no candidate gave a routed layout, so the trial fails on
that criterion too.

Control
=======

``make lying-control`` runs the same windows and deck over the pin edges of
the two 2048x39 macros of release 1.2, where they stand and the router
reaches every pin. Within 0.1 um of a pin the deck leaves 7 markers at bank 0
(V5.M6.AUX.2 7) and 9 at bank 1 (M4.S.5 4, M5.S.5 1, V5.M6.AUX.2 4), and no
M4.W.5 or M4.AUX.3 marker. Over the whole windows it leaves 1,319 and 1,872
markers, of which 222 and 561 lie on the window's border where clipping cuts
routed wires and vias; among those off the border are M4.S.5 (16 and 24),
M5.S.5 (104 and 131) and V5.M6.AUX.2 (977 and 1,156). Sign-off's rule check
passed on this layout in S8, so these markers are of rules that it does not
count for ASAP7 or of places outside its windows; they were not examined
further and stand as an observation in the README's open list.

So M4.W.5 and M4.AUX.3 are met at every standing pin and broken at every
lying one: they are the rules that the lying candidates add.

Conclusion
==========

No candidate is legal. The router's own access and its options find no
access point; the two drawn accesses break M4.W.5 (and the stub M4.AUX.3)
at every pin and the router removes them. The specification gives the
reason in general: an M4 shape that overlaps a 24 nm pin on a horizontal
edge is a rectangle at least 44 nm long, so it covers the obstruction beside
the pin. The outline stays 2.41:1 with every macro standing; the pending
rows floorplan_outline and floorplan_lying_macros name this attempt, and the
4:1 floorplan, its layout, views and sign-off are not made.
