// OCC output monitor

`timescale 1ps/1ps

module occ_monitor #(
  parameter string NAME = "pclk",
  parameter int    PERIOD = 1000,
  parameter int    SCAN_PERIOD = 10000,
  parameter int    TOLERANCE = 5
) (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic clk_out,
  input  logic test_mode,
  input  logic scan_en,
  input  logic func_check,
  output int   errors,
  output int   captures
);

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_PLL = 1;
  localparam int SOURCE_SCAN = 2;

  time pll_rise = 0;
  time scan_rise = 0;
  time out_rise = 0;
  time out_fall = 0;
  time test_entry = 0;
  time first_pulse = 0;
  time second_pulse = 0;
  int  source = SOURCE_NONE;
  int  capture_pulses = 0;
  int  capture_open = 0;
  int  shift_expected = 0;
  int  shift_seen = 0;
  int  func_pll = 0;
  int  func_out = 0;

  initial begin
    errors = 0;
    captures = 0;
  end

  // Record source edges
  always @(posedge pll_clk) begin
    pll_rise = $time;
    if (func_check) begin
      func_pll = func_pll + 1;
    end
  end

  always @(posedge scan_clk) begin
    scan_rise = $time;
    if (test_mode && scan_en) begin
      shift_expected = shift_expected + 1;
    end
  end

  // Reject unknown values on the output
  always @(clk_out) begin
    if ($time > 0 && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      $display("ERROR occ %s: output is %b at %0t ps", NAME, clk_out, $time);
      errors = errors + 1;
    end
  end

  // Classify every rising edge by its source
  always @(posedge clk_out) begin : rise_check
    time now;
    time low;
    now = $time;
    low = now - out_fall;
    out_rise = now;
    if (out_fall != 0 && low + TOLERANCE < PERIOD / 2) begin
      $display("ERROR occ %s: low phase of %0t ps before %0t ps", NAME, low, now);
      errors = errors + 1;
    end
    #1;
    if (pll_rise == now && scan_rise != now) begin
      source = SOURCE_PLL;
    end else if (scan_rise == now && pll_rise != now) begin
      source = SOURCE_SCAN;
    end else begin
      source = SOURCE_NONE;
      $display("ERROR occ %s: rising edge at %0t ps without a single source edge", NAME, now);
      errors = errors + 1;
    end
    if (func_check) begin
      func_out = func_out + 1;
      if (source != SOURCE_PLL) begin
        $display("ERROR occ %s: functional pulse at %0t ps not from the PLL", NAME, now);
        errors = errors + 1;
      end
    end
    if (source == SOURCE_SCAN) begin
      shift_seen = shift_seen + 1;
      if (!(test_mode && scan_en)) begin
        $display("ERROR occ %s: scan_clk pulse at %0t ps outside shift", NAME, now);
        errors = errors + 1;
      end
    end
    if (source == SOURCE_PLL && test_mode) begin
      if (scan_en) begin
        $display("ERROR occ %s: PLL pulse at %0t ps during shift", NAME, now);
        errors = errors + 1;
      end else if (capture_open) begin
        capture_pulses = capture_pulses + 1;
        if (capture_pulses == 1) begin
          first_pulse = now;
        end else if (capture_pulses == 2) begin
          second_pulse = now;
        end
      end else if (now - test_entry > PERIOD) begin
        $display("ERROR occ %s: PLL pulse at %0t ps in test mode outside capture", NAME, now);
        errors = errors + 1;
      end
    end
  end

  // Check every high phase against its source
  always @(negedge clk_out) begin : fall_check
    time now;
    time high;
    int  expected;
    now = $time;
    high = now - out_rise;
    out_fall = now;
    expected = (source == SOURCE_SCAN) ? SCAN_PERIOD / 2 : PERIOD / 2;
    if ($time > 0 && source != SOURCE_NONE) begin
      if (high + TOLERANCE < expected || high > expected + TOLERANCE) begin
        $display("ERROR occ %s: high phase of %0t ps at %0t ps, expected %0d ps", NAME, high, now, expected);
        errors = errors + 1;
      end
    end
  end

  // Open a capture window when scan_en falls
  always @(negedge scan_en) begin
    if (test_mode) begin
      if (shift_seen != shift_expected) begin
        $display("ERROR occ %s: %0d shift pulses passed, %0d expected, at %0t ps", NAME, shift_seen, shift_expected, $time);
        errors = errors + 1;
      end
      shift_seen = 0;
      shift_expected = 0;
      capture_open = 1;
      capture_pulses = 0;
    end
  end

  // Close it when scan_en rises or test mode ends
  task automatic close_capture();
    if (capture_open) begin
      captures = captures + 1;
      if (capture_pulses != 2) begin
        $display("ERROR occ %s: capture %0d gave %0d PLL pulses, expected 2", NAME, captures, capture_pulses);
        errors = errors + 1;
      end else if (second_pulse - first_pulse != PERIOD) begin
        $display("ERROR occ %s: capture %0d pulses %0t ps apart, expected %0d", NAME, captures, second_pulse - first_pulse, PERIOD);
        errors = errors + 1;
      end else begin
        $display("occ %s: capture %0d: 2 pulses %0t ps apart", NAME, captures, second_pulse - first_pulse);
      end
      capture_open = 0;
    end
  endtask

  always @(posedge scan_en) begin
    close_capture();
    shift_seen = 0;
    shift_expected = 0;
  end

  always @(negedge test_mode) begin
    close_capture();
  end

  always @(posedge test_mode) begin
    test_entry = $time;
  end

  // Compare functional pulses with the PLL
  always @(negedge func_check) begin
    if (func_out != func_pll) begin
      $display("ERROR occ %s: %0d functional pulses for %0d PLL pulses", NAME, func_out, func_pll);
      errors = errors + 1;
    end else begin
      $display("occ %s: functional window: %0d of %0d PLL pulses passed", NAME, func_out, func_pll);
    end
    func_out = 0;
    func_pll = 0;
  end

endmodule
