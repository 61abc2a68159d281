`ifndef STATE_COLLAR_DEPTH
`define STATE_COLLAR_DEPTH 256
`endif

// fetch BIST controller with the arbiter and its two state collars; the other seven
// collars of the group are free error inputs
module state_collar_slice (
  input clk,
  input rst,
  input bist_en,
  input bist_start,
  input init_busy,
  input [10:0] init_index,
  input run,
  input quiesce,
  input [1023:0] queue_ready,
  input [127:0] function_ready,
  input issue_void,
  input [6:0] issue_void_function,
  input issue_sent,
  input [3:0] charge_valid,
  input [27:0] charge_function,
  input [91:0] charge_units,
  input [3:0] charge_return,
  input ret_valid,
  input [6:0] ret_function,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [6:0] cfg_index,
  input [12:0] cfg_wdata,
  input [6:0] other_error,
  output grant_valid,
  output [9:0] grant_queue,
  output [3:0] charge_ready,
  output ret_ready,
  output cfg_done_a,
  output [25:0] cfg_rdata_a,
  output cfg_done_b,
  output [43:0] cfg_rdata_b,
  output [15:0] round,
  output idle,
  output [1:0] state_error,
  output bist_ce,
  output bist_we,
  output [10:0] bist_addr,
  output bist_data,
  output bist_check,
  output bist_expect,
  output bist_clear,
  output done,
  output fail,
  output [8:0] macro_pass,
  output [8:0] macro_fail
);

  // the partition holds its units in reset through BIST, as fetch control does
  wire unit_reset;

  assign unit_reset = rst | bist_en;

  bist_ctrl #(
    .MACROS(9),
    .DEPTH(`STATE_COLLAR_DEPTH)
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
    .bist_error({other_error[6], state_error, other_error[5:0]}),
    .done(done),
    .fail(fail),
    .macro_pass(macro_pass),
    .macro_fail(macro_fail)
  );

  arbiter #(
    .LANES(4)
  ) u_arbiter (
    .clk(clk),
    .rst(unit_reset),
    .init_busy(init_busy),
    .init_index(init_index),
    .run(run),
    .quiesce(quiesce),
    .queue_ready(queue_ready),
    .function_ready(function_ready),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .issue_void(issue_void),
    .issue_void_function(issue_void_function),
    .issue_sent(issue_sent),
    .charge_valid(charge_valid),
    .charge_function(charge_function),
    .charge_units(charge_units),
    .charge_return(charge_return),
    .charge_ready(charge_ready),
    .ret_valid(ret_valid),
    .ret_function(ret_function),
    .ret_ready(ret_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done_a(cfg_done_a),
    .cfg_rdata_a(cfg_rdata_a),
    .cfg_done_b(cfg_done_b),
    .cfg_rdata_b(cfg_rdata_b),
    .round(round),
    .idle(idle),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(state_error)
  );

endmodule
