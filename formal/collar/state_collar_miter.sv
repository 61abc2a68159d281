// the slice as read (gold) against the slice whose state B collar is mutated (gate); each
// copy's macro loads the same free value on a read
module state_collar_miter (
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
  input [6:0] other_error
);

  wire [143:0] gold_out;
  wire [143:0] gate_out;

  state_collar_slice gold (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_start(bist_start), .init_busy(init_busy),
    .init_index(init_index), .run(run), .quiesce(quiesce), .queue_ready(queue_ready),
    .function_ready(function_ready), .issue_void(issue_void),
    .issue_void_function(issue_void_function), .issue_sent(issue_sent), .charge_valid(charge_valid),
    .charge_function(charge_function), .charge_units(charge_units), .charge_return(charge_return),
    .ret_valid(ret_valid), .ret_function(ret_function), .cfg_valid(cfg_valid),
    .cfg_write(cfg_write), .cfg_target(cfg_target), .cfg_index(cfg_index), .cfg_wdata(cfg_wdata),
    .other_error(other_error),
    .grant_valid(gold_out[0]), .grant_queue(gold_out[10:1]), .charge_ready(gold_out[14:11]),
    .ret_ready(gold_out[15]), .cfg_done_a(gold_out[16]), .cfg_rdata_a(gold_out[42:17]),
    .cfg_done_b(gold_out[43]), .cfg_rdata_b(gold_out[87:44]), .round(gold_out[103:88]),
    .idle(gold_out[104]), .state_error(gold_out[106:105]), .bist_ce(gold_out[107]),
    .bist_we(gold_out[108]), .bist_addr(gold_out[119:109]), .bist_data(gold_out[120]),
    .bist_check(gold_out[121]), .bist_expect(gold_out[122]), .bist_clear(gold_out[123]),
    .done(gold_out[124]), .fail(gold_out[125]), .macro_pass(gold_out[134:126]),
    .macro_fail(gold_out[143:135])
  );

  state_collar_slice_mutant gate (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_start(bist_start), .init_busy(init_busy),
    .init_index(init_index), .run(run), .quiesce(quiesce), .queue_ready(queue_ready),
    .function_ready(function_ready), .issue_void(issue_void),
    .issue_void_function(issue_void_function), .issue_sent(issue_sent), .charge_valid(charge_valid),
    .charge_function(charge_function), .charge_units(charge_units), .charge_return(charge_return),
    .ret_valid(ret_valid), .ret_function(ret_function), .cfg_valid(cfg_valid),
    .cfg_write(cfg_write), .cfg_target(cfg_target), .cfg_index(cfg_index), .cfg_wdata(cfg_wdata),
    .other_error(other_error),
    .grant_valid(gate_out[0]), .grant_queue(gate_out[10:1]), .charge_ready(gate_out[14:11]),
    .ret_ready(gate_out[15]), .cfg_done_a(gate_out[16]), .cfg_rdata_a(gate_out[42:17]),
    .cfg_done_b(gate_out[43]), .cfg_rdata_b(gate_out[87:44]), .round(gate_out[103:88]),
    .idle(gate_out[104]), .state_error(gate_out[106:105]), .bist_ce(gate_out[107]),
    .bist_we(gate_out[108]), .bist_addr(gate_out[119:109]), .bist_data(gate_out[120]),
    .bist_check(gate_out[121]), .bist_expect(gate_out[122]), .bist_clear(gate_out[123]),
    .done(gate_out[124]), .fail(gate_out[125]), .macro_pass(gate_out[134:126]),
    .macro_fail(gate_out[143:135])
  );

`ifdef BIST_ONLY
  // quiet functional inputs, which only narrow the search for a counterexample
  always @* assume (~rst & ~init_busy & ~run & ~cfg_valid & ~issue_void & ~issue_sent & (charge_valid == 4'd0) & ~ret_valid);
`endif

  always @* begin
    assume (gold.u_arbiter.u_state_a.u_macro.value == gate.u_arbiter.u_state_a.u_macro.value);
    assume (gold.u_arbiter.u_state_b.u_macro.value == gate.u_arbiter.u_state_b.u_macro.value);
  end

  // write pins that change the contents: address, mask and masked data while writing
  function automatic [134:0] write_pins(input wen, input [6:0] waddr, input [63:0] wdata, input [63:0] wmask);
    write_pins = wen ? {1'b1, waddr, wmask, wdata & wmask} : 135'd0;
  endfunction

`define WRITE_PINS(copy, macro) write_pins(copy.u_arbiter.macro.u_macro.wen_in, copy.u_arbiter.macro.u_macro.waddr_in, \
                                           copy.u_arbiter.macro.u_macro.wdata_in, copy.u_arbiter.macro.u_macro.wmask_in)

  wire gold_a_ren = gold.u_arbiter.u_state_a.u_macro.ren_in;
  wire gate_a_ren = gate.u_arbiter.u_state_a.u_macro.ren_in;
  wire gold_b_ren = gold.u_arbiter.u_state_b.u_macro.ren_in;
  wire gate_b_ren = gate.u_arbiter.u_state_b.u_macro.ren_in;

  // The write pins of each macro are compared, so both copies hold the same contents. State A
  // must read alike as well. The mutated read enable of state B is left free, and where both
  // copies read it they must read the same address, which is what makes the shared value sound.
  always @* begin
    assert (gold_out == gate_out);
    assert (gold_a_ren == gate_a_ren);
    assert (~gold_a_ren | (gold.u_arbiter.u_state_a.u_macro.raddr_in == gate.u_arbiter.u_state_a.u_macro.raddr_in));
    assert (`WRITE_PINS(gold, u_state_a) == `WRITE_PINS(gate, u_state_a));
    assert (~(gold_b_ren & gate_b_ren) | (gold.u_arbiter.u_state_b.u_macro.raddr_in == gate.u_arbiter.u_state_b.u_macro.raddr_in));
    assert (`WRITE_PINS(gold, u_state_b) == `WRITE_PINS(gate, u_state_b));
  end

`ifdef INDUCTION
`define SAME(name) assert (gold.name == gate.name);

  // Every register of the two copies matches, but for the read data of state B, which may
  // differ only while none of its readers takes it. The list is written by state_collar.sh.
  wire b_word_read;

  assign b_word_read = gold.u_arbiter.u_valid | gold.u_arbiter.sb_c_valid | gold.u_arbiter.sweep_valid |
                       gold.u_arbiter.u_state_b.bist_read;

  always @* begin
`include "state_collar_registers.svh"
    assert ((gold.u_arbiter.u_state_b.u_macro.rdata_out == gate.u_arbiter.u_state_b.u_macro.rdata_out) | ~b_word_read);
  end
`endif

endmodule
