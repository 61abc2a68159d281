=============================
Farsund-WQS Integration Notes
=============================

Farsund-WQS is placed once for each port of the quad-port 64G controller, so
the controller holds four instances of this block. Each instance sits between
the PCIe DMA block to its north and the FC protocol engine to its south, with
the fabric's AHB-Lite bus and the chip's test and BIST control on its west
edge. The views named here are built by ``make views`` from the final layout
of run R25, which the release run S12 of release 1.5 rebuilt with the same
final DEF. The figures below are from R25 unless a run is named.

Outline and pins
================

The block is a rectangle of 417.96 x 173.07 um (72,336 um2) with its core
2.16 um inside the die edge. Every signal pin lies on one of three edges.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Edge
     - Pins
     - Layer
     - Interfaces
   * - North
     - 791
     - M5, ``clk`` on M7
     - doorbells (``db_``), AXI4 read master (``rm_``), AXI4 write master
       (``wm_``), interrupt messages (``irq_``), the core clock
   * - South
     - 423
     - M5
     - entry delivery (``wqe_``), completions (``cpl_``)
   * - West
     - 131
     - M4
     - AHB-Lite (``ahb_``), ``hclk``, ``hresetn``, ``rst_n``, scan and BIST

The pin order of each edge, with every pin's position, layer and interface,
is the block's proposal to the owners of the PCIe DMA block and the FC
protocol engine (``views/wqs_pins_north.txt``, ``views/wqs_pins_south.txt``
and ``views/wqs_pins_west.txt``). It has not been agreed with them yet. The
order along the north and south edges follows the regions inside the block
(fetch control, the lanes, completion, from west to east), so a neighbour
whose pins follow the same order keeps its wires short.

The outline misses two of the requirements' floorplan targets, and the
sign-off pending list keeps both open. The requirements ask for a 4:1 outline
with the two 2048x39 macros lying along the long axis. The kit's SRAM macros
have their signal pins on M4 under an obstruction over the whole macro, so a
turned macro has no legal pin access, and every macro stands. A third
attempt after release 1.2 (run P3) tried the router's own access and two
of the project's own on a 4:1 trial outline and found none legal, so the
slot below stays. The core
height is then set by the standing 2048x39 macro (166.6 um) with its halos,
and the 63% utilization rule sets the width, which gives 2.41:1. The chip
floorplan must therefore provide a slot of 417.96 x 173.07 um for each
instance instead of a 4:1 slot of the same area (537.9 x 134.5 um), and the
neighbours' facing pin rows must fit an edge of 417.96 um.

Supply
======

``VDD`` and ``VSS`` are pins on M8 and M9, where the chip's grid lands on the
block's straps. The block's own grid runs M1 and M2 rails under the cell
rows, M5 straps and an M8 and M9 mesh, and M8 and M9 carry nothing else. The LEF abstract
(``views/wqs.lef``) gives both supply pins with their M8 and M9 shapes, and
obstructs M1 to M7 over the whole outline.

The static IR drop inside the block, from its M9 pins to the cells and
macros, was 2.36% on VDD and 2.51% on VSS in the release run S7, at the
slow corner with the macro power that the specification
estimates (4 mW for a 256x128 or 2048x39 macro, 2 mW for a smaller one), so
these figures are estimates. The requirements allow 3% per rail in all, and
the drops of the levels add, so the chip's grid must deliver both supplies
to the block's M9 pins within 0.5% of the supply (about 3.2 mV at 0.63 V). The
block drew 252.3 mW in the workload run of S7 at TT (215.6 mW of it in the
macros), so four instances draw about 1.0 W.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 28 28

   * - Clock
     - Entry
     - Frequency
     - Insertion delay to registers, SS
     - Insertion delay to registers, FF
   * - ``clk``
     - north edge, middle, M7
     - 1.05 GHz
     - 260.7 to 394.9 ps (134.2 ps spread)
     - 156.5 to 241.4 ps (84.9 ps spread)
   * - ``hclk``
     - west edge, M4
     - 400 MHz
     - 308.0 to 369.0 ps (61.0 ps spread)
     - 170.9 to 206.3 ps (35.4 ps spread)

