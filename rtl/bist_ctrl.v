module bist_ctrl #(
  parameter MACROS = 9,
  parameter DEPTH = 256
) (
  input clk,
  input rst,
  input mode,
  input start,
  output reg bist_ce,
  output reg bist_we,
  output reg [10:0] bist_addr,
  output reg bist_data,
  output reg bist_check,
  output reg bist_expect,
  output reg bist_clear,
  input [MACROS-1:0] bist_error,
  output reg done,
  output reg fail,
  output reg [MACROS-1:0] macro_pass,
  output reg [MACROS-1:0] macro_fail
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_CLEAR = 3'd1;
  localparam [2:0] STATE_RUN = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_CAPTURE = 3'd4;
  localparam [2:0] STATE_FINISH = 3'd5;

  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [10:0] LAST_ADDRESS = LAST_INDEX[10:0];
  localparam integer BEFORE_LAST_INDEX = DEPTH - 2;
  localparam [10:0] BEFORE_LAST = BEFORE_LAST_INDEX[10:0];

  reg mode_sampled;
  reg start_sampled;
  reg start_previous;
  reg [2:0] state;
  reg [2:0] element;
  reg second_op;
  reg [10:0] address;
  reg [1:0] drain_count;
  reg descending;
  reg single;
  reg at_end;

  wire start_rise;
  wire op_write;
  wire op_value;
  wire op_last;
  wire next_down;
  wire [10:0] address_up;
  wire [10:0] address_down;

  always @(posedge clk) begin
    mode_sampled <= mode;
    start_sampled <= start;
    start_previous <= start_sampled;
  end

  assign start_rise = start_sampled & ~start_previous;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign op_last = single | second_op;
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign address_up = address + 11'd1;
  assign address_down = address - 11'd1;

  // sequencer
  // direction, single-op element and last address are held in flops to keep element decodes
  // and address compares out of the address step
  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 11'd0;
      drain_count <= 2'd0;
      descending <= 1'b0;
      single <= 1'b1;
      at_end <= 1'b0;
    end else if (~mode_sampled) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_rise) begin
            state <= STATE_CLEAR;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 11'd0;
            descending <= 1'b0;
            single <= 1'b1;
            at_end <= 1'b0;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          second_op <= ~op_last;
          if (op_last) begin
            if (~at_end) begin
              address <= descending ? address_down : address_up;
              at_end <= descending ? (address == 11'd1) : (address == BEFORE_LAST);
            end else if (element == 3'd5) begin
              state <= STATE_DRAIN;
              drain_count <= 2'd3;
            end else begin
              element <= element + 3'd1;
              address <= next_down ? LAST_ADDRESS : 11'd0;
              descending <= next_down;
              single <= (element == 3'd4);
              at_end <= 1'b0;
            end
          end
        end

        // the last compare lands in the collars two cycles after its read
        STATE_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            state <= STATE_CAPTURE;
          end
        end

        STATE_CAPTURE: begin
          state <= STATE_FINISH;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // broadcast bus, data carries the expected value on reads
  always @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 11'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_ce <= mode_sampled & (state == STATE_RUN);
      bist_we <= op_write;
      bist_addr <= address;
      bist_data <= op_value;
      bist_check <= bist_ce & ~bist_we;
      bist_expect <= bist_data;
      bist_clear <= mode_sampled & (state == STATE_IDLE) & start_rise;
    end
  end

  // results
  always @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 1'b0;
      macro_pass <= {MACROS{1'b0}};
      macro_fail <= {MACROS{1'b0}};
    end else if (mode_sampled & (state == STATE_IDLE) & start_rise) begin
      done <= 1'b0;
      fail <= 1'b0;
      macro_pass <= {MACROS{1'b0}};
      macro_fail <= {MACROS{1'b0}};
    end else if (mode_sampled & (state == STATE_CAPTURE)) begin
      macro_pass <= ~bist_error;
      macro_fail <= bist_error;
    end else if (mode_sampled & (state == STATE_FINISH)) begin
      done <= 1'b1;
      fail <= |macro_fail;
    end
  end

endmodule
