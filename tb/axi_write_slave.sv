`timescale 1ns/1ps

module axi_write_slave
  import wqs_model_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  int           latency_min,
  input  int           latency_max,
  input  int           stall_percent,
  input  int           stall_max,
  input  int           gap_percent,
  input  logic         wm_awvalid,
  output logic         wm_awready,
  input  logic [63:0]  wm_awaddr,
  input  logic [2:0]   wm_awid,
  input  logic         wm_wvalid,
  output logic         wm_wready,
  input  logic         wm_wlast,
  output logic         wm_bvalid,
  input  logic         wm_bready,
  output logic [2:0]   wm_bid,
  output logic [1:0]   wm_bresp
);

  typedef struct {
    bit [63:0] address;
    bit [2:0]  id;
    longint    due;
    bit [1:0]  response;
  } write_t;

  bit [1:0] error_at[bit [63:0]];
  write_t addresses[$];
  int data_beats;
  write_t responses[8][$];
  int aw_stall;
  int w_stall;
  longint cycle;
  random_source random;

  initial begin
    if (random == null) random = new(64'd31);
    wm_awready = 0;
    wm_wready = 0;
    wm_bvalid = 0;
    wm_bid = '0;
    wm_bresp = '0;
    data_beats = 0;
    aw_stall = 0;
    w_stall = 0;
    cycle = 0;
  end

  task automatic seed(input int value);
    random = new(64'(value) * 64'd15485863 + 64'd31);
  endtask

  function automatic void inject_error(input bit [63:0] address);
    error_at[address] = 2'b10;
  endfunction

  function automatic int in_flight();
    int count;
    count = addresses.size();
    for (int id = 0; id < 8; id++) count += responses[id].size();
    return count;
  endfunction

  // a stretch of low ready starts at random and lasts up to stall_max cycles
  function automatic int next_stall(input int left);
    if (left > 0) return left - 1;
    if (stall_percent > 0 && random.chance(stall_percent)) return random.range(1, stall_max);
    return -1;
  endfunction

  // address and data paired in order, then responses in order within an ID
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      wm_awready <= 0;
      wm_wready <= 0;
      addresses.delete();
      data_beats = 0;
      aw_stall = 0;
      w_stall = 0;
    end else begin
      if (wm_awvalid && wm_awready) begin
        write_t request;
        request.address = wm_awaddr;
        request.id = wm_awid;
        request.due = 0;
        request.response = error_at.exists(wm_awaddr) ? error_at[wm_awaddr] : 2'b00;
        if (error_at.exists(wm_awaddr)) error_at.delete(wm_awaddr);
        addresses.push_back(request);
      end
      if (wm_wvalid && wm_wready) data_beats++;
      while (addresses.size() != 0 && data_beats != 0) begin
        write_t request;
        request = addresses.pop_front();
        data_beats--;
        request.due = cycle + longint'(random.range(latency_min, latency_max));
        responses[request.id].push_back(request);
      end
      aw_stall = next_stall(aw_stall);
      w_stall = next_stall(w_stall);
      wm_awready <= aw_stall < 0;
      wm_wready <= w_stall < 0;
    end
    if (reset) begin
      wm_bvalid <= 0;
      for (int id = 0; id < 8; id++) responses[id].delete();
    end else if (!wm_bvalid || wm_bready) begin
      int pick;
      if (wm_bvalid) void'(responses[wm_bid].pop_front());
      pick = -1;
      for (int id = 0; id < 8; id++)
        if (responses[id].size() != 0 && responses[id][0].due <= cycle)
          if (pick < 0 || responses[id][0].due < responses[pick][0].due) pick = id;
      if (pick >= 0 && !random.chance(gap_percent)) begin
        wm_bvalid <= 1;
        wm_bid <= 3'(pick);
        wm_bresp <= responses[pick][0].response;
      end else begin
        wm_bvalid <= 0;
      end
    end
  end

endmodule
