`ifndef COLLAR_DEPTH
`define COLLAR_DEPTH 2048
`endif

// completion BIST controller with exchange-ID bank 0's collar; the other nine
// collars of the group are free error inputs
module collar_slice (
  input clk,
  input rst,
  input bist_en,
  input bist_start,
  input ce,
  input we,
  input [10:0] addr,
  input [38:0] wdata,
  input [8:0] other_error,
  output [38:0] rdata,
  output done,
  output fail,
  output [9:0] macro_pass,
  output [9:0] macro_fail
);

  wire bist_ce;
  wire bist_we;
  wire [10:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire bist_expect;
  wire bist_clear;
  wire collar_error;

  bist_ctrl #(
    .MACROS(10),
    .DEPTH(`COLLAR_DEPTH)
  ) u_ctrl (
    .clk(clk),
    .rst(rst),
    .mode(bist_en),
    .start(bist_start),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error({other_error, collar_error}),
    .done(done),
    .fail(fail),
    .macro_pass(macro_pass),
    .macro_fail(macro_fail)
  );

  mem_ram_2048x39 u_collar (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(collar_error)
  );

endmodule
