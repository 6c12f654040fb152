diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/ref_issue.sv",
     "rtl/cache_data.sv",
     "rtl/ref_align.sv",
+    "rtl/write_order.sv",
     "rtl/fill_req_fifo.sv",
     "rtl/fill_fifo.sv",
     "rtl/ref_cache.sv",
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -278,8 +278,8 @@
   );
 
   // Wait three cycles after a pclk or APB reset before the next request.
-  // An acknowledge of a request cut off by the reset can still be on its way
-  // through the synchronizer until then.
+  // Until then the synchronizer can still show the acknowledge from before
+  // the reset instead of the state of the pixel side after it.
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       pclk_settle <= 2'd3;
diff -ruN a/rtl/burst_sched.sv b/rtl/burst_sched.sv
--- a/rtl/burst_sched.sv
+++ b/rtl/burst_sched.sv
@@ -65,7 +65,7 @@
   logic [ENTRIES-1:0]  issued;
   logic [ENTRIES-1:0]  rewrite;
   logic [ENTRIES-1:0]  hit;
-  logic [39:6]         addr [ENTRIES];
+  logic [ENTRIES-1:0][39:6] addr;
   logic [4:0]          fifo_index [ENTRIES];
   logic [AGE_BITS-1:0] age [ENTRIES];
   logic [ENTRIES-1:0]  depend [ENTRIES];
diff -ruN a/rtl/dpb.sv b/rtl/dpb.sv
--- a/rtl/dpb.sv
+++ b/rtl/dpb.sv
@@ -120,6 +120,22 @@
   logic mclk_rst_sync_n;
   logic apb_rst_sync_n;
 
