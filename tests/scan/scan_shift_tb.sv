`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // extra cycles beyond the longest chain in every pattern segment
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic bist_en = 1'b0;
  logic bist_start = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wqs dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int scan_cells [CHAINS];
  int lockups [CHAINS];
  int longest;
  int span;
  int cycles;
  logic pattern [];
  logic observed [CHAINS][];

  // chain file

  task automatic read_chains(input string path, output int errors);
    int handle;
    string line;
    int chain;
    int position;
    string kind;
    string cell_name;
    string clock;
    int fields;
    int line_number;

    errors = 0;
    foreach (scan_cells[i]) begin
      scan_cells[i] = 0;
      lockups[i] = 0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open chain file %s", path);
      errors = 1;
      return;
    end
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() <= 1) begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %s %s", chain, position, kind, cell_name, clock);
      if (fields != 5 || chain < 0 || chain >= CHAINS) begin
        $display("chain file line %0d not understood: %s", line_number, line);
        errors++;
      end else if (kind == "scan") begin
        scan_cells[chain]++;
      end else if (kind == "lockup") begin
        lockups[chain]++;
      end else begin
        $display("chain file line %0d has unknown kind %s", line_number, kind);
        errors++;
      end
    end
    $fclose(handle);
  endtask

  // pattern: flush with zeros, a walking one, alternating bits, flush out

  function automatic logic stimulus(int cycle);
    if (cycle < span) begin
      return 1'b0;
    end
    if (cycle == span) begin
      return 1'b1;
    end
    if (cycle < 2 * span) begin
      return 1'b0;
    end
    if (cycle < 3 * span) begin
      return cycle[0];
    end
    return 1'b0;
  endfunction

  function automatic bit chain_matches(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    hclk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    hclk = 1'b0;
  end

  initial begin
    string chains_path;
    int errors;
    int passed;
    int measured;
    logic measured_invert;
    logic invert;
    bit good;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    read_chains(chains_path, errors);
    longest = 0;
    foreach (scan_cells[i]) begin
      if (scan_cells[i] == 0) begin
        $display("chain %0d has no scan cells in %s", i, chains_path);
        errors++;
      end
      if (scan_cells[i] > longest) begin
        longest = scan_cells[i];
      end
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: chain file %s has %0d errors", chains_path, errors);
      $finish;
    end

    span = longest + MARGIN;
    cycles = 4 * span;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = stimulus(cycle);
    end
    foreach (observed[i]) begin
      observed[i] = new[cycles];
    end
    $display("shifting %0d cycles at %.1f ns, longest chain %0d cells", cycles, PERIOD, longest);

    // drive while both clocks are low, sample a quarter period later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][cycle] = scan_out[i];
      end
      scan_in = {CHAINS{pattern[cycle]}};
    end

    // each scan flop has only QN, so a chain inverts once per scan cell
    passed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      invert = scan_cells[i][0];
      good = chain_matches(i, scan_cells[i], invert);
      measured = -1;
      measured_invert = 1'b0;
      for (int delay = 1; delay < 2 * span && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (chain_matches(i, delay, polarity[0])) begin
            measured = delay;
            measured_invert = polarity[0];
          end
        end
      end
      $display("chain %2d  cells %5d  lockups %0d  inverting %s  measured %5d %s  %s",
               i, scan_cells[i], lockups[i], invert ? "yes" : "no ",
               measured, measured < 0 ? "none    " : (measured_invert ? "inverted" : "true    "),
               good ? "pass" : "FAIL");
      if (good) begin
        passed++;
      end
    end

    if (passed == CHAINS) begin
      $display("SCAN SHIFT PASS: %0d of %0d chains", passed, CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains pass", passed, CHAINS);
    end
    $finish;
  end

endmodule
