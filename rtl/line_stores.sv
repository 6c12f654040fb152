// Intra and deblocking line stores

module line_stores (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         p_run,

  input  logic         ngb_req_valid,
  output logic         ngb_req_ready,
  input  logic [7:0]   ngb_req_column,
  output logic         ngb_rsp_valid,
  input  logic         ngb_rsp_ready,
  output logic [319:0] ngb_rsp_data,

  input  logic         dbk_wr_valid,
  output logic         dbk_wr_ready,
  input  logic [7:0]   dbk_wr_column,
  input  logic [239:0] dbk_wr_data,
  input  logic         dbk_wr_last,
  input  logic         dbk_rd_valid,
  output logic         dbk_rd_ready,
  input  logic [7:0]   dbk_rd_column,
  output logic         dbk_rsp_valid,
  input  logic         dbk_rsp_ready,
  output logic [239:0] dbk_rsp_data,
  output logic         dbk_rsp_last,

  input  logic         intra_row_valid,
  output logic         intra_row_ready,
  input  logic         intra_row_last,
  input  logic [7:0]   intra_row_column,
  input  logic [159:0] intra_row_samples,
  input  logic         intra_order_mark
);

  intra_store u_intra_store (
    .clk              (pclk),
    .rst_n            (pclk_rst_n),
    .p_run            (p_run),
    .ngb_req_valid    (ngb_req_valid),
    .ngb_req_ready    (ngb_req_ready),
    .ngb_req_column   (ngb_req_column),
    .ngb_rsp_valid    (ngb_rsp_valid),
    .ngb_rsp_ready    (ngb_rsp_ready),
    .ngb_rsp_data     (ngb_rsp_data),
    .intra_row_valid  (intra_row_valid),
    .intra_row_ready  (intra_row_ready),
    .intra_row_last   (intra_row_last),
    .intra_row_column (intra_row_column),
    .intra_row_samples(intra_row_samples),
    .intra_order_mark (intra_order_mark)
  );

  dbk_store u_dbk_store (
    .clk          (pclk),
    .rst_n        (pclk_rst_n),
    .p_run        (p_run),
    .dbk_wr_valid (dbk_wr_valid),
    .dbk_wr_ready (dbk_wr_ready),
    .dbk_wr_column(dbk_wr_column),
    .dbk_wr_data  (dbk_wr_data),
    .dbk_wr_last  (dbk_wr_last),
    .dbk_rd_valid (dbk_rd_valid),
    .dbk_rd_ready (dbk_rd_ready),
    .dbk_rd_column(dbk_rd_column),
    .dbk_rsp_valid(dbk_rsp_valid),
    .dbk_rsp_ready(dbk_rsp_ready),
    .dbk_rsp_data (dbk_rsp_data),
    .dbk_rsp_last (dbk_rsp_last)
  );

endmodule
