diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -90,7 +90,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/grouped_rows.txt"
+      "tests/cases/grouped_rows.txt",
+      "tests/cases/grouped_rows_slow.txt"
     ],
     "seconds": 10,
     "timescale": "1ns/1ps",
@@ -102,7 +103,7 @@
       "+test=edges +verilator+error+limit+1000",
       "+test=slot_reprogram +verilator+error+limit+1000",
       "+test=reset_pclk +verilator+error+limit+1000",
-      "+test=reset_mclk +verilator+error+limit+1000",
+      "+test=reset_mclk +seed=3 +verilator+error+limit+1000",
       "+test=reset_apb +verilator+error+limit+1000",
       "+test=collisions +verilator+error+limit+1000",
       "+test=hazards +verilator+error+limit+1000",
diff -ruN a/model/dpb_model.sv b/model/dpb_model.sv
--- a/model/dpb_model.sv
+++ b/model/dpb_model.sv
@@ -11,7 +11,7 @@
   localparam bit [11:0] REG_RD_ERR_COUNT = 12'h014;
   localparam bit [11:0] REG_WR_ERR_COUNT = 12'h018;
   localparam bit [11:0] REG_SLOT = 12'h100;
-  localparam bit [31:0] ID_VALUE = 32'h4450_4201;
+  localparam bit [31:0] ID_VALUE = 32'h4450_4202;
 
   // writable bits of the four slot registers
   localparam bit [31:0] SLOT_MASK [4] = '{32'h03FF_FFFF, 32'h03FF_FFFF, 32'h0000_00FF, 32'h30FF_01FF};
@@ -90,7 +90,8 @@
   endfunction
 
   // Tiled address map
-  function automatic bit [39:0] line_address(bit [25:0] base, bit [7:0] pitch, int line_row, int line_column);
+  function automatic bit [39:0] line_address(bit [25:0] base, bit [7:0] pitch, int line_row, int line_column,
+                                             bit plane);
     bit [39:0] units;
     bit [39:0] address;
     bit [8:0]  row_bits;