+  // port handshake registers
+  logic ref_req_ready_reg;
+  logic ref_rsp_valid_reg;
+  logic rec_ready_reg;
+  logic ngb_req_ready_reg;
+  logic ngb_rsp_valid_reg;
+  logic dbk_wr_ready_reg;
+  logic dbk_rd_ready_reg;
+  logic dbk_rsp_valid_reg;
+  logic axi_awvalid_reg;
+  logic axi_wvalid_reg;
+  logic axi_bready_reg;
+  logic axi_arvalid_reg;
+  logic axi_rready_reg;
+  logic apb_pready_reg;
+
   // on-chip clock controllers
   occ u_occ_pclk (
     .pll_clk  (pclk),
@@ -223,7 +239,7 @@
     .apb_paddr        (apb_paddr),
     .apb_pwdata       (apb_pwdata),
     .apb_prdata       (apb_prdata),
-    .apb_pready       (apb_pready),
+    .apb_pready       (apb_pready_reg),
     .apb_pslverr      (apb_pslverr),
     .apb_irq          (apb_irq),
     .slot_req         (slot_req),
@@ -266,6 +282,10 @@
   logic                  wb_slot_start_valid;
   logic [3:0]            wb_slot_start_index;
   logic [7:0]            tile_seq;
+  logic [7:0]            wb_order_index;
+  logic [39:8]           wb_order_line;
+  logic [3:0]            wb_order_slot;
+  logic                  wb_order_clear;
   logic                  fill_req_valid;
   logic                  fill_req_ready;
   logic [39:8]           fill_req_addr;
@@ -287,9 +307,9 @@
     .m_drain            (m_drain),
     .m_hold             (m_hold),
     .ref_req_valid      (ref_req_valid),
-    .ref_req_ready      (ref_req_ready),
+    .ref_req_ready      (ref_req_ready_reg),
     .ref_req_data       (ref_req_data),
-    .ref_rsp_valid      (ref_rsp_valid),
+    .ref_rsp_valid      (ref_rsp_valid_reg),
     .ref_rsp_ready      (ref_rsp_ready),
     .ref_rsp_data       (ref_rsp_data),
     .ref_rsp_last       (ref_rsp_last),
@@ -301,6 +321,10 @@
     .wb_slot_start_valid(wb_slot_start_valid),
     .wb_slot_start_index(wb_slot_start_index),
     .tile_seq           (tile_seq),
+    .wb_order_index     (wb_order_index),
+    .wb_order_line      (wb_order_line),
+    .wb_order_slot      (wb_order_slot),
+    .wb_order_clear     (wb_order_clear),
     .fill_req_valid     (fill_req_valid),
     .fill_req_ready     (fill_req_ready),
     .fill_req_addr      (fill_req_addr),
@@ -316,6 +340,7 @@
   logic         tile_valid;
   logic         tile_ready;
   logic [39:6]  tile_addr;
+  logic [3:0]   tile_slot;
   logic [511:0] tile_data;
   logic         intra_row_valid;
   logic         intra_row_ready;
@@ -329,7 +354,7 @@
     .pclk_rst_n         (pclk_rst_sync_n),
     .p_run              (pixel_run),
     .rec_valid          (rec_valid),
-    .rec_ready          (rec_ready),
+    .rec_ready          (rec_ready_reg),
     .rec_data           (rec_data),
     .rec_slot           (rec_slot),
     .rec_mb_x           (rec_mb_x),
@@ -343,6 +368,7 @@
     .tile_valid         (tile_valid),
     .tile_ready         (tile_ready),
     .tile_addr          (tile_addr),
+    .tile_slot          (tile_slot),
     .tile_data          (tile_data),
     .intra_row_valid    (intra_row_valid),
     .intra_row_ready    (intra_row_ready),
@@ -358,20 +384,20 @@
     .pclk_rst_n       (pclk_rst_sync_n),
     .p_run            (pixel_run),
     .ngb_req_valid    (ngb_req_valid),
-    .ngb_req_ready    (ngb_req_ready),
+    .ngb_req_ready    (ngb_req_ready_reg),
     .ngb_req_column   (ngb_req_column),
-    .ngb_rsp_valid    (ngb_rsp_valid),
+    .ngb_rsp_valid    (ngb_rsp_valid_reg),
     .ngb_rsp_ready    (ngb_rsp_ready),
     .ngb_rsp_data     (ngb_rsp_data),
     .dbk_wr_valid     (dbk_wr_valid),
-    .dbk_wr_ready     (dbk_wr_ready),
+    .dbk_wr_ready     (dbk_wr_ready_reg),
     .dbk_wr_column    (dbk_wr_column),
     .dbk_wr_data      (dbk_wr_data),
     .dbk_wr_last      (dbk_wr_last),
     .dbk_rd_valid     (dbk_rd_valid),
-    .dbk_rd_ready     (dbk_rd_ready),
+    .dbk_rd_ready     (dbk_rd_ready_reg),
     .dbk_rd_column    (dbk_rd_column),
-    .dbk_rsp_valid    (dbk_rsp_valid),
+    .dbk_rsp_valid    (dbk_rsp_valid_reg),
     .dbk_rsp_ready    (dbk_rsp_ready),
     .dbk_rsp_data     (dbk_rsp_data),
     .dbk_rsp_last     (dbk_rsp_last),
@@ -404,7 +430,12 @@
     .tile_valid     (tile_valid),
     .tile_ready     (tile_ready),
     .tile_addr      (tile_addr),
+    .tile_slot      (tile_slot),
     .tile_data      (tile_data),
+    .order_index    (wb_order_index),
+    .order_line     (wb_order_line),
+    .order_slot     (wb_order_slot),
+    .order_clear    (wb_order_clear),
     .mclk           (mclk_core),
     .mclk_rst_n     (mclk_rst_sync_n),
     .m_run          (m_run),
@@ -451,23 +482,23 @@
     .wb_read_enable  (wb_read_enable),
     .wb_read_address (wb_read_address),
     .wb_read_data    (wb_read_data),
-    .axi_awvalid     (axi_awvalid),
+    .axi_awvalid     (axi_awvalid_reg),
     .axi_awready     (axi_awready),
     .axi_awid        (axi_awid),
     .axi_awaddr      (axi_awaddr),
     .axi_awlen       (axi_awlen),
     .axi_awsize      (axi_awsize),
     .axi_awburst     (axi_awburst),
-    .axi_wvalid      (axi_wvalid),
+    .axi_wvalid      (axi_wvalid_reg),
     .axi_wready      (axi_wready),
     .axi_wdata       (axi_wdata),
     .axi_wstrb       (axi_wstrb),
     .axi_wlast       (axi_wlast),
     .axi_bvalid      (axi_bvalid),
-    .axi_bready      (axi_bready),
+    .axi_bready      (axi_bready_reg),
     .axi_bid         (axi_bid),
     .axi_bresp       (axi_bresp),
-    .axi_arvalid     (axi_arvalid),
+    .axi_arvalid     (axi_arvalid_reg),
     .axi_arready     (axi_arready),
     .axi_arid        (axi_arid),
     .axi_araddr      (axi_araddr),
@@ -475,7 +506,7 @@
     .axi_arsize      (axi_arsize),
     .axi_arburst     (axi_arburst),
     .axi_rvalid      (axi_rvalid),
-    .axi_rready      (axi_rready),
+    .axi_rready      (axi_rready_reg),
     .axi_rid         (axi_rid),
     .axi_rdata       (axi_rdata),
     .axi_rresp       (axi_rresp),
@@ -484,6 +515,28 @@
     .axi_wr_err_event(axi_wr_err_event)
   );
 
