// On-chip clock controller

module occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic controller_rst_n;
  logic shift_sync;
  logic shift_last;
  logic scan_en_fell;
  logic launch;
  logic pll_window;
  logic pll_enable;
  logic scan_enable;
  logic pll_gated;
  logic scan_gated;

  // Ignore the domain reset in test mode. The tester drives it as a pattern
  // input during capture, and a reset there would cut the pulse pair short.
  assign controller_rst_n = rst_n | test_mode;

  // Synchronize scan_en to the PLL clock
  dpb_sync u_scan_en_sync (
    .clk(pll_clk),
    .d  (scan_en),
    .q  (shift_sync)
  );

  // Detect the fall of scan_en
  assign scan_en_fell = shift_last & ~shift_sync;

  always_ff @(posedge pll_clk or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      shift_last <= 1'b0;
      launch <= 1'b0;
    end else begin
      shift_last <= shift_sync;
      launch <= scan_en_fell;
    end
  end

  // Open the PLL path for two rising edges
  assign pll_window = scan_en_fell | launch;

  // Switch the PLL enable on the falling edge, so it settles while pll_clk
  // is low and the gate latch is transparent.
  always_ff @(negedge pll_clk or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      pll_enable <= 1'b1;
    end else begin
      pll_enable <= ~test_mode | pll_window;
    end
  end

  dpb_clock_gate u_pll_gate (
    .clk        (pll_clk),
    .enable     (pll_enable),
    .test_enable(1'b0),
    .gated_clk  (pll_gated)
  );

  // Gate scan_clk by scan_en directly. The gate latch follows scan_en while
  // scan_clk is low, so the path closes before the next rising edge when
  // scan_en falls and opens in time for it when scan_en rises.
  assign scan_enable = test_mode & scan_en;

  dpb_clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gated_clk  (scan_gated)
  );

  // Combine the two gated clocks
  dpb_clock_or u_clock_or (
    .clk0   (pll_gated),
    .clk1   (scan_gated),
    .clk_out(clk_out)
  );

endmodule
