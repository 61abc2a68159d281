`timescale 1ns/1ps

module irq_sink
  import wqs_model_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  int   stall_percent,
  input  int   stall_max,
  input  logic irq_valid,
  output logic irq_ready
);

  int stall_left;
  random_source random;

  initial begin
    if (random == null) random = new(64'd59);
    irq_ready = 0;
    stall_left = 0;
  end

  task automatic seed(input int value);
    random = new(64'(value) * 64'd433494437 + 64'd59);
  endtask

  always @(posedge clk) begin
    if (reset) begin
      irq_ready <= 0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      irq_ready <= 0;
      stall_left <= stall_left - 1;
    end else if (stall_percent > 0 && random.chance(stall_percent)) begin
      irq_ready <= 0;
      stall_left <= random.range(1, stall_max);
    end else begin
      irq_ready <= 1;
    end
  end

endmodule
