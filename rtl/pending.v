module pending (
  input clk,
  input [3:0] update_valid,
  input [31:0] update_row,
  input [3:0] update_ready,
  output reg [1023:0] queue_ready,
  output [127:0] function_ready
);

  // queue_ready[q] holds pending AND room, both recomputed from the whole row at every merge; it
  // needs no reset, because the initialization sweep merges every row before the first grant
  genvar q;
  generate
    for (q = 0; q < 1024; q = q + 1) begin : g_queue
      localparam integer BANK = ((q / 8) % 4) ^ (q % 4);
      localparam integer ROW = (q / 32) * 8 + (q % 8);
      wire hit;

      assign hit = update_valid[BANK] & (update_row[BANK*8 +: 8] == ROW[7:0]);

      always @(posedge clk) begin
        if (hit) begin
          queue_ready[q] <= update_ready[BANK];
        end
      end
    end
  endgenerate

  genvar f;
  generate
    for (f = 0; f < 128; f = f + 1) begin : g_function
      assign function_ready[f] = |queue_ready[f*8 +: 8];
    end
  endgenerate

endmodule
