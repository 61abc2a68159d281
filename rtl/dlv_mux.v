module dlv_mux #(
  parameter LANES = 4,
  parameter LANE_BITS = 2
) (
  input clk,
  input rst,
  input init_busy,
  input scan_en,

  input [LANES-1:0] slot_take,
  output reg order_room,

  input [LANES-1:0] lane_ready,
  input [LANES-1:0] lane_last,
  input [LANES-1:0] lane_discard,
  input [LANES*256-1:0] lane_data,
  input [LANES*12-1:0] lane_xid,
  input [LANES*7-1:0] lane_function,
  input [LANES*3-1:0] lane_queue,
  output [LANES-1:0] lane_take,

  output reg wqe_valid,
  input wqe_ready,
  output reg [255:0] wqe_data,
  output reg wqe_last,
  output reg [11:0] wqe_xid,
  output reg [6:0] wqe_function,
  output reg [2:0] wqe_queue,

  output dlv_idle
);

  // lane numbers in slot_take order, one per slot not yet delivered
  localparam ORDER_DEPTH = 256;

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  reg [LANE_BITS-1:0] order [0:ORDER_DEPTH-1];
  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg [8:0] order_count;
  reg head_valid;
  reg [LANE_BITS-1:0] head_lane;
  reg push;
  reg [LANE_BITS-1:0] push_lane;
  reg [LANE_BITS-1:0] take_lane;
  wire pop;
  wire [8:0] order_count_next;
  wire [7:0] read_pointer_after;

  // takes are written a cycle late, long before the first beat of their entry can arrive
  integer l;
  always @* begin
    take_lane = {LANE_BITS{1'b0}};
    for (l = 0; l < LANES; l = l + 1) begin
      if (slot_take[l]) begin
        take_lane = l[LANE_BITS-1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      push <= 1'b0;
    end else begin
      push <= |slot_take;
    end
  end

  always @(posedge clk) begin
    push_lane <= take_lane;
  end

  always @(posedge clk) begin
    if (push) begin
      order[write_pointer] <= push_lane;
    end
  end

  // the late pop only picks between two sums that are ready early
  wire [8:0] count_kept;
  wire [8:0] count_popped;

  assign count_kept = order_count + {8'd0, push};
  assign count_popped = count_kept - 9'd1;
  assign order_count_next = pop ? count_popped : count_kept;
  assign read_pointer_after = read_pointer + 8'd1;

  // the next head is read one place ahead, so a pop needs only a late two-way select
  always @(posedge clk) begin
    if (clear) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      order_count <= 9'd0;
      head_valid <= 1'b0;
      head_lane <= {LANE_BITS{1'b0}};
      order_room <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer_after;
      end
      order_count <= order_count_next;
      head_valid <= pop ? (count_kept != 9'd1) : (count_kept != 9'd0);
      if (pop) begin
        if (order_count == 9'd1) begin
          head_lane <= push_lane;
        end else begin
          head_lane <= order[read_pointer_after];
        end
      end else if (~head_valid) begin
        head_lane <= push_lane;
      end
      // room is judged from the registered count, four short of full for the takes on their way
      order_room <= (order_count < ORDER_DEPTH - 4);
    end
  end

  // delivery to the port register
  wire output_free;
  wire beat_go;
  wire discard_go;
  wire wqe_clk;

  reg [255:0] head_data;
  reg [11:0] head_xid;
  reg [6:0] head_function;
  reg [2:0] head_queue;
  reg head_ready;
  reg head_last;
  reg head_discard;

  always @* begin
    head_data = 256'd0;
    head_xid = 12'd0;
    head_function = 7'd0;
    head_queue = 3'd0;
    head_ready = 1'b0;
    head_last = 1'b0;
    head_discard = 1'b0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (head_lane == l[LANE_BITS-1:0]) begin
        head_data = lane_data[l*256 +: 256];
        head_xid = lane_xid[l*12 +: 12];
        head_function = lane_function[l*7 +: 7];
        head_queue = lane_queue[l*3 +: 3];
        head_ready = lane_ready[l];
        head_last = lane_last[l];
        head_discard = lane_discard[l];
      end
    end
  end

  assign output_free = ~wqe_valid | wqe_ready;
  assign beat_go = head_valid & head_ready & output_free;
  assign discard_go = head_valid & head_discard;
  assign pop = discard_go | (beat_go & head_last);

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_take
      assign lane_take[i] = (head_lane == i) & (beat_go | discard_go);
    end
  endgenerate

  clock_gate u_wqe_gate (
    .clk(clk),
    .enable(beat_go),
    .test_enable(scan_en),
    .gated_clk(wqe_clk)
  );

  always @(posedge wqe_clk) begin
    wqe_data <= head_data;
    wqe_xid <= head_xid;
    wqe_function <= head_function;
    wqe_queue <= head_queue;
  end

  always @(posedge clk) begin
    if (clear) begin
      wqe_valid <= 1'b0;
      wqe_last <= 1'b0;
    end else if (beat_go) begin
      wqe_valid <= 1'b1;
      wqe_last <= head_last;
    end else if (wqe_ready) begin
      wqe_valid <= 1'b0;
    end
  end

  assign dlv_idle = ~head_valid & ~wqe_valid;

endmodule
