// Malachite-DPB top

module dpb
  import dpb_pkg::*;
(
  // clocks and resets
  input  logic                   pclk,
  input  logic                   mclk,
  input  logic                   apb_clk,
  input  logic                   scan_clk,
  input  logic                   pclk_rst_n,
  input  logic                   mclk_rst_n,
  input  logic                   apb_rst_n,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // reference request
  input  logic                   ref_req_valid,
  output logic                   ref_req_ready,
  input  logic [63:0]            ref_req_data,

  // reference response
  output logic                   ref_rsp_valid,
  input  logic                   ref_rsp_ready,
  output logic [255:0]           ref_rsp_data,
  output logic                   ref_rsp_last,
  output logic [7:0]             ref_rsp_id,

  // reconstructed macroblocks
  input  logic                   rec_valid,
  output logic                   rec_ready,
  input  logic [255:0]           rec_data,
  input  logic [3:0]             rec_slot,
  input  logic [7:0]             rec_mb_x,
  input  logic [7:0]             rec_mb_y,
  input  logic                   rec_kind,
  input  logic                   rec_last,

  // intra neighbor read
  input  logic                   ngb_req_valid,
  output logic                   ngb_req_ready,
  input  logic [7:0]             ngb_req_column,
  output logic                   ngb_rsp_valid,
  input  logic                   ngb_rsp_ready,
  output logic [319:0]           ngb_rsp_data,

  // deblock line store
  input  logic                   dbk_wr_valid,
  output logic                   dbk_wr_ready,
  input  logic [7:0]             dbk_wr_column,
  input  logic [239:0]           dbk_wr_data,
  input  logic                   dbk_wr_last,
  input  logic                   dbk_rd_valid,
  output logic                   dbk_rd_ready,
  input  logic [7:0]             dbk_rd_column,
  output logic                   dbk_rsp_valid,
  input  logic                   dbk_rsp_ready,
  output logic [239:0]           dbk_rsp_data,
  output logic                   dbk_rsp_last,

  // AXI4 write address
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [AXI_ID_W-1:0]    axi_awid,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,

  // AXI4 write data
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [AXI_DATA_W-1:0]  axi_wdata,
  output logic [31:0]            axi_wstrb,
  output logic                   axi_wlast,

  // AXI4 write response
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [AXI_ID_W-1:0]    axi_bid,
  input  logic [1:0]             axi_bresp,

  // AXI4 read address
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_W-1:0]    axi_arid,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,

  // AXI4 read data
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [AXI_DATA_W-1:0]  axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

  logic pclk_core;
  logic mclk_core;
  logic apb_core;
  logic pclk_rst_sync_n;
  logic mclk_rst_sync_n;
  logic apb_rst_sync_n;

  // on-chip clock controllers
  occ u_occ_pclk (
    .pll_clk  (pclk),
    .scan_clk (scan_clk),
    .rst_n    (pclk_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (pclk_core)
  );

  occ u_occ_mclk (
    .pll_clk  (mclk),
    .scan_clk (scan_clk),
    .rst_n    (mclk_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (mclk_core)
  );

  // APB test clock mux
  dpb_clock_mux u_apb_clock_mux (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(apb_core)
  );

  // reset synchronizers
  dpb_reset_sync u_pclk_reset_sync (
    .clk       (pclk_core),
    .rst_n     (pclk_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(pclk_rst_sync_n)
  );

  dpb_reset_sync u_mclk_reset_sync (
    .clk       (mclk_core),
    .rst_n     (mclk_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(mclk_rst_sync_n)
  );

  dpb_reset_sync u_apb_reset_sync (
    .clk       (apb_core),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // restart handshake
  logic p_run;
  logic p_mclk_lost;
  logic m_run;
  logic m_drain;
  logic m_hold;
  logic m_load;
  logic m_drain_done;

  reset_bridge u_reset_bridge (
    .pclk          (pclk_core),
    .pclk_rst_n    (pclk_rst_sync_n),
    .mclk          (mclk_core),
    .mclk_rst_n    (mclk_rst_sync_n),
    .pclk_rst_pin_n(pclk_rst_n),
    .mclk_rst_pin_n(mclk_rst_n),
    .test_mode     (test_mode),
    .m_drain_done  (m_drain_done),
    .p_run         (p_run),
    .p_mclk_lost   (p_mclk_lost),
    .m_run         (m_run),
    .m_drain       (m_drain),
    .m_hold        (m_hold),
    .m_load        (m_load)
  );

  // registers and slot table
  logic                    slot_req;
  logic [3:0]              slot_bus_index;
  slot_entry_t             slot_bus_entry;
  logic                    slot_bus_flush;
  logic                    slot_bus_replay;
  logic                    slot_bus_last;
  logic                    slot_ack;
  logic                    slot_table_loaded;
  slot_entry_t [SLOTS-1:0] slot_entries;
  logic                    slot_update_valid;
  logic [3:0]              slot_update_index;
  logic                    flush_valid;
  logic                    axi_rd_err_event;
  logic                    axi_wr_err_event;

  apb_regs u_apb_regs (
    .apb_clk          (apb_core),
    .apb_rst_n        (apb_rst_sync_n),
    .test_mode        (test_mode),
    .pclk_rst_pin_n   (pclk_rst_n),
    .mclk_rst_pin_n   (mclk_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .slot_req         (slot_req),
    .slot_bus_index   (slot_bus_index),
    .slot_bus_entry   (slot_bus_entry),
    .slot_bus_flush   (slot_bus_flush),
    .slot_bus_replay  (slot_bus_replay),
    .slot_bus_last    (slot_bus_last),
    .slot_ack         (slot_ack),
    .slot_table_loaded(slot_table_loaded),
    .mclk             (mclk_core),
    .mclk_rst_n       (mclk_rst_sync_n),
    .axi_rd_err_event (axi_rd_err_event),
    .axi_wr_err_event (axi_wr_err_event)
  );

  slot_table u_slot_table (
    .clk              (pclk_core),
    .rst_n            (pclk_rst_sync_n),
    .slot_req         (slot_req),
    .slot_bus_index   (slot_bus_index),
    .slot_bus_entry   (slot_bus_entry),
    .slot_bus_flush   (slot_bus_flush),
    .slot_bus_replay  (slot_bus_replay),
    .slot_bus_last    (slot_bus_last),
    .slot_ack         (slot_ack),
    .slot_entries     (slot_entries),
    .slot_update_valid(slot_update_valid),
    .slot_update_index(slot_update_index),
    .flush_valid      (flush_valid),
    .slot_table_loaded(slot_table_loaded)
  );

  // Hold the pixel side until the slot table has been loaded again
  logic pixel_run;

  assign pixel_run = p_run & slot_table_loaded;

  // reference cache
  logic                  wb_slot_start_valid;
  logic [3:0]            wb_slot_start_index;
  logic [7:0]            tile_seq;
  logic                  fill_req_valid;
  logic                  fill_req_ready;
  logic [39:8]           fill_req_addr;
  logic [7:0]            fill_req_seq;
  logic                  fill_beat_valid;
  logic                  fill_beat_ready;
  logic [AXI_DATA_W-1:0] fill_beat_data;
  logic                  fill_beat_last;
  logic                  fill_beat_err;

  ref_cache u_ref_cache (
    .pclk               (pclk_core),
    .pclk_rst_n         (pclk_rst_sync_n),
    .mclk               (mclk_core),
    .mclk_rst_n         (mclk_rst_sync_n),
    .p_run              (pixel_run),
    .p_mclk_lost        (p_mclk_lost),
    .m_run              (m_run),
    .m_drain            (m_drain),
    .m_hold             (m_hold),
    .ref_req_valid      (ref_req_valid),
    .ref_req_ready      (ref_req_ready),
    .ref_req_data       (ref_req_data),
    .ref_rsp_valid      (ref_rsp_valid),
    .ref_rsp_ready      (ref_rsp_ready),
    .ref_rsp_data       (ref_rsp_data),
    .ref_rsp_last       (ref_rsp_last),
    .ref_rsp_id         (ref_rsp_id),
    .slot_entries       (slot_entries),
    .slot_update_valid  (slot_update_valid),
    .slot_update_index  (slot_update_index),
    .flush_valid        (flush_valid),
    .wb_slot_start_valid(wb_slot_start_valid),
    .wb_slot_start_index(wb_slot_start_index),
    .tile_seq           (tile_seq),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_req_seq       (fill_req_seq),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_ready    (fill_beat_ready),
    .fill_beat_data     (fill_beat_data),
    .fill_beat_last     (fill_beat_last),
    .fill_beat_err      (fill_beat_err)
  );

  // write-back packer
  logic         tile_valid;
  logic         tile_ready;
  logic [39:6]  tile_addr;
  logic [511:0] tile_data;
  logic         intra_row_valid;
  logic         intra_row_ready;
  logic         intra_row_last;
  logic [7:0]   intra_row_column;
  logic [159:0] intra_row_samples;
  logic         intra_order_mark;

  wb_pack u_wb_pack (
    .pclk               (pclk_core),
    .pclk_rst_n         (pclk_rst_sync_n),
    .p_run              (pixel_run),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_slot           (rec_slot),
    .rec_mb_x           (rec_mb_x),
    .rec_mb_y           (rec_mb_y),
    .rec_kind           (rec_kind),
    .rec_last           (rec_last),
    .slot_entries       (slot_entries),
    .wb_slot_start_valid(wb_slot_start_valid),
    .wb_slot_start_index(wb_slot_start_index),
    .tile_seq           (tile_seq),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_addr          (tile_addr),
    .tile_data          (tile_data),
    .intra_row_valid    (intra_row_valid),
    .intra_row_ready    (intra_row_ready),
    .intra_row_last     (intra_row_last),
    .intra_row_column   (intra_row_column),
    .intra_row_samples  (intra_row_samples),
    .intra_order_mark   (intra_order_mark)
  );

  // neighbor line stores
  line_stores u_line_stores (
    .pclk             (pclk_core),
    .pclk_rst_n       (pclk_rst_sync_n),
    .p_run            (pixel_run),
    .ngb_req_valid    (ngb_req_valid),
    .ngb_req_ready    (ngb_req_ready),
    .ngb_req_column   (ngb_req_column),
    .ngb_rsp_valid    (ngb_rsp_valid),
    .ngb_rsp_ready    (ngb_rsp_ready),
    .ngb_rsp_data     (ngb_rsp_data),
    .dbk_wr_valid     (dbk_wr_valid),
    .dbk_wr_ready     (dbk_wr_ready),
    .dbk_wr_column    (dbk_wr_column),
    .dbk_wr_data      (dbk_wr_data),
    .dbk_wr_last      (dbk_wr_last),
    .dbk_rd_valid     (dbk_rd_valid),
    .dbk_rd_ready     (dbk_rd_ready),
    .dbk_rd_column    (dbk_rd_column),
    .dbk_rsp_valid    (dbk_rsp_valid),
    .dbk_rsp_ready    (dbk_rsp_ready),
    .dbk_rsp_data     (dbk_rsp_data),
    .dbk_rsp_last     (dbk_rsp_last),
    .intra_row_valid  (intra_row_valid),
    .intra_row_ready  (intra_row_ready),
    .intra_row_last   (intra_row_last),
    .intra_row_column (intra_row_column),
    .intra_row_samples(intra_row_samples),
    .intra_order_mark (intra_order_mark)
  );

  // write-back FIFO
  logic         wb_tile_valid;
  logic         wb_tile_take;
  logic [39:6]  wb_tile_addr;
  logic [4:0]   wb_tile_index;
  logic [7:0]   wb_tile_count;
  logic         wb_rewrite_busy;
  logic         wb_free_valid;
  logic [4:0]   wb_free_index;
  logic         wb_read_enable;
  logic [6:0]   wb_read_address;
  logic [127:0] wb_read_data;

  wb_fifo u_wb_fifo (
    .pclk           (pclk_core),
    .pclk_rst_n     (pclk_rst_sync_n),
    .p_run          (pixel_run),
    .p_mclk_lost    (p_mclk_lost),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_addr      (tile_addr),
    .tile_data      (tile_data),
    .mclk           (mclk_core),
    .mclk_rst_n     (mclk_rst_sync_n),
    .m_run          (m_run),
    .m_hold         (m_hold),
    .m_load         (m_load),
    .wb_tile_valid  (wb_tile_valid),
    .wb_tile_take   (wb_tile_take),
    .wb_tile_addr   (wb_tile_addr),
    .wb_tile_index  (wb_tile_index),
    .wb_tile_count  (wb_tile_count),
    .wb_rewrite_busy(wb_rewrite_busy),
    .wb_free_valid  (wb_free_valid),
    .wb_free_index  (wb_free_index),
    .wb_read_enable (wb_read_enable),
    .wb_read_address(wb_read_address),
    .wb_read_data   (wb_read_data)
  );

  // burst scheduler and AXI master
  mem_side u_mem_side (
    .mclk            (mclk_core),
    .mclk_rst_n      (mclk_rst_sync_n),
    .m_run           (m_run),
    .m_drain         (m_drain),
    .m_hold          (m_hold),
    .m_drain_done    (m_drain_done),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_seq    (fill_req_seq),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_ready (fill_beat_ready),
    .fill_beat_data  (fill_beat_data),
    .fill_beat_last  (fill_beat_last),
    .fill_beat_err   (fill_beat_err),
    .wb_tile_valid   (wb_tile_valid),
    .wb_tile_take    (wb_tile_take),
    .wb_tile_addr    (wb_tile_addr),
    .wb_tile_index   (wb_tile_index),
    .wb_tile_count   (wb_tile_count),
    .wb_rewrite_busy (wb_rewrite_busy),
    .wb_free_valid   (wb_free_valid),
    .wb_free_index   (wb_free_index),
    .wb_read_enable  (wb_read_enable),
    .wb_read_address (wb_read_address),
    .wb_read_data    (wb_read_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rd_err_event(axi_rd_err_event),
    .axi_wr_err_event(axi_wr_err_event)
  );

  // Drive the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
