`timescale 1ns/1ps

// The window comes from +frames_from and +frames_cycles in the bench's own cycle count, because
// only the note of a first run tells where the lanes run's window starts. Nothing here drives the
// design.
module frame_monitor_tb #(
  parameter int LANES = 4
);

  wqs_tb #(.LANES(LANES)) bench ();

  longint from_cycle;
  longint window_cycles;

  initial begin
    if (!$value$plusargs("frames_from=%d", from_cycle)) from_cycle = 0;
    if (!$value$plusargs("frames_cycles=%d", window_cycles)) window_cycles = 6000;
  end

  // outcome counters, by name
  longint count[string];
  int xid_peak;
  longint completions_at_start;
  longint completions_at_end;
  longint deliveries_at_start;
  longint deliveries_at_end;

  function automatic void add(input string name);
    if (count.exists(name)) count[name]++;
    else count[name] = 1;
  endfunction

  // grants in flight, oldest first, with what held each one
  typedef struct {
    int queue;
    longint pick;
    int bank_wait;
    string bank_reason;
    bit head_done;
    bit later_in_queue;
  } grant_t;

  grant_t picked[$];
  grant_t issued[$];
  int in_flight_to_queue[int];

  wire in_window = bench.cycle >= from_cycle && bench.cycle < from_cycle + window_cycles;

  // each macro bank's last write-back cause, for a held head read
  function automatic string bank_hold(input int bank);
    string kind;
    case (bank)
      0: kind = hold_kind(bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.s1_kind, bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.s1_write_back, bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.sweep_valid);
      1: kind = hold_kind(bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.s1_kind, bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.s1_write_back, bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.sweep_valid);
      2: kind = hold_kind(bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.s1_kind, bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.s1_write_back, bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.sweep_valid);
      default: kind = hold_kind(bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.s1_kind, bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.s1_write_back, bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.sweep_valid);
    endcase
    return kind;
  endfunction

  function automatic string hold_kind(input bit [2:0] kind, input bit write_back, input bit sweep);
    if (sweep) return "initialization sweep";
    if (!write_back) return "other";
    case (kind)
      3'd1: return "write-back after a head read";
      3'd2: return "write-back after a tail doorbell";
      3'd3: return "write-back after a credit return";
      3'd4: return "write-back after a read error";
      3'd5, 3'd6: return "write-back after a software access";
      default: return "write-back of a flush";
    endcase
  endfunction

  // the head read merged in the last cycle, whose result is registered into fetch_valid
  bit merged_enable;
  bit merged_error;
  bit merged_empty;
  bit merged_no_credit;

  always @(negedge bench.clk) begin
    if (bench.rst_n && !bench.dut.u_fetch.u_arbiter.rst) begin
      // grant stream
      if (bench.dut.u_fetch.u_arbiter.do_grant) begin
        grant_t g;
        g.queue = -1;
        g.pick = bench.cycle;
        g.bank_wait = 0;
        g.bank_reason = "";
        g.head_done = 0;
        g.later_in_queue = 0;
        picked.push_back(g);
      end

      // update: the queue is picked or the grant is void
      if (bench.dut.u_fetch.u_arbiter.u_valid && picked.size() != 0) begin
        if (!bench.dut.u_fetch.u_arbiter.u_found) begin
          if (picked[0].pick >= from_cycle && picked[0].pick < from_cycle + window_cycles)
            add("void at update: no queue of the function left");
          void'(picked.pop_front());
        end else begin
          picked[0].queue = {bench.dut.u_fetch.u_arbiter.u_function, bench.dut.u_fetch.u_arbiter.u_queue};
        end
      end

      // check: deficit and quota
      if (bench.dut.u_fetch.u_arbiter.d_valid && picked.size() != 0) begin
        grant_t g;
        g = picked.pop_front();
        if (!bench.dut.u_fetch.u_arbiter.d_pass) begin
          if (g.pick >= from_cycle && g.pick < from_cycle + window_cycles) begin
            if (bench.dut.u_fetch.u_arbiter.d_over) add("void at check: count at quota");
            else add("void at check: deficit not positive");
          end
        end else begin
          // a grant picked while an earlier grant of its queue had not yet read the head
          g.later_in_queue = in_flight_to_queue.exists(g.queue) && in_flight_to_queue[g.queue] > 0;
          if (in_flight_to_queue.exists(g.queue)) in_flight_to_queue[g.queue]++;
          else in_flight_to_queue[g.queue] = 1;
          issued.push_back(g);
        end
      end

      // head request held at its bank
      if (bench.dut.u_fetch.u_issue.head_valid && !bench.dut.u_fetch.u_sq_ctx.head_accept && issued.size() != 0) begin
        int bank;
        bank = bench.dut.u_fetch.u_issue.head_queue[4:3] ^ bench.dut.u_fetch.u_issue.head_queue[1:0];
        foreach (issued[i]) begin
          if (!issued[i].head_done) begin
            issued[i].bank_wait++;
            issued[i].bank_reason = bank_hold(bank);
            break;
          end
        end
      end

      // head read result
      if (bench.dut.u_fetch.u_sq_ctx.fetch_valid && issued.size() != 0) begin
        int oldest;
        oldest = -1;
        foreach (issued[i]) if (oldest < 0 && !issued[i].head_done) oldest = i;
        if (oldest >= 0) begin
          int q;
          q = issued[oldest].queue;
          if (in_flight_to_queue.exists(q) && in_flight_to_queue[q] > 0) in_flight_to_queue[q]--;
          if (!bench.dut.u_fetch.u_sq_ctx.fetch_ok) begin
            if (issued[oldest].pick >= from_cycle && issued[oldest].pick < from_cycle + window_cycles)
              add(void_reason(issued[oldest].later_in_queue, merged_enable, merged_error, merged_empty, merged_no_credit));
            issued.delete(oldest);
          end else begin
            issued[oldest].head_done = 1;
          end
        end
      end

      // read address channel
      if (bench.dut.u_fetch.u_issue.rm_arvalid && bench.rm_arready && issued.size() != 0) begin
        grant_t g;
        g = issued.pop_front();
        if (g.pick >= from_cycle && g.pick < from_cycle + window_cycles) begin
          if (g.bank_wait > 0) add({"grant sent, its head read held by the ", g.bank_reason});
          else add("grant sent");
        end
      end

      // entries delivered and completions taken in the window, in the reference model's count
      if (bench.cycle == from_cycle) begin
        completions_at_start = bench.model.completions;
        deliveries_at_start = bench.model.deliveries;
      end
      if (bench.cycle == from_cycle + window_cycles) begin
        completions_at_end = bench.model.completions;
        deliveries_at_end = bench.model.deliveries;
      end

      // round advances
      if (in_window && bench.dut.u_fetch.u_arbiter.advance) add("round advances with no function eligible");

      // the frame itself
      if (in_window && bench.dut.u_fetch.u_arbiter.grant_cycle && !bench.dut.u_fetch.u_arbiter.init_busy) begin
        add("frames");
        if (bench.dut.u_fetch.u_arbiter.do_grant) begin
          add("frames with a grant");
        end else if (!bench.dut.u_fetch.u_arbiter.enabled) begin
          add("no grant: run clear or quiesce set");
        end else if (bench.dut.u_fetch.u_arbiter.eligible_any) begin
          add({"no grant: the grants in flight at their limit, ", token_hold()});
        end else begin
          add({"no grant: ", no_eligible_reason()});
        end
        add({"traffic: ", traffic_view()});
      end

      // cycles in which an entry waits for the read address register, by what holds it
      if (in_window && (bench.dut.u_fetch.u_issue.entry_any || bench.dut.u_fetch.u_issue.fresh_valid) && !bench.dut.u_fetch.u_issue.load) begin
        if (bench.dut.u_fetch.u_issue.rm_arvalid) add("cycles an entry waits: read address register full");
        else if (bench.dut.u_fetch.u_issue.taken_age[0]) add("cycles an entry waits: a load in the cycle before");
        else if (!bench.dut.u_fetch.u_issue.lane_found) add("cycles an entry waits: no lane slot");
        else if (!bench.dut.u_fetch.u_issue.id_candidate_valid) add("cycles an entry waits: no read ID");
        else add("cycles an entry waits: other");
      end

      // a slot allocation waiting at its completion context bank
      if (in_window && bench.dut.u_exchange.u_cq_ctx.alloc_waiting && !bench.dut.u_exchange.u_cq_ctx.alloc_go)
        add({"cycles a slot allocation waits at its bank: ", cq_hold(bench.dut.u_exchange.u_cq_ctx.alloc_q[9:8])});

      // delivery link and the side streams of the function-state memories
      if (in_window) begin
        if (bench.wqe_valid && bench.wqe_ready) add("cycles with a delivery beat");
        else if (!bench.dut.u_exchange.u_dlv.head_valid) add("cycles without a delivery beat: delivery order empty");
        else add({"cycles without a delivery beat: the head lane not ready, ", head_lane_state()});
        if (bench.dut.u_fetch.u_arbiter.charge_held != 0) add("cycles with a charge held in the arbiter");
        if (bench.dut.u_fetch.u_arbiter.ret_held) add("cycles with a return held in the arbiter");
        if (bench.dut.ret_valid && !bench.dut.ret_ready) add("cycles with a return refused by the arbiter");
        if (bench.cpl_valid && !bench.cpl_ready) add("cycles with a completion refused at the port");
        if (bench.cpl_valid && bench.cpl_ready) add("cycles with a completion taken at the port");
        if (!bench.dut.u_exchange.u_route.result_occupied[0]) add("completion slot allocation: no looked-up completion");
        else if (!bench.dut.u_exchange.u_route.result_found_head) add("completion slot allocation: a drop");
        else if (bench.dut.u_exchange.u_route.alloc_go) add("completion slot allocation: taken");
        else if (bench.dut.u_exchange.u_route.ret_occupied[1]) add("completion slot allocation: held, return buffer full");
        else if (bench.dut.u_exchange.u_route.slot_claims >= $bits(bench.dut.u_exchange.u_route.pending_occupied)) add(bench.dut.u_exchange.u_route.slot_occupied[0] ? "completion slot allocation: held, allocations in flight, the oldest waiting to be staged" : "completion slot allocation: held, allocations in flight in the completion context");
        else if (!(|(bench.dut.u_exchange.u_route.stage_space & bench.dut.u_exchange.u_route.lane_match))) add("completion slot allocation: held, no staging space in the lane");
        else if (!bench.dut.u_exchange.u_route.data_lane_free) add("completion slot allocation: held, the lane's staging port busy");
        else add("completion slot allocation: held, completion context not ready");
        for (int l = 0; l < LANES; l++) if (lane_waits_charge(l)) add("lane cycles waiting to hand over a charge");
        if (bench.dut.u_exchange.u_xid.allocated > xid_peak) xid_peak = bench.dut.u_exchange.u_xid.allocated;
        if (bench.dut.u_exchange.u_xid.prefetch_occupied[0] == 0 && bench.dut.u_exchange.u_xid.prefetch_occupied[bench.dut.u_exchange.u_xid.PREFETCH] == 0)
          add("cycles with both exchange-ID prefetch queues empty");
      end

      capture_merge();
    end
  end

  // what keeps a completion context bank from taking the waiting allocation
  wire cq_stale [4];
  wire cq_writing [4];

  for (genvar b = 0; b < 4; b++) begin : g_cq_view
    assign cq_stale[b] = bench.dut.u_exchange.u_cq_ctx.g_bank[b].u_bank.stale;
    assign cq_writing[b] = bench.dut.u_exchange.u_cq_ctx.g_bank[b].u_bank.port_writing;
  end

  function automatic string cq_hold(input bit [1:0] bank);
    if (bench.dut.u_exchange.u_cq_ctx.cfg_request && bench.dut.u_exchange.u_cq_ctx.cfg_bank == bank) return "a software access first";
    if (bench.dut.u_exchange.u_cq_ctx.lookup_request && bench.dut.u_exchange.u_cq_ctx.lookup_bank == bank) return "an interrupt vector lookup first";
    if (bench.dut.u_exchange.u_cq_ctx.head_request && bench.dut.u_exchange.u_cq_ctx.head_entry[25:24] == bank) return "a head doorbell first";
    if (cq_stale[bank]) return "the same row in merge";
    if (cq_writing[bank]) return "the bank writing back";
    return "other";
  endfunction

  // each lane's state, taken by constant index
  wire [2:0] lane_state [LANES];
  wire lane_complete [LANES];
  wire lane_xid [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_view
    assign lane_state[l] = bench.dut.u_exchange.g_lane[l].u_lane.state;
    assign lane_complete[l] = bench.dut.u_exchange.g_lane[l].u_lane.head_complete;
    assign lane_xid[l] = bench.dut.u_exchange.g_lane[l].u_lane.xid_held;
  end

  function automatic string head_lane_state();
    int lane;
    bit [2:0] state;
    bit complete;
    bit xid;
    lane = bench.dut.u_exchange.u_dlv.head_lane;
    state = 0;
    complete = 0;
    xid = 0;
    state = lane_state[lane];
    complete = lane_complete[lane];
    xid = lane_xid[lane];
    case (state)
      3'd0: return complete ? "lane idle" : "entry's beats not arrived";
      3'd1, 3'd3: return "lane reading its buffer";
      3'd2: return "lane waiting to hand over its charge";
      3'd4, 3'd5: return xid ? "lane offering" : "lane waiting for an exchange ID";
      default: return "lane in read error";
    endcase
  endfunction

  function automatic bit lane_waits_charge(input int lane);
    bit [LANES-1:0] valid;
    bit [LANES-1:0] ready;
    valid = bench.dut.charge_valid;
    ready = bench.dut.charge_ready;
    return valid[lane] && !ready[lane];
  endfunction

  task automatic capture_merge();
    if (bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.merge_issue) begin
      merged_enable = bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.in_enable;
      merged_error = bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.in_error;
      merged_empty = bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.in_head == bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.in_tail;
      merged_no_credit = bench.dut.u_fetch.u_sq_ctx.g_bank[0].u_bank.in_credit == 0;
    end
    if (bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.merge_issue) begin
      merged_enable = bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.in_enable;
      merged_error = bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.in_error;
      merged_empty = bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.in_head == bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.in_tail;
      merged_no_credit = bench.dut.u_fetch.u_sq_ctx.g_bank[1].u_bank.in_credit == 0;
    end
    if (bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.merge_issue) begin
      merged_enable = bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.in_enable;
      merged_error = bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.in_error;
      merged_empty = bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.in_head == bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.in_tail;
      merged_no_credit = bench.dut.u_fetch.u_sq_ctx.g_bank[2].u_bank.in_credit == 0;
    end
    if (bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.merge_issue) begin
      merged_enable = bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.in_enable;
      merged_error = bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.in_error;
      merged_empty = bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.in_head == bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.in_tail;
      merged_no_credit = bench.dut.u_fetch.u_sq_ctx.g_bank[3].u_bank.in_credit == 0;
    end
  endtask

  // where the oldest grant in flight is held when the window of four is full
  function automatic string token_hold();
    if (bench.dut.u_fetch.u_issue.rm_arvalid && !bench.rm_arready) return "read address stalled by the slave";
    if (bench.dut.u_fetch.u_arbiter.void_any || bench.dut.u_fetch.u_arbiter.vs_valid) return "a void waiting in the void queue";
    if (bench.dut.u_fetch.u_issue.entry_any) return "an entry waiting for the read address register";
    if (bench.dut.u_fetch.u_issue.head_valid && !bench.dut.u_fetch.u_sq_ctx.head_accept) return "a head request held at its bank now";
    foreach (issued[i]) if (issued[i].bank_wait > 0) return "a head request that was held at its bank";
    return "no grant delayed (pipeline depth)";
  endfunction

  function automatic string no_eligible_reason();
    bit any_ready;
    bit any_quota;
    bit any_wait;
    any_ready = 0;
    any_quota = 0;
    any_wait = 0;
    for (int f = 0; f < 128; f++) begin
      if (bench.dut.u_fetch.u_arbiter.function_ready[f]) begin
        any_ready = 1;
        if (bench.dut.u_fetch.u_arbiter.at_quota[f] || (bench.dut.u_fetch.u_arbiter.qu_valid && bench.dut.u_fetch.u_arbiter.qu_value && bench.dut.u_fetch.u_arbiter.qu_one[f])) any_quota = 1;
        else any_wait = 1;
      end
    end
    if (!any_ready) return "no queue with pending and room";
    if (any_wait) return "every ready function waits for rounds (or a deficit is on its way)";
    return "every ready function at quota";
  endfunction

  function automatic string void_reason(input bit later, input bit enable, input bit error, input bit empty, input bit no_credit);
    if (!enable) return "void at head read: queue disabled";
    if (error) return "void at head read: queue in error";
    if (empty && later) return "void at head read: second grant to a queue whose last entry was granted";
    if (empty) return "void at head read: queue empty";
    if (no_credit) return "void at head read: no completion credit";
    return "void at head read: other";
  endfunction

  // does the traffic leave work: a queue with rung and unfetched entries and credit, whose function
  // is under quota, in the reference model's view (fetches counted at the read address)
  function automatic string traffic_view();
    bit work;
    work = 0;
    for (int q = 0; q < 1024 && !work; q++) begin
      if (bench.model.sq[q].enable && !bench.model.sq[q].error && bench.model.sq[q].unfetched() > 0 && bench.model.sq[q].credit > 0 && bench.model.fs[q / 8].outstanding < bench.model.fs[q / 8].quota)
        work = 1;
    end
    return work ? "an unfetched entry with credit under quota" : "no unfetched entry with credit under quota";
  endfunction

  final begin
    $display("FRAMES window from cycle %0d for %0d cycles at %0d lanes", from_cycle, window_cycles, LANES);
    $display("FRAMES %-90s %0d", "exchange IDs allocated, peak in the window", xid_peak);
    $display("FRAMES %-90s %0d", "entries delivered in the window", deliveries_at_end - deliveries_at_start);
    $display("FRAMES %-90s %0d", "completions taken in the window", completions_at_end - completions_at_start);
    foreach (count[name]) $display("FRAMES %-90s %0d", name, count[name]);
  end

endmodule

config frame_monitor_lanes2;
  design frame_monitor_tb;
  instance frame_monitor_tb use #(.LANES(2));
  instance frame_monitor_tb.bench use #(.LANES(2));
  instance frame_monitor_tb.bench.dut use #(.LANES(2));
endconfig

config frame_monitor_lanes4;
  design frame_monitor_tb;
  instance frame_monitor_tb use #(.LANES(4));
  instance frame_monitor_tb.bench use #(.LANES(4));
  instance frame_monitor_tb.bench.dut use #(.LANES(4));
endconfig

config frame_monitor_lanes6;
  design frame_monitor_tb;
  instance frame_monitor_tb use #(.LANES(6));
  instance frame_monitor_tb.bench use #(.LANES(6));
  instance frame_monitor_tb.bench.dut use #(.LANES(6));
endconfig
