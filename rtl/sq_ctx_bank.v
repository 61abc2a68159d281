module sq_ctx_bank #(
  parameter WAYS = 2
) (
  input clk,
  input rst,
  input scan_en,
  input flush,
  input sweep_valid,
  input [7:0] sweep_row,
  output sweep_accept,
  input issue_valid,
  input [7:0] issue_row,
  output issue_accept,
  input door_valid,
  input [7:0] door_row,
  input [15:0] door_tail,
  output door_accept,
  input credit_valid,
  input [7:0] credit_row,
  input [16:0] credit_count,
  output credit_accept,
  input qerr_valid,
  input [7:0] qerr_row,
  output qerr_accept,
  input cfg_valid,
  input cfg_write,
  input [7:0] cfg_row,
  input [113:0] cfg_data,
  output cfg_accept,
  output reg update_valid,
  output reg [7:0] update_row,
  output update_ready,
  output [7:0] merge_row,
  output merge_issue,
  output merge_issue_ok,
  output merge_cfg,
  output [113:0] merge_old,
  output clean,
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

  // ways of the write-back cache, a power of two
  function integer index_width;
    input integer count;
    integer k;
    begin
      index_width = 1;
      for (k = 2; k < count; k = k * 2) begin
        index_width = index_width + 1;
      end
    end
  endfunction

  localparam WAY_BITS = index_width(WAYS);

  localparam KIND_SWEEP = 3'd0;
  localparam KIND_ISSUE = 3'd1;
  localparam KIND_DOOR = 3'd2;
  localparam KIND_CREDIT = 3'd3;
  localparam KIND_QERR = 3'd4;
  localparam KIND_READ = 3'd5;
  localparam KIND_WRITE = 3'd6;
  localparam KIND_FLUSH = 3'd7;

  reg [WAYS-1:0] way_valid;
  reg [WAYS-1:0] way_dirty;
  reg [7:0] way_tag [0:WAYS-1];
  reg [WAYS-1:1] plru;
  wire [WAYS*114-1:0] way_flat;

  reg s1_valid;
  reg [2:0] s1_kind;
  reg [7:0] s1_row;
  reg [WAYS-1:0] s1_way;
  reg s1_miss;
  reg [16:0] s1_value;
  reg s1_write_back;
  reg [7:0] s1_write_row;

  // reserved and low base bits of the macro word are never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire macro_ce;
  wire macro_we;
  wire [7:0] macro_addr;

  // request select; every source is compared with the tags in parallel with the priority
  reg [WAYS-1:0] flush_way;
  integer i;

  always @* begin
    flush_way = {WAYS{1'b0}};
    for (i = WAYS - 1; i >= 0; i = i - 1) begin
      if (way_dirty[i]) begin
        flush_way = {{WAYS-1{1'b0}}, 1'b1} << i;
      end
    end
  end

  wire take_sweep;
  wire take_issue;
  wire take_door;
  wire take_credit;
  wire take_qerr;
  wire take_cfg;
  wire take_flush;
  wire take_maintenance;
  wire select_valid;
  wire [7:0] maintenance_row;

  assign take_sweep = sweep_valid;
  assign take_issue = ~sweep_valid & issue_valid;
  assign take_door = ~sweep_valid & ~issue_valid & door_valid;
  assign take_credit = ~sweep_valid & ~issue_valid & ~door_valid & credit_valid;
  assign take_qerr = ~sweep_valid & ~issue_valid & ~door_valid & ~credit_valid & qerr_valid;
  assign take_cfg = ~sweep_valid & ~issue_valid & ~door_valid & ~credit_valid & ~qerr_valid & cfg_valid;
  assign take_flush = ~sweep_valid & ~issue_valid & ~door_valid & ~credit_valid & ~qerr_valid & ~cfg_valid & flush & (way_dirty != {WAYS{1'b0}});
  assign take_maintenance = take_sweep | take_cfg;
  assign select_valid = take_maintenance | take_issue | take_door | take_credit | take_qerr | take_flush;
  assign maintenance_row = sweep_valid ? sweep_row : cfg_row;

  reg [WAYS-1:0] hit_maintenance;
  reg [WAYS-1:0] hit_issue;
  reg [WAYS-1:0] hit_door;
  reg [WAYS-1:0] hit_credit;
  reg [WAYS-1:0] hit_qerr;
  reg [WAYS-1:0] first_free;

  always @* begin
    first_free = {WAYS{1'b0}};
    for (i = 0; i < WAYS; i = i + 1) begin
      hit_maintenance[i] = way_valid[i] & (way_tag[i] == maintenance_row);
      hit_issue[i] = way_valid[i] & (way_tag[i] == issue_row);
      hit_door[i] = way_valid[i] & (way_tag[i] == door_row);
      hit_credit[i] = way_valid[i] & (way_tag[i] == credit_row);
      hit_qerr[i] = way_valid[i] & (way_tag[i] == qerr_row);
    end
    for (i = WAYS - 1; i >= 0; i = i - 1) begin
      if (!way_valid[i]) begin
        first_free = {{WAYS-1{1'b0}}, 1'b1} << i;
      end
    end
  end

  wire [2:0] select_kind;
  wire [7:0] select_row;
  wire [16:0] select_value;
  wire [WAYS-1:0] way_hit;

  assign select_kind = take_sweep ? KIND_SWEEP : take_issue ? KIND_ISSUE : take_door ? KIND_DOOR : take_credit ? KIND_CREDIT : take_qerr ? KIND_QERR : take_cfg ? (cfg_write ? KIND_WRITE : KIND_READ) : KIND_FLUSH;
  assign select_row = ({8{take_maintenance}} & maintenance_row) | ({8{take_issue}} & issue_row) | ({8{take_door}} & door_row) | ({8{take_credit}} & credit_row) | ({8{take_qerr}} & qerr_row);
  assign select_value = ({17{take_door}} & {1'b0, door_tail}) | ({17{take_credit}} & credit_count) | {16'd0, take_qerr};
  assign way_hit = ({WAYS{take_maintenance}} & hit_maintenance) | ({WAYS{take_issue}} & hit_issue) | ({WAYS{take_door}} & hit_door) | ({WAYS{take_credit}} & hit_credit) | ({WAYS{take_qerr}} & hit_qerr);

  // victim: a free way, else the pseudo-LRU choice, which lags one access, so never the way in merge
  reg [WAY_BITS-1:0] plru_index;
  wire [WAYS-1:0] plru_victim;
  wire [WAYS-1:0] plru_sibling;
  wire [WAYS-1:0] victim;
  wire [WAYS-1:0] target_way;
  wire hit;
  wire port_busy;
  wire accept;
  wire miss_accept;
  reg [7:0] target_tag;

  // tree of WAYS-1 bits, node n with children 2n and 2n+1, each bit pointing to the older side
  integer node;

  always @* begin
    node = 1;
    for (i = 0; i < WAY_BITS; i = i + 1) begin
      node = 2 * node + {31'd0, plru[node]};
    end
    plru_index = node[WAY_BITS-1:0];
  end

  assign plru_victim = {{WAYS-1{1'b0}}, 1'b1} << plru_index;
  assign plru_sibling = {{WAYS-1{1'b0}}, 1'b1} << (plru_index ^ {{WAY_BITS-1{1'b0}}, 1'b1});
  assign victim = (first_free != {WAYS{1'b0}}) ? first_free : (s1_valid & (plru_victim == s1_way)) ? plru_sibling : plru_victim;
  assign hit = take_flush | (way_hit != {WAYS{1'b0}});
  assign target_way = take_flush ? flush_way : (way_hit != {WAYS{1'b0}}) ? way_hit : victim;

  // the write-back of the previous access holds the macro port, so every request waits a cycle
  assign port_busy = s1_valid & s1_write_back;
  assign accept = select_valid & ~port_busy;
  assign miss_accept = accept & ~hit;

  always @* begin
    target_tag = 8'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      if (target_way[i]) begin
        target_tag = target_tag | way_tag[i];
      end
    end
  end

  assign sweep_accept = accept & (select_kind == KIND_SWEEP);
  assign issue_accept = accept & (select_kind == KIND_ISSUE);
  assign door_accept = accept & (select_kind == KIND_DOOR);
  assign credit_accept = accept & (select_kind == KIND_CREDIT);
  assign qerr_accept = accept & (select_kind == KIND_QERR);
  assign cfg_accept = accept & ((select_kind == KIND_READ) | (select_kind == KIND_WRITE));

  // tags, replacement and stage register
  reg [WAY_BITS-1:0] s1_index;
  wire [WAY_BITS:0] s1_leaf;

  always @* begin
    s1_index = {WAY_BITS{1'b0}};
    for (i = 0; i < WAYS; i = i + 1) begin
      if (s1_way[i]) begin
        s1_index = s1_index | i[WAY_BITS-1:0];
      end
    end
  end

  assign s1_leaf = {1'b1, s1_index};

  // the merged way turns every node on its path away from it
  always @(posedge clk) begin
    if (rst) begin
      plru <= {WAYS-1{1'b0}};
    end else if (s1_valid & (s1_kind != KIND_FLUSH)) begin
      for (i = 0; i < WAY_BITS; i = i + 1) begin
        plru[s1_leaf >> (WAY_BITS - i)] <= ~s1_leaf[WAY_BITS - i - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (miss_accept) begin
      for (i = 0; i < WAYS; i = i + 1) begin
        if (victim[i]) begin
          way_tag[i] <= select_row;
        end
      end
    end
  end

  reg s1_modified;

  always @(posedge clk) begin
    if (rst) begin
      way_valid <= {WAYS{1'b0}};
      way_dirty <= {WAYS{1'b0}};
    end else begin
      for (i = 0; i < WAYS; i = i + 1) begin
        if (miss_accept & victim[i]) begin
          way_valid[i] <= 1'b1;
        end
        if (s1_valid & s1_way[i] & s1_modified) begin
          way_dirty[i] <= 1'b1;
        end else if (accept & target_way[i] & (take_flush | ~hit)) begin
          way_dirty[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      s1_kind <= select_kind;
      s1_row <= select_row;
      s1_way <= target_way;
      s1_miss <= ~hit;
      s1_value <= select_value;
      s1_write_back <= take_flush | (~hit & ((victim & way_valid & way_dirty) != {WAYS{1'b0}}));
      s1_write_row <= target_tag;
    end
  end

  // row source
  reg [113:0] cached_row;
  wire [113:0] row_in;

  always @* begin
    cached_row = 114'd0;
    for (i = 0; i < WAYS; i = i + 1) begin
      if (s1_way[i]) begin
        cached_row = cached_row | way_flat[i*114 +: 114];
      end
    end
  end

  assign row_in = s1_miss ? macro_rdata[119:6] : cached_row;

  wire [57:0] in_base;
  wire [15:0] in_head;
  wire [15:0] in_tail;
  wire [4:0] in_size;
  wire in_enable;
  wire in_error;
  wire [16:0] in_credit;

  assign in_base = row_in[57:0];
  assign in_head = row_in[73:58];
  assign in_tail = row_in[89:74];
  assign in_size = row_in[94:90];
  assign in_enable = row_in[95];
  assign in_error = row_in[96];
  assign in_credit = row_in[113:97];

  // merge
  reg [15:0] in_mask;
  reg [15:0] write_mask;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      in_mask[i] = {27'd0, in_size} > i;
      write_mask[i] = {27'd0, cfg_data[94:90]} > i;
    end
  end

  wire issue_ok;
  wire issue_take;
  wire credit_add;
  wire [17:0] credit_sum;
  wire [16:0] credit_more;
  wire [15:0] head_next;

  assign issue_ok = in_enable & ~in_error & (in_head != in_tail) & (in_credit != 17'd0);
  assign issue_take = (s1_kind == KIND_ISSUE) & issue_ok;
  assign credit_add = (s1_kind == KIND_CREDIT) | (s1_kind == KIND_QERR);
  assign credit_sum = {1'b0, in_credit} + {1'b0, s1_value};
  assign credit_more = credit_sum[17] ? 17'h1ffff : credit_sum[16:0];
  assign head_next = (in_head + 16'd1) & in_mask;

  wire [15:0] out_head;
  wire [15:0] out_tail;
  wire out_enable;
  wire out_error;
  wire [16:0] out_credit;
  wire [113:0] merged_row;
  wire [113:0] written_row;
  wire [113:0] out_row;

  assign out_head = issue_take ? head_next : in_head;
  assign out_tail = (s1_kind == KIND_DOOR) ? (s1_value[15:0] & in_mask) : in_tail;
  assign out_enable = in_enable & (s1_kind != KIND_SWEEP) & (s1_kind != KIND_QERR);
  assign out_error = in_error | (s1_kind == KIND_QERR);
  assign out_credit = issue_take ? (in_credit - 17'd1) : credit_add ? credit_more : in_credit;
  assign merged_row = {out_credit, out_error, out_enable, in_size, out_tail, out_head, in_base};
  assign written_row = {cfg_data[113:90], cfg_data[89:74] & write_mask, cfg_data[73:58] & write_mask, cfg_data[57:0]};
  assign out_row = (s1_kind == KIND_WRITE) ? written_row : merged_row;

  always @* begin
    case (s1_kind)
      KIND_ISSUE: s1_modified = issue_ok;
      KIND_READ: s1_modified = 1'b0;
      KIND_FLUSH: s1_modified = 1'b0;
      default: s1_modified = 1'b1;
    endcase
  end

  // cache ways
  wire [WAYS-1:0] way_write;

  assign way_write = s1_way & {WAYS{s1_valid & (s1_kind != KIND_FLUSH)}};

  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_way
      wire way_clk;
      reg [113:0] data;

      clock_gate u_gate (
        .clk(clk),
        .enable(way_write[w]),
        .test_enable(scan_en),
        .gated_clk(way_clk)
      );

      always @(posedge way_clk) begin
        data <= out_row;
      end

      assign way_flat[w*114 +: 114] = data;
    end
  endgenerate

  // macro port: miss read in the select cycle, write-back in the merge cycle
  assign macro_ce = miss_accept | port_busy;
  assign macro_we = port_busy;
  assign macro_addr = port_busy ? s1_write_row : select_row;

  mem_ram_256x128 u_mem (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata({8'd0, cached_row, 6'd0}),
    .rdata(macro_rdata),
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

  // merge results; pending and room are written one cycle later, finishing the compare there
  reg update_live;
  wire credit_left;

  assign credit_left = (s1_kind == KIND_WRITE) ? (cfg_data[113:97] != 17'd0) : issue_take ? (in_credit[16:1] != 16'd0) : credit_add ? ((in_credit != 17'd0) | (s1_value != 17'd0)) : (in_credit != 17'd0);

  reg [15:0] update_difference;

  always @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= s1_valid & (s1_kind != KIND_FLUSH);
    end
  end

  always @(posedge clk) begin
    update_row <= s1_row;
    update_live <= out_row[95] & ~out_row[96] & credit_left;
    update_difference <= out_row[73:58] ^ out_row[89:74];
  end

  assign update_ready = update_live & (update_difference != 16'd0);
  assign merge_row = s1_row;
  assign merge_issue = s1_valid & (s1_kind == KIND_ISSUE);
  assign merge_issue_ok = issue_ok;
  assign merge_cfg = s1_valid & ((s1_kind == KIND_READ) | (s1_kind == KIND_WRITE));
  assign merge_old = row_in;
  assign clean = ~s1_valid & (way_dirty == {WAYS{1'b0}});

endmodule
