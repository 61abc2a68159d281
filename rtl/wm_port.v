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

  // write responses are counted per lane and read back in order within each lane, with their
  // error flags in a ring as deep as the lane's staging. A lane never has more responses waiting
  // than writes in flight, which keeps wm_bready high outside the clear.
  reg [LANES*5-1:0] response_count;
  reg [LANES*4-1:0] response_in;
  reg [LANES*4-1:0] response_out;
  reg [LANES*16-1:0] response_error;
  reg [LANES-1:0] response_ready;
  reg [LANES-1:0] response_stray;
  wire [LANES-1:0] response_pick;
  wire response_push;
  reg response_valid;
  reg [2:0] response_id;
  reg response_bad;
  wire tag_go;
  reg tag_pending;
  reg tag_error;
  reg [2:0] tag_lane;
  reg [2:0] picked_response_lane;
  reg picked_response_error;
  wire [1:0] request_occupied;
  wire [22:0] request_head;
  wire [2:0] request_claims;
  reg [21:0] selected_tag;

  // the response is taken into flops at the pin before it is counted
  always @(posedge clk) begin
    if (clear) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= wm_bvalid & wm_bready;
    end
  end

  always @(posedge clk) begin
    response_id <= wm_bid;
    response_bad <= (wm_bresp != 2'd0);
  end

  assign response_push = response_valid;

  always @(posedge clk) begin
    if (clear) begin
      wm_bready <= 1'b0;
    end else begin
      wm_bready <= 1'b1;
    end
  end

  // a response for a lane with no write outstanding is dropped
  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      response_ready[l] = (response_count[l*5 +: 5] != 5'd0) & b_pending[l] & ~b_waiting[l];
      response_stray[l] = (response_count[l*5 +: 5] != 5'd0) & ~b_pending[l];
    end
  end

  assign request_claims = {2'd0, tag_pending} + {2'd0, request_occupied[0]} + {2'd0, request_occupied[1]};
  assign tag_go = (|response_ready) & (request_claims < 3'd2);

  lane_arbiter #(
    .WIDTH(LANES)
  ) u_response_arbiter (
    .clk(clk),
    .rst(clear),
    .request(response_ready),
    .advance(tag_go),
    .grant(response_pick)
  );

  assign b_read = response_pick & {LANES{tag_go}};

  always @* begin
    picked_response_lane = 3'd0;
    picked_response_error = 1'b0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (response_pick[l]) begin
        picked_response_lane = l[2:0];
        picked_response_error = response_error[l*16 + {28'd0, response_out[l*4 +: 4]}];
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      response_count <= {(LANES*5){1'b0}};
      response_in <= {(LANES*4){1'b0}};
      response_out <= {(LANES*4){1'b0}};
    end else begin
      for (l = 0; l < LANES; l = l + 1) begin
        response_count[l*5 +: 5] <= response_count[l*5 +: 5]
                                    + {4'd0, response_push & (response_id == l[2:0]) & (response_count[l*5 +: 5] != 5'd16)}
                                    - {4'd0, b_read[l] | response_stray[l]};
        if (response_push & (response_id == l[2:0]) & (response_count[l*5 +: 5] != 5'd16)) begin
          response_in[l*4 +: 4] <= response_in[l*4 +: 4] + 4'd1;
        end
        if (b_read[l] | response_stray[l]) begin
          response_out[l*4 +: 4] <= response_out[l*4 +: 4] + 4'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
      if (response_push & (response_id == l[2:0]) & (response_count[l*5 +: 5] != 5'd16)) begin
        response_error[l*16 + {28'd0, response_in[l*4 +: 4]}] <= response_bad;
      end
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      tag_pending <= 1'b0;
      ev_berr <= 1'b0;
    end else begin
      tag_pending <= tag_go;
      ev_berr <= tag_go & picked_response_error;
    end
  end

  always @(posedge clk) begin
    if (tag_go) begin
      tag_lane <= picked_response_lane;
      tag_error <= picked_response_error;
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

  assign wm_idle = ~wm_awvalid & ~wm_wvalid & ~response_valid & (response_count == {(LANES*5){1'b0}}) & ~tag_pending & ~request_occupied[0];

endmodule
