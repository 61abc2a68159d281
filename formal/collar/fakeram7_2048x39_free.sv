// read data is any value in every cycle; the induction miter ties it between its two copies
module fakeram7_2048x39 (
  input clk,
  input ce_in,
  input we_in,
  input [10:0] addr_in,
  input [38:0] wd_in,
  output [38:0] rd_out
);

  wire [38:0] value;

  assign rd_out = value;

endmodule
