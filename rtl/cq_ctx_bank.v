module cq_ctx_bank (
  input clk,
  input rst,
  input scan_en,

  input op_valid,
  input [2:0] op_code,
  input [7:0] op_row,
  input [15:0] op_value,
  output op_accept,
  input [115:4] cfg_wdata,

  output reg done_valid,
  output reg [2:0] done_code,
  output reg [7:0] done_row,
  output reg done_ok,
  output reg [16:0] done_value,
  output reg [59:0] done_address,
  output reg [127:0] row_data,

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

  localparam SWEEP = 3'd0;
  localparam CFG_READ = 3'd1;
  localparam CFG_WRITE = 3'd2;
  localparam ALLOC = 3'd3;
  localparam HEAD = 3'd4;
  localparam SET_ERROR = 3'd5;
  localparam VECTOR = 3'd6;

  // read, capture, merge, write
  reg read_valid;
  reg [2:0] read_code;
  reg [7:0] read_row;
  reg [15:0] read_value;
  reg read_forward;
  reg merge_valid;
  reg [2:0] merge_code;
  reg [7:0] merge_row;
  reg [15:0] merge_value;
  reg merge_forward;
  reg done_write;
  reg [127:0] fetched;
  wire forward;
  wire stale;
  wire port_writing;
  wire bank_read;
  wire [127:0] bank_rdata;
  wire fetch_clk;

  // a row that the op ahead is merging is taken from its merged register, and a row one step
  // further ahead waits until its write has landed
  assign forward = read_valid & (read_row == op_row);
  assign stale = merge_valid & (merge_row == op_row);
  assign port_writing = done_valid & done_write;
  assign op_accept = op_valid & (forward | (~stale & ~port_writing));
  assign bank_read = op_valid & ~forward & ~stale & ~port_writing;

  mem_ram_256x128 u_bank (
    .clk(clk),
    .ce(bank_read | port_writing),
    .we(port_writing),
    .addr(port_writing ? done_row : op_row),
    .wdata(row_data),
    .rdata(bank_rdata),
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

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= op_accept;
      merge_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (op_accept) begin
      read_code <= op_code;
      read_row <= op_row;
      read_value <= op_value;
      read_forward <= forward;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      merge_code <= read_code;
      merge_row <= read_row;
      merge_value <= read_value;
      merge_forward <= read_forward;
    end
  end

  // read data is captured in the cycle after the read, before any logic
  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always @(posedge fetch_clk) begin
    fetched <= bank_rdata;
  end

  // merge
  wire [127:0] current;
  wire [4:0] size_log2;
  wire [15:0] index_mask;
  wire [15:0] tail;
  wire [15:0] head;
  wire [15:0] tail_next;
  wire queue_full;
  wire slot_ok;
  wire [15:0] head_new;
  wire [15:0] written_mask;
  wire [127:0] written_row;
  reg [127:0] merged;
  reg merged_write;

  assign current = merge_forward ? row_data : fetched;
  assign size_log2 = current[100:96];
  assign tail = current[79:64];
  assign head = current[95:80];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_mask
      assign index_mask[i] = (size_log2 > i);
    end
  endgenerate

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_written_mask
      assign written_mask[i] = (cfg_wdata[100:96] > i);
    end
  endgenerate

  assign written_row = {12'd0, cfg_wdata[115:96], cfg_wdata[95:80] & written_mask, cfg_wdata[79:64] & written_mask, cfg_wdata[63:4], 4'd0};

  assign tail_next = (tail + 16'd1) & index_mask;
  assign queue_full = (tail_next == head);
  assign slot_ok = current[101] & ~current[103] & ~queue_full;
  assign head_new = merge_value & index_mask;

  always @* begin
    merged = current;
    merged_write = 1'b1;
    case (merge_code)
      SWEEP: begin
        merged[101] = 1'b0;
      end
      CFG_WRITE: begin
        merged = written_row;
      end
      ALLOC: begin
        if (slot_ok) begin
          merged[79:64] = tail_next;
          merged[102] = current[102] ^ (tail_next == 16'd0);
        end else begin
          merged_write = 1'b0;
        end
      end
      HEAD: begin
        merged[95:80] = head_new;
      end
      SET_ERROR: begin
        merged[103] = 1'b1;
      end
      CFG_READ, VECTOR: begin
        merged_write = 1'b0;
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_write <= 1'b0;
    end else begin
      done_valid <= merge_valid;
      done_write <= merge_valid & merged_write;
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      done_code <= merge_code;
      done_row <= merge_row;
      done_ok <= slot_ok;
      done_value <= (merge_code == HEAD) ? {1'b0, head} : {current[102], tail};
      done_address <= current[63:4] + {44'd0, tail};
      row_data <= merged;
    end
  end

endmodule
