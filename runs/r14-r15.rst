====================================
R14 and R15: routed on the outline
====================================

R14 is the last routed run before the RTL fixes of commit 4cb65cc landed. It
used the outline of the specification (core height from the standing 2048x39
macro, width from the 63% rule, one lane a column over a south band) and met
every mode at both corners in the flow's extracted timing, with no router
marker: func and bist setup +25.2 ps at SS, hold +10.0 ps at FF, shift setup
+4,516 ps.

R15 is the same flow on the current RTL (85,459 cells after synthesis, run
S2), built in a clone of the repository. The first attempt, on commit 00f519e, left
836 router markers, all M4 spacing between the signal wires at the pin edge
of the two function-state macros (fakeregfile_128x64) and those macros' own
supply pins, and 25 M6 shorts over the north macros:

::

    violation type: Corner Spacing
        srcs: net:_022159_ net:VDD
        bbox = (63.2320, 118.8240) - (63.2530, 118.8480) on Layer M4
    [ERROR RCX-0577] 48 faults of the layout; no parasitics are kept.

The supply pins of this macro start 48 nm behind its pin edge. R14's macros
had their pin edge 28 and 36 nm past an M5 track, the failing run's only 4
and 12 nm, so the router put its vias on the M5 track just inside the edge,
against the supply pins. The pin edge of these macros is now placed 16 nm
inside the M5 grid from the channel (commit 9c2ef7a). That moved the
placement enough that two M6 shorts remained after detailed routing, and the
ECO's extraction refused the layout again. Detailed routing is now called up
to three times while markers remain, since a call continues from the wires
of the one before, and the ECO first reroutes every net named in a marker
(commit 8a339f0).

================  ===============  ==============  =============  ==========
Commit            Route markers    ECO             Setup, func    Hold
================  ===============  ==============  =============  ==========
00f519e           836              stopped         \-             \-
9c2ef7a           2                stopped         \-             \-
8a339f0 (R15)     0                0 markers       +10.9 ps       +11.3 ps
================  ===============  ==============  =============  ==========

R15's final timing on extracted parasitics, per mode:

::

    func slow: setup WNS 10.9 ps, TNS 0.0 ps; hold WNS 28.3 ps, TNS 0.0 ps
    func fast: setup WNS 230.3 ps, TNS 0.0 ps; hold WNS 11.3 ps, TNS 0.0 ps
    shift slow: setup WNS 4584.8 ps, TNS 0.0 ps; hold WNS -2.1 ps, TNS -3.1 ps
    shift fast: setup WNS 4813.0 ps, TNS 0.0 ps; hold WNS -2.0 ps, TNS -2.0 ps
    bist slow: setup WNS -9.0 ps, TNS -9.0 ps; hold WNS 28.3 ps, TNS 0.0 ps

The shift-mode hold and the bist-mode setup misses are small and stand in
the pending list. The flow's utilization is 63.0% at the floorplan and 74.0%
in the final layout with the clock tree and the repair buffers. Not run on
R15: the sign-off command's own extraction and timing, DRC and LVS decks,
power and IR drop.

Sign-off checks on R14
----------------------

Two partial runs of the sign-off command were made on R14's DEF and GDS
(``--only slack,electrical`` and ``--only routing,placement,macros,antenna,drc,lvs``).
Slack, electrical, placement, macros, routing and LVS passed, and antenna is
not applicable (the kit states no antenna rules). DRC failed on one rule:

::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.015911 hold_slack_ns=0.009534
             setup_slack_bist_SS_ns=0.015911 hold_slack_shift_FF_ns=0.009534
    FAIL  drc          M6.W.2, 677 markers on 152 of 756 windows
    figures: router_violations=0 drc_violations=677 utilisation_pct=70.07

The M6.W.2 markers (M6 shapes taller than 640 nm) are the M6 pads of the
power grid's via stacks from M5 to M8, which take the 0.8 um width of the M8
straps. Narrower M8 straps (0.576 um) should remove them. That change has not
been run, so DRC stays open. The sign-off's timing figures rest on the
macros' typical-only views and are estimates on those paths.

R16: narrower M8 straps
-----------------------

R16 repeated R15 with M8 straps of 0.576 um instead of 0.8 um. The router
again left no marker, func and bist met at both corners (setup +5.5 ps at
SS, hold +10.7 ps at FF), and none of the first 16 of 152 DRC windows showed
M6.W.2, where R14 had 7 to 11 markers in each of the same windows. But
shift-mode hold fell to -12.2 ps at SS and -13.8 ps at FF, and the
equivalence of the final netlist with the RTL ended inconclusive, with
clock-gate copies of the clock tree (clone_11 and others) left without a
partner. The commit was taken back, so the repository builds R15. The strap
change waits for a flow that keeps the equivalence closing with it. The DRC
run of R16 was not completed.
