diff -ruN a/rtl/miss_ctrl.sv b/rtl/miss_ctrl.sv
--- a/rtl/miss_ctrl.sv
+++ b/rtl/miss_ctrl.sv
@@ -23,7 +23,7 @@
   input  logic [3:0]               lookup_hit,
   input  logic [3:0][1:0]          victim_way,
   input  logic [3:0]               victim_ok,
-  input  logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
+  input  logic [SLOTS-1:0]         slot_advance,
   input  logic [7:0]               lookup_seq,
   input  logic [7:0]               published_count,
 
@@ -66,8 +66,8 @@
 );
 
   localparam int SLOT_LSB = TAG_BITS - 4;
-  localparam int GEN_LSB = TAG_BITS - 4 - GEN_BITS;
-  localparam int PLANE_BIT = GEN_LSB - 1;
+  localparam int STALE_BIT = SLOT_LSB - GEN_BITS - 1;
+  localparam int PLANE_BIT = STALE_BIT - 1;
 
   // Hold the first miss of a compare for the allocation cycle
   logic                miss_valid;
@@ -79,12 +79,19 @@
   logic                miss_way_ok;
   logic [3:0]          missing;
   logic [1:0]          first_miss;
+  logic [TAG_BITS-1:0] first_tag;
 
   always_comb begin
     missing = lookup_valid & ~lookup_hit;
     first_miss = missing[0] ? 2'd0 : missing[1] ? 2'd1 : missing[2] ? 2'd2 : 2'd3;
   end
 
+  // Mark the miss stale if its slot changes at the lookup edge too
+  always_comb begin
+    first_tag = lookup_tag[first_miss];
+    first_tag[STALE_BIT] = first_tag[STALE_BIT] || slot_advance[first_tag[SLOT_LSB +: 4]];
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       miss_valid <= 1'b0;
@@ -96,7 +103,7 @@
   always_ff @(posedge clk) begin
     if (lookup_active) begin
       miss_set <= lookup_set[first_miss];
-      miss_tag <= lookup_tag[first_miss];
+      miss_tag <= first_tag;
       miss_row <= lookup_row[first_miss];
       miss_column <= lookup_column[first_miss];
       miss_way <= victim_way[first_miss];
@@ -168,7 +175,7 @@
       end
     end
     if (alloc_valid) begin
-      entry_stale[alloc_index] <= invalidate_now || (miss_tag[GEN_LSB +: GEN_BITS] != slot_generation[miss_slot]);
+      entry_stale[alloc_index] <= invalidate_now || miss_tag[STALE_BIT];
     end
   end
 
diff -ruN a/rtl/ref_cache.sv b/rtl/ref_cache.sv
--- a/rtl/ref_cache.sv
+++ b/rtl/ref_cache.sv
@@ -45,7 +45,7 @@
   input  logic                  fill_beat_err
 );
 
-  localparam int TAG_BITS = 4 + GEN_BITS + 1 + 7 + 6;
+  localparam int TAG_BITS = 4 + GEN_BITS + 1 + 1 + 7 + 6;
   localparam int FILL_BITS = $clog2(MISS_ENTRIES);
 
   // Lookup group
@@ -67,6 +67,7 @@
   logic [3:0][1:0]          victim_way;
   logic [3:0]               victim_ok;
   logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation;
+  logic [SLOTS-1:0]         slot_advance;
   logic [CACHE_LINES-1:0]   lock_mask;
 
   // Block table
@@ -139,6 +140,7 @@
     .ref_req_data     (ref_req_data),
     .slot_entries     (slot_entries),
     .slot_generation  (slot_generation),
+    .slot_advance     (slot_advance),
     .tile_seq         (tile_seq),
     .published_count  (wb_order_index),
     .pending_valid    (pending_valid),
@@ -192,12 +194,14 @@
     .install_valid      (done_valid),
     .install_line       (done_line),
     .install_keep       (done_keep),
+    .block_start        (block_start),
     .slot_update_valid  (slot_update_valid),
     .slot_update_index  (slot_update_index),
     .wb_slot_start_valid(wb_slot_start_valid),
     .wb_slot_start_index(wb_slot_start_index),
     .flush_valid        (flush_valid),
-    .slot_generation    (slot_generation)
+    .slot_generation    (slot_generation),
+    .slot_advance       (slot_advance)
   );
 
   miss_ctrl #(.TAG_BITS(TAG_BITS)) u_miss_ctrl (
@@ -217,7 +221,7 @@
     .lookup_hit         (lookup_hit),
     .victim_way         (victim_way),
     .victim_ok          (victim_ok),
-    .slot_generation    (slot_generation),
+    .slot_advance       (slot_advance),
     .lookup_seq         (lookup_seq),
     .published_count    (wb_order_index),
     .slot_update_valid  (slot_update_valid),
