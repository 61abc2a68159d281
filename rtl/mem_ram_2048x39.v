module mem_ram_2048x39 (
  input clk,
  input ce,
  input we,
  input [10:0] addr,
  input [38:0] wdata,
  output [38:0] rdata,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output reg bist_error
);

  wire bist_hit;
  wire macro_ce;
  wire macro_we;
  wire [10:0] macro_addr;
  wire [38:0] macro_wdata;
  reg bist_read;
  reg compare_valid;
  reg compare_expect;
  reg read_any_one;
  reg read_all_ones;
  wire bist_mismatch;

  // collar mux in front of the macro pins
  assign bist_hit = bist_ce;
  assign macro_ce = bist_en ? bist_hit : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[10:0] : addr;
  assign macro_wdata = bist_en ? {39{bist_data}} : wdata;

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // read compare
  // the reductions of the read data and the expect value are registered first and the flag
  // follows a cycle later, which keeps the macro output and the broadcast net off its path
  always @(posedge clk) begin
    bist_read <= bist_en & bist_hit & ~bist_we;
    compare_valid <= bist_check & bist_read;
    compare_expect <= bist_expect;
  end

  always @(posedge clk) begin
    if (bist_read) begin
      read_any_one <= |rdata;
      read_all_ones <= &rdata;
    end
  end

  assign bist_mismatch = compare_expect ? ~read_all_ones : read_any_one;

  always @(posedge clk) begin
    if (bist_clear) begin
      bist_error <= 1'b0;
    end else if (compare_valid & bist_mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
