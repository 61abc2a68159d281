// Registers of the two copies match, so that the miter is inductive. The stage's kind and value
// may differ while the stage is empty, and the update flops while no update is sent.
`define SAME(name) assert (gold.name == mutant.name);

  always @* begin
`include "bank_registers.svh"
    `SAME(s1_kind[2])
    `SAME(s1_kind[0])
    assert (~gold.s1_valid | (gold.s1_kind == mutant.s1_kind));
    assert (~gold.s1_valid | (gold.s1_value == mutant.s1_value));
    assert (~gold.update_valid | (gold.update_live == mutant.update_live));
    assert (~gold.update_valid | (gold.update_difference == mutant.update_difference));
  end

`undef SAME