The insertion delays are those of plain OpenSTA on the R25 views (netlist,
extraction and the stand-alone func constraints), over the clock pins of
every register, latch and macro (``make views-insertion``). The earliest clk
pins are those of the lane 2 entry buffer macro and the latest a row
register of CQ context bank 2 at SS. The two clocks are asynchronous in the functional and BIST modes. In
scan shift both run at 100 MHz in phase from one tester source. The
insertion delay is the block's own clock tree, from the port to the register
clock pins, and the timing models include it. The tree holds the slew at
every clock-tree pin under 70 ps at SS in every mode
(Farsund-WQS Specification, Clock tree).

Port budgets
============

Every port is registered at the boundary. The block's constraints give each
port an external delay counted from the mean clock arrival at the block's
port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Clock
     - External delay
     - Source
   * - North (``db_``, ``rm_``, ``wm_``, ``irq_``)
     - ``clk``
     - 400 ps
     - requirements
   * - South (``wqe_``, ``cpl_``)
     - ``clk``
     - 430 ps
     - requirements
   * - West, AHB-Lite
     - ``hclk``
     - 1.2 ns
     - requirements
   * - Scan and BIST
     - ``clk`` (both clocks in shift)
     - 400 ps
     - the block's own, to be agreed with the chip's DFT owner

