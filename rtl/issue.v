module issue #(
  parameter LANES = 4,
  parameter GRANTS = 6
) (
  input clk,
  input rst,
  input scan_en,
  input init_busy,
  input grant_valid,
  input [9:0] grant_queue,
  output head_valid,
  output [9:0] head_queue,
  input head_accept,
  input fetch_valid,
  input fetch_ok,
  input [9:0] fetch_queue,
  input [57:0] fetch_base,
  input [15:0] fetch_head,
  output void_valid,
  output [6:0] void_function,
  output reg sent,
  input [LANES-1:0] slot_avail,
  input [LANES*7-1:0] slot_id,
  output reg [LANES-1:0] slot_take,
  output reg rm_arvalid,
  input rm_arready,
  output [63:0] rm_araddr,
  output reg [7:0] rm_arid,
  input rm_rvalid,
  output reg rm_rready,
  input [255:0] rm_rdata,
  input [7:0] rm_rid,
  input [1:0] rm_rresp,
  input rm_rlast,
  output reg rdat_valid,
  output reg [2:0] rdat_lane,
  output reg [6:0] rdat_slot,
  output reg rdat_beat,
  output reg [255:0] rdat_data,
  output reg rdat_error,
  output reg [6:0] rdat_function,
  output reg [2:0] rdat_queue,
  output reg ev_stale,
  output idle,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output bist_error
);

  localparam integer LAST_LANE = LANES - 1;

  integer i;

  // head read requests, one per grant in flight, the oldest in entry 0
  reg [9:0] request_entry [0:GRANTS-1];
  reg [2:0] request_count;
  wire request_pop;

  assign head_valid = request_count != 3'd0;
  assign head_queue = request_entry[0];
  assign request_pop = head_valid & head_accept;

  always @(posedge clk) begin
    if (rst) begin
      request_count <= 3'd0;
    end else begin
      request_count <= request_count + {2'd0, grant_valid} - {2'd0, request_pop};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < GRANTS; i = i + 1) begin
      if (grant_valid & ({29'd0, request_count} == i + {31'd0, request_pop})) begin
        request_entry[i] <= grant_queue;
      end else if (request_pop & (i != GRANTS - 1)) begin
        request_entry[i] <= request_entry[i + 1];
      end
    end
  end

  // head read result: a void grant returns its count, a taken entry gets its address
  wire fresh_valid;
  wire [57:0] fresh_address;

  assign void_valid = fetch_valid & ~fetch_ok;
  assign void_function = fetch_queue[9:3];
  assign fresh_valid = fetch_valid & fetch_ok;
  assign fresh_address = fetch_base + {42'd0, fetch_head};

  // entries waiting for the read address channel, a lane slot or a read ID. Every grant in flight
  // can come back from the head read while no lane slot or read ID is free, hence GRANTS places.
  reg [67:0] entry_data [0:GRANTS-1];
  reg [2:0] entry_count;
  wire entry_any;
  wire source_valid;
  wire [67:0] source;

  assign entry_any = entry_count != 3'd0;
  assign source_valid = entry_any | fresh_valid;
  assign source = entry_any ? entry_data[0] : {fresh_address, fetch_queue};

  // lane choice, round robin over lanes with a free slot; a lane taken two cycles before is
  // skipped, because its slot outputs may not show that take yet
  reg [2:0] lane_pointer;
  reg [2:0] taken_lane;
  reg [1:0] taken_age;
  reg [LANES-1:0] lane_open;
  reg lane_found;
  reg [2:0] lane;
  reg [6:0] lane_slot;

  always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
      lane_open[i] = slot_avail[i] & ~(taken_age[1] & (taken_lane == i[2:0]));
    end
    lane_found = 1'b0;
    lane = 3'd0;
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (lane_open[i]) begin
        lane_found = 1'b1;
        lane = i[2:0];
      end
    end
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (lane_open[i] & (i >= {29'd0, lane_pointer})) begin
        lane = i[2:0];
      end
    end
    lane_slot = 7'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (lane == i[2:0]) begin
        lane_slot = slot_id[i*7 +: 7];
      end
    end
  end

  // read ID candidate, one cycle behind the free map
  wire [255:0] id_free;
  reg id_candidate_valid;
  reg [7:0] id_candidate;
  reg [7:0] id_first;
  reg tracker_empty;
  reg [255:0] find_valid;
  reg [2047:0] find_index;
  integer level;
  integer node;

  always @* begin
    tracker_empty = 1'b1;
    for (i = 0; i < 256; i = i + 1) begin
      if (~id_free[i] & (i % 4 != 3)) begin
        tracker_empty = 1'b0;
      end
    end
  end

  // lowest free ID through eight levels of two-way picks, because a priority chain over 256 bits
  // is too deep for the cycle
  always @* begin
    find_valid = id_free;
    find_index = 2048'd0;
    for (level = 0; level < 8; level = level + 1) begin
      for (node = 0; node < 128; node = node + 1) begin
        if (node < (128 >> level)) begin
          if (find_valid[2 * node]) begin
            find_index[node * 8 +: 8] = find_index[2 * node * 8 +: 8];
          end else begin
            find_index[node * 8 +: 8] = find_index[(2 * node + 1) * 8 +: 8] | (8'd1 << level);
          end
          find_valid[node] = find_valid[2 * node] | find_valid[2 * node + 1];
        end
      end
    end
    id_first = find_index[7:0];
  end

  // allocations are two cycles apart so that the candidate has seen the last one
  wire ar_free;
  wire load;

  // a new address waits for the register to empty, which keeps the ready input off this path
  assign ar_free = ~rm_arvalid;
  assign load = source_valid & ar_free & lane_found & id_candidate_valid & ~taken_age[0];

  wire entry_push;
  wire entry_pop;

  assign entry_push = fresh_valid & ~(load & ~entry_any);
  assign entry_pop = load & entry_any;

  always @(posedge clk) begin
    if (rst) begin
      entry_count <= 3'd0;
    end else begin
      entry_count <= entry_count + {2'd0, entry_push} - {2'd0, entry_pop};
    end
  end

  // the oldest entry is in entry 0
  always @(posedge clk) begin
    for (i = 0; i < GRANTS; i = i + 1) begin
      if (entry_push & ({29'd0, entry_count} == i + {31'd0, entry_pop})) begin
        entry_data[i] <= {fresh_address, fetch_queue};
      end else if (entry_pop & (i != GRANTS - 1)) begin
        entry_data[i] <= entry_data[i + 1];
      end
    end
  end

  // read address, tracker record and slot take leave together
  reg [57:0] ar_address;
  reg tracker_write;
  reg [5:0] tracker_row;
  reg [1:0] tracker_record;
  reg [20:0] tracker_data;

  always @(posedge clk) begin
    if (rst) begin
      rm_arvalid <= 1'b0;
      slot_take <= {LANES{1'b0}};
      tracker_write <= 1'b0;
      lane_pointer <= 3'd0;
      taken_age <= 2'd0;
      sent <= 1'b0;
      id_candidate_valid <= 1'b0;
      rm_rready <= 1'b0;
    end else begin
      rm_arvalid <= load | (rm_arvalid & ~rm_arready);
      sent <= rm_arvalid & rm_arready;
      for (i = 0; i < LANES; i = i + 1) begin
        slot_take[i] <= load & (lane == i[2:0]);
      end
      tracker_write <= load;
      if (load) begin
        lane_pointer <= ({29'd0, lane} == LAST_LANE) ? 3'd0 : lane + 3'd1;
      end
      taken_age <= {taken_age[0], load};
      id_candidate_valid <= id_free != 256'd0;
      rm_rready <= ~init_busy;
    end
  end

  always @(posedge clk) begin
    id_candidate <= id_first;
    if (load) begin
      ar_address <= source[67:10];
      rm_arid <= id_candidate;
      taken_lane <= lane;
      tracker_row <= id_candidate[7:2];
      tracker_record <= id_candidate[1:0];
      tracker_data <= {1'b0, source[9:3], source[2:0], lane, lane_slot};
    end
  end

  assign rm_araddr = {ar_address, 6'd0};

  // read data: input register, tracker lookup, output register
  reg r1_valid;
  reg [7:0] r1_id;
  reg r1_error;
  reg r1_last;
  reg [255:0] r1_data;
  reg r2_valid;
  reg [7:0] r2_id;
  reg r2_error;
  reg r2_last;
  reg r2_stale;
  reg [255:0] r2_data;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] tracker_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire r1_stale;
  wire r1_clk;
  wire r2_clk;
  wire out_clk;
  wire r2_free;

  assign r2_free = r2_valid & ~r2_stale & r2_last;
  assign r1_stale = (r1_id[1:0] == 2'd3) | id_free[r1_id] | (r2_free & (r2_id == r1_id));

  always @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      rdat_valid <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      r1_valid <= rm_rvalid & rm_rready;
      r2_valid <= r1_valid;
      rdat_valid <= r2_valid & ~r2_stale;
      ev_stale <= r2_valid & r2_stale;
    end
  end

  always @(posedge clk) begin
    if (rm_rvalid & rm_rready) begin
      r1_id <= rm_rid;
      r1_error <= rm_rresp != 2'd0;
      r1_last <= rm_rlast;
    end
    if (r1_valid) begin
      r2_id <= r1_id;
      r2_error <= r1_error;
      r2_last <= r1_last;
      r2_stale <= r1_stale;
    end
  end

  clock_gate u_r1_gate (
    .clk(clk),
    .enable(rm_rvalid & rm_rready),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  clock_gate u_r2_gate (
    .clk(clk),
    .enable(r1_valid),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(r2_valid & ~r2_stale),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge r1_clk) begin
    r1_data <= rm_rdata;
  end

  always @(posedge r2_clk) begin
    r2_data <= r1_data;
  end

  always @(posedge out_clk) begin
    rdat_data <= r2_data;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record = (r2_id[1:0] == 2'd0) ? tracker_rdata[20:0] : (r2_id[1:0] == 2'd1) ? tracker_rdata[41:21] : tracker_rdata[62:42];

  always @(posedge clk) begin
    if (r2_valid & ~r2_stale) begin
      rdat_slot <= record[6:0];
      rdat_lane <= record[9:7];
      rdat_queue <= record[12:10];
      rdat_function <= record[19:13];
      rdat_beat <= r2_last;
      rdat_error <= r2_error;
    end
  end

  // free map over three records a row, a record frees after its last beat
  genvar id;
  generate
    for (id = 0; id < 256; id = id + 1) begin : g_id
      if (id % 4 == 3) begin : g_none
        assign id_free[id] = 1'b0;
      end else begin : g_record
        reg free;

        always @(posedge clk) begin
          if (rst) begin
            free <= 1'b1;
          end else if (load & (id_candidate == id)) begin
            free <= 1'b0;
          end else if (r2_free & (r2_id == id)) begin
            free <= 1'b1;
          end
        end

        assign id_free[id] = free;
      end
    end
  endgenerate

  mem_rf_64x64 u_tracker (
    .clk(clk),
    .ren(r1_valid),
    .raddr(r1_id[7:2]),
    .rdata(tracker_rdata),
    .wen(tracker_write),
    .waddr(tracker_row),
    .wdata({1'b0, tracker_data, tracker_data, tracker_data}),
    .wmask({1'b0, {21{tracker_record == 2'd2}}, {21{tracker_record == 2'd1}}, {21{tracker_record == 2'd0}}}),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error)
  );

  assign idle = (request_count == 3'd0) & ~entry_any & ~rm_arvalid & tracker_empty & ~r1_valid & ~r2_valid;

endmodule
