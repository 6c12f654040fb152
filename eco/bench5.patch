diff -ruN a/tb/dpb_tb.sv b/tb/dpb_tb.sv
--- a/tb/dpb_tb.sv
+++ b/tb/dpb_tb.sv
@@ -605,6 +605,7 @@
       ref_expectation head;
       string message;
       head = model.outstanding.size() > 0 ? model.outstanding[0] : null;
+      name_frame(head, ref_rsp_id, ref_rsp_data);
       if (!model.check_beat(ref_rsp_data, ref_rsp_last, ref_rsp_id, message)) begin
         fail($sformatf("pclk cycle %0d: %s", pclk_cycle, message));
       end
@@ -1638,18 +1639,18 @@
                             "reset_pclk", "reset_mclk", "reset_apb", "collisions", "hazards", "regs",
                             "wb_restart", "wake_rows", "write_after_fill", "slot_rewrite", "flush_pending",
                             "reset_edge", "wide_position", "reset_copy", "long_wait_fill",
-                            "long_wait_picture", "fill_behind_window"})) begin
+                            "long_wait_picture", "fill_behind_window", "generation_wrap_wait"})) begin
       finish_test($sformatf("unknown test %s", test_name));
     end
   end
 
   // Give each test its own process, which keeps the simulator's build small
-  // The bench has twelve runs, so nine tests follow the test of a related run:
+  // The bench has twelve runs, so ten tests follow the test of a related run:
   // reset_copy after reset_pclk, reset_edge after reset_apb, wide_position
-  // after edges, slot_rewrite after slot_reprogram, flush_pending after
-  // collisions, long_wait_fill after backpressure, and write_after_fill,
-  // long_wait_picture and fill_behind_window after hazards. Each also runs
-  // alone.
+  // after edges, slot_rewrite and generation_wrap_wait after slot_reprogram,
+  // flush_pending after collisions, long_wait_fill after backpressure, and
+  // write_after_fill, long_wait_picture and fill_behind_window after hazards.
+  // Each also runs alone.
   initial begin
     #0.01;
     if (test_name == "workload") begin
@@ -1697,6 +1698,7 @@
     if (test_name == "slot_reprogram") begin
       test_slot_reprogram();
       test_slot_rewrite();
+      test_generation_wrap_wait();
       finish_test("");
     end
   end
@@ -4472,6 +4474,231 @@
       finish_test("");
     end
   end
