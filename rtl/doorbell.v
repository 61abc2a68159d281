module doorbell (
  input clk,
  input rst,
  input init_busy,
  input quiesce,
  input db_valid,
  output reg db_ready,
  input [31:0] db_data,
  output tail_valid,
  output [9:0] tail_queue,
  output [15:0] tail_value,
  input tail_accept,
  output cqdb_valid,
  output [9:0] cqdb_queue,
  output [15:0] cqdb_head,
  input cqdb_ready,
  output idle,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [1:0] bist_error
);

  // input register
  reg in_valid;
  reg in_second;
  reg [31:0] in_data;
  reg expect_second;
  wire accept;

  assign accept = db_valid & db_ready;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        expect_second <= ~expect_second;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      in_data <= db_data;
      in_second <= expect_second;
    end
  end

  // decode
  reg offset_kind;
  reg offset_bad;
  reg [9:0] offset_queue;
  wire new_valid;
  wire tail_push;
  wire head_push;

  always @(posedge clk) begin
    if (in_valid & ~in_second) begin
      offset_kind <= in_data[13];
      offset_queue <= in_data[12:3];
      offset_bad <= (in_data[31:14] != 18'd0) | (in_data[2:0] != 3'd0);
    end
  end

  assign new_valid = in_valid & in_second & ~offset_bad;
  assign tail_push = new_valid & ~offset_kind;
  assign head_push = new_valid & offset_kind;

  // one queue per doorbell kind; with the tail queue empty a doorbell goes straight to the context
  wire [5:0] tail_stored;
  wire [5:0] head_stored;
  wire tail_empty;
  wire head_empty;
  wire tail_out_valid;
  wire [25:0] tail_out;
  wire tail_direct;

  assign tail_direct = tail_push & tail_empty;
  assign tail_valid = tail_out_valid | tail_direct;
  assign tail_queue = tail_out_valid ? tail_out[25:16] : offset_queue;
  assign tail_value = tail_out_valid ? tail_out[15:0] : in_data[15:0];

  doorbell_fifo u_tail (
    .clk(clk),
    .rst(rst),
    .push(tail_push & ~(tail_direct & tail_accept)),
    .push_data({offset_queue, in_data[15:0]}),
    .out_valid(tail_out_valid),
    .out_data(tail_out),
    .out_ready(tail_accept),
    .stored(tail_stored),
    .empty(tail_empty),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[0])
  );

  doorbell_fifo u_head (
    .clk(clk),
    .rst(rst),
    .push(head_push),
    .push_data({offset_queue, in_data[15:0]}),
    .out_valid(cqdb_valid),
    .out_data({cqdb_queue, cqdb_head}),
    .out_ready(cqdb_ready),
    .stored(head_stored),
    .empty(head_empty),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[1])
  );

  // ready leaves room for the beat in the input register and one more accepted beat
  wire expect_second_next;
  wire room;

  assign expect_second_next = expect_second ^ accept;
  assign room = (tail_stored <= 6'd28) & (head_stored <= 6'd28);

  // quiesce holds ready low only between pairs
  always @(posedge clk) begin
    if (rst) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= ~init_busy & room & (expect_second_next | ~quiesce);
    end
  end

  assign idle = ~in_valid & ~expect_second & tail_empty & head_empty;

endmodule
