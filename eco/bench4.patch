diff -ruN a/tb/dpb_tb.sv b/tb/dpb_tb.sv
--- a/tb/dpb_tb.sv
+++ b/tb/dpb_tb.sv
@@ -1637,16 +1637,19 @@
     if (!(test_name inside {"workload", "fmt420_8", "backpressure", "axi_random", "edges", "slot_reprogram",
                             "reset_pclk", "reset_mclk", "reset_apb", "collisions", "hazards", "regs",
                             "wb_restart", "wake_rows", "write_after_fill", "slot_rewrite", "flush_pending",
-                            "reset_edge", "wide_position", "reset_copy"})) begin
+                            "reset_edge", "wide_position", "reset_copy", "long_wait_fill",
+                            "long_wait_picture", "fill_behind_window"})) begin
       finish_test($sformatf("unknown test %s", test_name));
     end
   end
 
   // Give each test its own process, which keeps the simulator's build small
-  // The bench has twelve runs, so six tests follow the test of a related run:
+  // The bench has twelve runs, so nine tests follow the test of a related run:
   // reset_copy after reset_pclk, reset_edge after reset_apb, wide_position
   // after edges, slot_rewrite after slot_reprogram, flush_pending after
-  // collisions and write_after_fill after hazards. Each also runs alone.
+  // collisions, long_wait_fill after backpressure, and write_after_fill,
+  // long_wait_picture and fill_behind_window after hazards. Each also runs
+  // alone.
   initial begin
     #0.01;
     if (test_name == "workload") begin
@@ -1667,6 +1670,7 @@
     #0.01;
     if (test_name == "backpressure") begin
       test_backpressure();
+      test_long_wait_fill();
       finish_test("");
     end
   end
@@ -1737,6 +1741,8 @@
     if (test_name == "hazards") begin
       test_hazards();
       test_write_after_fill();
+      test_long_wait_picture();
+      test_fill_behind_window();
       finish_test("");
     end
   end
@@ -4061,6 +4067,411 @@
       finish_test("");
     end
   end
