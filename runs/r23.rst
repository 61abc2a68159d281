==================================================
R23: collars fenced beside their macros (1.2)
==================================================

R23 lays out the RTL of release 1.1, unchanged, with each BIST collar fenced
in front of its macro's pins and each controller moved to where its group's
farthest collar strip is nearest. The attempts ran the whole flow at 8
threads from the synthesized netlist of release 1.1.

Cause
=====

The collar check of release 1.1 measured a collar from the middle of its
macro's pin edge whenever its cells lay more than 20 um from the pins. On
the R22 layout that hid the spread of the completion group's collars. The
new check measures every collar cell: the wrapper's six registers, the
compare and fail logic in front of them, found as the fan-in cones of those
registers up to buffers, registers, macros and ports, and the driver of each
macro input with the buffers between it and the pin. Run on the final DEF of
R22 it fails three groups::

   FAIL bist fetch: farthest collar cell 165.1 um from its controller, at most 150 (_101451_, compare of u_fetch.u_sq_ctx.g_bank[0].u_bank.u_mem.u_macro; 6 cells over)
   FAIL bist lanes_low: farthest collar cell 153.5 um from its controller, at most 150 (_152015_, mux of u_exchange.g_lane[0].u_post.u_staging.u_macro; 14 cells over)
   pass bist lanes_high: farthest collar cell 132.7 um from its controller, at most 150 (_104711_, compare of u_exchange.g_lane[2].u_lane.u_buffer_low.u_macro; 0 cells over)
   FAIL bist completion: farthest collar cell 245.9 um from its controller, at most 150 (_132481_, mux of u_exchange.u_intr_mod.g_bank[0].u_bank.u_macro; 520 cells over)

The placer had put the muxes where their functional and test inputs pulled
them. The worst is an address mux shared by the four moderation banks,
246 um from the completion controller, near its functional source. A second
cause is the controller's place: it stood at the mean of its group's pin
channels, while the pins of SQ context bank 0 reach 168 um from the fetch
controller, so a collar cell at the bottom of that bank's pins could not
pass wherever it lay.

Fix
===

Each collar is fenced into a 2.16 um strip along its macro's pin edge, on
the outer side of the half channel, and the soft blockage now covers the
inner 3.84 um next to the pins. The function-state macros, whose half
channel stays free, take the strip just beyond it. Each controller's
10 x 10 um region is placed where the farthest corner of its group's strips
is nearest (fetch 120.7 um, lanes 0 and 1 116.4, lanes 2 and 3 116.6,
completion 135.8 um at placement). The fences hold 39 to 226 cells and
fill 2.6% to 29.5% of their strips.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Attempt
     - Change
     - Result
     - Figures
   * - R23
     - collar fences with the registers, controllers at the min-max point
     - all flow checks pass, collars at most 137.4 um
     - func setup +13.2 ps (flow), +2.0 ps (sign-off)
   * - R23b
     - the same, with the collar registers left out of the fences
     - setup missed
     - func setup -99.3 ps on ``wm_wdata``, hold +8.5 ps

R23 was built twice, before and after the collar query stopped counting the
buffers of a port's net (``bist_en`` drives some macro inputs through its
buffer tree alone): the placement and final DEF were the same (sha256 of the
final DEF b105d30bc1207c6a079a...). In R23b the placement after repair was
close to R23's (+35.4 ps against +40.2 ps), but routing came out at -216.9
ps and the ECO left the AXI write-data outputs up to 99 ps short, so it was not
taken further.

Figures
=======

.. list-table:: Flow figures of the final layout, R22 against R23
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R22
     - R23
   * - Placement, setup before and after repair
     - -195.4 / +45.3 ps
     - -359.4 / +40.2 ps
   * - Final, func setup at SS and FF
     - +36.0 / +244.8 ps
     - +13.2 / +231.9 ps
   * - Final, func hold at SS and FF
     - +32.7 / +12.4 ps
     - +31.1 / +12.3 ps
   * - Final, shift hold at SS
     - +32.7 ps
     - +0.9 ps
   * - Cells, cell area
     - 111,718, 16,089.5 um2
     - 116,968, 16,456.5 um2
   * - Utilization of the area left by macros and halos
     - 73.9%
     - 75.6%
   * - Clock buffers and tree levels, clk
     - 926, 10
     - 1,093, 11
   * - Clock buffers and tree levels, hclk
     - 15, 4
     - 34, 6
   * - Farthest collar cell (own check)
     - 245.9 um, fails
     - 137.4 um

Before repair, placement was worst on the long paths from ``cpl_route``'s
slot FIFO to the staging macros of the lanes (-359 ps), whose mux now
stands at the macro, so that the whole wire runs ahead of it unbuffered
until repair. After repair and in the final layout the worst paths are
elsewhere.

The clock trees grew. The collar registers stand in narrow strips between
macros, and the clk tree got 17 more nets of fanout one and one more level,
so the insertion delay at SS rose by about 42 ps (the reference register's
arrival from 362 to 405 ps). The hclk registers of the AHB block moved east
with the controllers, from x 50 to 150 um to mostly 100 to 150 um, and the
hclk tree went from 4 to 6 levels. Both narrow the window of the scan inputs
whose chains start on hclk registers: in func and bist mode the path from
``scan_in`` to the first flop's SI is a clk-to-hclk crossing bounded to 952
ps after the 400 ps budget and the reference register's arrival, while in
shift mode it is a synchronous hold check against the later hclk arrival.
These paths set both the setup and the shift-hold worst of R23.

Functional timing through the collars
=====================================

Every functional path into a macro input passes its collar's mux, so the
slack at the macro inputs is the functional timing through the collar
(``make collar-paths``, func mode, SS for setup and FF for hold, flow
parasitics).

