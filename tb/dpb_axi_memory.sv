// AXI4 memory for the testbench

`timescale 1ns / 1ps

module dpb_axi_memory
  import dpb_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam real DRIVE_DELAY = 0.05;

  // settings, written by the testbench
  int  ready_percent = 100;
  int  valid_percent = 100;
  int  read_latency_min = 6;
  int  read_latency_max = 6;
  int  write_latency_min = 4;
  int  write_latency_max = 4;
  bit  reorder_b = 0;
  int  read_error_percent = 0;
  int  write_error_percent = 0;

  // While paused the memory takes no transfer and checks nothing, and drives
  // arready from paused_arready alone. The test-mode phase uses it, because
  // the block's mclk domain then moves only at capture pulses.
  bit  paused = 0;
  bit  paused_arready = 0;

  // storage
  dram_image store = new();

  typedef struct {
    bit [4:0]   id;
    bit [39:0]  address;
    bit [255:0] data [8];
    bit [1:0]   resp [8];
    longint     due;
    int         epoch;
  } read_burst_t;

  typedef struct {
    bit [4:0]  id;
    bit [39:0] address;
    int        epoch;
  } write_address_t;

  typedef struct {
    bit [4:0]   id;
    bit [39:0]  address;
    bit [511:0] data;
    bit [1:0]   resp;
    longint     due;
    int         epoch;
  } write_response_t;

  read_burst_t     read_queue [$];
  write_address_t  address_queue [$];
  bit [255:0]      write_beats [$];
  write_response_t response_list [$];

  // completed transfers, consumed by the testbench
  write_record_t   write_log [$];
  read_record_t    read_log [$];
  write_address_t  issued_writes [$];

  // statistics
  longint cycle;
  int     epoch;
  int     reads_accepted;
  int     writes_accepted;
  int     read_errors;
  int     write_errors;
  int     read_write_overlaps;
  int     read_beat_index;
  bit     read_fire;
  bit     response_fire;
  bit     b_active;
  write_response_t b_current;

  // previous-edge values for the stability checks
  bit          ar_waiting;
  logic [57:0] ar_held;
  bit          aw_waiting;
  logic [57:0] aw_held;
  bit          w_waiting;
  logic [288:0] w_held;

  // DRAM row use, in the order the bursts are accepted: a burst opens a row
  // when its bank (address bits 13:10) last served another row (bits 39:16)
  bit [23:0] bank_row [16];
  bit        bank_open [16];
  int        read_bursts;
  int        read_row_opens;
  int        write_bursts;
  int        write_row_opens;

  function automatic bit open_row(bit [39:0] address);
    bit opened;
    opened = !bank_open[address[13:10]] || bank_row[address[13:10]] != address[39:16];
    bank_open[address[13:10]] = 1;
    bank_row[address[13:10]] = address[39:16];
    return opened;
  endfunction

  // Tiled map of the picture layout
  function automatic bit [39:0] tiled_address(bit [25:0] base, bit [7:0] pitch, int row, int column);
    bit [39:0] address;
    address = (40'(base) + 40'(row) * 40'(pitch)) * 40'd16384 + 40'(column) * 40'd256;
    address[13:10] = address[13:10] ^ {2'(row), 2'(column)};
    return address;
  endfunction

  // Bank group of a line block
  function automatic bit [1:0] bank_group(int row, int column);
    return 2'(column >> 4) ^ 2'(row);
  endfunction

  typedef struct {
    bit valid;
    int slot;
    bit plane;
    int row;
    int column;
  } line_block_t;

  // Every slot entry seen in the run stays, because fills and tile writes
  // computed from an old entry may still leave after a slot write, or leave
  // again after an mclk reset
  slot_config_t slot_frames [16][$];
  bit [78:0]    slot_keys [16][$];
  bit [78:0]    noted_key [16];
  int           slot_entry_count;

  function automatic void note_slot(int slot, slot_config_t frame);
    bit [78:0] key;
    key = {frame.luma_base, frame.chroma_base, frame.pitch, frame.width_mbs, frame.height_mbs, frame.chroma422,
           frame.bit10};
    if (key == noted_key[slot] || frame.width_mbs == 0 || frame.pitch == 0 || frame.height_mbs == 0) begin
      return;
    end
    noted_key[slot] = key;
    foreach (slot_keys[slot][k]) begin
      if (slot_keys[slot][k] == key) begin
        return;
      end
    end
    slot_keys[slot].push_back(key);
    slot_frames[slot].push_back(frame);
    slot_entry_count++;
  endfunction

  // Line-block rows of a plane
  function automatic int line_rows(slot_config_t frame, bit plane);
    int rows;
    rows = (plane && !frame.chroma422 ? 8 : 16) * int'(frame.height_mbs);
    return frame.bit10 ? (rows + 7) / 8 : (rows + 15) / 16;
  endfunction

  // Find the line block that starts at address by trying every slot entry,
  // newest first. Bits 39:14 hold base + row * pitch + column[7:6]. The bank
  // XOR changes only bits 13:10 and follows row[1:0] and column[1:0], so a
  // candidate row gives one column, which must map back to the address.
  function automatic line_block_t decode_line(bit [39:0] address);
    line_block_t block;
    block.valid = 0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int k = slot_frames[slot].size() - 1; k >= 0; k--) begin
        slot_config_t frame;
        frame = slot_frames[slot][k];
        for (int plane = 0; plane < 2; plane++) begin
          bit [25:0] base;
          longint units;
          int rows;
          base = plane ? frame.chroma_base : frame.luma_base;
          units = longint'(address[39:14]) - longint'(base);
          rows = line_rows(frame, 1'(plane));
          if (units < 0 || units > longint'(rows - 1) * longint'(frame.pitch) + 3) begin
            continue;
          end
          for (int high = 0; high < 4 && high <= units; high++) begin
            bit [39:0] flips;
            int row;
            int column;
            if ((units - high) % frame.pitch != 0) begin
              continue;
            end
            row = int'((units - high) / frame.pitch);
            flips = tiled_address(0, 0, row, int'(address[9:8]));
            column = 64 * high + int'({address[13:10] ^ flips[13:10], address[9:8]});
            if (row < rows && column < int'(frame.width_mbs)
                && tiled_address(base, frame.pitch, row, column) == {address[39:8], 8'h00}) begin
              block = '{1, slot, 1'(plane), row, column};
              return block;
            end
          end
        end
      end
    end
    return block;
  endfunction

  // Bank-group changes between consecutive bursts, indexed by direction
  // (fills 0, tile writes 1) and by class (same column, horizontal
  // neighbour, other)
  int          decoded_bursts [2];
  bit          burst_seen [2];
  bit [39:0]   previous_address [2];
  line_block_t previous_block [2];
  int          group_pairs [2];
  int          group_stays [2];
  int          class_pairs [2][3];
  int          class_stays [2][3];

  // Check one burst address and its change of bank group
  function automatic void check_burst_address(bit write, bit [39:0] address);
    line_block_t block;
    string channel;
    channel = "AR";
    if (write) begin
      channel = "AW";
    end
    block = decode_line(address);
    if (block.valid) begin
      decoded_bursts[write]++;
    end else if (write) begin
      report_error($sformatf("address check: AW %010h is no tile of a line block inside the picture of a programmed slot",
                             address));
    end else begin
      report_error($sformatf("address check: AR %010h is no line block inside the picture of a programmed slot",
                             address));
    end
    if (burst_seen[write] && previous_address[write][39:8] != address[39:8]) begin
      line_block_t earlier;
      bit stays;
      earlier = previous_block[write];
      stays = previous_address[write][13:12] == address[13:12];
      group_pairs[write]++;
      group_stays[write] += int'(stays);
      if (block.valid && earlier.valid) begin
        int kind;
        if (earlier.slot == block.slot && earlier.column == block.column) begin
          kind = 0;
        end else if (earlier.slot == block.slot && earlier.plane == block.plane && earlier.row == block.row
                     && block.column == earlier.column + 1) begin
          kind = 1;
        end else begin
          kind = 2;
        end
        class_pairs[write][kind]++;
        class_stays[write][kind] += int'(stays);
        if (stays && bank_group(earlier.row, earlier.column) != bank_group(block.row, block.column)) begin
          report_error($sformatf("address check: %s %010h after %010h stays in one bank group, against the map's rule",
                                 channel, address, previous_address[write]));
        end
        if (!stays && bank_group(earlier.row, earlier.column) == bank_group(block.row, block.column)) begin
          report_error($sformatf("address check: %s %010h after %010h changes bank group, against the map's rule",
                                 channel, address, previous_address[write]));
        end
      end
    end
    burst_seen[write] = 1;
    previous_address[write] = address;
    previous_block[write] = block;
  endfunction

  // Figures for the log
  function automatic int group_stay_percent(bit write);
    return group_pairs[write] == 0 ? 0 : (200 * group_stays[write] + group_pairs[write]) / (2 * group_pairs[write]);
  endfunction

  function automatic string group_summary(bit write);
    return $sformatf("%0d line-block changes, %0d in one bank group: same column %0d (%0d in one group), horizontal neighbour %0d (%0d), other %0d (%0d)",
                     group_pairs[write], group_stays[write], class_pairs[write][0], class_stays[write][0],
                     class_pairs[write][1], class_stays[write][1], class_pairs[write][2], class_stays[write][2]);
  endfunction

  int errors;

  function automatic void report_error(string message);
    $error("%s", message);
    errors++;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Unfinished transfers that were accepted before the testbench's epoch mark
  function automatic int older_transfers(int mark);
    int count;
    count = 0;
    foreach (read_queue[k]) begin
      if (read_queue[k].epoch < mark) begin
        count++;
      end
    end
    foreach (address_queue[k]) begin
      if (address_queue[k].epoch < mark) begin
        count++;
      end
    end
    foreach (response_list[k]) begin
      if (response_list[k].epoch < mark) begin
        count++;
      end
    end
    if (b_active && b_current.epoch < mark) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && address_queue.size() == 0 && write_beats.size() == 0
           && response_list.size() == 0 && !b_active;
  endfunction

  function automatic bit write_in_flight(bit [39:0] address, bit line);
    foreach (address_queue[k]) begin
      if (line ? address_queue[k].address[39:8] == address[39:8] : address_queue[k].address[39:6] == address[39:6]) begin
        return 1;
      end
    end
    foreach (response_list[k]) begin
      if (line ? response_list[k].address[39:8] == address[39:8] : response_list[k].address[39:6] == address[39:6]) begin
        return 1;
      end
    end
    if (b_active && (line ? b_current.address[39:8] == address[39:8] : b_current.address[39:6] == address[39:6])) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit [1:0] error_code();
    return $urandom_range(1) ? 2'b10 : 2'b11;
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (paused) begin
      #(DRIVE_DELAY);
      arready = paused_arready;
      awready = 0;
      wready = 0;
      bvalid = 0;
      rvalid = 0;
      rlast = 0;
    end else if (!rst_n) begin
      // Drop every transfer with the NoC port reset
      read_queue.delete();
      address_queue.delete();
      write_beats.delete();
      response_list.delete();
      b_active = 0;
      read_beat_index = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      #(DRIVE_DELAY);
      awready = 0;
      wready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      rlast = 0;
    end else begin
      // Check payloads held while waiting
      if (ar_waiting && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_held)) begin
        report_error($sformatf("AXI AR changed or dropped before arready: valid %0b, %014h then %014h", arvalid,
                               ar_held, {arid, araddr, arlen, arsize, arburst}));
      end
      if (aw_waiting && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_held)) begin
        report_error($sformatf("AXI AW changed or dropped before awready: valid %0b, %014h then %014h", awvalid,
                               aw_held, {awid, awaddr, awlen, awsize, awburst}));
      end
      if (w_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_held)) begin
        report_error($sformatf("AXI W changed or dropped before wready: valid %0b, last %0b then %0b", wvalid, w_held[0],
                               wlast));
      end
      ar_waiting = arvalid === 1'b1 && !arready;
      ar_held = {arid, araddr, arlen, arsize, arburst};
      aw_waiting = awvalid === 1'b1 && !awready;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid === 1'b1 && !wready;
      w_held = {wdata, wstrb, wlast};

      // Accept a read burst
      if (arvalid === 1'b1 && arready) begin
        read_burst_t burst;
        if (arid !== 5'd0 || arlen !== 8'd7 || arsize !== 3'd5 || arburst !== 2'd1 || araddr[7:0] !== 8'h00) begin
          report_error($sformatf("AXI AR not a line fill: id %0d addr %010h len %0d size %0d burst %0d", arid, araddr, arlen, arsize, arburst));
        end
        if (write_in_flight(araddr, 1)) begin
          read_write_overlaps++;
        end
        burst.id = arid;
        burst.address = araddr;
        burst.due = cycle + longint'(pick(read_latency_min, read_latency_max));
        burst.epoch = epoch;
        for (int k = 0; k < 8; k++) begin
          burst.data[k] = store.read_beat({araddr[39:8], 3'(k)});
          burst.resp[k] = 2'b00;
        end
        if (chance(read_error_percent)) begin
          if (chance(50)) begin
            for (int k = 0; k < 8; k++) begin
              burst.resp[k] = error_code();
            end
          end else begin
            burst.resp[$urandom_range(7)] = error_code();
          end
        end
        check_burst_address(0, araddr);
        read_queue.push_back(burst);
        reads_accepted++;
        read_bursts++;
        if (open_row(araddr)) begin
          read_row_opens++;
        end
      end

      // Accept a write address
      if (awvalid === 1'b1 && awready) begin
        write_address_t request;
        if (awlen !== 8'd1 || awsize !== 3'd5 || awburst !== 2'd1 || awaddr[5:0] !== 6'h00) begin
          report_error($sformatf("AXI AW not a tile write: id %0d addr %010h len %0d size %0d burst %0d", awid, awaddr, awlen, awsize, awburst));
        end
        if (write_in_flight(awaddr, 0)) begin
          report_error($sformatf("AXI AW to tile %010h issued before the B of the previous write to it", awaddr));
        end
        check_burst_address(1, awaddr);
        request.id = awid;
        request.address = awaddr;
        request.epoch = epoch;
        address_queue.push_back(request);
        issued_writes.push_back(request);
        writes_accepted++;
        write_bursts++;
        if (open_row(awaddr)) begin
          write_row_opens++;
        end
      end

      // Accept write data
      if (wvalid === 1'b1 && wready) begin
        if (wstrb !== '1) begin
          report_error($sformatf("AXI W strobes %08h, expected all set", wstrb));
        end
        if (wlast !== write_beats.size()[0]) begin
          report_error($sformatf("AXI W last %0b on beat %0d of a tile", wlast, write_beats.size()));
        end
        write_beats.push_back(wdata);
      end

      // Pair W data with the oldest write address
      while (write_beats.size() >= 2 && address_queue.size() > 0) begin
        write_response_t response;
        write_address_t request;
        request = address_queue.pop_front();
        response.id = request.id;
        response.address = request.address;
        response.data[255:0] = write_beats.pop_front();
        response.data[511:256] = write_beats.pop_front();
        response.resp = chance(write_error_percent) ? error_code() : 2'b00;
        response.due = cycle + longint'(pick(write_latency_min, write_latency_max));
        response.epoch = request.epoch;
        response_list.push_back(response);
      end

      // Finish a read beat
      read_fire = rvalid && rready === 1'b1;
      response_fire = bvalid && bready === 1'b1;
      if (read_fire) begin
        if (read_beat_index == 7) begin
          read_burst_t burst;
          read_record_t record;
          burst = read_queue.pop_front();
          record.address = burst.address;
          record.error = 0;
          for (int k = 0; k < 8; k++) begin
            if (burst.resp[k] != 2'b00) begin
              record.error = 1;
            end
          end
          if (record.error) begin
            read_errors++;
          end
          read_log.push_back(record);
          read_beat_index = 0;
        end else begin
          read_beat_index++;
        end
      end

      // Finish a write response; the data lands in memory with its B
      if (response_fire) begin
        write_record_t record;
        if (b_current.resp == 2'b00) begin
          store.write_tile(b_current.address, b_current.data);
        end else begin
          write_errors++;
        end
        record.address = b_current.address;
        record.data = b_current.data;
        record.resp = b_current.resp;
        record.epoch = b_current.epoch;
        write_log.push_back(record);
        b_active = 0;
      end

      // Choose the next write response, oldest first within each ID
      if (!b_active && response_list.size() > 0) begin
        int candidates [$];
        bit seen [bit [4:0]];
        candidates.delete();
        seen.delete();
        foreach (response_list[k]) begin
          if (!seen.exists(response_list[k].id)) begin
            seen[response_list[k].id] = 1;
            if (response_list[k].due <= cycle) begin
              candidates.push_back(k);
            end
          end
          if (!reorder_b) begin
            break;
          end
        end
        if (candidates.size() > 0) begin
          int choice;
          choice = candidates[$urandom_range(candidates.size() - 1)];
          b_current = response_list[choice];
          response_list.delete(choice);
          b_active = 1;
        end
      end

      #(DRIVE_DELAY);
      arready = chance(ready_percent);
      awready = chance(ready_percent);
      wready = chance(ready_percent);

      // Drive read data once the burst is due
      if (rvalid && !read_fire) begin
        // hold the beat
      end else if (read_queue.size() > 0 && read_queue[0].due <= cycle && chance(valid_percent)) begin
        rvalid = 1;
        rid = read_queue[0].id;
        rdata = read_queue[0].data[read_beat_index];
        rresp = read_queue[0].resp[read_beat_index];
        rlast = read_beat_index == 7;
      end else begin
        rvalid = 0;
        rlast = 0;
      end

      // Drive the write response
      if (bvalid && !response_fire) begin
        // hold the response
      end else if (b_active && chance(valid_percent)) begin
        bvalid = 1;
        bid = b_current.id;
        bresp = b_current.resp;
      end else begin
        bvalid = 0;
      end
    end
  end

endmodule