+
+  // Slot writes while a request waits for its lookup. Slot 5 is 6 x 4
+  // macroblocks at 8 bits and 4:2:0 on planes X, and planes Y and Z are two
+  // more sets of that size. With ref_rsp_ready low, eight requests of slot 6
+  // fill the request table and R0 of slot 5 waits behind them. Slot 5 is then
+  // committed again and again, alternating between Y and Z so that the last
+  // commit is on Z, and R1, the same block as R0, is accepted. R0 must return
+  // X and R1 must return Z. The counts next to 16 and 32 catch a slot
+  // generation that wraps. Two trials also start new pictures in slot 5
+  // between the commits, each ended by a macroblock of slot 8, which keeps
+  // the write-back FIFO under its 32 tiles while R0 holds the tile writes.
+
+  // Planes that a watched first beat may show
+  string      plane_names [3] = '{"X", "Y", "Z"};
+  bit [255:0] frame_rows [3];
+  int         frame_expected [bit [7:0]];
+  string      frame_request [bit [7:0]];
+  string      frame_returned [bit [7:0]];
+  bit [15:0]  frame_sample [bit [7:0]];
+
+  // Row of a request as a frame holds it in DRAM
+  function automatic bit [255:0] frame_row(slot_config_t frame, ref_request_t request, int row);
+    bit [255:0] data;
+    data = '0;
+    for (int i = 0; i < request.width; i++) begin
+      int column;
+      int line;
+      column = request.x + i;
+      line = request.y + row;
+      clamp_position(frame, request.plane, column, line);
+      data[16*i +: 16] = model.image.read_sample(frame, sample_address(frame, request.plane, column, line));
+    end
+    return data;
+  endfunction
+
+  // Name the planes of a watched first beat, ahead of the model's data check
+  function automatic void name_frame(ref_expectation head, bit [7:0] id, bit [255:0] data);
+    string returned;
+    int expected;
+    if (head == null || head.beats_seen != 0 || head.request.id != id || !frame_expected.exists(id)) begin
+      return;
+    end
+    returned = "other data";
+    for (int k = 0; k < 3; k++) begin
+      if (data == frame_rows[k]) begin
+        returned = {"planes ", plane_names[k]};
+      end
+    end
+    frame_returned[id] = returned;
+    frame_sample[id] = data[15:0];
+    expected = frame_expected[id];
+    if (returned != {"planes ", plane_names[expected]}) begin
+      fail($sformatf("pclk cycle %0d: %s returned %s, row 0 lane 0 %02h; it must return planes %s (row 0 lane 0 %02h), which slot 5 held when it was accepted",
+                     pclk_cycle, frame_request[id], returned, data[15:0], plane_names[expected],
+                     frame_rows[expected][15:0]));
+    end
+  endfunction
+
+  function automatic ref_expectation outstanding_request(bit [7:0] id);
+    foreach (model.outstanding[k]) begin
+      if (model.outstanding[k].request.id == id) begin
+        return model.outstanding[k];
+      end
+    end
+    return null;
+  endfunction
+
+  function automatic string frame_outcome(bit [7:0] id);
+    if (!frame_returned.exists(id)) begin
+      return "no beat";
+    end
+    return $sformatf("%s (row 0 lane 0 %02h)", frame_returned[id], frame_sample[id]);
+  endfunction
+
+  // Run R0, the updates of slot 5 and R1
+  task automatic generation_wrap_trial(int trial, int commits, int pictures);
+    slot_config_t planes [3];
+    longint accepted;
+    ref_expectation early;
+    ref_expectation late;
+    ref_expectation filler;
+    bit [7:0] early_id;
+    bit [7:0] late_id;
+    bit [31:0] value;
+    string updates;
+    string late_text;
+    int waits;
+    int polls;
+    int cycles;
+    int errors_before;
+    errors_before = total_errors();
+    updates = commits == 1 ? "1 slot write" : $sformatf("%0d slot writes", commits);
+    if (pictures != 0) begin
+      updates = $sformatf("%s and %0d new pictures", updates, pictures);
+    end
+
+    // Place planes X, Y and Z
+    for (int k = 0; k < 3; k++) begin
+      planes[k] = traffic.make_slot(5, 6, 4, 0, 0, 0);
+      planes[k].luma_base = planes[k].luma_base + 26'(256 * k);
+      planes[k].chroma_base = planes[k].chroma_base + 26'(256 * k);
+    end
+
+    // Put slot 5 on planes X and flush the cache
+    program_slot(5, planes[0]);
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
+    // Fill the request table with held sixteen-row requests of slot 6
+    north_ready_percent = 0;
+    progress_check = 0;
+    for (int k = 0; k < 8; k++) begin
+      traffic.push_reference(6, 0, 16 * (k % 6) + $urandom_range(15), 16 * (k / 6), 1, 16, 0, -1);
+    end
+    wait_accepted(last_request_id(), accepted, filler);
+
+    // Accept R0, which waits for its lookup
+    traffic.push_reference(5, 1, 16, 18, 9, 4, 0, -1);
+    early_id = last_request_id();
+    frame_expected[early_id] = 0;
+    frame_request[early_id] = $sformatf("generation trial %0d: R0 id %02h (slot 5 chroma x 16 y 18 9x4, accepted before %s)",
+                                        trial, early_id, updates);
+    wait_accepted(early_id, accepted, early);
+    for (int k = 0; k < 3; k++) begin
+      frame_rows[k] = frame_row(planes[k], early.request, 0);
+    end
+    if (early.rows[0][0] != frame_rows[0]) begin
+      fail($sformatf("%s: the model expects row 0 %064h, not planes X", frame_request[early_id], early.rows[0][0]));
+    end
+
+    // Commit slot 5 on Y and Z in turn, ending on Z, with the pictures spread between
+    for (int update = 0; update < commits; update++) begin
+      program_slot(5, planes[(commits - update) % 2 == 1 ? 2 : 1]);
+      for (int picture = 0; picture < pictures; picture++) begin
+        if (update == (picture + 1) * commits / (pictures + 1)) begin
+          // Start a picture in slot 5 away from R0's line block, then end it
+          traffic.push_macroblock(5, 4 + picture, 0, 5000 + 4 * trial + picture, -1, 0, 0);
+          traffic.push_macroblock(8, (trial + picture) % 6, 2, 5100 + 4 * trial + picture, -1, 0, 0);
+          cycles = 0;
+          while (traffic.rec_queue.size() != 0 && cycles < 5000) begin
+            @(posedge pclk);
+            cycles++;
+          end
+          if (traffic.rec_queue.size() != 0) begin
+            finish_test($sformatf("generation trial %0d: %0d macroblock beats of slots 5 and 8 not accepted after %0d pclk cycles while R0 id %02h waits",
+                                  trial, traffic.rec_queue.size(), cycles, early_id));
+          end
+        end
+      end
+    end
+
+    // Accept R1 with the responses still held, if the block takes it
+    traffic.push_reference(5, 1, 16, 18, 9, 4, 0, -1);
+    late_id = last_request_id();
+    frame_expected[late_id] = 2;
+    frame_request[late_id] = $sformatf("generation trial %0d: R1 id %02h (slot 5 chroma x 16 y 18 9x4, accepted after %s)",
+                                       trial, late_id, updates);
+    cycles = 0;
+    while (outstanding_request(late_id) == null && cycles < 2000) begin
+      @(posedge pclk);
+      cycles++;
+    end
+    late_text = outstanding_request(late_id) != null ? "with responses held" : "after ref_rsp_ready rose";
+
+    // Release the responses for good
+    north_ready_percent = 100;
+    arm_progress();
+    wait_accepted(late_id, accepted, late);
+    if (late.rows[0][0] != frame_rows[2]) begin
+      fail($sformatf("%s: the model expects row 0 %064h, not planes Z", frame_request[late_id], late.rows[0][0]));
+    end
+
+    // Drain the responses and the tile writes
+    wait_north_idle(20000);
+    wait_writes(20000);
+    if (!frame_returned.exists(early_id) || !frame_returned.exists(late_id)) begin
+      fail($sformatf("generation trial %0d: no response beat for R0 id %02h or R1 id %02h", trial, early_id, late_id));
+    end
+    $display("[%0t] %s: generation trial %0d, %s of slot 5 while R0 waited: R0 id %02h returned %s, R1 id %02h accepted %s returned %s; planes X %02h, Y %02h, Z %02h; %0d errors",
+             $realtime, test_name, trial, updates, early_id, frame_outcome(early_id), late_id, late_text,
+             frame_outcome(late_id), frame_rows[0][15:0], frame_rows[1][15:0], frame_rows[2][15:0],
+             total_errors() - errors_before);
+    frame_expected.delete();
+    frame_request.delete();
+    frame_returned.delete();
+    frame_sample.delete();
+  endtask
+
+  task automatic test_generation_wrap_wait();
+    int commits [$];
+    int pictures [$];
+    long_wait_setup();
+    program_slot(8, traffic.make_slot(8, 6, 4, 0, 0, 0));
+
+    // Make slot 8 the destination
+    traffic.push_macroblock(8, 0, 0, 5090, -1, 0, 0);
+    wait_north_idle(5000);
+    wait_writes(20000);
+
+    // Count updates on both sides of 16 and 32
+    commits = '{1, 15, 16, 17, 32, 33, 14, 15};
+    pictures = '{0, 0, 0, 0, 0, 0, 2, 2};
+    foreach (commits[k]) begin
+      generation_wrap_trial(k, commits[k], pictures[k]);
+    end
+    $display("[%0t] %s: generation wrap done, %0d trials, %0d errors", $realtime, test_name, commits.size(),
+             total_errors());
+    check_dram();
+  endtask
+
+  initial begin
+    #0.01;
+    if (test_name == "generation_wrap_wait") begin
+      test_generation_wrap_wait();
+      finish_test("");
+    end
+  end
 
   // Ordering hazards between fills, macroblock writes and slot writes
   task automatic test_hazards();
