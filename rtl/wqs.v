module wqs #(
  parameter LANES = 4
) (
  input clk,
  input rst_n,
  input hclk,
  input hresetn,

  input db_valid,
  output db_ready,
  input [31:0] db_data,

  output rm_arvalid,
  input rm_arready,
  output [63:0] rm_araddr,
  output [7:0] rm_arid,
  output [7:0] rm_arlen,
  output [2:0] rm_arsize,
  output [1:0] rm_arburst,
  input rm_rvalid,
  output rm_rready,
  input [255:0] rm_rdata,
  input [7:0] rm_rid,
  input [1:0] rm_rresp,
  input rm_rlast,

  output wm_awvalid,
  input wm_awready,
  output [63:0] wm_awaddr,
  output [2:0] wm_awid,
  output [7:0] wm_awlen,
  output [2:0] wm_awsize,
  output [1:0] wm_awburst,
  output wm_wvalid,
  input wm_wready,
  output [255:0] wm_wdata,
  output [31:0] wm_wstrb,
  output wm_wlast,
  input wm_bvalid,
  output wm_bready,
  input [2:0] wm_bid,
  input [1:0] wm_bresp,

  output irq_valid,
  input irq_ready,
  output [6:0] irq_function,
  output [10:0] irq_vector,

  output wqe_valid,
  input wqe_ready,
  output [255:0] wqe_data,
  output wqe_last,
  output [11:0] wqe_xid,
  output [6:0] wqe_function,
  output [2:0] wqe_queue,

  input cpl_valid,
  output cpl_ready,
  input [127:0] cpl_data,
  input [11:0] cpl_xid,

  input ahb_hsel,
  input [15:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output [31:0] ahb_hrdata,
  output ahb_hreadyout,
  output ahb_hresp,

  // scan chains are stitched after the floorplan, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0] scan_out,
  input scan_en,
  input test_mode,

  input bist_en,
  input bist_start,
  output bist_done,
  output bist_fail
);

  localparam FETCH_MACROS = 9;
  localparam LOW_MACROS = 6;
  localparam HIGH_MACROS = 3 * LANES - 6;
  localparam COMPLETION_MACROS = 10;
  localparam MACROS = FETCH_MACROS + 3 * LANES + COMPLETION_MACROS;

  wire rst;
  wire hrst;
  wire init_busy;
  wire [10:0] init_index;

  wire request;
  wire request_write;
  wire [2:0] request_target;
  wire [9:0] request_index;
  wire [127:0] request_wdata;
  wire response;
  wire response_error;
  wire [127:0] response_rdata;
  wire core_ready;
  wire core_in_reset;
  wire core_idle;
  wire core_bist_done;
  wire core_bist_fail;

  wire cfg_valid;
  wire cfg_write;
  wire [2:0] cfg_target;
  wire [9:0] cfg_index;
  wire [127:0] cfg_wdata;
  wire cfg_done_0;
  wire cfg_done_1;
  wire cfg_done_2;
  wire cfg_done_3;
  wire cfg_done_4;
  wire cfg_done_5;
  wire [127:0] cfg_rdata_0;
  wire [127:0] cfg_rdata_1;
  wire [127:0] cfg_rdata_2;
  wire [127:0] cfg_rdata_3;
  wire [127:0] cfg_rdata_4;
  wire [31:0] cfg_rdata_5;

  wire control_run;
  wire control_quiesce;
  wire status_idle;

  wire rdat_valid;
  wire [2:0] rdat_lane;
  wire [6:0] rdat_slot;
  wire rdat_beat;
  wire [255:0] rdat_data;
  wire rdat_error;
  wire [6:0] rdat_function;
  wire [2:0] rdat_queue;
  wire [LANES-1:0] slot_avail;
  wire [LANES*7-1:0] slot_id;
  wire [LANES-1:0] slot_take;
  wire [LANES-1:0] charge_valid;
  wire [LANES*7-1:0] charge_function;
  wire [LANES*23-1:0] charge_units;
  wire [LANES-1:0] charge_return;
  wire [LANES-1:0] charge_ready;
  wire ret_valid;
  wire [6:0] ret_function;
  wire ret_ready;
  wire qerr_valid;
  wire [9:0] qerr_queue;
  wire qerr_ready;
  wire cqdb_valid;
  wire [9:0] cqdb_queue;
  wire [15:0] cqdb_head;
  wire cqdb_ready;
  wire credit_valid;
  wire [9:0] credit_queue;
  wire [16:0] credit_count;
  wire credit_ready;
  wire fetch_idle;
  wire data_idle;
  wire ev_stale;
  wire ev_rerr;
  wire ev_berr;
  wire ev_badxid;
  wire ev_cqdrop;
  wire [15:0] round;

  wire bist_ce_g0;
  wire bist_we_g0;
  wire [10:0] bist_addr_g0;
  wire bist_data_g0;
  wire bist_check_g0;
  wire bist_expect_g0;
  wire bist_clear_g0;
  wire bist_ce_g1;
  wire bist_we_g1;
  wire [10:0] bist_addr_g1;
  wire bist_data_g1;
  wire bist_check_g1;
  wire bist_expect_g1;
  wire bist_clear_g1;
  wire bist_ce_g2;
  wire bist_we_g2;
  wire [10:0] bist_addr_g2;
  wire bist_data_g2;
  wire bist_check_g2;
  wire bist_expect_g2;
  wire bist_clear_g2;
  wire bist_ce_g3;
  wire bist_we_g3;
  wire [10:0] bist_addr_g3;
  wire bist_data_g3;
  wire bist_check_g3;
  wire bist_expect_g3;
  wire bist_clear_g3;
  wire [FETCH_MACROS-1:0] bist_error_fetch;
  wire [3*LANES-1:0] bist_error_lanes;
  wire [COMPLETION_MACROS-1:0] bist_error_cpl;
  wire [3:0] group_done;
  wire [3:0] group_fail;
  wire [FETCH_MACROS-1:0] pass_fetch;
  wire [FETCH_MACROS-1:0] fail_fetch;
  wire [LOW_MACROS-1:0] pass_low;
  wire [LOW_MACROS-1:0] fail_low;
  wire [COMPLETION_MACROS-1:0] pass_cpl;
  wire [COMPLETION_MACROS-1:0] fail_cpl;
  wire [MACROS-1:0] macro_pass;
  wire [MACROS-1:0] macro_fail;

  assign scan_out = 16'd0;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync u_fabric_reset (
    .clk(hclk),
    .reset_n_in(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  // bist_en is static while the core is idle; the flops that act on it take it through one
  // synchronizer, so the sweep, the reset of fetch control and the BIST controllers see it change
  // in the same cycle
  wire bist_mode;

  sync2 u_bist_mode_sync (
    .clk(clk),
    .d(bist_en),
    .q(bist_mode)
  );

  init_sweep u_init_sweep (
    .clk(clk),
    .rst(rst),
    .bist_mode(bist_mode),
    .init_busy(init_busy),
    .init_index(init_index)
  );

  // configuration
  ahb_regs #(
    .LANES(LANES),
    .MACROS(MACROS)
  ) u_ahb_regs (
    .hclk(hclk),
    .hrst(hrst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .response(response),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .core_in_reset(core_in_reset),
    .core_idle(core_idle),
    .core_bist_done(core_bist_done),
    .core_bist_fail(core_bist_fail)
  );

  cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .hrst(hrst),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .response(response),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .core_in_reset(core_in_reset),
    .core_idle(core_idle),
    .core_bist_done(core_bist_done),
    .core_bist_fail(core_bist_fail),
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .status_idle(status_idle),
    .status_bist_done(bist_done),
    .status_bist_fail(bist_fail),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done({cfg_done_5, cfg_done_4, cfg_done_3, cfg_done_2, cfg_done_1, cfg_done_0}),
    .cfg_rdata({96'd0, cfg_rdata_5, cfg_rdata_4, cfg_rdata_3, cfg_rdata_2, cfg_rdata_1, cfg_rdata_0})
  );

  core_regs #(
    .MACROS(MACROS)
  ) u_core_regs (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata[4:0]),
    .cfg_done(cfg_done_5),
    .cfg_rdata(cfg_rdata_5),
    .ev_rerr(ev_rerr),
    .ev_berr(ev_berr),
    .ev_stale(ev_stale),
    .ev_badxid(ev_badxid),
    .ev_cqdrop(ev_cqdrop),
    .fetch_idle(fetch_idle),
    .data_idle(data_idle),
    .round(round),
    .bist_group_done(group_done),
    .bist_group_fail(group_fail),
    .bist_macro_pass(macro_pass),
    .bist_macro_fail(macro_fail),
    .control_run(control_run),
    .control_quiesce(control_quiesce),
    .status_idle(status_idle),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // handshake outputs
  // Every valid and ready output is held low from the rst_n and bist_en pins, because their
  // registers keep their power-up state until the synchronized reset reaches them, and the
  // synchronized bist_en reaches them some cycles after the pin. A partner would take that state
  // as a transfer.
  wire db_ready_core;
  wire rm_arvalid_core;
  wire rm_rready_core;
  wire wm_awvalid_core;
  wire wm_wvalid_core;
  wire wm_bready_core;
  wire irq_valid_core;
  wire wqe_valid_core;
  wire cpl_ready_core;

  assign db_ready = db_ready_core & rst_n & ~bist_en;
  assign rm_arvalid = rm_arvalid_core & rst_n & ~bist_en;
  assign rm_rready = rm_rready_core & rst_n & ~bist_en;
  assign wm_awvalid = wm_awvalid_core & rst_n & ~bist_en;
  assign wm_wvalid = wm_wvalid_core & rst_n & ~bist_en;
  assign wm_bready = wm_bready_core & rst_n & ~bist_en;
  assign irq_valid = irq_valid_core & rst_n & ~bist_en;
  assign wqe_valid = wqe_valid_core & rst_n & ~bist_en;
  assign cpl_ready = cpl_ready_core & rst_n & ~bist_en;

  // partitions
  fetch_ctrl #(
    .LANES(LANES)
  ) u_fetch (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .scan_en(scan_en),
    .run(control_run),
    .quiesce(control_quiesce),
    .db_valid(db_valid),
    .db_ready(db_ready_core),
    .db_data(db_data),
    .rm_arvalid(rm_arvalid_core),
    .rm_arready(rm_arready),
    .rm_araddr(rm_araddr),
    .rm_arid(rm_arid),
    .rm_arlen(rm_arlen),
    .rm_arsize(rm_arsize),
    .rm_arburst(rm_arburst),
    .rm_rvalid(rm_rvalid),
    .rm_rready(rm_rready_core),
    .rm_rdata(rm_rdata),
    .rm_rid(rm_rid),
    .rm_rresp(rm_rresp),
    .rm_rlast(rm_rlast),
    .rdat_valid(rdat_valid),
    .rdat_lane(rdat_lane),
    .rdat_slot(rdat_slot),
    .rdat_beat(rdat_beat),
    .rdat_data(rdat_data),
    .rdat_error(rdat_error),
    .rdat_function(rdat_function),
    .rdat_queue(rdat_queue),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .slot_take(slot_take),
    .charge_valid(charge_valid),
    .charge_function(charge_function),
    .charge_units(charge_units),
    .charge_return(charge_return),
    .charge_ready(charge_ready),
    .ret_valid(ret_valid),
    .ret_function(ret_function),
    .ret_ready(ret_ready),
    .qerr_valid(qerr_valid),
    .qerr_queue(qerr_queue),
    .qerr_ready(qerr_ready),
    .cqdb_valid(cqdb_valid),
    .cqdb_queue(cqdb_queue),
    .cqdb_head(cqdb_head),
    .cqdb_ready(cqdb_ready),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_ready(credit_ready),
    .fetch_idle(fetch_idle),
    .ev_stale(ev_stale),
    .round(round),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done_0(cfg_done_0),
    .cfg_rdata_0(cfg_rdata_0),
    .cfg_done_2(cfg_done_2),
    .cfg_rdata_2(cfg_rdata_2),
    .cfg_done_3(cfg_done_3),
    .cfg_rdata_3(cfg_rdata_3),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_ce(bist_ce_g0),
    .bist_we(bist_we_g0),
    .bist_addr(bist_addr_g0),
    .bist_data(bist_data_g0),
    .bist_check(bist_check_g0),
    .bist_expect(bist_expect_g0),
    .bist_clear(bist_clear_g0),
    .bist_error(bist_error_fetch)
  );

  exchange_ctrl #(
    .LANES(LANES)
  ) u_exchange (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .scan_en(scan_en),
    .quiesce(control_quiesce),
    .wm_awvalid(wm_awvalid_core),
    .wm_awready(wm_awready),
    .wm_awaddr(wm_awaddr),
    .wm_awid(wm_awid),
    .wm_awlen(wm_awlen),
    .wm_awsize(wm_awsize),
    .wm_awburst(wm_awburst),
    .wm_wvalid(wm_wvalid_core),
    .wm_wready(wm_wready),
    .wm_wdata(wm_wdata),
    .wm_wstrb(wm_wstrb),
    .wm_wlast(wm_wlast),
    .wm_bvalid(wm_bvalid),
    .wm_bready(wm_bready_core),
    .wm_bid(wm_bid),
    .wm_bresp(wm_bresp),
    .irq_valid(irq_valid_core),
    .irq_ready(irq_ready),
    .irq_function(irq_function),
    .irq_vector(irq_vector),
    .wqe_valid(wqe_valid_core),
    .wqe_ready(wqe_ready),
    .wqe_data(wqe_data),
    .wqe_last(wqe_last),
    .wqe_xid(wqe_xid),
    .wqe_function(wqe_function),
    .wqe_queue(wqe_queue),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready_core),
    .cpl_data(cpl_data),
    .cpl_xid(cpl_xid),
    .rdat_valid(rdat_valid),
    .rdat_lane(rdat_lane),
    .rdat_slot(rdat_slot),
    .rdat_beat(rdat_beat),
    .rdat_data(rdat_data),
    .rdat_error(rdat_error),
    .rdat_function(rdat_function),
    .rdat_queue(rdat_queue),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .slot_take(slot_take),
    .charge_valid(charge_valid),
    .charge_function(charge_function),
    .charge_units(charge_units),
    .charge_return(charge_return),
    .charge_ready(charge_ready),
    .ret_valid(ret_valid),
    .ret_function(ret_function),
    .ret_ready(ret_ready),
    .qerr_valid(qerr_valid),
    .qerr_queue(qerr_queue),
    .qerr_ready(qerr_ready),
    .cqdb_valid(cqdb_valid),
    .cqdb_queue(cqdb_queue),
    .cqdb_head(cqdb_head),
    .cqdb_ready(cqdb_ready),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_ready(credit_ready),
    .data_idle(data_idle),
    .ev_rerr(ev_rerr),
    .ev_berr(ev_berr),
    .ev_badxid(ev_badxid),
    .ev_cqdrop(ev_cqdrop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done_1(cfg_done_1),
    .cfg_rdata_1(cfg_rdata_1),
    .cfg_done_4(cfg_done_4),
    .cfg_rdata_4(cfg_rdata_4),
    .bist_en_g1(bist_en),
    .bist_ce_g1(bist_ce_g1),
    .bist_we_g1(bist_we_g1),
    .bist_addr_g1(bist_addr_g1),
    .bist_data_g1(bist_data_g1),
    .bist_check_g1(bist_check_g1),
    .bist_expect_g1(bist_expect_g1),
    .bist_clear_g1(bist_clear_g1),
    .bist_en_g2(bist_en),
    .bist_ce_g2(bist_ce_g2),
    .bist_we_g2(bist_we_g2),
    .bist_addr_g2(bist_addr_g2),
    .bist_data_g2(bist_data_g2),
    .bist_check_g2(bist_check_g2),
    .bist_expect_g2(bist_expect_g2),
    .bist_clear_g2(bist_clear_g2),
    .bist_en_g3(bist_en),
    .bist_ce_g3(bist_ce_g3),
    .bist_we_g3(bist_we_g3),
    .bist_addr_g3(bist_addr_g3),
    .bist_data_g3(bist_data_g3),
    .bist_check_g3(bist_check_g3),
    .bist_expect_g3(bist_expect_g3),
    .bist_clear_g3(bist_clear_g3),
    .bist_error_lanes(bist_error_lanes),
    .bist_error_cpl(bist_error_cpl)
  );

  // memory bist, one controller per floorplan region; the collars take their
  // select straight from the bist_en pin, a static input that each timing mode sets
  bist_ctrl #(
    .MACROS(FETCH_MACROS),
    .DEPTH(256)
  ) u_bist_fetch (
    .clk(clk),
    .rst(rst),
    .mode(bist_mode),
    .start(bist_start),
    .bist_ce(bist_ce_g0),
    .bist_we(bist_we_g0),
    .bist_addr(bist_addr_g0),
    .bist_data(bist_data_g0),
    .bist_check(bist_check_g0),
    .bist_expect(bist_expect_g0),
    .bist_clear(bist_clear_g0),
    .bist_error(bist_error_fetch),
    .done(group_done[0]),
    .fail(group_fail[0]),
    .macro_pass(pass_fetch),
    .macro_fail(fail_fetch)
  );

  bist_ctrl #(
    .MACROS(LOW_MACROS),
    .DEPTH(256)
  ) u_bist_lanes_low (
    .clk(clk),
    .rst(rst),
    .mode(bist_mode),
    .start(bist_start),
    .bist_ce(bist_ce_g1),
    .bist_we(bist_we_g1),
    .bist_addr(bist_addr_g1),
    .bist_data(bist_data_g1),
    .bist_check(bist_check_g1),
    .bist_expect(bist_expect_g1),
    .bist_clear(bist_clear_g1),
    .bist_error(bist_error_lanes[LOW_MACROS-1:0]),
    .done(group_done[1]),
    .fail(group_fail[1]),
    .macro_pass(pass_low),
    .macro_fail(fail_low)
  );

  bist_ctrl #(
    .MACROS(COMPLETION_MACROS),
    .DEPTH(2048)
  ) u_bist_completion (
    .clk(clk),
    .rst(rst),
    .mode(bist_mode),
    .start(bist_start),
    .bist_ce(bist_ce_g3),
    .bist_we(bist_we_g3),
    .bist_addr(bist_addr_g3),
    .bist_data(bist_data_g3),
    .bist_check(bist_check_g3),
    .bist_expect(bist_expect_g3),
    .bist_clear(bist_clear_g3),
    .bist_error(bist_error_cpl),
    .done(group_done[3]),
    .fail(group_fail[3]),
    .macro_pass(pass_cpl),
    .macro_fail(fail_cpl)
  );

  // lanes 2 and up form the second lane group, absent at two lanes
  generate
    if (LANES > 2) begin : g_lanes_high
      wire [HIGH_MACROS-1:0] pass_high;
      wire [HIGH_MACROS-1:0] fail_high;

      bist_ctrl #(
        .MACROS(HIGH_MACROS),
        .DEPTH(256)
      ) u_bist_lanes_high (
        .clk(clk),
        .rst(rst),
        .mode(bist_mode),
        .start(bist_start),
            .bist_ce(bist_ce_g2),
        .bist_we(bist_we_g2),
        .bist_addr(bist_addr_g2),
        .bist_data(bist_data_g2),
        .bist_check(bist_check_g2),
        .bist_expect(bist_expect_g2),
        .bist_clear(bist_clear_g2),
        .bist_error(bist_error_lanes[3*LANES-1:LOW_MACROS]),
        .done(group_done[2]),
        .fail(group_fail[2]),
        .macro_pass(pass_high),
        .macro_fail(fail_high)
      );

      assign macro_pass = {pass_cpl, pass_high, pass_low, pass_fetch};
      assign macro_fail = {fail_cpl, fail_high, fail_low, fail_fetch};
    end else begin : g_lanes_two
      assign bist_ce_g2 = 1'b0;
      assign bist_we_g2 = 1'b0;
      assign bist_addr_g2 = 11'd0;
      assign bist_data_g2 = 1'b0;
      assign bist_check_g2 = 1'b0;
      assign bist_expect_g2 = 1'b0;
      assign bist_clear_g2 = 1'b0;
      assign group_done[2] = 1'b1;
      assign group_fail[2] = 1'b0;
      assign macro_pass = {pass_cpl, pass_low, pass_fetch};
      assign macro_fail = {fail_cpl, fail_low, fail_fetch};
    end
  endgenerate

endmodule
