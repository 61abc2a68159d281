// A read returns any value, which the output holds until the next read. The miters tie the
// value of each macro between their two copies.
module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output reg [127:0] rd_out
);

  wire [127:0] value;

  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= value;
    end
  end

endmodule
