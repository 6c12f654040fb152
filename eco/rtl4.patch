diff -ruN a/rtl/dpb_pkg.sv b/rtl/dpb_pkg.sv
--- a/rtl/dpb_pkg.sv
+++ b/rtl/dpb_pkg.sv
@@ -65,4 +65,16 @@
     return address;
   endfunction
 
+  // Hold a stored tile count at most 64 behind the count of published tiles.
+  // Every later comparison is against a count at or past the published one,
+  // so raising an older count to that floor changes no result, and the
+  // 8-bit distance stays inside half its range however long a request waits.
+  function automatic logic [7:0] seq_floor(
+      input logic [7:0] seq,
+      input logic [7:0] published);
+    logic [7:0] behind;
+    behind = published - seq;
+    return (behind[7:6] == 2'b01) ? published - 8'd64 : seq;
+  endfunction
+
 endpackage
diff -ruN a/rtl/miss_ctrl.sv b/rtl/miss_ctrl.sv
--- a/rtl/miss_ctrl.sv
+++ b/rtl/miss_ctrl.sv
@@ -25,6 +25,7 @@
   input  logic [3:0]               victim_ok,
   input  logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
   input  logic [7:0]               lookup_seq,
+  input  logic [7:0]               published_count,
 
   input  logic                     slot_update_valid,
   input  logic [3:0]               slot_update_index,
@@ -142,13 +143,23 @@
   always_ff @(posedge clk) begin
     if (alloc_valid) begin
       entry_line[alloc_index] <= alloc_line;
-      entry_seq[alloc_index] <= lookup_seq;
       entry_slot[alloc_index] <= miss_slot;
       entry_bit10[alloc_index] <= lookup_bit10;
       entry_parity[alloc_index] <= miss_column[0];
     end
   end
 
+  // Keep each entry's tile count in range
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < MISS_ENTRIES; e++) begin
+      if (alloc_valid && alloc_index == ENTRY_BITS'(e)) begin
+        entry_seq[e] <= lookup_seq;
+      end else begin
+        entry_seq[e] <= seq_floor(entry_seq[e], published_count);
+      end
+    end
+  end
+
   // Mark fills stale when their slot is invalidated while they are in flight
   always_ff @(posedge clk) begin
     for (int e = 0; e < MISS_ENTRIES; e++) begin
diff -ruN a/rtl/ref_cache.sv b/rtl/ref_cache.sv
--- a/rtl/ref_cache.sv
+++ b/rtl/ref_cache.sv
@@ -140,6 +140,7 @@
     .slot_entries     (slot_entries),
     .slot_generation  (slot_generation),
     .tile_seq         (tile_seq),
+    .published_count  (wb_order_index),
     .pending_valid    (pending_valid),
     .pending_slot     (pending_slot),
     .pending_seq      (pending_seq),
@@ -218,6 +219,7 @@
     .victim_ok          (victim_ok),
     .slot_generation    (slot_generation),
     .lookup_seq         (lookup_seq),
+    .published_count    (wb_order_index),
     .slot_update_valid  (slot_update_valid),
     .slot_update_index  (slot_update_index),
     .wb_slot_start_valid(wb_slot_start_valid),
diff -ruN a/rtl/ref_front.sv b/rtl/ref_front.sv
--- a/rtl/ref_front.sv
+++ b/rtl/ref_front.sv
@@ -16,6 +16,7 @@
   input  slot_entry_t [SLOTS-1:0]              slot_entries,
   input  logic        [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
   input  logic [7:0]                           tile_seq,
+  input  logic [7:0]                           published_count,
 
   output logic [4:0]               pending_valid,
   output logic [4:0][3:0]          pending_slot,
@@ -166,9 +167,13 @@
   end
 
   always_ff @(posedge clk) begin
-    if (skid_push) begin
-      skid_data[skid_head ^ skid_count[0]] <= pin_data;
-      skid_resolved[skid_head ^ skid_count[0]] <= pin_resolved;
+    for (int i = 0; i < 2; i++) begin
+      if (skid_push && (skid_head ^ skid_count[0]) == 1'(i)) begin
+        skid_data[i] <= pin_data;
+        skid_resolved[i] <= pin_resolved;
+      end else begin
+        skid_resolved[i][7:0] <= seq_floor(skid_resolved[i][7:0], published_count);
+      end
     end
   end
 
@@ -216,6 +221,8 @@
       r1_slot <= head_data[REQ_SLOT_LSB +: 4];
       r1_plane <= head_data[REQ_PLANE_BIT];
       {r1_base, r1_pitch, r1_bit10, r1_column_last, r1_row_last, r1_generation, r1_seq} <= head_resolved;
+    end else begin
+      r1_seq <= seq_floor(r1_seq, published_count);
     end
   end
 
@@ -328,6 +335,8 @@
       lookup_base <= r1_base;
       lookup_pitch <= r1_pitch;
       lookup_bit10 <= r1_bit10;
+    end else begin
+      block_seq <= seq_floor(block_seq, published_count);
     end
   end
 
diff -ruN a/rtl/write_order.sv b/rtl/write_order.sv
--- a/rtl/write_order.sv
+++ b/rtl/write_order.sv
@@ -68,8 +68,9 @@
     end else if (slot_update) begin
       moved <= 1'b1;
       moved_seq <= tile_seq;
-    end else if (request_moved == '0) begin
-      moved <= 1'b0;
+    end else begin
+      moved <= moved && (request_moved != '0);
+      moved_seq <= seq_floor(moved_seq, tile_index);
     end
   end
 