.. list-table:: Worst slack into macro inputs of each group
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Group
     - Setup SS, R22
     - Setup SS, R23
     - Hold FF, R22
     - Hold FF, R23
   * - fetch
     - +57.7 ps
     - +36.2 ps
     - +23.0 ps
     - +24.0 ps
   * - lanes 0 and 1
     - +82.2 ps
     - +48.3 ps
     - +22.7 ps
     - +26.1 ps
   * - lanes 2 and 3
     - +76.9 ps
     - +66.2 ps
     - +22.8 ps
     - +26.2 ps
   * - completion
     - +98.1 ps
     - +89.8 ps
     - +24.4 ps
     - +26.9 ps

Setup into the macros is on average 8 to 28 ps lower per group, worst 124
ps lower into the tracker (512 to 388 ps) and 43 ps into the entry buffers
of lane 2, because the muxes no longer sit where their inputs meet. Hold
into the macros rose by 1 to 4 ps.

Collar check
============

On R23 every group passes, and ``make collars-fault`` sees it fail when one
collar mux is moved to the far corner of the core::

   pass bist fetch: farthest collar cell 122.0 um from its controller, at most 150 (_125332_, mux of u_fetch.u_sq_ctx.g_bank[2].u_bank.u_mem.u_macro; 0 cells over)
   pass bist lanes_low: farthest collar cell 119.3 um from its controller, at most 150 (_111426_, compare of u_exchange.g_lane[1].u_lane.u_buffer_high.u_macro; 0 cells over)
   pass bist lanes_high: farthest collar cell 133.3 um from its controller, at most 150 (_121175_, compare of u_exchange.g_lane[2].u_lane.u_buffer_low.u_macro; 0 cells over)
   pass bist completion: farthest collar cell 137.4 um from its controller, at most 150 (_091079_, compare of u_exchange.u_cq_ctx.g_bank[3].u_bank.u_bank.u_macro; 0 cells over)

   moved _119542_ of u_fetch.u_sq_ctx.g_bank[0].u_bank.u_mem.u_macro to (413.80, 169.91) um
   FAIL bist fetch: farthest collar cell 444.6 um from its controller, at most 150 (_119542_, mux of u_fetch.u_sq_ctx.g_bank[0].u_bank.u_mem.u_macro; 1 cells over)

The first fault run counted the moved mux once for each of the nine collars
that it serves (``9 cells over``); the check now counts each cell once.

Sign-off's timing on R23
========================

Sign-off's slack check alone (``--only slack,clocks``) on the R23 layout
passed 54 of 54 items, with setup +2.0 ps at SS in func and bist mode
(``scan_in[14]`` to ``u_ahb_regs.phase_word[2]``, 11 to 13 ps below the
flow's figure for these port paths), hold +3.8 ps at SS in shift mode
(``scan_in[12]``) and +9.6 ps at FF. Both worst figures are the scan-input
window described above, and the margin is thin.

Views of R23
============

The views of R23 were built by ``make views`` on the layout of R23 (final
DEF MD5 digest 4270682f71ed5e9fba3756acb7c6aa0e, the digest that the
stand-alone constraints name) and equal those that the release run S8
rebuilt. ``make views-compare`` passes every model::

   func_ss: pass, no arc optimistic beyond the tolerance
   func_tt: pass, no arc optimistic beyond the tolerance
   func_ff: pass, no arc optimistic beyond the tolerance
   shift_ss: pass, no arc optimistic beyond the tolerance
   shift_ff: pass, no arc optimistic beyond the tolerance
   func_ss    input setup requirement     526    524      -4.4       4.4       -0.6           0            0  scan_in[7] (-4.4)
   func_ss    input hold requirement      526    516      -0.8       2.7       -0.6           0            0  cpl_data[126] (-0.8)

The eight chains that begin on hclk cells had their setup arcs raised by
353 to 356 ps at SS and 198 to 199 ps at FF. ``make views-readback`` gives,
in func mode::

   setup at SS, where the stand-alone delays assume that corner's insertion: the two agree within 49.35 ps over 1301 ports; no port reads more than 6.26 ps more slack stand-alone; between the two forms in OpenSTA at most 0.11 ps over the 1299 ports timed with the reference pins too
   hold at FF, where the stand-alone delays assume that corner's insertion: the two agree within 25.93 ps over 1291 ports; no port reads more than 9.03 ps more slack stand-alone; between the two forms in OpenSTA at most 0.00 ps over the 1291 ports timed with the reference pins too

The 49.35 ps is pessimism on the outputs, where the stand-alone values
leave out the clock reconvergence credit. Shift mode compares 243 ports,
because OpenSTA passes no rising edge through the clock gates that
``scan_en`` holds open, and there an input reads up to 14.29 ps more slack
stand-alone at SS setup. ``make views-insertion`` gives::

   ss clk: 21289 clock pins, 323.5 to 418.4 ps (94.9 ps spread), earliest u_fetch.u_issue.u_tracker.u_macro/rclk, latest u_exchange.u_intr_mod.g_bank[0].u_bank.u_macro/clk
   ss hclk: 272 clock pins, 348.6 to 417.2 ps (68.6 ps spread), earliest scan_lockup_7/CLK, latest u_ahb_regs.ctx_data[59]$_DFFE_PP_/CLK
   ff clk: 21289 clock pins, 191.6 to 249.9 ps (58.3 ps spread), earliest u_fetch.u_issue.u_tracker.u_macro/rclk, latest u_exchange.u_intr_mod.g_bank[0].u_bank.u_macro/clk
   ff hclk: 272 clock pins, 195.8 to 234.0 ps (38.2 ps spread), earliest scan_lockup_7/CLK, latest u_ahb_regs.ctx_data[13]$_DFFE_PP_/CLK
