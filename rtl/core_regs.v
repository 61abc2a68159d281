module core_regs #(
  parameter MACROS = 31
) (
  input clk,
  input rst,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  input [4:0] cfg_wdata,
  output reg cfg_done,
  output reg [31:0] cfg_rdata,
  input ev_rerr,
  input ev_berr,
  input ev_stale,
  input ev_badxid,
  input ev_cqdrop,
  input fetch_idle,
  input data_idle,
  input [15:0] round,
  input [3:0] bist_group_done,
  input [3:0] bist_group_fail,
  input [MACROS-1:0] bist_macro_pass,
  input [MACROS-1:0] bist_macro_fail,
  output reg control_run,
  output reg control_quiesce,
  output reg status_idle,
  output reg bist_done,
  output reg bist_fail
);

  localparam [9:0] INDEX_CONTROL = 10'd3;
  localparam [9:0] INDEX_ERROR = 10'd4;
  localparam [9:0] INDEX_STALE = 10'd5;
  localparam [9:0] INDEX_BADXID = 10'd6;
  localparam [9:0] INDEX_CQDROP = 10'd7;
  localparam [9:0] INDEX_ROUND = 10'd8;
  localparam [9:0] INDEX_BIST_PASS = 10'd9;
  localparam [9:0] INDEX_BIST_FAIL = 10'd10;
  localparam [9:0] INDEX_BIST_PASS_HIGH = 10'd11;
  localparam [9:0] INDEX_BIST_FAIL_HIGH = 10'd14;

  reg [4:0] events;
  reg [4:0] error_flags;
  reg [15:0] stale_count;
  reg [15:0] badxid_count;
  reg [15:0] cqdrop_count;
  reg [31:0] read_value;
  wire access;
  wire [63:0] pass_wide;
  wire [63:0] fail_wide;

  assign access = cfg_valid & (cfg_target == 3'd5) & ~cfg_done;
  assign pass_wide = {{(64 - MACROS){1'b0}}, bist_macro_pass};
  assign fail_wide = {{(64 - MACROS){1'b0}}, bist_macro_fail};

  // event pulses, bit order of the error register
  always @(posedge clk) begin
    if (rst) begin
      events <= 5'd0;
    end else begin
      events <= {ev_cqdrop, ev_badxid, ev_stale, ev_berr, ev_rerr};
    end
  end

  always @* begin
    case (cfg_index)
      INDEX_CONTROL: read_value = {30'd0, control_quiesce, control_run};
      INDEX_ERROR: read_value = {27'd0, error_flags};
      INDEX_STALE: read_value = {16'd0, stale_count};
      INDEX_BADXID: read_value = {16'd0, badxid_count};
      INDEX_CQDROP: read_value = {16'd0, cqdrop_count};
      INDEX_ROUND: read_value = {16'd0, round};
      INDEX_BIST_PASS: read_value = pass_wide[31:0];
      INDEX_BIST_FAIL: read_value = fail_wide[31:0];
      INDEX_BIST_PASS_HIGH: read_value = pass_wide[63:32];
      INDEX_BIST_FAIL_HIGH: read_value = fail_wide[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // configuration access
  always @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_rdata <= 32'd0;
      control_run <= 1'b0;
      control_quiesce <= 1'b0;
    end else begin
      cfg_done <= access;
      if (access) begin
        cfg_rdata <= read_value;
      end
      if (access & cfg_write & (cfg_index == INDEX_CONTROL)) begin
        control_run <= cfg_wdata[0];
        control_quiesce <= cfg_wdata[1];
      end
    end
  end

  // error flags, a new event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (rst) begin
      error_flags <= 5'd0;
    end else if (access & cfg_write & (cfg_index == INDEX_ERROR)) begin
      error_flags <= (error_flags & ~cfg_wdata[4:0]) | events;
    end else begin
      error_flags <= error_flags | events;
    end
  end

  // saturating event counters
  always @(posedge clk) begin
    if (rst) begin
      stale_count <= 16'd0;
      badxid_count <= 16'd0;
      cqdrop_count <= 16'd0;
    end else begin
      if (events[2] & (stale_count != 16'hffff)) begin
        stale_count <= stale_count + 16'd1;
      end
      if (events[3] & (badxid_count != 16'hffff)) begin
        badxid_count <= badxid_count + 16'd1;
      end
      if (events[4] & (cqdrop_count != 16'hffff)) begin
        cqdrop_count <= cqdrop_count + 16'd1;
      end
    end
  end

  // status towards the fabric side and the test ports
  always @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      status_idle <= control_quiesce & fetch_idle & data_idle;
      bist_done <= &bist_group_done;
      bist_fail <= |bist_group_fail;
    end
  end

endmodule
