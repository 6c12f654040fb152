// 128x64 two-clock register file wrapper

module dpb_regfile_128x64 (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;

  // Launch both ports on the falling edge of their own clock, as for the SRAMs
  always_ff @(negedge wclk) begin
    if (!wrst_n) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= wen;
    end
  end

  always_ff @(negedge wclk) begin
    if (wen) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
    end
  end

  always_ff @(negedge rclk) begin
    if (!rrst_n) begin
      ren_q <= 1'b0;
    end else begin
      ren_q <= ren;
    end
  end

  always_ff @(negedge rclk) begin
    if (ren) begin
      raddr_q <= raddr;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk     (wclk),
    .wen_in   (wen_q),
    .waddr_in (waddr_q),
    .wdata_in (wdata_q),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren_q),
    .raddr_in (raddr_q),
    .rdata_out(rdata)
  );

endmodule
