set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set report_dir $::env(REPORT_DIR)
set top $::env(TOP)

# kit
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# floorplan
# The core height is that of the standing exchange-ID macro with its closed halos, and the
# core width holds the logic at the target utilization of the area that the macros and
# their halos leave. Both were derived from the netlist in macros.tcl up to RTL freeze, and
# the width is fixed since on the frozen netlist's value (run R18). The
# core starts 2.16 um inside the die, a common step of the rows (0.27 um) and the M4
# tracks (0.048 um), and every macro is moved onto the tracks of its pins.
set core_margin 2.16
set row_height 0.27
set width_step 0.54
set frozen_core_width 413.64
set lane_south_band 14.04
set hard_channel_masters {fakeregfile_128x64}
set row_end_keep 1.5
set halo_closed 1.0
set channel 12.0
set target_utilization 63.0
set utilization_tolerance 2.0
set placed_utilization_max 70.0

# the specification's outline, which the standing macros miss (design review L1)
set target_aspect 4.0
set aspect_tolerance 0.05
set lying_masters {fakeram7_2048x39}

# share of the standard-cell area that each region holds, in percent, with every gate
# counted in the unit of the registers that it connects
set logic_share {west 3.1 fetch 36.5 lanes 38.6 completion 21.8}

# macro roles: master, pattern on the instance name, region
set macro_roles {
    sq_ctx          fakeram_256x128    {sq_ctx}               fetch
    doorbell_fifo   fakeregfile_32x46  {doorbell}             fetch
    function_state  fakeregfile_128x64 {arbiter|func}         fetch
    tracker         fakeregfile_64x64  {issue|track}          fetch
    entry_buffer    fakeram_256x128    {lane}                 lanes
    staging         fakeregfile_64x64  {lane|cpl_post|stag}   lanes
    xid             fakeram7_2048x39   {xid}                  completion
    cq_ctx          fakeram_256x128    {cq_ctx}               completion
    moderation      fakeram7_256x32    {intr_mod|moder}       completion
}

# BIST groups: controller instance, the macro roles that it tests, and its lanes
set bist_groups {
    fetch       u_bist_fetch                    {sq_ctx doorbell_fifo function_state tracker}  {}
    lanes_low   u_bist_lanes_low                {entry_buffer staging}                         {0 1}
    lanes_high  g_lanes_high.u_bist_lanes_high  {entry_buffer staging}                         {2 3 4 5}
    completion  u_bist_completion               {xid cq_ctx moderation}                        {}
}
set bist_region_size 10.0
set collar_strip_width 2.16
set bist_max_distance 150.0
set collar_move_margin 5.0

# pins: per edge, the region that each group spans and its ports in order along the edge
# (west to east, south to north), every bus lowest bit first
set pin_layer(north) M5
set pin_layer(south) M5
set pin_layer(west) M4
set pin_layer(clock) M7
set clock_port clk
set pin_groups(north) {
    fetch       {db_valid db_ready db_data rm_arvalid rm_arready rm_araddr rm_arid rm_arlen rm_arsize rm_arburst}
    lanes       {rm_rvalid rm_rready rm_rid rm_rresp rm_rlast rm_rdata}
    completion  {wm_awvalid wm_awready wm_awaddr wm_awid wm_awlen wm_awsize wm_awburst wm_wvalid wm_wready
                 wm_wlast wm_wstrb wm_wdata wm_bvalid wm_bready wm_bid wm_bresp irq_valid irq_ready irq_function
                 irq_vector}
}
set pin_groups(south) {
    lanes       {wqe_valid wqe_ready wqe_last wqe_xid wqe_function wqe_queue wqe_data}
    completion  {cpl_valid cpl_ready cpl_xid cpl_data}
}
set pin_groups(west) {
    west        {scan_in scan_out scan_en test_mode bist_en bist_start bist_done bist_fail rst_n hresetn hclk
                 ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hreadyout ahb_hresp
                 ahb_hwdata ahb_hrdata}
}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# power grid
# Via arrays through V6 and V8 take the wider cut pitches that the kit's rule deck needs,
# which its technology LEF does not state.
set rail_width 0.018
set strap(M5) {width 0.12 spacing 0.072 pitch 10.8 offset 2.16}
# a pair every 40 M5 tracks over the register files, clear of their pin edge
set strap(M5_regfile) {width 0.12 spacing 0.072 pitch 1.92 offset 1.056}
# the via stacks from M5 to M8 take the M8 width for their M6 pads, which rule M6.W.2 of the
# kit's deck limits to 640 nm
set strap(M8) {width 0.576 spacing 1.584 pitch 4.32 offset 1.08}
set strap(M9) {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set cut_pitch(V6) {0.34 0.08}
set cut_pitch(V8) 0.114

# scan
set scan_chains 16
set scan_balance 0.10
set scan_passes 2
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_master DLLx1_ASAP7_75t_R
set scan_enable_port scan_en
set test_mode_port test_mode
set async_ports {rst_n hresetn}

# placement
set place_density 0.68
set setup_goal_ps -48.0

# clock tree
# The tree is planned on M5, whose resistance is about a third of the platform's estimate
# for clock wires. Skew is bounded because the tree builder otherwise spends it on setup.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pins {clk rclk wclk}
# a macro's clock pins load 25 fF each
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_feed BUFx12_ASAP7_75t_L
set macro_feed_spread 10
set clock_branch_max 100
set clock_branch_buffer BUFx12_ASAP7_75t_L
set clock_wide_span 60
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_delay_step 15
set clock_delay_max 16
set collar_select_port bist_en
set shift_clocks {clk hclk}
set setup_margin 10
set hold_margin 10
set slew_margin 10

# routing
set route_layer_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set eco_hold_margin 10
# sign-off's extraction read 9.2 ps less than the flow's on the worst path of run S3
set eco_setup_margin 12
set rcx_rules $platform/rcx_patterns.rules

# final
# The kit's fakerams and fakeregfiles come with no layout, so their cells stay empty.
set gds_allow_empty {fake.*}
