// OCC simulation testbench

`timescale 1ps/1ps

module occ_tb;

  localparam int PCLK_PERIOD = 1000;
  localparam int MCLK_PERIOD = 1250;
  localparam int SCAN_PERIOD = 10000;

  logic pclk = 1'b0;
  logic mclk = 1'b0;
  logic scan_clk_free = 1'b0;
  logic scan_clock_on = 1'b0;
  logic scan_clk;
  logic pclk_rst_n = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic func_check = 1'b0;
  logic pclk_out;
  logic mclk_out;
  int   pclk_errors;
  int   mclk_errors;
  int   pclk_captures;
  int   mclk_captures;
  int   fall_delay;
  int   rise_delay;
  int   count_errors = 0;

  // Run the PLL clocks at odd phases to scan_clk
  initial begin
    #137;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  initial begin
    #411;
    forever begin
      mclk = 1'b1;
      #(MCLK_PERIOD / 2);
      mclk = 1'b0;
      #(MCLK_PERIOD / 2);
    end
  end

  initial begin
    #3333;
    forever begin
      scan_clk_free = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk_free = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // Start and stop scan_clk only while it is low
  assign scan_clk = scan_clk_free & scan_clock_on;

  occ u_occ_pclk (
    .pll_clk  (pclk),
    .scan_clk (scan_clk),
    .rst_n    (pclk_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (pclk_out)
  );

  occ u_occ_mclk (
    .pll_clk  (mclk),
    .scan_clk (scan_clk),
    .rst_n    (mclk_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (mclk_out)
  );

  occ_monitor #(
    .NAME       ("pclk"),
    .PERIOD     (PCLK_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_monitor_pclk (
    .pll_clk   (pclk),
    .scan_clk  (scan_clk),
    .clk_out   (pclk_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .func_check(func_check),
    .errors    (pclk_errors),
    .captures  (pclk_captures)
  );

  occ_monitor #(
    .NAME       ("mclk"),
    .PERIOD     (MCLK_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_monitor_mclk (
    .pll_clk   (mclk),
    .scan_clk  (scan_clk),
    .clk_out   (mclk_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .func_check(func_check),
    .errors    (mclk_errors),
    .captures  (mclk_captures)
  );

  // Count pulses of the PLL clocks in functional mode
  task automatic functional_window(input int length);
    #(length / 4);
    func_check = 1'b1;
    #(length);
    func_check = 1'b0;
    #(length / 4);
  endtask

  // Shift a number of scan_clk cycles, ending after a falling edge
  task automatic shift(input int cycles);
    repeat (cycles) begin
      @(negedge scan_clk_free);
    end
  endtask

  // Run one capture with scan_en moved at the given offsets after falling edges
  task automatic capture(input int fall_offset, input int rise_offset, input int stop_clock);
    @(negedge scan_clk_free);
    if (stop_clock) begin
      scan_clock_on = 1'b0;
    end
    #(fall_offset);
    scan_en = 1'b0;
    @(negedge scan_clk_free);
    #(rise_offset);
    scan_en = 1'b1;
    if (stop_clock) begin
      #(SCAN_PERIOD / 10);
      scan_clock_on = 1'b1;
    end
    shift(4);
  endtask

  initial begin
    $display("occ: reset in functional mode with scan_clk stopped");
    functional_window(20000);
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    $display("occ: functional mode after reset");
    functional_window(20000);

    $display("occ: enter test mode");
    test_mode = 1'b1;
    #10000;
    scan_clock_on = 1'b1;
    @(negedge scan_clk_free);
    #1;
    scan_en = 1'b1;
    shift(6);

    // Sweep scan_en over both ends of its budget, with scan_clk running and stopped
    for (int stop = 0; stop < 2; stop++) begin
      for (int fall = 0; fall < 2; fall++) begin
        for (int rise = 0; rise < 2; rise++) begin
          fall_delay = fall ? SCAN_PERIOD / 4 : 1;
          rise_delay = rise ? SCAN_PERIOD / 4 : 1;
          $display("occ: capture with scan_en falling %0d ps and rising %0d ps after scan_clk falls, scan_clk %s",
                   fall_delay, rise_delay, stop ? "stopped" : "running");
          capture(fall_delay, rise_delay, stop);
        end
      end
    end

    // Pulse the domain resets during a capture
    $display("occ: capture with both domain resets pulsed");
    @(negedge scan_clk_free);
    #1;
    scan_en = 1'b0;
    #700;
    pclk_rst_n = 1'b0;
    mclk_rst_n = 1'b0;
    #900;
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    @(negedge scan_clk_free);
    #1;
    scan_en = 1'b1;
    shift(3);

    // Leave test mode after a last capture
    $display("occ: last capture and return to functional mode");
    @(negedge scan_clk_free);
    scan_clock_on = 1'b0;
    #(SCAN_PERIOD / 4);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    functional_window(20000);

    if (pclk_captures != 10 || mclk_captures != 10) begin
      $display("ERROR occ: %0d pclk and %0d mclk captures checked, 10 each expected", pclk_captures, mclk_captures);
      count_errors = 1;
    end
    if (pclk_errors == 0 && mclk_errors == 0 && count_errors == 0) begin
      $display("OCC PASS: %0d pclk and %0d mclk captures, 0 errors", pclk_captures, mclk_captures);
    end else begin
      $display("OCC FAIL: %0d pclk and %0d mclk errors", pclk_errors, mclk_errors);
    end
    $finish;
  end

endmodule
