module intr_mod (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,
  input scan_en,

  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [9:0] cfg_index,
  input [31:0] cfg_wdata,
  output reg cfg_done_4,
  output reg [127:0] cfg_rdata_4,

  input mod_valid,
  input [9:0] mod_queue,
  input [10:0] mod_vector,
  input mod_ie,
  output mod_ready,

  input irq_push,
  input [6:0] irq_push_function,
  input [10:0] irq_push_vector,
  output reg irq_space,

  output timer_valid,
  output [9:0] timer_queue,
  input timer_ready,

  output irq_valid,
  input irq_ready,
  output [6:0] irq_function,
  output [10:0] irq_vector,

  output intr_idle,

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

  // word: [7:0] count threshold, [15:8] timer threshold, [23:16] pending count, [31:24] timer deadline
  localparam SWEEP = 3'd0;
  localparam CFG_READ = 3'd1;
  localparam CFG_WRITE = 3'd2;
  localparam COUNT = 3'd3;
  localparam TIMER = 3'd4;

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;
  wire hold;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  assign hold = init_busy | clear;

  // updater stages: read, capture, merge, write
  reg read_valid;
  reg [2:0] read_code;
  reg [1:0] read_bank;
  reg [7:0] read_row;
  reg read_forward;
  reg read_late;
  reg [11:0] read_tag;
  reg merge_valid;
  reg [2:0] merge_code;
  reg [1:0] merge_bank;
  reg [7:0] merge_row;
  reg merge_forward;
  reg merge_late;
  reg [11:0] merge_tag;
  reg done_valid;
  reg [2:0] done_code;
  reg [1:0] done_bank;
  reg [7:0] done_row;
  reg done_write;
  reg done_fire;
  reg [11:0] done_tag;
  reg [31:0] fetched;
  reg [31:0] word;
  reg [31:0] word_late;

  // interrupt queue, two pushes a cycle, then the message register
  reg [17:0] irq_entry [0:7];
  reg [2:0] irq_write;
  reg [2:0] irq_read;
  reg [3:0] irq_used;
  reg irq_valid_reg;
  reg [17:0] irq_message;
  wire irq_load;
  wire count_push;
  wire [17:0] count_push_data;
  wire [2:0] count_slot;
  wire message_clk;

  assign irq_load = (irq_used != 4'd0) & (~irq_valid_reg | irq_ready);
  assign count_slot = irq_write + {2'd0, irq_push};

  always @(posedge clk) begin
    if (irq_push) begin
      irq_entry[irq_write] <= {irq_push_function, irq_push_vector};
    end
    if (count_push) begin
      irq_entry[count_slot] <= count_push_data;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      irq_write <= 3'd0;
      irq_read <= 3'd0;
      irq_used <= 4'd0;
      irq_valid_reg <= 1'b0;
    end else begin
      irq_write <= irq_write + {2'd0, irq_push} + {2'd0, count_push};
      irq_used <= irq_used + {3'd0, irq_push} + {3'd0, count_push} - {3'd0, irq_load};
      if (irq_load) begin
        irq_read <= irq_read + 3'd1;
        irq_valid_reg <= 1'b1;
      end else if (irq_ready) begin
        irq_valid_reg <= 1'b0;
      end
    end
  end

  clock_gate u_message_gate (
    .clk(clk),
    .enable(irq_load),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always @(posedge message_clk) begin
    irq_message <= irq_entry[irq_read];
  end

  assign irq_valid = irq_valid_reg;
  assign irq_function = irq_message[17:11];
  assign irq_vector = irq_message[10:0];

  // the credit is registered, so it keeps room for every count update in flight, for one more
  // taken meanwhile and for the single interrupt lookup
  reg count_credit;
  wire [3:0] irq_free;
  wire [2:0] count_flight;

  assign irq_free = 4'd8 - irq_used - {3'd0, irq_push};
  assign count_flight = {2'd0, read_valid & (read_code == COUNT)}
                      + {2'd0, merge_valid & (merge_code == COUNT)}
                      + {2'd0, done_valid & (done_code == COUNT)};

  always @(posedge clk) begin
    if (clear) begin
      count_credit <= 1'b0;
      irq_space <= 1'b0;
    end else begin
      count_credit <= (irq_free >= {1'b0, count_flight} + 4'd3);
      irq_space <= (irq_free >= {1'b0, count_flight} + 4'd2);
    end
  end

  // count requests wait in a two-entry queue, so the write responses see a registered ready
  wire [1:0] count_occupied;
  wire [21:0] count_head;
  wire count_request;
  wire count_pop;

  message_fifo #(
    .WIDTH(22),
    .DEPTH(2)
  ) u_counts (
    .clk(clk),
    .clear(clear),
    .push(mod_valid & mod_ready),
    .push_data({mod_ie, mod_vector, mod_queue[4:3] ^ mod_queue[1:0], mod_queue[9:5], mod_queue[2:0]}),
    .pop(count_pop),
    .head(count_head),
    .occupied(count_occupied)
  );

  // After three cycles without a timer visit, sweep_due holds configuration and count updates
  // back until the sweep has taken its word. This bounds the time between two visits of one word
  // under any completion load.
  reg [1:0] sweep_wait;
  reg sweep_due;

  assign mod_ready = ~count_occupied[1];
  assign count_request = count_occupied[0] & count_credit & ~sweep_due & ~clear;

  // configuration, one access at a time
  reg cfg_busy;
  reg cfg_request;
  reg [1:0] cfg_bank;
  reg [7:0] cfg_row;
  wire cfg_start;
  wire cfg_pick;

  assign cfg_start = cfg_valid & (cfg_target == 3'd4) & ~cfg_busy & ~hold;
  assign cfg_pick = cfg_request & ~sweep_due;

  always @(posedge clk) begin
    cfg_bank <= cfg_index[4:3] ^ cfg_index[1:0];
    cfg_row <= {cfg_index[9:5], cfg_index[2:0]};
  end

  // init sweep, one word a cycle with the banks in turn
  reg init_valid;
  reg [1:0] init_bank;
  reg [7:0] init_row;

  always @(posedge clk) begin
    init_valid <= init_busy & ~init_index[10];
    init_bank <= init_index[1:0];
    init_row <= init_index[9:2];
  end

  // the timer sweep visits one word in every free cycle and compares the time base with the
  // deadline that the first completion wrote
  reg [9:0] sweep_index;
  reg [16:0] time_base;
  wire timer_taken;

  // operation select: init sweep, configuration, count update, timer visit
  reg op_valid;
  reg [2:0] op_code;
  reg [1:0] op_bank;
  reg [7:0] op_row;
  wire forward;
  wire stale;
  wire port_writing;
  wire op_accept;
  wire op_read;
  wire [127:0] bank_rdata;

  always @* begin
    op_valid = 1'b1;
    if (init_valid) begin
      op_code = SWEEP;
      op_bank = init_bank;
      op_row = init_row;
    end else if (cfg_pick) begin
      op_code = cfg_write ? CFG_WRITE : CFG_READ;
      op_bank = cfg_bank;
      op_row = cfg_row;
    end else if (count_request) begin
      op_code = COUNT;
      op_bank = count_head[9:8];
      op_row = count_head[7:0];
    end else begin
      op_code = TIMER;
      op_bank = sweep_index[1:0];
      op_row = sweep_index[9:2];
      op_valid = ~clear;
    end
  end

  // A word that the op ahead is merging is taken from its merged register, and a word one step
  // further ahead from that register a cycle later, so a timer visit between two count updates
  // of one row costs the row no cycle.
  assign forward = read_valid & (read_bank == op_bank) & (read_row == op_row);
  assign stale = merge_valid & (merge_bank == op_bank) & (merge_row == op_row);
  assign port_writing = done_valid & done_write & (done_bank == op_bank);
  assign op_accept = op_valid & (forward | stale | ~port_writing);
  assign op_read = op_valid & ~forward & ~stale & ~port_writing;
  assign count_pop = op_accept & ~init_valid & ~cfg_pick & count_request;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire write_here;
      wire read_here;

      assign write_here = done_valid & done_write & (done_bank == b);
      assign read_here = op_read & (op_bank == b);

      mem_ram_256x32 u_bank (
        .clk(clk),
        .ce(write_here | read_here),
        .we(write_here),
        .addr(write_here ? done_row : op_row),
        .wdata(word),
        .rdata(bank_rdata[b*32 +: 32]),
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

  assign timer_taken = op_accept & (op_code == TIMER);

  always @(posedge clk) begin
    if (clear) begin
      sweep_index <= 10'd0;
      time_base <= 17'd0;
      sweep_wait <= 2'd0;
      sweep_due <= 1'b0;
    end else begin
      time_base <= time_base + 17'd1;
      if (timer_taken) begin
        sweep_index <= sweep_index + 10'd1;
      end
      if (timer_taken) begin
        sweep_wait <= 2'd0;
      end else if (~sweep_due) begin
        sweep_wait <= sweep_wait + 2'd1;
      end
      sweep_due <= ~timer_taken & (sweep_due | (sweep_wait == 2'd2));
    end
  end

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
      read_bank <= op_bank;
      read_row <= op_row;
      read_forward <= forward;
      read_late <= stale & ~forward;
      read_tag <= count_head[21:10];
    end
    if (read_valid) begin
      merge_code <= read_code;
      merge_bank <= read_bank;
      merge_row <= read_row;
      merge_forward <= read_forward;
      merge_late <= read_late;
      merge_tag <= read_tag;
      fetched <= bank_rdata[read_bank*32 +: 32];
    end
  end

  // merge
  wire [31:0] current;
  wire [7:0] count_limit;
  wire [7:0] timer_limit;
  wire [7:0] pending;
  wire [7:0] timer;
  wire [7:0] pending_plus;
  wire long_unit;
  wire [7:0] unit_now;
  wire [7:0] unit_span;
  wire [7:0] deadline;
  wire [7:0] overdue;
  wire timer_armed;
  wire timer_due;
  wire count_fire;
  wire timer_fire;
  wire [1:0] timer_occupied;
  wire timer_room;
  reg [31:0] merged;
  reg merged_write;
  reg merged_fire;

  assign current = merge_forward ? word : merge_late ? word_late : fetched;
  assign count_limit = current[7:0];
  assign timer_limit = current[15:8];
  assign pending = current[23:16];
  assign timer = current[31:24];
  assign pending_plus = (pending == 8'hff) ? 8'hff : pending + 8'd1;
  assign count_fire = (pending_plus >= count_limit);

  // The deadline is kept in units of 256 cycles for thresholds below 128 and of 512 cycles above,
  // so that the whole threshold and the overdue window fit the 8-bit field without aliasing. The
  // field holds the last unit before the interrupt is due, rounded up, so it never comes early.
  assign long_unit = timer_limit[7];
  assign unit_now = long_unit ? time_base[16:9] : time_base[15:8];
  assign unit_span = long_unit ? {1'b0, timer_limit[7:1]} : timer_limit;
  assign deadline = unit_now + unit_span + {7'd0, long_unit & timer_limit[0]};
  assign overdue = unit_now - timer;

  // due from 1 to 127 units after the deadline, where 0 and 128 to 255 are still to come
  assign timer_armed = (pending != 8'd0) & (timer_limit != 8'd0);
  assign timer_due = timer_armed & ~overdue[7] & (overdue[6:0] != 7'd0);

  // a timer interrupt that finds its queue full is retried at the next visit
  assign timer_room = ~timer_occupied[1] & ~(timer_occupied[0] & done_valid & (done_code == TIMER) & done_fire);
  assign timer_fire = timer_due & timer_room;

  always @* begin
    merged = current;
    merged_write = 1'b1;
    merged_fire = 1'b0;
    case (merge_code)
      SWEEP: begin
        merged[31:16] = 16'd0;
      end
      CFG_WRITE: begin
        merged = cfg_wdata;
      end
      COUNT: begin
        merged_fire = count_fire;
        merged[23:16] = count_fire ? 8'd0 : pending_plus;
        merged[31:24] = count_fire ? 8'd0 : (pending == 8'd0) ? deadline : timer;
      end
      TIMER: begin
        // a due word without room moves its deadline to the last unit, so it stays due
        merged_write = timer_due;
        if (timer_due) begin
          merged_fire = timer_fire;
          merged[23:16] = timer_fire ? 8'd0 : pending;
          merged[31:24] = timer_fire ? 8'd0 : unit_now - 8'd1;
        end
      end
      default: begin
        merged_write = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_write <= 1'b0;
      done_fire <= 1'b0;
    end else begin
      done_valid <= merge_valid;
      done_write <= merge_valid & merged_write;
      done_fire <= merge_valid & merged_fire;
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      done_code <= merge_code;
      done_bank <= merge_bank;
      done_row <= merge_row;
      done_tag <= merge_tag;
      word <= merged;
    end
    if (done_valid) begin
      word_late <= word;
    end
  end

  // Words with completions held for a running timer are counted, so idle waits until their timer
  // interrupts have left; the sweep leaves none, so its own merges are not counted.
  reg [10:0] armed_words;
  reg armed_rise;
  reg armed_fall;
  wire merged_armed;

  assign merged_armed = (merged[23:16] != 8'd0) & (merged[15:8] != 8'd0);

  always @(posedge clk) begin
    if (rst) begin
      armed_rise <= 1'b0;
      armed_fall <= 1'b0;
    end else begin
      armed_rise <= merge_valid & merged_write & (merge_code != SWEEP) & merged_armed & ~timer_armed;
      armed_fall <= merge_valid & merged_write & (merge_code != SWEEP) & ~merged_armed & timer_armed;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      armed_words <= 11'd0;
    end else begin
      armed_words <= armed_words + {10'd0, armed_rise} - {10'd0, armed_fall};
    end
  end

  // fired words
  wire [9:0] done_q;

  assign done_q = {done_row[7:3], done_row[1:0] ^ done_bank, done_row[2:0]};
  assign count_push = done_valid & (done_code == COUNT) & done_fire & done_tag[11];
  assign count_push_data = {done_q[9:3], done_tag[10:0]};

  message_fifo #(
    .WIDTH(10),
    .DEPTH(2)
  ) u_timer_fires (
    .clk(clk),
    .clear(clear),
    .push(done_valid & (done_code == TIMER) & done_fire),
    .push_data(done_q),
    .pop(timer_valid & timer_ready),
    .head(timer_queue),
    .occupied(timer_occupied)
  );

  assign timer_valid = timer_occupied[0];

  // configuration answer
  always @(posedge clk) begin
    if (clear) begin
      cfg_busy <= 1'b0;
      cfg_request <= 1'b0;
      cfg_done_4 <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (op_accept & ~init_valid & cfg_pick) begin
        cfg_request <= 1'b0;
      end
      if (cfg_start) begin
        cfg_busy <= 1'b1;
      end else if (done_valid & ((done_code == CFG_READ) | (done_code == CFG_WRITE))) begin
        cfg_busy <= 1'b0;
      end
      cfg_done_4 <= done_valid & ((done_code == CFG_READ) | (done_code == CFG_WRITE));
    end
  end

  always @(posedge clk) begin
    if (done_valid & ((done_code == CFG_READ) | (done_code == CFG_WRITE))) begin
      cfg_rdata_4 <= {96'd0, word};
    end
  end

  assign intr_idle = (irq_used == 4'd0) & ~irq_valid_reg & ~timer_occupied[0] & ~count_occupied[0] & (count_flight == 3'd0)
                    & ~armed_rise & (armed_words == 11'd0);

endmodule
