`timescale 1ns/1ps

module status_cdc_tb;
  localparam real CLK_PERIOD_NS = 0.952;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int HCLK_PERIOD_PS = 2500;
  localparam int TRIALS = 2000;
  localparam int SKEWS_PS[4] = '{20, 60, 120, 200};
  localparam real LAUNCH_NS = 0.020;

  // The Farsund-WQS Interface has STATUS follow the core by two or three hclk cycles. Eight leave room
  // for a capture on clk ahead of the synchronizers, and a finish that shows no done by then fails.
  localparam int SETTLE_HCYCLES = 8;

  logic clk;
  logic hclk;
  logic rst;
  logic hrst;
  logic status_bist_done;
  logic status_bist_fail;
  wire core_bist_done;
  wire core_bist_fail;
  wire response;
  wire response_error;
  wire [127:0] response_rdata;
  wire core_ready;
  wire core_in_reset;
  wire core_idle;
  wire cfg_valid;
  wire cfg_write;
  wire [2:0] cfg_target;
  wire [9:0] cfg_index;
  wire [127:0] cfg_wdata;

  cfg_cdc dut (
    .hclk(hclk),
    .hrst(hrst),
    .request(1'b0),
    .request_write(1'b0),
    .request_target(3'd0),
    .request_index(10'd0),
    .request_wdata(128'd0),
    .response(response),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .core_in_reset(core_in_reset),
    .core_idle(core_idle),
    .core_bist_done(core_bist_done),
    .core_bist_fail(core_bist_fail),
    .clk(clk),
    .rst(rst),
    .init_busy(1'b0),
    .status_idle(1'b0),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_done(6'd0),
    .cfg_rdata(768'd0)
  );

  // clk can stretch one low phase, which sets the phase of its next rising edge against hclk
  int stretch_ps;

  initial begin
    clk = 0;
    stretch_ps = 0;
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = 1;
      #(CLK_PERIOD_NS / 2.0) clk = 0;
      if (stretch_ps > 0) begin
        #(stretch_ps / 1000.0);
        stretch_ps = 0;
      end
    end
  end

  initial begin
    hclk = 0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;
  end

  int failures;
  int incoherent_cycles;
  int incoherent_trials;
  int false_fail_trials;
  int missing_trials;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // the next clk rising edge comes phase_ps after an hclk rising edge, and done and fail rise after it
  task automatic launch(input int phase_ps, input bit failing, input int skew_ps);
    longint natural_ps;
    longint offset_ps;
    @(posedge clk);
    natural_ps = now_ps() + longint'(CLK_PERIOD_NS * 1000.0 + 0.5);
    offset_ps = (longint'(phase_ps) + HCLK_PERIOD_PS / 2 - natural_ps) % HCLK_PERIOD_PS;
    if (offset_ps < 0) offset_ps += HCLK_PERIOD_PS;
    stretch_ps = int'(offset_ps);
    @(posedge clk);
    fork
      #(LAUNCH_NS) status_bist_done = 1;
      if (failing) #(LAUNCH_NS + skew_ps / 1000.0) status_bist_fail = 1;
    join
  endtask

  // a new run clears both bits, and the outputs must follow before the next trial
  task automatic clear(input int skew_ps);
    @(posedge clk);
    fork
      #(LAUNCH_NS) status_bist_done = 0;
      #(LAUNCH_NS + skew_ps / 1000.0) status_bist_fail = 0;
    join
    repeat (SETTLE_HCYCLES) @(negedge hclk);
    if (core_bist_done !== 1'b0 || core_bist_fail !== 1'b0) begin
      failures++;
      $display("ERROR: done %b fail %b %0d hclk cycles after both inputs fell", core_bist_done, core_bist_fail,
               SETTLE_HCYCLES);
    end
  endtask

  task automatic trial(input int phase_ps, input bit failing, input int skew_ps);
    int bad;
    bit seen;
    bad = 0;
    seen = 0;
    launch(phase_ps, failing, skew_ps);
    repeat (SETTLE_HCYCLES) begin
      @(negedge hclk);
      if (core_bist_done === 1'b1) seen = 1;
      if (failing && core_bist_done === 1'b1 && core_bist_fail !== 1'b1) bad++;
      if (!failing && core_bist_fail !== 1'b0) bad++;
    end
    if (!seen || (failing && core_bist_fail !== 1'b1)) begin
      missing_trials++;
      if (missing_trials <= 10)
        $display("ERROR: %s finish at phase %0d ps: done %b fail %b %0d hclk cycles after the launch",
                 failing ? "failing" : "passing", phase_ps, core_bist_done, core_bist_fail, SETTLE_HCYCLES);
    end
    if (bad != 0) begin
      incoherent_cycles += bad;
      if (failing) incoherent_trials++;
      else false_fail_trials++;
      if (incoherent_trials + false_fail_trials <= 10)
        $display("ERROR: %s finish at phase %0d ps, fail %0d ps after done: %0d hclk cycles show %s",
                 failing ? "failing" : "passing", phase_ps, skew_ps, bad,
                 failing ? "done without fail" : "fail");
    end
    clear(skew_ps);
  endtask

  initial begin
    failures = 0;
    incoherent_cycles = 0;
    incoherent_trials = 0;
    false_fail_trials = 0;
    missing_trials = 0;
    status_bist_done = 0;
    status_bist_fail = 0;
    rst = 1;
    hrst = 1;
    repeat (16) @(negedge clk);
    rst = 0;
    @(negedge hclk);
    hrst = 0;
    repeat (SETTLE_HCYCLES) @(negedge hclk);

    // failing runs over the phase sweep at each skew
    foreach (SKEWS_PS[k]) begin
      int previous;
      previous = incoherent_trials;
      for (int i = 0; i < TRIALS; i++) trial(i * HCLK_PERIOD_PS / TRIALS, 1, SKEWS_PS[k]);
      $display("fail %0d ps after done: %0d of %0d failing finishes showed done without fail", SKEWS_PS[k],
               incoherent_trials - previous, TRIALS);
      $display("FIGURE done_without_fail_skew%0d %0d", SKEWS_PS[k], incoherent_trials - previous);
    end

    // passing runs over the same sweep
    for (int i = 0; i < TRIALS; i++) trial(i * HCLK_PERIOD_PS / TRIALS, 0, 0);
    $display("%0d of %0d passing finishes showed fail", false_fail_trials, TRIALS);

    failures += incoherent_trials + false_fail_trials + missing_trials;
    $display("%0d failing and %0d passing finishes, %0d hclk cycles incoherent, %0d finishes without done in time",
             TRIALS * $size(SKEWS_PS), TRIALS, incoherent_cycles, missing_trials);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL (watchdog: no verdict after 2 ms)");
    $finish;
  end

endmodule
