module init_sweep (
  input clk,
  input rst,
  input bist_mode,
  output reg init_busy,
  output reg [10:0] init_index
);

  // held at index 0 through reset and memory BIST, then one pass over 2048 indices
  always @(posedge clk) begin
    if (rst | bist_mode) begin
      init_busy <= 1'b1;
      init_index <= 11'd0;
    end else if (init_busy) begin
      init_index <= init_index + 11'd1;
      if (init_index == 11'd2047) begin
        init_busy <= 1'b0;
      end
    end
  end

endmodule
