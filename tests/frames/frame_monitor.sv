`timescale 1ns/1ps

// Counts every frame of the arbiter by outcome in one window of the bench's run. The window is
// given by +frames_from and +frames_cycles, in the bench's own cycle count, so that a second run
// can take the lanes run's window from the first. Read-only: nothing here drives the design.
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

      // the frame itself
      if (in_window && bench.dut.u_fetch.u_arbiter.grant_cycle && !bench.dut.u_fetch.u_arbiter.init_busy) begin
        add("frames");
        if (bench.dut.u_fetch.u_arbiter.do_grant) begin
          add("frames with a grant");
        end else if (!bench.dut.u_fetch.u_arbiter.enabled) begin
          add("no grant: run clear or quiesce set");
        end else if (bench.dut.u_fetch.u_arbiter.eligible_any) begin
          add({"no grant: four grants in flight, ", token_hold()});
        end else begin
          add({"no grant: ", no_eligible_reason()});
        end
        add({"traffic: ", traffic_view()});
      end

      capture_merge();
    end
  end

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
