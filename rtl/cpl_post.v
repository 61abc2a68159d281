module cpl_post (
  input clk,
  input rst,
  input init_busy,
  input scan_en,

  input stage_reserve,
  output [3:0] stage_entry,
  output stage_space,
  input stage_we,
  input [5:0] stage_address,
  input [63:0] stage_wdata,
  input stage_done,
  input stage_drop,

  output reg post_valid,
  output [59:0] post_address,
  output [127:0] post_data,
  input post_take,

  input b_read,
  output [21:0] b_tag,
  output b_pending,
  output b_waiting,

  output post_idle,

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

  // sixteen entries of four rows: data low, data high, phase and address, queue and vector
  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  // entries are taken in order, completed in order (written, or dropped when the queue refused
  // the slot), posted in order, and held until their write response has been read back
  reg [4:0] held;
  reg [3:0] reserve_entry;
  reg [3:0] complete_entry;
  reg [3:0] fill_entry;
  reg [3:0] response_entry;
  reg [4:0] staged;
  reg [4:0] posted;
  reg [4:0] passed;
  reg [15:0] dropped;
  wire fill_skip;
  wire fill_done;
  wire response_skip;

  assign stage_entry = reserve_entry;
  assign stage_space = (held < 5'd16);

  // a dropped entry is passed over by the post buffer and then by the response pointer, and a
  // write response waits while the pointer stands on one
  assign response_skip = (passed != 5'd0) & dropped[response_entry];
  assign b_pending = (posted != 5'd0);
  assign b_waiting = response_skip;

  always @(posedge clk) begin
    if (clear) begin
      held <= 5'd0;
      reserve_entry <= 4'd0;
      complete_entry <= 4'd0;
      response_entry <= 4'd0;
      staged <= 5'd0;
      posted <= 5'd0;
      passed <= 5'd0;
      dropped <= 16'd0;
    end else begin
      held <= held + {4'd0, stage_reserve} - {4'd0, b_read | response_skip};
      if (stage_reserve) begin
        reserve_entry <= reserve_entry + 4'd1;
      end
      if (stage_done | stage_drop) begin
        complete_entry <= complete_entry + 4'd1;
      end
      if (b_read | response_skip) begin
        response_entry <= response_entry + 4'd1;
      end
      if (stage_drop) begin
        dropped[complete_entry] <= 1'b1;
      end
      if (response_skip) begin
        dropped[response_entry] <= 1'b0;
      end
      staged <= staged + {4'd0, stage_done | stage_drop} - {4'd0, fill_done | fill_skip};
      posted <= posted + {4'd0, post_take} - {4'd0, b_read};
      passed <= passed + {4'd0, fill_done | fill_skip} - {4'd0, b_read | response_skip};
    end
  end

  // post buffer fill, write-response reads first
  reg filling;
  reg [1:0] fill_row;
  reg read_pending;
  reg [1:0] read_row;
  wire fill_start;
  wire fill_read;
  wire [5:0] read_address;
  wire [63:0] stage_rdata;

  assign fill_start = ~filling & ~post_valid & ~read_pending & (staged != 5'd0);
  assign fill_skip = fill_start & dropped[fill_entry];
  assign fill_read = filling & ~b_read;
  assign fill_done = read_pending & (read_row == 2'd2);
  assign read_address = b_read ? {response_entry, 2'd3} : {fill_entry, fill_row};

  always @(posedge clk) begin
    if (clear) begin
      filling <= 1'b0;
      fill_row <= 2'd0;
      fill_entry <= 4'd0;
      read_pending <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      if (fill_start & ~fill_skip) begin
        filling <= 1'b1;
      end else if (fill_read & (fill_row == 2'd2)) begin
        filling <= 1'b0;
      end
      if (fill_read) begin
        fill_row <= (fill_row == 2'd2) ? 2'd0 : fill_row + 2'd1;
      end
      read_pending <= fill_read;
      if (fill_done | fill_skip) begin
        fill_entry <= fill_entry + 4'd1;
      end
      if (fill_done) begin
        post_valid <= 1'b1;
      end else if (post_take) begin
        post_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (fill_read) begin
      read_row <= fill_row;
    end
  end

  mem_rf_64x64 u_staging (
    .clk(clk),
    .ren(b_read | fill_read),
    .raddr(read_address),
    .rdata(stage_rdata),
    .wen(stage_we),
    .waddr(stage_address),
    .wdata(stage_wdata),
    .wmask({64{1'b1}}),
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

  // post buffer, one gate per row
  reg [63:0] buffer_low;
  reg [62:0] buffer_high;
  reg [60:0] buffer_address;

  genvar r;
  generate
    for (r = 0; r < 3; r = r + 1) begin : g_row
      wire row_clk;

      clock_gate u_row_gate (
        .clk(clk),
        .enable(read_pending & (read_row == r)),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      if (r == 0) begin : g_low
        always @(posedge row_clk) begin
          buffer_low <= stage_rdata;
        end
      end else if (r == 1) begin : g_high
        always @(posedge row_clk) begin
          buffer_high <= stage_rdata[62:0];
        end
      end else begin : g_address
        always @(posedge row_clk) begin
          buffer_address <= stage_rdata[60:0];
        end
      end
    end
  endgenerate

  assign post_address = buffer_address[59:0];
  assign post_data = {buffer_address[60], buffer_high, buffer_low};
  assign b_tag = stage_rdata[21:0];

  assign post_idle = (held == 5'd0);

endmodule
