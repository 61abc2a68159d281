// Registers of the two copies match, so that the miter is inductive. credit_ready differs in the
// cycle after a reset edge, and the held queue and count while no credit is held.
`define SAME(name) assert (gold.name == mutant.name);

  always @* begin
    `SAME(credit_held)
    `SAME(qerr_held)
    `SAME(qerr_ready)
    `SAME(qerr_held_queue)
    `SAME(cfg_served)
    `SAME(cfg_request)
    `SAME(cfg_request_write)
    `SAME(cfg_request_index)
    `SAME(sweep_pending)
    `SAME(fetch_valid)
    `SAME(fetch_ok)
    `SAME(fetch_queue)
    `SAME(fetch_base)
    `SAME(fetch_head)
    `SAME(cfg_done)
    `SAME(cfg_rdata)
    assert (rst_seen | (gold.credit_ready == mutant.credit_ready));
    assert (~rst_seen | (~gold.credit_ready & mutant.credit_ready & ~gold.credit_held));
    assert (~gold.credit_held | (gold.credit_held_queue == mutant.credit_held_queue));
    assert (~gold.credit_held | (gold.credit_held_count == mutant.credit_held_count));
    assert (~rst_seen | clear);
    assert (~(rst_seen & rst_seen_before) | ~gold_occupied[0]);
    assert (gold_occupied == mutant_occupied);
    assert (~gold_occupied[0] | (gold_credits.slot[0] == mutant_credits.slot[0]));
    assert (~gold_occupied[1] | (gold_credits.slot[1] == mutant_credits.slot[1]));
  end

`undef SAME
`define SAME(name) assert (gold.g_bank[b].u_bank.name == mutant.g_bank[b].u_bank.name);

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_same
      always @* begin
`include "bank_registers.svh"
        `SAME(s1_kind)
        `SAME(s1_value)
        `SAME(update_live)
        `SAME(update_difference)
      end
    end
  endgenerate

`undef SAME
