// 256x256 single-port SRAM wrapper

module dpb_sram_256x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;

  // Launch the macro inputs on the falling edge. The half cycle to the
  // macro's rising edge covers its 50 ps hold without delay cells.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(negedge clk) begin
    if (ce) begin
      addr_q <= addr;
    end
  end

  always_ff @(negedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  fakeram7_256x256 u_macro (
    .clk    (clk),
    .ce_in  (ce_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (rdata)
  );

endmodule