The stand-alone constraints (``views/wqs_func.sdc``, ``views/wqs_shift.sdc``
and ``views/wqs_bist.sdc``) give the same budgets as values against the clock
edge at the block's clock port, so that they name nothing inside the block.
Each value holds the insertion delay of the register that the block's
constraints take as the mean arrival at one corner, that of SS in a ``-max``
delay and that of FF in a ``-min`` delay. An input delay is the budget plus
that insertion and an output delay the budget less it. The comment above the
port delays gives the figures, the registers and the MD5 digest of the final
DEF that they were measured on. An output that a bound without clock latency
reaches (``set_max_delay -ignore_clock_latency``, from ``rst_n`` to the nine
handshake outputs) gets a bound of its own, less the insertion, since such a
bound drops a reference pin's latency but not a value. Setup is therefore
exact at SS and hold at FF, apart from the clock reconvergence credit that the
block takes between a register and its reference register, which the
stand-alone values leave out. At the other
corner the values are off by the change of insertion between the corners.
``make views-readback`` reads each file in plain OpenSTA at SS and FF and
compares every port's slack with the block's own timing on the final layout.
On R25 (func and bist alike, stand-alone slack less the block's):

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Check
     - Inputs
     - Outputs
   * - SS
     - setup
     - -0.3 to +6.8 ps
     - -41.0 to +0.2 ps
   * - FF
     - hold
     - -0.2 to +10.0 ps
     - -21.1 to -6.4 ps
   * - FF
     - setup
     - -162.3 to -139.4 ps
     - -0.1 to +121.7 ps
   * - SS
     - hold
     - -140.4 to -101.0 ps
     - +102.1 to +131.5 ps

Read in the same timer with the reference pins instead, the stand-alone
values differ by at most 0.12 ps in the optimistic direction at SS setup and
FF hold. The rest at those corners lies between the router's timer and
OpenSTA on the same extraction. The outputs are pessimistic by the clock
reconvergence credit, up to 51 ps in OpenSTA. At FF the
outputs' setup and at SS their hold read up to 132 ps optimistic, so the
chip must take setup at FF and hold at SS from the timing models, not from
these files. In shift mode OpenSTA leaves the registers behind the open clock
gates untimed, so the readback covers 242 of the 1,301 ports there, where
a port reads up to 11.5 ps more slack stand-alone at SS setup, between the
timers. Two inputs without a load (``ahb_htrans[0]`` and
``cpl_data[127]``) get a port slack in OpenSTA, though no path starts there.

Resets
======

``rst_n`` resets the core side and ``hresetn`` the fabric side. Both are
asynchronous at the pin and synchronized inside, and both edges may come at
any time. ``rst_n`` must stay low for at least 16 clk cycles (15.2 ns) and
``hresetn`` for at least 4 hclk cycles (10 ns). After ``rst_n`` rises the
block runs its initialization sweep for about 2,050 cycles, and every
core-side ready and valid output stays low until the sweep has ended. The
nine handshake outputs are also gated with ``rst_n`` itself, so they are low
in every cycle in which the pin is low, from power-up on.

A fabric reset alone is allowed at any time and does not disturb traffic. A
core reset alone is allowed only in two cases (Farsund-WQS Specification,
Reset of one domain alone):

- after software has set ``CONTROL.quiesce`` and read ``STATUS.idle`` as 1,
  or
- together with the neighbours' interfaces to the block: the PCIe DMA
  block's doorbell sender, its AXI4 slave ports on ``rm_`` and ``wm_`` and
  its interrupt receiver, and the FC protocol engine's ``wqe_`` and ``cpl_``
  interfaces. They must enter reset no later than ``rst_n`` falls and may
  leave it at any time after ``rst_n`` rises, and the FC engine drops every
  exchange of this block that it holds.

Timing models
=============

The block is timed at the chip level through its Liberty models, each written
from the final layout and its extraction in a session of its own corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Model
     - Mode
     - Corner
     - Use
   * - ``views/wqs_func_ss.lib``
     - func, bist
     - SS
     - setup and hold at the slow corner
   * - ``views/wqs_func_tt.lib``
     - func, bist
     - TT
     - typical timing and power estimates
   * - ``views/wqs_func_ff.lib``
     - func, bist
     - FF
     - hold at the fast corner
   * - ``views/wqs_shift_ss.lib``
     - shift
     - SS
     - scan shift
   * - ``views/wqs_shift_ff.lib``
     - shift
     - FF
     - scan shift hold

The func models also serve BIST mode, which differs only in the collar
select. The SRAM macros have a typical timing view only, so their share of
every arc is an estimate at every corner. ``make views-compare`` times each
of the five models, in a wrapper at its corner, against the block's own timing
on the final layout, and fails when an arc asks less than the layout by more
than the larger of 5 ps and 1% of the layout's figure. Two corrections are made
after the models are written. The scan inputs whose chains begin on hclk
cells (on R25 ``scan_in[3]``, ``[4]``, ``[6]`` and ``[13]`` to ``[15]``) fall under the clock-crossing
bound in func mode, which ignores clock latency, while the model writer
folds hclk's insertion into their setup arcs (309 to 313 ps at SS, 172 to
176 ps at FF on R25). Their setup arcs are raised by that insertion. The hold arcs of every
data input are raised by the delay of its wire from the port to its furthest
load, because a top lumps that wire into the pin's capacitance and its driver
then arrives later than on the extracted net (5.5 ps on ``wm_bid[2]`` at SS).
On R25 no arc of any of the five models is then optimistic beyond the
limit (on R22 before the corrections, 307 ps on the scan inputs and 5.5 ps
on ``wm_bid[2]``). The largest optimism left is 4.4 ps on the setup of
``scan_in[14]`` at SS, and the output delays agree within 0.6 ps. On R22 the
same residue (4.3 ps on ``scan_in[9]``) was traced to the input slew of the
port's first buffer, which the arc follows less steeply than the layout.

GDS, netlist and parasitics
===========================

``make views`` also leaves, in ``build/views``, the merged GDS that sign-off
reads (``wqs.gds``), the final netlist (``wqs.v``) and the parasitics at SS,
TT and FF (``wqs_ss.spef``, ``wqs_tt.spef`` and ``wqs_ff.spef``, one
extraction, since the kit has one set of rules). They are built from the
same database as the committed views and are not kept in the repository.
