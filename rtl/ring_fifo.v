module ring_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 8,
  parameter INDEX = 3
) (
  input clk,
  input clear,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output [WIDTH-1:0] head,
  output [DEPTH-1:0] occupied
);

  // pointers instead of a shift, so a pop loads only the read pointer and not every place
  reg [WIDTH-1:0] slot [0:DEPTH-1];
  reg [INDEX-1:0] write_index;
  reg [INDEX-1:0] read_index;
  reg [DEPTH-1:0] full;

  always @(posedge clk) begin
    if (push) begin
      slot[write_index] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      write_index <= {INDEX{1'b0}};
      read_index <= {INDEX{1'b0}};
      full <= {DEPTH{1'b0}};
    end else begin
      if (push) begin
        write_index <= write_index + {{INDEX-1{1'b0}}, 1'b1};
      end
      if (pop) begin
        read_index <= read_index + {{INDEX-1{1'b0}}, 1'b1};
      end
      if (push & ~pop) begin
        full <= {full[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        full <= {1'b0, full[DEPTH-1:1]};
      end
    end
  end

  assign occupied = full;
  assign head = slot[read_index];

endmodule
