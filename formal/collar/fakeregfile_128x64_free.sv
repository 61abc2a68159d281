// a read returns any value, which the output holds until the next read; the miter ties the
// value of each macro between its two copies
module fakeregfile_128x64 (
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  wire [63:0] value;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= value;
    end
  end

endmodule
