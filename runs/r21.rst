===========================================================
R21: the closure layout with the clock-path slew limit
===========================================================

R21 is the layout of the closure changes: a head doorbell that always sends
its credit (review finding V3), the deadline timer of interrupt moderation
(M1), the 70 ps clock-path slew limit with the tree built for it, and an ECO
hold margin of 10 ps. It took four attempts, each from the stage that
changed, all at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Attempt
     - Change
     - Result
     - Figures
   * - R21a
     - the V3 and M1 RTL on the R20 flow
     - shift hold fails at SS
     - func setup +12.5 ps, shift hold -13.3 ps at SS
   * - R21b
     - tree built for 70 ps, the ECO also repairing hold in the shift view
     - stopped after the ECO
     - func setup -569.3 ps
   * - R21c
     - the shift-view repair taken out again
     - clock-tree check fails
     - func setup +35.8 ps, four pins at 70.1 to 70.2 ps
   * - R21
     - the ECO sizes up a clock driver near the limit
     - all flow and own checks pass
     - func setup +35.4 ps, slew 64.0 ps

In R21a the worst hold in shift mode at SS was scan_in[13] into the first
hclk flop of its chain. The port is timed from the clk tree's mean arrival
and the flop sits late on the hclk tree::

   313.2   clock network delay (propagated), clk reference
   421.3   data arrival time at u_cfg_cdc.u_bist_fail_sync.meta/SI
   416.3   clock network delay (propagated), hclk
   -13.3   slack (VIOLATED)

The same path is also the worst setup path in func mode, under the crossing
bound (+12.8 ps), so the hold repair in the functional view, which checks
hold across the clocks, left it. R21b repaired hold once more under the
shift constraints. That view times the reset pins as plain test inputs, so
the repair put 3,616 hold buffers on their fan-out and the path from
``rst_n`` through the gate of the handshake outputs to ``wm_bready`` fell to
-569.3 ps. The change was taken out. With the ECO's hold margin at 10 ps and
the new clock tree, R21c and R21 hold +24.6 and +22.2 ps in shift mode at SS.

In R21c four buffer inputs on the net of ``clkbuf_leaf_17_clk``, a BUFx12
with 14 loads of which two are macro feeds, reached 70.1 to 70.2 ps at SS
after routing, and the own clock-tree check failed::

   FAIL func slow clk: buffer pin clkbuf_leaf_47_clk/A slew 70.2 ps over the limit of 70.0 ps
   FAIL func slow clk: 4 pins over 70.0 ps, 0 without a slew check, 0 against another limit

The ECO now reads the slew checks of the tree's pins on the routed design
and takes the driver of a net one size up where a pin comes within 4 ps of
the limit. It found two such drivers (66.4 and 66.0 ps in its own view) and
took both from BUFx12 to BUFx16f.

.. list-table:: R21, final layout
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R20
     - R21
   * - Cells after synthesis
     - 85,943
     - 85,822
   * - Cells placed, with the tree and repair buffers
     - 110,224
     - 110,823
   * - SLVT share
     - 3.8%
     - 6.1%
   * - Setup at SS, func and bist
     - +33.1 and +26.7 ps
     - +35.4 and +35.4 ps
   * - Hold at FF, and in shift mode at SS
     - +10.1 and +7.8 ps
     - +12.4 and +22.2 ps
   * - Worst clock-tree pin slew at SS and FF, every mode
     - 100.5 and 85.2 ps
     - 64.0 and 53.0 ps
   * - clk insertion delay to registers at SS
     - 165.6 to 397.6 ps
     - 167.3 to 372.9 ps
   * - Router markers after the ECO
     - 0
     - 0
   * - Farthest collar (fetch, lanes 0 and 1, lanes 2 and 3, completion)
     - at most 124.3 um
     - 123.5, 86.9, 86.4, 92.2 um

``make signoff-own`` passed 7 of 7 on R21, ``make equiv`` on the final
netlist ended EQUIVALENT (exit 0), the floorplan check passed with the two
outline items listed as open, and the flow's report check passed. The views
were built from R21 (``make views``) and committed. Sign-off itself was not
run on R21 alone. The release run rebuilds R21 from a fresh clone.
