// OCC testbench for a netlist with delays

`timescale 1ps/1ps

module occ_sdf_tb;

  localparam int PCLK_PERIOD = 1000;
  localparam int MCLK_PERIOD = 1250;
  localparam int APB_PERIOD = 5000;
  localparam int SCAN_PERIOD = 10000;

  // Allowance for the duty-cycle distortion of a clock tree, from the
  // specification's runt bound
  localparam int ALLOWANCE = 50;

  localparam int FLAGS = 8;
  localparam int FUNC = 0;
  localparam int ENTRY = 1;
  localparam int SHIFT = 2;
  localparam int SCAN_TO_PLL = 3;
  localparam int PLL_TO_SCAN = 4;
  localparam int EXIT = 5;
  localparam int CAPTURE = 6;
  localparam int TEST = 7;

  logic pclk = 1'b0;
  logic mclk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk_free = 1'b0;
  logic scan_clock_on = 1'b0;
  logic scan_clk;
  logic pclk_rst_n = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic armed = 1'b0;
  logic report = 1'b0;
  logic [FLAGS-1:0] flags = '0;
  int   fall_delay;
  int   rise_delay;
  int   total_errors;
  int   gate_pulses;

  // Run the clocks at odd phases to each other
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
    #1789;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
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

  // Tie every data port
  dpb u_dut (
    .pclk          (pclk),
    .mclk          (mclk),
    .apb_clk       (apb_clk),
    .scan_clk      (scan_clk),
    .pclk_rst_n    (pclk_rst_n),
    .mclk_rst_n    (mclk_rst_n),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (),
    .ref_req_valid (1'b0),
    .ref_req_ready (),
    .ref_req_data  ('0),
    .ref_rsp_valid (),
    .ref_rsp_ready (1'b0),
    .ref_rsp_data  (),
    .ref_rsp_last  (),
    .ref_rsp_id    (),
    .rec_valid     (1'b0),
    .rec_ready     (),
    .rec_data      ('0),
    .rec_slot      ('0),
    .rec_mb_x      ('0),
    .rec_mb_y      ('0),
    .rec_kind      (1'b0),
    .rec_last      (1'b0),
    .ngb_req_valid (1'b0),
    .ngb_req_ready (),
    .ngb_req_column('0),
    .ngb_rsp_valid (),
    .ngb_rsp_ready (1'b0),
    .ngb_rsp_data  (),
    .dbk_wr_valid  (1'b0),
    .dbk_wr_ready  (),
    .dbk_wr_column ('0),
    .dbk_wr_data   ('0),
    .dbk_wr_last   (1'b0),
    .dbk_rd_valid  (1'b0),
    .dbk_rd_ready  (),
    .dbk_rd_column ('0),
    .dbk_rsp_valid (),
    .dbk_rsp_ready (1'b0),
    .dbk_rsp_data  (),
    .dbk_rsp_last  (),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bid       ('0),
    .axi_bresp     ('0),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       ()
  );

  // Probe the register clock pins chosen from the netlist
  `include "occ_probes.svh"

  int pclk_errors [PCLK_PINS];
  int mclk_errors [MCLK_PINS];
  int apb_errors [APB_PINS];
  int pclk_captures [PCLK_PINS];
  int mclk_captures [MCLK_PINS];
  int apb_captures [APB_PINS];

  for (genvar i = 0; i < PCLK_PINS; i++) begin : g_pclk
    occ_pin_watch #(
      .NAME       ("pclk"),
      .INDEX      (i),
      .PLL_DOMAIN (1'b1),
      .FUNC_PERIOD(PCLK_PERIOD),
      .SCAN_PERIOD(SCAN_PERIOD),
      .ALLOWANCE  (ALLOWANCE),
      .FLAGS      (FLAGS)
    ) u_watch (
      .pin     (pclk_pins[i]),
      .func_clk(pclk),
      .scan_clk(scan_clk),
      .armed   (armed),
      .flags   (flags),
      .report  (report),
      .errors  (pclk_errors[i]),
      .captures(pclk_captures[i])
    );
  end

  for (genvar i = 0; i < MCLK_PINS; i++) begin : g_mclk
    occ_pin_watch #(
      .NAME       ("mclk"),
      .INDEX      (i),
      .PLL_DOMAIN (1'b1),
      .FUNC_PERIOD(MCLK_PERIOD),
      .SCAN_PERIOD(SCAN_PERIOD),
      .ALLOWANCE  (ALLOWANCE),
      .FLAGS      (FLAGS)
    ) u_watch (
      .pin     (mclk_pins[i]),
      .func_clk(mclk),
      .scan_clk(scan_clk),
      .armed   (armed),
      .flags   (flags),
      .report  (report),
      .errors  (mclk_errors[i]),
      .captures(mclk_captures[i])
    );
  end

  for (genvar i = 0; i < APB_PINS; i++) begin : g_apb
    occ_pin_watch #(
      .NAME       ("apb"),
      .INDEX      (i),
      .PLL_DOMAIN (1'b0),
      .FUNC_PERIOD(APB_PERIOD),
      .SCAN_PERIOD(SCAN_PERIOD),
      .ALLOWANCE  (ALLOWANCE),
      .FLAGS      (FLAGS)
    ) u_watch (
      .pin     (apb_pins[i]),
      .func_clk(apb_clk),
      .scan_clk(scan_clk),
      .armed   (armed),
      .flags   (flags),
      .report  (report),
      .errors  (apb_errors[i]),
      .captures(apb_captures[i])
    );
  end

  // Count pulses of the PLL side of each OCC during shift
  logic pclk_pll_gated;
  logic mclk_pll_gated;

  assign pclk_pll_gated = u_dut.\u_occ_pclk.u_pll_gate.u_icg .GCLK;
  assign mclk_pll_gated = u_dut.\u_occ_mclk.u_pll_gate.u_icg .GCLK;

  initial gate_pulses = 0;

  always @(posedge pclk_pll_gated) begin
    if (armed && test_mode && scan_en) begin
      $display("ERROR occ_sdf: PLL A gate pulse at %0t ps during shift", $time);
      gate_pulses++;
    end
  end

  always @(posedge mclk_pll_gated) begin
    if (armed && test_mode && scan_en) begin
      $display("ERROR occ_sdf: PLL B gate pulse at %0t ps during shift", $time);
      gate_pulses++;
    end
  end

  // Shift a number of scan_clk cycles, ending after a falling edge
  task automatic shift(input int cycles);
    repeat (cycles) begin
      @(negedge scan_clk_free);
    end
  endtask

  // Count functional pulses for a while
  task automatic functional_window(input int length);
    flags[FUNC] = 1'b1;
    #(length);
    flags[FUNC] = 1'b0;
  endtask

  // Enter test mode with scan_clk stopped, at a set apb_clk phase
  task automatic enter_test(input bit apb_high, input int offset);
    if (apb_high) begin
      @(posedge apb_clk);
    end else begin
      @(negedge apb_clk);
    end
    #(offset);
    $display("occ_sdf: enter test mode at %0t ps with apb_clk %s", $time, apb_high ? "high" : "low");
    flags[ENTRY] = 1'b1;
    test_mode = 1'b1;
    #20000;

    // Raise scan_en and start scan_clk after a falling edge
    @(negedge scan_clk_free);
    #1;
    flags[TEST] = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4);
    scan_clock_on = 1'b1;
    shift(2);
    flags[ENTRY] = 1'b0;
    flags[SHIFT] = 1'b1;
    shift(4);
  endtask

  // Run one capture, moving scan_en at the given offsets after falling edges
  // and keeping it low up to the second falling edge, as the tester must
  task automatic capture(input int fall_offset, input int rise_offset, input bit stop_clock);
    $display("occ_sdf: capture with scan_en falling %0d ps and rising %0d ps after scan_clk falls, scan_clk %s",
             fall_offset, rise_offset, stop_clock ? "stopped" : "running");
    @(negedge scan_clk_free);
    flags[SHIFT] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b1;
    @(negedge scan_clk_free);
    if (stop_clock) begin
      scan_clock_on = 1'b0;
    end
    #(fall_offset);
    scan_en = 1'b0;
    flags[CAPTURE] = 1'b1;
    shift(1);
    @(negedge scan_clk_free);
    #(rise_offset);
    scan_en = 1'b1;
    flags[CAPTURE] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b0;
    flags[PLL_TO_SCAN] = 1'b1;
    if (stop_clock) begin
      #(SCAN_PERIOD / 10);
      scan_clock_on = 1'b1;
    end
    shift(2);
    flags[PLL_TO_SCAN] = 1'b0;
    flags[SHIFT] = 1'b1;
    shift(2);
  endtask

  // Leave test mode after a last capture with scan_clk stopped
  task automatic leave_test(input bit apb_high, input int offset);
    $display("occ_sdf: last capture with scan_clk stopped");
    @(negedge scan_clk_free);
    flags[SHIFT] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b1;
    @(negedge scan_clk_free);
    scan_clock_on = 1'b0;
    #(SCAN_PERIOD / 4);
    scan_en = 1'b0;
    flags[CAPTURE] = 1'b1;
    #20000;
    flags[CAPTURE] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b0;
    flags[TEST] = 1'b0;
    if (apb_high) begin
      @(posedge apb_clk);
    end else begin
      @(negedge apb_clk);
    end
    #(offset);
    $display("occ_sdf: leave test mode at %0t ps with apb_clk %s", $time, apb_high ? "high" : "low");
    flags[EXIT] = 1'b1;
    test_mode = 1'b0;
    #20000;
    flags[EXIT] = 1'b0;
    functional_window(30000);
  endtask

  // Stop a run that hangs
  initial begin
    #3000000;
    $display("ERROR occ_sdf: time-out at %0t ps", $time);
    $finish;
  end

  initial begin
    $display("occ_sdf: reset in functional mode with scan_clk stopped");
    #20000;
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #10000;
    armed = 1'b1;
    $display("occ_sdf: functional mode after reset");
    functional_window(30000);

    // Sweep scan_en over both ends of its budget, with scan_clk running and stopped
    enter_test(1'b1, APB_PERIOD / 4);
    for (int stop = 0; stop < 2; stop++) begin
      for (int fall = 0; fall < 2; fall++) begin
        for (int rise = 0; rise < 2; rise++) begin
          fall_delay = fall ? SCAN_PERIOD / 4 : 1;
          rise_delay = rise ? SCAN_PERIOD / 4 : 1;
          capture(fall_delay, rise_delay, stop);
        end
      end
    end

    // Step scan_en through its budget. Both PLL periods divide the scan_clk
    // period, so only these steps move its edges against the PLL edges.
    for (int step = 1; step < 8; step++) begin
      capture(1 + step * 311, 2500 - step * 311, step % 2);
    end

    // Pulse the domain resets during a capture
    $display("occ_sdf: capture with both domain resets pulsed");
    @(negedge scan_clk_free);
    flags[SHIFT] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b1;
    @(negedge scan_clk_free);
    #1;
    scan_en = 1'b0;
    flags[CAPTURE] = 1'b1;
    #700;
    pclk_rst_n = 1'b0;
    mclk_rst_n = 1'b0;
    #900;
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    shift(1);
    @(negedge scan_clk_free);
    #1;
    scan_en = 1'b1;
    flags[CAPTURE] = 1'b0;
    flags[SCAN_TO_PLL] = 1'b0;
    flags[PLL_TO_SCAN] = 1'b1;
    shift(2);
    flags[PLL_TO_SCAN] = 1'b0;
    flags[SHIFT] = 1'b1;
    shift(2);
    leave_test(1'b1, APB_PERIOD / 4);

    // Enter and leave again at other phases of apb_clk and the PLL clocks
    enter_test(1'b0, APB_PERIOD / 4);
    capture(1, SCAN_PERIOD / 4, 1'b0);
    leave_test(1'b0, APB_PERIOD / 4);
    enter_test(1'b1, 173);
    capture(SCAN_PERIOD / 4, 1, 1'b1);
    leave_test(1'b0, 2291);

    // Collect the figures of every pin once the last pulses have landed
    #5000;
    report = 1'b1;
    #1;
    total_errors = gate_pulses;
    for (int i = 0; i < PCLK_PINS; i++) total_errors += pclk_errors[i];
    for (int i = 0; i < MCLK_PINS; i++) total_errors += mclk_errors[i];
    for (int i = 0; i < APB_PINS; i++) total_errors += apb_errors[i];
    if (total_errors == 0) begin
      $display("OCC SDF PASS: %0d pclk, %0d mclk and %0d apb pins, %0d captures each, 0 errors",
               PCLK_PINS, MCLK_PINS, APB_PINS, pclk_captures[0]);
    end else begin
      $display("OCC SDF FAIL: %0d errors", total_errors);
    end
    $finish;
  end

endmodule
