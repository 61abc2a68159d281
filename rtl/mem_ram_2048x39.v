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
  always @(posedge clk) begin
    bist_read <= bist_en & bist_hit & ~bist_we;
  end

  assign bist_mismatch = |(rdata ^ {39{bist_expect}});

  always @(posedge clk) begin
    if (bist_clear) begin
      bist_error <= 1'b0;
    end else if (bist_check & bist_read & bist_mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
