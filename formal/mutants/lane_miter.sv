// lane 1 against its mutated copy
module lane_miter (
  input clk,
  input rst,
  input init_busy,
  input scan_en,
  input rdat_valid,
  input [2:0] rdat_lane,
  input [6:0] rdat_slot,
  input rdat_beat,
  input [255:0] rdat_data,
  input rdat_error,
  input [6:0] rdat_function,
  input [2:0] rdat_queue,
  input order_room,
  input slot_take,
  input charge_ready,
  input xid_grant,
  input [11:0] xid_id,
  input rerr_grant,
  input dlv_take,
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

  // BIST reads the macros only after two cycles of init_busy, as bist_env proves for the top
  reg init_busy_seen;
  reg init_busy_seen_before;

  always @(posedge clk) begin
    init_busy_seen <= init_busy;
    init_busy_seen_before <= init_busy_seen;
  end

  always @* assume (~(bist_en & bist_ce & ~bist_we) | (init_busy & init_busy_seen & init_busy_seen_before));

  wire [1:0] gold_bist_error;

  // outputs of each copy, packed in port order
  wire [371:0] gold_out;
  wire [371:0] mutant_out;
  wire [1:0] mutant_bist_error;

  lane #(
    .LANE(1)
  ) gold (
    .clk(clk), .rst(rst), .init_busy(init_busy), .scan_en(scan_en),
    .rdat_valid(rdat_valid), .rdat_lane(rdat_lane), .rdat_slot(rdat_slot), .rdat_beat(rdat_beat),
    .rdat_data(rdat_data), .rdat_error(rdat_error), .rdat_function(rdat_function), .rdat_queue(rdat_queue),
    .order_room(order_room), .slot_avail(gold_out[0]), .slot_id(gold_out[7:1]), .slot_take(slot_take),
    .charge_valid(gold_out[8]), .charge_function(gold_out[15:9]), .charge_units(gold_out[38:16]),
    .charge_return(gold_out[39]), .charge_ready(charge_ready),
    .xid_request(gold_out[40]), .xid_function(gold_out[47:41]), .xid_queue(gold_out[50:48]),
    .xid_grant(xid_grant), .xid_id(xid_id),
    .rerr_request(gold_out[51]), .rerr_queue(gold_out[61:52]), .rerr_grant(rerr_grant),
    .dlv_ready(gold_out[62]), .dlv_last(gold_out[63]), .dlv_discard(gold_out[64]), .dlv_data(gold_out[320:65]),
    .dlv_xid(gold_out[332:321]), .dlv_function(gold_out[339:333]), .dlv_queue(gold_out[342:340]),
    .dlv_take(dlv_take), .lane_idle(gold_out[343]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_data(bist_data),
    .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_error(gold_bist_error)
  );

  lane_mutant #(
    .LANE(1)
  ) mutant (
    .clk(clk), .rst(rst), .init_busy(init_busy), .scan_en(scan_en),
    .rdat_valid(rdat_valid), .rdat_lane(rdat_lane), .rdat_slot(rdat_slot), .rdat_beat(rdat_beat),
    .rdat_data(rdat_data), .rdat_error(rdat_error), .rdat_function(rdat_function), .rdat_queue(rdat_queue),
    .order_room(order_room), .slot_avail(mutant_out[0]), .slot_id(mutant_out[7:1]), .slot_take(slot_take),
    .charge_valid(mutant_out[8]), .charge_function(mutant_out[15:9]), .charge_units(mutant_out[38:16]),
    .charge_return(mutant_out[39]), .charge_ready(charge_ready),
    .xid_request(mutant_out[40]), .xid_function(mutant_out[47:41]), .xid_queue(mutant_out[50:48]),
    .xid_grant(xid_grant), .xid_id(xid_id),
    .rerr_request(mutant_out[51]), .rerr_queue(mutant_out[61:52]), .rerr_grant(rerr_grant),
    .dlv_ready(mutant_out[62]), .dlv_last(mutant_out[63]), .dlv_discard(mutant_out[64]), .dlv_data(mutant_out[320:65]),
    .dlv_xid(mutant_out[332:321]), .dlv_function(mutant_out[339:333]), .dlv_queue(mutant_out[342:340]),
    .dlv_take(dlv_take), .lane_idle(mutant_out[343]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_data(bist_data),
    .bist_check(bist_check), .bist_expect(bist_expect), .bist_clear(bist_clear), .bist_error(mutant_bist_error)
  );

  assign gold_out[371:344] = {26'd0, gold_bist_error};
  assign mutant_out[371:344] = {26'd0, mutant_bist_error};

  // both copies read the same value; their macro pins are compared, so the sharing holds up to
  // the first cycle in which the copies would address their macros differently
  always @* begin
    assume (gold.u_buffer_low.u_macro.value == mutant.u_buffer_low.u_macro.value);
    assume (gold.u_buffer_high.u_macro.value == mutant.u_buffer_high.u_macro.value);
  end

  wire [137:0] gold_low_pins;
  wire [137:0] mutant_low_pins;
  wire [137:0] gold_high_pins;
  wire [137:0] mutant_high_pins;

  assign gold_low_pins = macro_pins(gold.u_buffer_low.u_macro.ce_in, gold.u_buffer_low.u_macro.we_in,
                                    gold.u_buffer_low.u_macro.addr_in, gold.u_buffer_low.u_macro.wd_in);
  assign mutant_low_pins = macro_pins(mutant.u_buffer_low.u_macro.ce_in, mutant.u_buffer_low.u_macro.we_in,
                                      mutant.u_buffer_low.u_macro.addr_in, mutant.u_buffer_low.u_macro.wd_in);
  assign gold_high_pins = macro_pins(gold.u_buffer_high.u_macro.ce_in, gold.u_buffer_high.u_macro.we_in,
                                     gold.u_buffer_high.u_macro.addr_in, gold.u_buffer_high.u_macro.wd_in);
  assign mutant_high_pins = macro_pins(mutant.u_buffer_high.u_macro.ce_in, mutant.u_buffer_high.u_macro.we_in,
                                       mutant.u_buffer_high.u_macro.addr_in, mutant.u_buffer_high.u_macro.wd_in);

  // pins that the macro acts on: the address while enabled, the data while writing
  function automatic [137:0] macro_pins(input ce, input we, input [7:0] addr, input [127:0] wd);
    macro_pins = {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wd : 128'd0};
  endfunction

  always @* assert ((gold_out == mutant_out) & (gold_low_pins == mutant_low_pins) & (gold_high_pins == mutant_high_pins));

`ifdef INDUCTION
`include "lane_invariants.svh"
`endif

endmodule
