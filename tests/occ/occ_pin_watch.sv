// OCC clock pin watch with delays

`timescale 1ps/1ps

module occ_pin_watch #(
  parameter string NAME = "pclk",
  parameter int    INDEX = 0,
  parameter bit    PLL_DOMAIN = 1'b1,
  parameter int    FUNC_PERIOD = 1000,
  parameter int    SCAN_PERIOD = 10000,
  parameter int    ALLOWANCE = 50,
  parameter int    FLAGS = 8
) (
  input  logic             pin,
  input  logic             func_clk,
  input  logic             scan_clk,
  input  logic             armed,
  input  logic [FLAGS-1:0] flags,
  input  logic             report,
  output int               errors,
  output int               captures
);

  // Flag bits, set by the testbench around each event
  localparam int FUNC = 0;
  localparam int ENTRY = 1;
  localparam int SHIFT = 2;
  localparam int SCAN_TO_PLL = 3;
  localparam int PLL_TO_SCAN = 4;
  localparam int EXIT = 5;
  localparam int CAPTURE = 6;
  localparam int TEST = 7;

  localparam int FUNC_BOUND = FUNC_PERIOD / 2 - ALLOWANCE;
  localparam int SCAN_BOUND = SCAN_PERIOD / 2 - ALLOWANCE;
  localparam int TOLERANCE = 2;
  localparam int LATENCY_LIMIT = 1000;

  time last_rise = 0;
  time last_fall = 0;
  time func_rise = 0;
  time scan_rise = 0;
  time first_pulse = 0;
  time second_pulse = 0;
  logic [FLAGS-1:0] flags_at_edge = '0;
  logic func_gate = 1'b0;
  int  edges = 0;
  int  min_high [FLAGS];
  int  min_low [FLAGS];
  int  rises [FLAGS];
  int  source_rises [FLAGS];
  int  distortion = 0;
  int  min_latency = 0;
  int  max_latency = 0;
  int  capture_pulses = 0;
  int  good_captures = 0;
  int  min_period = 0;
  int  max_period = 0;

  initial begin
    errors = 0;
    captures = 0;
    for (int flag = 0; flag < FLAGS; flag++) begin
      min_high[flag] = 0;
      min_low[flag] = 0;
      rises[flag] = 0;
      source_rises[flag] = 0;
    end
  end

  // Count functional edges only between falling source edges. A pin edge
  // lags its source edge by less than half a period, so both land in the
  // same count even where the window opens or closes between them.
  always @(negedge func_clk) begin
    func_gate <= flags[FUNC];
  end

  always @(posedge func_clk) begin
    func_rise = $time;
    if (armed && func_gate) begin
      source_rises[FUNC]++;
    end
  end

  always @(posedge scan_clk) begin
    scan_rise = $time;
    if (armed && flags[TEST]) begin
      source_rises[TEST]++;
    end
    if (armed && flags[CAPTURE]) begin
      source_rises[CAPTURE]++;
    end
  end

  function automatic string flag_name(input int flag);
    case (flag)
      FUNC: return "functional";
      ENTRY: return "test_mode_entry";
      SHIFT: return "shift";
      SCAN_TO_PLL: return "scan_to_pll";
      PLL_TO_SCAN: return "pll_to_scan";
      EXIT: return "test_mode_exit";
      CAPTURE: return "capture";
      default: return "test";
    endcase
  endfunction

  // Judge one phase against the bound of every flag it touches
  task automatic judge(input int length, input bit high, input logic [FLAGS-1:0] touched);
    int bound;
    for (int flag = 0; flag < FLAGS; flag++) begin
      if (!touched[flag]) continue;
      if (high) begin
        if (min_high[flag] == 0 || length < min_high[flag]) min_high[flag] = length;
      end else begin
        if (min_low[flag] == 0 || length < min_low[flag]) min_low[flag] = length;
      end
      bound = (flag == SHIFT) ? SCAN_BOUND : FUNC_BOUND;
      if (length < bound) begin
        if (!PLL_DOMAIN && (flag == ENTRY || flag == EXIT)) begin
          $display("occ_sdf: %s pin %0d: %s phase of %0d ps at %0t ps while test_mode changes, which the static mux allows",
                   NAME, INDEX, high ? "high" : "low", length, $time);
        end else begin
          $display("ERROR occ_sdf %s pin %0d: runt %s phase of %0d ps at %0t ps, bound %0d ps",
                   NAME, INDEX, high ? "high" : "low", length, $time, bound);
          errors++;
        end
      end
    end
  endtask

  // Measure both phases at the pin
  always @(pin) begin : phase
    time now;
    logic [FLAGS-1:0] touched;
    now = $time;
    if (armed) begin
      if (pin !== 1'b0 && pin !== 1'b1) begin
        $display("ERROR occ_sdf %s pin %0d: clock is %b at %0t ps", NAME, INDEX, pin, now);
        errors++;
      end else begin
        touched = flags | flags_at_edge;
        if (edges > 0) begin
          judge(now - (pin ? last_fall : last_rise), !pin, touched);
        end
        edges++;
        flags_at_edge = flags;
      end
    end
    if (pin === 1'b1) begin
      last_rise = now;
    end else if (pin === 1'b0) begin
      last_fall = now;
    end
  end

  // Check the distortion of steady phases
  always @(negedge pin) begin
    int half;
    int deviation;
    if (armed && edges > 2 && (flags[FUNC] || flags[SHIFT]) && !flags[CAPTURE]) begin
      half = flags[SHIFT] ? SCAN_PERIOD / 2 : FUNC_PERIOD / 2;
      deviation = half - int'($time - last_rise);
      if (deviation < 0) deviation = -deviation;
      if (deviation > distortion) distortion = deviation;
      if (deviation > ALLOWANCE) begin
        $display("ERROR occ_sdf %s pin %0d: steady high phase %0d ps off its half period at %0t ps, allowance %0d ps",
                 NAME, INDEX, deviation, $time, ALLOWANCE);
        errors++;
      end
    end
  end

  // Count rising edges and tie each to its source edge
  always @(posedge pin) begin
    time latency;
    if (armed) begin
      for (int flag = 0; flag < FLAGS; flag++) begin
        if (flag == FUNC ? func_gate : flags[flag]) rises[flag]++;
      end
      if (flags[TEST] && !(PLL_DOMAIN && flags[CAPTURE])) begin
        latency = $time - scan_rise;
        if (latency > LATENCY_LIMIT) begin
          $display("ERROR occ_sdf %s pin %0d: test mode pulse at %0t ps, %0t ps after the last scan_clk edge",
                   NAME, INDEX, $time, latency);
          errors++;
        end
      end
      if (flags[FUNC]) begin
        latency = $time - func_rise;
        if (min_latency == 0 || latency < min_latency) min_latency = int'(latency);
        if (latency > max_latency) max_latency = int'(latency);
        if (latency > LATENCY_LIMIT) begin
          $display("ERROR occ_sdf %s pin %0d: functional pulse at %0t ps, %0t ps after the last source edge",
                   NAME, INDEX, $time, latency);
          errors++;
        end
      end
      if (PLL_DOMAIN && flags[CAPTURE]) begin
        capture_pulses++;
        if (capture_pulses == 1) first_pulse = $time;
        if (capture_pulses == 2) second_pulse = $time;
      end
    end
  end

  // Close each capture of the PLL side
  always @(negedge flags[CAPTURE]) begin
    int period;
    if (armed && PLL_DOMAIN) begin
      captures++;
      period = int'(second_pulse - first_pulse);
      if (capture_pulses != 2) begin
        $display("ERROR occ_sdf %s pin %0d: capture %0d gave %0d pulses, expected 2", NAME, INDEX, captures, capture_pulses);
        errors++;
      end else begin
        if (period < FUNC_PERIOD - TOLERANCE || period > FUNC_PERIOD + TOLERANCE) begin
          $display("ERROR occ_sdf %s pin %0d: capture %0d pulses %0d ps apart, expected %0d ps",
                   NAME, INDEX, captures, period, FUNC_PERIOD);
          errors++;
        end
        if (min_period == 0 || period < min_period) min_period = period;
        if (period > max_period) max_period = period;
        good_captures++;
      end
      capture_pulses = 0;
    end
  end

  // Compare pulse counts with the source and print this pin's figures
  always @(posedge report) begin
    if (rises[FUNC] != source_rises[FUNC]) begin
      $display("ERROR occ_sdf %s pin %0d: %0d functional pulses for %0d source pulses",
               NAME, INDEX, rises[FUNC], source_rises[FUNC]);
      errors++;
    end
    // The OCC passes no scan_clk pulse during a capture
    if (PLL_DOMAIN && rises[TEST] != source_rises[TEST] - source_rises[CAPTURE] + 2 * captures) begin
      $display("ERROR occ_sdf %s pin %0d: %0d test mode pulses for %0d scan_clk pulses outside %0d captures",
               NAME, INDEX, rises[TEST], source_rises[TEST] - source_rises[CAPTURE], captures);
      errors++;
    end
    if (!PLL_DOMAIN && rises[TEST] != source_rises[TEST]) begin
      $display("ERROR occ_sdf %s pin %0d: %0d test mode pulses for %0d scan_clk pulses",
               NAME, INDEX, rises[TEST], source_rises[TEST]);
      errors++;
    end
    for (int flag = 0; flag < FLAGS; flag++) begin
      if (flag != TEST && (min_high[flag] == 0 || min_low[flag] == 0)) begin
        $display("ERROR occ_sdf %s pin %0d: no whole phase seen in window %s", NAME, INDEX, flag_name(flag));
        errors++;
      end
    end
    for (int flag = 0; flag < FLAGS; flag++) begin
      if (flag != TEST) begin
        $display("occ_sdf: %s pin %0d %s high %0d low %0d", NAME, INDEX, flag_name(flag), min_high[flag], min_low[flag]);
      end
    end
    if (PLL_DOMAIN) begin
      $display("occ_sdf: %s pin %0d: %0d functional and %0d test pulses, %0d of %0d captures with 2 pulses %0d to %0d ps apart, distortion %0d ps, insertion %0d to %0d ps, %0d errors",
               NAME, INDEX, rises[FUNC], rises[TEST], good_captures, captures, min_period, max_period, distortion, min_latency, max_latency, errors);
    end else begin
      $display("occ_sdf: %s pin %0d: %0d functional and %0d test pulses, %0d of them in captures, distortion %0d ps, insertion %0d to %0d ps, %0d errors",
               NAME, INDEX, rises[FUNC], rises[TEST], rises[CAPTURE], distortion, min_latency, max_latency, errors);
    end
  end

endmodule
