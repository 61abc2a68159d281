module cfg_cdc (
  input hclk,
  input hrst,
  input request,
  input request_write,
  input [2:0] request_target,
  input [9:0] request_index,
  input [127:0] request_wdata,
  output reg response,
  output reg response_error,
  output [127:0] response_rdata,
  output core_ready,
  output core_in_reset,
  output core_idle,
  output reg core_bist_done,
  output reg core_bist_fail,
  input clk,
  input rst,
  input init_busy,
  input status_idle,
  input status_bist_done,
  input status_bist_fail,
  output reg cfg_valid,
  output reg cfg_write,
  output reg [2:0] cfg_target,
  output reg [9:0] cfg_index,
  output reg [127:0] cfg_wdata,
  input [5:0] cfg_done,
  input [767:0] cfg_rdata
);

  reg fabric_pending;
  reg fabric_request;
  reg fabric_release;
  reg [1:0] fabric_guard;
  wire fabric_ack;
  wire fabric_active;
  wire fabric_start;
  wire bist_done_seen;

  reg core_active;
  reg core_confirm;
  reg [1:0] confirm_count;
  reg core_ack;
  reg core_error;
  wire context_blocked;
  reg core_ready_flag;
  reg core_reset_flag;
  reg [127:0] core_rdata;
  reg [127:0] done_rdata;
  wire core_request;
  integer target;

  // fabric side
  sync2 u_ack_sync (
    .clk(hclk),
    .d(core_ack),
    .q(fabric_ack)
  );

  sync2 u_active_sync (
    .clk(hclk),
    .d(core_active),
    .q(fabric_active)
  );

  sync2 u_ready_sync (
    .clk(hclk),
    .d(core_ready_flag),
    .q(core_ready)
  );

  sync2 u_reset_sync (
    .clk(hclk),
    .d(core_reset_flag),
    .q(core_in_reset)
  );

  sync2 u_idle_sync (
    .clk(hclk),
    .d(status_idle),
    .q(core_idle)
  );

  sync2 u_bist_done_sync (
    .clk(hclk),
    .d(status_bist_done),
    .q(bist_done_seen)
  );

  // fail is set with done and held while done is up, so it is taken as data once the synchronized
  // done is seen, and done and fail leave this pair of flops together
  always @(posedge hclk) begin
    core_bist_done <= bist_done_seen;
    core_bist_fail <= bist_done_seen & (core_bist_done ? core_bist_fail : status_bist_fail);
  end

  // a new request waits until the core side has dropped both ack and active,
  // which also covers a core access still running from before a fabric reset
  assign fabric_start = fabric_pending & ~fabric_request & ~fabric_release & (fabric_guard == 2'd0) & ~fabric_ack & ~fabric_active;

  always @(posedge hclk) begin
    response <= 1'b0;
    response_error <= 1'b0;
    if (hrst) begin
      fabric_pending <= 1'b0;
      fabric_request <= 1'b0;
      fabric_release <= 1'b0;
      fabric_guard <= 2'd3;
    end else begin
      if (fabric_guard != 2'd0) begin
        fabric_guard <= fabric_guard - 2'd1;
      end

      if (request) begin
        fabric_pending <= 1'b1;
      end

      if (fabric_start) begin
        fabric_pending <= 1'b0;
        fabric_request <= 1'b1;
      end

      // a core reset that starts meanwhile aborts the transfer, and a sweep aborts only context
      // transfers. Core registers are served during the sweep, and an abort on the synchronized
      // ready would drop a CONTROL write that meets the end of the sweep.
      if (fabric_request & fabric_ack) begin
        response <= 1'b1;
        response_error <= core_error;
        fabric_request <= 1'b0;
        fabric_release <= 1'b1;
      end else if (fabric_request & (core_in_reset | (~core_ready & (request_target != 3'd5)))) begin
        response <= 1'b1;
        response_error <= 1'b1;
        fabric_request <= 1'b0;
        fabric_release <= 1'b1;
      end

      if (fabric_release & ~fabric_ack & ~fabric_active) begin
        fabric_release <= 1'b0;
      end
    end
  end

  assign response_rdata = core_rdata;

  // core registers stay readable during BIST and the sweep
  assign context_blocked = init_busy & (cfg_target != 3'd5);

  // core side
  sync2 u_request_sync (
    .clk(clk),
    .d(fabric_request),
    .q(core_request)
  );

  always @(posedge clk) begin
    if (rst) begin
      core_ready_flag <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      core_ready_flag <= ~init_busy;
      core_reset_flag <= 1'b0;
    end
  end

  always @* begin
    done_rdata = 128'd0;
    for (target = 0; target < 6; target = target + 1) begin
      done_rdata = done_rdata | (cfg_rdata[target * 128 +: 128] & {128{cfg_done[target]}});
    end
  end

  always @(posedge clk) begin
    if (~core_active & core_request) begin
      cfg_write <= request_write;
      cfg_target <= request_target;
      cfg_index <= request_index;
      cfg_wdata <= request_wdata;
    end
  end

  always @(posedge clk) begin
    if (cfg_valid & (|cfg_done)) begin
      core_rdata <= done_rdata;
    end
  end

  // a fabric reset changes the request fields and drops the request at one
  // hclk edge, so the fields are used only once the request has stayed up for
  // longer than the synchronizer delay after they were captured
  always @(posedge clk) begin
    if (rst) begin
      core_active <= 1'b0;
      core_confirm <= 1'b0;
      confirm_count <= 2'd0;
      cfg_valid <= 1'b0;
      core_ack <= 1'b0;
      core_error <= 1'b0;
    end else if (~core_active) begin
      if (core_request) begin
        core_active <= 1'b1;
        core_confirm <= 1'b1;
        confirm_count <= 2'd3;
      end
    end else if (core_confirm) begin
      if (~core_request) begin
        core_active <= 1'b0;
        core_confirm <= 1'b0;
      end else if (confirm_count != 2'd0) begin
        confirm_count <= confirm_count - 2'd1;
      end else begin
        core_confirm <= 1'b0;
        cfg_valid <= ~context_blocked;
        core_ack <= context_blocked;
        core_error <= context_blocked;
      end
    end else if (cfg_valid) begin
      if (|cfg_done) begin
        cfg_valid <= 1'b0;
        core_ack <= 1'b1;
        core_error <= 1'b0;
      end else if (context_blocked) begin
        cfg_valid <= 1'b0;
        core_ack <= 1'b1;
        core_error <= 1'b1;
      end
    end else if (~core_request) begin
      core_active <= 1'b0;
      core_ack <= 1'b0;
    end
  end

endmodule
