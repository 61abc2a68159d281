`timescale 1ns/1ps

module xcheck_tb;
  import wqs_model_pkg::*;

  // cycles of each clock that must be seen clean after both resets before the check passes
  localparam int REQUIRED_CYCLES = 4000;
  localparam int REQUIRED_HCYCLES = 1500;
  localparam int TIMER_HCYCLES = ((256 + 7680) * 952 + 2499) / 2500;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int ENTRIES = 24;
  localparam int FUNCTION = 3;
  localparam int QUEUE = 3 * 8 + 1;

  // never written by this test: every SQ bank, and the configured queue's own bank and function among them
  localparam int NEVER_WRITTEN[8] = '{24, 26, 27, 29, 0, 9, 130, 1023};
  localparam bit [15:0] COUNTERS[4] = '{REG_ERROR, REG_STALE_COUNT, REG_BAD_XID_COUNT, REG_CQ_DROP_COUNT};

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic db_valid;
  logic db_ready;
  logic [31:0] db_data;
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
  logic irq_valid;
  logic irq_ready;
  logic [6:0] irq_function;
  logic [10:0] irq_vector;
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
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic bist_fail;
  logic bus_reset;
  logic engine_hold;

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
    .ahb_hready(ahb_hreadyout),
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
    .gap_percent(0),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data)
  );

  axi_read_slave u_read (
    .clk(clk),
    .reset(bus_reset),
    .latency_min(20),
    .latency_max(80),
    .stall_percent(2),
    .stall_max(20),
    .gap_percent(10),
    .interleave_percent(20),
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
    .latency_min(4),
    .latency_max(30),
    .stall_percent(2),
    .stall_max(20),
    .gap_percent(10),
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
    .latency_min(10),
    .latency_max(100),
    .stall_percent(2),
    .stall_max(20),
    .gap_percent(10),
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
    .stall_percent(2),
    .stall_max(20),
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

  initial begin
    clk = 0;
    forever #0.476 clk = !clk;
  end

  initial begin
    hclk = 0;
    forever #1.25 hclk = !hclk;
  end

  // the check
  bit checking;
  int clk_checked;
  int hclk_checked;
  int unknown_seen;
  int foreign_seen;
  int counter_seen;
  int steps_missed;
  int deliveries;
  string fault;
  string phase;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({db_ready, rm_arvalid, rm_rready, wm_awvalid, wm_wvalid, wm_wlast, wm_bready, irq_valid,
                      wqe_valid, wqe_last, cpl_ready, bist_done, bist_fail})) begin
        if (unknown_seen < 10)
          $display("unknown clk-side control output after %0d cycles (%s): db_ready %b rm_arvalid %b rm_rready %b wm_awvalid %b wm_wvalid %b wm_wlast %b wm_bready %b irq_valid %b wqe_valid %b wqe_last %b cpl_ready %b bist_done %b bist_fail %b",
                   clk_checked, phase, db_ready, rm_arvalid, rm_rready, wm_awvalid, wm_wvalid, wm_wlast, wm_bready,
                   irq_valid, wqe_valid, wqe_last, cpl_ready, bist_done, bist_fail);
        unknown_seen++;
      end
      clk_checked++;
    end
    if (wqe_valid === 1'b1 && wqe_ready === 1'b1 && wqe_last === 1'b1) deliveries++;
  end

  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown_seen < 10)
          $display("unknown hclk-side control output after %0d cycles (%s): ahb_hreadyout %b ahb_hresp %b",
                   hclk_checked, phase, ahb_hreadyout, ahb_hresp);
        unknown_seen++;
      end
      hclk_checked++;
    end
  end

  // only the configured queue may fetch, deliver, post or interrupt
  function automatic bit in_ring(input logic [63:0] address, input bit [63:0] base, input int bytes);
    if ($isunknown(address)) return 0;
    return address >= base && address < base + 64'(bytes);
  endfunction

  function automatic void foreign(input string port, input string text);
    if (foreign_seen < 10) $display("%s after %0d cycles (%s): %s", port, clk_checked, phase, text);
    foreign_seen++;
  endfunction

  always @(posedge clk) begin
    if (rm_arvalid === 1'b1 && rm_arready === 1'b1 && !in_ring(rm_araddr, sq_base_of(QUEUE), 64 * 64))
      foreign("rm_ar", $sformatf("read of %h outside the ring of queue %0d", rm_araddr, QUEUE));
    if (wm_awvalid === 1'b1 && wm_awready === 1'b1 && !in_ring(wm_awaddr, cq_base_of(QUEUE), 32 * 16))
      foreign("wm_aw", $sformatf("write to %h outside the completion ring of queue %0d", wm_awaddr, QUEUE));
    if (wqe_valid === 1'b1 && wqe_ready === 1'b1 && (wqe_function !== 7'(FUNCTION) || wqe_queue !== 3'(QUEUE % 8)))
      foreign("wqe", $sformatf("entry of function %0d queue %0d delivered", wqe_function, wqe_queue));
    if (irq_valid === 1'b1 && irq_ready === 1'b1 &&
        (irq_function !== 7'(FUNCTION) || irq_vector !== 11'(vector_of(QUEUE))))
      foreign("irq", $sformatf("interrupt of function %0d vector %0d", irq_function, irq_vector));
  end

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    logic [31:0] unused;
    int response;
    u_ahb.transfer(1, address, data, 3'd2, unused, response);
  endtask

  task automatic reg_read(input bit [15:0] address, output logic [31:0] data);
    int response;
    u_ahb.transfer(0, address, '0, 3'd2, data, response);
  endtask

  task automatic ctx_write(input int target, input int index, input bit [127:0] word);
    reg_write(REG_CTX_SELECT, {13'd0, 3'(target), 6'd0, 10'(index)});
    for (int part = 0; part < 4; part++) reg_write(REG_CTX_DATA + 16'(part * 4), word[part*32 +: 32]);
    reg_write(REG_CTX_COMMAND, 32'd2);
  endtask

  task automatic wait_status(input int bit_index, input int limit_hcycles, input string what);
    logic [31:0] status;
    int start;
    start = hclk_checked;
    do begin
      repeat (32) @(negedge hclk);
      reg_read(REG_STATUS, status);
    end while (status[bit_index] !== 1'b1 && hclk_checked - start < limit_hcycles);
    if (status[bit_index] !== 1'b1) begin
      $display("STATUS bit %0d (%s) not set after %0d hclk cycles", bit_index, what, limit_hcycles);
      steps_missed++;
    end
  endtask

  // every word of the configured queue and its function, as after power-up or BIST
  task automatic configure_queue();
    bit [127:0] word;
    ctx_write(TARGET_FUNCTION_A, FUNCTION, 128'd16);
    ctx_write(TARGET_FUNCTION_B, FUNCTION, 128'd8);
    word = '0;
    word[63:0] = cq_base_of(QUEUE);
    word[100:96] = 5'd5;
    word[101] = 1;
    word[102] = 1;
    word[114:104] = 11'(vector_of(QUEUE));
    word[115] = 1;
    ctx_write(TARGET_CQ, QUEUE, word);
    ctx_write(TARGET_MODERATION, QUEUE, 128'h0000_0102);
    word = '0;
    word[63:0] = sq_base_of(QUEUE);
    word[100:96] = 5'd6;
    word[101] = 1;
    word[119:103] = 17'd31;
    ctx_write(TARGET_SQ, QUEUE, word);
    reg_write(REG_CONTROL, 32'd1);
  endtask

  task automatic write_entries(input int pass);
    for (int n = 0; n < ENTRIES; n++) begin
      bit [511:0] entry;
      for (int part = 0; part < 16; part++) entry[part*32 +: 32] = 32'h1234_5678 * (n + 1) + part + pass;
      entry[95:64] = 32'd512;
      u_read.write_entry(sq_base_of(QUEUE) + 64'(n) * 64, entry);
    end
  endtask

  function automatic bit [31:0] offset_of(input int q, input bit completion_head);
    return {18'd0, completion_head, 7'(q / 8), 3'(q % 8), 3'd0};
  endfunction

  // a tail and a head doorbell for each queue whose rows were never written
  task automatic ring_never_written(input int round);
    foreach (NEVER_WRITTEN[k]) begin
      u_doorbell.push(offset_of(NEVER_WRITTEN[k], 0), 32'(5 + k + round));
      u_doorbell.push(offset_of(NEVER_WRITTEN[k], 1), 32'(3 + round));
    end
    for (int wait_cycles = 0; u_doorbell.backlog() != 0 && wait_cycles < 2000; wait_cycles++) @(negedge clk);
    if (u_doorbell.backlog() != 0) begin
      $display("%0d doorbell beats still waiting (%s)", u_doorbell.backlog(), phase);
      steps_missed++;
    end
  endtask

  // never-written rings leave the error bits and counters alone
  task automatic check_counters();
    logic [31:0] data;
    foreach (COUNTERS[k]) begin
      reg_read(COUNTERS[k], data);
      if (data !== 32'd0) begin
        $display("register %h reads %h (%s), expected 0", COUNTERS[k], data, phase);
        counter_seen++;
      end
    end
  endtask

  task automatic wait_deliveries(input int count, input int limit_cycles);
    int start;
    start = clk_checked;
    while (deliveries < count && clk_checked - start < limit_cycles) @(negedge clk);
    repeat (400) @(negedge clk);
  endtask

  task automatic run_bist();
    int start;
    @(negedge clk);
    bist_en = 1;
    repeat (8) @(negedge clk);
    bist_start = 1;
    repeat (4) @(negedge clk);
    bist_start = 0;
    start = clk_checked;
    while (bist_done !== 1'b1 && clk_checked - start < 30000) @(negedge clk);
    $display("BIST done %b after %0d cycles, bist_fail %b", bist_done, clk_checked - start, bist_fail);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) steps_missed++;
    repeat (16) @(negedge clk);
    bist_en = 0;
  endtask

  initial begin
    bit [127:0] word;
    fault = "";
    phase = "resets";
    void'($value$plusargs("fault=%s", fault));
    checking = 0;
    clk_checked = 0;
    hclk_checked = 0;
    unknown_seen = 0;
    foreign_seen = 0;
    counter_seen = 0;
    steps_missed = 0;
    deliveries = 0;
    rst_n = 0;
    hresetn = 0;
    bus_reset = 1;
    engine_hold = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    bist_en = 0;
    bist_start = 0;

    // both resets past their minimum length, then released at falling edges
    repeat (24) @(negedge clk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1;
      end
      begin
        @(negedge clk);
        rst_n = fault == "reset" ? 1'bx : 1'b1;
      end
    join
    bus_reset = 0;
    @(negedge clk);
    checking = 1;
    $display("both resets released at %0.1f ns%s", $realtime, fault == "" ? "" : $sformatf(", fault %s", fault));
    wait_status(1, 4 * REQUIRED_HCYCLES, "init done");

    // doorbells to never-written rows before any context write
    phase = "never-written queues rung after power-up";
    if (fault == "fetch") begin
      word = '0;
      word[63:0] = cq_base_of(NEVER_WRITTEN[0]);
      word[100:96] = 5'd5;
      word[101] = 1;
      word[102] = 1;
      ctx_write(TARGET_CQ, NEVER_WRITTEN[0], word);
      ctx_write(TARGET_MODERATION, NEVER_WRITTEN[0], 128'd0);
      word = '0;
      word[63:0] = sq_base_of(NEVER_WRITTEN[0]);
      word[100:96] = 5'd6;
      word[101] = 1;
      word[119:103] = 17'd31;
      ctx_write(TARGET_SQ, NEVER_WRITTEN[0], word);
    end
    ring_never_written(0);
    check_counters();

    // one queue with traffic through every port, never-written queues rung again in the middle
    phase = "traffic after power-up";
    configure_queue();
    write_entries(0);
    u_doorbell.push(offset_of(QUEUE, 0), 32'(ENTRIES / 2));
    repeat (300) @(negedge clk);
    if (fault == "valid") begin
      force db_valid = 1'bx;
      repeat (40) @(negedge clk);
      release db_valid;
    end
    ring_never_written(1);
    u_doorbell.push(offset_of(QUEUE, 0), 32'(ENTRIES));
    wait_deliveries(ENTRIES, 20000);
    check_counters();
    reg_write(REG_CONTROL, 32'd3);
    wait_status(2, 4000 + TIMER_HCYCLES, "idle");
    $display("%0d entries delivered after power-up", deliveries);

    // BIST leaves its last background in every row
    phase = "BIST";
    run_bist();
    wait_status(1, 4 * REQUIRED_HCYCLES, "init done after BIST");

    // quiesce survives BIST and would hold the doorbells back
    phase = "never-written queues rung after BIST";
    reg_write(REG_CONTROL, 32'd1);
    ring_never_written(2);
    check_counters();

    phase = "traffic after BIST";
    configure_queue();
    write_entries(1);
    u_doorbell.push(offset_of(QUEUE, 0), 32'(ENTRIES));
    ring_never_written(3);
    wait_deliveries(2 * ENTRIES, 20000);
    check_counters();

    while (clk_checked < REQUIRED_CYCLES || hclk_checked < REQUIRED_HCYCLES) @(negedge clk);
    finish_check();
  end

  // a run that stops making progress ends as a failure
  initial begin
    wait (checking);
    while (clk_checked < WATCHDOG_CYCLES) @(negedge clk);
    $display("watchdog: still in %s after %0d cycles", phase, clk_checked);
    finish_check();
  end

  task automatic finish_check();
    checking = 0;
    $display("%0d clk and %0d hclk cycles checked, %0d entries delivered, %0d unknown samples, %0d transfers of other queues, %0d counter reads not 0",
             clk_checked, hclk_checked, deliveries, unknown_seen, foreign_seen, counter_seen);
    if (unknown_seen != 0)
      $error("XCHECK FAIL: a control output of wqs was unknown after both resets");
    else if (foreign_seen != 0)
      $error("XCHECK FAIL: a queue whose rows were never written fetched, delivered, posted or interrupted");
    else if (counter_seen != 0)
      $error("XCHECK FAIL: an error bit or counter changed");
    else if (steps_missed != 0)
      $error("XCHECK FAIL: %0d steps of the sequence did not complete", steps_missed);
    else if (clk_checked >= WATCHDOG_CYCLES)
      $error("XCHECK FAIL: no verdict within %0d cycles", WATCHDOG_CYCLES);
    else if (deliveries < 2 * ENTRIES)
      $error("XCHECK FAIL: only %0d of %0d entries delivered, so the outputs were not exercised", deliveries,
             2 * ENTRIES);
    else
      $display("XCHECK PASS: no control output unknown in %0d clk and %0d hclk cycles after both resets, with never-written queues rung after power-up and after BIST",
               clk_checked, hclk_checked);
    $finish;
  endtask

endmodule
