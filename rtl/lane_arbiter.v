module lane_arbiter #(
  parameter WIDTH = 4
) (
  input clk,
  input rst,
  input [WIDTH-1:0] request,
  input advance,
  output [WIDTH-1:0] grant
);

  // one-hot position that has the highest priority next
  reg [WIDTH-1:0] first;
  wire [WIDTH-1:0] above;
  wire [WIDTH-1:0] masked;
  wire [WIDTH-1:0] masked_pick;
  wire [WIDTH-1:0] plain_pick;

  assign above = ~(first - {{(WIDTH-1){1'b0}}, 1'b1});
  assign masked = request & above;
  assign masked_pick = masked & (~masked + {{(WIDTH-1){1'b0}}, 1'b1});
  assign plain_pick = request & (~request + {{(WIDTH-1){1'b0}}, 1'b1});
  assign grant = (|masked) ? masked_pick : plain_pick;

  always @(posedge clk) begin
    if (rst) begin
      first <= {{(WIDTH-1){1'b0}}, 1'b1};
    end else if (advance & (|request)) begin
      first <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

endmodule
