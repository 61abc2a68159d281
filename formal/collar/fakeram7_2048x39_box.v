(* blackbox *)
module fakeram7_2048x39 (
  input clk,
  input ce_in,
  input we_in,
  input [10:0] addr_in,
  input [38:0] wd_in,
  output [38:0] rd_out
);
endmodule
