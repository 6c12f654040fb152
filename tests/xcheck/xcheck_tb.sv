// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  import dpb_pkg::*;

  localparam int RESET_NS = 100;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic pclk = 1'b0;
  logic mclk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int unknown_samples [string];

  // Run every functional clock from time zero
  always #0.5 pclk = ~pclk;
  always #0.625 mclk = ~mclk;
  always #2.5 apb_clk = ~apb_clk;
  always #5 scan_clk = ~scan_clk;

  logic                  ref_req_ready;
  logic                  ref_rsp_valid;
  logic [255:0]          ref_rsp_data;
  logic                  ref_rsp_last;
  logic [7:0]            ref_rsp_id;
  logic                  rec_ready;
  logic                  ngb_req_ready;
  logic                  ngb_rsp_valid;
  logic [319:0]          ngb_rsp_data;
  logic                  dbk_wr_ready;
  logic                  dbk_rd_ready;
  logic                  dbk_rsp_valid;
  logic [239:0]          dbk_rsp_data;
  logic                  dbk_rsp_last;
  logic                  axi_awvalid;
  logic [AXI_ID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_wvalid;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [31:0]           axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_bready;
  logic                  axi_arvalid;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_rready;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Hold every request idle and every response port not ready. Nothing but
  // the reset then clears a register that feeds a control output.
  dpb u_dpb (
    .pclk          (pclk),
    .mclk          (mclk),
    .apb_clk       (apb_clk),
    .scan_clk      (scan_clk),
    .pclk_rst_n    (pclk_rst_n),
    .mclk_rst_n    (mclk_rst_n),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ref_req_valid (1'b0),
    .ref_req_ready (ref_req_ready),
    .ref_req_data  ('0),
    .ref_rsp_valid (ref_rsp_valid),
    .ref_rsp_ready (1'b0),
    .ref_rsp_data  (ref_rsp_data),
    .ref_rsp_last  (ref_rsp_last),
    .ref_rsp_id    (ref_rsp_id),
    .rec_valid     (1'b0),
    .rec_ready     (rec_ready),
    .rec_data      ('0),
    .rec_slot      ('0),
    .rec_mb_x      ('0),
    .rec_mb_y      ('0),
    .rec_kind      (1'b0),
    .rec_last      (1'b0),
    .ngb_req_valid (1'b0),
    .ngb_req_ready (ngb_req_ready),
    .ngb_req_column('0),
    .ngb_rsp_valid (ngb_rsp_valid),
    .ngb_rsp_ready (1'b0),
    .ngb_rsp_data  (ngb_rsp_data),
    .dbk_wr_valid  (1'b0),
    .dbk_wr_ready  (dbk_wr_ready),
    .dbk_wr_column ('0),
    .dbk_wr_data   ('0),
    .dbk_wr_last   (1'b0),
    .dbk_rd_valid  (1'b0),
    .dbk_rd_ready  (dbk_rd_ready),
    .dbk_rd_column ('0),
    .dbk_rsp_valid (dbk_rsp_valid),
    .dbk_rsp_ready (1'b0),
    .dbk_rsp_data  (dbk_rsp_data),
    .dbk_rsp_last  (dbk_rsp_last),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       ('0),
    .axi_bresp     ('0),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // Report one control output that is not 0 or 1
  task automatic check(input string name, input logic [7:0] value, input string clock);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_samples.exists(name)) begin
        unknown_samples[name]++;
      end else begin
        unknown_samples[name] = 1;
      end
      if (unknowns <= REPORT_LIMIT) begin
        $display("ERROR xcheck: %s is %b at %0t ps, seen on %s", name, value, $time, clock);
      end
    end
  endtask

  task automatic check_all(input string clock);
    samples++;
    check("ref_req_ready", ref_req_ready, clock);
    check("ref_rsp_valid", ref_rsp_valid, clock);
    check("ref_rsp_last", ref_rsp_last, clock);
    check("rec_ready", rec_ready, clock);
    check("ngb_req_ready", ngb_req_ready, clock);
    check("ngb_rsp_valid", ngb_rsp_valid, clock);
    check("dbk_wr_ready", dbk_wr_ready, clock);
    check("dbk_rd_ready", dbk_rd_ready, clock);
    check("dbk_rsp_valid", dbk_rsp_valid, clock);
    check("dbk_rsp_last", dbk_rsp_last, clock);
    check("axi_awvalid", axi_awvalid, clock);
    check("axi_awid", axi_awid, clock);
    check("axi_awlen", axi_awlen, clock);
    check("axi_awsize", axi_awsize, clock);
    check("axi_awburst", axi_awburst, clock);
    check("axi_wvalid", axi_wvalid, clock);
    check("axi_wlast", axi_wlast, clock);
    check("axi_bready", axi_bready, clock);
    check("axi_arvalid", axi_arvalid, clock);
    check("axi_arid", axi_arid, clock);
    check("axi_arlen", axi_arlen, clock);
    check("axi_arsize", axi_arsize, clock);
    check("axi_arburst", axi_arburst, clock);
    check("axi_rready", axi_rready, clock);
    check("apb_pready", apb_pready, clock);
    check("apb_pslverr", apb_pslverr, clock);
    check("apb_irq", apb_irq, clock);
  endtask

  // Sample between the edges of each domain
  always @(negedge pclk) begin
    if (checking) begin
      check_all("pclk");
    end
  end

  always @(negedge mclk) begin
    if (checking) begin
      check_all("mclk");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_all("apb_clk");
    end
  end

  initial begin
    $display("xcheck: resets asserted for %0d ns with all clocks running, test_mode 0", RESET_NS);
    #(RESET_NS);

    // Release all three resets together
    pclk_rst_n = 1'b1;
    mclk_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released, checking 27 control outputs for %0d pclk cycles", CHECK_CYCLES);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge pclk);
      if (cycle % 100 == 0) begin
        $display("xcheck: %0d pclk cycles after reset, %0d unknown samples so far", cycle, unknowns);
      end
    end
    checking = 1'b0;

    if (unknowns != 0) begin
      foreach (unknown_samples[name]) begin
        $display("ERROR xcheck: %s unknown in %0d of %0d sample points", name, unknown_samples[name], samples);
      end
      $display("XCHECK FAIL: %0d unknown samples in %0d sample points", unknowns, samples);
      $error("unknown control outputs after reset");
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d sample points", samples);
    end
    $finish;
  end

endmodule
