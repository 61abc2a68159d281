// SQ context against its mutated copy, each fed by its own copy of the exchange side's credit
// message buffer, whose clear register is repeated here as cq_ctx has it
module credit_miter (
  input clk,
  input rst,
  input scan_en,
  input init_busy,
  input [10:0] init_index,
  input quiesce,
  input door_valid,
  input [9:0] door_queue,
  input [15:0] door_tail,
  input head_valid,
  input [9:0] head_queue,
  input credit_push,
  input [26:0] credit_push_data,
  input qerr_valid,
  input [9:0] qerr_queue,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  input [127:0] cfg_wdata,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear
);

  reg rst_seen;
  reg rst_seen_before;

  always @(posedge clk) begin
    rst_seen <= rst;
    rst_seen_before <= rst_seen;
  end

  // the specification's minimum reset is 15 cycles; two are assumed here
`ifdef RESET_TWO_CYCLES
  always @* assume (~(rst_seen & ~rst_seen_before) | rst);
`endif

  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  wire gold_credit_valid;
  wire [9:0] gold_credit_queue;
  wire [16:0] gold_credit_count;
  wire gold_credit_ready;
  wire [1:0] gold_occupied;
  wire mutant_credit_valid;
  wire [9:0] mutant_credit_queue;
  wire [16:0] mutant_credit_count;
  wire mutant_credit_ready;
  wire [1:0] mutant_occupied;

  message_fifo #(
    .WIDTH(27),
    .DEPTH(2)
  ) gold_credits (
    .clk(clk),
    .clear(clear),
    .push(credit_push),
    .push_data(credit_push_data),
    .pop(gold_credit_valid & gold_credit_ready),
    .head({gold_credit_queue, gold_credit_count}),
    .occupied(gold_occupied)
  );

  message_fifo #(
    .WIDTH(27),
    .DEPTH(2)
  ) mutant_credits (
    .clk(clk),
    .clear(clear),
    .push(credit_push),
    .push_data(credit_push_data),
    .pop(mutant_credit_valid & mutant_credit_ready),
    .head({mutant_credit_queue, mutant_credit_count}),
    .occupied(mutant_occupied)
  );

  assign gold_credit_valid = gold_occupied[0];
  assign mutant_credit_valid = mutant_occupied[0];

  wire [320:0] gold_out;
  wire [320:0] mutant_out;
  wire [3:0] gold_update_valid;
  wire [31:0] gold_update_row;
  wire [3:0] gold_update_ready;
  wire [3:0] mutant_update_valid;
  wire [31:0] mutant_update_row;
  wire [3:0] mutant_update_ready;

  sq_ctx gold (
    .*,
    .credit_valid(gold_credit_valid), .credit_queue(gold_credit_queue), .credit_count(gold_credit_count),
    .credit_ready(gold_credit_ready),
    .door_accept(gold_out[0]), .head_accept(gold_out[1]), .qerr_ready(gold_out[2]), .cfg_done(gold_out[3]),
    .cfg_rdata(gold_out[131:4]), .fetch_valid(gold_out[132]), .fetch_ok(gold_out[133]),
    .fetch_queue(gold_out[143:134]), .fetch_base(gold_out[201:144]), .fetch_head(gold_out[217:202]),
    .update_valid(gold_update_valid), .update_row(gold_update_row), .update_ready(gold_update_ready),
    .idle(gold_out[218]), .bist_error(gold_out[222:219])
  );

  sq_ctx_mutant mutant (
    .*,
    .credit_valid(mutant_credit_valid), .credit_queue(mutant_credit_queue), .credit_count(mutant_credit_count),
    .credit_ready(mutant_credit_ready),
    .door_accept(mutant_out[0]), .head_accept(mutant_out[1]), .qerr_ready(mutant_out[2]), .cfg_done(mutant_out[3]),
    .cfg_rdata(mutant_out[131:4]), .fetch_valid(mutant_out[132]), .fetch_ok(mutant_out[133]),
    .fetch_queue(mutant_out[143:134]), .fetch_base(mutant_out[201:144]), .fetch_head(mutant_out[217:202]),
    .update_valid(mutant_update_valid), .update_row(mutant_update_row), .update_ready(mutant_update_ready),
    .idle(mutant_out[218]), .bist_error(mutant_out[222:219])
  );

  // pending takes update_ready only with update_valid; the buffer's occupancy is seen by cq_ctx
  assign gold_out[320:223] = {gold_update_valid, gold_update_row, gold_update_valid & gold_update_ready, gold_occupied,
                              56'd0};
  assign mutant_out[320:223] = {mutant_update_valid, mutant_update_row, mutant_update_valid & mutant_update_ready,
                                mutant_occupied, 56'd0};

  // each bank's macro: shared read value, compared pins
  wire [4*138-1:0] gold_pins;
  wire [4*138-1:0] mutant_pins;

  always @* begin
    assume (gold.g_bank[0].u_bank.u_mem.u_macro.value == mutant.g_bank[0].u_bank.u_mem.u_macro.value);
    assume (gold.g_bank[1].u_bank.u_mem.u_macro.value == mutant.g_bank[1].u_bank.u_mem.u_macro.value);
    assume (gold.g_bank[2].u_bank.u_mem.u_macro.value == mutant.g_bank[2].u_bank.u_mem.u_macro.value);
    assume (gold.g_bank[3].u_bank.u_mem.u_macro.value == mutant.g_bank[3].u_bank.u_mem.u_macro.value);
  end

  assign gold_pins = {
    macro_pins(gold.g_bank[0].u_bank.u_mem.u_macro.ce_in, gold.g_bank[0].u_bank.u_mem.u_macro.we_in,
               gold.g_bank[0].u_bank.u_mem.u_macro.addr_in, gold.g_bank[0].u_bank.u_mem.u_macro.wd_in),
    macro_pins(gold.g_bank[1].u_bank.u_mem.u_macro.ce_in, gold.g_bank[1].u_bank.u_mem.u_macro.we_in,
               gold.g_bank[1].u_bank.u_mem.u_macro.addr_in, gold.g_bank[1].u_bank.u_mem.u_macro.wd_in),
    macro_pins(gold.g_bank[2].u_bank.u_mem.u_macro.ce_in, gold.g_bank[2].u_bank.u_mem.u_macro.we_in,
               gold.g_bank[2].u_bank.u_mem.u_macro.addr_in, gold.g_bank[2].u_bank.u_mem.u_macro.wd_in),
    macro_pins(gold.g_bank[3].u_bank.u_mem.u_macro.ce_in, gold.g_bank[3].u_bank.u_mem.u_macro.we_in,
               gold.g_bank[3].u_bank.u_mem.u_macro.addr_in, gold.g_bank[3].u_bank.u_mem.u_macro.wd_in)};
  assign mutant_pins = {
    macro_pins(mutant.g_bank[0].u_bank.u_mem.u_macro.ce_in, mutant.g_bank[0].u_bank.u_mem.u_macro.we_in,
               mutant.g_bank[0].u_bank.u_mem.u_macro.addr_in, mutant.g_bank[0].u_bank.u_mem.u_macro.wd_in),
    macro_pins(mutant.g_bank[1].u_bank.u_mem.u_macro.ce_in, mutant.g_bank[1].u_bank.u_mem.u_macro.we_in,
               mutant.g_bank[1].u_bank.u_mem.u_macro.addr_in, mutant.g_bank[1].u_bank.u_mem.u_macro.wd_in),
    macro_pins(mutant.g_bank[2].u_bank.u_mem.u_macro.ce_in, mutant.g_bank[2].u_bank.u_mem.u_macro.we_in,
               mutant.g_bank[2].u_bank.u_mem.u_macro.addr_in, mutant.g_bank[2].u_bank.u_mem.u_macro.wd_in),
    macro_pins(mutant.g_bank[3].u_bank.u_mem.u_macro.ce_in, mutant.g_bank[3].u_bank.u_mem.u_macro.we_in,
               mutant.g_bank[3].u_bank.u_mem.u_macro.addr_in, mutant.g_bank[3].u_bank.u_mem.u_macro.wd_in)};

  function automatic [137:0] macro_pins(input ce, input we, input [7:0] addr, input [127:0] wd);
    macro_pins = {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wd : 128'd0};
  endfunction

  always @* assert ((gold_out == mutant_out) & (gold_pins == mutant_pins));

`ifdef INDUCTION
`include "credit_invariants.svh"
`endif

endmodule