+  // Clear every ready and valid output while its domain is in reset. The
+  // port registers reset synchronously and would show their old value at
+  // the first edge after the pin falls, so they are gated with the
+  // synchronizer output, which falls with the pin (and is the pin itself in
+  // test mode).
+  assign ref_req_ready = ref_req_ready_reg & pclk_rst_sync_n;
+  assign ref_rsp_valid = ref_rsp_valid_reg & pclk_rst_sync_n;
+  assign rec_ready = rec_ready_reg & pclk_rst_sync_n;
+  assign ngb_req_ready = ngb_req_ready_reg & pclk_rst_sync_n;
+  assign ngb_rsp_valid = ngb_rsp_valid_reg & pclk_rst_sync_n;
+  assign dbk_wr_ready = dbk_wr_ready_reg & pclk_rst_sync_n;
+  assign dbk_rd_ready = dbk_rd_ready_reg & pclk_rst_sync_n;
+  assign dbk_rsp_valid = dbk_rsp_valid_reg & pclk_rst_sync_n;
+
+  assign axi_awvalid = axi_awvalid_reg & mclk_rst_sync_n;
+  assign axi_wvalid = axi_wvalid_reg & mclk_rst_sync_n;
+  assign axi_bready = axi_bready_reg & mclk_rst_sync_n;
+  assign axi_arvalid = axi_arvalid_reg & mclk_rst_sync_n;
+  assign axi_rready = axi_rready_reg & mclk_rst_sync_n;
+
+  assign apb_pready = apb_pready_reg & apb_rst_sync_n;
+
   // Drive the scan outputs low until the chains are stitched after placement
   assign scan_out = '0;
 
diff -ruN a/rtl/miss_ctrl.sv b/rtl/miss_ctrl.sv
--- a/rtl/miss_ctrl.sv
+++ b/rtl/miss_ctrl.sv
@@ -24,7 +24,7 @@
   input  logic [3:0][1:0]          victim_way,
   input  logic [3:0]               victim_ok,
   input  logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
-  input  logic [7:0]               tile_seq,
+  input  logic [7:0]               lookup_seq,
 
   input  logic                     slot_update_valid,
   input  logic [3:0]               slot_update_index,
@@ -56,7 +56,12 @@
   output logic                     done_valid,
   output logic [FILL_BITS-1:0]      done_fill,
   output logic [5:0]               done_line,
-  output logic                     done_keep
+  output logic                     done_keep,
+
+  output logic [MISS_ENTRIES-1:0]       order_live,
+  output logic [MISS_ENTRIES-1:0][7:0]  order_seq,
+  output logic [MISS_ENTRIES-1:0][39:8] order_addr,
+  output logic [MISS_ENTRIES-1:0]       order_addr_ok
 );
 
   localparam int SLOT_LSB = TAG_BITS - 4;
@@ -137,7 +142,7 @@
   always_ff @(posedge clk) begin
     if (alloc_valid) begin
       entry_line[alloc_index] <= alloc_line;
-      entry_seq[alloc_index] <= tile_seq;
+      entry_seq[alloc_index] <= lookup_seq;
       entry_slot[alloc_index] <= miss_slot;
       entry_bit10[alloc_index] <= lookup_bit10;
       entry_parity[alloc_index] <= miss_column[0];
@@ -325,6 +330,24 @@
     end
   end
 
+  // Mark entries from allocation to retirement
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      order_live <= '0;
+    end else begin
+      if (retire) begin
+        order_live[retire_index] <= 1'b0;
+      end
+      if (alloc_valid) begin
+        order_live[alloc_index] <= 1'b1;
+      end
+    end
+  end
+
+  assign order_seq = entry_seq;
+  assign order_addr = entry_addr;
+  assign order_addr_ok = entry_addr_ok;
+
   assign done_valid = retire;
   assign done_fill = retire_index;
   assign done_line = write_line;
diff -ruN a/rtl/ref_cache.sv b/rtl/ref_cache.sv
--- a/rtl/ref_cache.sv
+++ b/rtl/ref_cache.sv
@@ -29,6 +29,10 @@
   input  logic                  wb_slot_start_valid,
   input  logic [3:0]            wb_slot_start_index,
   input  logic [7:0]            tile_seq,
+  input  logic [7:0]            wb_order_index,
+  input  logic [39:8]           wb_order_line,
+  input  logic [3:0]            wb_order_slot,
+  output logic                  wb_order_clear,
 
   output logic                  fill_req_valid,
   input  logic                  fill_req_ready,
@@ -55,6 +59,7 @@
   logic [25:0]              lookup_base;
   logic [7:0]               lookup_pitch;
   logic                     lookup_bit10;
+  logic [7:0]               lookup_seq;
   logic [3:0]               lookup_hit;
   logic [3:0]               hit_ready;
   logic [3:0][1:0]          hit_way;
@@ -102,6 +107,15 @@
   logic [5:0]          done_line;
   logic                done_keep;
 
+  // Write-back order
+  logic [4:0]                     pending_valid;
+  logic [4:0][3:0]                pending_slot;
+  logic [4:0][7:0]                pending_seq;
+  logic [MISS_ENTRIES-1:0]        order_live;
+  logic [MISS_ENTRIES-1:0][7:0]   order_entry_seq;
+  logic [MISS_ENTRIES-1:0][39:8]  order_addr;
+  logic [MISS_ENTRIES-1:0]        order_addr_ok;
+
   // Row reads
   logic [1:0]        read_ce;
   logic [1:0][7:0]   read_addr;
@@ -125,6 +139,10 @@
     .ref_req_data     (ref_req_data),
     .slot_entries     (slot_entries),
     .slot_generation  (slot_generation),
