--- a/rtl/miss_ctrl.sv
+++ b/rtl/miss_ctrl.sv
@@ -164,8 +164,8 @@
   logic [16:0]           row_offset;
   logic [25:0]           row_base1;
   logic [25:0]           row_base2;
-  logic [8:0]            address_row1;
-  logic [8:0]            address_row2;
+  (* keep *) logic [8:0]            address_row1;
+  (* keep *) logic [8:0]            address_row2;
   logic [7:0]            address_column1;
   logic [7:0]            address_column2;
   logic                  address_plane1;
--- a/rtl/wb_pack.sv
+++ b/rtl/wb_pack.sv
@@ -54,12 +54,12 @@
   logic [8:0]   launch_row;
   logic         product_valid;
   logic [1:0]   product_block;
-  logic [8:0]   product_row;
+  (* keep *) logic [8:0]   product_row;
   logic [12:0]  product_low;
   logic [12:0]  product_high;
   logic         sum_valid;
   logic [1:0]   sum_block;
-  logic [8:0]   sum_row;
+  (* keep *) logic [8:0]   sum_row;
   logic [25:0]  sum_base;
   logic [39:8]  sum_line;
   logic [39:8]  line_base [4];
