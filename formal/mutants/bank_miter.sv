// one SQ context bank against its mutated copy
module bank_miter (
  input clk,
  input rst,
  input scan_en,
  input flush,
  input sweep_valid,
  input [7:0] sweep_row,
  input issue_valid,
  input [7:0] issue_row,
  input door_valid,
  input [7:0] door_row,
  input [15:0] door_tail,
  input credit_valid,
  input [7:0] credit_row,
  input [16:0] credit_count,
  input qerr_valid,
  input [7:0] qerr_row,
  input cfg_valid,
  input cfg_write,
  input [7:0] cfg_row,
  input [113:0] cfg_data,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear
);

`ifdef FUNCTIONAL_MODE
  always @* assume (~scan_en);
`endif

  wire [145:0] gold_out;
  wire [145:0] mutant_out;
  wire gold_update_valid;
  wire [7:0] gold_update_row;
  wire gold_update_ready;
  wire mutant_update_valid;
  wire [7:0] mutant_update_row;
  wire mutant_update_ready;

  sq_ctx_bank gold (
    .*,
    .sweep_accept(gold_out[0]), .issue_accept(gold_out[1]), .door_accept(gold_out[2]),
    .credit_accept(gold_out[3]), .qerr_accept(gold_out[4]), .cfg_accept(gold_out[5]),
    .update_valid(gold_update_valid), .update_row(gold_update_row), .update_ready(gold_update_ready),
    .merge_row(gold_out[13:6]), .merge_issue(gold_out[14]), .merge_issue_ok(gold_out[15]),
    .merge_cfg(gold_out[16]), .merge_old(gold_out[130:17]), .clean(gold_out[131]), .bist_error(gold_out[132])
  );

  sq_ctx_bank_mutant mutant (
    .*,
    .sweep_accept(mutant_out[0]), .issue_accept(mutant_out[1]), .door_accept(mutant_out[2]),
    .credit_accept(mutant_out[3]), .qerr_accept(mutant_out[4]), .cfg_accept(mutant_out[5]),
    .update_valid(mutant_update_valid), .update_row(mutant_update_row), .update_ready(mutant_update_ready),
    .merge_row(mutant_out[13:6]), .merge_issue(mutant_out[14]), .merge_issue_ok(mutant_out[15]),
    .merge_cfg(mutant_out[16]), .merge_old(mutant_out[130:17]), .clean(mutant_out[131]), .bist_error(mutant_out[132])
  );

  // pending takes update_ready only with update_valid and a matching row, so it is compared only then
  assign gold_out[145:133] = {gold_update_valid, gold_update_row, gold_update_valid & gold_update_ready, 3'd0};
  assign mutant_out[145:133] = {mutant_update_valid, mutant_update_row, mutant_update_valid & mutant_update_ready,
                                3'd0};

  always @* assume (gold.u_mem.u_macro.value == mutant.u_mem.u_macro.value);

  wire [137:0] gold_pins;
  wire [137:0] mutant_pins;

  assign gold_pins = macro_pins(gold.u_mem.u_macro.ce_in, gold.u_mem.u_macro.we_in, gold.u_mem.u_macro.addr_in,
                                gold.u_mem.u_macro.wd_in);
  assign mutant_pins = macro_pins(mutant.u_mem.u_macro.ce_in, mutant.u_mem.u_macro.we_in,
                                  mutant.u_mem.u_macro.addr_in, mutant.u_mem.u_macro.wd_in);

  function automatic [137:0] macro_pins(input ce, input we, input [7:0] addr, input [127:0] wd);
    macro_pins = {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wd : 128'd0};
  endfunction

  always @* assert ((gold_out == mutant_out) & (gold_pins == mutant_pins));

`ifdef INDUCTION
`include "bank_invariants.svh"
`endif

endmodule
