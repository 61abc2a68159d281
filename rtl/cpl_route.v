module cpl_route #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input scan_en,

  input cpl_valid,
  output reg cpl_ready,
  // bit 127 of a completion is replaced by the phase tag
  /* verilator lint_off UNUSEDSIGNAL */
  input [127:0] cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input [11:0] cpl_xid,

  output lookup_valid,
  output [11:0] lookup_id,
  input lookup_ready,
  input result_valid,
  input result_found,
  input [6:0] result_function,
  input [2:0] result_queue,
  input [2:0] result_lane,

  output ret_valid,
  output [6:0] ret_function,
  input ret_ready,

  output alloc_valid,
  output [9:0] alloc_queue,
  input alloc_ready,
  input alloc_done,
  input alloc_ok,
  input [59:0] alloc_address,
  input alloc_phase,
  input [10:0] alloc_vector,
  input alloc_ie,

  input [LANES-1:0] stage_space,
  input [LANES*4-1:0] stage_entry,
  output [LANES-1:0] stage_reserve,
  output [LANES-1:0] stage_we,
  output [LANES*6-1:0] stage_address,
  output [LANES*64-1:0] stage_wdata,
  output [LANES-1:0] stage_done,
  output [LANES-1:0] stage_drop,

  output reg ev_badxid,
  output reg ev_cqdrop,

  output route_idle
);

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  // input buffer until the owning lane is known
  reg [1:0] input_write;
  reg [1:0] input_read;
  reg [2:0] input_count;
  reg [2:0] looked_up;
  wire input_push;
  wire input_pop;
  wire [2:0] input_count_next;
  wire [4*139-1:0] input_entries;

  assign input_push = cpl_valid & cpl_ready;
  assign input_count_next = input_count + {2'd0, input_push} - {2'd0, input_pop};

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_input
      wire input_clk;
      reg [126:0] entry_data;
      reg [11:0] entry_xid;

      clock_gate u_input_gate (
        .clk(clk),
        .enable(input_push & (input_write == e)),
        .test_enable(scan_en),
        .gated_clk(input_clk)
      );

      always @(posedge input_clk) begin
        entry_data <= cpl_data[126:0];
        entry_xid <= cpl_xid;
      end

      assign input_entries[e*139 +: 139] = {entry_xid, entry_data};
    end
  endgenerate

  always @(posedge clk) begin
    if (clear) begin
      input_write <= 2'd0;
      input_read <= 2'd0;
      input_count <= 3'd0;
      cpl_ready <= 1'b0;
    end else begin
      if (input_push) begin
        input_write <= input_write + 2'd1;
      end
      if (input_pop) begin
        input_read <= input_read + 2'd1;
      end
      input_count <= input_count_next;
      cpl_ready <= (input_count_next < 3'd4);
    end
  end

  // exchange id lookup, results two cycles after acceptance
  reg [1:0] lookup_flight;
  wire [1:0] looked_index;
  wire lookup_push;
  wire lookup_go;
  wire [1:0] lookup_occupied;
  wire [3:0] result_occupied;
  wire [13:0] result_head;
  wire result_pop;
  wire [3:0] result_claims;

  assign looked_index = input_read + looked_up[1:0];
  assign result_claims = {3'd0, lookup_occupied[0]} + {3'd0, lookup_occupied[1]} + {3'd0, lookup_flight[0]} + {3'd0, lookup_flight[1]}
                       + {3'd0, result_occupied[0]} + {3'd0, result_occupied[1]} + {3'd0, result_occupied[2]} + {3'd0, result_occupied[3]};
  assign lookup_push = (input_count > looked_up) & ~lookup_occupied[1] & (result_claims < 4'd4);
  assign lookup_valid = lookup_occupied[0];
  assign lookup_go = lookup_valid & lookup_ready;

  message_fifo #(
    .WIDTH(12),
    .DEPTH(2)
  ) u_lookups (
    .clk(clk),
    .clear(clear),
    .push(lookup_push),
    .push_data(input_entries[looked_index*139 + 127 +: 12]),
    .pop(lookup_go),
    .head(lookup_id),
    .occupied(lookup_occupied)
  );

  always @(posedge clk) begin
    if (clear) begin
      lookup_flight <= 2'd0;
      looked_up <= 3'd0;
    end else begin
      lookup_flight <= {lookup_flight[0], lookup_go};
      looked_up <= looked_up + {2'd0, lookup_push} - {2'd0, input_pop};
    end
  end

  message_fifo #(
    .WIDTH(14),
    .DEPTH(4)
  ) u_results (
    .clk(clk),
    .clear(clear),
    .push(result_valid),
    .push_data({result_found, result_function, result_queue, result_lane}),
    .pop(result_pop),
    .head(result_head),
    .occupied(result_occupied)
  );

  // the two data rows are written as soon as the lane is known and the address and tag rows once
  // the slot is allocated, at most one row of a lane a cycle, so a pair waits while another holds
  // its lane
  reg data_second_valid;
  reg [2:0] data_second_lane;
  reg [3:0] data_second_entry;
  reg [62:0] data_second_high;
  reg meta_second_valid;
  reg [2:0] meta_second_lane;
  reg [3:0] meta_second_entry;
  reg [21:0] meta_second_tag;
  wire meta_go;
  wire [2:0] meta_lane;

  // slot allocation, results in request order
  wire result_found_head;
  wire [9:0] result_q;
  wire [2:0] result_lane_head;
  wire [1:0] ret_occupied;
  wire [7:0] pending_occupied;
  wire [16:0] pending_head;
  wire [7:0] slot_occupied;
  reg [4:0] slot_claims;
  wire data_lane_free;
  wire drop_go;
  wire alloc_go;
  wire [LANES-1:0] lane_match;
  reg [3:0] reserve_entry;

  assign result_found_head = result_head[13];
  assign result_q = result_head[12:3];
  assign result_lane_head = result_head[2:0];

  integer c;
  always @* begin
    slot_claims = 5'd0;
    for (c = 0; c < 8; c = c + 1) begin
      slot_claims = slot_claims + {4'd0, pending_occupied[c]} + {4'd0, slot_occupied[c]};
    end
  end
  assign data_lane_free = ~(data_second_valid & (data_second_lane == result_lane_head))
                        & ~(meta_second_valid & (meta_second_lane == result_lane_head))
                        & ~(meta_go & (meta_lane == result_lane_head));
  assign alloc_valid = result_occupied[0] & result_found_head & (slot_claims < 5'd8) & ~ret_occupied[1]
                     & (|(stage_space & lane_match)) & data_lane_free;
  assign alloc_queue = result_q;
  assign alloc_go = alloc_valid & alloc_ready;
  assign drop_go = result_occupied[0] & ~result_found_head;
  assign result_pop = alloc_go | drop_go;
  assign input_pop = result_pop;

  integer l;
  always @* begin
    reserve_entry = 4'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_match[l]) begin
        reserve_entry = stage_entry[l*4 +: 4];
      end
    end
  end

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_reserve
      assign lane_match[k] = (result_lane_head == k);
      assign stage_reserve[k] = alloc_go & lane_match[k];
    end
  endgenerate

  message_fifo #(
    .WIDTH(17),
    .DEPTH(8)
  ) u_pending (
    .clk(clk),
    .clear(clear),
    .push(alloc_go),
    .push_data({result_lane_head, reserve_entry, result_q}),
    .pop(alloc_done),
    .head(pending_head),
    .occupied(pending_occupied)
  );

  always @(posedge clk) begin
    if (clear) begin
      ev_badxid <= 1'b0;
    end else begin
      ev_badxid <= drop_go;
    end
  end

  message_fifo #(
    .WIDTH(7),
    .DEPTH(2)
  ) u_returns (
    .clk(clk),
    .clear(clear),
    .push(alloc_go),
    .push_data(result_q[9:3]),
    .pop(ret_valid & ret_ready),
    .head(ret_function),
    .occupied(ret_occupied)
  );

  assign ret_valid = ret_occupied[0];

  // allocation results: {allocated, lane, entry, phase, address, ie, vector, q}
  wire [90:0] slot_head;
  wire slot_allocated;
  wire [2:0] slot_lane;
  wire [3:0] slot_entry;
  wire slot_pop;

  ring_fifo #(
    .WIDTH(91),
    .DEPTH(8),
    .INDEX(3)
  ) u_slots (
    .clk(clk),
    .clear(clear),
    .push(alloc_done),
    .push_data({alloc_ok, pending_head[16:10], alloc_phase, alloc_address, alloc_ie, alloc_vector, pending_head[9:0]}),
    .pop(slot_pop),
    .head(slot_head),
    .occupied(slot_occupied)
  );

  assign slot_allocated = slot_head[90];
  assign slot_lane = slot_head[89:87];
  assign slot_entry = slot_head[86:83];
  // a drop completes its entry like a written pair, so it waits for the lane's last pair too
  wire slot_drop;

  assign meta_lane = slot_lane;
  assign meta_go = slot_occupied[0] & slot_allocated
                 & ~(data_second_valid & (data_second_lane == slot_lane))
                 & ~(meta_second_valid & (meta_second_lane == slot_lane));
  assign slot_drop = slot_occupied[0] & ~slot_allocated & ~(meta_second_valid & (meta_second_lane == slot_lane));
  assign slot_pop = meta_go | slot_drop;

  always @(posedge clk) begin
    if (clear) begin
      ev_cqdrop <= 1'b0;
    end else begin
      ev_cqdrop <= slot_drop;
    end
  end

  // second rows of each pair
  wire data_clk;
  wire [126:0] head_data;

  assign head_data = input_entries[input_read*139 +: 127];

  always @(posedge clk) begin
    if (clear) begin
      data_second_valid <= 1'b0;
      meta_second_valid <= 1'b0;
    end else begin
      data_second_valid <= alloc_go;
      meta_second_valid <= meta_go;
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(alloc_go),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk) begin
    data_second_lane <= result_lane_head;
    data_second_entry <= reserve_entry;
    data_second_high <= head_data[126:64];
  end

  always @(posedge clk) begin
    if (meta_go) begin
      meta_second_lane <= slot_lane;
      meta_second_entry <= slot_entry;
      meta_second_tag <= slot_head[21:0];
    end
  end

  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_stage
      wire data_first_here;
      wire data_second_here;
      wire meta_first_here;
      wire meta_second_here;

      assign data_first_here = alloc_go & lane_match[k];
      assign data_second_here = data_second_valid & (data_second_lane == k);
      assign meta_first_here = meta_go & (slot_lane == k);
      assign meta_second_here = meta_second_valid & (meta_second_lane == k);

      assign stage_we[k] = data_first_here | data_second_here | meta_first_here | meta_second_here;
      assign stage_address[k*6 +: 6] = ({6{data_first_here}} & {reserve_entry, 2'd0})
                                     | ({6{data_second_here}} & {data_second_entry, 2'd1})
                                     | ({6{meta_first_here}} & {slot_entry, 2'd2})
                                     | ({6{meta_second_here}} & {meta_second_entry, 2'd3});
      assign stage_wdata[k*64 +: 64] = ({64{data_first_here}} & head_data[63:0])
                                     | ({64{data_second_here}} & {1'b0, data_second_high})
                                     | ({64{meta_first_here}} & {3'd0, slot_head[82:22]})
                                     | ({64{meta_second_here}} & {42'd0, meta_second_tag});
      assign stage_done[k] = meta_second_here;
      assign stage_drop[k] = slot_drop & (slot_lane == k);
    end
  endgenerate

  assign route_idle = (input_count == 3'd0) & ~lookup_occupied[0] & (lookup_flight == 2'd0) & ~result_occupied[0]
                    & ~pending_occupied[0] & ~slot_occupied[0] & ~data_second_valid & ~meta_second_valid & ~ret_occupied[0];

endmodule
