`timescale 1ns/1ps

module wqs_tb #(
  parameter int LANES = 4
);
  import wqs_model_pkg::*;

  localparam int MACROS = 19 + 3 * LANES;
  localparam bit [63:0] MACRO_MASK = (64'd1 << MACROS) - 1;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 40;

  // clocks and resets
  real clk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // doorbells
  logic db_valid;
  logic db_ready;
  logic [31:0] db_data;

  // read master
  logic rm_arvalid;
  logic rm_arready;
  logic [63:0] rm_araddr;
  logic [7:0] rm_arid;
  logic [7:0] rm_arlen;
  logic [2:0] rm_arsize;
  logic [1:0] rm_arburst;
  logic rm_rvalid;
  logic rm_rready;
  logic [255:0] rm_rdata;
  logic [7:0] rm_rid;
  logic [1:0] rm_rresp;
  logic rm_rlast;

  // write master
  logic wm_awvalid;
  logic wm_awready;
  logic [63:0] wm_awaddr;
  logic [2:0] wm_awid;
  logic [7:0] wm_awlen;
  logic [2:0] wm_awsize;
  logic [1:0] wm_awburst;
  logic wm_wvalid;
  logic wm_wready;
  logic [255:0] wm_wdata;
  logic [31:0] wm_wstrb;
  logic wm_wlast;
  logic wm_bvalid;
  logic wm_bready;
  logic [2:0] wm_bid;
  logic [1:0] wm_bresp;

  // interrupts
  logic irq_valid;
  logic irq_ready;
  logic [6:0] irq_function;
  logic [10:0] irq_vector;

  // entry delivery and completions
  logic wqe_valid;
  logic wqe_ready;
  logic [255:0] wqe_data;
  logic wqe_last;
  logic [11:0] wqe_xid;
  logic [6:0] wqe_function;
  logic [2:0] wqe_queue;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic [11:0] cpl_xid;

  // configuration
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // test and BIST
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  // bus model controls
  logic bus_reset;
  logic engine_hold;
  int db_gap;
  int read_latency_min;
  int read_latency_max;
  int ar_stall;
  int ar_stall_max;
  int r_gap;
  int r_interleave;
  int write_latency_min;
  int write_latency_max;
  int aw_stall;
  int aw_stall_max;
  int b_gap;
  int engine_latency_min;
  int engine_latency_max;
  int wqe_stall;
  int wqe_stall_max;
  int cpl_gap;
  int irq_stall;
  int irq_stall_max;

  assign ahb_hready = ahb_hreadyout;

  wqs dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .rm_arvalid(rm_arvalid),
    .rm_arready(rm_arready),
    .rm_araddr(rm_araddr),
    .rm_arid(rm_arid),
    .rm_arlen(rm_arlen),
    .rm_arsize(rm_arsize),
    .rm_arburst(rm_arburst),
    .rm_rvalid(rm_rvalid),
    .rm_rready(rm_rready),
    .rm_rdata(rm_rdata),
    .rm_rid(rm_rid),
    .rm_rresp(rm_rresp),
    .rm_rlast(rm_rlast),
    .wm_awvalid(wm_awvalid),
    .wm_awready(wm_awready),
    .wm_awaddr(wm_awaddr),
    .wm_awid(wm_awid),
    .wm_awlen(wm_awlen),
    .wm_awsize(wm_awsize),
    .wm_awburst(wm_awburst),
    .wm_wvalid(wm_wvalid),
    .wm_wready(wm_wready),
    .wm_wdata(wm_wdata),
    .wm_wstrb(wm_wstrb),
    .wm_wlast(wm_wlast),
    .wm_bvalid(wm_bvalid),
    .wm_bready(wm_bready),
    .wm_bid(wm_bid),
    .wm_bresp(wm_bresp),
    .irq_valid(irq_valid),
    .irq_ready(irq_ready),
    .irq_function(irq_function),
    .irq_vector(irq_vector),
    .wqe_valid(wqe_valid),
    .wqe_ready(wqe_ready),
    .wqe_data(wqe_data),
    .wqe_last(wqe_last),
    .wqe_xid(wqe_xid),
    .wqe_function(wqe_function),
    .wqe_queue(wqe_queue),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_xid(cpl_xid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  doorbell_sender u_doorbell (
    .clk(clk),
    .reset(bus_reset),
    .gap_percent(db_gap),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data)
  );

  axi_read_slave u_read (
    .clk(clk),
    .reset(bus_reset),
    .latency_min(read_latency_min),
    .latency_max(read_latency_max),
    .stall_percent(ar_stall),
    .stall_max(ar_stall_max),
    .gap_percent(r_gap),
    .interleave_percent(r_interleave),
    .rm_arvalid(rm_arvalid),
    .rm_arready(rm_arready),
    .rm_araddr(rm_araddr),
    .rm_arid(rm_arid),
    .rm_rvalid(rm_rvalid),
    .rm_rready(rm_rready),
    .rm_rdata(rm_rdata),
    .rm_rid(rm_rid),
    .rm_rresp(rm_rresp),
    .rm_rlast(rm_rlast)
  );

  axi_write_slave u_write (
    .clk(clk),
    .reset(bus_reset),
    .latency_min(write_latency_min),
    .latency_max(write_latency_max),
    .stall_percent(aw_stall),
    .stall_max(aw_stall_max),
    .gap_percent(b_gap),
    .wm_awvalid(wm_awvalid),
    .wm_awready(wm_awready),
    .wm_awaddr(wm_awaddr),
    .wm_awid(wm_awid),
    .wm_wvalid(wm_wvalid),
    .wm_wready(wm_wready),
    .wm_wlast(wm_wlast),
    .wm_bvalid(wm_bvalid),
    .wm_bready(wm_bready),
    .wm_bid(wm_bid),
    .wm_bresp(wm_bresp)
  );

  fc_engine u_engine (
    .clk(clk),
    .reset(bus_reset),
    .hold(engine_hold),
    .latency_min(engine_latency_min),
    .latency_max(engine_latency_max),
    .stall_percent(wqe_stall),
    .stall_max(wqe_stall_max),
    .gap_percent(cpl_gap),
    .wqe_valid(wqe_valid),
    .wqe_ready(wqe_ready),
    .wqe_data(wqe_data),
    .wqe_last(wqe_last),
    .wqe_xid(wqe_xid),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_xid(cpl_xid)
  );

  irq_sink u_irq (
    .clk(clk),
    .reset(bus_reset),
    .stall_percent(irq_stall),
    .stall_max(irq_stall_max),
    .irq_valid(irq_valid),
    .irq_ready(irq_ready)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // clocks, the core period from the +period_ns plusarg
  initial begin
    string text;
    clk_period_ns = 0.952;
    if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
    clk = 0;
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  initial begin
    hclk = 0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;
  end

  wqs_model model;
  random_source random;
  string test_name;
  int seed;
  longint cycle;
  longint hcycle;
  int failures;
  longint watchdog_cycles;
  bit finished;
  bit trace;

  // reporting
  function automatic void fail(input string port, input string message);
    failures++;
    if (failures <= ERROR_LIMIT) $display("ERROR cycle %0d port %s: %s", cycle, port, message);
  endfunction

  // a rule broken in many cycles counts once, with its first cycle shown
  int rule_breaks[string];

  function automatic void rule(input string port, input string name, input string message);
    if (!rule_breaks.exists(name)) begin
      rule_breaks[name] = 0;
      fail(port, message);
    end
    rule_breaks[name]++;
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  always @(posedge hclk) hcycle <= hcycle + 1;

  // the bus is released at the end of the transfer in progress, so the dump can follow
  task automatic stop_early();
    if (rst_n && hresetn) dump_state();
    finish_run();
  endtask

  initial begin
    watchdog_cycles = 400000;
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail("bench", $sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
        stop_early();
      end
      if (failures > ERROR_LIMIT) stop_early();
    end
  end

  // port monitor

  // doorbell pairing and latency probe
  bit db_second;
  bit [31:0] db_offset;
  int probe_queue;
  longint probe_doorbell_cycle;
  int probe_samples[2];
  int probe_worst[2];
  longint last_ar_cycle[FUNCTIONS];
  int ar_spacing_min[FUNCTIONS];
  longint ar_last_use[256];
  longint first_ready_at[4];
  longint doorbell_handshakes;
  longint doorbell_first_cycle;
  longint completion_first_cycle;
  longint stale_first_cycle;

  // delivery and posting
  bit wqe_second;
  bit [255:0] wqe_first;
  bit [11:0] wqe_first_xid;
  bit [6:0] wqe_first_function;
  bit [2:0] wqe_first_queue;
  bit [63:0] aw_addresses[$];
  bit [2:0] aw_ids[$];
  bit [255:0] w_data[$];
  bit [31:0] w_strobes[$];
  post_record b_pending[8][$];
  longint deliveries_by_queue[QUEUE_PAIRS];
  longint fetches_by_queue[QUEUE_PAIRS];

  // reset rules
  int reset_low;
  int bist_high;
  bit quiesced;
  int since_release;
  bit [3:0] ready_seen;
  bit window_open;
  longint release_cycle;

  // stability of outputs held without ready, one entry for each of AR, AW, W, wqe and irq
  bit [288:0] held_payload[5];
  bit held_waiting[5];

  function automatic bit [84:0] ar_bundle();
    return {rm_araddr, rm_arid, rm_arlen, rm_arsize, rm_arburst};
  endfunction

  function automatic bit [79:0] aw_bundle();
    return {wm_awaddr, wm_awid, wm_awlen, wm_awsize, wm_awburst};
  endfunction

  function automatic bit [288:0] w_bundle();
    return {wm_wdata, wm_wstrb, wm_wlast};
  endfunction

  function automatic bit [278:0] wqe_bundle();
    return {wqe_data, wqe_last, wqe_xid, wqe_function, wqe_queue};
  endfunction

  function automatic bit [17:0] irq_bundle();
    return {irq_function, irq_vector};
  endfunction

  function automatic bit blocking_window();
    return bist_high >= 5 || (window_open && since_release < SWEEP_CYCLES);
  endfunction

  function automatic void clear_link_state();
    db_second = 0;
    wqe_second = 0;
    aw_addresses.delete();
    aw_ids.delete();
    w_data.delete();
    w_strobes.delete();
    for (int id = 0; id < 8; id++) b_pending[id].delete();
    foreach (held_waiting[channel]) held_waiting[channel] = 0;
  endfunction

  // control outputs must be known in every cycle once the core is out of reset
  function automatic void monitor_unknown();
    logic [14:0] outputs;
    outputs = {db_ready, rm_arvalid, rm_rready, wm_awvalid, wm_wvalid, wm_wlast, wm_bready, irq_valid, wqe_valid,
               wqe_last, cpl_ready, bist_done, bist_fail, ahb_hreadyout, ahb_hresp};
    if ($isunknown(outputs))
      rule("x", "unknown", $sformatf("unknown control output (db_ready, rm_arvalid, rm_rready, wm_awvalid, wm_wvalid, wm_wlast, wm_bready, irq_valid, wqe_valid, wqe_last, cpl_ready, bist_done, bist_fail, ahb_hreadyout, ahb_hresp) = %b",
                                     {db_ready, rm_arvalid, rm_rready, wm_awvalid, wm_wvalid, wm_wlast, wm_bready,
                                      irq_valid, wqe_valid, wqe_last, cpl_ready, bist_done, bist_fail, ahb_hreadyout,
                                      ahb_hresp}));
  endfunction

  function automatic void monitor_reset_rules();
    bit [3:0] ready_now;
    ready_now = {cpl_ready, wm_bready, rm_rready, db_ready};
    if (!rst_n) begin
      if (reset_low == 0) begin
        model.core_reset();
        clear_link_state();
        quiesced = 0;
      end
      reset_low++;
      window_open = 0;
    end else if (reset_low > 0) begin
      reset_low = 0;
      window_open = 1;
      since_release = 0;
      ready_seen = '0;
      release_cycle = cycle;
    end else if (window_open) begin
      since_release++;
    end

    if (bist_en) begin
      if (bist_high == 0) clear_link_state();
      bist_high++;
    end else if (bist_high > 0) begin
      bist_high = 0;
      window_open = 1;
      since_release = 0;
      ready_seen = '0;
      release_cycle = cycle;
    end

    // handshake outputs in core reset
    // compared four-state from the first cycle on, so a flop still at its power-up value fails
    if (!rst_n) begin
      if (cpl_ready !== 1'b0 || wm_bready !== 1'b0 || rm_rready !== 1'b0 || db_ready !== 1'b0)
        rule("ready", "reset ready", $sformatf("ready not low in core reset (cpl %0d b %0d r %0d db %0d), cycle %0d of the reset",
                                cpl_ready, wm_bready, rm_rready, db_ready, reset_low));
      if (rm_arvalid !== 1'b0 || wm_awvalid !== 1'b0 || wm_wvalid !== 1'b0 || wqe_valid !== 1'b0 ||
          irq_valid !== 1'b0)
        rule("valid", "reset valid", $sformatf("valid not low in core reset (ar %0d aw %0d w %0d wqe %0d irq %0d), cycle %0d of the reset",
                                rm_arvalid, wm_awvalid, wm_wvalid, wqe_valid, irq_valid, reset_low));
    end

    if (blocking_window()) begin
      if (ready_now != 0)
        rule("ready", "blocked ready", $sformatf("ready asserted in the sweep window or BIST (cpl %0d b %0d r %0d db %0d), %0d cycles after release",
                                cpl_ready, wm_bready, rm_rready, db_ready, since_release));
      if (rm_arvalid || wm_awvalid || wm_wvalid || wqe_valid || irq_valid)
        rule("valid", "blocked valid", $sformatf("valid asserted in the sweep window or BIST (ar %0d aw %0d w %0d wqe %0d irq %0d)",
                                rm_arvalid, wm_awvalid, wm_wvalid, wqe_valid, irq_valid));
    end else if (!window_open && reset_low == 0 && bist_high == 0 && rst_n && !bist_en) begin
      if (!rm_rready) rule("rm_r", "rready", "rm_rready low outside reset, sweep and BIST");
      if (!wm_bready) rule("wm_b", "bready", "wm_bready low outside reset, sweep and BIST");
    end else if (window_open && !bist_en && rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (ready_now[port] && !ready_seen[port]) begin
          ready_seen[port] = 1;
          first_ready_at[port] = cycle;
          if (since_release > SWEEP_CYCLES + SWEEP_SLACK)
            fail("ready", $sformatf("port %0d first ready %0d cycles after release, beyond the window", port,
                                    since_release));
        end
      end
      if (since_release >= SWEEP_CYCLES + SWEEP_SLACK) begin
        if (quiesced) ready_seen[0] = 1;
        if (ready_seen != 4'b1111)
          fail("ready", $sformatf("ready outputs %b (cpl b r db) still low %0d cycles after release",
                                  ready_seen, since_release));
        window_open = 0;
      end
    end
  endfunction

  function automatic void check_held(input int channel, input string port, input bit valid, input bit ready,
                                     input bit [288:0] now);
    if (held_waiting[channel]) begin
      if (!valid) rule(port, {port, " drop"}, "valid dropped before its handshake");
      else if (now != held_payload[channel])
        rule(port, {port, " change"}, $sformatf("payload changed while valid waited for ready (changed bits %h)",
                                                now ^ held_payload[channel]));
    end
    held_waiting[channel] = valid && !ready;
    held_payload[channel] = now;
  endfunction

  function automatic void monitor_stability();
    if (reset_low > 0 || bist_en) begin
      foreach (held_waiting[channel]) held_waiting[channel] = 0;
      return;
    end
    check_held(0, "rm_ar", rm_arvalid, rm_arready, 289'(ar_bundle()));
    check_held(1, "wm_aw", wm_awvalid, wm_awready, 289'(aw_bundle()));
    check_held(2, "wm_w", wm_wvalid, wm_wready, w_bundle());
    check_held(3, "wqe", wqe_valid, wqe_ready, 289'(wqe_bundle()));
    check_held(4, "irq", irq_valid, irq_ready, 289'(irq_bundle()));
  endfunction

  function automatic void monitor_doorbell();
    string message;
    int q;
    if (!(db_valid === 1'b1 && db_ready === 1'b1)) return;
    if (trace) note($sformatf("db beat %h", db_data));
    doorbell_handshakes++;
    if (doorbell_first_cycle < 0) doorbell_first_cycle = cycle;
    if (!db_second) begin
      db_offset = db_data;
      db_second = 1;
      return;
    end
    db_second = 0;
    message = model.doorbell(db_offset, db_data);
    if (message != "") fail("db", message);
    q = int'(db_offset[12:3]);
    if (db_offset[13] == 0 && db_offset[31:14] == 0 && db_offset[2:0] == 0 && q == probe_queue)
      probe_doorbell_cycle = cycle;
  endfunction

  function automatic void monitor_read_address();
    string message;
    int q;
    int f;
    if (!(rm_arvalid === 1'b1 && rm_arready === 1'b1)) return;
    if (trace) note($sformatf("AR %h id %h", rm_araddr, rm_arid));
    if (rm_arlen != 8'd1 || rm_arsize != 3'd5 || rm_arburst != 2'd1)
      fail("rm_ar", $sformatf("ARLEN %0d ARSIZE %0d ARBURST %0d, expected 1, 5 and INCR", rm_arlen, rm_arsize,
                              rm_arburst));
    if (rm_arid[1:0] == 2'b11) fail("rm_ar", $sformatf("ARID %h names no tracker record", rm_arid));
    message = model.read_address(rm_araddr, int'(rm_arid));
    if (message != "") begin
      fail("rm_ar", message);
      return;
    end
    ar_last_use[rm_arid] = cycle;
    q = model.decode_sq(rm_araddr);
    f = q / 8;
    fetches_by_queue[q]++;
    if (last_ar_cycle[f] >= 0 && int'(cycle - last_ar_cycle[f]) < ar_spacing_min[f])
      ar_spacing_min[f] = int'(cycle - last_ar_cycle[f]);
    last_ar_cycle[f] = cycle;
    if (q == probe_queue && probe_doorbell_cycle >= 0) begin
      int latency;
      int phase;
      latency = int'(cycle - probe_doorbell_cycle);
      phase = int'(probe_doorbell_cycle % 2);
      probe_samples[phase]++;
      if (latency > probe_worst[phase]) probe_worst[phase] = latency;
      probe_doorbell_cycle = -1;
    end
  endfunction

  function automatic void monitor_read_data();
    string message;
    bit stale;
    if (!(rm_rvalid === 1'b1 && rm_rready === 1'b1)) return;
    if (trace) note($sformatf("R id %h resp %0d last %0d", rm_rid, rm_rresp, rm_rlast));
    message = model.read_beat(int'(rm_rid), rm_rresp, rm_rlast, stale);
    if (message != "") fail("rm_r", message);
    if (stale && stale_first_cycle < 0) stale_first_cycle = cycle;
  endfunction

  function automatic void monitor_delivery();
    string message;
    if (!(wqe_valid === 1'b1 && wqe_ready === 1'b1)) return;
    if (trace) note($sformatf("wqe function %0d queue %0d xid %0d last %0d", wqe_function, wqe_queue, wqe_xid, wqe_last));
    if (!wqe_second) begin
      if (wqe_last) fail("wqe", "wqe_last on the first beat of an entry");
      wqe_first = wqe_data;
      wqe_first_xid = wqe_xid;
      wqe_first_function = wqe_function;
      wqe_first_queue = wqe_queue;
      wqe_second = 1;
      return;
    end
    wqe_second = 0;
    if (!wqe_last) fail("wqe", "second beat of an entry without wqe_last");
    if (wqe_xid != wqe_first_xid || wqe_function != wqe_first_function || wqe_queue != wqe_first_queue)
      fail("wqe", $sformatf("sideband changed between beats (xid %0d/%0d function %0d/%0d queue %0d/%0d)",
                            wqe_first_xid, wqe_xid, wqe_first_function, wqe_function, wqe_first_queue,
                            wqe_queue));
    message = model.deliver(int'(wqe_xid), int'(wqe_function), int'(wqe_queue), {wqe_data, wqe_first});
    if (message != "") fail("wqe", message);
    deliveries_by_queue[int'(wqe_function) * 8 + int'(wqe_queue)]++;
  endfunction

  function automatic void monitor_completion();
    string message;
    if (!(cpl_valid === 1'b1 && cpl_ready === 1'b1)) return;
    if (trace) note($sformatf("cpl xid %0d", cpl_xid));
    if (completion_first_cycle < 0) completion_first_cycle = cycle;
    message = model.completion(int'(cpl_xid), cpl_data);
    if (message != "") fail("cpl", message);
  endfunction

  function automatic void monitor_writes();
    string message;
    if (trace && wm_awvalid === 1'b1 && wm_awready === 1'b1) note($sformatf("AW %h id %0d", wm_awaddr, wm_awid));
    if (trace && wm_bvalid === 1'b1 && wm_bready === 1'b1) note($sformatf("B id %0d resp %0d", wm_bid, wm_bresp));
    if (wm_awvalid === 1'b1 && wm_awready === 1'b1) begin
      if (wm_awlen != 0 || wm_awsize != 3'd4 || wm_awburst != 2'd1)
        fail("wm_aw", $sformatf("AWLEN %0d AWSIZE %0d AWBURST %0d, expected 0, 4 and INCR", wm_awlen, wm_awsize,
                                wm_awburst));
      if (int'(wm_awid) >= LANES) fail("wm_aw", $sformatf("AWID %0d is no lane", wm_awid));
      aw_addresses.push_back(wm_awaddr);
      aw_ids.push_back(wm_awid);
    end
    if (wm_wvalid === 1'b1 && wm_wready === 1'b1) begin
      if (!wm_wlast) fail("wm_w", "WLAST low on a single-beat burst");
      w_data.push_back(wm_wdata);
      w_strobes.push_back(wm_wstrb);
    end
    while (aw_addresses.size() != 0 && w_data.size() != 0) begin
      bit [63:0] address;
      bit [2:0] id;
      bit [255:0] data;
      bit [31:0] strobe;
      bit [31:0] expected_strobe;
      post_record record;
      address = aw_addresses.pop_front();
      id = aw_ids.pop_front();
      data = w_data.pop_front();
      strobe = w_strobes.pop_front();
      expected_strobe = address[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      if (strobe != expected_strobe)
        fail("wm_w", $sformatf("WSTRB %h for address %h, expected %h", strobe, address, expected_strobe));
      message = model.post(address, address[4] ? data[255:128] : data[127:0], record);
      if (message != "") fail("wm_w", message);
      b_pending[id].push_back(record);
    end
    if (wm_bvalid === 1'b1 && wm_bready === 1'b1) begin
      post_record record;
      if (b_pending[wm_bid].size() == 0) begin
        fail("wm_b", $sformatf("write response on ID %0d with no write open", wm_bid));
      end else begin
        record = b_pending[wm_bid].pop_front();
        if (record != null) begin
          message = model.write_response(record, wm_bresp);
          if (message != "") fail("wm_b", message);
        end
      end
    end
  endfunction

  function automatic void monitor_interrupt();
    string message;
    if (!(irq_valid === 1'b1 && irq_ready === 1'b1)) return;
    if (trace) note($sformatf("irq function %0d vector %0d", irq_function, irq_vector));
    message = model.interrupt(int'(irq_function), int'(irq_vector));
    if (message != "") fail("irq", message);
  endfunction

  longint reads_in_flight_sum;
  longint doorbell_beats;

  always @(posedge clk) begin
    model.cycle = cycle;
    reads_in_flight_sum += model.reads.num();
    if (db_valid === 1'b1 && db_ready === 1'b1) doorbell_beats++;
    monitor_reset_rules();
    if (rst_n && reset_low == 0 && cycle > 8) monitor_unknown();
    if (rst_n && reset_low == 0) begin
      monitor_stability();
      monitor_doorbell();
      monitor_read_address();
      monitor_read_data();
      monitor_delivery();
      monitor_completion();
      monitor_writes();
      monitor_interrupt();
    end
    host_step();
    cycle++;
  end

  // configuration over AHB-Lite

  bit ahb_busy;
  bit [31:0] ctx_data_cache[4];
  bit ctx_data_known;

  task automatic ahb_claim();
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
  endtask

  // A plain task body is copied by Verilator into every caller, but a fork branch becomes a function of its own.
  // The bus helpers and setup_queue therefore keep their bodies in a fork with one branch, and each run is
  // called in one, which keeps the C++ of the main process small enough to compile in minutes. The branch
  // starts at once and join resumes the caller in the same time step, so the timing is unchanged.
  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output int response);
    logic [31:0] data;
    fork
      begin
        u_ahb.transfer(write, address, write_data, 3'd2, data, response);
        if (response == u_ahb.BROKEN) fail("ahb", u_ahb.problem);
        if (!write && response == u_ahb.OKAY && $isunknown(data))
          fail("ahb", $sformatf("read of %h returned unknown data %h", address, data));
        read_data = data;
        if (trace) note($sformatf("AHB %s %h data %h response %0d", write ? "write" : "read", address,
                                  write ? write_data : read_data, response));
      end
    join
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    int response;
    fork
      begin
        ahb_claim();
        ahb_access(0, address, '0, data, response);
        ahb_busy = 0;
        if (response != u_ahb.OKAY)
          fail("ahb", $sformatf("read of %h ended with response %0d", address, response));
      end
    join
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    int response;
    bit [31:0] unused;
    fork
      begin
        ahb_claim();
        ahb_access(1, address, data, unused, response);
        ahb_busy = 0;
        if (response != u_ahb.OKAY)
          fail("ahb", $sformatf("write of %h to %h ended with response %0d", data, address, response));
      end
    join
  endtask

  task automatic ctx_write(input int target, input int index, input bit [127:0] word);
    bit [31:0] unused;
    int response;
    fork
      begin
        ahb_claim();
        ahb_access(1, REG_CTX_SELECT, {13'd0, 3'(target), 6'd0, 10'(index)}, unused, response);
        if (response != u_ahb.OKAY) fail("ahb", "CTX_SELECT write not accepted");
        for (int part = 0; part < 4; part++) begin
          if (!ctx_data_known || ctx_data_cache[part] != word[part*32 +: 32]) begin
            ahb_access(1, REG_CTX_DATA + 16'(part * 4), word[part*32 +: 32], unused, response);
            if (response != u_ahb.OKAY) fail("ahb", "CTX_DATA write not accepted");
            ctx_data_cache[part] = word[part*32 +: 32];
          end
        end
        ctx_data_known = 1;
        ahb_access(1, REG_CTX_COMMAND, 32'd2, unused, response);
        if (response != u_ahb.OKAY)
          fail("ahb", $sformatf("context write of target %0d index %0d ended with response %0d", target, index,
                                response));
        ahb_busy = 0;
      end
    join
  endtask

  task automatic ctx_read(input int target, input int index, output bit [127:0] word);
    bit [31:0] data;
    int response;
    fork
      begin
        ahb_claim();
        ahb_access(1, REG_CTX_SELECT, {13'd0, 3'(target), 6'd0, 10'(index)}, data, response);
        ahb_access(1, REG_CTX_COMMAND, 32'd1, data, response);
        if (response != u_ahb.OKAY)
          fail("ahb", $sformatf("context read of target %0d index %0d ended with response %0d", target, index,
                                response));
        for (int part = 0; part < 4; part++) begin
          ahb_access(0, REG_CTX_DATA + 16'(part * 4), '0, data, response);
          word[part*32 +: 32] = data;
          ctx_data_cache[part] = data;
        end
        ctx_data_known = 1;
        ahb_busy = 0;
      end
    join
  endtask

  // a row that software never wrote reads back arbitrary, and unknown in four-state simulation, so nothing
  // is checked and the data-register cache is dropped
  task automatic ctx_read_unwritten(input int target, input int index);
    logic [31:0] data;
    int response;
    ahb_claim();
    u_ahb.transfer(1, REG_CTX_SELECT, {13'd0, 3'(target), 6'd0, 10'(index)}, 3'd2, data, response);
    u_ahb.transfer(1, REG_CTX_COMMAND, 32'd1, 3'd2, data, response);
    if (response != u_ahb.OKAY)
      fail("ahb", $sformatf("context read of target %0d index %0d ended with response %0d", target, index,
                            response));
    for (int part = 0; part < 4; part++) u_ahb.transfer(0, REG_CTX_DATA + 16'(part * 4), '0, 3'd2, data, response);
    ctx_data_known = 0;
    ahb_busy = 0;
  endtask

  // a grant decided before a write lands can still reach the AR port
  localparam int SETTLE_CYCLES = 32;

  task automatic set_control(input bit run, input bit quiesce);
    if (run && !quiesce) model.grants_allowed = 1;
    if (quiesce) quiesced = 1;
    reg_write(REG_CONTROL, {30'd0, quiesce, run});
    if (!quiesce) quiesced = 0;
    if (!run || quiesce)
      fork
        begin
          repeat (SETTLE_CYCLES) @(negedge clk);
          model.grants_allowed = 0;
        end
      join_none
  endtask

  task automatic setup_function(input int f, input int quota, input int weight_log2);
    ctx_write(TARGET_FUNCTION_A, f, 128'(quota));
    ctx_write(TARGET_FUNCTION_B, f, 128'(weight_log2));
    model.configure_function(f, quota, weight_log2);
  endtask

  task automatic set_quota(input int f, input int quota);
    int previous;
    previous = model.fs[f].quota;
    if (quota > previous) model.fs[f].quota_limit = quota;
    ctx_write(TARGET_FUNCTION_A, f, 128'(quota));
    model.fs[f].quota = quota;
    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk);
        if (model.fs[f].quota == quota) model.fs[f].quota_limit = quota;
      end
    join_none
  endtask

  function automatic bit [127:0] sq_word(input int q, input int size_log2, input int credit, input bit enable);
    bit [127:0] word;
    word = '0;
    word[63:0] = model.sq[q].base;
    word[100:96] = 5'(size_log2);
    word[101] = enable;
    word[119:103] = 17'(credit);
    return word;
  endfunction

  task automatic setup_queue(input int q, input int sq_log2, input int cq_log2, input int credit,
                             input bit irq_enable, input int count_threshold, input int timer_threshold);
    bit [127:0] word;
    fork
      begin
        model.configure_cq(q, cq_log2, irq_enable, count_threshold, timer_threshold);
        model.configure_moderation(q, count_threshold, timer_threshold);
        ctx_write(TARGET_CQ, q, model.cq[q].context_word());
        ctx_write(TARGET_MODERATION, q, 128'(model.cq[q].moderation_word()));
        model.configure_sq(q, sq_log2, credit, 0);
        model.sq[q].enable = 1;
        word = sq_word(q, sq_log2, credit, 1);
        ctx_write(TARGET_SQ, q, word);
      end
    join
  endtask

  // read-modify-write of one bit, while the caller keeps the row's hardware fields still
  task automatic set_context_bit(input int target, input int q, input int position, input bit value);
    bit [127:0] word;
    ctx_read(target, q, word);
    word[position] = value;
    ctx_write(target, q, word);
  endtask

  task automatic check_identity();
    bit [31:0] data;
    reg_read(REG_ID, data);
    if (data != ID_VALUE) fail("ahb", $sformatf("ID reads %h, expected %h", data, ID_VALUE));
    reg_read(REG_CONFIG, data);
    if (data[3:0] != 4'(LANES) || data[15:8] != 8'(MACROS))
      fail("ahb", $sformatf("CONFIG reads %h, expected %0d lanes and %0d macros", data, LANES, MACROS));
  endtask

  task automatic check_error_registers();
    bit [31:0] data;
    reg_read(REG_ERROR, data);
    if (data[4:0] != model.error_bits)
      fail("ahb", $sformatf("ERROR reads %b, the model expects %b", data[4:0], model.error_bits));
    reg_read(REG_STALE_COUNT, data);
    if (data[15:0] != 16'(model.stale_count))
      fail("ahb", $sformatf("STALE_COUNT reads %0d, the model expects %0d", data[15:0], model.stale_count));
    reg_read(REG_BAD_XID_COUNT, data);
    if (data[15:0] != 16'(model.bad_xid_count))
      fail("ahb", $sformatf("BADXID_COUNT reads %0d, the model expects %0d", data[15:0], model.bad_xid_count));
    reg_read(REG_CQ_DROP_COUNT, data);
    if (data[15:0] != 16'(model.cq_drop_count))
      fail("ahb", $sformatf("CQDROP_COUNT reads %0d, the model expects %0d", data[15:0], model.cq_drop_count));
  endtask

  task automatic clear_errors();
    bit [31:0] data;
    reg_write(REG_ERROR, 32'h1F);
    model.error_bits = '0;
    reg_read(REG_ERROR, data);
    if (data[4:0] != 0) fail("ahb", $sformatf("ERROR reads %b after writing ones to clear it", data[4:0]));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit_cycles, input string what);
    bit [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value) return;
      if (cycle - start > limit_cycles) begin
        fail("ahb", $sformatf("STATUS bit %0d (%s) not %0d after %0d cycles: STATUS %h, %s", bit_index, what, value,
                              limit_cycles, data, unsettled()));
        return;
      end
      repeat (16) @(negedge clk);
    end
  endtask

  // host software: producers of entries, consumers of completions

  int active[$];
  bit is_active[QUEUE_PAIRS];
  int to_produce[QUEUE_PAIRS];
  int batch_size[QUEUE_PAIRS];
  int backlog_target[QUEUE_PAIRS];
  int length_min[QUEUE_PAIRS];
  int length_max[QUEUE_PAIRS];
  int consume_batch[QUEUE_PAIRS];
  int consume_idle[QUEUE_PAIRS];
  bit consume_paused[QUEUE_PAIRS];
  bit produce_paused[QUEUE_PAIRS];
  longint entry_serial;
  int producer_next;
  int consumer_next;
  bit host_enabled;
  int doorbell_backlog_limit;

  // beats pushed and not yet taken, from counts that change only at known points
  function automatic longint doorbell_backlog();
    return u_doorbell.pushed_total - u_doorbell.dropped_total - doorbell_handshakes;
  endfunction

  function automatic bit [31:0] offset_of(input int q, input bit completion_head);
    return {18'd0, completion_head, 7'(q / 8), 3'(q % 8), 3'd0};
  endfunction

  function automatic bit [511:0] make_entry(input int q);
    bit [511:0] data;
    for (int word = 0; word < 16; word++) data[word*32 +: 32] = random.next32();
    data[63:0] = {16'(q), 32'(entry_serial), 16'hC0DE};
    data[95:64] = 32'(random.range(length_min[q], length_max[q]));
    entry_serial++;
    return data;
  endfunction

  function automatic void activate(input int q, input int total, input int batch, input int backlog,
                                   input int lmin, input int lmax);
    if (!is_active[q]) active.push_back(q);
    is_active[q] = 1;
    to_produce[q] = total;
    batch_size[q] = batch;
    backlog_target[q] = backlog;
    length_min[q] = lmin;
    length_max[q] = lmax;
    consume_batch[q] = 4;
    consume_idle[q] = 200;
    consume_paused[q] = 0;
    produce_paused[q] = 0;
  endfunction

  function automatic void deactivate_all();
    foreach (active[i]) is_active[active[i]] = 0;
    active.delete();
  endfunction

  // writes entries into the ring and rings the tail doorbell once
  function automatic void produce(input int q, input int count);
    int tail;
    for (int n = 0; n < count; n++) begin
      bit [511:0] data;
      int slot;
      data = make_entry(q);
      slot = int'(model.sq[q].host_produced % model.sq[q].size());
      tail = model.host_write_entry(q, data);
      u_read.write_entry(model.sq[q].base + 64'(slot) * 64, data);
    end
    u_doorbell.push(offset_of(q, 0), 32'(tail));
  endfunction

  function automatic void ring_completion_head(input int q);
    u_doorbell.push(offset_of(q, 1), 32'(model.cq[q].host_head));
    model.cq[q].host_consumed_unrung = 0;
    model.cq[q].host_last_ring = cycle;
  endfunction

  function automatic void producer_step();
    int q;
    int room;
    int count;
    if (active.size() == 0) return;
    for (int k = 0; k < 4; k++) begin
      if (doorbell_backlog() > doorbell_backlog_limit) return;
      producer_next = (producer_next + 1) % active.size();
      q = active[producer_next];
      if (to_produce[q] <= 0 || produce_paused[q]) continue;
      room = backlog_target[q] - int'(model.sq[q].host_produced - model.sq[q].retired);
      if (room > model.host_free_slots(q)) room = model.host_free_slots(q);
      count = room < to_produce[q] ? room : to_produce[q];
      if (count > batch_size[q]) count = batch_size[q];
      if (count <= 0 || (count < batch_size[q] && count < to_produce[q])) continue;
      produce(q, count);
      to_produce[q] -= count;
    end
  endfunction

  function automatic void consumer_step();
    int q;
    completion_queue queue;
    if (active.size() == 0) return;
    for (int k = 0; k < 4; k++) begin
      consumer_next = (consumer_next + 1) % active.size();
      q = active[consumer_next];
      if (consume_paused[q]) continue;
      queue = model.cq[q];
      void'(model.host_consume(q));
      if (queue.host_consumed_unrung == 0) continue;
      if (queue.host_consumed_unrung >= consume_batch[q] || cycle - queue.host_last_ring >= consume_idle[q])
        ring_completion_head(q);
    end
  endfunction

  int deadline_next;

  // the host acts after the monitor in the same process, so both simulators order them alike
  function automatic void host_step();
    if (host_enabled && rst_n && !bus_reset) begin
      producer_step();
      consumer_step();
    end
    if (active.size() != 0 && rst_n) begin
      string message;
      deadline_next = (deadline_next + 1) % active.size();
      message = model.timer_deadline(active[deadline_next]);
      if (message != "") fail("irq", message);
    end
  endfunction

  function automatic bit queue_settled(input int q);
    submission_queue sq;
    sq = model.sq[q];
    if (to_produce[q] > 0 && !produce_paused[q]) return 0;
    if (sq.host_produced != sq.retired) begin
      if (sq.undelivered() != 0) return 0;
      if (sq.enable && !sq.error && sq.credit > 0 && model.fs[q / 8].quota > model.fs[q / 8].outstanding &&
          model.grants_allowed)
        return 0;
    end
    if (!consume_paused[q] && (model.cq[q].visible.num() != 0 || model.cq[q].host_consumed_unrung != 0)) return 0;
    return 1;
  endfunction

  function automatic bit traffic_settled();
    if (doorbell_backlog() != 0 || u_engine.queued() != 0 || u_write.in_flight() != 0 ||
        u_read.in_flight() != 0)
      return 0;
    if (!model.quiet()) return 0;
    foreach (active[i])
      if (!queue_settled(active[i])) return 0;
    return 1;
  endfunction

  function automatic string unsettled();
    string text;
    text = $sformatf("%s, doorbell backlog %0d, engine %0d, writes %0d, reads at the slave %0d", model.summary(),
                     doorbell_backlog(), u_engine.queued(), u_write.in_flight(), u_read.in_flight());
    foreach (active[i])
      if (!model.pair_quiet(active[i]) || model.cq[active[i]].visible.num() != 0)
        text = {text, $sformatf("; pair %0d: %0d fetched, %0d claimed, %0d writes open, %0d interrupts due, %0d posted and unread",
                                active[i], model.sq[active[i]].undelivered(), model.cq[active[i]].claimed.num(),
                                model.cq[active[i]].writes_open, model.cq[active[i]].irq_expected,
                                model.cq[active[i]].visible.num())};
    foreach (active[i])
      if (!queue_settled(active[i]))
        text = {text, $sformatf("; queue %0d produced %0d retired %0d head %0d tail %0d credit %0d enable %0d",
                                active[i], model.sq[active[i]].host_produced, model.sq[active[i]].retired,
                                model.sq[active[i]].fetch_head, model.sq[active[i]].tail,
                                model.sq[active[i]].credit, model.sq[active[i]].enable)};
    return text;
  endfunction

  // every grant, void or not, has come back once traffic has settled
  task automatic check_outstanding(input string phase);
    bit checked[FUNCTIONS];
    foreach (active[i]) begin
      int f;
      bit [127:0] word;
      f = active[i] / 8;
      if (checked[f]) continue;
      checked[f] = 1;
      ctx_read(TARGET_FUNCTION_A, f, word);
      if (word[25:13] != 13'(model.fs[f].outstanding))
        fail("ahb", $sformatf("%s: function %0d outstanding reads %0d after the drain, the model expects %0d", phase,
                              f, word[25:13], model.fs[f].outstanding));
    end
  endtask

  // waits until everything produced has been delivered, completed, posted and consumed
  task automatic drain(input int limit_cycles, input string phase);
    longint start;
    string lines[$];
    int timer_wait;
    start = cycle;
    while (!traffic_settled()) begin
      repeat (8) @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail("bench", $sformatf("%s: traffic not drained after %0d cycles: %s", phase, limit_cycles, unsettled()));
        break;
      end
    end
    timer_wait = 64;
    foreach (active[i])
      if (model.cq[active[i]].timed() && model.cq[active[i]].oldest_unreported >= 0 &&
          timer_latest(model.cq[active[i]].timer_threshold) + model.timer_slack + 8 > timer_wait)
        timer_wait = int'(timer_latest(model.cq[active[i]].timer_threshold)) + model.timer_slack + 8;
    repeat (timer_wait) @(negedge clk);
    foreach (active[i]) begin
      string message;
      message = model.timer_deadline(active[i]);
      if (message != "") fail("irq", $sformatf("%s: %s", phase, message));
    end
    model.leftovers(lines);
    foreach (lines[i]) fail("end", $sformatf("%s: %s", phase, lines[i]));
    check_outstanding(phase);
  endtask

  task automatic wait_until_delivered(input int q, input longint count, input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (deliveries_by_queue[q] < count) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail("wqe", $sformatf("%s: queue %0d delivered %0d of %0d entries after %0d cycles", what, q,
                              deliveries_by_queue[q], count, limit_cycles));
        return;
      end
    end
  endtask

  // resets

  task automatic quiet_inputs();
    bus_reset = 1;
    engine_hold = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    bist_en = 0;
    bist_start = 0;
  endtask

  task automatic default_knobs();
    db_gap = 0;
    read_latency_min = 20;
    read_latency_max = 60;
    ar_stall = 0;
    ar_stall_max = 1;
    r_gap = 0;
    r_interleave = 0;
    write_latency_min = 4;
    write_latency_max = 20;
    aw_stall = 0;
    aw_stall_max = 1;
    b_gap = 0;
    engine_latency_min = 8;
    engine_latency_max = 60;
    wqe_stall = 0;
    wqe_stall_max = 1;
    cpl_gap = 0;
    irq_stall = 0;
    irq_stall_max = 1;
    doorbell_backlog_limit = 16;
  endtask

  // both resets from power-on, then the sweep
  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    quiet_inputs();
    repeat (RESET_CYCLES + 4) @(negedge clk);
    fork
      begin
        repeat (HRESET_CYCLES) @(negedge hclk);
        hresetn = 1;
      end
      begin
        @(negedge clk);
        rst_n = 1;
      end
    join
    bus_reset = 0;
    wait_sweep();
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while (window_open || reset_low > 0 || bist_high > 0) @(negedge clk);
    wait_status(1, 1, 400, "init done");
  endtask

  // pins driven from tasks change at falling edges, so each rising edge sees them settled
  task automatic core_reset_pulse(input int length, input bit with_neighbours);
    @(negedge clk);
    rst_n = 0;
    if (with_neighbours) bus_reset = 1;
    repeat (length) @(negedge clk);
    rst_n = 1;
    if (with_neighbours) bus_reset = 0;
  endtask

  task automatic fabric_reset_pulse(input int length);
    @(negedge hclk);
    hresetn = 0;
    ctx_data_known = 0;
    repeat (length) @(negedge hclk);
    hresetn = 1;
  endtask

  // host state after a reset that took the neighbours along
  task automatic forget_host();
    foreach (active[i]) begin
      model.forget_queue(active[i]);
      to_produce[active[i]] = 0;
    end
  endtask

  // run helpers

  bit background_reads;

  task automatic start_traffic();
    set_control(1, 0);
    host_enabled = 1;
  endtask

  task automatic stop_producing();
    foreach (active[i]) to_produce[active[i]] = 0;
  endtask

  task automatic settle(input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (!traffic_settled()) begin
      repeat (8) @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail("bench", $sformatf("%s: traffic not settled after %0d cycles: %s", what, limit_cycles, unsettled()));
        return;
      end
    end
  endtask

  function automatic int queue_of(input int f, input int k);
    return f * 8 + (f + k * 3) % 8;
  endfunction

  task automatic traffic_set(input int first_function, input int functions, input int queues, input int sq_log2,
                             input int cq_log2, input int quota, input int total, input int lmin, input int lmax);
    for (int f = first_function; f < first_function + functions; f++) begin
      setup_function(f, quota, 7 + f % 4);
      for (int k = 0; k < queues; k++) begin
        int q;
        q = queue_of(f, k);
        setup_queue(q, sq_log2, cq_log2, (1 << cq_log2) - 1, q % 7 != 0, 1 + q % 4, q % 3 == 0 ? 1 : 0);
        activate(q, total, 4, 8, lmin, lmax);
      end
    end
  endtask

  task automatic ahb_background();
    fork
      begin
        while (background_reads) begin
          bit [31:0] data;
          reg_read(REG_ROUND, data);
          repeat (random.range(4, 40)) @(negedge hclk);
        end
      end
    join_none
  endtask

  function automatic int unused_arid();
    return 255 - 4 * random.below(64);
  endfunction

  // sustained workload over every function at 500 cycles of read latency
  task automatic run_workload();
    longint start_count;
    longint window_start;
    real window_start_ns;
    longint counted;
    int window_cycles;
    watchdog_cycles = 200000;
    read_latency_min = 500;
    read_latency_max = 500;
    r_interleave = 20;
    engine_latency_min = 20;
    engine_latency_max = 160;
    write_latency_min = 10;
    write_latency_max = 40;
    power_on();
    check_identity();
    start_traffic();
    for (int f = 0; f < FUNCTIONS; f++) begin
      int queues;
      setup_function(f, 48, 7 + f % 4);
      queues = f % 4 == 0 ? 2 : 1;
      for (int k = 0; k < queues; k++) begin
        int q;
        q = queue_of(f, k);
        setup_queue(q, 5, 5, 31, q % 9 != 0, q % 5 == 4 ? 8 : q % 5, q % 6 == 0 ? 2 : 0);
        activate(q, 1 << 30, 4, 8, 64, 8192);
        consume_batch[q] = 4;
        consume_idle[q] = 1000;
      end
    end
    note($sformatf("%0d queues of %0d functions configured", active.size(), FUNCTIONS));
    background_reads = 1;
    ahb_background();
    repeat (2500) @(negedge clk);

    window_cycles = 6000;
    window_start = cycle;
    window_start_ns = $realtime;
    start_count = model.deliveries;
    reads_in_flight_sum = 0;
    doorbell_beats = 0;
    repeat (window_cycles) @(negedge clk);
    counted = model.deliveries - start_count;
    note($sformatf("%0d entries delivered in %0d cycles from cycle %0d", counted, window_cycles, window_start));
    note($sformatf("reads in flight %0d on average, doorbell link busy %0d%% of cycles",
                   reads_in_flight_sum / window_cycles, doorbell_beats * 100 / window_cycles));
    figure("entries_per_kcycle", counted * 1000 / window_cycles);
    figure("workload_window_start_ns", longint'(window_start_ns));
    figure("workload_window_end_ns", longint'($realtime));

    background_reads = 0;
    stop_producing();
    drain(30000, "workload");
    check_error_registers();
  endtask

  // sustained rate at the lane count the bench is built for, with function-state accesses in the busiest window
  task automatic run_lanes();
    longint start_count;
    longint window_start;
    longint counted;
    longint required;
    int window_cycles;
    int accesses;
    longint worst_access;
    watchdog_cycles = 200000;
    // the tracker holds one entry every two cycles up to about 378 cycles of read latency, and each host queue
    // keeps 24 entries rung in batches of 8, so neither limits the rate
    read_latency_min = 300;
    read_latency_max = 300;
    r_interleave = 20;
    engine_latency_min = 20;
    engine_latency_max = 160;
    write_latency_min = 10;
    write_latency_max = 40;
    power_on();
    check_identity();
    start_traffic();
    for (int f = 0; f < FUNCTIONS; f++) begin
      int queues;
      setup_function(f, 48, 7 + f % 4);
      queues = f % 4 == 0 ? 2 : 1;
      for (int k = 0; k < queues; k++) begin
        int q;
        q = queue_of(f, k);
        setup_queue(q, 5, 5, 31, q % 9 != 0, q % 5 == 4 ? 8 : q % 5, q % 6 == 0 ? 2 : 0);
        activate(q, 1 << 30, 8, 24, 64, 8192);
        consume_batch[q] = 4;
        consume_idle[q] = 1000;
      end
    end
    repeat (2500) @(negedge clk);

    window_cycles = 6000;
    window_start = cycle;
    start_count = model.deliveries;
    accesses = 0;
    worst_access = 0;
    while (cycle - window_start < window_cycles - 300) begin
      int f;
      longint access_start;
      bit [127:0] word;
      f = random.below(FUNCTIONS);
      access_start = hcycle;
      ctx_read(TARGET_FUNCTION_A, f, word);
      if (word[12:0] != 13'(model.fs[f].quota))
        fail("ahb", $sformatf("function %0d quota reads %0d in the rate window, expected %0d", f, word[12:0],
                              model.fs[f].quota));
      set_quota(f, model.fs[f].quota);
      if (hcycle - access_start > worst_access) worst_access = hcycle - access_start;
      accesses++;
      repeat (random.range(10, 60)) @(negedge hclk);
    end
    while (cycle - window_start < window_cycles) @(negedge clk);
    counted = model.deliveries - start_count;

    // each lane is budgeted one entry every twelve cycles, and the arbiter grants one every two at most
    required = LANES * window_cycles / 12;
    if (required > window_cycles / 2) required = window_cycles / 2;
    note($sformatf("%0d lanes: %0d entries delivered in %0d cycles, %0d required", LANES, counted, window_cycles,
                   required));
    note($sformatf("%0d function-state reads and writes in the window, the longest pair %0d fabric cycles", accesses,
                   worst_access));
    figure("lanes_entries_per_kcycle", counted * 1000 / window_cycles);
    figure("lanes_required_per_kcycle", required * 1000 / window_cycles);
    figure("lanes_function_access_hcycles", worst_access);
    // one entry of slack for the window's edges
    if (counted + 1 < required)
      fail("wqe", $sformatf("%0d entries in %0d cycles at %0d lanes, below the %0d of the lane budget", counted,
                            window_cycles, LANES, required));
    if (accesses < 10) fail("ahb", $sformatf("only %0d function-state accesses in the rate window", accesses));

    stop_producing();
    drain(30000, "lanes");
    check_error_registers();
  endtask

  // doorbell to AR at both frame phases, then back-to-back grants to one function
  task automatic run_latency();
    int f;
    int q;
    int attempts;
    int worst;
    watchdog_cycles = 60000;
    read_latency_min = 30;
    read_latency_max = 30;
    engine_latency_min = 10;
    engine_latency_max = 10;
    f = 5;
    q = f * 8 + 3;
    power_on();
    check_identity();
    setup_function(f, 127, 12);
    setup_queue(q, 7, 7, 127, 1, 1, 0);
    activate(q, 0, 1, 127, 64, 64);
    consume_batch[q] = 1;
    consume_idle[q] = 1;
    start_traffic();

    probe_queue = q;
    attempts = 0;
    while ((probe_samples[0] < 6 || probe_samples[1] < 6) && attempts < 60) begin
      settle(2000, "latency probe");
      repeat (20) @(negedge clk);
      while (cycle % 2 != attempts % 2) @(negedge clk);
      produce(q, 1);
      wait_until_delivered(q, deliveries_by_queue[q] + 1, 2000, "latency probe");
      attempts++;
    end
    probe_queue = -1;
    if (probe_samples[0] < 6 || probe_samples[1] < 6)
      fail("db", $sformatf("only %0d and %0d doorbells measured in the even and odd frame phase", probe_samples[0],
                           probe_samples[1]));
    worst = probe_worst[0] > probe_worst[1] ? probe_worst[0] : probe_worst[1];
    note($sformatf("doorbell to AR: worst %0d cycles over %0d even and %0d cycles over %0d odd doorbells",
                   probe_worst[0], probe_samples[0], probe_worst[1], probe_samples[1]));

    settle(2000, "before back-to-back grants");
    last_ar_cycle[f] = -1;
    ar_spacing_min[f] = 1 << 30;
    produce(q, 100);
    wait_until_delivered(q, deliveries_by_queue[q] + 100, 6000, "back-to-back grants");
    figure("db_to_ar_cycles", worst);
    figure("same_function_grant_cycles", ar_spacing_min[f]);
    drain(5000, "latency");
    check_error_registers();
  endtask

  function automatic string macro_name(input int index);
    int lane;
    if (index < 4) return $sformatf("submission context bank %0d", index);
    if (index == 4) return "tail doorbell FIFO";
    if (index == 5) return "head doorbell FIFO";
    if (index == 6) return "function state A";
    if (index == 7) return "function state B";
    if (index == 8) return "fetch tracker";
    if (index < 9 + 3 * LANES) begin
      lane = (index - 9) / 3;
      case ((index - 9) % 3)
        0: return $sformatf("lane %0d entry buffer low", lane);
        1: return $sformatf("lane %0d entry buffer high", lane);
        default: return $sformatf("lane %0d completion staging", lane);
      endcase
    end
    index -= 9 + 3 * LANES;
    if (index < 2) return $sformatf("exchange-ID bank %0d", index);
    if (index < 6) return $sformatf("completion context bank %0d", index - 2);
    return $sformatf("moderation bank %0d", index - 6);
  endfunction

  // memory BIST, then traffic without a reset
  task automatic run_bist();
    longint start;
    bit [31:0] status;
    bit [31:0] passed;
    bit [31:0] failed;
    bit [31:0] high_pass;
    bit [31:0] high_fail;
    int count;
    watchdog_cycles = 400000;
    power_on();
    check_identity();
    reg_read(REG_BIST_PASS, passed);
    reg_read(REG_BIST_FAIL, failed);
    if (passed != 0 || failed != 0)
      fail("bist", $sformatf("BIST_PASS %h BIST_FAIL %h after the core reset, expected 0 and 0", passed, failed));
    start_traffic();
    traffic_set(0, 8, 2, 4, 4, 8, 12, 64, 4096);
    drain(10000, "before BIST");
    set_control(1, 1);
    wait_status(2, 1, 4000, "idle before BIST");

    @(negedge clk);
    bist_en = 1;
    repeat (8) @(negedge clk);
    bist_start = 1;
    repeat (4) @(negedge clk);
    bist_start = 0;
    start = cycle;
    repeat (1000) @(negedge clk);
    reg_read(REG_BIST_PASS, passed);
    reg_read(REG_BIST_FAIL, failed);
    if (bist_done || passed != 0 || failed != 0)
      fail("bist", $sformatf("bist_done %0d BIST_PASS %h BIST_FAIL %h during the run, expected 0, 0 and 0", bist_done,
                             passed, failed));
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start > 300000) begin
        fail("bist", "bist_done not raised within 300000 cycles");
        break;
      end
    end
    note($sformatf("BIST done after %0d cycles, bist_fail %0d", cycle - start, bist_fail));
    if (bist_fail !== 1'b0) fail("bist", "bist_fail raised");
    repeat (16) @(negedge clk);
    reg_read(REG_STATUS, status);
    if (status[3] != 1 || status[4] != 0)
      fail("ahb", $sformatf("STATUS reads %h after BIST, expected bist done and no fail", status));
    reg_read(REG_BIST_PASS, passed);
    reg_read(REG_BIST_FAIL, failed);
    if (passed != 32'(MACRO_MASK) || failed != 0)
      fail("bist", $sformatf("with bist_en still 1 BIST_PASS reads %h and BIST_FAIL %h", passed, failed));
    @(negedge clk);
    bist_en = 0;
    wait_sweep();

    reg_read(REG_BIST_PASS, passed);
    reg_read(REG_BIST_FAIL, failed);
    reg_read(16'h02C, high_pass);
    reg_read(16'h038, high_fail);
    if (high_pass != 32'(MACRO_MASK >> 32) || high_fail != 0)
      fail("bist", $sformatf("BIST_PASS_HI %h BIST_FAIL_HI %h at %0d lanes", high_pass, high_fail, LANES));
    count = 0;
    for (int index = 0; index < MACROS; index++) begin
      bit pass_bit;
      bit fail_bit;
      pass_bit = index < 32 ? passed[index] : high_pass[index - 32];
      fail_bit = index < 32 ? failed[index] : high_fail[index - 32];
      $display("BIST macro %0d (%s): %s", index, macro_name(index),
               pass_bit && !fail_bit ? "passed" : fail_bit ? "failed" : "not reported");
      if (pass_bit && !fail_bit) count++;
    end
    figure("bist_macros_passed", count);
    if (passed != 32'(MACRO_MASK) || failed != 0)
      fail("bist", $sformatf("BIST_PASS %h BIST_FAIL %h, expected %h and 0", passed, failed, 32'(MACRO_MASK)));

    // the sweep must have rebuilt every table that BIST overwrote
    deactivate_all();
    engine_hold = 1;
    start_traffic();
    traffic_set(0, 16, 2, 6, 6, 40, 30, 64, 4096);
    start = cycle;
    while (model.exchanges.num() < 600 && cycle - start < 20000) @(negedge clk);
    if (model.exchanges.num() < 600)
      fail("wqe", $sformatf("only %0d exchanges open after BIST with completions held", model.exchanges.num()));
    repeat (200) @(negedge clk);
    engine_hold = 0;
    drain(20000, "after BIST");
    check_error_registers();
  endtask

  // memory BIST with one faulty cell in the macro models

  function automatic string macro_path(input int index);
    int lane;
    if (index < 4) return $sformatf("u_fetch.u_sq_ctx.g_bank[%0d].u_bank.u_mem.u_macro", index);
    if (index == 4) return "u_fetch.u_doorbell.u_tail.u_mem.u_macro";
    if (index == 5) return "u_fetch.u_doorbell.u_head.u_mem.u_macro";
    if (index == 6) return "u_fetch.u_arbiter.u_state_a.u_macro";
    if (index == 7) return "u_fetch.u_arbiter.u_state_b.u_macro";
    if (index == 8) return "u_fetch.u_issue.u_tracker.u_macro";
    if (index < 9 + 3 * LANES) begin
      lane = (index - 9) / 3;
      case ((index - 9) % 3)
        0: return $sformatf("u_exchange.g_lane[%0d].u_lane.u_buffer_low.u_macro", lane);
        1: return $sformatf("u_exchange.g_lane[%0d].u_lane.u_buffer_high.u_macro", lane);
        default: return $sformatf("u_exchange.g_lane[%0d].u_post.u_staging.u_macro", lane);
      endcase
    end
    index -= 9 + 3 * LANES;
    if (index < 2) return $sformatf("u_exchange.u_xid.g_bank[%0d].u_bank.u_macro", index);
    if (index < 6) return $sformatf("u_exchange.u_cq_ctx.g_bank[%0d].u_bank.u_bank.u_macro", index - 2);
    return $sformatf("u_exchange.u_intr_mod.g_bank[%0d].u_bank.u_macro", index - 6);
  endfunction

  function automatic string macro_list(input bit [63:0] bits);
    string text;
    text = "";
    for (int index = 0; index < 64; index++)
      if (bits[index])
        text = {text, text == "" ? "" : ", ", index < MACROS ? macro_name(index) : $sformatf("bit %0d", index)};
    return text == "" ? "none" : text;
  endfunction

  // every macro kind and every BIST group at least once, or with +all_macros each macro in turn
  // a coupling fault forces the victim when the aggressor cell rises
  task automatic run_bist_faults();
    // macro bit, kind, row, bit, aggressor row, aggressor bit; the lane macros are lane 1 and the last lane
    int plan[6][6] = '{
      '{4, macro_fault_pkg::COUPLE_TO_0, 30, 45, 31, 45},
      '{7, macro_fault_pkg::STUCK_AT_0, 127, 63, 0, 0},
      '{14, macro_fault_pkg::STUCK_AT_1, 0, 0, 0, 0},
      '{9 + 3 * (LANES - 1) + 1, macro_fault_pkg::COUPLE_TO_1, 200, 7, 10, 100},
      '{9 + 3 * LANES, macro_fault_pkg::STUCK_AT_1, 2047, 38, 0, 0},
      '{9 + 3 * LANES + 9, macro_fault_pkg::STUCK_AT_0, 128, 31, 0, 0}
    };
    longint start;
    int steps;
    int index;
    int fault[5];
    bit [31:0] status;
    bit [31:0] passed;
    bit [31:0] failed;
    bit [31:0] high_pass;
    bit [31:0] high_fail;
    bit [63:0] expect_fail;
    steps = $test$plusargs("all_macros") ? MACROS : 6;
    watchdog_cycles = cycle + 20000 + steps * 21000;
    power_on();

    @(negedge clk);
    bist_en = 1;
    repeat (8) @(negedge clk);
    for (int step = 0; step < steps; step++) begin
      if (steps == MACROS) begin
        index = step;
        fault = '{step % 2 ? macro_fault_pkg::STUCK_AT_0 : macro_fault_pkg::STUCK_AT_1, 0, 0, 0, 0};
      end else begin
        index = plan[step][0];
        fault = '{plan[step][1], plan[step][2], plan[step][3], plan[step][4], plan[step][5]};
      end
      macro_fault_pkg::select(macro_path(index), fault[0], fault[1], fault[2], fault[3], fault[4]);
      repeat (4) @(negedge clk);
      bist_start = 1;
      repeat (4) @(negedge clk);
      bist_start = 0;
      start = cycle;
      while (bist_done !== 1'b0 && cycle - start < 100) @(negedge clk);
      while (bist_done !== 1'b1 && cycle - start < 30000) @(negedge clk);
      if (bist_done !== 1'b1) begin
        fail("bist", $sformatf("%s faulty: bist_done not raised within 30000 cycles", macro_name(index)));
        break;
      end
      note($sformatf("BIST done after %0d cycles with %s faulty, bist_fail %0d", cycle - start, macro_name(index),
                     bist_fail));
      if (bist_fail !== 1'b1) fail("bist", $sformatf("%s faulty: bist_fail not raised", macro_name(index)));

      repeat (16) @(negedge clk);
      reg_read(REG_STATUS, status);
      if (status[3] != 1 || status[4] != 1)
        fail("ahb", $sformatf("%s faulty: STATUS reads %h, expected bist done and bist fail", macro_name(index),
                              status));
      reg_read(REG_BIST_PASS, passed);
      reg_read(REG_BIST_FAIL, failed);
      reg_read(16'h02C, high_pass);
      reg_read(16'h038, high_fail);
      expect_fail = 64'd1 << index;
      if ({high_fail, failed} != expect_fail)
        fail("bist", $sformatf("%s faulty: BIST_FAIL_HI, BIST_FAIL %h %h name %s", macro_name(index), high_fail,
                               failed, macro_list({high_fail, failed})));
      if ({high_pass, passed} != (MACRO_MASK & ~expect_fail))
        fail("bist", $sformatf("%s faulty: BIST_PASS_HI, BIST_PASS %h %h leave out %s", macro_name(index),
                               high_pass, passed, macro_list(~{high_pass, passed} & MACRO_MASK)));
    end
    macro_fault_pkg::clear();

    @(negedge clk);
    bist_en = 0;
    wait_sweep();
  endtask
  // resets at their minimum length, alone and together, with accesses in the first cycle after each

  task automatic first_cycle_id_read(input string when);
    bit [31:0] data;
    int response;
    @(negedge hclk);
    ahb_claim();
    ahb_access(0, REG_ID, '0, data, response);
    ahb_busy = 0;
    if (response != u_ahb.OKAY || data != ID_VALUE)
      fail("ahb", $sformatf("%s: ID read in the first cycle after the fabric reset gave %h with response %0d", when,
                            data, response));
  endtask

  task automatic access_with_reset(input int delay, input bit core, input bit fabric, input bit neighbours,
                                   output int response);
    bit [31:0] data;
    int result;
    result = -1;
    fork
      begin
        ahb_claim();
        ahb_access(0, REG_STALE_COUNT, '0, data, result);
        ahb_busy = 0;
      end
      begin
        repeat (delay) @(negedge hclk);
        fork
          begin
            if (fabric) begin
              fabric_reset_pulse(HRESET_CYCLES);
              first_cycle_id_read($sformatf("reset %0d cycles into a core access", delay));
            end
          end
          begin
            if (core) core_reset_pulse(RESET_CYCLES, neighbours);
          end
        join
      end
    join
    response = result;
  endtask

  // widest gap between clk phases, taken round the period, and its middle
  function automatic real widest_phase_gap(input real phases[$], output real middle);
    real widest;
    real gap;
    middle = clk_period_ns / 2.0;
    if (phases.size() == 0) return clk_period_ns;
    phases.sort();
    widest = phases[0] + clk_period_ns - phases[phases.size() - 1];
    middle = phases[phases.size() - 1] + widest / 2.0;
    if (middle >= clk_period_ns) middle -= clk_period_ns;
    for (int i = 1; i < phases.size(); i++) begin
      gap = phases[i] - phases[i - 1];
      if (gap > widest) begin
        widest = gap;
        middle = phases[i - 1] + gap / 2.0;
      end
    end
    return widest;
  endfunction

  // a write to function 8's state A or to CONTROL with hresetn low from hclk edge late_edge after its address
  // phase, which the core must not take. phase is the delay from the third edge, which raises the request, to the
  // next clk edge, and a target of 0 or more delays the start to bring it near target.
  task automatic cut_write(input bit control, input int late_edge, input real target, output real phase);
    fork
      begin
        bit [15:0] address;
        bit [31:0] data;
        bit [127:0] word;
        int quota;
        int value;
        int response;
        bit seen;
        string what;
        quota = model.fs[8].quota;
        value = quota == 0 ? 1 : quota - 1;
        address = control ? REG_CONTROL : REG_CTX_COMMAND;
        what = control ? "CONTROL write" : "context write";
        seen = 0;
        phase = -1.0;
        fork
          begin
            bit [31:0] unused;
            ahb_claim();
            ctx_data_known = 0;
            if (!control) begin
              ahb_access(1, REG_CTX_SELECT, {13'd0, 3'(TARGET_FUNCTION_A), 6'd0, 10'd8}, unused, response);
              if (response != u_ahb.OKAY) fail("ahb", "CTX_SELECT write not accepted");
              ahb_access(1, REG_CTX_DATA, 32'(value), unused, response);
              if (response != u_ahb.OKAY) fail("ahb", "CTX_DATA write not accepted");
              ahb_access(1, REG_CTX_DATA + 16'd4, 32'd0, unused, response);
              if (response != u_ahb.OKAY) fail("ahb", "CTX_DATA write not accepted");
            end

            // start at the one of the next sixteen falling edges that brings the phase nearest to target
            if (target >= 0.0) begin
              realtime rise;
              realtime raised;
              real distance;
              real nearest;
              int delay;
              @(posedge clk);
              rise = $realtime;
              @(negedge hclk);
              nearest = clk_period_ns;
              delay = 0;
              for (int n = 0; n < 16; n++) begin
                raised = $realtime + (n + 4.5) * HCLK_PERIOD_NS;
                while (rise < raised) rise += clk_period_ns;
                distance = rise - raised - target;
                if (distance < 0.0) distance = -distance;
                if (distance > clk_period_ns / 2.0) distance = clk_period_ns - distance;
                if (distance < nearest) begin
                  nearest = distance;
                  delay = n;
                end
              end
              repeat (delay) @(negedge hclk);
            end
            ahb_access(1, address, control ? 32'd0 : 32'd2, unused, response);
            ahb_busy = 0;
          end
          begin
            for (int n = 0; n < 1000 && !seen; n++) begin
              @(posedge hclk);
              seen = ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_haddr === address &&
                     ahb_hready === 1'b1;
            end
            if (!seen) fail("bench", $sformatf("no address phase of the %s seen", what));
            else
              fork
                // hresetn falls a quarter period after a falling edge, because the master drops the write data
                // of a transfer that it sees reset in its address phase
                begin
                  repeat (late_edge - 1) @(posedge hclk);
                  @(negedge hclk);
                  #(HCLK_PERIOD_NS / 4.0);
                  hresetn = 0;
                  ctx_data_known = 0;
                  repeat (HRESET_CYCLES) @(negedge hclk);
                  #(HCLK_PERIOD_NS / 4.0);
                  hresetn = 1;
                  first_cycle_id_read($sformatf("%s cut at hclk edge %0d", what, late_edge));
                end

                // phase of clk at the request edge
                begin
                  realtime raised;
                  repeat (3) @(posedge hclk);
                  raised = $realtime;
                  @(posedge clk);
                  phase = $realtime - raised;
                  if (phase > clk_period_ns - 0.0005) phase -= clk_period_ns;
                end

                // two-cycle ERROR response, then HREADYOUT high
                begin
                  int stage;
                  stage = 0;
                  for (int n = 0; n < 12; n++) begin
                    @(negedge hclk);
                    case (stage)
                      0:
                        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) stage = 1;
                        else if (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)) begin
                          fail("ahb", $sformatf("%s cut at hclk edge %0d ended with HREADYOUT %b and HRESP %b, expected the two-cycle ERROR",
                                                what, late_edge, ahb_hreadyout, ahb_hresp));
                          stage = 3;
                        end
                      1:
                        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) stage = 2;
                        else begin
                          fail("ahb", $sformatf("%s cut at hclk edge %0d: second cycle of ERROR gave HREADYOUT %b and HRESP %b",
                                                what, late_edge, ahb_hreadyout, ahb_hresp));
                          stage = 3;
                        end
                      2:
                        if (ahb_hreadyout !== 1'b1) begin
                          fail("ahb", $sformatf("%s cut at hclk edge %0d: HREADYOUT %b after the ERROR response",
                                                what, late_edge, ahb_hreadyout));
                          stage = 3;
                        end
                      default: ;
                    endcase
                  end
                  if (stage < 2)
                    fail("ahb", $sformatf("%s cut at hclk edge %0d: no ERROR response within 12 hclk cycles", what,
                                          late_edge));
                end
              join
          end
        join

        // the word keeps its value
        if (control) begin
          reg_read(REG_CONTROL, data);
          if (data != 32'd1) begin
            fail("ahb", $sformatf("%s cut by a fabric reset low at hclk edge %0d after its address phase took effect: CONTROL reads %h, expected 1 (clk edge %0.3f ns after the request edge)",
                                  what, late_edge, data, phase));
            reg_write(REG_CONTROL, 32'd1);
          end
        end else begin
          ctx_read(TARGET_FUNCTION_A, 8, word);
          if (word[12:0] != 13'(quota)) begin
            fail("ahb", $sformatf("%s cut by a fabric reset low at hclk edge %0d after its address phase took effect: function 8 quota reads %0d, expected %0d (clk edge %0.3f ns after the request edge)",
                                  what, late_edge, word[12:0], quota, phase));
            ctx_write(TARGET_FUNCTION_A, 8, 128'(quota));
          end
        end
      end
    join
  endtask

  task automatic expect_command_error(input string when);
    bit [31:0] data;
    int response;
    ahb_claim();
    ahb_access(1, REG_CTX_SELECT, {13'd0, 3'(TARGET_SQ), 16'd0}, data, response);
    ahb_access(1, REG_CTX_COMMAND, 32'd1, data, response);
    ahb_busy = 0;
    if (response != u_ahb.ERROR)
      fail("ahb", $sformatf("%s: context command during the sweep gave response %0d, expected ERROR", when,
                            response));
  endtask

  // the first core-register access after STATUS shows the core out of reset is served
  task automatic first_core_access(input string when);
    bit [31:0] data;
    int response;
    longint start;
    start = cycle;
    do begin
      ahb_claim();
      ahb_access(0, REG_STATUS, '0, data, response);
      ahb_busy = 0;
    end while (data[0] && cycle - start < 200);
    ahb_claim();
    ahb_access(0, REG_CONTROL, '0, data, response);
    ahb_busy = 0;
    if (response != u_ahb.OKAY || data[1:0] != 0)
      fail("ahb", $sformatf("%s: first CONTROL read after the core reset gave %h with response %0d", when, data,
                            response));
  endtask

  task automatic reconfigure_after_reset(input int first_function, input int functions, input int queues,
                                         input int total);
    deactivate_all();
    traffic_set(first_function, functions, queues, 4, 4, 8, total, 64, 4096);
    start_traffic();
  endtask

  task automatic check_contexts_kept(input int q);
    bit [127:0] word;
    bit [127:0] expected;
    ctx_read(TARGET_SQ, q, word);
    expected = model.sq[q].context_word();
    if (word != expected)
      fail("ahb", $sformatf("submission context %0d reads %h after the core reset, expected %h", q, word, expected));
    ctx_read(TARGET_CQ, q, word);
    expected = model.cq[q].context_word();
    if (word != expected)
      fail("ahb", $sformatf("completion context %0d reads %h after the core reset, expected %h", q, word, expected));
    ctx_read(TARGET_FUNCTION_A, q / 8, word);
    if (word[12:0] != 13'(model.fs[q / 8].quota) || word[25:13] != 0)
      fail("ahb", $sformatf("function %0d state A reads %h after the core reset, expected quota %0d and none outstanding",
                            q / 8, word[31:0], model.fs[q / 8].quota));
  endtask

  task automatic run_resets();
    int access_cycles;
    int response;
    longint start;
    bit [31:0] data;
    int probe;
    watchdog_cycles = 200000;

    // power-on at the minimum lengths, with a transfer waiting on every input link
    rst_n = 0;
    hresetn = 0;
    quiet_inputs();
    bus_reset = 0;
    probe = 9 * 8 + 7;
    repeat (6) @(negedge clk);
    u_doorbell.push(offset_of(probe, 0), 32'd5);
    u_read.inject_stale(8'd203);
    u_engine.send_raw(12'd77, {4{32'h0BAD_0077}});
    repeat (RESET_CYCLES - 6) @(negedge clk);
    fork
      begin
        rst_n = 1;
      end
      begin
        repeat (HRESET_CYCLES) @(negedge hclk);
        hresetn = 1;
        first_cycle_id_read("power-on");
      end
    join
    wait_sweep();
    if (doorbell_first_cycle != first_ready_at[0])
      fail("db", $sformatf("waiting doorbell taken in cycle %0d, first ready cycle %0d", doorbell_first_cycle,
                           first_ready_at[0]));
    if (stale_first_cycle != first_ready_at[1])
      fail("rm_r", $sformatf("waiting R beat taken in cycle %0d, first ready cycle %0d", stale_first_cycle,
                             first_ready_at[1]));
    if (completion_first_cycle != first_ready_at[3])
      fail("cpl", $sformatf("waiting completion taken in cycle %0d, first ready cycle %0d", completion_first_cycle,
                            first_ready_at[3]));
    note($sformatf("first ready %0d cycles after rst_n rose", first_ready_at[0] - release_cycle));
    check_identity();
    check_error_registers();
    clear_errors();

    // traffic for the rest of the run
    read_latency_min = 20;
    read_latency_max = 120;
    engine_latency_min = 10;
    engine_latency_max = 100;
    reconfigure_after_reset(8, 4, 2, 1 << 30);

    // fabric reset alone, at random points of the traffic
    repeat (3) begin
      repeat (random.range(150, 500)) @(negedge clk);
      fabric_reset_pulse(HRESET_CYCLES);
      first_cycle_id_read("fabric reset in traffic");
    end

    // fabric reset in each cycle of an access that crosses into the core
    start = hcycle;
    reg_read(REG_STALE_COUNT, data);
    access_cycles = int'(hcycle - start);
    note($sformatf("a core register read takes %0d fabric cycles", access_cycles));
    for (int delay = 0; delay <= access_cycles + 1; delay++) begin
      bit [127:0] word;
      access_with_reset(delay, 0, 1, 0, response);
      ctx_read(TARGET_FUNCTION_A, 8, word);
      if (word[12:0] != 13'(model.fs[8].quota))
        fail("ahb", $sformatf("function 8 quota reads %0d after a fabric reset, expected %0d", word[12:0],
                              model.fs[8].quota));
      ctx_write(TARGET_FUNCTION_A, 8, 128'(model.fs[8].quota));
    end

    // writes cut by a fabric reset before the core can take them, each late one aimed at the middle of the widest
    // gap in clk phase left by those before
    begin
      real phase;
      real phases[$];
      real middle;
      real widest;
      for (int trial = 0; trial < 24; trial++) begin
        if (trial % 3 == 2) begin
          cut_write(trial % 4 == 3, 1, -1.0, phase);
        end else begin
          widest = widest_phase_gap(phases, middle);
          cut_write(trial % 4 == 3, 2, middle, phase);
          phases.push_back(phase);
        end
      end
      phases.sort();
      widest = widest_phase_gap(phases, middle);
      note($sformatf("24 cut writes, %0d of them with hresetn falling after the first edge: clk edge %0.3f to %0.3f ns after the request edge, widest gap %0.3f ns of the %0.3f ns period",
                     phases.size(), phases[0], phases[phases.size() - 1], widest, clk_period_ns));
      if (widest > clk_period_ns / 6.0)
        fail("bench", $sformatf("cut writes leave a gap of %0.3f ns in the %0.3f ns clk period, more than a sixth",
                                widest, clk_period_ns));
    end

    // core reset alone after quiesce, in each cycle of an access that crosses into the core
    for (int delay = 0; delay <= access_cycles + 1; delay++) begin
      set_control(1, 1);
      wait_status(2, 1, 20000, "idle after quiesce");
      host_enabled = 0;
      doorbell_first_cycle = -1;
      stale_first_cycle = -1;
      completion_first_cycle = -1;
      fork
        begin
          @(negedge rst_n);
          repeat (6) @(negedge clk);
          produce(active[delay % active.size()], 1);
          u_read.inject_stale(8'(255 - 4 * delay));
          u_engine.send_raw(12'(100 + delay), {4{32'h0BAD_0000 | 32'(delay)}});
        end
      join_none
      access_with_reset(delay, 1, 0, 0, response);
      if (response != u_ahb.OKAY && response != u_ahb.ERROR)
        fail("ahb", $sformatf("core read hit by the core reset after %0d cycles gave response %0d", delay, response));
      first_core_access($sformatf("core reset %0d cycles into an access", delay));
      expect_command_error($sformatf("core reset %0d cycles into an access", delay));
      wait_sweep();
      if (doorbell_first_cycle != first_ready_at[0] || stale_first_cycle != first_ready_at[1] ||
          completion_first_cycle != first_ready_at[3])
        fail("ready", $sformatf("after core reset %0d: waiting transfers taken in cycles %0d, %0d and %0d, first ready cycles %0d, %0d and %0d",
                                delay, doorbell_first_cycle, stale_first_cycle, completion_first_cycle,
                                first_ready_at[0], first_ready_at[1], first_ready_at[3]));
      check_error_registers();
      host_enabled = 1;
    end
    host_enabled = 0;
    while (doorbell_backlog() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
    foreach (active[i]) begin
      int q;
      bit [127:0] word;
      q = active[i];
      check_contexts_kept(q);
      ctx_read(TARGET_CQ, q, word);
      word[101] = 1;
      model.cq[q].enable = 1;
      ctx_write(TARGET_CQ, q, word);
      ctx_read(TARGET_SQ, q, word);
      word[101] = 1;
      model.sq[q].enable = 1;
      ctx_write(TARGET_SQ, q, word);
    end
    start_traffic();
    repeat (1500) @(negedge clk);

    // core reset together with the neighbours' interfaces, at random points of the traffic
    repeat (2) begin
      repeat (random.range(100, 700)) @(negedge clk);
      host_enabled = 0;
      core_reset_pulse(RESET_CYCLES, 1);
      forget_host();
      wait_sweep();
      reconfigure_after_reset(8, 4, 2, 1 << 30);
      repeat (800) @(negedge clk);
    end

    // both resets together, in traffic and in a core access
    repeat (2) begin
      repeat (random.range(100, 700)) @(negedge clk);
      host_enabled = 0;
      access_with_reset(random.range(0, access_cycles), 1, 1, 1, response);
      forget_host();
      wait_sweep();
      reconfigure_after_reset(8, 4, 2, 1 << 30);
      repeat (800) @(negedge clk);
    end

    stop_producing();
    drain(20000, "resets");
    check_error_registers();

    // doorbells taken before a core reset after quiesce, with both contexts rewritten in between
    begin
      int target;
      int neighbours[$];
      int old_tail;
      int old_head;
      int old_credit;
      int rung_tail;
      int rung_head;
      int written_tail;
      bit [127:0] word;
      bit [127:0] expected;
      host_enabled = 0;
      target = active[0];
      foreach (active[i])
        if (active[i] != target && ((active[i] / 8) ^ active[i]) % 4 == ((target / 8) ^ target) % 4)
          neighbours.push_back(active[i]);
      if (neighbours.size() == 0)
        fail("bench", $sformatf("no other active queue in the context bank of queue %0d", target));
      note($sformatf("doorbells of queue %0d before a core reset after quiesce", target));

      // disabled, so the tail doorbell fetches nothing
      set_context_bit(TARGET_SQ, target, 101, 0);
      model.sq[target].enable = 0;
      set_context_bit(TARGET_CQ, target, 101, 0);
      model.cq[target].enable = 0;
      old_tail = model.sq[target].tail;
      old_head = model.cq[target].head;
      old_credit = model.sq[target].credit;
      rung_tail = (old_tail + 5) & model.sq[target].mask();
      written_tail = (old_tail + 11) & model.sq[target].mask();
      rung_head = (old_head + 3) & model.cq[target].mask();

      // the tail doorbell is repeated between head doorbells of other queues in its bank, whose credit returns
      // write back dirty rows of the SQ cache and hold the bank for a cycle, so some of the tail doorbells pass
      // through the doorbell FIFO instead of going straight to the context
      foreach (neighbours[i]) begin
        u_doorbell.push(offset_of(neighbours[i], 1), 32'(model.cq[neighbours[i]].head));
        repeat (6) u_doorbell.push(offset_of(target, 0), 32'(rung_tail));
      end
      u_doorbell.push(offset_of(target, 1), 32'(rung_head));
      while (doorbell_backlog() != 0) @(negedge clk);
      repeat (40) @(negedge clk);
      ctx_read(TARGET_SQ, target, word);
      if (word != model.sq[target].context_word())
        fail("ahb", $sformatf("submission context %0d reads %h after its doorbells, expected %h", target, word,
                              model.sq[target].context_word()));
      ctx_read(TARGET_CQ, target, word);
      if (word != model.cq[target].context_word())
        fail("ahb", $sformatf("completion context %0d reads %h after its doorbells, expected %h", target, word,
                              model.cq[target].context_word()));

      set_control(1, 1);
      wait_status(2, 1, 20000, "idle after quiesce");
      model.sq[target].tail = written_tail;
      model.sq[target].fetch_head = written_tail;
      model.sq[target].credit = old_credit;
      ctx_write(TARGET_SQ, target, model.sq[target].context_word());
      model.cq[target].head = old_head;
      ctx_write(TARGET_CQ, target, model.cq[target].context_word());
      core_reset_pulse(RESET_CYCLES, 0);
      wait_sweep();

      // every field but enable as software wrote it
      ctx_read(TARGET_SQ, target, word);
      expected = model.sq[target].context_word();
      if (word[95:80] != expected[95:80])
        fail("db", $sformatf("SQ %0d tail reads %0d after a core reset that followed quiesce, software wrote %0d after the tail doorbell of %0d",
                             target, word[95:80], written_tail, rung_tail));
      if ({word[127:96], word[79:0]} != {expected[127:96], expected[79:0]})
        fail("ahb", $sformatf("submission context %0d reads %h after a core reset that followed quiesce, expected %h",
                              target, word, expected));
      ctx_read(TARGET_CQ, target, word);
      expected = model.cq[target].context_word();
      if (word[95:80] != expected[95:80])
        fail("db", $sformatf("CQ %0d head reads %0d after a core reset that followed quiesce, software wrote %0d after the head doorbell of %0d",
                             target, word[95:80], old_head, rung_head));
      if ({word[127:96], word[79:0]} != {expected[127:96], expected[79:0]})
        fail("ahb", $sformatf("completion context %0d reads %h after a core reset that followed quiesce, expected %h",
                              target, word, expected));

      // the host's own ring indices again
      model.sq[target].tail = old_tail;
      model.sq[target].fetch_head = old_tail;
      ctx_write(TARGET_SQ, target, model.sq[target].context_word());
      check_error_registers();
    end

    // a core reset together with the neighbours in the cycle after an R handshake of a last beat, which brings that
    // beat to its lane in the cycle in which the lane's clear rises; then entries two at a time, each burst set
    // aside after its first beat, until every slot of every lane has held an entry since the reset, so that a beat
    // left over from before the reset shows as a wrong entry
    begin
      int q;
      longint start;
      longint base;
      int total;
      total = LANES * 65;
      for (int aim = 0; aim < 3; aim++) begin
        r_interleave = 0;
        r_gap = 0;
        read_latency_min = 20;
        read_latency_max = 120;
        reconfigure_after_reset(8, 4, 2, 1 << 30);
        repeat (400) @(negedge clk);
        // the values seen at this falling edge are those that the next rising edge takes
        start = cycle;
        while (!(rm_rvalid && rm_rready && rm_rlast && rm_rresp == 2'b00)) begin
          @(negedge clk);
          if (cycle - start > 5000) begin
            fail("bench", $sformatf("aimed core reset %0d: no last R beat taken in 5000 cycles of traffic", aim));
            break;
          end
        end
        host_enabled = 0;
        core_reset_pulse(RESET_CYCLES, 1);
        forget_host();
        wait_sweep();

        r_interleave = 100;
        r_gap = 75;
        read_latency_min = 4;
        read_latency_max = 12;
        // every queue that the traffic before the reset used is set up again, and one of them produces
        deactivate_all();
        traffic_set(8, 4, 2, 4, 4, 8, total, 64, 4096);
        q = queue_of(8, 0);
        foreach (active[i])
          if (active[i] != q) to_produce[active[i]] = 0;
        batch_size[q] = 1;
        backlog_target[q] = 2;
        base = deliveries_by_queue[q];
        start_traffic();
        wait_until_delivered(q, base + total, total * 200, $sformatf("entries after aimed core reset %0d", aim));
        note($sformatf("aimed core reset %0d: %0d entries of queue %0d delivered in %0d lanes after it", aim,
                       deliveries_by_queue[q] - base, q, LANES));
        stop_producing();
        drain(20000, $sformatf("aimed core reset %0d", aim));
        check_error_registers();
      end
      r_interleave = 0;
      r_gap = 0;
    end
  endtask

  // error responses, stale beats, bad exchange IDs, a stalled guest and a full tracker
  task automatic run_errors();
    int q_read;
    int q_read2;
    int q_write;
    int q_stalled;
    int q_full;
    int other_queues[3];
    int slot;
    int id;
    int xid;
    longint start;
    longint start_count;
    bit [127:0] word;
    watchdog_cycles = 300000;
    power_on();
    check_identity();
    start_traffic();
    q_read = 1 * 8 + 0;
    q_read2 = 2 * 8 + 5;
    q_write = 3 * 8 + 2;
    other_queues = '{0, 1, 3};
    setup_function(1, 1, 4);
    setup_function(2, 4, 4);
    setup_function(3, 4, 4);
    setup_queue(q_read, 4, 4, 15, 1, 1, 0);
    setup_queue(q_read2, 4, 4, 15, 1, 1, 0);
    setup_queue(q_write, 4, 4, 15, 1, 1, 0);
    activate(q_read, 0, 1, 8, 64, 64);
    activate(q_read2, 0, 1, 8, 64, 64);
    activate(q_write, 0, 1, 8, 64, 64);
    traffic_set(8, 8, 2, 6, 6, 64, 0, 64, 2048);

    // read error on the first beat, after which the function's quota of one must come back
    slot = int'(model.sq[q_read].host_produced % model.sq[q_read].size());
    u_read.inject_error(model.sq[q_read].base + 64'(slot) * 64, 0);
    produce(q_read, 1);
    start = cycle;
    while (!model.sq[q_read].error && cycle - start < 3000) @(negedge clk);
    if (!model.sq[q_read].error) fail("rm_r", "entry with a read error never fetched");
    repeat (100) @(negedge clk);
    ctx_read(TARGET_SQ, q_read, word);
    if (word != model.sq[q_read].context_word())
      fail("ahb", $sformatf("submission context %0d reads %h after a read error, expected %h", q_read, word,
                            model.sq[q_read].context_word()));
    word[101] = 1;
    word[102] = 0;
    model.sq[q_read].enable = 1;
    model.sq[q_read].error = 0;
    ctx_write(TARGET_SQ, q_read, word);
    produce(q_read, 2);
    wait_until_delivered(q_read, 2, 3000, "after a read error");

    // read error on the second beat
    slot = int'(model.sq[q_read2].host_produced % model.sq[q_read2].size());
    u_read.inject_error(model.sq[q_read2].base + 64'(slot) * 64, 1);
    produce(q_read2, 1);
    start = cycle;
    while (!model.sq[q_read2].error && cycle - start < 3000) @(negedge clk);
    repeat (100) @(negedge clk);
    ctx_read(TARGET_SQ, q_read2, word);
    if (word[102:101] != 2'b10) fail("ahb", $sformatf("queue %0d enable and error read %b after a read error",
                                                       q_read2, word[102:101]));

    // write error stops the completion queue and the next completion is dropped
    u_write.inject_error(model.cq[q_write].base + 64'(model.cq[q_write].tail) * 16);
    produce(q_write, 1);
    start = cycle;
    while (!model.cq[q_write].error && cycle - start < 3000) @(negedge clk);
    if (!model.cq[q_write].error) fail("wm_b", "completion with a write error never posted");
    repeat (100) @(negedge clk);
    ctx_read(TARGET_CQ, q_write, word);
    if (word[103] != 1) fail("ahb", $sformatf("completion queue %0d error bit reads 0 after a write error", q_write));
    produce(q_write, 1);
    start = cycle;
    while (model.cq_drop_count < 1 && cycle - start < 3000) @(negedge clk);
    if (model.cq_drop_count < 1) fail("cpl", "completion to a stopped queue never arrived");

    // a write error in each of the other completion context banks
    foreach (other_queues[i]) begin
      int q;
      q = 3 * 8 + other_queues[i];
      setup_queue(q, 4, 4, 15, 1, 1, 0);
      activate(q, 0, 1, 8, 64, 64);
      u_write.inject_error(model.cq[q].base + 64'(model.cq[q].tail) * 16);
      produce(q, 1);
      start = cycle;
      while (!model.cq[q].error && cycle - start < 3000) @(negedge clk);
      if (!model.cq[q].error) fail("wm_b", $sformatf("completion of queue %0d with a write error never posted", q));
      start = cycle;
      while (model.cq[q].irq_expected != 0 && cycle - start < 1000) @(negedge clk);
      if (model.cq[q].irq_expected != 0)
        fail("irq", $sformatf("no error interrupt for queue %0d within 1000 cycles of its write error", q));
    end

    // stale R beats
    for (int n = 0; n < 3; n++) begin
      id = unused_arid();
      u_read.inject_stale(8'(id));
      repeat (30) @(negedge clk);
    end

    // doorbells with bad offsets are dropped whole, and the link stays aligned
    begin
      int tail;
      for (int n = 0; n < 2; n++) begin
        bit [511:0] data;
        slot = int'(model.sq[q_read].host_produced % model.sq[q_read].size());
        data = make_entry(q_read);
        tail = model.host_write_entry(q_read, data);
        u_read.write_entry(model.sq[q_read].base + 64'(slot) * 64, data);
      end
      u_doorbell.push(offset_of(q_read, 0) | 32'h2, 32'(tail));
      u_doorbell.push(offset_of(q_read, 0) | 32'h0010_0000, 32'(tail));
      repeat (400) @(negedge clk);
      u_doorbell.push(offset_of(q_read, 0), 32'(tail));
      wait_until_delivered(q_read, 4, 3000, "after dropped doorbells");
    end

    // illegal register accesses
    begin
      bit [31:0] data;
      int response;
      ahb_claim();
      u_ahb.transfer(0, REG_ID, '0, 3'd0, data, response);
      if (response != u_ahb.ERROR) fail("ahb", $sformatf("byte read of ID gave response %0d, expected ERROR", response));
      u_ahb.transfer(0, 16'h0002, '0, 3'd2, data, response);
      if (response != u_ahb.ERROR) fail("ahb", $sformatf("unaligned read gave response %0d, expected ERROR", response));
      u_ahb.transfer(0, 16'h0100, '0, 3'd2, data, response);
      if (response != u_ahb.OKAY || data != 0)
        fail("ahb", $sformatf("read of an unlisted address gave %h with response %0d", data, response));
      u_ahb.transfer(1, REG_CTX_SELECT, {13'd0, 3'd5, 16'd0}, 3'd2, data, response);
      u_ahb.transfer(1, REG_CTX_COMMAND, 32'd1, 3'd2, data, response);
      if (response != u_ahb.ERROR)
        fail("ahb", $sformatf("context command to target 5 gave response %0d, expected ERROR", response));
      ahb_busy = 0;
      ctx_data_known = 0;
    end

    // completions for an ID never handed out and for one freed twice
    settle(5000, "before bad exchange IDs");
    if (model.exchanges.exists(4095)) fail("bench", "exchange 4095 unexpectedly open");
    u_engine.send_raw(12'd4095, {4{32'h0BAD_4095}});
    engine_hold = 1;
    produce(queue_of(8, 0), 1);
    while (model.exchanges.num() == 0 && !finished) @(negedge clk);
    foreach (model.exchanges[open_xid]) xid = open_xid;
    engine_hold = 0;
    while (model.exchanges.num() != 0 && !finished) @(negedge clk);
    u_engine.send_raw(12'(xid), {4{32'h0BAD_F8EE}});
    repeat (200) @(negedge clk);
    if (model.bad_xid_count != 2) fail("cpl", $sformatf("%0d bad exchange IDs seen, 2 sent", model.bad_xid_count));
    check_error_registers();

    // one guest stops consuming while the others run at rate
    q_stalled = 4 * 8;
    setup_function(4, 32, 4);
    setup_queue(q_stalled, 6, 3, 7, 1, 1, 0);
    activate(q_stalled, 100, 4, 16, 64, 64);
    consume_paused[q_stalled] = 1;
    for (int f = 8; f < 16; f++)
      for (int k = 0; k < 2; k++) to_produce[queue_of(f, k)] = 1 << 30;
    start = cycle;
    while (fetches_by_queue[q_stalled] < 7 && cycle - start < 5000) @(negedge clk);
    repeat (600) @(negedge clk);
    start_count = model.deliveries;
    repeat (3000) @(negedge clk);
    figure("stalled_guest_entries_per_kcycle", (model.deliveries - start_count) * 1000 / 3000);
    if ((model.deliveries - start_count) * 1000 / 3000 < 300)
      fail("wqe", $sformatf("%0d entries in 3000 cycles while one guest stalls, fewer than 900",
                            model.deliveries - start_count));
    if (fetches_by_queue[q_stalled] != 7)
      fail("rm_ar", $sformatf("stalled guest fetched %0d entries on a credit of 7", fetches_by_queue[q_stalled]));
    consume_paused[q_stalled] = 0;
    for (int f = 8; f < 16; f++)
      for (int k = 0; k < 2; k++) to_produce[queue_of(f, k)] = 0;
    settle(20000, "after the stalled guest");

    // a completion queue configured with more credit than slots
    q_full = 5 * 8 + 7;
    setup_function(5, 16, 4);
    setup_queue(q_full, 4, 2, 10, 1, 1, 0);
    activate(q_full, 8, 8, 8, 64, 64);
    consume_paused[q_full] = 1;
    start = cycle;
    while (model.cq[q_full].drops < 5 && cycle - start < 4000) @(negedge clk);
    repeat (200) @(negedge clk);
    if (model.cq[q_full].drops != 5 || model.cq[q_full].posts != 3)
      fail("cpl", $sformatf("full completion queue posted %0d and dropped %0d of 8, expected 3 and 5",
                            model.cq[q_full].posts, model.cq[q_full].drops));
    check_error_registers();
    consume_paused[q_full] = 0;

    // long read latency fills the tracker
    read_latency_min = 3000;
    read_latency_max = 3000;
    for (int f = 8; f < 16; f++)
      for (int k = 0; k < 2; k++) begin
        to_produce[queue_of(f, k)] = 30;
        backlog_target[queue_of(f, k)] = 30;
      end
    begin
      longint start;
      start = cycle;
      while (model.reads.num() < TRACKER_RECORDS && cycle - start < 3000) @(negedge clk);
    end
    repeat (200) @(negedge clk);
    note($sformatf("%0d reads in flight at most", model.reads_in_flight_peak));
    if (model.reads_in_flight_peak != TRACKER_RECORDS)
      fail("rm_ar", $sformatf("at most %0d reads in flight with a read latency of 3000, expected %0d",
                              model.reads_in_flight_peak, TRACKER_RECORDS));
    read_latency_min = 20;
    read_latency_max = 60;
    settle(20000, "after the tracker filled");

    stop_producing();
    drain(20000, "errors");
    check_error_registers();
    clear_errors();
  endtask
  // ready held low for long stretches and valid gaps on every link
  task automatic run_backpressure();
    watchdog_cycles = 300000;
    db_gap = 30;
    r_gap = 30;
    r_interleave = 40;
    cpl_gap = 30;
    b_gap = 30;
    ar_stall = 3;
    ar_stall_max = 150;
    aw_stall = 3;
    aw_stall_max = 150;
    wqe_stall = 3;
    wqe_stall_max = 150;
    irq_stall = 5;
    irq_stall_max = 200;
    model.race_window = 4000;
    model.timer_slack = 4000;
    read_latency_min = 10;
    read_latency_max = 300;
    write_latency_min = 2;
    write_latency_max = 60;
    engine_latency_min = 5;
    engine_latency_max = 300;
    power_on();
    check_identity();
    start_traffic();
    traffic_set(0, 16, 4, 4, 4, 12, 20, 64, 8192);
    background_reads = 1;
    ahb_background();
    drain(150000, "backpressure");
    background_reads = 0;

    check_error_registers();
  endtask

  // exchange-ID pool exhausted while the FC engine holds every completion
  task automatic run_pool();
    longint start;
    longint start_count;
    watchdog_cycles = 120000;
    power_on();
    check_identity();
    start_traffic();
    engine_hold = 1;
    for (int f = 16; f < 24; f++) begin
      setup_function(f, 560, 10);
      setup_queue(f * 8, 10, 10, 1023, 1, 8, 0);
      activate(f * 8, 560, 16, 600, 64, 64);
    end
    start = cycle;
    start_count = model.deliveries;
    while (model.exchanges.num() < EXCHANGE_IDS && cycle - start < 30000) @(negedge clk);
    repeat (1500) @(negedge clk);
    note($sformatf("%0d exchanges open with every completion held", model.exchanges.num()));
    if (model.exchanges.num() != EXCHANGE_IDS)
      fail("wqe", $sformatf("%0d exchanges open while completions are held, expected all %0d",
                            model.exchanges.num(), EXCHANGE_IDS));
    engine_hold = 0;

    stop_producing();
    drain(30000, "pool");
    check_error_registers();
  endtask

  task automatic wait_queue_drained(input int q, input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (!(model.sq[q].host_produced == model.sq[q].retired && doorbell_backlog() == 0 &&
             model.pair_quiet(q))) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail("bench", $sformatf("%s: queue %0d not drained after %0d cycles", what, q, limit_cycles));
        return;
      end
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic check_context_fields(input int q);
    bit [127:0] word;
    bit [127:0] expected;
    ctx_read(TARGET_SQ, q, word);
    expected = model.sq[q].context_word();
    if (word[63:0] != expected[63:0] || word[101:96] != expected[101:96])
      fail("ahb", $sformatf("submission context %0d reads %h, expected base, size and enable of %h", q, word,
                            expected));
    ctx_read(TARGET_CQ, q, word);
    expected = model.cq[q].context_word();
    if (word[63:0] != expected[63:0] || word[101:96] != expected[101:96] || word[115:104] != expected[115:104])
      fail("ahb", $sformatf("completion context %0d reads %h, expected base, size, enable and vector of %h", q, word,
                            expected));
    ctx_read(TARGET_MODERATION, q, word);
    if (word[15:0] != model.cq[q].moderation_word()[15:0])
      fail("ahb", $sformatf("moderation word %0d reads %h, expected thresholds %h", q, word[31:0],
                            model.cq[q].moderation_word()[15:0]));
    ctx_read(TARGET_FUNCTION_A, q / 8, word);
    if (word[12:0] != 13'(model.fs[q / 8].quota))
      fail("ahb", $sformatf("function %0d quota reads %0d, expected %0d", q / 8, word[12:0], model.fs[q / 8].quota));
    ctx_read(TARGET_FUNCTION_B, q / 8, word);
    if (word[3:0] != 4'(model.fs[q / 8].weight_log2))
      fail("ahb", $sformatf("function %0d weight reads %0d, expected %0d", q / 8, word[3:0],
                            model.fs[q / 8].weight_log2));
  endtask

  // timer window probes

  longint write_responses;
  int load_queues[$];
  bit load_on;
  longint load_on_cycle;
  longint load_off_cycle;
  longint load_on_responses;
  longint load_off_responses;

  always @(posedge clk) begin
    if (rst_n && irq_ready !== 1'b1) model.irq_ready_low_cycles++;
    if (rst_n && wm_bvalid === 1'b1 && wm_bready === 1'b1 && wm_bresp == 2'b00) write_responses++;
  end

  function automatic void switch_load(input bit on);
    load_on = on;
    foreach (load_queues[i]) to_produce[load_queues[i]] = on ? 1 << 30 : 0;
    if (on) begin
      load_on_cycle = cycle;
      load_on_responses = write_responses;
    end else begin
      load_off_cycle = cycle;
      load_off_responses = write_responses;
    end
  endfunction

  // Waits for the timer interrupt of q, switching the load at the given cycles, and holds the interrupt to the
  // window of its threshold. The window holds only while irq_ready stays high, so a low cycle fails the case.
  task automatic wait_timer_interrupt(input int q, input int threshold, input longint responded,
                                      input longint ready_low, input longint load_on_at, input longint load_off_at,
                                      input string label, output longint delay);
    longint earliest;
    longint latest;
    earliest = timer_earliest(threshold);
    latest = timer_latest(threshold);
    delay = -1;
    while (model.cq[q].last_irq_cycle < responded && cycle - responded <= latest + 256 && !finished) begin
      @(negedge clk);
      if (cycle == load_on_at) switch_load(1);
      if (cycle == load_off_at) switch_load(0);
    end
    if (model.cq[q].last_irq_cycle < responded) begin
      fail("irq", $sformatf("%s: no interrupt for queue %0d within %0d cycles of its write response", label, q,
                            latest + 256));
      return;
    end
    delay = model.cq[q].last_irq_cycle - responded;
    note($sformatf("%s: interrupt %0d cycles after the write response, window %0d to %0d", label, delay, earliest,
                   latest));
    if (model.irq_ready_low_cycles != ready_low)
      fail("irq", $sformatf("%s: irq_ready low in %0d cycles before the interrupt", label,
                            model.irq_ready_low_cycles - ready_low));
    if (delay < earliest || delay > latest)
      fail("irq", $sformatf("%s: interrupt for queue %0d %0d cycles after its write response, outside %0d to %0d",
                            label, q, delay, earliest, latest));
  endtask

  // one completion on a drained queue whose count threshold never fires, so only the timer can send its interrupt
  task automatic timer_interrupt_delay(input int q, input int threshold);
    longint acknowledged;
    longint ready_low;
    longint delay;
    model.configure_moderation(q, 255, threshold);
    ctx_write(TARGET_MODERATION, q, 128'(model.cq[q].moderation_word()));
    acknowledged = model.cq[q].last_write_cycle;
    produce(q, 1);
    while (model.cq[q].last_write_cycle == acknowledged && !finished) @(negedge clk);
    acknowledged = model.cq[q].last_write_cycle;
    ready_low = model.irq_ready_low_cycles;
    wait_timer_interrupt(q, threshold, acknowledged, ready_low, -1, -1, $sformatf("timer threshold %0d", threshold),
                         delay);
    wait_queue_drained(q, 10000, $sformatf("timer threshold %0d", threshold));
  endtask

  // configuration changed over AHB while traffic runs
  task automatic run_config();
    int quotas[4];
    int q_enable;
    int q_moderation;
    int q_irq;
    int timer_thresholds[3];
    longint fetched;
    longint delivered;
    watchdog_cycles = 200000;
    timer_thresholds = '{2, 12, 40};
    power_on();
    check_identity();
    start_traffic();
    traffic_set(0, 8, 3, 5, 5, 8, 1 << 30, 64, 4096);
    q_moderation = 9 * 8 + 1;
    q_irq = 10 * 8 + 2;
    setup_function(9, 8, 3);
    setup_function(10, 8, 3);
    setup_queue(q_moderation, 5, 5, 31, 1, 1, 0);
    setup_queue(q_irq, 5, 5, 31, 1, 1, 0);
    activate(q_moderation, 1 << 30, 4, 8, 64, 512);
    activate(q_irq, 1 << 30, 4, 8, 64, 512);
    repeat (1500) @(negedge clk);

    // quota lowered, raised, closed and opened
    quotas = '{2, 16, 0, 4};
    foreach (quotas[i]) begin
      set_quota(2, quotas[i]);
      repeat (SETTLE_CYCLES) @(negedge clk);
      fetched = model.fs[2].fetches;
      repeat (800) @(negedge clk);
      if (quotas[i] == 0 && model.fs[2].fetches != fetched)
        fail("rm_ar", "function 2 fetched with a quota of 0");
      if (quotas[i] != 0 && model.fs[2].fetches == fetched)
        fail("rm_ar", $sformatf("function 2 fetched nothing in 800 cycles at quota %0d", quotas[i]));
    end

    // weights changed, then every field read back in traffic
    ctx_write(TARGET_FUNCTION_B, 3, 128'd8);
    model.fs[3].weight_log2 = 8;
    ctx_write(TARGET_FUNCTION_B, 4, 128'd0);
    model.fs[4].weight_log2 = 0;
    repeat (800) @(negedge clk);
    check_context_fields(queue_of(3, 0));
    check_context_fields(queue_of(4, 2));
    check_context_fields(q_moderation);

    // grants stopped and restarted
    set_control(0, 0);
    repeat (SETTLE_CYCLES + 8) @(negedge clk);
    repeat (600) @(negedge clk);
    set_control(1, 0);
    repeat (600) @(negedge clk);

    // queue disabled and enabled again by read-modify-write
    q_enable = queue_of(5, 1);
    produce_paused[q_enable] = 1;
    consume_paused[q_enable] = 1;
    wait_queue_drained(q_enable, 10000, "before disabling");
    set_context_bit(TARGET_SQ, q_enable, 101, 0);
    model.sq[q_enable].enable = 0;
    produce(q_enable, 4);
    repeat (600) @(negedge clk);
    model.sq[q_enable].enable = 1;
    set_context_bit(TARGET_SQ, q_enable, 101, 1);
    delivered = deliveries_by_queue[q_enable];
    wait_until_delivered(q_enable, delivered + 4, 3000, "after enabling again");
    produce_paused[q_enable] = 0;
    consume_paused[q_enable] = 0;

    // moderation thresholds changed on a drained queue
    produce_paused[q_moderation] = 1;
    wait_queue_drained(q_moderation, 10000, "before the moderation change");
    model.configure_moderation(q_moderation, 3, 0);
    ctx_write(TARGET_MODERATION, q_moderation, 128'(model.cq[q_moderation].moderation_word()));
    produce(q_moderation, 6);
    wait_queue_drained(q_moderation, 10000, "count threshold 3");
    foreach (timer_thresholds[i]) timer_interrupt_delay(q_moderation, timer_thresholds[i]);
    model.configure_moderation(q_moderation, 1, 0);
    ctx_write(TARGET_MODERATION, q_moderation, 128'(model.cq[q_moderation].moderation_word()));
    produce_paused[q_moderation] = 0;

    // interrupts disabled on a drained queue
    produce_paused[q_irq] = 1;
    consume_paused[q_irq] = 1;
    wait_queue_drained(q_irq, 10000, "before disabling interrupts");
    set_context_bit(TARGET_CQ, q_irq, 115, 0);
    model.cq[q_irq].irq_enable = 0;
    consume_paused[q_irq] = 0;
    produce(q_irq, 5);
    wait_queue_drained(q_irq, 10000, "interrupts disabled");
    to_produce[q_irq] = 0;
    produce_paused[q_irq] = 0;

    stop_producing();
    drain(20000, "config");
    check_error_registers();
  endtask

  localparam int TIMER_LOAD_MIN = 150;

  // One completion starts the timer of q while the load queues are switched on or off, and the load is
  // relative to the write response (a negative load_from starts it that many cycles before the completion).
  task automatic timer_load_case(input int q, input int threshold, input int load_from, input int load_to,
                                 input string load_text);
    longint responded;
    longint ready_low;
    longint idle_responses;
    longint delay;
    longint load_cycles;
    string label;
    label = $sformatf("timer threshold %0d, %s", threshold, load_text);
    model.configure_moderation(q, 255, threshold);
    ctx_write(TARGET_MODERATION, q, 128'(model.cq[q].moderation_word()));
    if (load_from < 0) begin
      switch_load(1);
      repeat (-load_from) @(negedge clk);
    end

    responded = model.cq[q].last_write_cycle;
    produce(q, 1);
    while (model.cq[q].last_write_cycle == responded && !finished) @(negedge clk);
    responded = model.cq[q].last_write_cycle;
    ready_low = model.irq_ready_low_cycles;
    idle_responses = write_responses;
    wait_timer_interrupt(q, threshold, responded, ready_low, load_from >= 0 ? responded + load_from : -1,
                         load_to >= 0 ? responded + load_to : -1, label, delay);
    if (load_on) switch_load(0);

    // the load must have been applied as the case says
    if (load_from >= 0) begin
      if (load_on_cycle < responded) begin
        fail("bench", $sformatf("%s: interrupt before the load started", label));
        return;
      end
      if (load_on_responses != idle_responses)
        fail("bench", $sformatf("%s: %0d completions in the idle cycles before the load", label,
                                load_on_responses - idle_responses));
    end
    load_cycles = load_off_cycle - load_on_cycle;
    note($sformatf("%s: %0d completions in %0d cycles of load, %0d per 1000 cycles", label,
                   load_off_responses - load_on_responses, load_cycles,
                   (load_off_responses - load_on_responses) * 1000 / (load_cycles > 0 ? load_cycles : 1)));
    if ((load_off_responses - load_on_responses) * 1000 < TIMER_LOAD_MIN * load_cycles)
      fail("bench", $sformatf("%s: completion load below %0d per 1000 cycles", label, TIMER_LOAD_MIN));

    settle(20000, label);
    wait_queue_drained(q, 10000, label);
  endtask

  // timer interrupts of one queue while the completion load of sixteen others changes
  task automatic run_timerload();
    int q;
    watchdog_cycles = cycle + 200000;
    power_on();
    check_identity();
    start_traffic();
    for (int f = 0; f < 8; f++) begin
      setup_function(f, 32, 7 + f % 4);
      for (int k = 0; k < 2; k++) begin
        int load_q;
        load_q = queue_of(f, k);
        setup_queue(load_q, 5, 5, 31, 1, 1 + load_q % 4, 0);
        activate(load_q, 0, 4, 8, 64, 128);
        load_queues.push_back(load_q);
      end
    end
    q = 15 * 8 + 5;
    setup_function(15, 8, 3);
    setup_queue(q, 5, 5, 31, 1, 255, 1);
    activate(q, 0, 1, 1, 64, 64);
    repeat (200) @(negedge clk);

    // short units
    timer_load_case(q, 3, -600, -1, "full load throughout");
    timer_load_case(q, 12, -600, 1500, "full load for the first 1500 cycles");
    timer_load_case(q, 12, 2600, -1, "idle, full load from cycle 2600");
    timer_load_case(q, 1, 100, -1, "idle, full load from cycle 100");

    // long units, at an even and an odd threshold
    timer_load_case(q, 128, -600, 6000, "full load for the first 6000 cycles");
    timer_load_case(q, 129, 32500, -1, "idle, full load from cycle 32500");

    stop_producing();
    drain(30000, "timerload");
    check_error_registers();
  endtask

  // directed ordering cases
  task automatic run_ordering();
    int q;
    longint delivered;
    longint units[3];
    longint total_units;
    int weights[3];
    int lengths[3];
    int functions[3];
    bit [15:0] written_round[3];
    longint written_units[3];
    real expected_share;
    real measured_share;
    int quantum_sum;
    watchdog_cycles = 200000;
    power_on();
    check_identity();
    start_traffic();

    // doorbells during fetch of the same queue, then back-to-back grants to a one-queue function
    q = 10 * 8 + 4;
    setup_function(10, 64, 6);
    setup_queue(q, 6, 6, 63, 1, 2, 0);
    activate(q, 0, 1, 60, 64, 256);
    for (int n = 0; n < 150; n++) begin
      while (model.host_free_slots(q) == 0) @(negedge clk);
      produce(q, 1);
      repeat (random.range(1, 6)) @(negedge clk);
    end
    wait_until_delivered(q, 150, 4000, "doorbells during fetch");
    settle(4000, "doorbells during fetch");
    produce(q, 40);
    wait_until_delivered(q, 190, 4000, "back-to-back grants");
    settle(4000, "back-to-back grants");

    // one busy queue with a doorbell for every entry
    q = 11 * 8;
    setup_function(11, 128, 8);
    setup_queue(q, 7, 7, 127, 1, 8, 0);
    activate(q, 1 << 30, 1, 64, 64, 64);
    consume_batch[q] = 8;
    consume_idle[q] = 100;
    repeat (1000) @(negedge clk);
    delivered = deliveries_by_queue[q];
    repeat (3000) @(negedge clk);
    figure("hot_queue_entries_per_kcycle", (deliveries_by_queue[q] - delivered) * 1000 / 3000);
    if ((deliveries_by_queue[q] - delivered) * 1000 / 3000 < 300)
      fail("wqe", $sformatf("one busy queue with a doorbell per entry delivered %0d entries in 3000 cycles",
                            deliveries_by_queue[q] - delivered));
    to_produce[q] = 0;
    settle(6000, "busy queue");

    // completions of one queue from several lanes, head doorbells in the same cycles
    q = 12 * 8 + 3;
    setup_function(12, 64, 6);
    setup_queue(q, 5, 3, 7, 1, 3, 0);
    activate(q, 210, 7, 7, 64, 64);
    consume_batch[q] = 1;
    consume_idle[q] = 1;
    engine_latency_min = 0;
    engine_latency_max = 2;
    while (deliveries_by_queue[q] < 210 && !finished) begin
      longint start;
      engine_hold = 1;
      start = cycle;
      while (u_engine.held() < 7 && deliveries_by_queue[q] < 210 && cycle - start < 2000) @(negedge clk);
      engine_hold = 0;
      repeat (30) @(negedge clk);
    end
    settle(6000, "completions from several lanes");
    engine_latency_min = 5;
    engine_latency_max = 20;

    // bandwidth shares with unequal lengths and weights
    functions = '{20, 21, 22};
    weights = '{2, 2, 4};
    lengths = '{4096, 64, 512};
    quantum_sum = 0;
    foreach (functions[i]) begin
      setup_function(functions[i], 64, weights[i]);
      read_function_round(functions[i], weights[i], written_round[i]);
      written_units[i] = model.fs[functions[i]].units_delivered;
      setup_queue(functions[i] * 8, 6, 6, 63, 1, 4, 0);
      activate(functions[i] * 8, 1 << 30, 8, 48, lengths[i], lengths[i]);
      quantum_sum += 1 << weights[i];
    end
    repeat (1500) @(negedge clk);
    foreach (functions[i]) units[i] = model.fs[functions[i]].units_delivered;
    repeat (9000) @(negedge clk);
    total_units = 0;
    foreach (functions[i]) begin
      units[i] = model.fs[functions[i]].units_delivered - units[i];
      total_units += units[i];
    end
    foreach (functions[i]) begin
      expected_share = real'(1 << weights[i]) / real'(quantum_sum);
      measured_share = total_units == 0 ? 0.0 : real'(units[i]) / real'(total_units);
      note($sformatf("function %0d weight %0d length %0d: %0d units, share %0.3f, model %0.3f", functions[i],
                     weights[i], lengths[i], units[i], measured_share, expected_share));
      if (measured_share < 0.75 * expected_share || measured_share > 1.25 * expected_share)
        fail("wqe", $sformatf("function %0d took %0.3f of the bandwidth, the model gives %0.3f", functions[i],
                              measured_share, expected_share));
    end
    stop_producing();
    drain(20000, "ordering");
    foreach (functions[i])
      check_function_rounds(functions[i], weights[i], written_round[i],
                            model.fs[functions[i]].units_delivered - written_units[i], "bandwidth shares");
    check_error_registers();
  endtask

  // the last round that a write of function state B has just set; the deficit must be the new quantum
  task automatic read_function_round(input int f, input int weight_log2, output bit [15:0] last_round);
    bit [127:0] word;
    ctx_read(TARGET_FUNCTION_B, f, word);
    last_round = word[43:28];
    if ($signed(word[27:4]) != 24'sd1 <<< weight_log2)
      fail("ahb", $sformatf("function %0d: deficit %0d after a write of state B, the quantum is %0d", f,
                            $signed(word[27:4]), 1 << weight_log2));
  endtask

  // Each charge replenishes one quantum for every round since the last round stored in B, caps the
  // result at one quantum, subtracts the charge and stores the current round (Specification, Deficit
  // and quota). From a write of B (deficit one quantum, last round R0) to the last charge (last round
  // R1, deficit D), the units charged can therefore not exceed one quantum for each of the R1 - R0
  // rounds plus the quantum of the write less D: a last round stored late, or an extra round of
  // replenishment, breaks it. Read with nothing in flight.
  task automatic check_function_rounds(input int f, input int weight_log2, input bit [15:0] written_round,
                                       input longint units, input string phase);
    bit [127:0] word;
    bit [15:0] rounds;
    longint quantum;
    longint deficit;
    longint allowed;
    ctx_read(TARGET_FUNCTION_B, f, word);
    rounds = word[43:28] - written_round;
    quantum = longint'(1) << weight_log2;
    deficit = longint'($signed(word[27:4]));
    allowed = quantum * longint'(rounds) + quantum - deficit;
    note($sformatf("%s: function %0d charged %0d units in %0d rounds since its state B write, deficit %0d, at most %0d allowed",
                   phase, f, units, rounds, deficit, allowed));
    if (units > allowed)
      fail("wqe", $sformatf("%s: function %0d was charged %0d units in %0d rounds at a quantum of %0d and ended at a deficit of %0d, more than the %0d the rounds allow",
                            phase, f, units, rounds, quantum, deficit, allowed));
  endtask

  // completions dropped for disabled completion queues on every lane, beside posted ones, until the drop counter saturates
  task automatic run_drops();
    int drop_queues[$];
    longint start;
    longint remaining;
    watchdog_cycles = 300000;
    read_latency_min = 10;
    read_latency_max = 40;
    engine_latency_min = 4;
    engine_latency_max = 40;
    write_latency_min = 4;
    write_latency_max = 20;
    power_on();
    check_identity();
    start_traffic();
    for (int f = 40; f < 56; f++) begin
      int q;
      q = queue_of(f, 0);
      setup_function(f, 64, 6);
      if (f % 8 == 7) begin
        setup_queue(q, 5, 5, 31, 1, 2, 0);
        activate(q, 1500, 8, 16, 64, 64);
      end else begin
        // credit beyond the ring, because a dropped completion returns none
        setup_queue(q, 5, 4, 100000, 1, 1, 0);
        model.cq[q].enable = 0;
        ctx_write(TARGET_CQ, q, model.cq[q].context_word());
        activate(q, 4686, 8, 16, 64, 64);
        drop_queues.push_back(q);
      end
    end

    start = cycle;
    do begin
      repeat (500) @(negedge clk);
      remaining = 0;
      foreach (drop_queues[i]) remaining += to_produce[drop_queues[i]];
    end while (remaining != 0 && cycle - start < 250000 && !finished);
    stop_producing();
    drain(30000, "drops");
    note($sformatf("%0d completions dropped and %0d posted in %0d cycles", model.cq_drop_count, model.posts,
                   cycle - start));
    if (model.cq_drop_count != 16'hFFFF)
      fail("cpl", $sformatf("%0d completions dropped, too few to reach the counter's saturation", model.cq_drop_count));
    check_error_registers();
  endtask

  // review cases and protocol model counterexamples
  task automatic run_review();
    int q_zero;
    int q_credit;
    int q_one;
    int q_held;
    int q_after;
    int q_split;
    int q_void;
    int q_error;
    int q_other;
    int held_xid;
    int idle_queues[2];
    bit [127:0] word;
    bit [31:0] status;
    longint start;
    idle_queues = '{0, 3};
    watchdog_cycles = 250000;
    power_on();
    check_identity();

    // a queue rung before the first grant stays pending while rows of disabled queues in its bank change after it
    // the disabled queues' rows are never written, so the host's ring size lives in the model alone
    for (int f = 84; f < 88; f++) begin
      setup_function(f, 16, 4);
      setup_queue(f * 8 + 1, 4, 4, 15, 1, 1, 0);
      activate(f * 8 + 1, 0, 1, 8, 64, 64);
      foreach (idle_queues[k]) model.configure_sq(f * 8 + idle_queues[k], 4, 15, 0);
    end
    for (int f = 84; f < 88; f++) produce(f * 8 + 1, 2);
    for (int f = 84; f < 88; f++)
      foreach (idle_queues[k]) produce(f * 8 + idle_queues[k], 1);
    while (doorbell_backlog() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
    for (int f = 84; f < 88; f++)
      foreach (idle_queues[k]) ctx_read_unwritten(TARGET_SQ, f * 8 + idle_queues[k]);
    start_traffic();
    for (int f = 84; f < 88; f++) wait_until_delivered(f * 8 + 1, 2, 3000, "queue rung before the first grant");
    settle(5000, "queues rung before the first grant");
    deactivate_all();

    // a queue without credit beside one with credit, in one function
    q_zero = 30 * 8;
    q_credit = 30 * 8 + 1;
    setup_function(30, 16, 4);
    setup_queue(q_zero, 4, 3, 0, 1, 1, 0);
    setup_queue(q_credit, 4, 3, 7, 1, 1, 0);
    activate(q_zero, 4, 4, 8, 64, 64);
    activate(q_credit, 4, 4, 8, 64, 64);
    wait_until_delivered(q_credit, 4, 3000, "queue with credit");
    repeat (1000) @(negedge clk);
    if (fetches_by_queue[q_zero] != 0) fail("rm_ar", "queue without credit was fetched");

    // one queue, two entries, credit 1, quota 2, both grants in flight before the first head read
    q_one = 31 * 8;
    read_latency_min = 200;
    read_latency_max = 200;
    setup_function(31, 2, 4);
    setup_queue(q_one, 4, 3, 1, 1, 1, 0);
    activate(q_one, 2, 2, 8, 64, 64);
    consume_paused[q_one] = 1;
    wait_until_delivered(q_one, 1, 3000, "credit 1");
    repeat (1000) @(negedge clk);
    if (fetches_by_queue[q_one] != 1)
      fail("rm_ar", $sformatf("queue with credit 1 fetched %0d entries before a credit returned",
                              fetches_by_queue[q_one]));
    consume_paused[q_one] = 0;
    wait_until_delivered(q_one, 2, 3000, "credit returned");
    read_latency_min = 20;
    read_latency_max = 60;

    // credit given by software reaches the queue that had none
    ctx_read(TARGET_SQ, q_zero, word);
    word[119:103] = 17'd4;
    model.sq[q_zero].credit = 4;
    ctx_write(TARGET_SQ, q_zero, word);
    wait_until_delivered(q_zero, 4, 3000, "credit written by software");
    settle(5000, "credit cases");

    // quiesce must not report idle while the FC engine holds an exchange
    q_held = 32 * 8;
    setup_function(32, 16, 4);
    setup_queue(q_held, 4, 4, 15, 1, 1, 0);
    engine_hold = 1;
    activate(q_held, 3, 3, 8, 64, 64);
    start = cycle;
    while (model.exchanges.num() < 3 && cycle - start < 3000) @(negedge clk);
    held_xid = -1;
    foreach (model.exchanges[xid]) held_xid = xid;
    set_control(1, 1);
    start = cycle;
    while (cycle - start < 1500) begin
      reg_read(REG_STATUS, status);
      if (status[2]) begin
        fail("ahb", $sformatf("STATUS reports idle while the FC engine holds %0d exchanges", u_engine.held()));
        break;
      end
    end
    engine_hold = 0;
    wait_status(2, 1, 4000, "idle once the held exchanges completed");

    // after that reset an exchange ID given out again completes for its new owner
    core_reset_pulse(RESET_CYCLES, 0);
    wait_sweep();
    deactivate_all();
    q_after = 36 * 8 + 5;
    setup_function(36, 16, 4);
    setup_queue(q_after, 4, 4, 15, 1, 1, 0);
    activate(q_after, 6, 1, 8, 64, 64);
    start_traffic();
    wait_until_delivered(q_after, 6, 3000, "after the quiesced reset");
    note($sformatf("exchange %0d was held before the reset", held_xid));
    settle(5000, "quiesced reset");

    // quiesce set between the two beats: the value beat is still taken, then the reset
    q_split = 33 * 8;
    setup_function(33, 16, 4);
    setup_queue(q_split, 4, 4, 15, 1, 1, 0);
    activate(q_split, 0, 4, 8, 64, 64);
    settle(5000, "before the doorbell split by quiesce");
    host_enabled = 0;
    begin
      bit [511:0] data;
      int slot;
      int tail;
      slot = int'(model.sq[q_split].host_produced % model.sq[q_split].size());
      data = make_entry(q_split);
      tail = model.host_write_entry(q_split, data);
      u_read.write_entry(model.sq[q_split].base + 64'(slot) * 64, data);
      u_doorbell.push_beat(offset_of(q_split, 0));
      start = cycle;
      while (!db_second && cycle - start < 200) @(negedge clk);
      if (!db_second) fail("db", "offset beat not taken");
      set_control(1, 1);
      u_doorbell.push_beat(32'(tail));
      start = cycle;
      while (db_second && cycle - start < 200) @(negedge clk);
      if (db_second) fail("db", "value beat refused after quiesce was set between the beats");
    end
    wait_status(2, 1, 4000, "idle after the split doorbell");
    core_reset_pulse(RESET_CYCLES, 0);
    wait_sweep();
    foreach (active[i]) begin
      ctx_read(TARGET_CQ, active[i], word);
      word[101] = 1;
      model.cq[active[i]].enable = 1;
      ctx_write(TARGET_CQ, active[i], word);
      ctx_read(TARGET_SQ, active[i], word);
      word[101] = 1;
      model.sq[active[i]].enable = 1;
      ctx_write(TARGET_SQ, active[i], word);
    end
    start_traffic();
    for (int n = 0; n < 3; n++) produce(q_split, 1);
    wait_until_delivered(q_split, deliveries_by_queue[q_split] + 4, 3000, "pairs after the quiesced reset");
    settle(5000, "after the doorbell split by quiesce");

    // core reset between the two beats, with the sender reset as well
    host_enabled = 0;
    begin
      bit [511:0] data;
      int slot;
      slot = int'(model.sq[q_split].host_produced % model.sq[q_split].size());
      data = make_entry(q_split);
      void'(model.host_write_entry(q_split, data));
      u_read.write_entry(model.sq[q_split].base + 64'(slot) * 64, data);
      u_doorbell.push_beat(offset_of(q_split, 0));
    end
    start = cycle;
    while (!db_second && cycle - start < 200) @(negedge clk);
    if (!db_second) fail("db", "first beat of the split doorbell not taken");
    repeat (2) @(negedge clk);
    core_reset_pulse(RESET_CYCLES, 1);
    forget_host();
    wait_sweep();
    deactivate_all();
    setup_queue(q_split, 4, 4, 15, 1, 1, 0);
    activate(q_split, 0, 4, 8, 64, 64);
    start_traffic();
    for (int n = 0; n < 3; n++) produce(q_split, 1);
    wait_until_delivered(q_split, deliveries_by_queue[q_split] + 3, 3000, "doorbells after the split one");
    settle(5000, "after the split doorbell");

    // a void grant at quota must not block the function
    q_void = 34 * 8;
    setup_function(34, 2, 4);
    setup_queue(q_void, 4, 4, 15, 1, 1, 0);
    activate(q_void, 0, 1, 8, 64, 64);
    consume_batch[q_void] = 1;
    for (int n = 0; n < 18; n++) begin
      if (n == 12) set_quota(34, 1);
      produce(q_void, 1);
      wait_until_delivered(q_void, deliveries_by_queue[q_void] + 1, 600, "void grant at quota");
      settle(2000, "void grant at quota");
    end

    // two grants queued behind a read error both come back
    q_error = 37 * 8;
    q_other = 37 * 8 + 1;
    setup_function(37, 2, 4);
    setup_queue(q_error, 4, 4, 15, 1, 1, 0);
    setup_queue(q_other, 4, 4, 15, 1, 1, 0);
    activate(q_error, 0, 2, 8, 64, 64);
    activate(q_other, 0, 1, 8, 64, 64);
    for (int latency = 1; latency <= 6; latency++) begin
      int slot;
      read_latency_min = latency;
      read_latency_max = latency;
      slot = int'(model.sq[q_error].host_produced % model.sq[q_error].size());
      u_read.inject_error(model.sq[q_error].base + 64'(slot) * 64, 0);
      produce(q_error, 2);
      start = cycle;
      while (!model.sq[q_error].error && cycle - start < 2000) @(negedge clk);
      settle(3000, "grants behind a read error");
      produce(q_other, 1);
      wait_until_delivered(q_other, deliveries_by_queue[q_other] + 1, 2000, "function after a read error");
      settle(3000, "function after a read error");
      ctx_read(TARGET_FUNCTION_A, 37, word);
      if (word[25:13] != 0)
        fail("ahb", $sformatf("function 37 outstanding reads %0d with nothing in flight (read latency %0d)",
                              word[25:13], latency));
      ctx_read(TARGET_SQ, q_error, word);
      word[101] = 1;
      word[102] = 0;
      model.sq[q_error].enable = 1;
      model.sq[q_error].error = 0;
      ctx_write(TARGET_SQ, q_error, word);
      settle(3000, "queue enabled after a read error");
    end
    read_latency_min = 20;
    read_latency_max = 60;

    stop_producing();
    drain(20000, "review");
    check_error_registers();
  endtask

  // void queue: two functions in deep debt void at the check every few rounds, while read errors and
  // function-state reads hold side stream A and grants to a queue with one credit come back void,
  // so that up to four voids of three functions wait in the arbiter's queue at once, and the queue
  // shifts while it is full (its entries then stand for different functions, so an entry lost or
  // repeated in the shift leaves a function's outstanding count wrong)
  localparam int VOID_ERROR_FUNCTION = 50;
  localparam int VOID_CREDIT_FUNCTION = 51;
  localparam int VOID_DEBT_FUNCTION = 55;
  localparam int VOID_DEBT2_FUNCTION = 56;
  localparam int VOID_READ_FUNCTION = 60;

  task automatic void_window(input int offset, input int latency, input int error_entries);
    bit [127:0] word;
    string phase;
    int e_queue;
    int f_queue;
    longint delivered;
    e_queue = VOID_ERROR_FUNCTION * 8;
    f_queue = VOID_CREDIT_FUNCTION * 8;
    read_latency_min = latency;
    read_latency_max = latency;
    delivered = deliveries_by_queue[f_queue];
    repeat (offset) @(negedge clk);

    for (int n = 0; n < error_entries; n++) begin
      int slot;
      slot = int'((model.sq[e_queue].host_produced + n) % model.sq[e_queue].size());
      u_read.inject_error(model.sq[e_queue].base + 64'(slot) * 64, 0);
    end
    produce(e_queue, error_entries);
    produce(f_queue, 4);
    repeat (4) ctx_read(TARGET_FUNCTION_A, VOID_READ_FUNCTION, word);

    wait_until_delivered(f_queue, delivered + 4, 4000, "one-credit queue beside the void queue");
    wait_queue_drained(f_queue, 4000, "one-credit queue beside the void queue");

    // entries left behind the first error are fetched once the queue is enabled again, and fail too
    for (int n = 0; n <= error_entries; n++) begin
      longint start;
      start = cycle;
      while (!model.sq[e_queue].error && model.sq[e_queue].host_produced != model.sq[e_queue].retired &&
             cycle - start < 2000)
        @(negedge clk);
      if (!model.sq[e_queue].error) break;
      ctx_read(TARGET_SQ, e_queue, word);
      word[101] = 1;
      word[102] = 0;
      model.sq[e_queue].enable = 1;
      model.sq[e_queue].error = 0;
      ctx_write(TARGET_SQ, e_queue, word);
      repeat (100) @(negedge clk);
    end
    wait_queue_drained(e_queue, 4000, "queue enabled again after its read errors");

    // both functions are idle now, so every void of theirs has returned its count; the function in
    // debt is left out, because one of its grants may be on its way to the check
    phase = $sformatf("void window at offset %0d, read latency %0d, %0d read errors", offset, latency, error_entries);
    check_function_outstanding(VOID_ERROR_FUNCTION, phase);
    check_function_outstanding(VOID_CREDIT_FUNCTION, phase);
  endtask

  task automatic check_function_outstanding(input int f, input string phase);
    bit [127:0] word;
    ctx_read(TARGET_FUNCTION_A, f, word);
    if (word[25:13] != 13'(model.fs[f].outstanding))
      fail("ahb", $sformatf("%s: function %0d outstanding reads %0d, the model expects %0d", phase, f, word[25:13],
                            model.fs[f].outstanding));
  endtask

  task automatic run_voids();
    int debt_queue;
    watchdog_cycles = 300000;
    power_on();
    start_traffic();

    // the function whose state A the windows read is written first, so that the reads return known data
    setup_function(VOID_READ_FUNCTION, 4, 4);
    setup_function(VOID_ERROR_FUNCTION, 4, 4);
    setup_queue(VOID_ERROR_FUNCTION * 8, 6, 4, 15, 1, 1, 0);
    activate(VOID_ERROR_FUNCTION * 8, 0, 4, 8, 64, 64);
    setup_function(VOID_CREDIT_FUNCTION, 4, 4);
    setup_queue(VOID_CREDIT_FUNCTION * 8, 6, 4, 1, 1, 1, 0);
    activate(VOID_CREDIT_FUNCTION * 8, 0, 4, 8, 64, 64);
    consume_batch[VOID_CREDIT_FUNCTION * 8] = 1;

    // a quantum of one 64-byte unit against entries of 1 MiB leaves a debt of thousands of rounds, and the
    // grants in flight when the first charge lands overshoot the quantum by at most the quota
    debt_queue = VOID_DEBT_FUNCTION * 8;
    setup_function(VOID_DEBT_FUNCTION, 4, 0);
    setup_queue(debt_queue, 5, 5, 31, 1, 1, 0);
    activate(debt_queue, 0, 8, 16, 1 << 20, 1 << 20);
    produce(debt_queue, 8);
    setup_function(VOID_DEBT2_FUNCTION, 4, 0);
    setup_queue(VOID_DEBT2_FUNCTION * 8, 5, 5, 31, 1, 1, 0);
    activate(VOID_DEBT2_FUNCTION * 8, 0, 8, 16, 1 << 20, 1 << 20);
    produce(VOID_DEBT2_FUNCTION * 8, 8);
    wait_until_delivered(debt_queue, 1, 3000, "entry that puts its function in debt");
    repeat (300) @(negedge clk);
    if (deliveries_by_queue[debt_queue] > 4)
      fail("wqe", $sformatf("function %0d delivered %0d entries on a quantum of one unit, more than its quota of 4",
                            VOID_DEBT_FUNCTION, deliveries_by_queue[debt_queue]));

    for (int latency = 2; latency <= 4; latency += 2)
      for (int errors = 2; errors <= 4; errors += 2)
        for (int offset = 0; offset < 40; offset += 3) void_window(offset, latency, errors);

    // a write of B resets the deficit to one quantum of 2^15 units, which repays the debt
    ctx_write(TARGET_FUNCTION_B, VOID_DEBT_FUNCTION, 128'(15));
    model.fs[VOID_DEBT_FUNCTION].weight_log2 = 15;
    ctx_write(TARGET_FUNCTION_B, VOID_DEBT2_FUNCTION, 128'(15));
    model.fs[VOID_DEBT2_FUNCTION].weight_log2 = 15;
    read_latency_min = 20;
    read_latency_max = 60;
    wait_until_delivered(debt_queue, 8, 5000, "function whose debt was repaid");
    wait_until_delivered(VOID_DEBT2_FUNCTION * 8, 8, 5000, "second function whose debt was repaid");
    stop_producing();
    drain(20000, "voids");
    // with nothing in flight, every void of the two functions in debt has returned its count too
    check_function_outstanding(VOID_DEBT_FUNCTION, "voids, after the drain");
    check_function_outstanding(VOID_DEBT2_FUNCTION, "voids, after the drain");
    check_error_registers();
  endtask

  // completion writes and full check of CQ rows written with indices above the ring size

  longint aw_handshakes;
  bit [63:0] aw_first_address;

  always @(posedge clk)
    if (rst_n && wm_awvalid === 1'b1 && wm_awready === 1'b1) begin
      if (aw_handshakes == 0) aw_first_address = wm_awaddr;
      aw_handshakes++;
    end

  // the row takes the indices as given, and the model holds them masked to the ring
  task automatic setup_cq_indices(input int q, input int tail, input int head, input int credit);
    bit [127:0] word;
    model.configure_cq(q, 4, 1, 1, 0);
    model.configure_moderation(q, 1, 0);
    model.cq[q].tail = tail & model.cq[q].mask();
    model.cq[q].head = head & model.cq[q].mask();
    model.cq[q].host_head = model.cq[q].head;
    word = model.cq[q].context_word();
    word[79:64] = 16'(tail);
    word[95:80] = 16'(head);
    ctx_write(TARGET_CQ, q, word);
    ctx_write(TARGET_MODERATION, q, 128'(model.cq[q].moderation_word()));
    ctx_read(TARGET_CQ, q, word);
    note($sformatf("queue %0d: CQ written with tail %h head %h, reads back tail %h head %h", q, tail, head,
                   word[79:64], word[95:80]));
    if (word[79:64] != 16'(model.cq[q].tail) || word[95:80] != 16'(model.cq[q].head))
      fail("ahb", $sformatf("queue %0d: CQ written with tail %h and head %h at size_log2 4 reads back tail %h and head %h, expected %h and %h",
                            q, tail, head, word[79:64], word[95:80], model.cq[q].tail, model.cq[q].head));
    model.configure_sq(q, 4, credit, 0);
    model.sq[q].enable = 1;
    ctx_write(TARGET_SQ, q, sq_word(q, 4, credit, 1));
  endtask

  task automatic run_cq_indices();
    int q;
    longint posted;
    longint dropped;
    bit [63:0] expected;
    watchdog_cycles = 40000;
    read_latency_min = 30;
    read_latency_max = 30;
    power_on();
    check_identity();
    start_traffic();

    // three entries through a CQ whose tail and head lie far above its sixteen slots
    q = 14 * 8 + 2;
    setup_function(14, 16, 4);
    setup_cq_indices(q, 'h1235, 'h4565, 15);
    activate(q, 0, 3, 8, 64, 64);
    consume_paused[q] = 1;
    aw_handshakes = 0;
    produce(q, 3);
    wait_until_delivered(q, 3, 3000, "CQ written above its size");
    settle(5000, "CQ written above its size");
    expected = model.cq[q].base + 64'h50;
    note($sformatf("queue %0d: %0d completion writes, the first to %h, base %h", q, aw_handshakes,
                   aw_first_address, model.cq[q].base));
    if (aw_handshakes == 0) fail("wm_aw", $sformatf("queue %0d: no completion written", q));
    else if (aw_first_address != expected)
      fail("wm_aw", $sformatf("queue %0d: first completion written to %h, %0d bytes from the base %h, expected slot 5 at %h",
                              q, aw_first_address, aw_first_address - model.cq[q].base, model.cq[q].base,
                              expected));
    deactivate_all();

    // two free slots between the written tail and head, four entries with credit for them all
    q = 14 * 8 + 3;
    setup_cq_indices(q, 'h0005, 'h4568, 4);
    activate(q, 0, 4, 8, 64, 64);
    consume_paused[q] = 1;
    posted = model.cq[q].posts;
    dropped = model.cq_drop_count;
    aw_handshakes = 0;
    produce(q, 4);
    wait_until_delivered(q, 4, 3000, "CQ with two free slots");
    settle(5000, "CQ with two free slots");
    note($sformatf("queue %0d: %0d completion writes and %0d drops for four completions", q, aw_handshakes,
                   model.cq_drop_count - dropped));
    if (aw_handshakes != 2 || model.cq[q].posts - posted != 2)
      fail("wm_aw", $sformatf("queue %0d: %0d completions written with two slots free between tail 5 and head 8, expected 2 and two drops",
                              q, aw_handshakes));

    drain(10000, "CQ indices");
    check_error_registers();
  endtask

  // STATUS.idle under quiesce while a moderation timer runs, then irq_ready held low

  task automatic idle_timer_case(input int q, input int threshold, input int entries);
    bit [31:0] status;
    longint idle_limit;
    longint window;
    longint idle_read;
    longint rose;
    longint quiesce_cycle;
    longint first_response;
    string label;
    label = $sformatf("timer threshold %0d, %0d %s", threshold, entries, entries == 1 ? "entry" : "entries");
    setup_queue(q, 4, 4, 15, 1, 255, threshold);
    activate(q, 0, entries, 8, 64, 64);
    consume_paused[q] = 1;
    produce(q, entries);
    while ((model.cq[q].visible.num() < entries || model.cq[q].writes_open != 0) && !finished) @(negedge clk);
    first_response = model.cq[q].oldest_unreported;

    // The timer started at the first write response, before quiesce, and its message is taken within
    // the latest time of its window while irq_ready is high. Idle then needs only the status crossing.
    idle_limit = timer_latest(threshold) + 256;
    quiesce_cycle = cycle;
    set_control(1, 1);
    if (model.cq[q].last_irq_cycle >= first_response)
      fail("bench", $sformatf("%s: the timer interrupt came %0d cycles after the first write response, before quiesce",
                              label, model.cq[q].last_irq_cycle - first_response));
    wait_status(2, 1, int'(idle_limit), label);
    idle_read = cycle;
    force irq_ready = 1'b0;
    note($sformatf("%s: STATUS.idle read 1 %0d cycles after quiesce, %0d cycles after the first write response",
                   label, idle_read - quiesce_cycle, idle_read - first_response));

    window = 2 * timer_latest(threshold);
    rose = -1;
    while (cycle - idle_read < window && rose < 0) begin
      @(posedge clk);
      if (irq_valid === 1'b1) rose = cycle - idle_read;
    end
    if (rose >= 0) begin
      reg_read(REG_STATUS, status);
      fail("irq", $sformatf("%s: irq_valid rose %0d cycles after STATUS.idle read 1 under quiesce, STATUS now %h",
                            label, rose, status));
    end else begin
      note($sformatf("%s: no interrupt message in the %0d cycles after STATUS.idle read 1", label, window));
    end
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail("ahb", $sformatf("%s: STATUS reads %h at the end of the window, idle no longer set", label, status));

    release irq_ready;
    set_control(1, 0);
    consume_paused[q] = 0;
    wait_queue_drained(q, 20000, label);
  endtask

  task automatic run_idle_timer();
    int thresholds[2];
    watchdog_cycles = 300000;
    read_latency_min = 30;
    read_latency_max = 30;
    engine_latency_min = 5;
    engine_latency_max = 5;
    thresholds = '{1, 8};
    power_on();
    check_identity();
    start_traffic();
    setup_function(16, 8, 4);
    foreach (thresholds[i])
      for (int entries = 1; entries <= 3; entries++) idle_timer_case(16 * 8 + i * 3 + entries - 1, thresholds[i], entries);
    drain(20000, "idle with a running timer");
    check_error_registers();
  endtask

  // deficit round robin over long windows, with the rounds counted from ROUND read every 1,000 cycles

  localparam int ROUND_READ_CYCLES = 1000;

  longint rounds_counted;
  bit [15:0] round_read_last;

  task automatic start_rounds(input bit [15:0] from_round);
    bit [31:0] data;
    reg_read(REG_ROUND, data);
    rounds_counted = longint'(16'(data[15:0] - from_round));
    round_read_last = data[15:0];
  endtask

  // ROUND wraps at 2^16, far more rounds than end between two reads
  task automatic count_rounds();
    bit [31:0] data;
    reg_read(REG_ROUND, data);
    rounds_counted += longint'(16'(data[15:0] - round_read_last));
    round_read_last = data[15:0];
  endtask

  // The model counts a grant at its AR handshake, up to six grants after the arbiter does, so a function or
  // queue within six of its limit is taken as held back.
  localparam int GRANTS_BEFORE_AR = 6;

  // Three backlogged functions of quanta 16, 32 and 64 units, two queue pairs each. The Specification
  // (Deficit and quota) gives the ratio of the quanta only over many rounds, and its error bound does not
  // grow with them, so over the window each share is held to 10% of its quantum's share. An arbiter that
  // grants one entry a round whatever the weight misses that by far more. Each function's units are also
  // held to the bound itself, which holds only while neither the quota nor the completion credit holds
  // the function back, so every cycle of the window is checked for both.
  task automatic run_drr_shares(input int length);
    int functions[3];
    int weights[3];
    longint units[3];
    longint at_quota[3];
    longint no_credit[3];
    int in_flight[3];
    longint total_units;
    longint start;
    longint quantum;
    longint expected_units;
    longint bound;
    real expected_share;
    real measured_share;
    int quantum_sum;
    int quota;
    int credit;
    int charge;
    watchdog_cycles = 150000;
    read_latency_min = 30;
    read_latency_max = 30;
    engine_latency_min = 5;
    engine_latency_max = 40;
    functions = '{24, 25, 26};
    weights = '{4, 5, 6};
    // 8,191 is the largest quota the field holds, above the 4,096 exchange IDs with the tracker's reads and
    // above the 8,190 credits of a function's two CQs, so no function can reach it
    quota = 8191;
    if ($value$plusargs("drr_quota=%d", quota) && (quota < 1 || quota > 8191)) begin
      fail("bench", $sformatf("+drr_quota=%0d does not fit the 13-bit quota field", quota));
      return;
    end
    credit = 4095;
    if ($value$plusargs("drr_credit=%d", credit) && (credit < 1 || credit > 4095)) begin
      fail("bench", $sformatf("+drr_credit=%0d is more than a CQ of 4,096 slots takes", credit));
      return;
    end
    charge = charge_of(32'(length));
    power_on();
    check_identity();
    start_traffic();
    quantum_sum = 0;
    foreach (functions[i]) begin
      setup_function(functions[i], quota, weights[i]);
      quantum_sum += 1 << weights[i];
      for (int k = 0; k < 2; k++) begin
        int q;
        q = queue_of(functions[i], k);
        setup_queue(q, 10, 12, credit, 1, 16, 0);
        activate(q, 1 << 30, 32, 256, length, length);
        consume_batch[q] = 32;
        consume_idle[q] = 64;
      end
    end
    repeat (5000) @(negedge clk);

    start_rounds(16'd0);
    rounds_counted = 0;
    foreach (functions[i]) begin
      units[i] = model.fs[functions[i]].units_delivered;
      at_quota[i] = 0;
      no_credit[i] = 0;
      in_flight[i] = 0;
    end
    start = cycle;
    for (int k = 1; k <= 40; k++) begin
      while (cycle < start + longint'(k) * ROUND_READ_CYCLES) begin
        @(negedge clk);
        foreach (functions[i]) begin
          int fetched;
          bit starved;
          fetched = 0;
          starved = 0;
          for (int pair = 0; pair < 2; pair++) begin
            submission_queue queue;
            queue = model.sq[queue_of(functions[i], pair)];
            fetched += queue.undelivered();
            if (queue.unfetched() != 0 && queue.credit <= GRANTS_BEFORE_AR) starved = 1;
          end
          if (model.fs[functions[i]].outstanding + GRANTS_BEFORE_AR >= quota) at_quota[i]++;
          if (starved) no_credit[i]++;
          if (fetched > in_flight[i]) in_flight[i] = fetched;
        end
      end
      count_rounds();
    end
    total_units = 0;
    foreach (functions[i]) begin
      units[i] = model.fs[functions[i]].units_delivered - units[i];
      total_units += units[i];
    end
    note($sformatf("%0d lanes, entries of %0d bytes: %0d rounds in %0d cycles", LANES, length, rounds_counted,
                   cycle - start));
    figure("drr_rounds", rounds_counted);
    foreach (functions[i]) begin
      quantum = longint'(1) << weights[i];
      expected_units = rounds_counted * quantum;
      // in flight: the most entries seen between AR and delivery plus the grants ahead of the AR, counted
      // twice, once for the charges that trail the grants and once for the deliveries that trail the charges
      bound = quantum + 2 * longint'(in_flight[i] + GRANTS_BEFORE_AR) * longint'(charge);
      expected_share = real'(quantum) / real'(quantum_sum);
      measured_share = total_units == 0 ? 0.0 : real'(units[i]) / real'(total_units);
      note($sformatf("function %0d quantum %0d: %0d units, %0d rounds x quantum %0d, share %0.3f of %0.3f, %0.3f x the first function's",
                     functions[i], quantum, units[i], rounds_counted, expected_units, measured_share, expected_share,
                     units[0] == 0 ? 0.0 : real'(units[i]) / real'(units[0])));
      note($sformatf("function %0d quantum %0d: quota %0d, at quota in %0d cycles, a queue without credit in %0d cycles, at most %0d entries in flight",
                     functions[i], quantum, quota, at_quota[i], no_credit[i], in_flight[i]));
      figure($sformatf("drr_units_quantum%0d", quantum), units[i]);
      figure($sformatf("drr_held_cycles_quantum%0d", quantum), at_quota[i] + no_credit[i]);
      figure($sformatf("drr_in_flight_quantum%0d", quantum), in_flight[i]);
      if (at_quota[i] != 0)
        fail("wqe", $sformatf("function %0d of quantum %0d was within %0d of its quota of %0d in %0d cycles of the window",
                              functions[i], quantum, GRANTS_BEFORE_AR, quota, at_quota[i]));
      if (no_credit[i] != 0)
        fail("wqe", $sformatf("function %0d of quantum %0d had a queue with entries and at most %0d credits in %0d cycles of the window",
                              functions[i], quantum, GRANTS_BEFORE_AR, no_credit[i]));
      if (measured_share < 0.9 * expected_share || measured_share > 1.1 * expected_share)
        fail("wqe", $sformatf("function %0d of quantum %0d took %0.3f of the units, its quantum's share is %0.3f",
                              functions[i], quantum, measured_share, expected_share));
      if (units[i] > expected_units + bound || units[i] < expected_units - bound)
        fail("wqe", $sformatf("function %0d of quantum %0d was charged %0d units in %0d rounds, %0.1f%% of rounds x quantum, outside %0d +- %0d",
                              functions[i], quantum, units[i], rounds_counted,
                              expected_units == 0 ? 0.0 : 100.0 * real'(units[i]) / real'(expected_units),
                              expected_units, bound));
    end

    stop_producing();
    drain(40000, "deficit shares");
    check_error_registers();
  endtask

  // one entry leaves a debt of its charge less one quantum, and the next entry waits for the rounds
  // that repay it, counted from the last round that the charge stored in function state B
  task automatic debt_case(input int f, input int length);
    int q;
    int units;
    int slack;
    bit [127:0] word;
    longint rung;
    longint limit_cycles;
    units = charge_of(32'(length));
    slack = units / 100;
    limit_cycles = 4 * longint'(units + slack);
    q = f * 8;
    setup_function(f, 64, 0);
    setup_queue(q, 4, 4, 15, 1, 1, 0);
    activate(q, 0, 1, 8, length, length);
    produce(q, 1);
    wait_until_delivered(q, 1, 3000, $sformatf("entry of %0d bytes", length));
    repeat (200) @(negedge clk);
    ctx_read(TARGET_FUNCTION_B, f, word);
    note($sformatf("function %0d after an entry of %0d bytes: deficit %0d, last round %0d", f, length,
                   $signed(word[27:4]), word[43:28]));
    if ($signed(word[27:4]) != 24'sd1 - 24'(units))
      fail("ahb", $sformatf("function %0d: deficit %0d after a charge of %0d units at a quantum of 1, expected %0d", f,
                            $signed(word[27:4]), units, 1 - units));

    length_min[q] = 64;
    length_max[q] = 64;
    start_rounds(word[43:28]);
    produce(q, 1);
    rung = cycle;
    while (fetches_by_queue[q] < 2 && rounds_counted <= units + slack && cycle - rung < limit_cycles && !finished) begin
      repeat (ROUND_READ_CYCLES) begin
        @(negedge clk);
        if (fetches_by_queue[q] >= 2) break;
      end
      count_rounds();
    end
    if (fetches_by_queue[q] < 2) begin
      fail("rm_ar", $sformatf("function %0d: entry not fetched after %0d rounds (%0d cycles) with a debt of %0d units at a quantum of 1",
                              f, rounds_counted, cycle - rung, units - 1));
      return;
    end
    note($sformatf("function %0d: entry fetched by round %0d since the charge, %0d cycles after its doorbell, expected about %0d",
                   f, rounds_counted, cycle - rung, units));
    figure($sformatf("debt_rounds_%0d_units", units), rounds_counted);
    if (rounds_counted < units - slack || rounds_counted > units + slack)
      fail("rm_ar", $sformatf("function %0d: entry fetched by round %0d since the charge of %0d units, outside %0d to %0d",
                              f, rounds_counted, units, units - slack, units + slack));
    wait_queue_drained(q, 4000, $sformatf("entry after the debt of %0d units", units - 1));
  endtask

  task automatic run_drr_debt();
    watchdog_cycles = 600000;
    read_latency_min = 30;
    read_latency_max = 30;
    power_on();
    check_identity();
    start_traffic();
    debt_case(44, 1 << 20);
    debt_case(45, 5 * (1 << 20));
    drain(5000, "debt");
    check_error_registers();
  endtask

  // entries whose read data has returned and that the FC engine has not yet taken
  function automatic int entries_waiting();
    int count;
    count = 0;
    foreach (model.delivery_order[i])
      if (model.delivery_order[i].complete && !model.delivery_order[i].discarded) count++;
    return count;
  endfunction

  // lone backlogged function, four queue pairs, entries of 4,096 bytes
  task automatic run_drr_rate();
    string text;
    int f;
    int weight_log2;
    int rate_floor;
    int charge;
    int window_cycles;
    longint start;
    longint deliveries_start;
    longint completions_start;
    longint delivered;
    longint completed;
    longint idle_cycles;
    longint entries_rate;
    longint completions_rate;
    watchdog_cycles = 150000;
    read_latency_min = 30;
    read_latency_max = 30;
    engine_latency_min = 5;
    engine_latency_max = 40;
    f = 24;
    charge = charge_of(32'd4096);
    window_cycles = 20 * ROUND_READ_CYCLES;

    weight_log2 = 11;
    if ($value$plusargs("rate_weight=%d", weight_log2) && (weight_log2 < 0 || weight_log2 > 15)) begin
      fail("bench", $sformatf("+rate_weight=%0d does not fit the 4-bit weight field", weight_log2));
      return;
    end

    // a floor that the make target could not read from the four-lane log arrives as text and fails
    rate_floor = 333;
    if ($value$plusargs("rate_floor=%s", text)) begin
      bit digits;
      digits = text.len() > 0;
      for (int i = 0; i < text.len(); i++)
        if (text[i] < "0" || text[i] > "9") digits = 0;
      if (!digits) begin
        fail("bench", $sformatf("+rate_floor=%s is no rate, the four-lane figure is missing", text));
        return;
      end
      rate_floor = text.atoi();
    end

    power_on();
    check_identity();
    start_traffic();
    setup_function(f, 512, weight_log2);
    for (int k = 0; k < 4; k++) begin
      int q;
      q = queue_of(f, k);
      setup_queue(q, 10, 12, 4095, 1, 16, 0);
      activate(q, 1 << 30, 32, 1023, 4096, 4096);

      // ring each cq head once a batch of 32 is consumed. a head doorbell every 10 cycles on four queues
      // fills the two-beat doorbell link and starves the tail doorbells.
      consume_batch[q] = 32;
      consume_idle[q] = 200;
    end
    note($sformatf("function %0d: quantum %0d units, charge %0d units an entry, quota 512, floor %0d entries per 1,000 cycles",
                   f, 1 << weight_log2, charge, rate_floor));
    repeat (5000) @(negedge clk);

    start_rounds(16'd0);
    rounds_counted = 0;
    deliveries_start = model.deliveries;
    completions_start = model.completions;
    idle_cycles = 0;
    start = cycle;
    for (int k = 1; k <= window_cycles / ROUND_READ_CYCLES; k++) begin
      while (cycle < start + longint'(k) * ROUND_READ_CYCLES) begin
        @(negedge clk);
        if (entries_waiting() == 0) idle_cycles++;
      end
      if (k == window_cycles / ROUND_READ_CYCLES) begin
        delivered = model.deliveries - deliveries_start;
        completed = model.completions - completions_start;
      end
      count_rounds();
    end

    entries_rate = delivered * 1000 / window_cycles;
    completions_rate = completed * 1000 / window_cycles;
    note($sformatf("%0d lanes, weight %0d: %0d entries and %0d completions in %0d cycles, %0d rounds, %0d cycles with no entry waiting for delivery",
                   LANES, weight_log2, delivered, completed, window_cycles, rounds_counted, idle_cycles));
    figure("drr_rate_entries_per_kcycle", entries_rate);
    figure("drr_rate_completions_per_kcycle", completions_rate);
    figure("drr_rate_rounds", rounds_counted);
    figure("drr_rate_no_entry_waiting_permille", idle_cycles * 1000 / window_cycles);
    if (entries_rate < rate_floor)
      fail("wqe", $sformatf("%0d entries per 1,000 cycles at %0d lanes, below %0d", entries_rate, LANES, rate_floor));
    if (completions_rate < rate_floor)
      fail("cpl", $sformatf("%0d completions per 1,000 cycles at %0d lanes, below %0d", completions_rate, LANES,
                            rate_floor));

    stop_producing();
    drain(40000, "lone function rate");
    check_error_registers();
  endtask

  // block state over AHB, printed after a failed run
  bit [15:0] dump_registers[] = '{REG_STATUS, REG_CONTROL, REG_ERROR, REG_STALE_COUNT, REG_BAD_XID_COUNT,
                                  REG_CQ_DROP_COUNT, REG_ROUND};

  task automatic dump_state();
    bit [31:0] data;
    bit [127:0] word;
    int shown;
    u_ahb.timeout_cycles = 400;
    foreach (dump_registers[i]) begin
      reg_read(dump_registers[i], data);
      $display("state register %h = %h", dump_registers[i], data);
    end
    shown = 0;
    foreach (active[i]) begin
      if (shown == 4) break;
      if (model.sq[active[i]].unfetched() == 0 && model.sq[active[i]].undelivered() == 0 && i >= 4) continue;
      shown++;
      ctx_read(TARGET_SQ, active[i], word);
      $display("state queue %0d SQ %h model %h", active[i], word, model.sq[active[i]].context_word());
      ctx_read(TARGET_CQ, active[i], word);
      $display("state queue %0d CQ %h model %h", active[i], word, model.cq[active[i]].context_word());
      ctx_read(TARGET_MODERATION, active[i], word);
      $display("state queue %0d moderation %h", active[i], word[31:0]);
      ctx_read(TARGET_FUNCTION_A, active[i] / 8, word);
      $display("state function %0d A %h model quota %0d outstanding %0d", active[i] / 8, word[63:0],
               model.fs[active[i] / 8].quota, model.fs[active[i] / 8].outstanding);
      ctx_read(TARGET_FUNCTION_B, active[i] / 8, word);
      $display("state function %0d B %h", active[i] / 8, word[63:0]);
    end
    reg_read(REG_ROUND, data);
    $display("state register %h = %h in cycle %0d", REG_ROUND, data, cycle);
  endtask

  // run selection

  initial begin
    string text;
    cycle = 0;
    hcycle = 0;
    failures = 0;
    finished = 0;
    entry_serial = 0;
    producer_next = 0;
    consumer_next = 0;
    deadline_next = 0;
    host_enabled = 0;
    ahb_busy = 0;
    ctx_data_known = 0;
    reset_low = 0;
    bist_high = 0;
    quiesced = 0;
    since_release = 0;
    window_open = 0;
    ready_seen = '0;
    probe_queue = -1;
    probe_doorbell_cycle = -1;
    doorbell_first_cycle = -1;
    completion_first_cycle = -1;
    stale_first_cycle = -1;
    for (int port = 0; port < 4; port++) first_ready_at[port] = -1;
    doorbell_handshakes = 0;
    reads_in_flight_sum = 0;
    doorbell_beats = 0;
    probe_samples[0] = 0;
    probe_samples[1] = 0;
    probe_worst[0] = 0;
    probe_worst[1] = 0;
    for (int f = 0; f < FUNCTIONS; f++) begin
      last_ar_cycle[f] = -1;
      ar_spacing_min[f] = 1 << 30;
    end
    for (int id = 0; id < 256; id++) ar_last_use[id] = -100000;
    for (int q = 0; q < QUEUE_PAIRS; q++) begin
      is_active[q] = 0;
      to_produce[q] = 0;
      deliveries_by_queue[q] = 0;
      fetches_by_queue[q] = 0;
      consume_paused[q] = 0;
      produce_paused[q] = 0;
    end
    clear_link_state();
    default_knobs();
    rst_n = 0;
    hresetn = 0;
    quiet_inputs();

    model = new();
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    trace = $test$plusargs("trace");
    random = new(64'(seed));
    u_doorbell.seed(seed);
    u_read.seed(seed);
    u_write.seed(seed);
    u_engine.seed(seed);
    u_irq.seed(seed);
    $display("run %s seed %0d clock %0.3f ns", test_name, seed, clk_period_ns);

    // each run in a branch of its own, as the bus helpers
    case (test_name)
      "workload": fork run_workload(); join
      "latency": fork run_latency(); join
      "bist": begin
        fork run_bist(); join
        fork run_bist_faults(); join
      end
      "bist_faults": fork run_bist_faults(); join
      "resets": fork run_resets(); join
      "errors": fork run_errors(); join
      "pool": fork run_pool(); join
      "backpressure": fork run_backpressure(); join
      "config": begin
        fork run_config(); join
        fork run_timerload(); join
      end
      "ordering": fork run_ordering(); join
      "review": fork run_review(); join
      "drops": fork run_drops(); join
      "lanes": fork run_lanes(); join
      "voids": fork run_voids(); join
      "timerload": fork run_timerload(); join
      "cq_indices": fork run_cq_indices(); join
      "idle_timer": fork run_idle_timer(); join
      "drr_short": fork run_drr_shares(64); join
      "drr_long": fork run_drr_shares(4096); join
      "drr_debt": fork run_drr_debt(); join
      "drr_rate": fork run_drr_rate(); join
      default: fail("bench", $sformatf("no run named %s", test_name));
    endcase
    $display("run %s ended at cycle %0d: %0d deliveries, %0d completions, %0d posts, %0d interrupts", test_name,
             cycle, model.deliveries, model.completions, model.posts, model.interrupts);
    foreach (rule_breaks[name]) $display("rule %s broken in %0d cycles", name, rule_breaks[name]);
    if (failures != 0 && rst_n && hresetn) dump_state();
    finish_run();
  end

endmodule
