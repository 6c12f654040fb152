--- a/rtl/dpb_pkg.sv
+++ b/rtl/dpb_pkg.sv
@@ -50,17 +50,18 @@
   } slot_entry_t;
 
   // Bases and pitch count in 16 KB, so the bank XOR on bits 13:10 stays
-  // inside one line-block row and the map remains one to one. The column
-  // bits go to the bank group (13:12), so that horizontal neighbours change
-  // group, and the row bits to the bank within it (11:10).
+  // inside one line-block row and the map remains one to one. The XOR takes
+  // only the low column and row bits and the plane, none of which it changes,
+  // so that every step of the block's own burst order leaves the bank group.
   function automatic logic [AXI_ADDR_W-1:0] line_address(
       input logic [25:0] plane_base,
       input logic [7:0]  pitch,
       input logic [8:0]  line_row,
-      input logic [7:0]  line_column);
+      input logic [7:0]  line_column,
+      input logic        plane);
     logic [AXI_ADDR_W-1:0] address;
     address = {plane_base + 26'(line_row) * 26'(pitch), 14'h0000} + {24'h000000, line_column, 8'h00};
-    address[13:10] = address[13:10] ^ {line_column[1:0], line_row[1:0]};
+    address[13:10] = address[13:10] ^ {line_column[0] ^ line_row[0], plane, 2'b00};
     return address;
   endfunction
 
--- a/rtl/miss_ctrl.sv
+++ b/rtl/miss_ctrl.sv
@@ -61,6 +61,7 @@
 
   localparam int SLOT_LSB = TAG_BITS - 4;
   localparam int GEN_LSB = TAG_BITS - 4 - GEN_BITS;
+  localparam int PLANE_BIT = GEN_LSB - 1;
 
   // Hold the first miss of a compare for the allocation cycle
   logic                miss_valid;
@@ -167,6 +168,8 @@
   logic [8:0]            address_row2;
   logic [7:0]            address_column1;
   logic [7:0]            address_column2;
+  logic                  address_plane1;
+  logic                  address_plane2;
   logic [39:8]           line_block_address;
 
   always_ff @(posedge clk) begin
@@ -186,17 +189,19 @@
       row_base1 <= lookup_base;
       address_row1 <= miss_row;
       address_column1 <= miss_column;
+      address_plane1 <= miss_tag[PLANE_BIT];
     end
     if (address_stage1) begin
       address_entry2 <= address_entry1;
       row_base2 <= row_base1 + 26'(row_offset);
       address_row2 <= address_row1;
       address_column2 <= address_column1;
+      address_plane2 <= address_plane1;
     end
   end
 
   // Call the map with a zero pitch, since the row offset is already in the base
-  assign line_block_address = 32'(line_address(row_base2, 8'h00, address_row2, address_column2) >> 8);
+  assign line_block_address = 32'(line_address(row_base2, 8'h00, address_row2, address_column2, address_plane2) >> 8);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/wb_pack.sv
+++ b/rtl/wb_pack.sv
@@ -238,8 +238,8 @@
   end
 
   // Map the row base with a zero pitch, which leaves the column add and the
-  // bank XOR to the package function.
-  assign sum_line = 32'(line_address(sum_base, 8'd0, sum_row, mb_column) >> 8);
+  // bank XOR to the package function. Blocks 2 and 3 are chroma.
+  assign sum_line = 32'(line_address(sum_base, 8'd0, sum_row, mb_column, sum_block[1]) >> 8);
 
   always_ff @(posedge pclk) begin
     if (sum_valid) begin
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,7 +31,7 @@
   input  logic        axi_wr_err_event
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_4202;
 
   typedef enum logic [1:0] {
     CHANNEL_IDLE   = 2'd0,
--- a/rtl/ref_align.sv
+++ b/rtl/ref_align.sv
@@ -6,6 +6,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic p_run,
+  input  logic p_mclk_lost,
 
   input  logic             row_valid,
   input  logic             row_left,
@@ -163,8 +164,9 @@
       if (output_take) begin
         output_full <= output_load;
       end
-      // Show no new beat while the restart runs, but keep a beat that is already shown
-      ref_rsp_valid <= (ref_rsp_valid && !ref_rsp_ready) || (p_run && (output_take ? output_load : output_full));
+      // Show no new beat while a pclk reset restarts the block, but keep a
+      // beat that is already shown. An mclk restart lets cached data go on.
+      ref_rsp_valid <= (ref_rsp_valid && !ref_rsp_ready) || ((p_run || p_mclk_lost) && (output_take ? output_load : output_full));
     end
   end
 
--- a/rtl/ref_cache.sv
+++ b/rtl/ref_cache.sv
@@ -283,6 +283,7 @@
     .clk            (pclk),
     .rst_n          (pclk_rst_n),
     .p_run          (p_run),
+    .p_mclk_lost    (p_mclk_lost),
     .row_valid      (row_valid),
     .row_left       (row_left),
     .row_half       (row_half),
