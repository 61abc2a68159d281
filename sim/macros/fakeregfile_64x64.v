module fakeregfile_64x64 (
  input rclk,
  input ren_in,
  input [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  wire [63:0] write_word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // fault hook, idle unless a run selects this instance (macro_fault_pkg is in fakeram7_2048x39.v)
  int fault_seen;
  bit fault_here;

  initial macro_fault_pkg::load_plusargs();

  always @(posedge wclk) begin
    if (fault_seen != macro_fault_pkg::generation) begin
      fault_seen <= macro_fault_pkg::generation;
      fault_here <= macro_fault_pkg::selects($sformatf("%m"));
    end
  end

  // a read in the cycle of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_here) rdata_out <= 64'(macro_fault_pkg::read_word(128'(mem[raddr_in]), int'(raddr_in)));
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_here && macro_fault_pkg::couples(int'(waddr_in), 128'(mem[waddr_in]), 128'(write_word)))
        mem[macro_fault_pkg::row][macro_fault_pkg::column] <= macro_fault_pkg::kind == macro_fault_pkg::COUPLE_TO_1;
    end
  end

endmodule
