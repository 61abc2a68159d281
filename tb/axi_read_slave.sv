`timescale 1ns/1ps

module axi_read_slave
  import wqs_model_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  int           latency_min,
  input  int           latency_max,
  input  int           stall_percent,
  input  int           stall_max,
  input  int           gap_percent,
  input  int           interleave_percent,
  input  logic         rm_arvalid,
  output logic         rm_arready,
  input  logic [63:0]  rm_araddr,
  input  logic [7:0]   rm_arid,
  output logic         rm_rvalid,
  input  logic         rm_rready,
  output logic [255:0] rm_rdata,
  output logic [7:0]   rm_rid,
  output logic [1:0]   rm_rresp,
  output logic         rm_rlast
);

  typedef struct {
    bit [63:0] address;
    bit [7:0]  id;
    longint    due;
    bit        stale;
    int        beat;
  } read_t;

  logic [255:0] memory[bit [63:0]];
  bit [1:0] error_at[bit [63:0]];
  read_t pending[$];
  read_t stale_beats[$];
  read_t current;
  bit busy;
  int stall_left;
  longint cycle;
  random_source random;

  initial begin
    if (random == null) random = new(64'd23);
    rm_arready = 0;
    rm_rvalid = 0;
    rm_rdata = '0;
    rm_rid = '0;
    rm_rresp = '0;
    rm_rlast = 0;
    busy = 0;
    stall_left = 0;
    cycle = 0;
  end

  task automatic seed(input int value);
    random = new(64'(value) * 64'd104729 + 64'd23);
  endtask

  function automatic void write_entry(input bit [63:0] address, input bit [511:0] data);
    memory[address] = data[255:0];
    memory[address + 32] = data[511:256];
  endfunction

  function automatic void inject_error(input bit [63:0] address, input int error_beat);
    error_at[address + 64'(error_beat * 32)] = 2'b10;
  endfunction

  function automatic void inject_stale(input bit [7:0] id);
    read_t beat_record;
    beat_record.address = '0;
    beat_record.id = id;
    beat_record.due = 0;
    beat_record.stale = 1;
    beat_record.beat = 0;
    stale_beats.push_back(beat_record);
  endfunction

  function automatic int in_flight();
    return pending.size() + (busy ? 1 : 0);
  endfunction

  function automatic int next_due();
    int pick;
    pick = -1;
    foreach (pending[i])
      if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due)) pick = i;
    return pick;
  endfunction

  task automatic drive_beat();
    bit [63:0] address;
    address = current.address + 64'(current.beat * 32);
    rm_rvalid <= 1;
    rm_rid <= current.id;
    if (current.stale) begin
      rm_rdata <= {8{32'hDEAD_BEA7}};
      rm_rresp <= 2'b00;
      rm_rlast <= 1;
    end else begin
      rm_rdata <= memory.exists(address) ? memory[address] : {8{32'hBAD0_0000 | 32'(address[15:0])}};
      rm_rresp <= error_at.exists(address) ? error_at[address] : 2'b00;
      rm_rlast <= current.beat == 1;
      if (error_at.exists(address)) error_at.delete(address);
    end
  endtask

  // read address first, then read data, where a burst may be set aside after its first beat
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      rm_arready <= 0;
      stall_left <= 0;
      pending.delete();
    end else begin
      if (rm_arvalid && rm_arready) begin
        read_t request;
        request.address = rm_araddr;
        request.id = rm_arid;
        request.due = cycle + longint'(random.range(latency_min, latency_max));
        request.stale = 0;
        request.beat = 0;
        pending.push_back(request);
      end
      if (stall_left > 0) begin
        rm_arready <= 0;
        stall_left <= stall_left - 1;
      end else if (stall_percent > 0 && random.chance(stall_percent)) begin
        rm_arready <= 0;
        stall_left <= random.range(1, stall_max);
      end else begin
        rm_arready <= 1;
      end
    end
    if (reset) begin
      rm_rvalid <= 0;
      rm_rlast <= 0;
      busy = 0;
      stale_beats.delete();
    end else if (!rm_rvalid || rm_rready) begin
      int pick;
      if (rm_rvalid) begin
        if (current.stale || current.beat == 1) begin
          busy = 0;
        end else begin
          current.beat = 1;
          if (interleave_percent > 0 && random.chance(interleave_percent)) begin
            current.due = cycle + longint'(random.range(1, 8));
            pending.push_back(current);
            busy = 0;
          end
        end
      end
      if (!busy) begin
        pick = next_due();
        if (stale_beats.size() != 0) begin
          current = stale_beats.pop_front();
          busy = 1;
        end else if (pick >= 0) begin
          current = pending[pick];
          pending.delete(pick);
          busy = 1;
        end
      end
      if (busy && !random.chance(gap_percent)) drive_beat();
      else begin
        rm_rvalid <= 0;
        rm_rlast <= 0;
      end
    end
  end

endmodule
