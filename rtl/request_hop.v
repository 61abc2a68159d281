module request_hop (
  input clk,
  input rst,
  input init_busy,
  input source_request,
  output reg source_done,
  output reg sink_valid,
  input sink_grant
);

  // registered clear, like the units on both sides
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  // the source holds its request and data until source_done, a cycle after the grant, and
  // the request is not taken again while that answer is on its way back
  reg taken;
  wire load;

  assign load = source_request & ~taken;

  always @(posedge clk) begin
    if (clear) begin
      sink_valid <= 1'b0;
      taken <= 1'b0;
      source_done <= 1'b0;
    end else begin
      if (load) begin
        sink_valid <= 1'b1;
      end else if (sink_grant) begin
        sink_valid <= 1'b0;
      end
      if (load) begin
        taken <= 1'b1;
      end else if (source_done) begin
        taken <= 1'b0;
      end
      source_done <= sink_grant;
    end
  end

endmodule
