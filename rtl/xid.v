module xid #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,

  input [LANES-1:0] alloc_request,
  input [LANES*7-1:0] alloc_function,
  input [LANES*3-1:0] alloc_queue,
  output [LANES-1:0] alloc_grant,
  output [11:0] alloc_id,

  input lookup_valid,
  input [11:0] lookup_id,
  output lookup_ready,
  output reg result_valid,
  output reg result_found,
  output reg [6:0] result_function,
  output reg [2:0] result_queue,
  output reg [2:0] result_lane,

  output xid_idle,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [1:0] bist_error
);

  // word: [0] allocated, [3:1] lane, [10:4] function, [13:11] queue, [24:14] free-list link
  localparam PREFETCH = 4;

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  wire hold;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  assign hold = init_busy | clear;

  // lookup pipeline: read, read data, free
  reg read_valid;
  reg [11:0] read_id;
  reg read_repeat;
  reg [11:0] result_id;
  wire [1:0] free_bank;
  wire lookup_go;
  wire lookup_repeat;

  assign free_bank[0] = result_valid & result_found & ~result_id[0];
  assign free_bank[1] = result_valid & result_found & result_id[0];

  // a second completion of an id whose first is still in this pipeline reads stale data
  assign lookup_repeat = (read_valid & (read_id == lookup_id)) | (result_valid & (result_id == lookup_id));

  // per bank state
  reg [10:0] list_head [0:1];
  reg [11:0] list_count [0:1];
  reg [1:0] pop_busy;
  reg [12:0] allocated;
  reg alloc_turn;
  wire [1:0] prefetch_pop;
  wire [1:0] prefetch_push;
  wire [21:0] prefetch_push_index;
  wire [21:0] prefetch_head;
  wire [2*PREFETCH-1:0] prefetch_occupied;
  wire [1:0] alloc_bank_ready;
  wire alloc_bank;
  wire alloc_possible;
  wire alloc_go;
  wire [LANES-1:0] lane_pick;
  wire [1:0] lookup_bank;
  wire [1:0] pop_go;
  wire [1:0] list_push;

  // the top fourteen bits of each word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  wire [77:0] bank_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign alloc_bank_ready[0] = prefetch_occupied[0] & ~free_bank[0] & ~hold;
  assign alloc_bank_ready[1] = prefetch_occupied[PREFETCH] & ~free_bank[1] & ~hold;
  assign alloc_bank = alloc_bank_ready[1] & (alloc_turn | ~alloc_bank_ready[0]);
  assign alloc_possible = |alloc_bank_ready;
  assign alloc_go = alloc_possible & (|alloc_request);

  lane_arbiter #(
    .WIDTH(LANES)
  ) u_alloc_arbiter (
    .clk(clk),
    .rst(clear),
    .request(alloc_request),
    .advance(alloc_go),
    .grant(lane_pick)
  );

  assign alloc_grant = lane_pick & {LANES{alloc_possible}};
  assign alloc_id = alloc_bank ? {prefetch_head[21:11], 1'b1} : {prefetch_head[10:0], 1'b0};

  reg [6:0] granted_function;
  reg [2:0] granted_queue;
  reg [2:0] granted_lane;

  integer l;
  always @* begin
    granted_function = 7'd0;
    granted_queue = 3'd0;
    granted_lane = 3'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_pick[l]) begin
        granted_function = alloc_function[l*7 +: 7];
        granted_queue = alloc_queue[l*3 +: 3];
        granted_lane = l[2:0];
      end
    end
  end

  assign lookup_ready = ~hold & ~free_bank[lookup_id[0]] & ~(alloc_go & (alloc_bank == lookup_id[0]));
  assign lookup_go = lookup_valid & lookup_ready;
  assign lookup_bank[0] = lookup_go & ~lookup_id[0];
  assign lookup_bank[1] = lookup_go & lookup_id[0];

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      wire alloc_here;
      wire bank_ce;
      wire bank_we;
      reg [10:0] bank_addr;
      reg [38:0] bank_wdata;
      wire prefetch_full;

      assign alloc_here = alloc_go & (alloc_bank == b);
      assign prefetch_full = prefetch_occupied[b*PREFETCH + PREFETCH - 1];

      // keep two prefetch places free while a pop is out, so a free never races the list head
      assign pop_go[b] = ~hold & ~pop_busy[b] & (list_count[b] != 12'd0)
                         & ~prefetch_occupied[b*PREFETCH + PREFETCH - 2]
                         & ~free_bank[b] & ~alloc_here & ~lookup_bank[b];
      assign list_push[b] = free_bank[b] & prefetch_full;
      assign prefetch_pop[b] = alloc_here;
      assign prefetch_push[b] = pop_go[b] | (free_bank[b] & ~prefetch_full);
      assign prefetch_push_index[b*11 +: 11] = pop_go[b] ? list_head[b] : result_id[11:1];

      assign bank_ce = init_busy | free_bank[b] | alloc_here | lookup_bank[b] | pop_go[b];
      assign bank_we = init_busy | free_bank[b] | alloc_here;

      always @* begin
        if (init_busy) begin
          bank_addr = init_index;
          bank_wdata = {14'd0, init_index + 11'd1, 14'd0};
        end else if (free_bank[b]) begin
          bank_addr = result_id[11:1];
          bank_wdata = {14'd0, list_head[b], 14'd0};
        end else if (alloc_here) begin
          bank_addr = alloc_id[11:1];
          bank_wdata = {25'd0, granted_queue, granted_function, granted_lane, 1'b1};
        end else if (lookup_bank[b]) begin
          bank_addr = lookup_id[11:1];
          bank_wdata = 39'd0;
        end else begin
          bank_addr = list_head[b];
          bank_wdata = 39'd0;
        end
      end

      message_fifo #(
        .WIDTH(11),
        .DEPTH(PREFETCH)
      ) u_prefetch (
        .clk(clk),
        .clear(clear),
        .push(prefetch_push[b]),
        .push_data(prefetch_push_index[b*11 +: 11]),
        .pop(prefetch_pop[b]),
        .head(prefetch_head[b*11 +: 11]),
        .occupied(prefetch_occupied[b*PREFETCH +: PREFETCH])
      );

      mem_ram_2048x39 u_bank (
        .clk(clk),
        .ce(bank_ce),
        .we(bank_we),
        .addr(bank_addr),
        .wdata(bank_wdata),
        .rdata(bank_rdata[b*39 +: 39]),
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

      // free list
      always @(posedge clk) begin
        if (clear) begin
          list_head[b] <= 11'd0;
          list_count[b] <= 12'd2048;
          pop_busy[b] <= 1'b0;
        end else begin
          pop_busy[b] <= pop_go[b];
          if (pop_busy[b]) begin
            list_head[b] <= bank_rdata[b*39 + 14 +: 11];
          end else if (list_push[b]) begin
            list_head[b] <= result_id[11:1];
          end
          if (pop_go[b]) begin
            list_count[b] <= list_count[b] - 12'd1;
          end else if (list_push[b]) begin
            list_count[b] <= list_count[b] + 12'd1;
          end
        end
      end
    end
  endgenerate

  // lookup stages
  wire [13:0] read_word;

  assign read_word = read_id[0] ? bank_rdata[52:39] : bank_rdata[13:0];

  always @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
      result_valid <= 1'b0;
      result_found <= 1'b0;
    end else begin
      read_valid <= lookup_go;
      result_valid <= read_valid;
      result_found <= read_valid & read_word[0] & ~read_repeat;
    end
  end

  always @(posedge clk) begin
    if (lookup_go) begin
      read_id <= lookup_id;
      read_repeat <= lookup_repeat;
    end
    if (read_valid) begin
      result_id <= read_id;
      result_lane <= read_word[3:1];
      result_function <= read_word[10:4];
      result_queue <= read_word[13:11];
    end
  end

  // allocation count, zero once every id has come back
  // grants and frees are counted a cycle late, and idle waits for both flags as well
  reg alloc_counted;
  reg free_counted;

  always @(posedge clk) begin
    if (clear) begin
      allocated <= 13'd0;
      alloc_turn <= 1'b0;
      alloc_counted <= 1'b0;
      free_counted <= 1'b0;
    end else begin
      alloc_counted <= alloc_go;
      free_counted <= free_bank[0] | free_bank[1];
      allocated <= allocated + {12'd0, alloc_counted} - {12'd0, free_counted};
      if (alloc_go) begin
        alloc_turn <= ~alloc_bank;
      end
    end
  end

  assign xid_idle = (allocated == 13'd0) & ~alloc_counted & ~free_counted & ~read_valid & ~result_valid;

endmodule
