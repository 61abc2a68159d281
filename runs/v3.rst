=============================================
V3: hand-off views of the R22 final layout
=============================================

V3 built the hand-off views from a copy of the R22 final layout (final DEF
MD5 digest c0221775512c1a8e38c2d4f64cfa92c4) with ``make views``, compared
all five timing models with the block's own timing on that layout with
``make views-compare``, and read the stand-alone constraints back with
``make views-readback``. Every make call was given ``-o
build/pnr/final.odb``, so no stage of the flow ran again. The committed views
were not replaced.

Timing models
=============

Before the fix the comparison failed on 17 func arcs and one shift arc:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - SS
     - TT
     - FF
   * - setup of ``scan_in[7]``, ``[9]``, ``[13]`` to ``[15]``
     - -306.3 to -307.5 ps
     - -219.2 to -219.9 ps
     - -169.7 to -169.9 ps
   * - hold of ``wm_bid[2]`` (func and shift)
     - -5.5 ps
     - -5.7 ps
     - -4.7 ps, within the limit

These five chains begin on hclk flops (the first,
``u_fabric_reset.u_sync.meta``, for ``scan_in[9]``), which in func mode fall
under the clk to hclk bound set with ``-ignore_clock_latency``. On the layout
the path is bounded without clock latency::

   400.00  412.57 ^ input external delay
   ...
    6.56  517.82 ^ u_fabric_reset.u_sync.meta$_DFF_P_/SI (SDFHx3_ASAP7_75t_R)
   952.00  952.00   max_delay
   -30.27  921.73   library setup time

The model writer gives the pin an ordinary ``setup_rising`` arc on hclk of
-174.2 ps at zero slew, which is the data delay and setup time (129.0 ps)
less the early hclk arrival at that flop (303.2 ps). A top that applies the
bound, which ignores latency, cannot take that credit out again. The model
script now raises such arcs by the capture clock's early arrival at the
registers that the port reaches.

The hold of ``wm_bid[2]`` was traced in both timers. The data path, clock
latency, derates and slews at the register agree. The difference is the
driving cell at the port, which takes 24.3 ps on the extracted net and
30.4 ps in the wrapper, where the model's pin capacitance lumps the 10.6 fF
wire. The model's arcs also carry that wire's delay (9.4 ps to the first
buffer), so the earliest arrival comes late at a top. The model script now
raises every input's hold arcs by the early delay of its wire to its
furthest load.

After the fix every model passes. The largest optimism left is 4.3 ps on the
setup of ``scan_in[9]`` at SS. It lies in the arc's slew dependence, since at
the driver's 31 ps slew the first buffer takes 21.5 ps on the layout, 5.2 ps
more than at zero slew, while the arc rises 2.5 ps. Output delays agree
within 0.5 ps, and no arc is pessimistic beyond the limit.

Stand-alone constraints
=======================

The port delays are now values against the clock port. Read back in plain
OpenSTA (func and bist alike, stand-alone slack less the block's):

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Check
     - Inputs
     - Outputs
   * - SS
     - setup
     - -0.2 to +6.7 ps
     - -40.3 to +0.1 ps
   * - FF
     - hold
     - -0.1 to +10.3 ps
     - -20.6 to -6.6 ps
   * - FF
     - setup
     - -160.7 to -137.8 ps
     - 0 to +117.2 ps
   * - SS
     - hold
     - -137.7 to -100.6 ps
     - +120.1 to +130.9 ps

With the reference pins in OpenSTA, the stand-alone values are at most
0.08 ps more optimistic at SS setup and FF hold. The larger figures there are
between the two timers on the same extraction (``_151053_``, an AO332x1 on
``ahb_hwdata[15]``'s path, takes 59.4 ps in the router's timer and 53.5 ps in
OpenSTA) and, on outputs, the clock reconvergence credit that the block takes
against its reference register. Before the outputs under the reset bound got
bounds of their own, ``rst_n`` to the nine handshake outputs read 303.6 ps
optimistic at SS.

In shift mode the readback compares 245 ports, against 1,301 that the
router's timer times, and only 90 of them (56 AHB-Lite inputs and 34
outputs) with the reference pins as well. The kit's clock gates, held open by
``scan_en``, pass no rising edge in OpenSTA, so the registers behind them are
not timed there, and the clk reference register is one of them. At SS setup
and FF hold the 245 ports read at most 8.7 and 10.3 ps more slack
stand-alone, and the two forms differ by at most 0.08 ps. The other 1,056
are listed in ``build/views/wqs_sdc_readback_shift.txt`` as timed by the
block only.
In every mode ``ahb_htrans[0]`` and ``cpl_data[127]``, which have no load, and
the constant ``scan_en``, ``test_mode`` and ``bist_en`` get a slack in
OpenSTA alone.
