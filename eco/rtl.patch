--- a/rtl/dpb_pkg.sv
+++ b/rtl/dpb_pkg.sv
@@ -50,7 +50,9 @@
   } slot_entry_t;
 
   // Bases and pitch count in 16 KB, so the bank XOR on bits 13:10 stays
-  // inside one line-block row and the map remains one to one.
+  // inside one line-block row and the map remains one to one. The column
+  // bits go to the bank group (13:12), so that horizontal neighbours change
+  // group, and the row bits to the bank within it (11:10).
   function automatic logic [AXI_ADDR_W-1:0] line_address(
       input logic [25:0] plane_base,
       input logic [7:0]  pitch,
@@ -58,7 +60,7 @@
       input logic [7:0]  line_column);
     logic [AXI_ADDR_W-1:0] address;
     address = {plane_base + 26'(line_row) * 26'(pitch), 14'h0000} + {24'h000000, line_column, 8'h00};
-    address[13:10] = address[13:10] ^ {line_row[1:0], line_column[1:0]};
+    address[13:10] = address[13:10] ^ {line_column[1:0], line_row[1:0]};
     return address;
   endfunction
 
