module mem_rf_128x64 (
  input clk,
  input ren,
  input [6:0] raddr,
  output [63:0] rdata,
  input wen,
  input [6:0] waddr,
  input [63:0] wdata,
  input [63:0] wmask,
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
  wire macro_ren;
  wire macro_wen;
  wire [6:0] macro_raddr;
  wire [6:0] macro_waddr;
  wire [63:0] macro_wdata;
  wire [63:0] macro_wmask;
  reg bist_read;
  reg compare_valid;
  reg compare_expect;
  reg read_any_one;
  reg read_all_ones;
  wire bist_mismatch;

  // collar mux in front of the macro pins
  assign bist_hit = bist_ce & (bist_addr[10:7] == 4'd0);
  assign macro_ren = bist_en ? bist_hit & ~bist_we : ren;
  assign macro_wen = bist_en ? bist_hit & bist_we : wen;
  assign macro_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign macro_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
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
