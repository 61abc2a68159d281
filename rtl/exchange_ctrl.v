module exchange_ctrl #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,
  input scan_en,
  input quiesce,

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

  input rdat_valid,
  input [2:0] rdat_lane,
  input [6:0] rdat_slot,
  input rdat_beat,
  input [255:0] rdat_data,
  input rdat_error,
  input [6:0] rdat_function,
  input [2:0] rdat_queue,
  output [LANES-1:0] slot_avail,
  output [LANES*7-1:0] slot_id,
  input [LANES-1:0] slot_take,
  output [LANES-1:0] charge_valid,
  output [LANES*7-1:0] charge_function,
  output [LANES*23-1:0] charge_units,
  output [LANES-1:0] charge_return,
  input [LANES-1:0] charge_ready,
  output ret_valid,
  output [6:0] ret_function,
  input ret_ready,
  output qerr_valid,
  output [9:0] qerr_queue,
  input qerr_ready,
  input cqdb_valid,
  input [9:0] cqdb_queue,
  input [15:0] cqdb_head,
  output cqdb_ready,
  output credit_valid,
  output [9:0] credit_queue,
  output [16:0] credit_count,
  input credit_ready,
  output reg data_idle,
  output ev_rerr,
  output ev_berr,
  output ev_badxid,
  output ev_cqdrop,

  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  // bits 127:116 are reserved in both targets
  /* verilator lint_off UNUSEDSIGNAL */
  input [127:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output cfg_done_1,
  output [127:0] cfg_rdata_1,
  output cfg_done_4,
  output [127:0] cfg_rdata_4,

  input bist_en_g1,
  input bist_ce_g1,
  input bist_we_g1,
  input [10:0] bist_addr_g1,
  input bist_data_g1,
  input bist_check_g1,
  input bist_expect_g1,
  input bist_clear_g1,
  input bist_en_g2,
  input bist_ce_g2,
  input bist_we_g2,
  input [10:0] bist_addr_g2,
  input bist_data_g2,
  input bist_check_g2,
  input bist_expect_g2,
  input bist_clear_g2,
  input bist_en_g3,
  input bist_ce_g3,
  input bist_we_g3,
  input [10:0] bist_addr_g3,
  input bist_data_g3,
  input bist_check_g3,
  input bist_expect_g3,
  input bist_clear_g3,
  output [3*LANES-1:0] bist_error_lanes,
  output [9:0] bist_error_cpl
);

  localparam LANE_BITS = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;

  wire order_room;
  wire [LANES-1:0] xid_request;
  wire [LANES*7-1:0] xid_function;
  wire [LANES*3-1:0] xid_queue;
  wire [LANES-1:0] xid_grant;
  wire [11:0] xid_id;
  wire [LANES-1:0] rerr_request;
  wire [LANES*10-1:0] rerr_queue;
  wire [LANES-1:0] rerr_done;
  wire [LANES-1:0] rerr_valid;
  wire [LANES-1:0] rerr_grant;
  wire [LANES-1:0] dlv_ready;
  wire [LANES-1:0] dlv_last;
  wire [LANES-1:0] dlv_discard;
  wire [LANES*256-1:0] dlv_data;
  wire [LANES*12-1:0] dlv_xid;
  wire [LANES*7-1:0] dlv_function;
  wire [LANES*3-1:0] dlv_queue;
  wire [LANES-1:0] dlv_take;
  wire [LANES-1:0] lane_idle;

  wire [LANES-1:0] stage_space;
  wire [LANES*4-1:0] stage_entry;
  wire [LANES-1:0] stage_reserve;
  wire [LANES-1:0] stage_we;
  wire [LANES*6-1:0] stage_address;
  wire [LANES*64-1:0] stage_wdata;
  wire [LANES-1:0] stage_done;
  wire [LANES-1:0] stage_drop;
  wire [LANES-1:0] post_valid;
  wire [LANES*60-1:0] post_address;
  wire [LANES*128-1:0] post_data;
  wire [LANES-1:0] post_done;
  wire [LANES-1:0] post_ready;
  wire [LANES-1:0] post_take;
  wire [LANES-1:0] b_read;
  wire [LANES*22-1:0] b_tag;
  wire [LANES-1:0] b_pending;
  wire [LANES-1:0] b_waiting;
  wire [LANES-1:0] post_idle;

  // fetch lanes and their completion staging
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire bist_en;
      wire bist_ce;
      wire bist_we;
      wire [10:0] bist_addr;
      wire bist_data;
      wire bist_check;
      wire bist_expect;
      wire bist_clear;

      // lanes 0 and 1 are tested by group 1, the others by group 2
      assign bist_en = (l < 2) ? bist_en_g1 : bist_en_g2;
      assign bist_ce = (l < 2) ? bist_ce_g1 : bist_ce_g2;
      assign bist_we = (l < 2) ? bist_we_g1 : bist_we_g2;
      assign bist_addr = (l < 2) ? bist_addr_g1 : bist_addr_g2;
      assign bist_data = (l < 2) ? bist_data_g1 : bist_data_g2;
      assign bist_check = (l < 2) ? bist_check_g1 : bist_check_g2;
      assign bist_expect = (l < 2) ? bist_expect_g1 : bist_expect_g2;
      assign bist_clear = (l < 2) ? bist_clear_g1 : bist_clear_g2;

      lane #(
        .LANE(l)
      ) u_lane (
        .clk(clk),
        .rst(rst),
        .init_busy(init_busy),
        .scan_en(scan_en),
        .rdat_valid(rdat_valid),
        .rdat_lane(rdat_lane),
        .rdat_slot(rdat_slot),
        .rdat_beat(rdat_beat),
        .rdat_data(rdat_data),
        .rdat_error(rdat_error),
        .rdat_function(rdat_function),
        .rdat_queue(rdat_queue),
        .order_room(order_room),
        .slot_avail(slot_avail[l]),
        .slot_id(slot_id[l*7 +: 7]),
        .slot_take(slot_take[l]),
        .charge_valid(charge_valid[l]),
        .charge_function(charge_function[l*7 +: 7]),
        .charge_units(charge_units[l*23 +: 23]),
        .charge_return(charge_return[l]),
        .charge_ready(charge_ready[l]),
        .xid_request(xid_request[l]),
        .xid_function(xid_function[l*7 +: 7]),
        .xid_queue(xid_queue[l*3 +: 3]),
        .xid_grant(xid_grant[l]),
        .xid_id(xid_id),
        .rerr_request(rerr_request[l]),
        .rerr_queue(rerr_queue[l*10 +: 10]),
        .rerr_grant(rerr_done[l]),
        .dlv_ready(dlv_ready[l]),
        .dlv_last(dlv_last[l]),
        .dlv_discard(dlv_discard[l]),
        .dlv_data(dlv_data[l*256 +: 256]),
        .dlv_xid(dlv_xid[l*12 +: 12]),
        .dlv_function(dlv_function[l*7 +: 7]),
        .dlv_queue(dlv_queue[l*3 +: 3]),
        .dlv_take(dlv_take[l]),
        .lane_idle(lane_idle[l]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_error(bist_error_lanes[l*3 +: 2])
      );

      cpl_post u_post (
        .clk(clk),
        .rst(rst),
        .init_busy(init_busy),
        .scan_en(scan_en),
        .stage_reserve(stage_reserve[l]),
        .stage_entry(stage_entry[l*4 +: 4]),
        .stage_space(stage_space[l]),
        .stage_we(stage_we[l]),
        .stage_address(stage_address[l*6 +: 6]),
        .stage_wdata(stage_wdata[l*64 +: 64]),
        .stage_done(stage_done[l]),
        .stage_drop(stage_drop[l]),
        .post_valid(post_valid[l]),
        .post_address(post_address[l*60 +: 60]),
        .post_data(post_data[l*128 +: 128]),
        .post_take(post_done[l]),
        .b_read(b_read[l]),
        .b_tag(b_tag[l*22 +: 22]),
        .b_pending(b_pending[l]),
        .b_waiting(b_waiting[l]),
        .post_idle(post_idle[l]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_error(bist_error_lanes[l*3 + 2])
      );

      // the read-error report and the post offer reach the completion region through a register
      // each way. The data stays in the source's flops until the grant returns.
      request_hop u_rerr_hop (
        .clk(clk),
        .rst(rst),
        .init_busy(init_busy),
        .source_request(rerr_request[l]),
        .source_done(rerr_done[l]),
        .sink_valid(rerr_valid[l]),
        .sink_grant(rerr_grant[l])
      );

      request_hop u_post_hop (
        .clk(clk),
        .rst(rst),
        .init_busy(init_busy),
        .source_request(post_valid[l]),
        .source_done(post_done[l]),
        .sink_valid(post_ready[l]),
        .sink_grant(post_take[l])
      );
    end
  endgenerate

  // delivery in slot_take order
  wire dlv_idle;

  dlv_mux #(
    .LANES(LANES),
    .LANE_BITS(LANE_BITS)
  ) u_dlv (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .scan_en(scan_en),
    .slot_take(slot_take),
    .order_room(order_room),
    .lane_ready(dlv_ready),
    .lane_last(dlv_last),
    .lane_discard(dlv_discard),
    .lane_data(dlv_data),
    .lane_xid(dlv_xid),
    .lane_function(dlv_function),
    .lane_queue(dlv_queue),
    .lane_take(dlv_take),
    .wqe_valid(wqe_valid),
    .wqe_ready(wqe_ready),
    .wqe_data(wqe_data),
    .wqe_last(wqe_last),
    .wqe_xid(wqe_xid),
    .wqe_function(wqe_function),
    .wqe_queue(wqe_queue),
    .dlv_idle(dlv_idle)
  );

  // exchange ids
  wire lookup_valid;
  wire [11:0] lookup_id;
  wire lookup_ready;
  wire result_valid;
  wire result_found;
  wire [6:0] result_function;
  wire [2:0] result_queue;
  wire [2:0] result_lane;
  wire xid_idle;

  xid #(
    .LANES(LANES)
  ) u_xid (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .alloc_request(xid_request),
    .alloc_function(xid_function),
    .alloc_queue(xid_queue),
    .alloc_grant(xid_grant),
    .alloc_id(xid_id),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_found(result_found),
    .result_function(result_function),
    .result_queue(result_queue),
    .result_lane(result_lane),
    .xid_idle(xid_idle),
    .bist_en(bist_en_g3),
    .bist_ce(bist_ce_g3),
    .bist_we(bist_we_g3),
    .bist_addr(bist_addr_g3),
    .bist_data(bist_data_g3),
    .bist_check(bist_check_g3),
    .bist_expect(bist_expect_g3),
    .bist_clear(bist_clear_g3),
    .bist_error(bist_error_cpl[1:0])
  );

  // completion routing and slot allocation
  wire alloc_valid;
  wire [9:0] alloc_queue;
  wire alloc_ready;
  wire alloc_done;
  wire alloc_ok;
  wire [59:0] alloc_address;
  wire alloc_phase;
  wire [10:0] alloc_vector;
  wire alloc_ie;
  wire route_idle;

  cpl_route #(
    .LANES(LANES)
  ) u_route (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_xid(cpl_xid),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_found(result_found),
    .result_function(result_function),
    .result_queue(result_queue),
    .result_lane(result_lane),
    .ret_valid(ret_valid),
    .ret_function(ret_function),
    .ret_ready(ret_ready),
    .alloc_valid(alloc_valid),
    .alloc_queue(alloc_queue),
    .alloc_ready(alloc_ready),
    .alloc_done(alloc_done),
    .alloc_ok(alloc_ok),
    .alloc_address(alloc_address),
    .alloc_phase(alloc_phase),
    .alloc_vector(alloc_vector),
    .alloc_ie(alloc_ie),
    .stage_space(stage_space),
    .stage_entry(stage_entry),
    .stage_reserve(stage_reserve),
    .stage_we(stage_we),
    .stage_address(stage_address),
    .stage_wdata(stage_wdata),
    .stage_done(stage_done),
    .stage_drop(stage_drop),
    .ev_badxid(ev_badxid),
    .ev_cqdrop(ev_cqdrop),
    .route_idle(route_idle)
  );

  // write master and responses
  wire mod_valid;
  wire [9:0] mod_queue;
  wire [10:0] mod_vector;
  wire mod_ie;
  wire mod_ready;
  wire berr_valid;
  wire [9:0] berr_queue;
  wire berr_ready;
  wire wm_idle;

  wm_port #(
    .LANES(LANES)
  ) u_wm (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .scan_en(scan_en),
    .post_valid(post_ready),
    .post_address(post_address),
    .post_data(post_data),
    .post_take(post_take),
    .b_read(b_read),
    .b_tag(b_tag),
    .b_pending(b_pending),
    .b_waiting(b_waiting),
    .wm_awvalid(wm_awvalid),
    .wm_awready(wm_awready),
    .wm_awaddr(wm_awaddr),
    .wm_awid(wm_awid),
    .wm_awlen(wm_awlen),
    .wm_awsize(wm_awsize),
    .wm_awburst(wm_awburst),
    .wm_wvalid(wm_wvalid),
    .wm_wready(wm_wready),
    .wm_wdata(wm_wdata),
    .wm_wstrb(wm_wstrb),
    .wm_wlast(wm_wlast),
    .wm_bvalid(wm_bvalid),
    .wm_bready(wm_bready),
    .wm_bid(wm_bid),
    .wm_bresp(wm_bresp),
    .mod_valid(mod_valid),
    .mod_queue(mod_queue),
    .mod_vector(mod_vector),
    .mod_ie(mod_ie),
    .mod_ready(mod_ready),
    .berr_valid(berr_valid),
    .berr_queue(berr_queue),
    .berr_ready(berr_ready),
    .ev_berr(ev_berr),
    .wm_idle(wm_idle)
  );

  // completion context
  wire timer_valid;
  wire [9:0] timer_queue;
  wire timer_ready;
  wire irq_space;
  wire irq_push;
  wire [6:0] irq_push_function;
  wire [10:0] irq_push_vector;
  wire cq_idle;

  cq_ctx #(
    .LANES(LANES)
  ) u_cq_ctx (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata[115:4]),
    .cfg_done_1(cfg_done_1),
    .cfg_rdata_1(cfg_rdata_1),
    .alloc_valid(alloc_valid),
    .alloc_queue(alloc_queue),
    .alloc_ready(alloc_ready),
    .alloc_done(alloc_done),
    .alloc_ok(alloc_ok),
    .alloc_address(alloc_address),
    .alloc_phase(alloc_phase),
    .alloc_vector(alloc_vector),
    .alloc_ie(alloc_ie),
    .cqdb_valid(cqdb_valid),
    .cqdb_queue(cqdb_queue),
    .cqdb_head(cqdb_head),
    .cqdb_ready(cqdb_ready),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_ready(credit_ready),
    .rerr_request(rerr_valid),
    .rerr_queue(rerr_queue),
    .rerr_grant(rerr_grant),
    .timer_valid(timer_valid),
    .timer_queue(timer_queue),
    .timer_ready(timer_ready),
    .berr_valid(berr_valid),
    .berr_queue(berr_queue),
    .berr_ready(berr_ready),
    .irq_space(irq_space),
    .irq_push(irq_push),
    .irq_push_function(irq_push_function),
    .irq_push_vector(irq_push_vector),
    .qerr_valid(qerr_valid),
    .qerr_queue(qerr_queue),
    .qerr_ready(qerr_ready),
    .ev_rerr(ev_rerr),
    .cq_idle(cq_idle),
    .bist_en(bist_en_g3),
    .bist_ce(bist_ce_g3),
    .bist_we(bist_we_g3),
    .bist_addr(bist_addr_g3),
    .bist_data(bist_data_g3),
    .bist_check(bist_check_g3),
    .bist_expect(bist_expect_g3),
    .bist_clear(bist_clear_g3),
    .bist_error(bist_error_cpl[5:2])
  );

  // interrupt moderation
  wire intr_idle;

  intr_mod u_intr_mod (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_index(init_index),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata[31:0]),
    .cfg_done_4(cfg_done_4),
    .cfg_rdata_4(cfg_rdata_4),
    .mod_valid(mod_valid),
    .mod_queue(mod_queue),
    .mod_vector(mod_vector),
    .mod_ie(mod_ie),
    .mod_ready(mod_ready),
    .irq_push(irq_push),
    .irq_push_function(irq_push_function),
    .irq_push_vector(irq_push_vector),
    .irq_space(irq_space),
    .timer_valid(timer_valid),
    .timer_queue(timer_queue),
    .timer_ready(timer_ready),
    .irq_valid(irq_valid),
    .irq_ready(irq_ready),
    .irq_function(irq_function),
    .irq_vector(irq_vector),
    .intr_idle(intr_idle),
    .bist_en(bist_en_g3),
    .bist_ce(bist_ce_g3),
    .bist_we(bist_we_g3),
    .bist_addr(bist_addr_g3),
    .bist_data(bist_data_g3),
    .bist_check(bist_check_g3),
    .bist_expect(bist_expect_g3),
    .bist_clear(bist_clear_g3),
    .bist_error(bist_error_cpl[9:6])
  );

  // idle only once every exchange id has come back from the protocol engine
  always @(posedge clk) begin
    if (rst | init_busy) begin
      data_idle <= 1'b0;
    end else begin
      data_idle <= quiesce & (&lane_idle) & dlv_idle & xid_idle & route_idle & (&post_idle) & wm_idle & cq_idle & intr_idle;
    end
  end

endmodule
