module message_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input clk,
  input clear,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output [WIDTH-1:0] head,
  output [DEPTH-1:0] occupied
);

  // shift register, so the head is always slot 0 and leaves straight from flops
  reg [WIDTH-1:0] slot [0:DEPTH-1];
  reg [DEPTH-1:0] full;
  wire [DEPTH-1:0] full_after_pop;
  wire [DEPTH-1:0] free_before;
  wire [DEPTH-1:0] land;

  assign full_after_pop = pop ? {1'b0, full[DEPTH-1:1]} : full;
  assign free_before = {full_after_pop[DEPTH-2:0], 1'b1};
  assign land = {DEPTH{push}} & ~full_after_pop & free_before;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
      wire [WIDTH-1:0] next_in_line;

      if (i == DEPTH - 1) begin : g_last
        assign next_in_line = slot[i];
      end else begin : g_inner
        assign next_in_line = slot[i+1];
      end

      always @(posedge clk) begin
        if (land[i]) begin
          slot[i] <= push_data;
        end else if (pop) begin
          slot[i] <= next_in_line;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear) begin
      full <= {DEPTH{1'b0}};
    end else begin
      full <= full_after_pop | land;
    end
  end

  assign occupied = full;
  assign head = slot[0];

endmodule
