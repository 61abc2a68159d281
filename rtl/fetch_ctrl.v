module fetch_ctrl #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,
  input scan_en,
  input run,
  input quiesce,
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
  output rdat_valid,
  output [2:0] rdat_lane,
  output [6:0] rdat_slot,
  output rdat_beat,
  output [255:0] rdat_data,
  output rdat_error,
  output [6:0] rdat_function,
  output [2:0] rdat_queue,
  input [LANES-1:0] slot_avail,
  input [LANES*7-1:0] slot_id,
  output [LANES-1:0] slot_take,
  input [LANES-1:0] charge_valid,
  input [LANES*7-1:0] charge_function,
  input [LANES*23-1:0] charge_units,
  input [LANES-1:0] charge_return,
  output [LANES-1:0] charge_ready,
  input ret_valid,
  input [6:0] ret_function,
  output ret_ready,
  input qerr_valid,
  input [9:0] qerr_queue,
  output qerr_ready,
  output cqdb_valid,
  output [9:0] cqdb_queue,
  output [15:0] cqdb_head,
  input cqdb_ready,
  input credit_valid,
  input [9:0] credit_queue,
  input [16:0] credit_count,
  output credit_ready,
  output reg fetch_idle,
  output ev_stale,
  output [15:0] round,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  input [127:0] cfg_wdata,
  output cfg_done_0,
  output [127:0] cfg_rdata_0,
  output cfg_done_2,
  output [127:0] cfg_rdata_2,
  output cfg_done_3,
  output [127:0] cfg_rdata_3,
  input bist_mode,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [8:0] bist_error
);

  localparam integer GRANTS = 6;

  // memory BIST overwrites every macro, so it resets the control state as well
  wire unit_reset;

  assign unit_reset = rst | bist_mode;

  wire tail_valid;
  wire [9:0] tail_queue;
  wire [15:0] tail_value;
  wire tail_accept;
  wire doorbell_idle;

  doorbell u_doorbell (
    .clk(clk),
    .rst(unit_reset),
    .init_busy(init_busy),
    .quiesce(quiesce),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .tail_valid(tail_valid),
    .tail_queue(tail_queue),
    .tail_value(tail_value),
    .tail_accept(tail_accept),
    .cqdb_valid(cqdb_valid),
    .cqdb_queue(cqdb_queue),
    .cqdb_head(cqdb_head),
    .cqdb_ready(cqdb_ready),
    .idle(doorbell_idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[5:4])
  );

  wire head_valid;
  wire [9:0] head_queue;
  wire head_accept;
  wire fetch_valid;
  wire fetch_ok;
  wire [9:0] fetch_queue;
  wire [57:0] fetch_base;
  wire [15:0] fetch_head;
  wire [3:0] update_valid;
  wire [31:0] update_row;
  wire [3:0] update_ready;
  wire context_idle;
  wire [127:0] context_rdata;

  sq_ctx u_sq_ctx (
    .clk(clk),
    .rst(unit_reset),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .init_index(init_index),
    .quiesce(quiesce),
    .door_valid(tail_valid),
    .door_queue(tail_queue),
    .door_tail(tail_value),
    .door_accept(tail_accept),
    .head_valid(head_valid),
    .head_queue(head_queue),
    .head_accept(head_accept),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_ready(credit_ready),
    .qerr_valid(qerr_valid),
    .qerr_queue(qerr_queue),
    .qerr_ready(qerr_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done_0),
    .cfg_rdata(context_rdata),
    .fetch_valid(fetch_valid),
    .fetch_ok(fetch_ok),
    .fetch_queue(fetch_queue),
    .fetch_base(fetch_base),
    .fetch_head(fetch_head),
    .update_valid(update_valid),
    .update_row(update_row),
    .update_ready(update_ready),
    .idle(context_idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[3:0])
  );

  assign cfg_rdata_0 = context_rdata;

  wire [1023:0] queue_ready;
  wire [127:0] function_ready;

  pending u_pending (
    .clk(clk),
    .update_valid(update_valid),
    .update_row(update_row),
    .update_ready(update_ready),
    .queue_ready(queue_ready),
    .function_ready(function_ready)
  );

  wire grant_valid;
  wire [9:0] grant_queue;
  wire void_valid;
  wire [6:0] void_function;
  wire sent;
  wire [25:0] state_a_rdata;
  wire [43:0] state_b_rdata;
  wire arbiter_idle;

  arbiter #(
    .LANES(LANES),
    .GRANTS(GRANTS)
  ) u_arbiter (
    .clk(clk),
    .rst(unit_reset),
    .init_busy(init_busy),
    .init_index(init_index),
    .run(run),
    .quiesce(quiesce),
    .queue_ready(queue_ready),
    .function_ready(function_ready),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .issue_void(void_valid),
    .issue_void_function(void_function),
    .issue_sent(sent),
    .charge_valid(charge_valid),
    .charge_function(charge_function),
    .charge_units(charge_units),
    .charge_return(charge_return),
    .charge_ready(charge_ready),
    .ret_valid(ret_valid),
    .ret_function(ret_function),
    .ret_ready(ret_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index[6:0]),
    .cfg_wdata(cfg_wdata[12:0]),
    .cfg_done_a(cfg_done_2),
    .cfg_rdata_a(state_a_rdata),
    .cfg_done_b(cfg_done_3),
    .cfg_rdata_b(state_b_rdata),
    .round(round),
    .idle(arbiter_idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[7:6])
  );

  assign cfg_rdata_2 = {102'd0, state_a_rdata};
  assign cfg_rdata_3 = {84'd0, state_b_rdata};

  wire issue_idle;

  issue #(
    .LANES(LANES),
    .GRANTS(GRANTS)
  ) u_issue (
    .clk(clk),
    .rst(unit_reset),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .head_valid(head_valid),
    .head_queue(head_queue),
    .head_accept(head_accept),
    .fetch_valid(fetch_valid),
    .fetch_ok(fetch_ok),
    .fetch_queue(fetch_queue),
    .fetch_base(fetch_base),
    .fetch_head(fetch_head),
    .void_valid(void_valid),
    .void_function(void_function),
    .sent(sent),
    .slot_avail(slot_avail),
    .slot_id(slot_id),
    .slot_take(slot_take),
    .rm_arvalid(rm_arvalid),
    .rm_arready(rm_arready),
    .rm_araddr(rm_araddr),
    .rm_arid(rm_arid),
    .rm_rvalid(rm_rvalid),
    .rm_rready(rm_rready),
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
    .ev_stale(ev_stale),
    .idle(issue_idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[8])
  );

  // two beats of 32 bytes with an incrementing burst
  assign rm_arlen = 8'd1;
  assign rm_arsize = 3'd5;
  assign rm_arburst = 2'd1;

  always @(posedge clk) begin
    if (unit_reset) begin
      fetch_idle <= 1'b0;
    end else begin
      fetch_idle <= quiesce & doorbell_idle & ~db_ready & context_idle & arbiter_idle & issue_idle;
    end
  end

endmodule
