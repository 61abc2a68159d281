module doorbell_fifo (
  input clk,
  input rst,
  input push,
  input [25:0] push_data,
  output reg out_valid,
  output reg [25:0] out_data,
  input out_ready,
  output reg [5:0] stored,
  output reg empty,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output bist_error
);

  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg read_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire pop;
  wire out_free;
  wire bypass;
  wire write;
  wire read;

  // the register bypasses the memory whenever the memory holds nothing older
  assign pop = out_valid & out_ready;
  assign out_free = ~out_valid | pop;
  assign bypass = push & (stored == 6'd0) & ~read_pending & out_free;
  assign write = push & ~bypass;
  assign read = (stored != 6'd0) & ~read_pending & out_free;

  wire [5:0] stored_next;
  wire out_valid_next;

  assign stored_next = stored + {5'd0, write} - {5'd0, read};
  assign out_valid_next = (out_valid & ~pop) | bypass | read_pending;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      stored <= 6'd0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 5'd1;
      end
      stored <= stored_next;
      read_pending <= read;
      out_valid <= out_valid_next;
      empty <= (stored_next == 6'd0) & ~read & ~out_valid_next;
    end
  end

  // read data is valid only in the cycle after the read
  always @(posedge clk) begin
    if (read_pending) begin
      out_data <= read_data[25:0];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

  mem_rf_32x46 u_mem (
    .clk(clk),
    .ren(read),
    .raddr(read_pointer),
    .rdata(read_data),
    .wen(write),
    .waddr(write_pointer),
    .wdata({20'd0, push_data}),
    .wmask({46{1'b1}}),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error)
  );


endmodule