diff -ruN a/rtl/ref_front.sv b/rtl/ref_front.sv
--- a/rtl/ref_front.sv
+++ b/rtl/ref_front.sv
@@ -15,6 +15,7 @@
 
   input  slot_entry_t [SLOTS-1:0]              slot_entries,
   input  logic        [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
+  input  logic        [SLOTS-1:0]               slot_advance,
   input  logic [7:0]                           tile_seq,
   input  logic [7:0]                           published_count,
 
@@ -92,11 +93,13 @@
   logic [RESOLVED_BITS-1:0] pin_resolved;
   logic [1:0][63:0] skid_data;
   logic [1:0][RESOLVED_BITS-1:0] skid_resolved;
+  logic [1:0]  skid_stale;
   logic [1:0]  skid_count;
   logic        skid_head;
   logic        head_valid;
   logic [63:0] head_data;
   logic [RESOLVED_BITS-1:0] head_resolved;
+  logic        head_stale;
   logic        head_pop;
   logic        skid_push;
   logic        skid_pop;
@@ -147,6 +150,7 @@
   assign head_valid = (skid_count != 2'd0) || pin_valid;
   assign head_data = (skid_count != 2'd0) ? skid_data[skid_head] : pin_data;
   assign head_resolved = (skid_count != 2'd0) ? skid_resolved[skid_head] : pin_resolved;
+  assign head_stale = ((skid_count != 2'd0) && skid_stale[skid_head]) || slot_advance[head_data[REQ_SLOT_LSB +: 4]];
   assign skid_pop = head_pop && (skid_count != 2'd0);
   assign skid_push = pin_valid && !(head_pop && (skid_count == 2'd0));
   assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
@@ -177,6 +181,18 @@
     end
   end
 
+  // Mark a waiting request stale once its slot changes. The generation resolved with it may come
+  // round again after 16 changes, so the flag, not the generation, tells an old frame from the current one.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 2; i++) begin
+      if (skid_push && (skid_head ^ skid_count[0]) == 1'(i)) begin
+        skid_stale[i] <= slot_advance[pin_slot];
+      end else begin
+        skid_stale[i] <= skid_stale[i] || slot_advance[skid_data[i][REQ_SLOT_LSB +: 4]];
+      end
+    end
+  end
+
   // Register the request with its slot
   logic        r1_valid;
   logic [14:0] r1_x;
@@ -194,6 +210,7 @@
   logic [11:0] r1_column_last;
   logic [11:0] r1_row_last;
   logic [GEN_BITS-1:0] r1_generation;
+  logic        r1_stale;
   logic [7:0]  r1_seq;
   logic        r1_take;
   logic        start;
@@ -221,8 +238,10 @@
       r1_slot <= head_data[REQ_SLOT_LSB +: 4];
       r1_plane <= head_data[REQ_PLANE_BIT];
       {r1_base, r1_pitch, r1_bit10, r1_column_last, r1_row_last, r1_generation, r1_seq} <= head_resolved;
+      r1_stale <= head_stale;
     end else begin
       r1_seq <= seq_floor(r1_seq, published_count);
+      r1_stale <= r1_stale || slot_advance[r1_slot];
     end
   end
 
@@ -286,6 +305,7 @@
   logic [3:0]  block_slot;
   logic        block_plane;
   logic [GEN_BITS-1:0] block_generation;
+  logic        block_stale;
   logic [7:0]  block_seq;
   logic [14:0] block_x;
   logic [11:0] block_column_last;
@@ -328,6 +348,7 @@
       block_slot <= r1_slot;
       block_plane <= r1_plane;
       block_generation <= r1_generation;
+      block_stale <= r1_stale || slot_advance[r1_slot];
       block_seq <= r1_seq;
       block_x <= r1_x;
       block_column_last <= r1_column_last;
@@ -337,6 +358,7 @@
       lookup_bit10 <= r1_bit10;
     end else begin
       block_seq <= seq_floor(block_seq, published_count);
+      block_stale <= block_stale || slot_advance[block_slot];
     end
   end
 
@@ -418,7 +440,7 @@
   always_comb begin
     for (int l = 0; l < 4; l++) begin
       lookup_set[l] = {lookup_row[l][1:0], lookup_column[l][1:0]};
-      lookup_tag[l] = {block_slot, block_generation, block_plane, lookup_row[l][8:2], lookup_column[l][7:2]};
+      lookup_tag[l] = {block_slot, block_generation, block_stale, block_plane, lookup_row[l][8:2], lookup_column[l][7:2]};
     end
   end
 
diff -ruN a/rtl/tag_array.sv b/rtl/tag_array.sv
--- a/rtl/tag_array.sv
+++ b/rtl/tag_array.sv
@@ -30,6 +30,7 @@
   input  logic                     install_valid,
   input  logic [5:0]               install_line,
   input  logic                     install_keep,
+  input  logic                     block_start,
 
   input  logic                     slot_update_valid,
   input  logic [3:0]               slot_update_index,
@@ -37,10 +38,12 @@
   input  logic [3:0]               wb_slot_start_index,
   input  logic                     flush_valid,
 
-  output logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation
+  output logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
+  output logic [SLOTS-1:0]               slot_advance
 );
 
   localparam int SLOT_LSB = TAG_BITS - 4;
+  localparam int STALE_BIT = SLOT_LSB - GEN_BITS - 1;
 
   logic [CACHE_LINES-1:0][TAG_BITS-1:0] line_tag;
   logic [CACHE_LINES-1:0]               line_valid;
@@ -158,16 +161,32 @@
           line_pending[i] <= 1'b0;
         end
       end
+
+      // Close the lines of the last stale request. A request whose slot has changed since it was
+      // accepted shares its fills with no other request, since its generation may have wrapped.
+      if (block_start) begin
+        for (int i = 0; i < CACHE_LINES; i++) begin
+          if (line_pending[i] && line_tag[i][STALE_BIT]) begin
+            line_pending[i] <= 1'b0;
+          end
+        end
+      end
     end
   end
 
   // Advance slot generations
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_advance[s] = (slot_update_valid && slot_update_index == 4'(s)) || (wb_slot_start_valid && wb_slot_start_index == 4'(s));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       slot_generation <= '0;
     end else begin
       for (int s = 0; s < SLOTS; s++) begin
-        if ((slot_update_valid && slot_update_index == 4'(s)) || (wb_slot_start_valid && wb_slot_start_index == 4'(s))) begin
+        if (slot_advance[s]) begin
           slot_generation[s] <= slot_generation[s] + GEN_BITS'(1);
         end
       end
