// Registers of the two copies match, so that the miter is inductive. The capture registers may
// differ outside the states that read them, and in those states they hold the macro output.
`define SAME(name) assert (gold.name == mutant.name);

  localparam [2:0] CHARGE = 3'd2;
  localparam [2:0] READ_SECOND = 3'd3;
  localparam [2:0] OFFER_FIRST = 3'd4;
  localparam [2:0] OFFER_SECOND = 3'd5;

  wire capture_in_use;
  wire capture_from_macro;

  assign capture_in_use = (gold.state == CHARGE) | (gold.state == READ_SECOND) | (gold.state == OFFER_FIRST) |
                          (gold.state == OFFER_SECOND);
  assign capture_from_macro = (gold.state == CHARGE) | (gold.state == OFFER_FIRST) | (gold.state == OFFER_SECOND);

  always @* begin
    `SAME(clear)
    `SAME(pin_valid)
    `SAME(pin_slot)
    `SAME(pin_beat)
    `SAME(pin_error)
    `SAME(pin_function)
    `SAME(pin_queue)
    `SAME(pin_data)
    `SAME(take_index)
    `SAME(head_index)
    `SAME(used)
    `SAME(slot_avail)
    `SAME(slot_id)
    `SAME(state)
    `SAME(free_slot)
    `SAME(seen_first)
    `SAME(seen_second)
    `SAME(seen_error)
    `SAME(head_function)
    `SAME(head_queue)
    `SAME(head_xid)
    `SAME(xid_held)
    `SAME(xid_request)
    `SAME(rerr_request)
    `SAME(charge_valid)
    `SAME(charge_function)
    `SAME(charge_units)
    `SAME(charge_return)
    `SAME(staged)
    `SAME(u_pin_gate.u_icg.enable_latched)
    `SAME(u_output_gate.u_icg.enable_latched)
    `SAME(u_buffer_low.u_macro.rd_out)
    `SAME(u_buffer_high.u_macro.rd_out)
    `SAME(u_buffer_low.bist_read)
    `SAME(u_buffer_low.compare_valid)
    `SAME(u_buffer_low.compare_expect)
    `SAME(u_buffer_low.read_any_one)
    `SAME(u_buffer_low.read_all_ones)
    `SAME(u_buffer_low.bist_error)
    `SAME(u_buffer_high.bist_read)
    `SAME(u_buffer_high.compare_valid)
    `SAME(u_buffer_high.compare_expect)
    `SAME(u_buffer_high.read_any_one)
    `SAME(u_buffer_high.read_all_ones)
    `SAME(u_buffer_high.bist_error)
    assert (~capture_in_use | (gold.capture == mutant.capture));
    assert (~capture_from_macro | (gold.capture == {gold.u_buffer_high.u_macro.rd_out, gold.u_buffer_low.u_macro.rd_out}));
    assert (~init_busy_seen | gold.clear);
    assert (~init_busy_seen_before | (gold.state == 3'd0));
  end

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
      always @* begin
        assert (gold.slot_function[slot] == mutant.slot_function[slot]);
        assert (gold.slot_queue[slot] == mutant.slot_queue[slot]);
      end
    end
  endgenerate

`undef SAME
