// Memory side of the block

module mem_side
  import dpb_pkg::*;
(
  input  logic                  mclk,
  input  logic                  mclk_rst_n,
  input  logic                  m_run,
  input  logic                  m_drain,
  input  logic                  m_hold,
  output logic                  m_drain_done,

  input  logic                  fill_req_valid,
  output logic                  fill_req_ready,
  input  logic [39:8]           fill_req_addr,
  input  logic [7:0]            fill_req_seq,
  output logic                  fill_beat_valid,
  input  logic                  fill_beat_ready,
  output logic [255:0]          fill_beat_data,
  output logic                  fill_beat_last,
  output logic                  fill_beat_err,

  input  logic                  wb_tile_valid,
  output logic                  wb_tile_take,
  input  logic [39:6]           wb_tile_addr,
  input  logic [4:0]            wb_tile_index,
  input  logic [7:0]            wb_tile_count,
  input  logic                  wb_rewrite_busy,
  output logic                  wb_free_valid,
  output logic [4:0]            wb_free_index,
  output logic                  wb_read_enable,
  output logic [6:0]            wb_read_address,
  input  logic [127:0]          wb_read_data,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  output logic                  axi_rd_err_event,
  output logic                  axi_wr_err_event
);

  logic                read_slot_free;
  logic                write_slot_free;
  logic                issue_valid;
  logic                issue_write;
  logic [39:6]         issue_addr;
  logic [AXI_ID_W-1:0] issue_id;
  logic [4:0]          issue_fifo_index;
  logic                response_valid;
  logic [AXI_ID_W-1:0] response_id;
  logic                window_busy;
  logic                channels_busy;

  burst_sched u_burst_sched (
    .clk              (mclk),
    .rst_n            (mclk_rst_n),
    .m_run            (m_run),
    .m_drain          (m_drain),
    .m_hold           (m_hold),
    .wb_tile_valid    (wb_tile_valid),
    .wb_tile_take     (wb_tile_take),
    .wb_tile_addr     (wb_tile_addr),
    .wb_tile_index    (wb_tile_index),
    .wb_tile_count    (wb_tile_count),
    .wb_rewrite_busy  (wb_rewrite_busy),
    .wb_free_valid    (wb_free_valid),
    .wb_free_index    (wb_free_index),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_seq     (fill_req_seq),
    .read_slot_free   (read_slot_free),
    .write_slot_free  (write_slot_free),
    .issue_valid      (issue_valid),
    .issue_write      (issue_write),
    .issue_addr       (issue_addr),
    .issue_id         (issue_id),
    .issue_fifo_index (issue_fifo_index),
    .response_valid   (response_valid),
    .response_id      (response_id),
    .window_busy      (window_busy)
  );

  axi_master u_axi_master (
    .clk              (mclk),
    .rst_n            (mclk_rst_n),
    .m_run            (m_run),
    .m_drain          (m_drain),
    .issue_valid      (issue_valid),
    .issue_write      (issue_write),
    .issue_addr       (issue_addr),
    .issue_id         (issue_id),
    .issue_fifo_index (issue_fifo_index),
    .read_slot_free   (read_slot_free),
    .write_slot_free  (write_slot_free),
    .response_valid   (response_valid),
    .response_id      (response_id),
    .channels_busy    (channels_busy),
    .wb_read_enable   (wb_read_enable),
    .wb_read_address  (wb_read_address),
    .wb_read_data     (wb_read_data),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_ready  (fill_beat_ready),
    .fill_beat_data   (fill_beat_data),
    .fill_beat_last   (fill_beat_last),
    .fill_beat_err    (fill_beat_err),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rd_err_event (axi_rd_err_event),
    .axi_wr_err_event (axi_wr_err_event)
  );

  // Signal the end of the drain once nothing issued is outstanding and no
  // rewrite is left
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      m_drain_done <= 1'b0;
    end else begin
      m_drain_done <= m_drain && !window_busy && !channels_busy && !issue_valid;
    end
  end

endmodule