+    .tile_seq         (tile_seq),
+    .pending_valid    (pending_valid),
+    .pending_slot     (pending_slot),
+    .pending_seq      (pending_seq),
     .lookup_active    (lookup_active),
     .lookup_valid     (lookup_valid),
     .lookup_set       (lookup_set),
@@ -135,6 +153,7 @@
     .lookup_base      (lookup_base),
     .lookup_pitch     (lookup_pitch),
     .lookup_bit10     (lookup_bit10),
+    .lookup_seq       (lookup_seq),
     .lookup_hit       (lookup_hit),
     .block_space      (block_space),
     .block_start      (block_start),
@@ -198,7 +217,7 @@
     .victim_way         (victim_way),
     .victim_ok          (victim_ok),
     .slot_generation    (slot_generation),
-    .tile_seq           (tile_seq),
+    .lookup_seq         (lookup_seq),
     .slot_update_valid  (slot_update_valid),
     .slot_update_index  (slot_update_index),
     .wb_slot_start_valid(wb_slot_start_valid),
@@ -224,7 +243,29 @@
     .done_valid         (done_valid),
     .done_fill          (done_fill),
     .done_line          (done_line),
-    .done_keep          (done_keep)
+    .done_keep          (done_keep),
+    .order_live         (order_live),
+    .order_seq          (order_entry_seq),
+    .order_addr         (order_addr),
+    .order_addr_ok      (order_addr_ok)
+  );
+
+  write_order u_write_order (
+    .clk          (pclk),
+    .rst_n        (pclk_rst_n),
+    .tile_index   (wb_order_index),
+    .tile_line    (wb_order_line),
+    .tile_slot    (wb_order_slot),
+    .tile_clear   (wb_order_clear),
+    .tile_seq     (tile_seq),
+    .slot_update  (slot_update_valid),
+    .request_valid(pending_valid),
+    .request_slot (pending_slot),
+    .request_seq  (pending_seq),
+    .entry_live   (order_live),
+    .entry_seq    (order_entry_seq),
+    .entry_addr   (order_addr),
+    .entry_addr_ok(order_addr_ok)
   );
 
   ref_issue u_ref_issue (
diff -ruN a/rtl/ref_front.sv b/rtl/ref_front.sv
--- a/rtl/ref_front.sv
+++ b/rtl/ref_front.sv
@@ -15,6 +15,11 @@
 
   input  slot_entry_t [SLOTS-1:0]              slot_entries,
   input  logic        [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
+  input  logic [7:0]                           tile_seq,
+
+  output logic [4:0]               pending_valid,
+  output logic [4:0][3:0]          pending_slot,
+  output logic [4:0][7:0]          pending_seq,
 
   output logic                     lookup_active,
   output logic [3:0]               lookup_valid,
@@ -26,6 +31,7 @@
   output logic [25:0]              lookup_base,
   output logic [7:0]               lookup_pitch,
   output logic                     lookup_bit10,
+  output logic [7:0]               lookup_seq,
   input  logic [3:0]               lookup_hit,
 
   input  logic       block_space,
@@ -44,15 +50,16 @@
   output logic [15:0]      lane_enable
 );
 
-  // Clamp a sample column to the plane, keeping the chroma component
+  // Clamp a sample column to the plane, keeping the chroma component. The position carries
+  // one bit more than x, since x plus the width can pass 16383.
   function automatic logic [11:0] clamp_column(
-      input logic [14:0] value,
+      input logic [15:0] value,
       input logic [11:0] last,
       input logic        chroma);
     logic [11:0] result;
-    if (value[14]) begin
+    if (value[15]) begin
       result = chroma ? {11'd0, value[0]} : 12'd0;
-    end else if (value[13:0] > {2'b00, last}) begin
+    end else if (value[14:0] > {3'b000, last}) begin
       result = chroma ? {last[11:1], value[0]} : last;
     end else begin
       result = value[11:0];
@@ -62,12 +69,12 @@
 
   // Clamp a row to the plane
   function automatic logic [11:0] clamp_row(
-      input logic [14:0] value,
+      input logic [15:0] value,
       input logic [11:0] last);
     logic [11:0] result;
-    if (value[14]) begin
+    if (value[15]) begin
       result = 12'd0;
-    end else if (value[13:0] > {2'b00, last}) begin
+    end else if (value[14:0] > {3'b000, last}) begin
       result = last;
     end else begin
       result = value[11:0];
@@ -76,10 +83,11 @@
   endfunction
 
   // Register the pins behind a two-entry skid
-  localparam int RESOLVED_BITS = 26 + 8 + 1 + 12 + 12 + GEN_BITS;
+  localparam int RESOLVED_BITS = 26 + 8 + 1 + 12 + 12 + GEN_BITS + 8;
 
   logic        pin_valid;
   logic [63:0] pin_data;
+  logic [7:0]  pin_seq;
   logic [RESOLVED_BITS-1:0] pin_resolved;
   logic [1:0][63:0] skid_data;
   logic [1:0][RESOLVED_BITS-1:0] skid_resolved;
@@ -104,8 +112,10 @@
     end
   end
 
+  // Take the tile count of the accepting edge as the request's place in the write-back order
   always_ff @(posedge clk) begin
     pin_data <= ref_req_data;
+    pin_seq <= tile_seq;
   end
 
   // Resolve the slot in the cycle after acceptance, so that a request waiting in the skid
@@ -131,7 +141,7 @@
   end
 
   assign pin_resolved = {pin_plane ? pin_entry.chroma_base : pin_entry.luma_base, pin_entry.pitch, pin_entry.bit10,
-                         8'(pin_entry.width_mbs - 9'd1), 4'hf, pin_row_last, slot_generation[pin_slot]};
+                         8'(pin_entry.width_mbs - 9'd1), 4'hf, pin_row_last, slot_generation[pin_slot], pin_seq};
 
   assign head_valid = (skid_count != 2'd0) || pin_valid;
   assign head_data = (skid_count != 2'd0) ? skid_data[skid_head] : pin_data;
@@ -166,8 +176,8 @@
   logic        r1_valid;
   logic [14:0] r1_x;
   logic [14:0] r1_y;
-  logic [14:0] r1_x_last;
-  logic [14:0] r1_y_last;
+  logic [15:0] r1_x_last;
+  logic [15:0] r1_y_last;
   logic [3:0]  r1_width_m1;
   logic [4:0]  r1_height_m1;
   logic [7:0]  r1_id;
@@ -179,6 +189,7 @@
   logic [11:0] r1_column_last;
   logic [11:0] r1_row_last;
   logic [GEN_BITS-1:0] r1_generation;
+  logic [7:0]  r1_seq;
   logic        r1_take;
   logic        start;
 
@@ -197,14 +208,14 @@
     if (head_pop) begin
       r1_x <= head_data[REQ_X_LSB +: REQ_XY_BITS];
       r1_y <= head_data[REQ_Y_LSB +: REQ_XY_BITS];
-      r1_x_last <= head_data[REQ_X_LSB +: REQ_XY_BITS] + 15'(head_data[REQ_WIDTH_LSB +: 4]);
-      r1_y_last <= head_data[REQ_Y_LSB +: REQ_XY_BITS] + 15'(head_data[REQ_HEIGHT_LSB +: 5]);
+      r1_x_last <= {head_data[REQ_X_LSB + REQ_XY_BITS - 1], head_data[REQ_X_LSB +: REQ_XY_BITS]} + 16'(head_data[REQ_WIDTH_LSB +: 4]);
+      r1_y_last <= {head_data[REQ_Y_LSB + REQ_XY_BITS - 1], head_data[REQ_Y_LSB +: REQ_XY_BITS]} + 16'(head_data[REQ_HEIGHT_LSB +: 5]);
       r1_width_m1 <= head_data[REQ_WIDTH_LSB +: 4];
       r1_height_m1 <= head_data[REQ_HEIGHT_LSB +: 5];
       r1_id <= head_data[REQ_ID_LSB +: 8];
       r1_slot <= head_data[REQ_SLOT_LSB +: 4];
       r1_plane <= head_data[REQ_PLANE_BIT];
-      {r1_base, r1_pitch, r1_bit10, r1_column_last, r1_row_last, r1_generation} <= head_resolved;
+      {r1_base, r1_pitch, r1_bit10, r1_column_last, r1_row_last, r1_generation, r1_seq} <= head_resolved;
     end
   end
 
@@ -219,8 +230,8 @@
   logic [14:0] top_overhang;
   logic [12:0] rows_to_bottom;
 
-  assign first_row = clamp_row(r1_y, r1_row_last);
-  assign first_line_column = 8'(clamp_column(r1_x, r1_column_last, r1_plane) >> 4);
+  assign first_row = clamp_row({r1_y[14], r1_y}, r1_row_last);
+  assign first_line_column = 8'(clamp_column({r1_x[14], r1_x}, r1_column_last, r1_plane) >> 4);
   assign last_line_column = 8'(clamp_column(r1_x_last, r1_column_last, r1_plane) >> 4);
   assign first_line_row = r1_bit10 ? first_row[11:3] : {1'b0, first_row[11:4]};
   assign last_line_row = 9'(clamp_row(r1_y_last, r1_row_last) >> (r1_bit10 ? 3 : 4));
@@ -268,6 +279,7 @@
   logic [3:0]  block_slot;
   logic        block_plane;
   logic [GEN_BITS-1:0] block_generation;
+  logic [7:0]  block_seq;
   logic [14:0] block_x;
   logic [11:0] block_column_last;
   logic [3:0]  block_width_m1;
@@ -309,6 +321,7 @@
       block_slot <= r1_slot;
       block_plane <= r1_plane;
       block_generation <= r1_generation;
+      block_seq <= r1_seq;
       block_x <= r1_x;
       block_column_last <= r1_column_last;
       block_width_m1 <= r1_width_m1;
@@ -318,6 +331,26 @@
     end
   end
 
+  assign lookup_seq = block_seq;
+
+  // Report every request whose lookups are not finished
+  always_comb begin
+    pending_valid[0] = busy;
+    pending_slot[0] = block_slot;
+    pending_seq[0] = block_seq;
+    pending_valid[1] = r1_valid;
+    pending_slot[1] = r1_slot;
+    pending_seq[1] = r1_seq;
+    pending_valid[2] = pin_valid;
+    pending_slot[2] = pin_slot;
+    pending_seq[2] = pin_seq;
+    for (int i = 0; i < 2; i++) begin
+      pending_valid[3 + i] = (skid_count == 2'd2) || (skid_count == 2'd1 && skid_head == 1'(i));
+      pending_slot[3 + i] = skid_data[i][REQ_SLOT_LSB +: 4];
+      pending_seq[3 + i] = skid_resolved[i][7:0];
+    end
+  end
+
   // Form the next group of four lookups
   logic [8:0]  form_row;
   logic [2:0]  form_index;
@@ -354,6 +387,10 @@
       end
     end else if (finish) begin
       lookup_valid <= 4'd0;
+    end else if (lookup_active) begin
+      // Retry only the lookups that missed. A line that hit is already recorded and locked, and
+      // after an invalidation its fill is not kept, so a second lookup would fetch it again.
+      lookup_valid <= lookup_valid & ~lookup_hit;
     end
   end
 
@@ -380,7 +417,7 @@
   always_comb begin
     for (int i = 0; i < 16; i++) begin
       logic [4:0] lane_column;
-      lane_column = 5'(clamp_column(block_x + 15'(i), block_column_last, block_plane));
+      lane_column = 5'(clamp_column({block_x[14], block_x} + 16'(i), block_column_last, block_plane));
       lane_index[i] = {lane_column[4] ^ block_column0[0], lane_column[3:0]};
       lane_enable[i] = (4'(i) <= block_width_m1);
     end
diff -ruN a/rtl/reset_bridge.sv b/rtl/reset_bridge.sv
--- a/rtl/reset_bridge.sv
+++ b/rtl/reset_bridge.sv
@@ -43,6 +43,7 @@
   logic [1:0] mclk_settle;
   logic     pclk_rst_seen_n;
   logic     restart_seen;
+  logic     request_seen;
 
   // See the mclk reset pin in pclk, asserting at once
   dpb_reset_sync u_mclk_rst_seen (
@@ -58,11 +59,12 @@
     .q  (m_ack_sync)
   );
 
-  // Count pclk cycles since the mclk reset was last seen. The ack
-  // synchronizer may still hold an ACK from before a short mclk reset until
-  // the reset value of m_ack has crossed, so RESTART ignores it until then.
+  // Count pclk cycles since the last mclk or pclk reset. The ack
+  // synchronizer may still hold an ACK from before a short reset of either
+  // side until the answer of mclk after it has crossed, so RESTART ignores
+  // it until then.
   always_ff @(posedge pclk) begin
-    if (!mclk_rst_seen_n) begin
+    if (!pclk_rst_n || !mclk_rst_seen_n) begin
       mclk_settle <= 2'd0;
     end else if (mclk_settle != 2'd3) begin
       mclk_settle <= mclk_settle + 2'd1;
@@ -139,6 +141,17 @@
 
   assign restart_seen = p_req_sync | ~pclk_rst_seen_n;
 
+  // Note whether the request has been seen since the last pclk reset. The
+  // pclk reset pin can be released in mclk before the reset value of p_req
+  // has crossed, and ACK must not take the old low request as the release.
+  always_ff @(posedge mclk) begin
+    if (!mclk_rst_n || !pclk_rst_seen_n) begin
+      request_seen <= 1'b0;
+    end else if (p_req_sync) begin
+      request_seen <= 1'b1;
+    end
+  end
+
   // Step the mclk side
   always_comb begin
     m_state_next = m_state;
@@ -149,7 +162,7 @@
         end
       end
       M_ACK: begin
-        if (!restart_seen) begin
+        if (!restart_seen && request_seen) begin
           m_state_next = M_RUN;
         end
       end
diff -ruN a/rtl/slot_table.sv b/rtl/slot_table.sv
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -34,10 +34,13 @@
   assign take = req_sync & ~slot_ack;
   assign take_slot = take & ~slot_bus_flush;
 
-  // Answer the request
+  // Answer the request. The acknowledge leaves reset high, so that nothing
+  // is taken until the request has been seen low: the APB side drops a
+  // request cut off by the reset only at its next edge, which can come after
+  // this side has left reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      slot_ack <= 1'b0;
+      slot_ack <= 1'b1;
     end else begin
       slot_ack <= req_sync;
     end
diff -ruN a/rtl/tag_array.sv b/rtl/tag_array.sv
--- a/rtl/tag_array.sv
+++ b/rtl/tag_array.sv
@@ -45,6 +45,7 @@
   logic [CACHE_LINES-1:0][TAG_BITS-1:0] line_tag;
   logic [CACHE_LINES-1:0]               line_valid;
   logic [CACHE_LINES-1:0]               line_pending;
+  logic [CACHE_LINES-1:0]               line_filling;
   logic [CACHE_LINES-1:0][FILL_BITS-1:0] line_fill;
   logic [CACHE_SETS-1:0][2:0]           plru;
 
@@ -77,7 +78,7 @@
       base = {lookup_set[l], 2'b00};
       tree = plru[lookup_set[l]];
       for (int w = 0; w < 4; w++) begin
-        free[w] = !lock_mask[base + 6'(w)] && !line_pending[base + 6'(w)];
+        free[w] = !lock_mask[base + 6'(w)] && !line_filling[base + 6'(w)];
         empty[w] = free[w] && !line_valid[base + 6'(w)];
       end
       lru = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
@@ -128,23 +129,30 @@
     end
   end
 
-  // Track line state: allocation, install, then invalidation, which wins
+  // Track line state: allocation, install, then invalidation, which wins. An invalidation leaves
+  // line_filling set until the install, so the line is not reused while its fill is on its way,
+  // and the install keeps the line only if no invalidation has cleared line_pending meanwhile.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       line_valid <= '0;
       line_pending <= '0;
+      line_filling <= '0;
     end else begin
       if (alloc_valid) begin
         line_valid[alloc_line] <= 1'b0;
         line_pending[alloc_line] <= 1'b1;
+        line_filling[alloc_line] <= 1'b1;
       end
       if (install_valid) begin
-        line_valid[install_line] <= install_keep;
+        line_valid[install_line] <= install_keep && line_pending[install_line];
         line_pending[install_line] <= 1'b0;
+        line_filling[install_line] <= 1'b0;
       end
+
+      // Test the new tag of a line allocated in this cycle
       for (int i = 0; i < CACHE_LINES; i++) begin
         logic [3:0] owner;
-        owner = line_tag[i][SLOT_LSB +: 4];
+        owner = (alloc_valid && alloc_line == 6'(i)) ? alloc_tag[SLOT_LSB +: 4] : line_tag[i][SLOT_LSB +: 4];
         if (flush_valid || (slot_update_valid && owner == slot_update_index) || (wb_slot_start_valid && owner == wb_slot_start_index)) begin
           line_valid[i] <= 1'b0;
           line_pending[i] <= 1'b0;
diff -ruN a/rtl/wb_fifo.sv b/rtl/wb_fifo.sv
--- a/rtl/wb_fifo.sv
+++ b/rtl/wb_fifo.sv
@@ -10,7 +10,12 @@
   input  logic         tile_valid,
   output logic         tile_ready,
   input  logic [39:6]  tile_addr,
+  input  logic [3:0]   tile_slot,
   input  logic [511:0] tile_data,
+  output logic [7:0]   order_index,
+  output logic [39:8]  order_line,
+  output logic [3:0]   order_slot,
+  input  logic         order_clear,
 
   input  logic         mclk,
   input  logic         mclk_rst_n,
@@ -51,6 +56,8 @@
   logic [4:0]   write_index;
   logic [511:0] write_data;
   logic [7:0]   alloc_count;
+  logic [7:0]   stored_count;
+  logic         publish;
   logic [7:0]   write_count;
   logic [7:0]   write_gray;
   logic [7:0]   free_sync_gray;
@@ -59,7 +66,8 @@
   logic [7:0]   used;
   logic         space;
   logic         free_settled;
-  logic [33:0]  descriptor [WB_TILES];
+  logic [39:6]  descriptor [WB_TILES];
+  logic [3:0]   descriptor_slot [WB_TILES];
 
   logic [7:0]   write_sync_gray;
   logic [7:0]   write_delay1;
@@ -102,15 +110,24 @@
       write_index <= alloc_count[4:0];
       write_data <= tile_data;
       descriptor[alloc_count[4:0]] <= tile_addr;
+      descriptor_slot[alloc_count[4:0]] <= tile_slot;
     end else if (writing) begin
       write_data <= {write_data[127:0], write_data[511:128]};
     end
   end
 
-  // Count tiles, publish one only after its last word is in the macro
+  // Count tiles, publish one only after its last word is in the macro.
+  // A tile is also held while a request accepted before it may still read
+  // its line block from DRAM, because AXI orders no write behind a read.
+  assign order_index = write_count;
+  assign order_line = descriptor[write_count[4:0]][39:8];
+  assign order_slot = descriptor_slot[write_count[4:0]];
+  assign publish = (write_count != stored_count) && order_clear;
+
   always_ff @(posedge pclk) begin
     if (!pclk_rst_n) begin
       alloc_count <= 8'd0;
+      stored_count <= 8'd0;
       write_count <= 8'd0;
       write_gray <= 8'd0;
     end else begin
@@ -118,6 +135,9 @@
         alloc_count <= alloc_count + 8'd1;
       end
       if (commit) begin
+        stored_count <= stored_count + 8'd1;
+      end
+      if (publish) begin
         write_count <= write_count + 8'd1;
         write_gray <= to_gray(write_count + 8'd1);
       end
diff -ruN a/rtl/wb_pack.sv b/rtl/wb_pack.sv
--- a/rtl/wb_pack.sv
+++ b/rtl/wb_pack.sv
@@ -25,6 +25,7 @@
   output logic                    tile_valid,
   input  logic                    tile_ready,
   output logic [39:6]             tile_addr,
+  output logic [3:0]              tile_slot,
   output logic [511:0]            tile_data,
 
   output logic                    intra_row_valid,
@@ -45,6 +46,7 @@
   logic         mb_chroma422;
   logic [7:0]   mb_column;
   logic [7:0]   mb_row;
+  logic [3:0]   mb_slot;
   logic [3:0]   previous_slot;
   logic         previous_slot_valid;
   logic [1:0]   arrival_row;
@@ -136,6 +138,7 @@
       mb_chroma422 <= slot_entries[rec_slot].chroma422;
       mb_column <= rec_mb_x;
       mb_row <= rec_mb_y;
+      mb_slot <= rec_slot;
     end
   end
 
@@ -353,6 +356,7 @@
     end else if (left_load) begin
       tile_data <= mb_bit10 ? form_left : form_byte;
       tile_addr <= {line_base[group_block], group_tile};
+      tile_slot <= mb_slot;
     end
   end
 
diff -ruN a/rtl/write_order.sv b/rtl/write_order.sv
--- a/rtl/write_order.sv
+++ b/rtl/write_order.sv
@@ -0,0 +1,120 @@
+// Write-back order behind older fills
+
+module write_order
+  import dpb_pkg::*;
+(
+  input  logic                           clk,
+  input  logic                           rst_n,
+
+  input  logic [7:0]                     tile_index,
+  input  logic [39:8]                    tile_line,
+  input  logic [3:0]                     tile_slot,
+  output logic                           tile_clear,
+
+  input  logic [7:0]                     tile_seq,
+  input  logic                           slot_update,
+
+  input  logic [4:0]                     request_valid,
+  input  logic [4:0][3:0]                request_slot,
+  input  logic [4:0][7:0]                request_seq,
+
+  input  logic [MISS_ENTRIES-1:0]        entry_live,
+  input  logic [MISS_ENTRIES-1:0][7:0]   entry_seq,
+  input  logic [MISS_ENTRIES-1:0][39:8]  entry_addr,
+  input  logic [MISS_ENTRIES-1:0]        entry_addr_ok
+);
+
+  logic [7:0]              check_index;
+  logic [39:8]             check_line;
+  logic [3:0]              check_slot;
+  logic [4:0]              request_older;
+  logic [4:0]              request_moved;
+  logic                    moved;
+  logic [7:0]              moved_seq;
+  logic                    request_conflict;
+  logic [MISS_ENTRIES-1:0] entry_older;
+  logic [MISS_ENTRIES-1:0] entry_passed;
+  logic [MISS_ENTRIES-1:0] entry_conflict;
+  logic                    clear;
+  logic [7:0]              clear_index;
+
+  // Register the tile that waits to be published
+  always_ff @(posedge clk) begin
+    check_index <= tile_index;
+    check_line <= tile_line;
+    check_slot <= tile_slot;
+  end
+
+  // Find requests accepted before the tile whose lookups are not finished
+  always_comb begin
+    for (int p = 0; p < 5; p++) begin
+      logic [7:0] distance;
+      logic [7:0] moved_distance;
+      distance = check_index - request_seq[p];
+      moved_distance = moved_seq - request_seq[p];
+      request_older[p] = request_valid[p] && !distance[7];
+      request_moved[p] = request_valid[p] && !moved_distance[7];
+    end
+  end
+
+  // Remember a slot write while requests accepted before it may still be
+  // resolved against the old entry. Until they are looked up, a request of
+  // any slot may read a line block that the write-back now reaches through
+  // another slot, so every older request holds the tile.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      moved <= 1'b0;
+      moved_seq <= 8'd0;
+    end else if (slot_update) begin
+      moved <= 1'b1;
+      moved_seq <= tile_seq;
+    end else if (request_moved == '0) begin
+      moved <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    request_conflict = 1'b0;
+    for (int p = 0; p < 5; p++) begin
+      if (request_older[p] && (moved || request_slot[p] == check_slot)) begin
+        request_conflict = 1'b1;
+      end
+    end
+  end
+
+  // Find live fills of the tile's line block for requests accepted before it.
+  // An entry stays marked once the tile index has reached its sequence count,
+  // so the order holds however far the write-back runs ahead of a slow fill.
+  always_comb begin
+    for (int e = 0; e < MISS_ENTRIES; e++) begin
+      logic [7:0] distance;
+      distance = check_index - entry_seq[e];
+      entry_older[e] = entry_passed[e] || !distance[7];
+      entry_conflict[e] = entry_live[e] && entry_older[e] && (!entry_addr_ok[e] || entry_addr[e] == check_line);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_passed <= '0;
+    end else begin
+      entry_passed <= entry_live & entry_older;
+    end
+  end
+
+  // Clear the tile when nothing older is left to read from its line block
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear <= 1'b0;
+    end else begin
+      clear <= !request_conflict && (entry_conflict == '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    clear_index <= check_index;
+  end
+
+  assign tile_clear = clear && (clear_index == tile_index);
+
+endmodule
