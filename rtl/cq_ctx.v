module cq_ctx #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,
  input scan_en,

  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  input [115:4] cfg_wdata,
  output reg cfg_done_1,
  output reg [127:0] cfg_rdata_1,

  input alloc_valid,
  input [9:0] alloc_queue,
  output alloc_ready,
  output reg alloc_done,
  output reg alloc_ok,
  output reg [59:0] alloc_address,
  output reg alloc_phase,
  output reg [10:0] alloc_vector,
  output reg alloc_ie,

  input cqdb_valid,
  input [9:0] cqdb_queue,
  input [15:0] cqdb_head,
  output reg cqdb_ready,

  output credit_valid,
  output [9:0] credit_queue,
  output [16:0] credit_count,
  input credit_ready,

  input [LANES-1:0] rerr_request,
  input [LANES*10-1:0] rerr_queue,
  output [LANES-1:0] rerr_grant,
  input timer_valid,
  input [9:0] timer_queue,
  output timer_ready,
  input berr_valid,
  input [9:0] berr_queue,
  output berr_ready,
  input irq_space,
  output irq_push,
  output [6:0] irq_push_function,
  output [10:0] irq_push_vector,

  output qerr_valid,
  output [9:0] qerr_queue,
  input qerr_ready,
  output reg ev_rerr,

  output cq_idle,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [3:0] bist_error
);

  localparam SWEEP = 3'd0;
  localparam CFG_READ = 3'd1;
  localparam CFG_WRITE = 3'd2;
  localparam ALLOC = 3'd3;
  localparam HEAD = 3'd4;
  localparam SET_ERROR = 3'd5;
  localparam VECTOR = 3'd6;

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  wire hold;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  assign hold = init_busy | clear;

  reg result_alloc;
  reg result_cfg;
  reg result_lookup;
  reg result_head;

  // the init sweep clears every enable bit, one row a bank every four cycles, which is the
  // spacing at which a write never meets the next sweep read
  reg sweep_valid;
  reg [7:0] sweep_row;

  always @(posedge clk) begin
    sweep_valid <= init_busy & ~init_index[10] & (init_index[1:0] == 2'd0);
    sweep_row <= init_index[9:2];
  end

  // configuration, one access at a time, taken into a request flag first
  reg cfg_busy;
  reg cfg_request;
  reg [1:0] cfg_bank;
  reg [7:0] cfg_row;

  // head doorbells
  wire [1:0] doorbell_occupied;
  wire [1:0] doorbell_after_pop;
  wire [25:0] doorbell_head;
  wire head_load;
  wire head_request;
  wire head_go;
  reg head_waiting;
  reg [25:0] head_entry;
  reg [1:0] head_flight;
  reg head_result_valid;
  reg credit_result_valid;
  wire [1:0] credit_occupied;
  wire [2:0] credit_claims;

  message_fifo #(
    .WIDTH(26),
    .DEPTH(2)
  ) u_doorbells (
    .clk(clk),
    .clear(clear),
    .push(cqdb_valid & cqdb_ready),
    .push_data({cqdb_queue[4:3] ^ cqdb_queue[1:0], cqdb_queue[9:5], cqdb_queue[2:0], cqdb_head}),
    .pop(head_load),
    .head(doorbell_head),
    .occupied(doorbell_occupied)
  );

  always @(posedge clk) begin
    if (clear) begin
      cqdb_ready <= 1'b0;
    end else begin
      cqdb_ready <= ~(doorbell_after_pop[1] | (cqdb_valid & cqdb_ready & doorbell_after_pop[0]));
    end
  end

  assign doorbell_after_pop = head_load ? {1'b0, doorbell_occupied[1]} : doorbell_occupied;
  assign credit_claims = {1'd0, head_flight} + {2'd0, head_result_valid} + {2'd0, credit_result_valid}
                       + {2'd0, credit_occupied[0]} + {2'd0, credit_occupied[1]};

  // the doorbell at the head moves into a register of its own, and a bank grant clears only that
  // register, never the queue
  assign head_load = doorbell_occupied[0] & ~head_waiting & (credit_claims < 3'd2) & ~clear;
  assign head_request = head_waiting;

  always @(posedge clk) begin
    if (clear) begin
      head_waiting <= 1'b0;
    end else if (head_load) begin
      head_waiting <= 1'b1;
    end else if (head_go) begin
      head_waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_entry <= doorbell_head;
    end
  end

  // interrupt lookups for write errors, timer interrupts and read errors, one at a time
  reg lookup_busy;
  reg lookup_request;
  reg [2:0] lookup_code;
  reg [1:0] lookup_bank;
  reg [7:0] lookup_row;
  wire [9:0] lookup_q;
  wire lookup_take;
  wire lookup_lane;
  wire [LANES-1:0] lane_pick;
  reg [9:0] lane_queue;
  wire lookup_go;
  wire [1:0] qerr_occupied;
  wire [1:0] qerr_claims;
  reg qerr_push;
  reg [9:0] qerr_push_queue;

  lane_arbiter #(
    .WIDTH(LANES)
  ) u_rerr_arbiter (
    .clk(clk),
    .rst(clear),
    .request(rerr_request),
    .advance(lookup_take & lookup_lane),
    .grant(lane_pick)
  );

  integer l;
  always @* begin
    lane_queue = 10'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_pick[l]) begin
        lane_queue = rerr_queue[l*10 +: 10];
      end
    end
  end

  assign lookup_lane = ~berr_valid & ~timer_valid;
  assign lookup_q = berr_valid ? berr_queue : timer_valid ? timer_queue : lane_queue;
  assign qerr_claims = {1'b0, qerr_occupied[0]} + {1'b0, qerr_occupied[1]} + {1'b0, qerr_push};
  assign lookup_take = ~lookup_busy & irq_space & ~clear & (berr_valid | timer_valid | ((|rerr_request) & (qerr_claims < 2'd2)));

  assign berr_ready = lookup_take & berr_valid;
  assign timer_ready = lookup_take & ~berr_valid & timer_valid;
  assign rerr_grant = lane_pick & {LANES{lookup_take & lookup_lane}};

  always @(posedge clk) begin
    if (clear) begin
      lookup_busy <= 1'b0;
      lookup_request <= 1'b0;
      ev_rerr <= 1'b0;
      qerr_push <= 1'b0;
    end else begin
      if (lookup_take) begin
        lookup_busy <= 1'b1;
      end else if (result_lookup) begin
        lookup_busy <= 1'b0;
      end
      if (lookup_take) begin
        lookup_request <= 1'b1;
      end else if (lookup_go) begin
        lookup_request <= 1'b0;
      end
      ev_rerr <= |rerr_grant;
      qerr_push <= |rerr_grant;
    end
  end

  always @(posedge clk) begin
    if (lookup_take) begin
      lookup_code <= berr_valid ? SET_ERROR : VECTOR;
      lookup_bank <= lookup_q[4:3] ^ lookup_q[1:0];
      lookup_row <= {lookup_q[9:5], lookup_q[2:0]};
      qerr_push_queue <= lane_queue;
    end
  end

  // slot allocations wait in a two-entry queue behind a registered ready. The head moves into a
  // register of its own, which is refilled in its grant cycle to let allocations to one row follow
  // each other through the bank's forwarding.
  wire [1:0] alloc_occupied;
  wire [9:0] alloc_head;
  wire alloc_load;
  wire alloc_go;
  reg alloc_waiting;
  reg [9:0] alloc_q;

  message_fifo #(
    .WIDTH(10),
    .DEPTH(2)
  ) u_allocs (
    .clk(clk),
    .clear(clear),
    .push(alloc_valid & alloc_ready),
    .push_data({alloc_queue[4:3] ^ alloc_queue[1:0], alloc_queue[9:5], alloc_queue[2:0]}),
    .pop(alloc_load),
    .head(alloc_head),
    .occupied(alloc_occupied)
  );

  assign alloc_ready = ~alloc_occupied[1];
  assign alloc_load = alloc_occupied[0] & (~alloc_waiting | alloc_go) & ~clear;

  always @(posedge clk) begin
    if (clear) begin
      alloc_waiting <= 1'b0;
    end else if (alloc_load) begin
      alloc_waiting <= 1'b1;
    end else if (alloc_go) begin
      alloc_waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (alloc_load) begin
      alloc_q <= alloc_head;
    end
  end

  message_fifo #(
    .WIDTH(10),
    .DEPTH(2)
  ) u_qerr (
    .clk(clk),
    .clear(clear),
    .push(qerr_push),
    .push_data(qerr_push_queue),
    .pop(qerr_valid & qerr_ready),
    .head(qerr_queue),
    .occupied(qerr_occupied)
  );

  assign qerr_valid = qerr_occupied[0];

  // bank requests in priority order: sweep, configuration, lookup, head doorbell, slot allocation
  wire [3:0] cfg_granted;
  wire [3:0] lookup_granted;
  wire [3:0] head_granted;
  wire [3:0] alloc_granted;
  wire [3:0] done_valid;
  wire [11:0] done_code;
  wire [31:0] done_row;
  wire [3:0] done_ok;
  wire [67:0] done_value;
  wire [239:0] done_address;
  wire [511:0] row_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire want_cfg;
      wire want_lookup;
      wire want_head;
      wire want_alloc;
      reg op_valid;
      reg [2:0] op_code;
      reg [7:0] op_row;
      reg [15:0] op_value;
      wire op_accept;

      assign want_cfg = cfg_request & (cfg_bank == b);
      assign want_lookup = lookup_request & (lookup_bank == b);
      assign want_head = head_request & (head_entry[25:24] == b);
      assign want_alloc = alloc_waiting & (alloc_q[9:8] == b);

      always @* begin
        op_valid = 1'b1;
        op_value = head_entry[15:0];
        if (sweep_valid) begin
          op_code = SWEEP;
          op_row = sweep_row;
        end else if (want_cfg) begin
          op_code = cfg_write ? CFG_WRITE : CFG_READ;
          op_row = cfg_row;
        end else if (want_lookup) begin
          op_code = lookup_code;
          op_row = lookup_row;
        end else if (want_head) begin
          op_code = HEAD;
          op_row = head_entry[23:16];
        end else begin
          op_code = ALLOC;
          op_row = alloc_q[7:0];
          op_valid = want_alloc;
        end
      end

      assign cfg_granted[b] = op_accept & ~sweep_valid & want_cfg;
      assign lookup_granted[b] = op_accept & ~sweep_valid & ~want_cfg & want_lookup;
      assign head_granted[b] = op_accept & ~sweep_valid & ~want_cfg & ~want_lookup & want_head;
      assign alloc_granted[b] = op_accept & ~sweep_valid & ~want_cfg & ~want_lookup & ~want_head & want_alloc;

      cq_ctx_bank u_bank (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .op_valid(op_valid),
        .op_code(op_code),
        .op_row(op_row),
        .op_value(op_value),
        .op_accept(op_accept),
        .cfg_wdata(cfg_wdata[115:4]),
        .done_valid(done_valid[b]),
        .done_code(done_code[b*3 +: 3]),
        .done_row(done_row[b*8 +: 8]),
        .done_ok(done_ok[b]),
        .done_value(done_value[b*17 +: 17]),
        .done_address(done_address[b*60 +: 60]),
        .row_data(row_data[b*128 +: 128]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_error(bist_error[b])
      );
    end
  endgenerate

  assign lookup_go = |lookup_granted;
  assign head_go = |head_granted;
  assign alloc_go = |alloc_granted;

  always @(posedge clk) begin
    if (clear) begin
      head_flight <= 2'd0;
    end else begin
      head_flight <= head_flight + {1'b0, head_go} - {1'b0, result_head};
    end
  end

  // results, at most one of each kind a cycle
  reg alloc_result_ok;
  reg [59:0] alloc_result_address;
  reg alloc_result_phase;
  reg [11:0] alloc_result_vector;
  reg [127:0] cfg_result;
  reg [11:0] lookup_vector;
  reg [6:0] lookup_function;
  reg [15:0] head_old;
  reg [15:0] head_new;
  reg [4:0] head_size;
  reg [9:0] head_done_q;
  reg [2:0] code;
  reg [7:0] row;

  integer k;
  always @* begin
    result_alloc = 1'b0;
    result_cfg = 1'b0;
    result_lookup = 1'b0;
    result_head = 1'b0;
    alloc_result_ok = 1'b0;
    alloc_result_address = 60'd0;
    alloc_result_phase = 1'b0;
    alloc_result_vector = 12'd0;
    cfg_result = 128'd0;
    lookup_vector = 12'd0;
    lookup_function = 7'd0;
    head_old = 16'd0;
    head_new = 16'd0;
    head_size = 5'd0;
    head_done_q = 10'd0;
    code = 3'd0;
    row = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      code = done_code[k*3 +: 3];
      row = done_row[k*8 +: 8];
      if (done_valid[k] & (code == ALLOC)) begin
        result_alloc = 1'b1;
        alloc_result_ok = done_ok[k];
        alloc_result_address = done_address[k*60 +: 60];
        alloc_result_phase = done_value[k*17 + 16];
        alloc_result_vector = row_data[k*128 + 104 +: 12];
      end
      if (done_valid[k] & ((code == CFG_READ) | (code == CFG_WRITE))) begin
        result_cfg = 1'b1;
        cfg_result = row_data[k*128 +: 128];
      end
      if (done_valid[k] & ((code == SET_ERROR) | (code == VECTOR))) begin
        result_lookup = 1'b1;
        lookup_vector = row_data[k*128 + 104 +: 12];
        lookup_function = {row[7:3], row[1:0] ^ k[1:0]};
      end
      if (done_valid[k] & (code == HEAD)) begin
        result_head = 1'b1;
        head_old = done_value[k*17 +: 16];
        head_new = row_data[k*128 + 80 +: 16];
        head_size = row_data[k*128 + 96 +: 5];
        head_done_q = {row[7:3], row[1:0] ^ k[1:0], row[2:0]};
      end
    end
  end

  // slot results leave through flops, a cycle after the bank, since the route lies across the region
  always @(posedge clk) begin
    if (clear) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= result_alloc;
    end
  end

  always @(posedge clk) begin
    if (result_alloc) begin
      alloc_ok <= alloc_result_ok;
      alloc_address <= alloc_result_address;
      alloc_phase <= alloc_result_phase;
      alloc_vector <= alloc_result_vector[10:0];
      alloc_ie <= alloc_result_vector[11];
    end
  end

  assign irq_push = result_lookup & lookup_vector[11];
  assign irq_push_function = lookup_function;
  assign irq_push_vector = lookup_vector[10:0];

  always @(posedge clk) begin
    if (clear) begin
      cfg_busy <= 1'b0;
      cfg_request <= 1'b0;
      cfg_done_1 <= 1'b0;
    end else begin
      if (cfg_valid & (cfg_target == 3'd1) & ~cfg_busy & ~hold) begin
        cfg_busy <= 1'b1;
      end else if (result_cfg) begin
        cfg_busy <= 1'b0;
      end
      if (cfg_valid & (cfg_target == 3'd1) & ~cfg_busy & ~hold) begin
        cfg_request <= 1'b1;
      end else if (|cfg_granted) begin
        cfg_request <= 1'b0;
      end
      cfg_done_1 <= result_cfg;
    end
  end

  always @(posedge clk) begin
    cfg_bank <= cfg_index[4:3] ^ cfg_index[1:0];
    cfg_row <= {cfg_index[9:5], cfg_index[2:0]};
  end

  always @(posedge clk) begin
    if (result_cfg) begin
      cfg_rdata_1 <= cfg_result;
    end
  end

  // a head doorbell returns what the host consumed, modulo the queue size, reckoned a cycle
  // after the bank result and queued a cycle later
  reg [15:0] head_result_old;
  reg [15:0] head_result_new;
  reg [4:0] head_result_size;
  reg [9:0] head_result_q;
  wire [15:0] head_mask;
  wire [15:0] head_credit;

  always @(posedge clk) begin
    if (clear) begin
      head_result_valid <= 1'b0;
    end else begin
      head_result_valid <= result_head;
    end
  end

  always @(posedge clk) begin
    if (result_head) begin
      head_result_old <= head_old;
      head_result_new <= head_new;
      head_result_size <= head_size;
      head_result_q <= head_done_q;
    end
  end

  genvar m;
  generate
    for (m = 0; m < 16; m = m + 1) begin : g_mask
      assign head_mask[m] = (head_result_size > m);
    end
  endgenerate

  assign head_credit = (head_result_new - head_result_old) & head_mask;

  reg [15:0] credit_result;
  reg [9:0] credit_result_q;

  always @(posedge clk) begin
    if (clear) begin
      credit_result_valid <= 1'b0;
    end else begin
      credit_result_valid <= head_result_valid;
    end
  end

  always @(posedge clk) begin
    if (head_result_valid) begin
      credit_result <= head_credit;
      credit_result_q <= head_result_q;
    end
  end

  // Every head result is queued, a zero credit too. Head and size of a row that software never
  // wrote are whatever the macro holds, and a test of the credit would let them reach the SQ
  // context's request select and from there db_ready.
  message_fifo #(
    .WIDTH(27),
    .DEPTH(2)
  ) u_credits (
    .clk(clk),
    .clear(clear),
    .push(credit_result_valid),
    .push_data({credit_result_q, 1'b0, credit_result}),
    .pop(credit_valid & credit_ready),
    .head({credit_queue, credit_count}),
    .occupied(credit_occupied)
  );

  assign credit_valid = credit_occupied[0];

  assign cq_idle = ~doorbell_occupied[0] & ~head_waiting & (head_flight == 2'd0) & ~head_result_valid & ~credit_result_valid
                 & ~credit_occupied[0] & ~lookup_busy & ~qerr_push & ~qerr_occupied[0];

endmodule
