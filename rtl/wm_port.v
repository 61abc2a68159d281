module wm_port #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input scan_en,

  input [LANES-1:0] post_valid,
  input [LANES*60-1:0] post_address,
  input [LANES*128-1:0] post_data,
  output [LANES-1:0] post_take,

  output [LANES-1:0] b_read,
  input [LANES*22-1:0] b_tag,
  input [LANES-1:0] b_pending,
  input [LANES-1:0] b_waiting,

  output reg wm_awvalid,
  input wm_awready,
  output [63:0] wm_awaddr,
  output [2:0] wm_awid,
  output [7:0] wm_awlen,
  output [2:0] wm_awsize,
  output [1:0] wm_awburst,
  output reg wm_wvalid,
  input wm_wready,
  output [255:0] wm_wdata,
  output [31:0] wm_wstrb,
  output wm_wlast,
  input wm_bvalid,
  output reg wm_bready,
  input [2:0] wm_bid,
  input [1:0] wm_bresp,

  output mod_valid,
  output [9:0] mod_queue,
  output [10:0] mod_vector,
  output mod_ie,
  input mod_ready,
  output berr_valid,
  output [9:0] berr_queue,
  input berr_ready,
  output reg ev_berr,

  output wm_idle
);

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  // address and data leave together, the entry in both halves and the strobe picking one
  reg [59:0] write_address;
  reg [2:0] write_lane;
  reg [127:0] write_entry;
  reg [1:0] write_strobe;
  wire [LANES-1:0] lane_pick;
  wire post_go;
  wire write_clk;

  assign post_go = (|post_valid) & (~wm_awvalid | wm_awready) & (~wm_wvalid | wm_wready);

  lane_arbiter #(
    .WIDTH(LANES)
  ) u_post_arbiter (
    .clk(clk),
    .rst(clear),
    .request(post_valid),
    .advance(post_go),
    .grant(lane_pick)
  );

  assign post_take = lane_pick & {LANES{post_go}};

  reg [59:0] picked_address;
  reg [127:0] picked_data;
  reg [2:0] picked_lane;

  integer l;
  always @* begin
    picked_address = 60'd0;
    picked_data = 128'd0;
    picked_lane = 3'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_pick[l]) begin
        picked_address = post_address[l*60 +: 60];
        picked_data = post_data[l*128 +: 128];
        picked_lane = l[2:0];
      end
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(post_go),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_address <= picked_address;
    write_lane <= picked_lane;
    write_entry <= picked_data;
    write_strobe <= {picked_address[0], ~picked_address[0]};
  end

  always @(posedge clk) begin
    if (clear) begin
      wm_awvalid <= 1'b0;
      wm_wvalid <= 1'b0;
    end else begin
      if (post_go) begin
        wm_awvalid <= 1'b1;
      end else if (wm_awready) begin
        wm_awvalid <= 1'b0;
      end
      if (post_go) begin
        wm_wvalid <= 1'b1;
      end else if (wm_wready) begin
        wm_wvalid <= 1'b0;
      end
    end
  end

  assign wm_awaddr = {write_address, 4'd0};
  assign wm_awid = write_lane;
  assign wm_awlen = 8'd0;
  assign wm_awsize = 3'd4;
  assign wm_awburst = 2'd1;
  assign wm_wdata = {write_entry, write_entry};
  assign wm_wstrb = {{16{write_strobe[1]}}, {16{write_strobe[0]}}};
  assign wm_wlast = 1'b1;

  // write responses read the queue tag back from the lane's staging row
  wire response_push;
  wire [1:0] response_occupied;
  wire [1:0] response_after_pop;
  wire [4:0] response_head;
  wire [2:0] response_lane;
  wire response_known;
  wire response_pop;
  wire [LANES-1:0] response_match;
  wire tag_go;
  reg tag_pending;
  reg tag_error;
  reg [2:0] tag_lane;
  wire [1:0] request_occupied;
  wire [22:0] request_head;
  wire [2:0] request_claims;
  reg [21:0] selected_tag;

  assign response_push = wm_bvalid & wm_bready;
  assign response_lane = response_head[4:2];
  assign response_after_pop = response_pop ? {1'b0, response_occupied[1]} : response_occupied;

  message_fifo #(
    .WIDTH(5),
    .DEPTH(2)
  ) u_responses (
    .clk(clk),
    .clear(clear),
    .push(response_push),
    .push_data({wm_bid, wm_bresp}),
    .pop(response_pop),
    .head(response_head),
    .occupied(response_occupied)
  );

  always @(posedge clk) begin
    if (clear) begin
      wm_bready <= 1'b0;
    end else begin
      wm_bready <= ~(response_after_pop[1] | (response_push & response_after_pop[0]));
    end
  end

  assign request_claims = {2'd0, tag_pending} + {2'd0, request_occupied[0]} + {2'd0, request_occupied[1]};
  assign tag_go = response_occupied[0] & response_known & ~(|(response_match & b_waiting)) & (request_claims < 3'd2);
  assign response_pop = tag_go | (response_occupied[0] & ~response_known);

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_read
      assign response_match[k] = (response_lane == k);
      assign b_read[k] = tag_go & response_match[k];
    end
  endgenerate

  // a response for a lane with no write outstanding is dropped
  assign response_known = |(response_match & b_pending);

  always @(posedge clk) begin
    if (clear) begin
      tag_pending <= 1'b0;
      ev_berr <= 1'b0;
    end else begin
      tag_pending <= tag_go;
      ev_berr <= tag_go & (response_head[1:0] != 2'd0);
    end
  end

  always @(posedge clk) begin
    if (tag_go) begin
      tag_lane <= response_lane;
      tag_error <= (response_head[1:0] != 2'd0);
    end
  end

  always @* begin
    selected_tag = 22'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (tag_lane == l[2:0]) begin
        selected_tag = b_tag[l*22 +: 22];
      end
    end
  end

  message_fifo #(
    .WIDTH(23),
    .DEPTH(2)
  ) u_requests (
    .clk(clk),
    .clear(clear),
    .push(tag_pending),
    .push_data({tag_error, selected_tag}),
    .pop((mod_valid & mod_ready) | (berr_valid & berr_ready)),
    .head(request_head),
    .occupied(request_occupied)
  );

  assign mod_valid = request_occupied[0] & ~request_head[22];
  assign berr_valid = request_occupied[0] & request_head[22];
  assign mod_queue = request_head[9:0];
  assign mod_vector = request_head[20:10];
  assign mod_ie = request_head[21];
  assign berr_queue = request_head[9:0];

  assign wm_idle = ~wm_awvalid & ~wm_wvalid & ~response_occupied[0] & ~tag_pending & ~request_occupied[0];

endmodule
