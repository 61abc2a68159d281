// the slice as read (gold) against the slice with the mutated collar (gate); both
// macros are cut out and return the same free read data
module collar_miter (
  input clk,
  input rst,
  input bist_en,
  input bist_start,
  input ce,
  input we,
  input [10:0] addr,
  input [38:0] wdata,
  input [8:0] other_error,
  input [38:0] macro_rdata
);

  wire [38:0] gold_rdata;
  wire gold_done;
  wire gold_fail;
  wire [9:0] gold_pass;
  wire [9:0] gold_fail_bits;
  wire gold_macro_clk;
  wire gold_macro_ce;
  wire gold_macro_we;
  wire [10:0] gold_macro_addr;
  wire [38:0] gold_macro_wdata;
  wire [38:0] gate_rdata;
  wire gate_done;
  wire gate_fail;
  wire [9:0] gate_pass;
  wire [9:0] gate_fail_bits;
  wire gate_macro_clk;
  wire gate_macro_ce;
  wire gate_macro_we;
  wire [10:0] gate_macro_addr;
  wire [38:0] gate_macro_wdata;

  gold u_gold (
    .clk(clk),
    .rst(rst),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .other_error(other_error),
    .rdata(gold_rdata),
    .done(gold_done),
    .fail(gold_fail),
    .macro_pass(gold_pass),
    .macro_fail(gold_fail_bits),
    .\u_collar.u_macro.rd_out (macro_rdata),
    .\u_collar.u_macro.clk (gold_macro_clk),
    .\u_collar.u_macro.ce_in (gold_macro_ce),
    .\u_collar.u_macro.we_in (gold_macro_we),
    .\u_collar.u_macro.addr_in (gold_macro_addr),
    .\u_collar.u_macro.wd_in (gold_macro_wdata)
  );

  gate u_gate (
    .clk(clk),
    .rst(rst),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .other_error(other_error),
    .rdata(gate_rdata),
    .done(gate_done),
    .fail(gate_fail),
    .macro_pass(gate_pass),
    .macro_fail(gate_fail_bits),
    .\u_collar.u_macro.rd_out (macro_rdata),
    .\u_collar.u_macro.clk (gate_macro_clk),
    .\u_collar.u_macro.ce_in (gate_macro_ce),
    .\u_collar.u_macro.we_in (gate_macro_we),
    .\u_collar.u_macro.addr_in (gate_macro_addr),
    .\u_collar.u_macro.wd_in (gate_macro_wdata)
  );

  // two reset cycles first, so that both copies start alike
  reg [1:0] reset_cycles = 2'd0;
  wire armed = reset_cycles == 2'd2;

  always @(posedge clk) begin
    if (!armed) reset_cycles <= reset_cycles + 2'd1;
  end

  always @* begin
    if (!armed) assume (rst);
    if (armed) begin
      assert (gold_rdata == gate_rdata);
      assert (gold_done == gate_done);
      assert (gold_fail == gate_fail);
      assert (gold_pass == gate_pass);
      assert (gold_fail_bits == gate_fail_bits);
      assert (gold_macro_clk == gate_macro_clk);
      assert (gold_macro_ce == gate_macro_ce);
      assert (gold_macro_we == gate_macro_we);
      assert (gold_macro_addr == gate_macro_addr);
      assert (gold_macro_wdata == gate_macro_wdata);
    end
  end

endmodule
