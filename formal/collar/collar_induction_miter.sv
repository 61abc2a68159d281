// the slice as read (gold) against the slice with the mutated collar (gate), proved by
// induction at the full depth; both macros return the same free read data
module collar_induction_miter (
  input clk,
  input rst,
  input bist_en,
  input bist_start,
  input ce,
  input we,
  input [10:0] addr,
  input [38:0] wdata,
  input [8:0] other_error
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_CLEAR = 3'd1;

  wire [38:0] gold_rdata;
  wire gold_done;
  wire gold_fail;
  wire [9:0] gold_pass;
  wire [9:0] gold_fail_bits;
  wire [38:0] gate_rdata;
  wire gate_done;
  wire gate_fail;
  wire [9:0] gate_pass;
  wire [9:0] gate_fail_bits;

  collar_slice gold (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_start(bist_start), .ce(ce), .we(we),
    .addr(addr), .wdata(wdata), .other_error(other_error), .rdata(gold_rdata), .done(gold_done),
    .fail(gold_fail), .macro_pass(gold_pass), .macro_fail(gold_fail_bits)
  );

  collar_slice_mutant gate (
    .clk(clk), .rst(rst), .bist_en(bist_en), .bist_start(bist_start), .ce(ce), .we(we),
    .addr(addr), .wdata(wdata), .other_error(other_error), .rdata(gate_rdata), .done(gate_done),
    .fail(gate_fail), .macro_pass(gate_pass), .macro_fail(gate_fail_bits)
  );

  always @* assume (gold.u_collar.u_macro.value == gate.u_collar.u_macro.value);

  wire [51:0] gold_pins;
  wire [51:0] gate_pins;

  assign gold_pins = {gold.u_collar.u_macro.ce_in, gold.u_collar.u_macro.we_in,
                      gold.u_collar.u_macro.addr_in, gold.u_collar.u_macro.wd_in};
  assign gate_pins = {gate.u_collar.u_macro.ce_in, gate.u_collar.u_macro.we_in,
                      gate.u_collar.u_macro.addr_in, gate.u_collar.u_macro.wd_in};

  // two reset cycles first, as in the PDR miter
  reg [1:0] reset_cycles = 2'd0;
  wire armed = reset_cycles == 2'd2;

  always @(posedge clk) begin
    if (!armed) reset_cycles <= reset_cycles + 2'd1;
  end

  always @* if (!armed) assume (rst);

  // outputs and macro pins
  always @* if (armed) begin
    assert (gold_rdata == gate_rdata);
    assert (gold_done == gate_done);
    assert (gold_fail == gate_fail);
    assert (gold_pass == gate_pass);
    assert (gold_fail_bits == gate_fail_bits);
    assert (gold_pins == gate_pins);
  end

`define SAME(name) assert (gold.name == gate.name);

  // Every register of the two copies matches except the compare flag and the error flag of
  // the collar. Those two may differ only while the controller is idle, or in the clear
  // state that resets the error flag, so no capture can take the difference. The read
  // reductions start unknown and need to match only where both copies compare.
  wire idle_or_clearing;

  assign idle_or_clearing = (gold.u_ctrl.state == STATE_IDLE) |
                            ((gold.u_ctrl.state == STATE_CLEAR) & gold.u_ctrl.bist_clear);

  wire both_compare;

  assign both_compare = gold.u_collar.compare_valid & gate.u_collar.compare_valid;

  always @* if (armed) begin
    `SAME(u_ctrl.mode_sampled)
    `SAME(u_ctrl.start_sampled)
    `SAME(u_ctrl.start_previous)
    `SAME(u_ctrl.state)
    `SAME(u_ctrl.element)
    `SAME(u_ctrl.second_op)
    `SAME(u_ctrl.address)
    `SAME(u_ctrl.drain_count)
    `SAME(u_ctrl.descending)
    `SAME(u_ctrl.single)
    `SAME(u_ctrl.at_end)
    `SAME(u_ctrl.bist_ce)
    `SAME(u_ctrl.bist_we)
    `SAME(u_ctrl.bist_addr)
    `SAME(u_ctrl.bist_data)
    `SAME(u_ctrl.bist_check)
    `SAME(u_ctrl.bist_expect)
    `SAME(u_ctrl.bist_clear)
    `SAME(u_ctrl.done)
    `SAME(u_ctrl.fail)
    `SAME(u_ctrl.macro_pass)
    `SAME(u_ctrl.macro_fail)
    `SAME(u_collar.bist_read)
    `SAME(u_collar.compare_expect)
    assert (~both_compare | (gold.u_collar.read_any_one == gate.u_collar.read_any_one));
    assert (~both_compare | (gold.u_collar.read_all_ones == gate.u_collar.read_all_ones));
    assert ((gold.u_collar.compare_valid == gate.u_collar.compare_valid) | (gold.u_ctrl.state == STATE_IDLE));
    assert ((gold.u_collar.bist_error == gate.u_collar.bist_error) | idle_or_clearing);
  end

endmodule
