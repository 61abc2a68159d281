`timescale 1ns/1ps

module doorbell_sender
  import wqs_model_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  int          gap_percent,
  output logic        db_valid,
  input  logic        db_ready,
  output logic [31:0] db_data
);

  logic [31:0] beats[$];
  logic [31:0] incoming[$];
  realtime incoming_time[$];
  random_source random;
  longint pushed_total;
  longint dropped_total;

  initial begin
    if (random == null) random = new(64'd11);
    db_valid = 0;
    db_data = '0;
    pushed_total = 0;
    dropped_total = 0;
  end

  task automatic seed(input int value);
    random = new(64'(value) * 64'd7919 + 64'd11);
  endtask

  function automatic void push_beat(input bit [31:0] beat);
    incoming.push_back(beat);
    incoming_time.push_back($realtime);
    pushed_total++;
  endfunction

  function automatic void push(input bit [31:0] offset, input bit [31:0] value);
    push_beat(offset);
    push_beat(value);
  endfunction

  function automatic int backlog();
    return incoming.size() + beats.size() + (db_valid ? 1 : 0);
  endfunction

  // a gap is only taken before a new beat, so valid never falls without ready
  always @(posedge clk) begin
    // a beat pushed at this very edge waits for the next one, whichever process pushed it
    while (incoming.size() != 0 && incoming_time[0] < $realtime) begin
      beats.push_back(incoming.pop_front());
      void'(incoming_time.pop_front());
    end
    if (reset) begin
      dropped_total += incoming.size() + beats.size() + (db_valid ? 1 : 0);
      db_valid <= 0;
      beats.delete();
      incoming.delete();
      incoming_time.delete();
    end else if (!db_valid || db_ready) begin
      if (beats.size() != 0 && !random.chance(gap_percent)) begin
        db_valid <= 1;
        db_data <= beats.pop_front();
      end else begin
        db_valid <= 0;
      end
    end
  end

endmodule
