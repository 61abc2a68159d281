module fakeram7_256x32 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // fault hook, idle unless a run selects this instance (macro_fault_pkg is in fakeram7_2048x39.v)
  int fault_seen;
  bit fault_here;

  initial macro_fault_pkg::load_plusargs();

  always @(posedge clk) begin
    if (fault_seen != macro_fault_pkg::generation) begin
      fault_seen <= macro_fault_pkg::generation;
      fault_here <= macro_fault_pkg::selects($sformatf("%m"));
    end
  end

  always @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
      if (fault_here && macro_fault_pkg::couples(int'(addr_in), 128'(mem[addr_in]), 128'(wd_in)))
        mem[macro_fault_pkg::row][macro_fault_pkg::column] <= macro_fault_pkg::kind == macro_fault_pkg::COUPLE_TO_1;
    end
  end

  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= mem[addr_in];
      if (fault_here) rd_out <= 32'(macro_fault_pkg::read_word(128'(mem[addr_in]), int'(addr_in)));
    end
  end

endmodule
