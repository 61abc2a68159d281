// the top's BIST controller and sweep as they drive a lane
module bist_env (
  input clk,
  input rst,
  input bist_en,
  input bist_start,
  input [5:0] bist_error
);

  wire bist_mode;
  wire init_busy;
  wire [10:0] init_index;

  sync2 u_bist_mode_sync (
    .clk(clk),
    .d(bist_en),
    .q(bist_mode)
  );

  init_sweep u_init_sweep (
    .clk(clk),
    .rst(rst),
    .bist_mode(bist_mode),
    .init_busy(init_busy),
    .init_index(init_index)
  );

  wire bist_ce;
  wire bist_we;
  wire [10:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire bist_expect;
  wire bist_clear;
  wire done;
  wire fail;
  wire [5:0] macro_pass;
  wire [5:0] macro_fail;

  bist_ctrl #(
    .MACROS(6),
    .DEPTH(256)
  ) u_bist (
    .clk(clk),
    .rst(rst),
`ifdef MODE_TIED_HIGH
    .mode(1'b1),
`else
    .mode(bist_mode),
`endif
    .start(bist_start),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error),
    .done(done),
    .fail(fail),
    .macro_pass(macro_pass),
    .macro_fail(macro_fail)
  );

  reg init_busy_seen;
  reg init_busy_seen_before;

  always @(posedge clk) begin
    init_busy_seen <= init_busy;
    init_busy_seen_before <= init_busy_seen;
  end

  // a macro read by BIST follows two cycles of init_busy
  always @* assert (~(bist_en & bist_ce & ~bist_we) | (init_busy & init_busy_seen & init_busy_seen_before));

endmodule
