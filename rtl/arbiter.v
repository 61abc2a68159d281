module arbiter #(
  parameter LANES = 4,
  parameter GRANTS = 6
) (
  input clk,
  input rst,
  input init_busy,
  input [10:0] init_index,
  input run,
  input quiesce,
  input [1023:0] queue_ready,
  input [127:0] function_ready,
  output grant_valid,
  output [9:0] grant_queue,
  input issue_void,
  input [6:0] issue_void_function,
  input issue_sent,
  input [LANES-1:0] charge_valid,
  input [LANES*7-1:0] charge_function,
  input [LANES*23-1:0] charge_units,
  input [LANES-1:0] charge_return,
  output reg [LANES-1:0] charge_ready,
  input ret_valid,
  input [6:0] ret_function,
  output reg ret_ready,
  input cfg_valid,
  input cfg_write,
  input [2:0] cfg_target,
  input [6:0] cfg_index,
  input [12:0] cfg_wdata,
  output reg cfg_done_a,
  output reg [25:0] cfg_rdata_a,
  output reg cfg_done_b,
  output reg [43:0] cfg_rdata_b,
  output reg [15:0] round,
  output idle,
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

  localparam integer LAST_LANE = LANES - 1;

  // word A holds the quota, grant and return counts and the queue pointer, each field with one writer
  localparam [63:0] MASK_QUOTA = 64'h0000_0000_0000_1fff;
  localparam [63:0] MASK_GRANTS = 64'h0000_0000_03ff_e000;
  localparam [63:0] MASK_RETURNS = 64'h0000_007f_fc00_0000;
  localparam [63:0] MASK_POINTER = 64'h0000_0380_0000_0000;
  localparam [63:0] MASK_DEFICIT = 64'h0000_0fff_ffff_fff0;
  localparam [63:0] MASK_B = 64'h0000_0fff_ffff_ffff;

  localparam [1:0] OP_RETURN = 2'd0;
  localparam [1:0] OP_CHARGE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] OP_REFRESH = 2'd3;

  // function index of the lowest set bit of the doubled vector
  function [6:0] first_index;
    input [255:0] vector;
    integer k;
    begin
      first_index = 7'd0;
      for (k = 255; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first_index = k[6:0];
        end
      end
    end
  endfunction

  function [2:0] first_queue;
    input [7:0] vector;
    integer k;
    begin
      first_queue = 3'd0;
      for (k = 7; k >= 0; k = k - 1) begin
        if (vector[k]) begin
          first_queue = k[2:0];
        end
      end
    end
  endfunction

  integer i;

  reg phase;
  reg [6:0] pointer;
  reg [2:0] tokens;
  reg [127:0] at_quota;
  reg [511:0] wait_rounds;
  reg [127:0] owed;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] a_rdata;
  wire [63:0] b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // frame phase, grants in even cycles and side reads in odd cycles
  wire grant_cycle;
  wire enabled;

  assign grant_cycle = ~phase;
  assign enabled = run & ~quiesce & ~init_busy;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // quota result of the last update, seen by the next pick before it reaches its flop
  reg qu_valid;
  reg qu_value;

  // rounds to wait on their way to their flops, seen by the pick as well, so that a function
  // whose deficit has just run out is not granted into a void
  reg dw_valid;
  reg [3:0] dw_wait;
  reg sg_valid;
  reg sg_blocking;
  reg [23:0] sg_shifted;
  reg sg_exact;
  reg [15:0] sg_last_round;
  reg sw_valid;
  reg [3:0] sw_rounds;

  // stage functions held one-hot as well, to keep number compares out of the pick
  reg [127:0] qu_one;
  reg [127:0] dw_one;
  reg [127:0] sg_one;
  reg [127:0] sw_one;

  // a count on its way to the flops stands for the count it will write: a nonzero one makes its
  // function waiting, and a zero one, whose function is about to be eligible, holds the round end
  wire [25:0] sg_rounds_left;
  wire sg_nonzero;
  wire dw_zero;
  wire sg_zero;

  assign sg_nonzero = ~sg_rounds_left[25] & (sg_rounds_left != 26'd0);
  assign dw_zero = dw_valid & (dw_wait == 4'd0);
  assign sg_zero = sg_valid & sg_blocking & ~sg_nonzero;

  // function pick
  reg [127:0] eligible;
  reg [127:0] waiting;
  reg [127:0] upper;
  reg [127:0] free;
  reg [127:0] passing;
  reg [127:0] settled;
  reg [127:0] settling;

  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      passing[i] = (dw_valid & dw_one[i]) | (sg_valid & sg_blocking & sg_one[i]) | (sw_valid & (sw_rounds != 4'd0) & sw_one[i]);
      free[i] = function_ready[i] & ~at_quota[i] & ~(qu_valid & qu_value & qu_one[i]);
      settled[i] = ~passing[i] & (wait_rounds[i*4 +: 4] == 4'd0);
      eligible[i] = free[i] & settled[i];
      waiting[i] = free[i] & ~settled[i];
      settling[i] = free[i] & ((dw_zero & dw_one[i]) | (sg_zero & sg_one[i]));
      upper[i] = eligible[i] & (i >= {25'd0, pointer});
    end
  end

  // one search over the functions at and above the last winner followed by all functions, so a
  // function keeps winning while it stays eligible
  wire eligible_any;
  wire [6:0] winner;
  wire do_grant;
  reg advance;

  assign eligible_any = |eligible;
  assign winner = first_index({eligible, upper});
  assign do_grant = grant_cycle & enabled & eligible_any & ({29'd0, tokens} != GRANTS);

  // the round ends only when no function is eligible while some wait for rounds, so each backlogged
  // function spends its quantum in every round. It does not end while a zero wait is on its way to
  // its flop, nor in the cycle after an advance, whose decrement is not yet seen, because each such
  // cycle would give the others a round.
  always @(posedge clk) begin
    if (rst) begin
      pointer <= 7'd0;
      round <= 16'd0;
      advance <= 1'b0;
    end else begin
      if (do_grant) begin
        pointer <= winner;
      end
      advance <= enabled & ~eligible_any & (|waiting) & ~(|settling) & ~advance;
      if (advance) begin
        round <= round + 16'd1;
      end
    end
  end

  // update stage
  reg u_valid;
  reg [6:0] u_function;
  reg [6:0] u_select;
  reg [127:0] u_one;

  // u_select repeats u_function for the decoder alone, which keeps the load on both low
  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      u_one[i] = u_select == i[6:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= do_grant;
    end
  end

  always @(posedge clk) begin
    if (do_grant) begin
      u_function <= winner;
      u_select <= winner;
    end
  end

  // main write registers
  reg mw_valid;
  reg mw_done;
  reg [6:0] mw_function;
  reg [12:0] mw_grants;
  reg [2:0] mw_pointer;

  // side stream A registers, forwarded into the update
  reg sa_x_valid;
  reg [1:0] sa_x_kind;
  reg [6:0] sa_x_function;
  reg [12:0] sa_x_quota;
  reg [12:0] sa_x_grants;
  reg [12:0] sa_x_returns;
  reg [12:0] sa_x_new_quota;
  reg sa_x_owed;
  reg sa_y_valid;
  reg sa_y_quota_write;
  reg [6:0] sa_y_function;
  reg [12:0] sa_y_quota;
  reg [12:0] sa_y_returns;
  reg sa_w_valid;
  reg sa_w_done;
  reg sa_w_quota_write;
  reg [6:0] sa_w_function;
  reg [12:0] sa_w_quota;
  reg [12:0] sa_w_returns;

  wire [12:0] sa_x_returns_next;
  wire [12:0] sa_x_quota_next;

  assign sa_x_returns_next = sa_x_returns + {12'd0, sa_x_kind == OP_RETURN};
  assign sa_x_quota_next = (sa_x_kind == OP_WRITE) ? sa_x_new_quota : sa_x_quota;

  // side stream B write registers, forwarded into the update
  reg sb_w_valid;
  reg sb_w_wait;
  reg sb_w_done;
  reg [6:0] sb_w_function;
  reg [43:0] sb_w_word;

  wire u_side_now;
  wire u_side_last;
  wire u_main_last;
  wire [12:0] u_quota;
  wire [12:0] u_returns;
  wire [12:0] u_grants;
  wire [2:0] u_queue_pointer;
  reg u_owed;
  reg [7:0] u_candidates;
  wire [7:0] u_upper;
  wire u_found;
  wire [2:0] u_queue;
  wire u_ok;
  wire [12:0] u_grants_next;
  wire [13:0] u_room;
  wire [12:0] u_grants_more;
  wire [12:0] u_grants_less;
  wire u_room_low;
  wire u_room_none;
  wire u_room_over;
  wire [12:0] u_outstanding;
  wire [2:0] u_pointer_next;

  assign u_side_now = sa_x_valid & (sa_x_kind != OP_READ) & (sa_x_function == u_function);
  assign u_side_last = sa_w_valid & (sa_w_function == u_function);
  assign u_main_last = mw_done & (mw_function == u_function);
  assign u_quota = u_side_now ? sa_x_quota_next : u_side_last ? sa_w_quota : a_rdata[12:0];
  assign u_returns = u_side_now ? sa_x_returns_next : u_side_last ? sa_w_returns : a_rdata[38:26];
  assign u_grants = u_main_last ? mw_grants : a_rdata[25:13];
  assign u_queue_pointer = u_main_last ? mw_pointer : a_rdata[41:39];

  // queue pick
  always @* begin
    u_candidates = 8'd0;
    u_owed = 1'b0;
    for (i = 0; i < 128; i = i + 1) begin
      u_candidates = u_candidates | (queue_ready[i*8 +: 8] & {8{u_one[i]}});
      u_owed = u_owed | (owed[i] & u_one[i]);
    end
  end

  assign u_upper = u_candidates & (8'hff << u_queue_pointer);
  assign u_found = |u_candidates;
  assign u_queue = (u_upper != 8'd0) ? first_queue(u_upper) : first_queue(u_candidates);

  // the update applies the owed return and counts the grant; the quota itself is checked a cycle
  // later. Both late selects, found and owed, pick among values computed without them.
  assign u_ok = u_valid & u_found;
  assign u_grants_more = u_grants + 13'd1;
  assign u_grants_less = u_grants - 13'd1;
  assign u_grants_next = (u_ok == u_owed) ? u_grants : u_ok ? u_grants_more : u_grants_less;
  assign u_outstanding = u_grants - u_returns;
  assign u_room = {1'b0, u_quota} - {1'b0, u_outstanding};
  assign u_room_over = u_room[13];
  assign u_room_none = u_room[13] | (u_room[12:0] == 13'd0);
  assign u_room_low = u_room[13] | (u_room[12:0] <= 13'd1);
  assign u_pointer_next = u_ok ? (u_queue + 3'd1) : u_queue_pointer;

  // the update writes its word in the cycle after, which is forwarded to the next update and
  // to a side capture of that cycle
  always @(posedge clk) begin
    if (rst) begin
      mw_valid <= 1'b0;
      mw_done <= 1'b0;
      qu_valid <= 1'b0;
    end else begin
      mw_valid <= u_valid;
      mw_done <= mw_valid;
      qu_valid <= u_valid;
    end
  end

  // at quota after this grant, with the owed return applied
  always @(posedge clk) begin
    if (u_valid) begin
      mw_function <= u_function;
      mw_grants <= u_grants_next;
      mw_pointer <= u_pointer_next;
      qu_one <= u_one;
      qu_value <= u_owed ? (u_ok ? u_room_none : u_room_over) : (u_ok ? u_room_low : u_room_none);
    end
  end

  // check stage: deficit and quota of the grant, from values prepared in the update
  reg d_valid;
  reg [6:0] d_function;
  reg [2:0] d_queue;
  reg d_over;
  reg [15:0] d_rounds;
  reg [15:0] d_round;
  reg d_credit;
  reg d_exact;
  reg [23:0] d_shifted;

  // rounds since the last charge, subtracted on both sources before the forwarding select
  wire u_b_forward;
  wire [23:0] u_deficit;
  wire [15:0] u_rounds_memory;
  wire [15:0] u_rounds_forward;

  assign u_b_forward = sb_w_done & (sb_w_function == u_function);
  assign u_deficit = u_b_forward ? sb_w_word[27:4] : b_rdata[27:4];
  assign u_rounds_memory = round - b_rdata[43:28];
  assign u_rounds_forward = round - sb_w_word[43:28];

  // d + n * quantum > 0 after n rounds: true for d > 0, else when n > floor(-d / quantum), where
  // floor(-d / quantum) = (~d >>> weight) + 1 if the low weight bits of d are zero, else ~d >>> weight.
  // Both sources are worked out before the forwarding select.
  wire [38:0] u_extended_memory;
  wire [38:0] u_extended_forward;
  wire [23:0] u_shifted_memory;
  wire [23:0] u_shifted_forward;
  wire u_exact_memory;
  wire u_exact_forward;

  assign u_extended_memory = {{15{~b_rdata[27]}}, ~b_rdata[27:4]};
  assign u_extended_forward = {{15{~sb_w_word[27]}}, ~sb_w_word[27:4]};
  assign u_shifted_memory = u_extended_memory[{2'd0, b_rdata[3:0]} +: 24];
  assign u_shifted_forward = u_extended_forward[{2'd0, sb_w_word[3:0]} +: 24];
  assign u_exact_memory = (b_rdata[27:4] & ~(24'hffffff << b_rdata[3:0])) == 24'd0;
  assign u_exact_forward = (sb_w_word[27:4] & ~(24'hffffff << sb_w_word[3:0])) == 24'd0;

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= u_ok;
    end
  end

  always @(posedge clk) begin
    if (u_valid) begin
      d_function <= u_function;
      d_queue <= u_queue;
      d_over <= u_owed ? u_room_over : u_room_none;
      d_rounds <= u_b_forward ? u_rounds_forward : u_rounds_memory;
      d_round <= round;
      d_credit <= ~u_deficit[23] & (u_deficit != 24'd0);
      d_exact <= u_b_forward ? u_exact_forward : u_exact_memory;
      d_shifted <= u_b_forward ? u_shifted_forward : u_shifted_memory;
    end
  end

  wire [25:0] d_short;
  wire d_positive;
  wire d_pass;

  assign d_short = {{2{d_shifted[23]}}, d_shifted} + {25'd0, d_exact} - {10'd0, d_rounds};
  assign d_positive = d_credit | d_short[25];
  assign d_pass = d_positive & ~d_over;

  assign grant_valid = d_valid & d_pass;
  assign grant_queue = {d_function, d_queue};

  // void ports, applied a cycle after they are known
  reg dv_valid;
  reg dv_reload;
  reg dv_release;
  reg [6:0] dv_function;
  reg [25:0] dv_short;
  reg [15:0] dv_round;
  reg iv_valid;
  reg [6:0] iv_function;
  reg uv_valid;
  wire [25:0] dv_rounds_left;

  always @(posedge clk) begin
    if (rst) begin
      dv_valid <= 1'b0;
      iv_valid <= 1'b0;
      uv_valid <= 1'b0;
      dw_valid <= 1'b0;
    end else begin
      dv_valid <= d_valid & ~d_pass;
      iv_valid <= issue_void;
      uv_valid <= u_valid & ~u_ok;
      dw_valid <= dv_valid & dv_reload;
    end
  end

  always @(posedge clk) begin
    if (d_valid) begin
      dv_reload <= ~d_positive;
      dv_release <= ~d_over;
      dv_function <= d_function;
      dv_short <= d_short;
      dv_round <= d_round;
    end
    if (issue_void) begin
      iv_function <= issue_void_function;
    end
  end

  // rounds that have passed since the check count against the wait
  assign dv_rounds_left = dv_short + 26'd1 - {10'd0, round - dv_round} - {25'd0, advance};

  always @(posedge clk) begin
    if (dv_valid) begin
      for (i = 0; i < 128; i = i + 1) begin
        dw_one[i] <= dv_function == i[6:0];
      end
      dw_wait <= dv_rounds_left[25] ? 4'd0 : (dv_rounds_left[24:4] != 21'd0) ? 4'd15 : dv_rounds_left[3:0];
    end
  end

  // voids queue up and enter the owed vector one a cycle; a void whose function already owes a
  // return stays at the head until the return stream takes it, and keeps its token till then
  reg [7:0] void_entry [0:GRANTS-1];
  reg [2:0] void_count;
  reg vs_valid;
  reg vs_clear;
  reg [6:0] vs_function;
  reg void_blocked;
  wire void_any;
  wire [6:0] void_function;
  wire void_clear;
  wire void_store;
  wire void_take;
  wire void_pop;

  assign void_any = void_count != 3'd0;
  assign void_function = void_entry[0][6:0];
  assign void_clear = void_entry[0][7];

  // a stored void reaches the owed vector a cycle later and blocks another of its function till then
  assign void_store = void_any & ~(vs_valid & (vs_function == void_function)) & (~owed[void_function] | (u_valid & (u_function == void_function))) & ~void_take;
  assign void_pop = void_store | void_take;

  always @(posedge clk) begin
    if (rst) begin
      vs_valid <= 1'b0;
      void_blocked <= 1'b0;
      void_count <= 3'd0;
    end else begin
      vs_valid <= void_store;
      // a head that could not enter in an even cycle is still the head in the odd cycle after
      void_blocked <= ~phase & void_any & ~void_store;
      void_count <= void_count + {2'd0, dv_valid} + {2'd0, iv_valid} - {2'd0, void_pop};
    end
  end

  always @(posedge clk) begin
    if (void_store) begin
      vs_clear <= void_clear;
      vs_function <= void_function;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < GRANTS; i = i + 1) begin
      if (dv_valid & ({29'd0, void_count} == i + {31'd0, void_pop})) begin
        void_entry[i] <= {dv_release, dv_function};
      end else if (iv_valid & ({29'd0, void_count} == i + {31'd0, void_pop} - {31'd0, dv_valid})) begin
        void_entry[i] <= {1'b1, iv_function};
      end else if (void_pop & (i != GRANTS - 1)) begin
        void_entry[i] <= void_entry[i + 1];
      end
    end
  end

  // grants in flight, from the pick to the read address handshake
  wire [2:0] token_release;

  assign token_release = {2'd0, uv_valid} + {2'd0, void_pop} + {2'd0, issue_sent};

  always @(posedge clk) begin
    if (rst) begin
      tokens <= 3'd0;
    end else begin
      tokens <= tokens + {2'd0, do_grant} - token_release;
    end
  end

  // message buffers
  reg [LANES-1:0] charge_held;
  reg [LANES*7-1:0] charge_held_function;
  reg [LANES*23-1:0] charge_held_units;
  reg [LANES-1:0] charge_held_return;
  reg [2:0] charge_pointer;
  reg ret_held;
  reg [6:0] ret_held_function;
  reg error_held;
  reg [6:0] error_held_function;
  reg cfg_served;
  reg cfg_a_request;
  reg cfg_b_request;

  wire side_cycle;

  assign side_cycle = phase & ~init_busy;

  // side stream A select: configuration, read-error returns, queued void returns, completion returns
  wire sa_take_cfg;
  wire sa_take_error;
  wire sa_take_void;
  wire sa_take_ret;
  wire sa_read;
  wire [6:0] sa_function;

  assign sa_take_cfg = side_cycle & cfg_a_request;
  assign sa_take_error = side_cycle & ~cfg_a_request & error_held;
  assign sa_take_void = side_cycle & ~cfg_a_request & ~error_held & void_blocked;
  assign sa_take_ret = side_cycle & ~cfg_a_request & ~error_held & ~sa_take_void & ret_held;
  assign sa_read = sa_take_cfg | sa_take_error | sa_take_void | sa_take_ret;
  assign sa_function = sa_take_cfg ? cfg_index : sa_take_error ? error_held_function : sa_take_void ? void_function : ret_held_function;
  assign void_take = sa_take_void;

  // side stream B select: configuration, then a due refresh, then charges in lane order, chosen in
  // the cycle before
  reg [LANES-1:0] charge_eligible;
  reg charge_found_any;
  reg [2:0] charge_lane_any;
  reg [6:0] charge_function_any;
  reg [22:0] charge_units_any;
  reg charge_return_any;
  reg charge_found;
  reg [2:0] charge_lane;
  reg [6:0] charge_pick_function;
  reg [22:0] charge_pick_units;
  reg charge_pick_return;

  always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
      charge_eligible[i] = charge_held[i] & (~charge_held_return[i] | ~error_held);
    end
    charge_found_any = 1'b0;
    charge_lane_any = 3'd0;
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (charge_eligible[i]) begin
        charge_found_any = 1'b1;
        charge_lane_any = i[2:0];
      end
    end
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (charge_eligible[i] & (i >= {29'd0, charge_pointer})) begin
        charge_lane_any = i[2:0];
      end
    end
    charge_function_any = 7'd0;
    charge_units_any = 23'd0;
    charge_return_any = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (charge_lane_any == i[2:0]) begin
        charge_function_any = charge_held_function[i*7 +: 7];
        charge_units_any = charge_held_units[i*23 +: 23];
        charge_return_any = charge_held_return[i];
      end
    end
  end

  // nothing takes a charge or sets the error return in an even cycle, so the choice still holds
  always @(posedge clk) begin
    if (rst) begin
      charge_found <= 1'b0;
    end else begin
      charge_found <= ~phase & charge_found_any;
    end
  end

  always @(posedge clk) begin
    if (~phase) begin
      charge_lane <= charge_lane_any;
      charge_pick_function <= charge_function_any;
      charge_pick_units <= charge_units_any;
      charge_pick_return <= charge_return_any;
    end
  end

  reg refresh_due;
  reg [6:0] refresh_function;
  wire sb_take_cfg;
  wire sb_take_refresh;
  wire sb_take_charge;
  wire sb_read;
  wire [6:0] sb_function;

  assign sb_take_cfg = side_cycle & cfg_b_request;
  assign sb_take_refresh = side_cycle & ~cfg_b_request & refresh_due;
  assign sb_take_charge = side_cycle & ~cfg_b_request & ~refresh_due & charge_found;
  assign sb_read = sb_take_cfg | sb_take_refresh | sb_take_charge;
  assign sb_function = sb_take_cfg ? cfg_index : refresh_due ? refresh_function : charge_pick_function;

  // every 64 rounds one function's state B is refreshed in turn, as a charge of no units, so that
  // no last round falls more than 8,192 rounds behind the round and the replenishment, counted
  // modulo 2^16, is never short. A refresh leaves the rounds-to-wait counts alone.
  always @(posedge clk) begin
    if (rst) begin
      refresh_due <= 1'b0;
      refresh_function <= 7'd0;
    end else begin
      if (advance & (round[5:0] == 6'h3f)) begin
        refresh_due <= 1'b1;
      end else if (sb_take_refresh) begin
        refresh_due <= 1'b0;
      end
      if (sb_take_refresh) begin
        refresh_function <= refresh_function + 7'd1;
      end
    end
  end

  // a configuration access is taken into a request flag first, once per rising cfg_valid
  always @(posedge clk) begin
    if (rst) begin
      cfg_served <= 1'b0;
      cfg_a_request <= 1'b0;
      cfg_b_request <= 1'b0;
    end else begin
      if (~cfg_valid) begin
        cfg_served <= 1'b0;
      end else if ((cfg_target == 3'd2) | (cfg_target == 3'd3)) begin
        cfg_served <= 1'b1;
      end
      cfg_a_request <= (cfg_a_request & ~sa_take_cfg) | (cfg_valid & (cfg_target == 3'd2) & ~cfg_served);
      cfg_b_request <= (cfg_b_request & ~sb_take_cfg) | (cfg_valid & (cfg_target == 3'd3) & ~cfg_served);
    end
  end

  reg [LANES-1:0] charge_held_next;
  wire ret_held_next;
  wire error_held_next;

  always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
      charge_held_next[i] = (charge_held[i] & ~(sb_take_charge & (charge_lane == i[2:0]))) | (charge_valid[i] & charge_ready[i]);
    end
  end

  assign ret_held_next = (ret_held & ~sa_take_ret) | (ret_valid & ret_ready);
  assign error_held_next = (error_held & ~sa_take_error) | (sb_take_charge & charge_pick_return);

  always @(posedge clk) begin
    if (rst) begin
      charge_held <= {LANES{1'b0}};
      charge_ready <= {LANES{1'b0}};
      charge_pointer <= 3'd0;
      ret_held <= 1'b0;
      ret_ready <= 1'b0;
      error_held <= 1'b0;
    end else begin
      charge_held <= charge_held_next;
      charge_ready <= ~charge_held_next & {LANES{~init_busy}};
      if (sb_take_charge) begin
        charge_pointer <= ({29'd0, charge_lane} == LAST_LANE) ? 3'd0 : charge_lane + 3'd1;
      end
      ret_held <= ret_held_next;
      ret_ready <= ~ret_held_next & ~init_busy;
      error_held <= error_held_next;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < LANES; i = i + 1) begin
      if (charge_valid[i] & charge_ready[i]) begin
        charge_held_function[i*7 +: 7] <= charge_function[i*7 +: 7];
        charge_held_units[i*23 +: 23] <= charge_units[i*23 +: 23];
        charge_held_return[i] <= charge_return[i];
      end
    end
    if (ret_valid & ret_ready) begin
      ret_held_function <= ret_function;
    end
    if (sb_take_charge & charge_pick_return) begin
      error_held_function <= charge_pick_function;
    end
  end

  // side stream A: read, capture, compute, write
  reg sa_c_valid;
  reg [1:0] sa_c_kind;
  reg [6:0] sa_c_function;
  reg [12:0] sa_c_quota;
  reg sq_valid;
  reg [6:0] sq_function;
  reg sq_value;

  always @(posedge clk) begin
    if (rst) begin
      sa_c_valid <= 1'b0;
      sa_x_valid <= 1'b0;
      sa_y_valid <= 1'b0;
      sa_w_valid <= 1'b0;
      sa_w_done <= 1'b0;
      sq_valid <= 1'b0;
      cfg_done_a <= 1'b0;
    end else begin
      sa_c_valid <= sa_read;
      sa_x_valid <= sa_c_valid;
      sa_y_valid <= sa_x_valid & (sa_x_kind != OP_READ);
      sa_w_valid <= sa_y_valid;
      sa_w_done <= sa_w_valid;
      sq_valid <= sa_x_valid & (sa_x_kind != OP_READ);
      cfg_done_a <= sa_x_valid & (sa_x_kind != OP_RETURN);
    end
  end

  always @(posedge clk) begin
    if (sa_read) begin
      sa_c_kind <= sa_take_cfg ? (cfg_write ? OP_WRITE : OP_READ) : OP_RETURN;
      sa_c_function <= sa_function;
      sa_c_quota <= cfg_wdata;
    end
  end

  wire sa_c_ahead;
  wire sa_c_last_write;
  wire sa_c_main_write;

  assign sa_c_ahead = sa_y_valid & (sa_y_function == sa_c_function);
  assign sa_c_last_write = sa_w_done & (sa_w_function == sa_c_function);
  assign sa_c_main_write = mw_valid & (mw_function == sa_c_function);

  always @(posedge clk) begin
    if (sa_c_valid) begin
      sa_x_kind <= sa_c_kind;
      sa_x_function <= sa_c_function;
      sa_x_new_quota <= sa_c_quota;
      sa_x_quota <= sa_c_ahead ? sa_y_quota : sa_c_last_write ? sa_w_quota : a_rdata[12:0];
      sa_x_returns <= sa_c_ahead ? sa_y_returns : sa_c_last_write ? sa_w_returns : a_rdata[38:26];
      sa_x_grants <= sa_c_main_write ? mw_grants : a_rdata[25:13];
      sa_x_owed <= owed[sa_c_function];
    end
  end

  wire [12:0] sa_x_outstanding;
  wire [12:0] sa_x_effective;

  assign sa_x_outstanding = sa_x_grants - sa_x_returns - {12'd0, sa_x_owed};
  assign sa_x_effective = sa_x_grants - sa_x_returns - {12'd0, sa_x_kind == OP_RETURN} - {12'd0, sa_x_owed};

  always @(posedge clk) begin
    if (sa_y_valid) begin
      sa_w_quota_write <= sa_y_quota_write;
      sa_w_function <= sa_y_function;
      sa_w_quota <= sa_y_quota;
      sa_w_returns <= sa_y_returns;
    end
    if (sa_x_valid) begin
      sa_y_quota_write <= sa_x_kind == OP_WRITE;
      sa_y_function <= sa_x_function;
      sa_y_quota <= sa_x_quota_next;
      sa_y_returns <= sa_x_returns_next;
      sq_function <= sa_x_function;
      sq_value <= sa_x_effective >= sa_x_quota_next;
      cfg_rdata_a <= {sa_x_outstanding, sa_x_quota};
    end
  end

  // side stream B: read, capture, rounds, replenish, charge, write; each step forwards the result
  // of the operation one or two ahead, because those may be for the same function
  reg sb_c_valid;
  reg [1:0] sb_c_kind;
  reg [6:0] sb_c_function;
  reg [22:0] sb_c_units;
  reg [3:0] sb_c_weight;
  reg sb_x_valid;
  reg [1:0] sb_x_kind;
  reg [6:0] sb_x_function;
  reg [22:0] sb_x_units;
  reg [3:0] sb_x_new_weight;
  reg [43:0] sb_x_word;
  reg sb_x_ahead;
  reg sb_y_ahead;
  reg sb_y_valid;
  reg [1:0] sb_y_kind;
  reg [6:0] sb_y_function;
  reg [22:0] sb_y_units;
  reg [3:0] sb_y_weight;
  reg [3:0] sb_y_new_weight;
  reg [15:0] sb_y_round;
  reg [15:0] sb_y_last_round;
  reg [23:0] sb_y_deficit;
  reg [24:0] sb_y_scaled;
  reg sb_z_valid;
  reg [1:0] sb_z_kind;
  reg [6:0] sb_z_function;
  reg [22:0] sb_z_units;
  reg [3:0] sb_z_weight;
  reg [3:0] sb_z_new_weight;
  reg [15:0] sb_z_round;
  reg [15:0] sb_z_last_round;
  reg [23:0] sb_z_deficit;
  reg [25:0] sb_z_sum;
  reg sb_z_capped;

  always @(posedge clk) begin
    if (rst) begin
      sb_c_valid <= 1'b0;
      sb_x_valid <= 1'b0;
      sb_y_valid <= 1'b0;
      sb_z_valid <= 1'b0;
      sb_w_valid <= 1'b0;
      sb_w_wait <= 1'b0;
      sb_w_done <= 1'b0;
      sw_valid <= 1'b0;
      cfg_done_b <= 1'b0;
    end else begin
      sb_c_valid <= sb_read;
      sb_x_valid <= sb_c_valid;
      sb_y_valid <= sb_x_valid;
      sb_z_valid <= sb_y_valid;
      sb_w_valid <= sb_z_valid & (sb_z_kind != OP_READ);
      sb_w_wait <= sb_z_valid & ((sb_z_kind == OP_CHARGE) | (sb_z_kind == OP_WRITE));
      sb_w_done <= sb_w_valid;
      sw_valid <= sg_valid;
      cfg_done_b <= sb_z_valid & ((sb_z_kind == OP_READ) | (sb_z_kind == OP_WRITE));
    end
  end

  always @(posedge clk) begin
    if (sb_read) begin
      sb_c_kind <= sb_take_cfg ? (cfg_write ? OP_WRITE : OP_READ) : sb_take_refresh ? OP_REFRESH : OP_CHARGE;
      sb_c_function <= sb_function;
      sb_c_units <= sb_take_refresh ? 23'd0 : charge_pick_units;
      sb_c_weight <= cfg_wdata[3:0];
    end
  end

  // capture, forwarding the write of this cycle
  always @(posedge clk) begin
    if (sb_c_valid) begin
      sb_x_kind <= sb_c_kind;
      sb_x_function <= sb_c_function;
      sb_x_units <= sb_c_units;
      sb_x_new_weight <= sb_c_weight;
      sb_x_word <= (sb_w_valid & (sb_w_function == sb_c_function)) ? sb_w_word : b_rdata[43:0];
      sb_x_ahead <= sb_y_valid & (sb_y_kind != OP_READ) & (sb_y_function == sb_c_function);
    end
  end

  // rounds since the last charge, scaled by the quantum; last round and weight come from the
  // operation ahead when it is for the same function
  wire [15:0] sb_x_last_round;
  wire [3:0] sb_x_weight;
  wire [15:0] sb_x_rounds;
  wire [39:0] sb_x_scaled;

  assign sb_x_last_round = sb_x_ahead ? sb_z_round : sb_x_word[43:28];
  assign sb_x_weight = sb_x_ahead ? ((sb_z_kind == OP_WRITE) ? sb_z_new_weight : sb_z_weight) : sb_x_word[3:0];
  assign sb_x_rounds = sb_x_ahead ? (round - sb_z_round) : (round - sb_x_word[43:28]);
  assign sb_x_scaled = {24'd0, sb_x_rounds} << sb_x_weight;

  always @(posedge clk) begin
    if (sb_x_valid) begin
      sb_y_kind <= sb_x_kind;
      sb_y_function <= sb_x_function;
      sb_y_units <= sb_x_units;
      sb_y_weight <= sb_x_weight;
      sb_y_new_weight <= sb_x_new_weight;
      sb_y_round <= round;
      sb_y_last_round <= sb_x_last_round;
      sb_y_ahead <= sb_x_ahead;
      sb_y_deficit <= sb_x_word[27:4];
      sb_y_scaled <= (sb_x_scaled[39:24] != 16'd0) ? 25'h1000000 : {1'b0, sb_x_scaled[23:0]};
    end
  end

  // replenish; the deficit comes from the write of the operation ahead when it is for this function
  wire [23:0] sb_y_deficit_now;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] sb_y_excess;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sb_y_deficit_now = sb_y_ahead ? sb_w_word[27:4] : sb_y_deficit;

  // quantum - 1 - (d + scaled) is negative when the replenished deficit passes the quantum
  assign sb_y_excess = {11'd0, 16'd1 << sb_y_weight} - 27'd1 - {{3{sb_y_deficit_now[23]}}, sb_y_deficit_now} - {2'd0, sb_y_scaled};

  always @(posedge clk) begin
    if (sb_y_valid) begin
      sb_z_kind <= sb_y_kind;
      sb_z_function <= sb_y_function;
      sb_z_units <= sb_y_units;
      sb_z_weight <= sb_y_weight;
      sb_z_new_weight <= sb_y_new_weight;
      sb_z_round <= sb_y_round;
      sb_z_last_round <= sb_y_last_round;
      sb_z_deficit <= sb_y_deficit_now;
      sb_z_sum <= {{2{sb_y_deficit_now[23]}}, sb_y_deficit_now} + {1'b0, sb_y_scaled};
      sb_z_capped <= sb_y_excess[26];
    end
  end

  // charge: min(sum, quantum) - units, with the deficit saturated at its most negative value
  wire [15:0] sb_z_quantum;
  wire [25:0] sb_z_after_sum;
  wire [25:0] sb_z_after_quantum;
  wire [25:0] sb_z_after;
  wire [23:0] sb_z_deficit_next;
  wire [15:0] sb_z_new_quantum;
  wire [43:0] sb_z_word;

  assign sb_z_quantum = 16'd1 << sb_z_weight;
  assign sb_z_after_sum = sb_z_sum - {3'd0, sb_z_units};
  assign sb_z_after_quantum = {10'd0, sb_z_quantum} - {3'd0, sb_z_units};
  assign sb_z_after = sb_z_capped ? sb_z_after_quantum : sb_z_after_sum;
  assign sb_z_deficit_next = (sb_z_after[25:23] == 3'b000) | (sb_z_after[25:23] == 3'b111) ? sb_z_after[23:0] : 24'h800000;
  assign sb_z_new_quantum = 16'd1 << sb_z_new_weight;
  assign sb_z_word = (sb_z_kind == OP_WRITE) ? {sb_z_round, 8'd0, sb_z_new_quantum, sb_z_new_weight} : {sb_z_round, sb_z_deficit_next, sb_z_weight};

  always @(posedge clk) begin
    if (sb_z_valid) begin
      sb_w_function <= sb_z_function;
      sb_w_word <= sb_z_word;
      cfg_rdata_b <= {sb_z_last_round, sb_z_deficit, sb_z_weight};
    end
  end

  // rounds to wait after a charge
  wire [38:0] sg_extended;
  wire [15:0] sg_rounds_since;

  assign sg_extended = {{15{~sb_w_word[27]}}, ~sb_w_word[27:4]};

  always @(posedge clk) begin
    if (rst) begin
      sg_valid <= 1'b0;
    end else begin
      sg_valid <= sb_w_wait;
    end
  end

  always @(posedge clk) begin
    if (sb_w_valid) begin
      for (i = 0; i < 128; i = i + 1) begin
        sg_one[i] <= sb_w_function == i[6:0];
      end
      sg_shifted <= sg_extended[{2'd0, sb_w_word[3:0]} +: 24];
      sg_exact <= (sb_w_word[27:4] & ~(24'hffffff << sb_w_word[3:0])) == 24'd0;
      sg_blocking <= sb_w_word[27] | (sb_w_word[27:4] == 24'd0);
      sg_last_round <= sb_w_word[43:28];
    end
  end

  // floor(-d / quantum) + 1 rounds from the charge's own round, as in the check stage; rounds that
  // have passed since count against the wait
  assign sg_rounds_since = round - sg_last_round;
  assign sg_rounds_left = {2'd0, sg_shifted} + {25'd0, sg_exact} + 26'd1 - {10'd0, sg_rounds_since} - {25'd0, advance};

  always @(posedge clk) begin
    if (sg_valid) begin
      sw_one <= sg_one;
      sw_rounds <= (~sg_blocking | sg_rounds_left[25]) ? 4'd0 : (sg_rounds_left[24:4] != 21'd0) ? 4'd15 : sg_rounds_left[3:0];
    end
  end

  // sweep: grant and return counts cleared, deficit set to the quantum, quota and weight kept
  reg sweep_valid;
  reg [6:0] sweep_function;
  reg sweep_blocked_valid;
  reg [6:0] sweep_blocked_function;
  reg sweep_blocked;
  wire sweep_read;

  assign sweep_read = init_busy & (init_index[10:7] == 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= sweep_read;
    end
  end

  always @(posedge clk) begin
    sweep_function <= init_index[6:0];
    sweep_blocked_function <= sweep_function;
    sweep_blocked <= a_rdata[12:0] == 13'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      sweep_blocked_valid <= 1'b0;
    end else begin
      sweep_blocked_valid <= sweep_valid;
    end
  end

  // per-function flops, written through the registered ports above; a wait written in the cycle
  // of an advance already counts that round
  wire [3:0] sw_rounds_now;
  wire [3:0] dw_wait_now;

  assign sw_rounds_now = (advance & (sw_rounds != 4'd0)) ? sw_rounds - 4'd1 : sw_rounds;
  assign dw_wait_now = (advance & (dw_wait != 4'd0)) ? dw_wait - 4'd1 : dw_wait;

  genvar f;
  generate
    for (f = 0; f < 128; f = f + 1) begin : g_function
      wire u_here;
      wire quota_here;
      wire side_here;
      wire deficit_void_here;
      wire void_here;
      wire wait_here;
      wire sweep_here;
      wire [3:0] wait_now;

      assign u_here = u_valid & u_one[f];
      assign quota_here = qu_valid & qu_one[f];
      assign side_here = sq_valid & (sq_function == f);
      assign deficit_void_here = dw_valid & dw_one[f];
      assign void_here = vs_valid & (vs_function == f);
      assign wait_here = sw_valid & sw_one[f];
      assign sweep_here = sweep_blocked_valid & (sweep_blocked_function == f);
      assign wait_now = wait_rounds[f*4 +: 4];

      always @(posedge clk) begin
        if (rst) begin
          owed[f] <= 1'b0;
          wait_rounds[f*4 +: 4] <= 4'd0;
        end else begin
          owed[f] <= (owed[f] & ~u_here) | void_here;
          if (wait_here) begin
            wait_rounds[f*4 +: 4] <= sw_rounds_now;
          end else if (deficit_void_here) begin
            wait_rounds[f*4 +: 4] <= dw_wait_now;
          end else if (advance & (wait_now != 4'd0)) begin
            wait_rounds[f*4 +: 4] <= wait_now - 4'd1;
          end
        end
      end

      // a return that becomes owed lowers the count, so the function may win again and apply it;
      // a grant voided for its quota stays blocked, or it would be picked again at once. No
      // reset: the sweep sets every function from its quota before the first grant.
      always @(posedge clk) begin
        if (void_here & vs_clear) begin
          at_quota[f] <= 1'b0;
        end else if (quota_here) begin
          at_quota[f] <= qu_value;
        end else if (side_here) begin
          at_quota[f] <= sq_value;
        end else if (sweep_here) begin
          at_quota[f] <= sweep_blocked;
        end
      end
    end
  endgenerate

  // memories
  wire a_ren;
  wire [6:0] a_raddr;
  wire a_wen;
  wire [6:0] a_waddr;
  wire [63:0] a_wdata;
  wire [63:0] a_wmask;
  wire b_ren;
  wire [6:0] b_raddr;
  wire b_wen;
  wire [6:0] b_waddr;
  wire [63:0] b_wdata;
  wire [63:0] b_wmask;
  wire [15:0] sweep_quantum;

  assign a_ren = sweep_read | do_grant | sa_read;
  assign a_raddr = sweep_read ? init_index[6:0] : phase ? sa_function : winner;
  assign a_wen = sweep_valid | mw_valid | sa_w_valid;
  assign a_waddr = sweep_valid ? sweep_function : mw_valid ? mw_function : sa_w_function;
  assign a_wdata = sweep_valid ? 64'd0 : mw_valid ? {22'd0, mw_pointer, 13'd0, mw_grants, 13'd0} : {25'd0, sa_w_returns, 13'd0, sa_w_quota};
  assign a_wmask = sweep_valid ? (MASK_GRANTS | MASK_RETURNS | MASK_POINTER) : mw_valid ? (MASK_GRANTS | MASK_POINTER) : sa_w_quota_write ? MASK_QUOTA : MASK_RETURNS;

  assign sweep_quantum = 16'd1 << b_rdata[3:0];
  assign b_ren = sweep_read | do_grant | sb_read;
  assign b_raddr = sweep_read ? init_index[6:0] : phase ? sb_function : winner;
  assign b_wen = sweep_valid | sb_w_valid;
  assign b_waddr = sweep_valid ? sweep_function : sb_w_function;
  assign b_wdata = sweep_valid ? {36'd0, 8'd0, sweep_quantum, 4'd0} : {20'd0, sb_w_word};
  assign b_wmask = sweep_valid ? MASK_DEFICIT : MASK_B;

  mem_rf_128x64 u_state_a (
    .clk(clk),
    .ren(a_ren),
    .raddr(a_raddr),
    .rdata(a_rdata),
    .wen(a_wen),
    .waddr(a_waddr),
    .wdata(a_wdata),
    .wmask(a_wmask),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[0])
  );

  mem_rf_128x64 u_state_b (
    .clk(clk),
    .ren(b_ren),
    .raddr(b_raddr),
    .rdata(b_rdata),
    .wen(b_wen),
    .waddr(b_waddr),
    .wdata(b_wdata),
    .wmask(b_wmask),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[1])
  );

  assign idle = (tokens == 3'd0) & ~sa_c_valid & ~sa_x_valid & ~sa_y_valid & ~sa_w_valid & ~mw_valid & ~sb_c_valid & ~sb_x_valid & ~sb_y_valid & ~sb_z_valid & ~sb_w_valid & ~sg_valid & ~sw_valid & ~refresh_due & ~ret_held & ~error_held & ~void_any & ~vs_valid & (charge_held == {LANES{1'b0}});

endmodule