@@ -99,7 +100,7 @@
     column_bits = 8'(line_column);
     units = 40'(base) + 40'(row_bits) * 40'(pitch);
     address = (units << 14) + (40'(column_bits) << 8);
-    address[13:10] = address[13:10] ^ {column_bits[1:0], row_bits[1:0]};
+    address[13:10] = address[13:10] ^ {column_bits[0] ^ row_bits[0], plane, 2'b00};
     return address;
   endfunction
 
@@ -152,7 +153,7 @@
     int line_rows;
     base = plane ? config_value.chroma_base : config_value.luma_base;
     line_rows = rows_per_line(config_value);
-    return line_address(base, config_value.pitch, row / line_rows, column / 16)
+    return line_address(base, config_value.pitch, row / line_rows, column / 16, plane)
            + 40'(sample_offset(config_value.bit10, row % line_rows, column % 16));
   endfunction
 
diff -ruN a/tb/dpb_axi_memory.sv b/tb/dpb_axi_memory.sv
--- a/tb/dpb_axi_memory.sv
+++ b/tb/dpb_axi_memory.sv
@@ -139,21 +139,22 @@
   endfunction
 
   // Tiled map of the picture layout
-  function automatic bit [39:0] tiled_address(bit [25:0] base, bit [7:0] pitch, int row, int column);
+  function automatic bit [39:0] tiled_address(bit [25:0] base, bit [7:0] pitch, int row, int column, bit plane);
     bit [39:0] address;
     address = (40'(base) + 40'(row) * 40'(pitch)) * 40'd16384 + 40'(column) * 40'd256;
-    address[13:10] = address[13:10] ^ {2'(column), 2'(row)};
+    address[13:10] = address[13:10] ^ {1'(column) ^ 1'(row), plane, 2'b00};
     return address;
   endfunction
 
   // Bank group of a line block
-  function automatic bit [1:0] bank_group(int row, int column);
-    return 2'(column >> 4) ^ 2'(column);
+  function automatic bit [1:0] bank_group(int row, int column, bit plane);
+    return {1'(column >> 5) ^ 1'(column) ^ 1'(row), 1'(column >> 4) ^ plane};
   endfunction
 
   typedef struct {
     bit valid;
     int slot;
+    int entry;
     bit plane;
     int row;
     int column;
@@ -194,8 +195,9 @@
 
   // Find the line block that starts at address by trying every slot entry,
   // newest first. Bits 39:14 hold base + row * pitch + column[7:6]. The bank
-  // XOR changes only bits 13:10 and follows row[1:0] and column[1:0], so a
-  // candidate row gives one column, which must map back to the address.
+  // XOR changes only bits 13:10 and follows row[0], column[0] and the plane,
+  // so a candidate row and plane give one column, which must map back to the
+  // address.
   function automatic line_block_t decode_line(bit [39:0] address);
     line_block_t block;
     block.valid = 0;
@@ -221,11 +223,11 @@
               continue;
             end
             row = int'((units - high) / frame.pitch);
-            flips = tiled_address(0, 0, row, int'(address[9:8]));
+            flips = tiled_address(0, 0, row, int'(address[9:8]), 1'(plane));
             column = 64 * high + int'({address[13:10] ^ flips[13:10], address[9:8]});
             if (row < rows && column < int'(frame.width_mbs)
-                && tiled_address(base, frame.pitch, row, column) == {address[39:8], 8'h00}) begin
-              block = '{1, slot, 1'(plane), row, column};
+                && tiled_address(base, frame.pitch, row, column, 1'(plane)) == {address[39:8], 8'h00}) begin
+              block = '{1, slot, k, 1'(plane), row, column};
               return block;
             end
           end
@@ -235,29 +237,233 @@
     return block;
   endfunction
 
+  // Line-block rows of macroblock row m, and the macroblock rows of a line
+  // block. At 8 bits and 4:2:0 two macroblock rows share a chroma line block.
+  function automatic int luma_first_row(slot_config_t frame, int m);
+    return frame.bit10 ? 2 * m : m;
+  endfunction
+
+  function automatic int luma_last_row(slot_config_t frame, int m);
+    return frame.bit10 ? 2 * m + 1 : m;
+  endfunction
+
+  function automatic int chroma_first_row(slot_config_t frame, int m);
+    if (frame.chroma422) begin
+      return frame.bit10 ? 2 * m : m;
+    end
+    return frame.bit10 ? m : m / 2;
+  endfunction
+
+  function automatic int chroma_last_row(slot_config_t frame, int m);
+    if (frame.chroma422) begin
+      return frame.bit10 ? 2 * m + 1 : m;
+    end
+    return frame.bit10 ? m : m / 2;
+  endfunction
+
+  function automatic int first_mb_row(slot_config_t frame, bit plane, int row);
+    if (!plane || frame.chroma422) begin
+      return frame.bit10 ? row / 2 : row;
+    end
+    return frame.bit10 ? row : 2 * row;
+  endfunction
+
+  function automatic int last_mb_row(slot_config_t frame, bit plane, int row);
+    if (plane && !frame.chroma422 && !frame.bit10) begin
+      return 2 * row + 1;
+    end
+    return first_mb_row(frame, plane, row);
+  endfunction
+
+  // Kinds of step between consecutive line blocks. The first four are the
+  // steps that the map's rules name, in either order. The next-macroblock
+  // step is the write-back's from the last line block of macroblock (x, m),
+  // which is chroma, to the first of (x + 1, m), which is luma.
+  localparam int STEP_HORIZONTAL = 0;
+  localparam int STEP_VERTICAL = 1;
+  localparam int STEP_LUMA_CHROMA = 2;
+  localparam int STEP_NEXT_MB = 3;
+  localparam int STEP_OTHER = 4;
+  localparam int STEP_KINDS = 5;
+
+  function automatic int step_kind(bit write, line_block_t earlier, line_block_t block);
+    slot_config_t frame;
+    line_block_t luma;
+    line_block_t chroma;
+    int m;
+    if (earlier.slot != block.slot || earlier.entry != block.entry) begin
+      return STEP_OTHER;
+    end
+    frame = slot_frames[block.slot][block.entry];
+    if (earlier.plane == block.plane) begin
+      if (earlier.row == block.row && (block.column == earlier.column + 1 || earlier.column == block.column + 1)) begin
+        return STEP_HORIZONTAL;
+      end
+      if (earlier.column == block.column && (block.row == earlier.row + 1 || earlier.row == block.row + 1)) begin
+        return STEP_VERTICAL;
+      end
+      return STEP_OTHER;
+    end
+    luma = block.plane ? earlier : block;
+    chroma = block.plane ? block : earlier;
+    m = first_mb_row(frame, 0, luma.row);
+    if (luma.column == chroma.column && chroma.row >= chroma_first_row(frame, m)
+        && chroma.row <= chroma_last_row(frame, m)) begin
+      return STEP_LUMA_CHROMA;
+    end
+    if (write && luma.column == chroma.column + 1 && luma.row == luma_first_row(frame, m)
+        && chroma.row == chroma_last_row(frame, m)) begin
+      return STEP_NEXT_MB;
+    end
+    return STEP_OTHER;
+  endfunction
+
+  // Column (mod 32) from which the next-macroblock step keeps the bank
+  // group. Bit 12 is lc[4] ^ plane, and the plane changes, so lc[4] must
+  // change too, which takes lc[3:0] = 15. Bit 13 is lc[5] ^ lc[0] ^ lr[0],
+  // where lc[0] changes, so lc[5] must change exactly when lr[0] does not:
+  // lc = 31 (mod 32) if the two line rows have the same lr[0], else 15.
+  //   8 bits, 4:2:2: chroma m, luma m, so 31
+  //   10 bits, 4:2:2: chroma 2m + 1, luma 2m, so 15
+  //   8 bits, 4:2:0: chroma m / 2, luma m, so 31 if m[1] == m[0], else 15
+  //   10 bits, 4:2:0: chroma m, luma 2m, so 31 if m is even, else 15
+  // Every other ruled step changes the group: horizontal steps change lc[0],
+  // and lc[5] only together with lc[4]; vertical steps change lr[0] alone;
+  // luma to chroma changes the plane alone.
+  function automatic int next_mb_stay_column(slot_config_t frame, int m);
+    if (frame.chroma422) begin
+      return frame.bit10 ? 15 : 31;
+    end
+    if (frame.bit10) begin
+      return m % 2 == 1 ? 15 : 31;
+    end
+    return (m % 2) != ((m / 2) % 2) ? 15 : 31;
+  endfunction
+
   // Bank-group changes between consecutive bursts, indexed by direction
-  // (fills 0, tile writes 1) and by class (same column, horizontal
-  // neighbour, other)
+  // (fills 0, tile writes 1) and by kind of step
   int          decoded_bursts [2];
   bit          burst_seen [2];
   bit [39:0]   previous_address [2];
   line_block_t previous_block [2];
   int          group_pairs [2];
   int          group_stays [2];
-  int          class_pairs [2][3];
-  int          class_stays [2][3];
+  int          step_pairs [2][STEP_KINDS];
+  int          step_stays [2][STEP_KINDS];
+  int          exceptions [2][2];
+  int          other_bank_stays [2];
+  string       step_names [STEP_KINDS] = '{"horizontal", "vertical", "luma to chroma", "next macroblock", "other"};
+
+  function automatic string block_text(line_block_t block);
+    string plane;
+    plane = "luma";
+    if (block.plane) begin
+      plane = "chroma";
+    end
+    return $sformatf("slot %0d %s lr %0d lc %0d", block.slot, plane, block.row, block.column);
+  endfunction
+
+  // Check one change of line block against the rules of the map
+  function automatic void check_step(bit write, bit [39:0] address, line_block_t block);
+    line_block_t earlier;
+    bit [39:0] earlier_address;
+    bit stays;
+    bit allowed;
+    int kind;
+    string text;
+    earlier = previous_block[write];
+    earlier_address = previous_address[write];
+    stays = earlier_address[13:12] == address[13:12];
+    group_pairs[write]++;
+    group_stays[write] += int'(stays);
+    if (!block.valid || !earlier.valid) begin
+      return;
+    end
+    kind = step_kind(write, earlier, block);
+    step_pairs[write][kind]++;
+    step_stays[write][kind] += int'(stays);
+    text = $sformatf("%s %010h (%s) after %010h (%s), %s step", write ? "AW" : "AR", address, block_text(block),
+                     earlier_address, block_text(earlier), step_names[kind]);
+    if (stays != (bank_group(earlier.row, earlier.column, earlier.plane)
+                  == bank_group(block.row, block.column, block.plane))) begin
+      report_error($sformatf("address check: %s, bank group %0d then %0d, against the map", text,
+                             earlier_address[13:12], address[13:12]));
+    end
+    if (kind == STEP_OTHER) begin
+      other_bank_stays[write] += int'(earlier_address[13:10] == address[13:10]);
+      return;
+    end
+
+    // Only the derived next-macroblock columns may keep the group
+    allowed = 0;
+    if (kind == STEP_NEXT_MB) begin
+      line_block_t luma;
+      line_block_t chroma;
+      slot_config_t frame;
+      luma = block.plane ? earlier : block;
+      chroma = block.plane ? block : earlier;
+      frame = slot_frames[block.slot][block.entry];
+      allowed = chroma.column % 32 == next_mb_stay_column(frame, first_mb_row(frame, 0, luma.row));
+    end
+    if (stays && !allowed) begin
+      report_error($sformatf("bank rule: %s stays in bank group %0d", text, address[13:12]));
+    end else if (!stays && allowed) begin
+      report_error($sformatf("bank rule: %s leaves the bank group where the map keeps it", text));
+    end
+    if (stays && earlier_address[11:10] == address[11:10]) begin
+      report_error($sformatf("bank rule: %s stays in bank %0d of group %0d", text, address[11:10], address[13:12]));
+    end
+    if (stays && allowed) begin
+      exceptions[write][(block.plane ? block.column : earlier.column) % 32 == 15 ? 0 : 1]++;
+    end
+  endfunction
+
+  // Luma and chroma line blocks of one macroblock, in any order of the tile
+  // writes, indexed by format (4:2:2, 10 bits)
+  bit aw_lines [bit [31:0]];
+  bit mb_pairs_seen [bit [63:0]];
+  int mb_pairs [2][2];
+  int mb_pair_stays [2][2];
+
+  function automatic void check_macroblock_pairs(bit [39:0] address, line_block_t block);
+    slot_config_t frame;
+    bit [25:0] base;
+    frame = slot_frames[block.slot][block.entry];
+    base = block.plane ? frame.luma_base : frame.chroma_base;
+    aw_lines[address[39:8]] = 1;
+    for (int m = first_mb_row(frame, block.plane, block.row); m <= last_mb_row(frame, block.plane, block.row); m++) begin
+      int first;
+      int last;
+      first = block.plane ? luma_first_row(frame, m) : chroma_first_row(frame, m);
+      last = block.plane ? luma_last_row(frame, m) : chroma_last_row(frame, m);
+      for (int row = first; row <= last && row < line_rows(frame, !block.plane); row++) begin
+        bit [39:0] other;
+        bit [63:0] key;
+        other = tiled_address(base, frame.pitch, row, block.column, !block.plane);
+        key = block.plane ? {other[39:8], address[39:8]} : {address[39:8], other[39:8]};
+        if (!aw_lines.exists(other[39:8]) || mb_pairs_seen.exists(key)) begin
+          continue;
+        end
+        mb_pairs_seen[key] = 1;
+        mb_pairs[frame.chroma422][frame.bit10]++;
+        if (other[13:12] == address[13:12]) begin
+          mb_pair_stays[frame.chroma422][frame.bit10]++;
+          report_error($sformatf("bank rule: AW %010h (%s) and %010h, luma and chroma of one macroblock, share bank group %0d",
+                                 address, block_text(block), other, address[13:12]));
+        end
+      end
+    end
+  endfunction
 
   // Check one burst address and its change of bank group
   function automatic void check_burst_address(bit write, bit [39:0] address);
     line_block_t block;
-    string channel;
-    channel = "AR";
-    if (write) begin
-      channel = "AW";
-    end
     block = decode_line(address);
     if (block.valid) begin
       decoded_bursts[write]++;
+      if (write) begin
+        check_macroblock_pairs(address, block);
+      end
     end else if (write) begin
       report_error($sformatf("address check: AW %010h is no tile of a line block inside the picture of a programmed slot",
                              address));
@@ -266,33 +472,7 @@
                              address));
     end
     if (burst_seen[write] && previous_address[write][39:8] != address[39:8]) begin
-      line_block_t earlier;
-      bit stays;
-      earlier = previous_block[write];
-      stays = previous_address[write][13:12] == address[13:12];
-      group_pairs[write]++;
-      group_stays[write] += int'(stays);
-      if (block.valid && earlier.valid) begin
-        int kind;
-        if (earlier.slot == block.slot && earlier.column == block.column) begin
-          kind = 0;
-        end else if (earlier.slot == block.slot && earlier.plane == block.plane && earlier.row == block.row
-                     && block.column == earlier.column + 1) begin
-          kind = 1;
-        end else begin
-          kind = 2;
-        end
-        class_pairs[write][kind]++;
-        class_stays[write][kind] += int'(stays);
-        if (stays && bank_group(earlier.row, earlier.column) != bank_group(block.row, block.column)) begin
-          report_error($sformatf("address check: %s %010h after %010h stays in one bank group, against the map's rule",
-                                 channel, address, previous_address[write]));
-        end
-        if (!stays && bank_group(earlier.row, earlier.column) == bank_group(block.row, block.column)) begin
-          report_error($sformatf("address check: %s %010h after %010h changes bank group, against the map's rule",
-                                 channel, address, previous_address[write]));
-        end
-      end
+      check_step(write, address, block);
     end
     burst_seen[write] = 1;
     previous_address[write] = address;
@@ -305,9 +485,22 @@
   endfunction
 
   function automatic string group_summary(bit write);
-    return $sformatf("%0d line-block changes, %0d in one bank group: same column %0d (%0d in one group), horizontal neighbour %0d (%0d), other %0d (%0d)",
-                     group_pairs[write], group_stays[write], class_pairs[write][0], class_stays[write][0],
-                     class_pairs[write][1], class_stays[write][1], class_pairs[write][2], class_stays[write][2]);
+    string text;
+    text = $sformatf("%0d line-block changes, %0d in one bank group:", group_pairs[write], group_stays[write]);
+    for (int kind = 0; kind < STEP_KINDS; kind++) begin
+      if (kind > 0) begin
+        text = {text, ","};
+      end
+      text = {text, $sformatf(" %s %0d (%0d)", step_names[kind], step_pairs[write][kind], step_stays[write][kind])};
+    end
+    return {text, $sformatf("; exceptions: next macroblock from lc 15 mod 32 %0d, from lc 31 mod 32 %0d; other steps in one bank %0d",
+                            exceptions[write][0], exceptions[write][1], other_bank_stays[write])};
+  endfunction
+
+  function automatic string macroblock_summary();
+    return $sformatf("luma and chroma of one macroblock: 4:2:0 8-bit %0d pairs (%0d in one group), 4:2:0 10-bit %0d (%0d), 4:2:2 8-bit %0d (%0d), 4:2:2 10-bit %0d (%0d)",
+                     mb_pairs[0][0], mb_pair_stays[0][0], mb_pairs[0][1], mb_pair_stays[0][1], mb_pairs[1][0],
+                     mb_pair_stays[1][0], mb_pairs[1][1], mb_pair_stays[1][1]);
   endfunction
 
   int errors;
diff -ruN a/tb/dpb_tb.sv b/tb/dpb_tb.sv
--- a/tb/dpb_tb.sv
+++ b/tb/dpb_tb.sv
@@ -16,6 +16,8 @@
   localparam int MB_CYCLE_LIMIT = 240;
   localparam int WRITE_ROW_OPENS_PER_8 = 3;
   localparam int GROUPED_ROW_OPENS_PER_16 = 3;
+  localparam int GROUPED_WAIT_WRITES = 10;
+  localparam int SCHED_AGE_LIMIT = 63;
 
   // clocks, resets and test controls
   real         pclk_period = 1.0;
@@ -498,6 +500,16 @@
 
   bit north_manual = 0;
 
+  // AW handshakes of a grouping case, in mclk cycles
+  bit     grouped_timing = 0;
+  longint grouped_aw_cycles [$];
+
+  always @(posedge mclk) begin
+    if (grouped_timing && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+      grouped_aw_cycles.push_back(mclk_cycle);
+    end
+  end
+
   always @(posedge pclk) begin
     if (north_manual) begin
       pclk_cycle++;
@@ -1175,6 +1187,7 @@
              test_name, u_memory.decoded_bursts[0], u_memory.decoded_bursts[1], u_memory.slot_entry_count);
     $display("[%0t] %s: fills: %s", $realtime, test_name, u_memory.group_summary(0));
     $display("[%0t] %s: tile writes: %s", $realtime, test_name, u_memory.group_summary(1));
+    $display("[%0t] %s: tile writes: %s", $realtime, test_name, u_memory.macroblock_summary());
     if (reason != "") begin
       fail(reason);
     end
@@ -1425,6 +1438,9 @@
         done = 1;
       end
     join_none
+    // Start the access before the first pulse, since the order of a forked
+    // process against a clock edge in the same time step is free
+    #1.0;
     scan_pulse();
     apb_rst_n = 1;
     scan_pulse();
@@ -1837,6 +1853,11 @@
     probe_hits(6, 1, 2);
     wait_writes(20000);
     check_dram();
+
+    // Require 8-bit 4:2:2 macroblocks, whose luma and chroma line blocks share lr and lc
+    if (u_memory.mb_pairs[1][0] == 0) begin
+      fail("no luma and chroma line blocks of one 8-bit 4:2:2 macroblock were written");
+    end
   endtask
 
   // Random latency, reordered write responses and error responses
@@ -2802,22 +2823,35 @@
       end
     end
     $display("[%0t] %s: slot writes behind waiting requests done for every slot", $realtime, test_name);
-    grouped_rows();
+    grouped_rows("grouped_rows.txt", "grouped_row_open_percent", 1);
+
+    // The same case with the write channel ready 30% of the time
+    grouped_rows("grouped_rows_slow.txt", "grouped_slow_row_open_percent", 0);
     probe_hits(4, 2, 3);
     wait_writes(20000);
     check_dram();
   endtask
 
-  // Write-back order that alternates between two DRAM rows of one bank,
-  // read from the case file, with the row opens of this phase alone
-  task automatic grouped_rows();
+  // Write-back order that alternates between two DRAM rows of each bank that
+  // it uses, read from a case file, with the row opens of this phase alone
+  task automatic grouped_rows(string name, string figure, bit pace_required);
     int file;
     int count;
     int opens;
     int bursts;
+    int writes;
+    longint span;
+    longint widest;
+    int arrival_opens;
+    int arrival_bursts;
     string line;
     string kind;
     int values [5];
+    int mb_slots [$];
+    int mb_columns [$];
+    int mb_rows [$];
+    bit [23:0] bank_row [16];
+    bit bank_open [16];
     string cases;
     string case_file;
 
@@ -2825,12 +2859,14 @@
     wait_writes(20000);
     opens = u_memory.write_row_opens;
     bursts = u_memory.write_bursts;
+    grouped_aw_cycles.delete();
+    grouped_timing = 1;
 
     // Queue the macroblocks of the case, from another folder of cases if
     // +cases names one
     cases = "tests/cases";
     void'($value$plusargs("cases=%s", cases));
-    case_file = {cases, "/grouped_rows.txt"};
+    case_file = {cases, "/", name};
     file = $fopen(case_file, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", case_file));
@@ -2850,6 +2886,9 @@
         u_memory.write_latency_max = values[1];
       end else if (kind == "mb" && $sscanf(line, "mb %d %d %d", values[0], values[1], values[2]) == 3) begin
         traffic.push_macroblock(values[0], values[1], values[2], 900 + count, -1, 0, 0);
+        mb_slots.push_back(values[0]);
+        mb_columns.push_back(values[1]);
+        mb_rows.push_back(values[2]);
         count++;
       end else begin
         fail($sformatf("%s: line not understood: %s", case_file, line));
@@ -2860,16 +2899,88 @@
       fail($sformatf("%s holds no macroblock", case_file));
       return;
     end
+
+    // Count the row opens of the write-back order itself, line block by
+    // line block, luma before chroma. A case that already meets the bound in
+    // this order cannot tell a grouping scheduler from one that is not.
+    arrival_opens = 0;
+    arrival_bursts = 0;
+    foreach (mb_slots[k]) begin
+      slot_config_t frame;
+      frame = model.slots[mb_slots[k]];
+      for (int plane = 0; plane < 2; plane++) begin
+        int lines;
+        int first;
+        lines = 1;
+        first = mb_rows[k];
+        if (frame.bit10) begin
+          lines = plane && !frame.chroma422 ? 1 : 2;
+          first = lines * mb_rows[k];
+        end else if (plane && !frame.chroma422) begin
+          first = mb_rows[k] / 2;
+        end
+        for (int row = first; row < first + lines; row++) begin
+          bit [39:0] address;
+          address = line_address(plane ? frame.chroma_base : frame.luma_base, frame.pitch, row, mb_columns[k], 1'(plane));
+          if (!bank_open[address[13:10]] || bank_row[address[13:10]] != address[39:16]) begin
+            arrival_opens++;
+          end
+          bank_open[address[13:10]] = 1;
+          bank_row[address[13:10]] = address[39:16];
+          arrival_bursts += plane && !frame.chroma422 && !frame.bit10 ? 2 : 4;
+        end
+      end
+    end
+    $display("[%0t] %s: %s in write-back order opens %0d DRAM rows in %0d tile writes", $realtime, test_name,
+             case_file, arrival_opens, arrival_bursts);
+    if (arrival_opens * 16 <= arrival_bursts * GROUPED_ROW_OPENS_PER_16) begin
+      fail($sformatf("%s opens %0d rows in %0d tile writes in write-back order, within the bound of %0d in 16, so it does not test grouping",
+                     case_file, arrival_opens, arrival_bursts, GROUPED_ROW_OPENS_PER_16));
+    end
     wait_north_idle(20000);
     wait_writes(20000);
+    grouped_timing = 0;
     u_memory.ready_percent = 100;
 
     // Check the row opens against the bound of the case
     opens = u_memory.write_row_opens - opens;
     bursts = u_memory.write_bursts - bursts;
-    $display("[%0t] %s: %0d macroblocks of %s, DRAM rows opened by %0d of %0d tile writes", $realtime, test_name,
-             count, case_file, opens, bursts);
-    $display("FIGURE grouped_row_open_percent %0d", bursts == 0 ? 0 : (200 * opens + bursts) / (2 * bursts));
+    $display("[%0t] %s: %0d macroblocks of %s, DRAM rows opened by %0d of %0d tile writes (%0d%%)", $realtime,
+             test_name, count, case_file, opens, bursts, bursts == 0 ? 0 : (200 * opens + bursts) / (2 * bursts));
+    if (figure != "") begin
+      $display("FIGURE %s %0d", figure, bursts == 0 ? 0 : (200 * opens + bursts) / (2 * bursts));
+    end
+
+    // Time the tile writes of the case
+    writes = grouped_aw_cycles.size();
+    if (writes != bursts || writes <= GROUPED_WAIT_WRITES) begin
+      fail($sformatf("%s: %0d AW handshakes timed for %0d tile writes", case_file, writes, bursts));
+      return;
+    end
+    widest = 0;
+    for (int k = 0; k + GROUPED_WAIT_WRITES < writes; k++) begin
+      span = grouped_aw_cycles[k + GROUPED_WAIT_WRITES] - grouped_aw_cycles[k];
+      if (span > widest) begin
+        widest = span;
+      end
+    end
+    span = grouped_aw_cycles[writes - 1] - grouped_aw_cycles[0];
+    $display("[%0t] %s: %s: %0d tile writes in %0d mclk cycles, %0.2f cycles each, at most %0d for %0d in a row (age limit %0d)",
+             $realtime, test_name, case_file, writes, span, real'(span) / real'(writes - 1), widest,
+             GROUPED_WAIT_WRITES, SCHED_AGE_LIMIT);
+
+    // Judge the bound only while a line block that the grouping passes over
+    // stays under the age limit. It waits for ten tile writes, and past the
+    // limit it goes first and breaks the runs of hits.
+    if (widest >= SCHED_AGE_LIMIT && pace_required) begin
+      fail($sformatf("%s: %0d tile writes in a row took %0d mclk cycles, the case must keep them under %0d",
+                     case_file, GROUPED_WAIT_WRITES, widest, SCHED_AGE_LIMIT));
+    end else if (widest >= SCHED_AGE_LIMIT) begin
+      $display("[%0t] %s: %s: bound of %0d in 16 not judged, because %0d tile writes in a row took %0d mclk cycles (at least %0d)",
+               $realtime, test_name, case_file, GROUPED_ROW_OPENS_PER_16, GROUPED_WAIT_WRITES, widest,
+               SCHED_AGE_LIMIT);
+      return;
+    end
     if (bursts == 0 || opens * 16 > bursts * GROUPED_ROW_OPENS_PER_16) begin
       fail($sformatf("%0d of %0d tile writes of %s opened a DRAM row, more than %0d in 16", opens, bursts,
                      case_file, GROUPED_ROW_OPENS_PER_16));
@@ -2922,7 +3033,11 @@
     start_block();
 
     // Reset values
-    apb_check(REG_ID);
+    apb_read(REG_ID, value);
+    $display("[%0t] %s: ID reads %08h", $realtime, test_name, value);
+    if (value !== 32'h4450_4202) begin
+      fail($sformatf("ID reads %08h, expected 44504202 for the map of release 1.2", value));
+    end
     apb_read(REG_CTRL, value);
     if (value !== 32'h0) begin
       fail($sformatf("CTRL reads %08h after reset", value));
diff -ruN a/tests/cases/grouped_rows.txt b/tests/cases/grouped_rows.txt
--- a/tests/cases/grouped_rows.txt
+++ b/tests/cases/grouped_rows.txt
@@ -1,4 +1,4 @@
-# Write-back rows alternating in bank 0
+# Write-back rows alternating in banks 0 and 4
 
 # memory: ready percent, write response latency in mclk cycles
 memory 100 2
@@ -9,35 +9,35 @@
 
 # mb: slot, column, row
 mb 7 0 0
-mb 7 17 0
-mb 7 34 0
-mb 7 51 0
+mb 7 16 0
+mb 7 33 0
+mb 7 49 0
 mb 7 64 0
-mb 7 81 0
-mb 7 98 0
-mb 7 115 0
+mb 7 80 0
+mb 7 97 0
+mb 7 113 0
 mb 7 128 0
-mb 7 145 0
-mb 7 162 0
-mb 7 179 0
+mb 7 144 0
+mb 7 161 0
+mb 7 177 0
 mb 7 192 0
-mb 7 209 0
-mb 7 226 0
-mb 7 243 0
+mb 7 208 0
+mb 7 225 0
+mb 7 241 0
 
 mb 8 0 0
-mb 8 17 0
-mb 8 34 0
-mb 8 51 0
+mb 8 16 0
+mb 8 33 0
+mb 8 49 0
 mb 8 64 0
-mb 8 81 0
-mb 8 98 0
-mb 8 115 0
+mb 8 80 0
+mb 8 97 0
+mb 8 113 0
 mb 8 128 0
-mb 8 145 0
-mb 8 162 0
-mb 8 179 0
+mb 8 144 0
+mb 8 161 0
+mb 8 177 0
 mb 8 192 0
-mb 8 209 0
-mb 8 226 0
-mb 8 243 0
+mb 8 208 0
+mb 8 225 0
+mb 8 241 0
diff -ruN a/tests/cases/grouped_rows_slow.txt b/tests/cases/grouped_rows_slow.txt
--- a/tests/cases/grouped_rows_slow.txt
+++ b/tests/cases/grouped_rows_slow.txt
@@ -0,0 +1,43 @@
+# Write-back rows alternating in banks 0 and 4, write channel ready 30% of the time
+
+# memory: ready percent, write response latency in mclk cycles
+memory 30 2
+
+# slot: index, width and height in macroblocks, 4:2:2, 10 bits
+slot 7 256 8 1 0
+slot 8 256 8 1 0
+
+# mb: slot, column, row
+mb 7 0 0
+mb 7 16 0
+mb 7 33 0
+mb 7 49 0
+mb 7 64 0
+mb 7 80 0
+mb 7 97 0
+mb 7 113 0
+mb 7 128 0
+mb 7 144 0
+mb 7 161 0
+mb 7 177 0
+mb 7 192 0
+mb 7 208 0
+mb 7 225 0
+mb 7 241 0
+
+mb 8 0 0
+mb 8 16 0
+mb 8 33 0
+mb 8 49 0
+mb 8 64 0
+mb 8 80 0
+mb 8 97 0
+mb 8 113 0
+mb 8 128 0
+mb 8 144 0
+mb 8 161 0
+mb 8 177 0
+mb 8 192 0
+mb 8 208 0
+mb 8 225 0
+mb 8 241 0
