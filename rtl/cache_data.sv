// Reference cache data macros

module cache_data (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0]        read_ce,
  input  logic [1:0][7:0]   read_addr,

  input  logic [1:0]        fill_valid,
  input  logic [1:0][7:0]   fill_addr,
  input  logic [1:0][255:0] fill_data,
  output logic [1:0]        fill_accept,

  output logic [1:0][255:0] read_data
);

  logic [1:0]      macro_ce;
  logic [1:0][7:0] macro_addr;

  // Give reads the macro, and fill writes every cycle that no read uses
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fill_accept[m] = fill_valid[m] && !read_ce[m];
      macro_ce[m] = read_ce[m] || fill_valid[m];
      macro_addr[m] = read_ce[m] ? read_addr[m] : fill_addr[m];
    end
  end

  dpb_sram_256x256 u_cache_data0 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_ce[0]),
    .we   (fill_accept[0]),
    .addr (macro_addr[0]),
    .wdata(fill_data[0]),
    .rdata(read_data[0])
  );

  dpb_sram_256x256 u_cache_data1 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_ce[1]),
    .we   (fill_accept[1]),
    .addr (macro_addr[1]),
    .wdata(fill_data[1]),
    .rdata(read_data[1])
  );

endmodule
