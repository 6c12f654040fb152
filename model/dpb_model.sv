// Malachite-DPB reference model

package dpb_model;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_RD_ERR_COUNT = 12'h014;
  localparam bit [11:0] REG_WR_ERR_COUNT = 12'h018;
  localparam bit [11:0] REG_SLOT = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h4450_4201;

  // writable bits of the four slot registers
  localparam bit [31:0] SLOT_MASK [4] = '{32'h03FF_FFFF, 32'h03FF_FFFF, 32'h0000_00FF, 32'h30FF_01FF};

  typedef struct {
    bit [25:0] luma_base;
    bit [25:0] chroma_base;
    bit [7:0]  pitch;
    bit [8:0]  width_mbs;
    bit [7:0]  height_mbs;
    bit        chroma422;
    bit        bit10;
  } slot_config_t;

  typedef struct {
    bit [3:0] slot;
    bit       plane;
    int       x;
    int       y;
    int       width;
    int       height;
    bit [7:0] id;
  } ref_request_t;

  typedef struct {
    bit [39:0]  address;
    bit [511:0] data;
  } tile_t;

  typedef struct {
    bit [39:0]  address;
    bit [511:0] data;
    bit [1:0]   resp;
    int         epoch;
  } write_record_t;

  typedef struct {
    bit [39:0] address;
    bit        error;
  } read_record_t;

  // Request payload
  function automatic bit [63:0] pack_request(ref_request_t request, bit [11:0] reserved);
    bit [63:0] data;
    data[3:0] = request.slot;
    data[4] = request.plane;
    data[19:5] = 15'(request.x);
    data[34:20] = 15'(request.y);
    data[38:35] = 4'(request.width - 1);
    data[43:39] = 5'(request.height - 1);
    data[51:44] = request.id;
    data[63:52] = reserved;
    return data;
  endfunction

  function automatic slot_config_t decode_slot(bit [31:0] luma, bit [31:0] chroma, bit [31:0] pitch, bit [31:0] format);
    slot_config_t config_value;
    config_value.luma_base = luma[25:0];
    config_value.chroma_base = chroma[25:0];
    config_value.pitch = pitch[7:0];
    config_value.width_mbs = format[8:0];
    config_value.height_mbs = format[23:16];
    config_value.chroma422 = format[28];
    config_value.bit10 = format[29];
    return config_value;
  endfunction

  function automatic bit [31:0] encode_format(slot_config_t config_value);
    bit [31:0] format;
    format = '0;
    format[8:0] = config_value.width_mbs;
    format[23:16] = config_value.height_mbs;
    format[28] = config_value.chroma422;
    format[29] = config_value.bit10;
    return format;
  endfunction

  // Tiled address map
  function automatic bit [39:0] line_address(bit [25:0] base, bit [7:0] pitch, int line_row, int line_column);
    bit [39:0] units;
    bit [39:0] address;
    bit [8:0]  row_bits;
    bit [7:0]  column_bits;
    row_bits = 9'(line_row);
    column_bits = 8'(line_column);
    units = 40'(base) + 40'(row_bits) * 40'(pitch);
    address = (units << 14) + (40'(column_bits) << 8);
    address[13:10] = address[13:10] ^ {row_bits[1:0], column_bits[1:0]};
    return address;
  endfunction

  function automatic int sample_offset(bit bit10, int row, int column);
    if (bit10) begin
      return 64 * (2 * (row / 4) + column / 8) + 16 * (row % 4) + 2 * (column % 8);
    end
    return 16 * row + column;
  endfunction

  function automatic int plane_rows(slot_config_t config_value, bit plane);
    if (plane && !config_value.chroma422) begin
      return 8 * int'(config_value.height_mbs);
    end
    return 16 * int'(config_value.height_mbs);
  endfunction

  function automatic int rows_per_line(slot_config_t config_value);
    return config_value.bit10 ? 8 : 16;
  endfunction

  // Replicate the nearest border sample of the same component
  function automatic void clamp_position(slot_config_t config_value, bit plane, ref int column, ref int row);
    int width;
    int height;
    width = 16 * int'(config_value.width_mbs);
    height = plane_rows(config_value, plane);
    if (row < 0) begin
      row = 0;
    end else if (row > height - 1) begin
      row = height - 1;
    end
    if (!plane) begin
      if (column < 0) begin
        column = 0;
      end else if (column > width - 1) begin
        column = width - 1;
      end
    end else begin
      if (column < 0) begin
        column = column & 1;
      end else if (column > width - 1) begin
        column = width - 2 + (column & 1);
      end
    end
  endfunction

  function automatic bit [39:0] sample_address(slot_config_t config_value, bit plane, int column, int row);
    bit [25:0] base;
    int line_rows;
    base = plane ? config_value.chroma_base : config_value.luma_base;
    line_rows = rows_per_line(config_value);
    return line_address(base, config_value.pitch, row / line_rows, column / 16)
           + 40'(sample_offset(config_value.bit10, row % line_rows, column % 16));
  endfunction

  // Background picture content
  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Memory that no one has written holds hashed samples. Above address bit
  // 38 it holds 10-bit samples in 16-bit containers, so the planes of 10-bit
  // slots are placed there.
  function automatic bit [255:0] background_beat(bit [34:0] beat);
    bit [255:0] data;
    for (int k = 0; k < 4; k++) begin
      data[64*k +: 64] = mix64({27'h5A5_1C3, beat, 2'(k)});
    end
    if (beat[33]) begin
      for (int w = 0; w < 16; w++) begin
        data[16*w+10 +: 6] = '0;
      end
    end
    return data;
  endfunction

  // Byte image of DRAM
  class dram_image;
    bit [255:0] beats [bit [34:0]];

    function bit [255:0] read_beat(bit [34:0] beat);
      if (beats.exists(beat)) begin
        return beats[beat];
      end
      return background_beat(beat);
    endfunction

    function void write_beat(bit [34:0] beat, bit [255:0] data);
      beats[beat] = data;
    endfunction

    function bit [7:0] read_byte(bit [39:0] address);
      bit [255:0] data;
      data = read_beat(address[39:5]);
      return data[8*address[4:0] +: 8];
    endfunction

    function bit [511:0] read_tile(bit [39:0] address);
      return {read_beat({address[39:6], 1'b1}), read_beat({address[39:6], 1'b0})};
    endfunction

    function void write_tile(bit [39:0] address, bit [511:0] data);
      write_beat({address[39:6], 1'b0}, data[255:0]);
      write_beat({address[39:6], 1'b1}, data[511:256]);
    endfunction

    function bit [15:0] read_sample(slot_config_t config_value, bit [39:0] address);
      if (config_value.bit10) begin
        return {read_byte(address + 1), read_byte(address)};
      end
      return {8'h00, read_byte(address)};
    endfunction
  endclass

  // Expected reference response, with up to two frames that the request may
  // legally see (old and new slot entry while a slot write is in flight)
  class ref_expectation;
    ref_request_t request;
    bit           probe;
    int           tag;
    longint       accept_cycle;
    longint       first_valid_cycle;
    bit           waited;
    int           alternatives;
    int           beats_seen;
    bit [255:0]   rows [2][32];
    bit [255:0]   care [2][32];
    bit [31:0]    lines [2][32][16];
    bit           mismatch [2];
    string        report [2];
  endclass

  // Whole visible state of the block
  class dpb_reference;
    // APB registers
    bit [31:0] slot_registers [16][4];
    bit [1:0]  irq_status;
    bit [1:0]  irq_enable;
    int        rd_err_count;
    int        wr_err_count;

    // pixel-side slot table
    slot_config_t slots [16];

    // expected DRAM content
    dram_image image;

    // cache visibility, keyed by line address bits 39:8, one bit per slot
    bit [15:0] maybe_cached [bit [31:0]];
    bit [15:0] stale [bit [31:0]];
    bit        writing [bit [31:0]];
    bit [3:0]  writing_slot;
    slot_config_t writing_config;
    int        previous_mb_slot;

    // tile writes that DRAM has yet to see, keyed by address bits 39:6
    bit [511:0] pending_tiles [bit [33:0]][$];

    // neighbor stores
    bit [319:0] intra [256];
    bit         intra_valid [256];
    bit [239:0] deblock [256][4];
    bit         deblock_valid [256];

    // outstanding reference responses
    ref_expectation outstanding [$];

    function new();
      image = new();
      apb_reset();
      pclk_reset();
      for (int s = 0; s < 16; s++) begin
        slots[s] = decode_slot(0, 0, 0, 0);
      end
    endfunction

    // Registers
    function void apb_reset();
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++) begin
          slot_registers[s][k] = '0;
        end
      end
      irq_status = '0;
      irq_enable = '0;
      rd_err_count = 0;
      wr_err_count = 0;
    endfunction

    function bit register_mapped(bit [11:0] address);
      if (address inside {REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                          REG_RD_ERR_COUNT, REG_WR_ERR_COUNT}) begin
        return 1;
      end
      return address >= REG_SLOT && address < REG_SLOT + 12'h100 && address[1:0] == 2'b00;
    endfunction

    // Value a read must return; CTRL and STATUS depend on crossing timing
    // and are checked by the testbench
    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_IRQ_STATUS: return {30'h0, irq_status};
        REG_IRQ_ENABLE: return {30'h0, irq_enable};
        REG_RD_ERR_COUNT: return rd_err_count > 16'hFFFF ? 32'hFFFF : 32'(rd_err_count);
        REG_WR_ERR_COUNT: return wr_err_count > 16'hFFFF ? 32'hFFFF : 32'(wr_err_count);
        default: begin
          if (address >= REG_SLOT && address < REG_SLOT + 12'h100) begin
            return slot_registers[address[7:4]][address[3:2]];
          end
          return '0;
        end
      endcase
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data);
      if (address == REG_IRQ_STATUS) begin
        irq_status = irq_status & ~data[1:0];
      end else if (address == REG_IRQ_ENABLE) begin
        irq_enable = data[1:0];
      end else if (address >= REG_SLOT && address < REG_SLOT + 12'h100 && address[1:0] == 2'b00) begin
        slot_registers[address[7:4]][address[3:2]] = data & SLOT_MASK[address[3:2]];
      end
    endfunction

    function bit irq_line();
      return |(irq_status & irq_enable);
    endfunction

    function slot_config_t register_slot(int slot);
      return decode_slot(slot_registers[slot][0], slot_registers[slot][1], slot_registers[slot][2], slot_registers[slot][3]);
    endfunction

    function void read_error();
      irq_status[0] = 1'b1;
      rd_err_count++;
    endfunction

    function void write_error();
      irq_status[1] = 1'b1;
      wr_err_count++;
    endfunction

    // Pixel-side events
    function void pclk_reset();
      maybe_cached.delete();
      stale.delete();
      writing.delete();
      previous_mb_slot = -1;
      outstanding.delete();
      for (int c = 0; c < 256; c++) begin
        intra_valid[c] = 0;
        deblock_valid[c] = 0;
      end
    endfunction

    function void invalidate_slot(int slot);
      foreach (maybe_cached[line]) begin
        maybe_cached[line][slot] = 1'b0;
      end
      foreach (stale[line]) begin
        stale[line][slot] = 1'b0;
      end
    endfunction

    function void invalidate_all();
      maybe_cached.delete();
      stale.delete();
    endfunction

    // A slot update that has reached pclk
    function void commit_slot(int slot, slot_config_t config_value);
      slots[slot] = config_value;
      invalidate_slot(slot);
    endfunction

    // Reference response
    function void fill_alternative(ref_expectation expectation, int alternative, slot_config_t config_value);
      ref_request_t request;
      request = expectation.request;
      for (int j = 0; j < request.height; j++) begin
        expectation.rows[alternative][j] = '0;
        expectation.care[alternative][j] = '1;
        for (int i = 0; i < 16; i++) begin
          expectation.lines[alternative][j][i] = '0;
          if (i < request.width) begin
            int column;
            int row;
            bit [39:0] address;
            bit [31:0] line;
            column = request.x + i;
            row = request.y + j;
            clamp_position(config_value, request.plane, column, row);
            address = sample_address(config_value, request.plane, column, row);
            line = address[39:8];
            expectation.rows[alternative][j][16*i +: 16] = image.read_sample(config_value, address);
            expectation.lines[alternative][j][i] = line;
            if ((stale.exists(line) && stale[line][request.slot]) || writing.exists(line)) begin
              expectation.care[alternative][j][16*i +: 16] = '0;
            end
            if (!maybe_cached.exists(line)) begin
              maybe_cached[line] = '0;
            end
            maybe_cached[line][request.slot] = 1'b1;
          end
        end
      end
    endfunction

    // Accept a request; with two_frames set the slot write may or may not
    // have reached pclk, so either frame is correct
    function ref_expectation accept_request(ref_request_t request, longint cycle, bit probe,
                                            bit two_frames, slot_config_t other);
      ref_expectation expectation;
      expectation = new();
      expectation.request = request;
      expectation.probe = probe;
      expectation.accept_cycle = cycle;
      expectation.first_valid_cycle = -1;
      expectation.waited = outstanding.size() != 0;
      expectation.alternatives = two_frames ? 2 : 1;
      expectation.beats_seen = 0;
      fill_alternative(expectation, 0, slots[request.slot]);
      if (two_frames) begin
        fill_alternative(expectation, 1, other);
      end
      for (int a = 0; a < 2; a++) begin
        expectation.mismatch[a] = 0;
        expectation.report[a] = "";
      end
      outstanding.push_back(expectation);
      return expectation;
    endfunction

    // Lanes that read this line become unspecified in every outstanding request
    function void forget_line(bit [31:0] line);
      foreach (outstanding[k]) begin
        for (int a = 0; a < outstanding[k].alternatives; a++) begin
          for (int j = outstanding[k].beats_seen; j < outstanding[k].request.height; j++) begin
            for (int i = 0; i < outstanding[k].request.width; i++) begin
              if (outstanding[k].lines[a][j][i] == line) begin
                outstanding[k].care[a][j][16*i +: 16] = '0;
              end
            end
          end
        end
      end
    endfunction

    // Check one response beat; returns 0 on a mismatch of every frame
    function bit check_beat(bit [255:0] data, bit last, bit [7:0] id, output string message);
      ref_expectation expectation;
      int j;
      bit matched;
      message = "";
      if (outstanding.size() == 0) begin
        message = "reference response beat with no request outstanding";
        return 0;
      end
      expectation = outstanding[0];
      j = expectation.beats_seen;
      if (id != expectation.request.id) begin
        message = $sformatf("ref_rsp_id %02h, expected %02h", id, expectation.request.id);
        return 0;
      end
      if (last != (j == expectation.request.height - 1)) begin
        message = $sformatf("ref_rsp_last %0d on row %0d of %0d (id %02h)", last, j, expectation.request.height,
                            expectation.request.id);
        return 0;
      end
      matched = 0;
      for (int a = 0; a < expectation.alternatives; a++) begin
        if (((data ^ expectation.rows[a][j]) & expectation.care[a][j]) != '0) begin
          if (!expectation.mismatch[a]) begin
            expectation.report[a] = $sformatf("row %0d: got %064h expected %064h care %064h", j, data,
                                              expectation.rows[a][j], expectation.care[a][j]);
          end
          expectation.mismatch[a] = 1;
        end
        if (!expectation.mismatch[a]) begin
          matched = 1;
        end
      end
      expectation.beats_seen++;
      if (!matched) begin
        message = $sformatf("reference data mismatch, id %02h slot %0d plane %0d x %0d y %0d %0dx%0d: %s",
                            expectation.request.id, expectation.request.slot, expectation.request.plane,
                            expectation.request.x, expectation.request.y, expectation.request.width,
                            expectation.request.height, expectation.report[0]);
        if (expectation.alternatives == 2) begin
          message = {message, " | new frame ", expectation.report[1]};
        end
      end
      if (last) begin
        void'(outstanding.pop_front());
      end
      return matched;
    endfunction

    // Macroblock samples to tiles
    // With partial set, beats may stop early and only whole tiles are returned
    function void macroblock_tiles(slot_config_t config_value, int mb_x, int mb_y, bit [255:0] beats [$],
                                   ref tile_t tiles [$], input bit partial = 0);
      bit [7:0] bytes [bit [39:0]];
      bit [39:0] tile_order [$];
      bit seen [bit [39:0]];
      int chroma_rows;
      chroma_rows = config_value.chroma422 ? 16 : 8;

      // Walk the pixel beats: luma rows, then chroma rows
      foreach (beats[beat]) begin
        bit plane;
        int row;
        bit [39:0] row_address;
        if (beat >= 16 + chroma_rows) begin
          continue;
        end
        plane = beat >= 16;
        row = plane ? mb_y * chroma_rows + beat - 16 : mb_y * 16 + beat;
        row_address = sample_address(config_value, plane, mb_x * 16, row);
        for (int i = 0; i < 16; i++) begin
          bit [15:0] lane;
          bit [39:0] address;
          lane = beats[beat][16*i +: 16];
          if (config_value.bit10) begin
            address = row_address + 40'(64 * (i / 8) + 2 * (i % 8));
            bytes[address] = lane[7:0];
            bytes[address + 1] = {6'h00, lane[9:8]};
          end else begin
            address = row_address + 40'(i);
            bytes[address] = lane[7:0];
          end
          if (!seen.exists({address[39:6], 6'h00})) begin
            seen[{address[39:6], 6'h00}] = 1;
            tile_order.push_back({address[39:6], 6'h00});
          end
        end
      end
      tiles.delete();
      foreach (tile_order[t]) begin
        tile_t tile;
        int b;
        bit whole;
        tile.address = tile_order[t];
        tile.data = '0;
        whole = 1;
        b = 0;
        while (b < 64) begin
          if (!bytes.exists(tile_order[t] + 40'(b))) begin
            whole = 0;
          end else begin
            tile.data[8*b +: 8] = bytes[tile_order[t] + 40'(b)];
          end
          b++;
        end
        if (whole) begin
          tiles.push_back(tile);
        end else if (!partial) begin
          $error("model: macroblock (%0d,%0d) covers tile %010h only in part", mb_x, mb_y, tile_order[t]);
        end
      end
    endfunction

    // First beat of a macroblock
    function void macroblock_start(int slot, int mb_x, int mb_y);
      slot_config_t config_value;
      int chroma_rows;
      config_value = slots[slot];
      writing_config = config_value;
      if (slot != previous_mb_slot) begin
        invalidate_slot(slot);
      end
      previous_mb_slot = slot;
      writing_slot = 4'(slot);
      writing.delete();
      chroma_rows = config_value.chroma422 ? 16 : 8;
      for (int plane = 0; plane < 2; plane++) begin
        int rows;
        rows = plane == 0 ? 16 : chroma_rows;
        for (int r = 0; r < rows; r++) begin
          bit [39:0] address;
          address = sample_address(config_value, 1'(plane), mb_x * 16, mb_y * rows + r);
          writing[address[39:8]] = 1;
        end
      end
      foreach (writing[line]) begin
        forget_line(line);
      end
    endfunction

    // Last beat of a macroblock: the new frame content and the intra row
    function void macroblock_end(int slot, int mb_x, int mb_y, bit [255:0] beats [$]);
      slot_config_t config_value;
      tile_t tiles [$];
      int intra_beat;
      config_value = writing_config;
      macroblock_tiles(config_value, mb_x, mb_y, beats, tiles);
      foreach (tiles[t]) begin
        bit [31:0] line;
        line = tiles[t].address[39:8];
        image.write_tile(tiles[t].address, tiles[t].data);
        pending_tiles[tiles[t].address[39:6]].push_back(tiles[t].data);
        forget_line(line);
        if (maybe_cached.exists(line)) begin
          if (!stale.exists(line)) begin
            stale[line] = '0;
          end
          stale[line] = stale[line] | maybe_cached[line];
        end
      end
      writing.delete();
      intra_beat = (config_value.chroma422 ? 34 : 26) - 2;
      for (int i = 0; i < 16; i++) begin
        bit [15:0] luma;
        bit [15:0] chroma;
        luma = beats[intra_beat][16*i +: 16];
        chroma = beats[intra_beat + 1][16*i +: 16];
        if (!config_value.bit10) begin
          luma[9:8] = 2'b00;
          chroma[9:8] = 2'b00;
        end
        intra[mb_x][10*i +: 10] = luma[9:0];
        intra[mb_x][160 + 10*i +: 10] = chroma[9:0];
      end
      intra_valid[mb_x] = 1;
    endfunction

    // A macroblock cut short by a pixel-side reset
    function void macroblock_abort();
      writing.delete();
    endfunction

    // Tile write seen at the memory; returns 0 if no macroblock wrote it
    function bit tile_written(bit [39:0] address, bit [511:0] data, output string message);
      message = "";
      if (!pending_tiles.exists(address[39:6]) || pending_tiles[address[39:6]].size() == 0) begin
        message = $sformatf("tile write to %010h that no accepted macroblock explains", address);
        return 0;
      end
      if (pending_tiles[address[39:6]][0] != data) begin
        message = $sformatf("tile write to %010h: got %0128h expected %0128h", address, data,
                            pending_tiles[address[39:6]][0]);
        void'(pending_tiles[address[39:6]].pop_front());
        return 0;
      end
      void'(pending_tiles[address[39:6]].pop_front());
      if (pending_tiles[address[39:6]].size() == 0) begin
        pending_tiles.delete(address[39:6]);
      end
      return 1;
    endfunction

    // A tile that the memory refused keeps its old content there
    function void tile_failed(bit [39:0] address, bit [511:0] memory_data);
      image.write_tile(address, memory_data);
      forget_line(address[39:8]);
      if (maybe_cached.exists(address[39:8])) begin
        if (!stale.exists(address[39:8])) begin
          stale[address[39:8]] = '0;
        end
        stale[address[39:8]] = stale[address[39:8]] | maybe_cached[address[39:8]];
      end
    endfunction

    function int pending_tile_count();
      int count;
      count = 0;
      foreach (pending_tiles[t]) begin
        count += pending_tiles[t].size();
      end
      return count;
    endfunction

    // Neighbor stores
    function bit [319:0] intra_read(int column, output bit valid);
      valid = intra_valid[column];
      return intra[column];
    endfunction

    function void deblock_write(int column, bit [239:0] beats [4]);
      for (int k = 0; k < 4; k++) begin
        deblock[column][k] = beats[k];
      end
      deblock_valid[column] = 1;
    endfunction
  endclass

endpackage
