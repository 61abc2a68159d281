R17 to R19: closing the first full pass
=======================================

R17: straps, shift hold and slew
--------------------------------

R17 took the R15 flow with three changes. The M8 straps are 0.576 um wide
instead of 0.8 um, so the M6 pads of the via stacks from M5 to M8 stay within
rule M6.W.2 (640 nm). The reset ports get the hold check that shift mode gives
them (a plain input at the clock's mean arrival with no minimum delay) during
hold repair at the clock tree and in the ECO, where the functional constraints
leave them asynchronous. The ECO repairs the electrical limits once more after
its last setup repair, with every test input free.

The shift-mode hold miss of R15 was the path from ``rst_n`` into the first
flop of the core reset synchronizer, which no repair had seen::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.u_sync.meta$_DFF_P_
    Corner: slow
                                  -2.1   slack (VIOLATED)

The bist-mode setup miss of R15 ran through a NOR2x1 that drove 38.7 fF at a
slew of 413 ps, behind a buffer that the last setup repair had put on a long
wire (``rebuffer13951/A`` at 452 ps against the 320 ps limit in every mode).

.. list-table:: Final timing of the flow (extracted, worst of SS and FF)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - R15
     - R17
     - R19
   * - func setup at SS
     - +10.9 ps
     - +45.5 ps
     - +8.0 ps
   * - bist setup at SS
     - -9.0 ps
     - +45.5 ps
     - +8.0 ps
   * - hold at FF, every mode
     - +11.3 ps
     - +11.5 ps
     - +10.3 ps
   * - shift hold at SS
     - -2.1 ps
     - +24.0 ps
     - +2.1 ps
   * - slew violations
     - 1 pin, 452 ps
     - none
     - none
   * - router markers after the ECO
     - 0
     - 0
     - 0

The sign-off crossing search on R17's final netlist then found ``rst_n`` at
1,407 registers in func mode and 391 in bist mode, where ``test_mode`` is 0.
Synthesis had built the reset select of ``reset_sync`` as an OA222 that also
holds the consensus term of the select, so the pin reached every reset
register whatever ``test_mode`` held. The function is unchanged by that term,
but the structure is not that of a synchronized reset. The two terms are now
kept apart in the RTL, and in the netlist of R18 ``rst_n`` meets ``test_mode``
at one AND gate.

The equivalence of R17's final netlist with the RTL ended inconclusive, as in
R16, with every clock-gate copy left without a partner. Two copies of one gate
had been given their enable from an AND4 that duplicates the source gate's
AND3 into AND2, and the checker pairs copies only where the enable comes from
the same net through buffers. The equivalence job now moves such pins onto the
source gate's net in the copy that is compared with the RTL, and proves that
copy equal to the routed netlist first. R15, R16 and R17 then end equivalent.

R18: the frozen netlist
-----------------------

The reset change gave a netlist of 85,814 cells (85,459 before), and the
derived core grew by one 0.54 um step to 413.64 um. That moved the east
function-state macro ``u_state_b`` by 0.528 um, which kept its pin edge on
the M5 grid but put an M3 track 11 nm inside the edge, where R15 and R17 had
23 nm. The router left 43 markers at its pins after four rounds (39, 33, 31,
43), and the ECO stopped on six layout faults before extraction::

    Violations left: 31 Metal Spacing on M4, 18 Lef58SpacingEndOfLine on M4, 5 Short on M4
      6 at ( 84.09 128.46 ) - ( 84.14 128.85 ): pins or wires hemmed in by obstructions or supply wires

Routing the 187 nets of that macro again from scratch on R18's database left
56 markers at the same pins, so the cause was the fixed geometry at the pin
edge and not the order of routing. The west function-state macro, with an M3
track 35 nm inside its edge (1 nm outside), had no marker in any run.

R18b and R19: M3 track beside the pin edge
------------------------------------------

The function-state macros now also keep an M3 track 1 nm outside their pin
edge, moving by whole M5 pitches (``u_state_b`` moved 48 nm west). R18b
routed with no marker after its first call, and the ECO left none. The core
width is fixed at 413.64 um from here on, which is the value that the frozen
netlist derives, so R19 on the committed scripts gave the same final DEF and
netlist as R18b (identical SHA-256).

.. list-table:: R19 by stage (commit 2ed1803 content)
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Markers
     - Cell area, utilization
   * - place
     - -332.9 / -35,423 before repair, +36.3 / 0 after
     - \-
     - \-
     - 14,494.5 um2, 66.6%
   * - cts
     - -11.2 / -42.8
     - +9.0
     - \-
     - 15,253.3 um2, 70.0%
   * - route
     - -22.6 / -99.6 (global route)
     - +10.4
     - 0
     - 15,580.1 um2, 71.5%
   * - eco (extracted)
     - +8.0 / 0
     - +10.3
     - 0
     - 15,626.2 um2, 71.8%

Global routing left 909 gcell edges over the adjusted capacity, all with free
tracks, so there was no overflow. The floorplan utilization is 62.8% of the
21,778.7 um2 that the macros and halos leave. The SLVT share is 3.8% of the
108,641 cells. The flow's worst shift-mode hold is +2.1 ps at SS, on the path
from ``rst_n`` that R17 had brought to +24.0 ps, which is within the ECO's
5 ps margin at FF only.
