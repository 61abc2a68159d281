`timescale 1ns/1ps

module fc_engine
  import wqs_model_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  int           latency_min,
  input  int           latency_max,
  input  int           stall_percent,
  input  int           stall_max,
  input  int           gap_percent,
  input  logic         wqe_valid,
  output logic         wqe_ready,
  input  logic [255:0] wqe_data,
  input  logic         wqe_last,
  input  logic [11:0]  wqe_xid,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic [11:0]  cpl_xid
);

  typedef struct {
    bit [11:0]  xid;
    bit [63:0]  tag;
    longint     due;
    bit [127:0] data;
  } exchange_t;

  exchange_t open[$];
  exchange_t forced[$];
  bit [63:0] first_tag;
  int stall_left;
  longint cycle;
  longint serial;
  longint received;
  random_source random;

  initial begin
    if (random == null) random = new(64'd47);
    wqe_ready = 0;
    cpl_valid = 0;
    cpl_data = '0;
    cpl_xid = '0;
    stall_left = 0;
    cycle = 0;
    serial = 0;
    received = 0;
  end

  task automatic seed(input int value);
    random = new(64'(value) * 64'd2147483647 + 64'd47);
  endtask

  function automatic void send_raw(input bit [11:0] xid, input bit [127:0] data);
    exchange_t exchange;
    exchange.xid = xid;
    exchange.tag = '0;
    exchange.due = 0;
    exchange.data = data;
    forced.push_back(exchange);
  endfunction

  function automatic int held();
    return open.size();
  endfunction

  function automatic int queued();
    return open.size() + forced.size() + (cpl_valid ? 1 : 0);
  endfunction

  function automatic bit [127:0] make_completion(exchange_t exchange);
    bit [127:0] data;
    data[31:0] = 32'(serial);
    data[43:32] = exchange.xid;
    data[47:44] = 4'hC;
    data[111:48] = exchange.tag;
    data[127:112] = 16'(random.next32());
    serial++;
    return data;
  endfunction

  // entries taken first, then completions, earliest due first
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      wqe_ready <= 0;
      stall_left <= 0;
      open.delete();
    end else begin
      if (wqe_valid && wqe_ready) begin
        if (!wqe_last) first_tag = wqe_data[63:0];
        else begin
          exchange_t exchange;
          exchange.xid = wqe_xid;
          exchange.tag = first_tag;
          exchange.due = cycle + longint'(random.range(latency_min, latency_max));
          exchange.data = '0;
          open.push_back(exchange);
          received++;
        end
      end
      if (stall_left > 0) begin
        wqe_ready <= 0;
        stall_left <= stall_left - 1;
      end else if (stall_percent > 0 && random.chance(stall_percent)) begin
        wqe_ready <= 0;
        stall_left <= random.range(1, stall_max);
      end else begin
        wqe_ready <= 1;
      end
    end
    if (reset) begin
      cpl_valid <= 0;
      forced.delete();
    end else if (!cpl_valid || cpl_ready) begin
      int pick;
      pick = -1;
      if (!hold)
        foreach (open[i])
          if (open[i].due <= cycle && (pick < 0 || open[i].due < open[pick].due)) pick = i;
      if (random.chance(gap_percent)) begin
        cpl_valid <= 0;
      end else if (forced.size() != 0) begin
        exchange_t exchange;
        exchange = forced.pop_front();
        cpl_valid <= 1;
        cpl_xid <= exchange.xid;
        cpl_data <= exchange.data;
      end else if (pick >= 0) begin
        cpl_valid <= 1;
        cpl_xid <= open[pick].xid;
        cpl_data <= make_completion(open[pick]);
        open.delete(pick);
      end else begin
        cpl_valid <= 0;
      end
    end
  end

endmodule
