// OCC netlist testbench

`timescale 1ps/1ps

module occ_netlist_tb;

  localparam int PCLK_PERIOD = 1000;
  localparam int MCLK_PERIOD = 1250;
  localparam int SCAN_PERIOD = 10000;
  localparam int CAPTURES = 10;

  logic pclk = 1'b0;
  logic mclk = 1'b0;
  logic scan_clk_free = 1'b0;
  logic scan_clock_on = 1'b0;
  logic scan_clk;
  logic pclk_rst_n = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic func_check = 1'b0;
  int   fall_delay;
  int   rise_delay;
  int   total_errors;
  int   bad_counts;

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

  // Tie every data port
  dpb u_dut (
    .pclk          (pclk),
    .mclk          (mclk),
    .apb_clk       (1'b0),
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

  // Probe the OCC outputs and the macro clock pins, which keep their RTL
  // instance names in every netlist
  logic pclk_out;
  logic mclk_out;
  logic [1:0] pclk_macro_pins;
  logic mclk_macro_pin;

  assign pclk_out = u_dut.\u_occ_pclk.u_clock_or.u_or .Y;
  assign mclk_out = u_dut.\u_occ_mclk.u_clock_or.u_or .Y;
  assign pclk_macro_pins[0] = u_dut.\u_ref_cache.u_cache_data.u_cache_data0.u_macro .clk;
  assign pclk_macro_pins[1] = u_dut.\u_wb_fifo.u_wb_fifo0.u_macro .wclk;
  assign mclk_macro_pin = u_dut.\u_wb_fifo.u_wb_fifo0.u_macro .rclk;

  // Probe the register clock pins chosen from the netlist
  `include "occ_probes.svh"

  localparam int PCLK_WATCHED = PCLK_PINS + 3;
  localparam int MCLK_WATCHED = MCLK_PINS + 2;

  logic [PCLK_WATCHED-1:0] pclk_watched;
  logic [MCLK_WATCHED-1:0] mclk_watched;
  int pclk_errors [PCLK_WATCHED];
  int pclk_captures [PCLK_WATCHED];
  int mclk_errors [MCLK_WATCHED];
  int mclk_captures [MCLK_WATCHED];

  assign pclk_watched = {pclk_pins, pclk_macro_pins, pclk_out};
  assign mclk_watched = {mclk_pins, mclk_macro_pin, mclk_out};

  // Check the OCC outputs
  occ_monitor #(
    .NAME       ("pclk output"),
    .PERIOD     (PCLK_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_monitor_pclk (
    .pll_clk   (pclk),
    .scan_clk  (scan_clk),
    .clk_out   (pclk_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .func_check(func_check),
    .errors    (pclk_errors[0]),
    .captures  (pclk_captures[0])
  );

  occ_monitor #(
    .NAME       ("mclk output"),
    .PERIOD     (MCLK_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_monitor_mclk (
    .pll_clk   (mclk),
    .scan_clk  (scan_clk),
    .clk_out   (mclk_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .func_check(func_check),
    .errors    (mclk_errors[0]),
    .captures  (mclk_captures[0])
  );

  // Check the clock pins
  for (genvar i = 1; i < PCLK_WATCHED; i++) begin : g_pclk
    occ_monitor #(
      .NAME       ("pclk pin"),
      .PERIOD     (PCLK_PERIOD),
      .SCAN_PERIOD(SCAN_PERIOD)
    ) u_monitor (
      .pll_clk   (pclk),
      .scan_clk  (scan_clk),
      .clk_out   (pclk_watched[i]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .func_check(func_check),
      .errors    (pclk_errors[i]),
      .captures  (pclk_captures[i])
    );
  end

  for (genvar i = 1; i < MCLK_WATCHED; i++) begin : g_mclk
    occ_monitor #(
      .NAME       ("mclk pin"),
      .PERIOD     (MCLK_PERIOD),
      .SCAN_PERIOD(SCAN_PERIOD)
    ) u_monitor (
      .pll_clk   (mclk),
      .scan_clk  (scan_clk),
      .clk_out   (mclk_watched[i]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .func_check(func_check),
      .errors    (mclk_errors[i]),
      .captures  (mclk_captures[i])
    );
  end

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

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("ERROR occ: time-out at %0t ps", $time);
    $finish;
  end

  initial begin
    $display("occ: reset in functional mode with scan_clk stopped");
    functional_window(20000);
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    apb_rst_n = 1'b1;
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

    // Sum the monitors
    total_errors = 0;
    bad_counts = 0;
    for (int i = 0; i < PCLK_WATCHED; i++) begin
      total_errors += pclk_errors[i];
      bad_counts += (pclk_captures[i] != CAPTURES);
    end
    for (int i = 0; i < MCLK_WATCHED; i++) begin
      total_errors += mclk_errors[i];
      bad_counts += (mclk_captures[i] != CAPTURES);
    end
    if (bad_counts != 0) begin
      $display("ERROR occ: %0d probes checked a capture count other than %0d", bad_counts, CAPTURES);
    end
    if (total_errors == 0 && bad_counts == 0) begin
      $display("OCC PASS: %0d pclk and %0d mclk probes, %0d captures each, 0 errors",
               PCLK_WATCHED, MCLK_WATCHED, CAPTURES);
    end else begin
      $display("OCC FAIL: %0d errors, %0d probes with a wrong capture count", total_errors, bad_counts);
    end
    $finish;
  end

endmodule
