// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int MAX_LENGTH = 1400;
  parameter int WINDOW = 96;
  localparam int MAX_CYCLES = MAX_LENGTH + WINDOW;

  logic pclk = 1'b0;
  logic mclk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Run the functional clocks throughout, so the OCCs must hold their PLL paths closed
  always #0.5 pclk = ~pclk;
  always #0.625 mclk = ~mclk;
  always #2.5 apb_clk = ~apb_clk;

  // Leave the functional ports open. Every flop selects SI during shift, so
  // nothing that they drive reaches a chain.
  dpb u_dpb (
    .pclk      (pclk),
    .mclk      (mclk),
    .apb_clk   (apb_clk),
    .scan_clk  (scan_clk),
    .pclk_rst_n(pclk_rst_n),
    .mclk_rst_n(mclk_rst_n),
    .apb_rst_n (apb_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  int falling [CHAINS];
  int delay [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int errors;
  int seed;
  string lengths_file;
  string falling_file;

  initial begin
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Read the chain list
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("falling=%s", falling_file)) begin
      $display("ERROR scan_shift: +lengths=FILE and +falling=FILE are needed");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      falling[chain] = -1;
    end
    $readmemh(lengths_file, length);
    $readmemh(falling_file, falling);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH || falling[chain] < 0 || falling[chain] >= length[chain]) begin
        $display("ERROR scan_shift: chain %0d has length %0d and %0d falling-edge flops in the list", chain, length[chain], falling[chain]);
        $fatal(1);
      end

      // Expect a falling-edge head to take scan_in in the cycle it is applied
      delay[chain] = length[chain] - (falling[chain] > 0 ? 1 : 0);
      if (delay[chain] + WINDOW > cycles) begin
        cycles = delay[chain] + WINDOW;
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);

    // Draw a random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // Reset in functional mode with all clocks running
    #50;
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #50;
    $display("scan_shift: reset done, entering test mode");
    $fflush();

    // Enter test mode with scan_clk low, then start shifting
    test_mode = 1'b1;
    #50;
    scan_en = 1'b1;
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      scan_clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #2;
      if (cycle % 250 == 249) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
        $fflush();
      end
    end

    // Compare each scan output with its pattern, delayed by the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      logic inverted;
      mismatches = 0;
      inverted = seen[chain][delay[chain]] ^ pattern[chain][0];
      for (int cycle = delay[chain]; cycle < delay[chain] + WINDOW; cycle++) begin
        if ((seen[chain][cycle] ^ inverted) !== pattern[chain][cycle - delay[chain]]) begin
          mismatches++;
        end
      end
      if (mismatches != 0 || $isunknown(inverted)) begin
        errors++;
        $display("ERROR scan_shift: chain %0d (%0d flops, %0d falling): %0d of %0d bits differ after %0d cycles",
                 chain, length[chain], falling[chain], mismatches, WINDOW, delay[chain]);
      end else begin
        $display("scan_shift: chain %0d (%0d flops, %0d falling): pattern out after %0d cycles, %0s",
                 chain, length[chain], falling[chain], delay[chain], inverted ? "inverted" : "true");
      end
    end

    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
