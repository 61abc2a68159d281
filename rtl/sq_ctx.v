module sq_ctx #(
  parameter WAYS = 2
) (
  input clk,
  input rst,
  input scan_en,
  input init_busy,
  input [10:0] init_index,
  input quiesce,
  input door_valid,
  input [9:0] door_queue,
  input [15:0] door_tail,
  output door_accept,
  input head_valid,
  input [9:0] head_queue,
  output head_accept,
  input credit_valid,
  input [9:0] credit_queue,
  input [16:0] credit_count,
  output reg credit_ready,
  input qerr_valid,
  input [9:0] qerr_queue,
  output reg qerr_ready,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input [127:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg cfg_done,
  output reg [127:0] cfg_rdata,
  output reg fetch_valid,
  output reg fetch_ok,
  output reg [9:0] fetch_queue,
  output reg [57:0] fetch_base,
  output reg [15:0] fetch_head,
  output [3:0] update_valid,
  output [31:0] update_row,
  output [3:0] update_ready,
  output idle,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [3:0] bist_error
);

  // credit and queue error buffers
  reg credit_held;
  reg [9:0] credit_held_queue;
  reg [16:0] credit_held_count;
  reg qerr_held;
  reg [9:0] qerr_held_queue;
  wire [3:0] credit_accept;
  wire [3:0] qerr_accept;
  wire credit_taken;
  wire qerr_taken;
  wire credit_held_next;
  wire qerr_held_next;

  assign credit_taken = |credit_accept;
  assign qerr_taken = |qerr_accept;
  assign credit_held_next = (credit_held & ~credit_taken) | (credit_valid & credit_ready);
  assign qerr_held_next = (qerr_held & ~qerr_taken) | (qerr_valid & qerr_ready);

  always @(posedge clk) begin
    if (rst) begin
      credit_held <= 1'b0;
      credit_ready <= 1'b0;
      qerr_held <= 1'b0;
      qerr_ready <= 1'b0;
    end else begin
      credit_held <= credit_held_next;
      credit_ready <= ~credit_held_next & ~init_busy;
      qerr_held <= qerr_held_next;
      qerr_ready <= ~qerr_held_next & ~init_busy;
    end
  end

  always @(posedge clk) begin
    if (credit_valid & credit_ready) begin
      credit_held_queue <= credit_queue;
      credit_held_count <= credit_count;
    end
    if (qerr_valid & qerr_ready) begin
      qerr_held_queue <= qerr_queue;
    end
  end

  // bank = function[1:0] ^ queue[1:0], row = {function[6:2], queue}
  wire [1:0] door_bank;
  wire [1:0] head_bank;
  wire [1:0] credit_bank;
  wire [1:0] qerr_bank;
  assign door_bank = door_queue[4:3] ^ door_queue[1:0];
  assign head_bank = head_queue[4:3] ^ head_queue[1:0];
  assign credit_bank = credit_held_queue[4:3] ^ credit_held_queue[1:0];
  assign qerr_bank = qerr_held_queue[4:3] ^ qerr_held_queue[1:0];

  // configuration access, one per request level, taken into a register first
  reg cfg_served;
  reg cfg_request;
  reg cfg_request_write;
  reg [9:0] cfg_request_index;
  wire [3:0] cfg_accept;
  wire [1:0] cfg_bank;

  always @(posedge clk) begin
    if (rst) begin
      cfg_served <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      if (~cfg_valid) begin
        cfg_served <= 1'b0;
      end else if (cfg_target == 3'd0) begin
        cfg_served <= 1'b1;
      end
      if (cfg_valid & (cfg_target == 3'd0) & ~cfg_served) begin
        cfg_request <= 1'b1;
      end else if (|cfg_accept) begin
        cfg_request <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (~cfg_request) begin
      cfg_request_write <= cfg_write;
      cfg_request_index <= cfg_index;
    end
  end

  assign cfg_bank = cfg_request_index[4:3] ^ cfg_request_index[1:0];

  // sweep clears every enable bit, one row of each bank per eight cycles
  reg [3:0] sweep_pending;
  wire [3:0] sweep_accept;

  always @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 4'd0;
    end else if (init_busy & (init_index[2:0] == 3'd0)) begin
      sweep_pending <= 4'hf;
    end else begin
      sweep_pending <= sweep_pending & ~sweep_accept;
    end
  end

  // banks
  wire [3:0] door_accept_bank;
  wire [3:0] head_accept_bank;
  wire [3:0] merge_issue;
  wire [3:0] merge_issue_ok;
  wire [3:0] merge_cfg;
  wire [4*114-1:0] merge_old;
  wire [3:0] bank_clean;
  wire [31:0] merge_row;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      sq_ctx_bank #(
        .WAYS(WAYS)
      ) u_bank (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .flush(quiesce),
        .sweep_valid(sweep_pending[b]),
        .sweep_row(init_index[10:3]),
        .sweep_accept(sweep_accept[b]),
        .issue_valid(head_valid & (head_bank == b)),
        .issue_row({head_queue[9:5], head_queue[2:0]}),
        .issue_accept(head_accept_bank[b]),
        .door_valid(door_valid & (door_bank == b)),
        .door_row({door_queue[9:5], door_queue[2:0]}),
        .door_tail(door_tail),
        .door_accept(door_accept_bank[b]),
        .credit_valid(credit_held & (credit_bank == b)),
        .credit_row({credit_held_queue[9:5], credit_held_queue[2:0]}),
        .credit_count(credit_held_count),
        .credit_accept(credit_accept[b]),
        .qerr_valid(qerr_held & (qerr_bank == b)),
        .qerr_row({qerr_held_queue[9:5], qerr_held_queue[2:0]}),
        .qerr_accept(qerr_accept[b]),
        .cfg_valid(cfg_request & (cfg_bank == b)),
        .cfg_write(cfg_request_write),
        .cfg_row({cfg_request_index[9:5], cfg_request_index[2:0]}),
        .cfg_data(cfg_wdata[119:6]),
        .cfg_accept(cfg_accept[b]),
        .update_valid(update_valid[b]),
        .update_row(update_row[b*8 +: 8]),
        .update_ready(update_ready[b]),
        .merge_row(merge_row[b*8 +: 8]),
        .merge_issue(merge_issue[b]),
        .merge_issue_ok(merge_issue_ok[b]),
        .merge_cfg(merge_cfg[b]),
        .merge_old(merge_old[b*114 +: 114]),
        .clean(bank_clean[b]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_error(bist_error[b])
      );
    end
  endgenerate

  assign door_accept = |door_accept_bank;
  assign head_accept = |head_accept_bank;

  // responses, at most one head read and one configuration access merge per cycle
  reg [113:0] issue_row;
  reg [113:0] cfg_row;
  reg [9:0] issue_queue;
  reg issue_ok;
  integer i;

  always @* begin
    issue_row = 114'd0;
    cfg_row = 114'd0;
    issue_queue = 10'd0;
    issue_ok = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (merge_issue[i]) begin
        issue_row = issue_row | merge_old[i*114 +: 114];
        issue_queue = issue_queue | {merge_row[i*8+3 +: 5], merge_row[i*8 +: 2] ^ i[1:0], merge_row[i*8 +: 3]};
        issue_ok = issue_ok | merge_issue_ok[i];
      end
      if (merge_cfg[i]) begin
        cfg_row = cfg_row | merge_old[i*114 +: 114];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      fetch_valid <= |merge_issue;
      cfg_done <= |merge_cfg;
    end
  end

  always @(posedge clk) begin
    if (|merge_issue) begin
      fetch_ok <= issue_ok;
      fetch_queue <= issue_queue;
      fetch_base <= issue_row[57:0];
      fetch_head <= issue_row[73:58];
    end
    if (|merge_cfg) begin
      cfg_rdata <= {8'd0, cfg_row, 6'd0};
    end
  end

  assign idle = ~credit_held & ~qerr_held & (sweep_pending == 4'd0) & (&bank_clean) & (update_valid == 4'd0);

endmodule
