--- a/model/dpb_model.sv
+++ b/model/dpb_model.sv
@@ -99,7 +99,7 @@
     column_bits = 8'(line_column);
     units = 40'(base) + 40'(row_bits) * 40'(pitch);
     address = (units << 14) + (40'(column_bits) << 8);
-    address[13:10] = address[13:10] ^ {row_bits[1:0], column_bits[1:0]};
+    address[13:10] = address[13:10] ^ {column_bits[1:0], row_bits[1:0]};
     return address;
   endfunction
 
--- a/tb/dpb_axi_memory.sv
+++ b/tb/dpb_axi_memory.sv
@@ -142,13 +142,13 @@
   function automatic bit [39:0] tiled_address(bit [25:0] base, bit [7:0] pitch, int row, int column);
     bit [39:0] address;
     address = (40'(base) + 40'(row) * 40'(pitch)) * 40'd16384 + 40'(column) * 40'd256;
-    address[13:10] = address[13:10] ^ {2'(row), 2'(column)};
+    address[13:10] = address[13:10] ^ {2'(column), 2'(row)};
     return address;
   endfunction
 
   // Bank group of a line block
   function automatic bit [1:0] bank_group(int row, int column);
-    return 2'(column >> 4) ^ 2'(row);
+    return 2'(column >> 4) ^ 2'(column);
   endfunction
 
   typedef struct {
--- a/tests/cases/grouped_rows.txt
+++ b/tests/cases/grouped_rows.txt
@@ -9,35 +9,35 @@
 
 # mb: slot, column, row
 mb 7 0 0
-mb 7 5 0
-mb 7 10 0
-mb 7 15 0
+mb 7 17 0
+mb 7 34 0
+mb 7 51 0
 mb 7 64 0
-mb 7 69 0
-mb 7 74 0
-mb 7 79 0
+mb 7 81 0
+mb 7 98 0
+mb 7 115 0
 mb 7 128 0
-mb 7 133 0
-mb 7 138 0
-mb 7 143 0
+mb 7 145 0
+mb 7 162 0
+mb 7 179 0
 mb 7 192 0
-mb 7 197 0
-mb 7 202 0
-mb 7 207 0
+mb 7 209 0
+mb 7 226 0
+mb 7 243 0
 
 mb 8 0 0
-mb 8 5 0
-mb 8 10 0
-mb 8 15 0
+mb 8 17 0
+mb 8 34 0
+mb 8 51 0
 mb 8 64 0
-mb 8 69 0
-mb 8 74 0
-mb 8 79 0
+mb 8 81 0
+mb 8 98 0
+mb 8 115 0
 mb 8 128 0
-mb 8 133 0
-mb 8 138 0
-mb 8 143 0
+mb 8 145 0
+mb 8 162 0
+mb 8 179 0
 mb 8 192 0
-mb 8 197 0
-mb 8 202 0
-mb 8 207 0
+mb 8 209 0
+mb 8 226 0
+mb 8 243 0
