// Reference tile cache

module ref_cache
  import dpb_pkg::*;
(
  input  logic                  pclk,
  input  logic                  pclk_rst_n,
  input  logic                  mclk,
  input  logic                  mclk_rst_n,
  input  logic                  p_run,
  input  logic                  p_mclk_lost,
  input  logic                  m_run,
  input  logic                  m_drain,
  input  logic                  m_hold,

  input  logic                  ref_req_valid,
  output logic                  ref_req_ready,
  input  logic [63:0]           ref_req_data,
  output logic                  ref_rsp_valid,
  input  logic                  ref_rsp_ready,
  output logic [255:0]          ref_rsp_data,
  output logic                  ref_rsp_last,
  output logic [7:0]            ref_rsp_id,

  input  slot_entry_t [SLOTS-1:0] slot_entries,
  input  logic                  slot_update_valid,
  input  logic [3:0]            slot_update_index,
  input  logic                  flush_valid,
  input  logic                  wb_slot_start_valid,
  input  logic [3:0]            wb_slot_start_index,
  input  logic [7:0]            tile_seq,

  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [39:8]           fill_req_addr,
  output logic [7:0]            fill_req_seq,
  input  logic                  fill_beat_valid,
  output logic                  fill_beat_ready,
  input  logic [AXI_DATA_W-1:0] fill_beat_data,
  input  logic                  fill_beat_last,
  input  logic                  fill_beat_err
);

  localparam int TAG_BITS = 4 + GEN_BITS + 1 + 7 + 6;
  localparam int FILL_BITS = $clog2(MISS_ENTRIES);

  // Lookup group
  logic                     lookup_active;
  logic [3:0]               lookup_valid;
  logic [3:0][3:0]          lookup_set;
  logic [3:0][TAG_BITS-1:0] lookup_tag;
  logic [3:0][8:0]          lookup_row;
  logic [3:0][7:0]          lookup_column;
  logic [2:0]               lookup_row_slot;
  logic [25:0]              lookup_base;
  logic [7:0]               lookup_pitch;
  logic                     lookup_bit10;
  logic [3:0]               lookup_hit;
  logic [3:0]               hit_ready;
  logic [3:0][1:0]          hit_way;
  logic [3:0][FILL_BITS-1:0] hit_fill;
  logic [3:0][1:0]          victim_way;
  logic [3:0]               victim_ok;
  logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation;
  logic [CACHE_LINES-1:0]   lock_mask;

  // Block table
  logic             block_space;
  logic             block_start;
  logic [4:0]       block_height_m1;
  logic [7:0]       block_id;
  logic             block_two_columns;
  logic             block_parity;
  logic             block_bit10;
  logic [3:0]       block_row_start;
  logic [4:0]       block_row_hold;
  logic [4:0]       block_row_remain;
  logic             lanes_valid;
  logic [15:0][4:0] lane_index;
  logic [15:0]      lane_enable;

  // Misses and fills
  logic                alloc_valid;
  logic [5:0]          alloc_line;
  logic [TAG_BITS-1:0] alloc_tag;
  logic [FILL_BITS-1:0] alloc_fill;
  logic                request_valid;
  logic                request_ready;
  logic [39:8]         request_addr;
  logic [7:0]          request_seq;
  logic [LINE_WORDS-1:0][AXI_DATA_W-1:0] beat_data;
  logic [LINE_WORDS-1:0] beat_err;
  logic                half_available;
  logic                half_base;
  logic                half_release;
  logic [1:0]          fill_valid;
  logic [1:0][7:0]     fill_addr;
  logic [1:0][255:0]   fill_data;
  logic [1:0]          fill_accept;
  logic                done_valid;
  logic [FILL_BITS-1:0] done_fill;
  logic [5:0]          done_line;
  logic                done_keep;

  // Row reads
  logic [1:0]        read_ce;
  logic [1:0][7:0]   read_addr;
  logic [1:0][255:0] read_data;
  logic              row_valid;
  logic              row_left;
  logic              row_half;
  logic              row_bit10;
  logic [15:0][4:0]  row_lane_index;
  logic [15:0]       row_lane_enable;
  logic [7:0]        row_id;
  logic              row_last;
  logic              response_taken;

  ref_front #(.TAG_BITS(TAG_BITS)) u_ref_front (
    .clk              (pclk),
    .rst_n            (pclk_rst_n),
    .p_run            (p_run),
    .ref_req_valid    (ref_req_valid),
    .ref_req_ready    (ref_req_ready),
    .ref_req_data     (ref_req_data),
    .slot_entries     (slot_entries),
    .slot_generation  (slot_generation),
    .lookup_active    (lookup_active),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_row       (lookup_row),
    .lookup_column    (lookup_column),
    .lookup_row_slot  (lookup_row_slot),
    .lookup_base      (lookup_base),
    .lookup_pitch     (lookup_pitch),
    .lookup_bit10     (lookup_bit10),
    .lookup_hit       (lookup_hit),
    .block_space      (block_space),
    .block_start      (block_start),
    .block_height_m1  (block_height_m1),
    .block_id         (block_id),
    .block_two_columns(block_two_columns),
    .block_parity     (block_parity),
    .block_bit10      (block_bit10),
    .block_row_start  (block_row_start),
    .block_row_hold   (block_row_hold),
    .block_row_remain (block_row_remain),
    .lanes_valid      (lanes_valid),
    .lane_index       (lane_index),
    .lane_enable      (lane_enable)
  );

  tag_array #(.TAG_BITS(TAG_BITS)) u_tag_array (
    .clk                (pclk),
    .rst_n              (pclk_rst_n),
    .lookup_active      (lookup_active),
    .lookup_valid       (lookup_valid),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .lookup_hit         (lookup_hit),
    .hit_ready          (hit_ready),
    .hit_way            (hit_way),
    .hit_fill           (hit_fill),
    .victim_way         (victim_way),
    .victim_ok          (victim_ok),
    .lock_mask          (lock_mask),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_tag          (alloc_tag),
    .alloc_fill         (alloc_fill),
    .install_valid      (done_valid),
    .install_line       (done_line),
    .install_keep       (done_keep),
    .slot_update_valid  (slot_update_valid),
    .slot_update_index  (slot_update_index),
    .wb_slot_start_valid(wb_slot_start_valid),
    .wb_slot_start_index(wb_slot_start_index),
    .flush_valid        (flush_valid),
    .slot_generation    (slot_generation)
  );

  miss_ctrl #(.TAG_BITS(TAG_BITS)) u_miss_ctrl (
    .clk                (pclk),
    .rst_n              (pclk_rst_n),
    .p_run              (p_run),
    .p_mclk_lost        (p_mclk_lost),
    .lookup_active      (lookup_active),
    .lookup_valid       (lookup_valid),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .lookup_row         (lookup_row),
    .lookup_column      (lookup_column),
    .lookup_base        (lookup_base),
    .lookup_pitch       (lookup_pitch),
    .lookup_bit10       (lookup_bit10),
    .lookup_hit         (lookup_hit),
    .victim_way         (victim_way),
    .victim_ok          (victim_ok),
    .slot_generation    (slot_generation),
    .tile_seq           (tile_seq),
    .slot_update_valid  (slot_update_valid),
    .slot_update_index  (slot_update_index),
    .wb_slot_start_valid(wb_slot_start_valid),
    .wb_slot_start_index(wb_slot_start_index),
    .flush_valid        (flush_valid),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_tag          (alloc_tag),
    .alloc_fill         (alloc_fill),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_addr       (request_addr),
    .request_seq        (request_seq),
    .beat_data          (beat_data),
    .beat_err           (beat_err),
    .half_available     (half_available),
    .half_base          (half_base),
    .half_release       (half_release),
    .fill_valid         (fill_valid),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_accept        (fill_accept),
    .done_valid         (done_valid),
    .done_fill          (done_fill),
    .done_line          (done_line),
    .done_keep          (done_keep)
  );

  ref_issue u_ref_issue (
    .clk              (pclk),
    .rst_n            (pclk_rst_n),
    .block_space      (block_space),
    .block_start      (block_start),
    .block_height_m1  (block_height_m1),
    .block_id         (block_id),
    .block_two_columns(block_two_columns),
    .block_parity     (block_parity),
    .block_bit10      (block_bit10),
    .block_row_start  (block_row_start),
    .block_row_hold   (block_row_hold),
    .block_row_remain (block_row_remain),
    .lanes_valid      (lanes_valid),
    .lane_index       (lane_index),
    .lane_enable      (lane_enable),
    .lookup_active    (lookup_active),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .lookup_row_slot  (lookup_row_slot),
    .lookup_hit       (lookup_hit),
    .hit_ready        (hit_ready),
    .hit_way          (hit_way),
    .hit_fill         (hit_fill),
    .done_valid       (done_valid),
    .done_fill        (done_fill),
    .lock_mask        (lock_mask),
    .read_ce          (read_ce),
    .read_addr        (read_addr),
    .row_valid        (row_valid),
    .row_left         (row_left),
    .row_half         (row_half),
    .row_bit10        (row_bit10),
    .row_lane_index   (row_lane_index),
    .row_lane_enable  (row_lane_enable),
    .row_id           (row_id),
    .row_last         (row_last),
    .response_taken   (response_taken)
  );

  cache_data u_cache_data (
    .clk        (pclk),
    .rst_n      (pclk_rst_n),
    .read_ce    (read_ce),
    .read_addr  (read_addr),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_accept(fill_accept),
    .read_data  (read_data)
  );

  ref_align u_ref_align (
    .clk            (pclk),
    .rst_n          (pclk_rst_n),
    .p_run          (p_run),
    .row_valid      (row_valid),
    .row_left       (row_left),
    .row_half       (row_half),
    .row_bit10      (row_bit10),
    .row_lane_index (row_lane_index),
    .row_lane_enable(row_lane_enable),
    .row_id         (row_id),
    .row_last       (row_last),
    .read_data      (read_data),
    .ref_rsp_valid  (ref_rsp_valid),
    .ref_rsp_ready  (ref_rsp_ready),
    .ref_rsp_data   (ref_rsp_data),
    .ref_rsp_last   (ref_rsp_last),
    .ref_rsp_id     (ref_rsp_id),
    .response_taken (response_taken)
  );

  fill_req_fifo u_fill_req_fifo (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .p_run         (p_run),
    .push_valid    (request_valid),
    .push_ready    (request_ready),
    .push_addr     (request_addr),
    .push_seq      (request_seq),
    .mclk          (mclk),
    .mclk_rst_n    (mclk_rst_n),
    .m_run         (m_run),
    .m_drain       (m_drain),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr (fill_req_addr),
    .fill_req_seq  (fill_req_seq)
  );

  fill_fifo u_fill_fifo (
    .mclk           (mclk),
    .mclk_rst_n     (mclk_rst_n),
    .m_run          (m_run),
    .m_drain        (m_drain),
    .m_hold         (m_hold),
    .fill_beat_valid(fill_beat_valid),
    .fill_beat_ready(fill_beat_ready),
    .fill_beat_data (fill_beat_data),
    .fill_beat_last (fill_beat_last),
    .fill_beat_err  (fill_beat_err),
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .p_run          (p_run),
    .beat_data      (beat_data),
    .beat_err       (beat_err),
    .half_available (half_available),
    .half_base      (half_base),
    .half_release   (half_release)
  );

endmodule