+
+  // Requests that wait long for their lookup. Slots 5 and 6 are 6 x 4
+  // macroblocks at 8 bits and 4:2:0, slot 7 is 16 x 2 at 4:2:2 and 10 bits,
+  // so each macroblock of slot 7 carries 16 tiles. With ref_rsp_ready low,
+  // eight requests of slot 6 fill the request table and request RA of slot 5
+  // waits behind them to be looked up while slot 7 is written.
+
+  // First beat of the request that a trial watches
+  bit         rsp_watch = 0;
+  bit [7:0]   rsp_watch_id;
+  bit         rsp_watch_seen;
+  bit [255:0] rsp_watch_data;
+
+  always @(posedge pclk) begin
+    if (rsp_watch && !rsp_watch_seen && ref_rsp_valid === 1'b1 && ref_rsp_ready && ref_rsp_id == rsp_watch_id) begin
+      rsp_watch_seen = 1;
+      rsp_watch_data = ref_rsp_data;
+    end
+  end
+
+  task automatic long_wait_setup();
+    north_valid_percent = 100;
+    north_ready_percent = 100;
+    u_memory.ready_percent = 100;
+    u_memory.valid_percent = 100;
+    u_memory.reorder_b = 0;
+    u_memory.read_error_percent = 0;
+    u_memory.write_error_percent = 0;
+    u_memory.read_latency_min = 2;
+    u_memory.read_latency_max = 2;
+    u_memory.write_latency_min = 2;
+    u_memory.write_latency_max = 2;
+
+    // Let a tile reach the store as soon as its data is complete, so that a
+    // tile written beside RA's fill shows in RA's data
+    u_memory.writes_first = 1;
+    start_block();
+    program_slot(5, traffic.make_slot(5, 6, 4, 0, 0, 0));
+    program_slot(6, traffic.make_slot(6, 6, 4, 0, 0, 0));
+    program_slot(7, traffic.make_slot(7, 16, 2, 1, 1, 0));
+    arm_progress();
+  endtask
+
+  // Queue macroblocks of slot 7 from a position onwards, 32 positions round
+  function automatic void long_wait_slot7(int first, int count, int salt);
+    for (int k = 0; k < count; k++) begin
+      int position;
+      position = (first + k) % 32;
+      traffic.push_macroblock(7, position % 16, position / 16, salt + k, -1, 0, 0);
+    end
+  endfunction
+
+  // Steps common to both tests, up to the requests of slot 6
+  task automatic long_wait_prepare(int trial);
+    longint accepted;
+    ref_expectation expectation;
+    bit [31:0] value;
+    int waits;
+    int polls;
+
+    // Make slot 7 the destination
+    long_wait_slot7(17 * trial, 1, 3000 + 64 * trial);
+    wait_north_idle(5000);
+    wait_writes(20000);
+
+    // Flush the cache
+    apb_write(REG_CTRL, 32'h1, waits);
+    polls = 0;
+    do begin
+      apb_read(REG_CTRL, value);
+      polls++;
+    end while (value[0] && polls < 100);
+    if (value[0]) begin
+      fail("CTRL.FLUSH still reads 1 after 100 reads");
+    end
+    model.invalidate_all();
+
+    // Fill the request table with held responses of slot 6. Each is taller
+    // than the six rows that the response path takes ahead of ref_rsp_ready,
+    // so none of them leaves the table.
+    north_ready_percent = 0;
+    progress_check = 0;
+    for (int k = 0; k < 8; k++) begin
+      bit plane;
+      plane = k % 4 == 3;
+      traffic.push_reference(6, plane, 16 * ((trial + k) % 6) + (3 * k) % 8, plane ? 16 * (k % 2) + 3 : 16 * (k % 4) + 2,
+                             4 + k, 9 + (trial + k) % 8, 0, -1);
+    end
+    wait_accepted(last_request_id(), accepted, expectation);
+  endtask
+
+  // Long wait, fill: RA must still be fetched and answered once it is looked
+  // up, however many tiles were taken on rec_ while it waited
+  task automatic long_wait_fill_trial(int trial, int macroblocks, output int head_wait);
+    longint accepted;
+    longint released_mclk;
+    longint head_cycle;
+    longint first_fill;
+    ref_expectation expectation;
+    bit [7:0] id;
+    bit line_seen [bit [31:0]];
+    string request_text;
+    string fill_text;
+    int cycles;
+    int settle_cycles;
+    int bound;
+    int early_fills;
+    head_wait = 0;
+    long_wait_prepare(trial);
+
+    // Accept RA and note its line blocks
+    ar_watched.delete();
+    ar_watch = 1;
+    traffic.push_reference(5, 0, 16, 3, 5, 14, 0, -1);
+    id = last_request_id();
+    wait_accepted(id, accepted, expectation);
+    for (int j = 0; j < expectation.request.height; j++) begin
+      for (int i = 0; i < expectation.request.width; i++) begin
+        line_seen[expectation.lines[0][j][i]] = 1;
+      end
+    end
+    request_text = $sformatf("RA id %02h (slot 5 luma x 16 y 3 5x14, accepted at pclk cycle %0d, %0d tiles of slot 7 taken behind it)",
+                             id, accepted, 16 * macroblocks);
+
+    // Write slot 7 behind RA and wait for every tile's response
+    long_wait_slot7(17 * trial + 1, macroblocks, 3001 + 64 * trial);
+    settle_cycles = 0;
+    while ((traffic.rec_queue.size() != 0 || !writes_settled()) && settle_cycles < 8000) begin
+      @(posedge pclk);
+      settle_cycles++;
+    end
+    if (traffic.rec_queue.size() != 0 || !writes_settled()) begin
+      fail($sformatf("long wait trial %0d: %0d beats and %0d tile writes of slot 7 still open %0d pclk cycles after %s; a tile write waits only for requests of its own slot",
+                     trial, traffic.rec_queue.size(), model.pending_tile_count(), settle_cycles, request_text));
+    end
+    early_fills = 0;
+    foreach (ar_watched[k]) begin
+      early_fills += int'(line_seen.exists(ar_watched[k].line));
+    end
+
+    // Release the responses of slot 6
+    released_mclk = mclk_cycle;
+    north_ready_percent = 100;
+    cycles = 0;
+    while (expectation.beats_seen == 0 && model.outstanding.size() > 0 && model.outstanding[0] != expectation
+           && cycles < 5000) begin
+      @(posedge pclk);
+      cycles++;
+    end
+    if (expectation.beats_seen == 0 && (model.outstanding.size() == 0 || model.outstanding[0] != expectation)) begin
+      finish_test($sformatf("long wait trial %0d: the responses of slot 6 ahead of %s not all delivered %0d pclk cycles after ref_rsp_ready rose",
+                            trial, request_text, cycles));
+      return;
+    end
+
+    // Wait for RA at the head within the head-wait bound
+    head_cycle = pclk_cycle;
+    bound = response_bound(expectation);
+    while (expectation.beats_seen < expectation.request.height && pclk_cycle - head_cycle <= bound) begin
+      @(posedge pclk);
+    end
+    first_fill = -1;
+    foreach (ar_watched[k]) begin
+      if (line_seen.exists(ar_watched[k].line) && ar_watched[k].start >= released_mclk
+          && (first_fill < 0 || ar_watched[k].start < first_fill)) begin
+        first_fill = ar_watched[k].start;
+      end
+    end
+    ar_watch = 0;
+
+    // Stop at a lost request, since every later response waits behind it
+    if (expectation.beats_seen < expectation.request.height && first_fill < 0 && early_fills == 0) begin
+      finish_test($sformatf("long wait trial %0d: no AR for the line blocks of %s and %0d of %0d beats %0d pclk cycles after it reached the head of the response order, bound %0d; an accepted request must be fetched and answered",
+                            trial, request_text, expectation.beats_seen, expectation.request.height,
+                            pclk_cycle - head_cycle, bound));
+      return;
+    end
+    if (expectation.beats_seen < expectation.request.height) begin
+      finish_test($sformatf("long wait trial %0d: %s has %0d of %0d beats %0d pclk cycles after it reached the head of the response order, bound %0d",
+                            trial, request_text, expectation.beats_seen, expectation.request.height,
+                            pclk_cycle - head_cycle, bound));
+      return;
+    end
+
+    // Report the trial
+    head_wait = int'(pclk_cycle - head_cycle);
+    if (early_fills != 0 || first_fill < 0) begin
+      fill_text = $sformatf("%0d fills of RA before ref_rsp_ready rose", early_fills);
+    end else begin
+      fill_text = $sformatf("first AR of RA %0d mclk cycles after ref_rsp_ready rose", first_fill - released_mclk);
+    end
+    $display("[%0t] %s: long wait trial %0d, %0d macroblocks (%0d tiles) of slot 7 behind RA id %02h acknowledged in %0d pclk cycles, %s, RA done %0d pclk cycles after reaching the head (bound %0d), %0d errors",
+             $realtime, test_name, trial, macroblocks, 16 * macroblocks, id, settle_cycles, fill_text, head_wait,
+             bound, total_errors());
+    arm_progress();
+    wait_north_idle(10000);
+  endtask
+
+  // Long wait, picture: a macroblock of a new picture in RA's slot that is
+  // accepted after RA must not change what RA returns
+  task automatic long_wait_picture_trial(int trial, int macroblocks);
+    longint accepted;
+    ref_expectation expectation;
+    bit [7:0] id;
+    bit [15:0] pixel;
+    bit [15:0] old_sample;
+    bit [15:0] new_sample;
+    bit [15:0] got_sample;
+    string writes_text;
+    string outcome;
+    int salt;
+    int beats;
+    int issued;
+    int cycles;
+    long_wait_prepare(trial);
+
+    // Accept RA, which reads one row of the old picture
+    traffic.push_reference(5, 0, 3, 21, 4, 1, 0, -1);
+    id = last_request_id();
+    rsp_watch_id = id;
+    rsp_watch_seen = 0;
+    rsp_watch = 1;
+    wait_accepted(id, accepted, expectation);
+    old_sample = expectation.rows[0][0][15:0];
+    salt = 3500 + trial;
+    pixel = traffic.pixel_value(5, 0, 1, 5, 3, salt);
+    new_sample = {8'h00, pixel[7:0]};
+
+    // Write slot 7, then macroblock (0,1) of a new picture in slot 5, then slot 7 again
+    long_wait_slot7(17 * trial + 1, macroblocks, 3001 + 64 * trial);
+    traffic.push_macroblock(5, 0, 1, salt, -1, 0, 0);
+    long_wait_slot7(17 * trial + 1 + macroblocks, 10, 3032 + 64 * trial);
+    beats = traffic.rec_queue.size();
+    issued = u_memory.writes_accepted;
+
+    // Give the tile writes time to settle; a block that holds them for RA passes too
+    cycles = 0;
+    while ((traffic.rec_queue.size() != 0 || !writes_settled()) && cycles < 4000) begin
+      @(posedge pclk);
+      cycles++;
+    end
+    if (writes_settled() && traffic.rec_queue.size() == 0) begin
+      writes_text = "acknowledged before RA was looked up";
+    end else begin
+      writes_text = "held";
+    end
+    $display("[%0t] %s: long picture trial %0d, RA id %02h, %0d macroblocks (%0d tiles) of slot 7 before the new picture, %0d of %0d beats taken and %0d tile writes issued in %0d pclk cycles, writes %s",
+             $realtime, test_name, trial, id, macroblocks, 16 * macroblocks, beats - traffic.rec_queue.size(), beats,
+             u_memory.writes_accepted - issued, cycles, writes_text);
+
+    // Release the responses and let everything drain
+    north_ready_percent = 100;
+    arm_progress();
+    wait_north_idle(20000);
+    rsp_watch = 0;
+    got_sample = rsp_watch_data[15:0];
+    if (!rsp_watch_seen) begin
+      outcome = "no beat";
+    end else if (!expectation.mismatch[0]) begin
+      outcome = "the old picture";
+    end else if (got_sample == new_sample) begin
+      outcome = "the new picture";
+    end else begin
+      outcome = "other data";
+    end
+    $display("[%0t] %s: long picture trial %0d, RA id %02h returned %s, row 0 lane 0 %04h (old picture %04h, new %04h), %0d errors",
+             $realtime, test_name, trial, id, outcome, got_sample, old_sample, new_sample, total_errors());
+  endtask
+
+  task automatic test_long_wait_fill();
+    int counts [$];
+    int head_wait;
+    int worst;
+    long_wait_setup();
+
+    // Cover 128 to 240 tiles taken while RA waits, after two short controls
+    counts = '{1, 2, 8, 9, 10, 11, 12, 13, 14, 15};
+    worst = 0;
+    foreach (counts[k]) begin
+      long_wait_fill_trial(k, counts[k], head_wait);
+      if (head_wait > worst) begin
+        worst = head_wait;
+      end
+    end
+    $display("[%0t] %s: long wait done, %0d trials, RA done at worst %0d pclk cycles after reaching the head",
+             $realtime, test_name, counts.size(), worst);
+    wait_writes(20000);
+    check_dram();
+  endtask
+
+  task automatic test_long_wait_picture();
+    int counts [$];
+    int faults;
+    long_wait_setup();
+    fill_order_check = 1;
+    faults = fill_order_faults;
+
+    // Cover 128 to 208 tiles ahead of the new picture, after two short controls
+    counts = '{1, 2, 8, 9, 10, 11, 12, 13};
+    foreach (counts[k]) begin
+      long_wait_picture_trial(k, counts[k]);
+    end
+    $display("[%0t] %s: long picture done, %0d trials, %0d tile writes beside open fills", $realtime, test_name,
+             counts.size(), fill_order_faults - faults);
+    wait_writes(20000);
+    check_dram();
+    fill_order_check = 0;
+  endtask
+
+  initial begin
+    #0.01;
+    if (test_name == "long_wait_fill") begin
+      test_long_wait_fill();
+      finish_test("");
+    end
+  end
+
+  initial begin
+    #0.01;
+    if (test_name == "long_wait_picture") begin
+      test_long_wait_picture();
+      finish_test("");
+    end
+  end
+
+  // Fill behind tiles that wait for the window. Write responses take longer
+  // than the window takes to fill, so the tiles of the run's last macroblock
+  // are in the write-back FIFO, not yet in the window, when its line blocks
+  // are requested. Their fills must still wait for those tiles. The first
+  // macroblock of each run invalidates the lines that the trial before cached.
+  // One-sample misses of slot 2 ahead of the run move the requests to other
+  // entries of the miss ring from trial to trial.
+  task automatic fill_behind_window_trial(int trial, int macroblocks, int leading);
+    int column;
+    int row;
+    int last;
+    int errors_before;
+    column = (5 * trial) % 16;
+    row = trial % 6;
+    last = column + macroblocks - 1;
+    errors_before = total_errors();
+
+    // Take miss entries with one-sample requests of slot 2
+    for (int k = 0; k < leading; k++) begin
+      traffic.push_reference(2, 0, 16 * k + 3, 40, 1, 1, 0, -1);
+    end
+    wait_north_idle(5000);
+
+    // Queue a run of slot 1, then one macroblock of slot 2 to end it
+    for (int k = 0; k < macroblocks; k++) begin
+      traffic.push_macroblock(1, column + k, row, 2000 + 16 * trial + k, -1, 0, 0);
+    end
+    traffic.push_macroblock(2, trial % 8, trial % 3, 2200 + trial, -1, 0, 0);
+
+    // Request both planes of the last macroblock once its beats are accepted
+    while (traffic.rec_queue.size() != 0) begin
+      @(posedge pclk);
+    end
+    traffic.push_reference(1, 0, 16 * last, 16 * row, 16, 16, 0, -1);
+    traffic.push_reference(1, 1, 16 * last, 16 * row, 16, 16, 0, -1);
+
+    // Wait for the responses and the tile writes
+    wait_north_idle(20000);
+    wait_writes(20000);
+    $display("[%0t] %s: trial %0d, %0d misses ahead, %0d macroblocks of slot 1 at row %0d, columns %0d to %0d, last one read back, %0d errors",
+             $realtime, test_name, trial, leading, macroblocks, row, column, last, total_errors() - errors_before);
+  endtask
+
+  task automatic test_fill_behind_window();
+    int runs [$];
+    start_block();
+
+    // Program an 8-bit 4:2:2 slot and an 8-bit 4:2:0 slot
+    program_slot(1, traffic.make_slot(1, 20, 6, 1, 0, 0));
+    program_slot(2, traffic.make_slot(2, 8, 3, 0, 0, 0));
+
+    // Answer fills within 4 mclk cycles and tile writes after 200 to 240
+    u_memory.read_latency_min = 2;
+    u_memory.read_latency_max = 4;
+    u_memory.write_latency_min = 200;
+    u_memory.write_latency_max = 240;
+
+    // Stop the progress bound, which counts fills but not the tile writes
+    // that these requests wait for
+    progress_check = 0;
+
+    // Run 24 or 16 tiles of slot 1 and 6 of slot 2. Each trial stays within
+    // the 32 tiles of the write-back FIFO, so that every tile is published
+    // before the requests are looked up.
+    runs = '{3, 2, 3, 3, 2, 3, 3, 2, 3, 3, 2, 3};
+    foreach (runs[k]) begin
+      fill_behind_window_trial(k, runs[k], k % 4);
+    end
+    $display("[%0t] %s: fills behind a full window done, %0d trials", $realtime, test_name, runs.size());
+    check_dram();
+    arm_progress();
+  endtask
+
+  initial begin
+    #0.01;
+    if (test_name == "fill_behind_window") begin
+      test_fill_behind_window();
+      finish_test("");
+    end
+  end
 
   // Ordering hazards between fills, macroblock writes and slot writes
   task automatic test_hazards();
