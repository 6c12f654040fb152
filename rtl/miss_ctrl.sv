// Reference cache miss control

module miss_ctrl
  import dpb_pkg::*;
#(
  parameter int TAG_BITS = 22,
  parameter int FILL_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic p_run,
  input  logic p_mclk_lost,

  input  logic                     lookup_active,
  input  logic [3:0]               lookup_valid,
  input  logic [3:0][3:0]          lookup_set,
  input  logic [3:0][TAG_BITS-1:0] lookup_tag,
  input  logic [3:0][8:0]          lookup_row,
  input  logic [3:0][7:0]          lookup_column,
  input  logic [25:0]              lookup_base,
  input  logic [7:0]               lookup_pitch,
  input  logic                     lookup_bit10,
  input  logic [3:0]               lookup_hit,
  input  logic [3:0][1:0]          victim_way,
  input  logic [3:0]               victim_ok,
  input  logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation,
  input  logic [7:0]               tile_seq,

  input  logic                     slot_update_valid,
  input  logic [3:0]               slot_update_index,
  input  logic                     wb_slot_start_valid,
  input  logic [3:0]               wb_slot_start_index,
  input  logic                     flush_valid,

  output logic                     alloc_valid,
  output logic [5:0]               alloc_line,
  output logic [TAG_BITS-1:0]      alloc_tag,
  output logic [FILL_BITS-1:0]      alloc_fill,

  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [39:8]              request_addr,
  output logic [7:0]               request_seq,

  input  logic [LINE_WORDS-1:0][AXI_DATA_W-1:0] beat_data,
  input  logic [LINE_WORDS-1:0]    beat_err,
  input  logic                     half_available,
  input  logic                     half_base,
  output logic                     half_release,

  output logic [1:0]               fill_valid,
  output logic [1:0][7:0]          fill_addr,
  output logic [1:0][255:0]        fill_data,
  input  logic [1:0]               fill_accept,

  output logic                     done_valid,
  output logic [FILL_BITS-1:0]      done_fill,
  output logic [5:0]               done_line,
  output logic                     done_keep
);

  localparam int SLOT_LSB = TAG_BITS - 4;
  localparam int GEN_LSB = TAG_BITS - 4 - GEN_BITS;

  // Hold the first miss of a compare for the allocation cycle
  logic                miss_valid;
  logic [3:0]          miss_set;
  logic [TAG_BITS-1:0] miss_tag;
  logic [8:0]          miss_row;
  logic [7:0]          miss_column;
  logic [1:0]          miss_way;
  logic                miss_way_ok;
  logic [3:0]          missing;
  logic [1:0]          first_miss;

  always_comb begin
    missing = lookup_valid & ~lookup_hit;
    first_miss = missing[0] ? 2'd0 : missing[1] ? 2'd1 : missing[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= lookup_active && (missing != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_active) begin
      miss_set <= lookup_set[first_miss];
      miss_tag <= lookup_tag[first_miss];
      miss_row <= lookup_row[first_miss];
      miss_column <= lookup_column[first_miss];
      miss_way <= victim_way[first_miss];
      miss_way_ok <= victim_ok[first_miss];
    end
  end

  // Keep the miss entries in a ring
  localparam int ENTRY_BITS = FILL_BITS;

  logic [ENTRY_BITS:0] alloc_ptr;
  logic [ENTRY_BITS:0] send_ptr;
  logic [ENTRY_BITS:0] retire_ptr;
  logic                ring_full;

  logic [MISS_ENTRIES-1:0][5:0]  entry_line;
  logic [MISS_ENTRIES-1:0][7:0]  entry_seq;
  logic [MISS_ENTRIES-1:0][3:0]  entry_slot;
  logic [MISS_ENTRIES-1:0]       entry_bit10;
  logic [MISS_ENTRIES-1:0]       entry_parity;
  logic [MISS_ENTRIES-1:0]       entry_stale;
  logic [MISS_ENTRIES-1:0][39:8] entry_addr;
  logic [MISS_ENTRIES-1:0]       entry_addr_ok;

  logic [ENTRY_BITS-1:0] alloc_index;
  logic [ENTRY_BITS-1:0] send_index;
  logic [ENTRY_BITS-1:0] retire_index;
  logic [3:0]            miss_slot;
  logic                  invalidate_now;
  logic                  retire;

  assign alloc_index = alloc_ptr[ENTRY_BITS-1:0];
  assign send_index = send_ptr[ENTRY_BITS-1:0];
  assign retire_index = retire_ptr[ENTRY_BITS-1:0];
  assign ring_full = (alloc_ptr[ENTRY_BITS] != retire_ptr[ENTRY_BITS]) && (alloc_index == retire_index);
  assign miss_slot = miss_tag[SLOT_LSB +: 4];
  assign invalidate_now = flush_valid || (slot_update_valid && slot_update_index == miss_slot) || (wb_slot_start_valid && wb_slot_start_index == miss_slot);

  assign alloc_valid = miss_valid && miss_way_ok && !ring_full;
  assign alloc_line = {miss_set, miss_way};
  assign alloc_tag = miss_tag;
  assign alloc_fill = alloc_index;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_line[alloc_index] <= alloc_line;
      entry_seq[alloc_index] <= tile_seq;
      entry_slot[alloc_index] <= miss_slot;
      entry_bit10[alloc_index] <= lookup_bit10;
      entry_parity[alloc_index] <= miss_column[0];
    end
  end

  // Mark fills stale when their slot is invalidated while they are in flight
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (flush_valid || (slot_update_valid && slot_update_index == entry_slot[e]) || (wb_slot_start_valid && wb_slot_start_index == entry_slot[e])) begin
        entry_stale[e] <= 1'b1;
      end
    end
    if (alloc_valid) begin
      entry_stale[alloc_index] <= invalidate_now || (miss_tag[GEN_LSB +: GEN_BITS] != slot_generation[miss_slot]);
    end
  end

  // Compute the line address over three stages
  logic                  address_stage1;
  logic                  address_stage2;
  logic [ENTRY_BITS-1:0] address_entry1;
  logic [ENTRY_BITS-1:0] address_entry2;
  logic [16:0]           row_offset;
  logic [25:0]           row_base1;
  logic [25:0]           row_base2;
  logic [8:0]            address_row1;
  logic [8:0]            address_row2;
  logic [7:0]            address_column1;
  logic [7:0]            address_column2;
  logic [39:8]           line_block_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_stage1 <= 1'b0;
      address_stage2 <= 1'b0;
    end else begin
      address_stage1 <= alloc_valid;
      address_stage2 <= address_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      address_entry1 <= alloc_index;
      row_offset <= 17'(miss_row) * 17'(lookup_pitch);
      row_base1 <= lookup_base;
      address_row1 <= miss_row;
      address_column1 <= miss_column;
    end
    if (address_stage1) begin
      address_entry2 <= address_entry1;
      row_base2 <= row_base1 + 26'(row_offset);
      address_row2 <= address_row1;
      address_column2 <= address_column1;
    end
  end

  // Call the map with a zero pitch, since the row offset is already in the base
  assign line_block_address = 32'(line_address(row_base2, 8'h00, address_row2, address_column2) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_addr_ok <= '0;
    end else begin
      if (alloc_valid) begin
        entry_addr_ok[alloc_index] <= 1'b0;
      end
      if (address_stage2) begin
        entry_addr_ok[address_entry2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_stage2) begin
      entry_addr[address_entry2] <= line_block_address;
    end
  end

  // Send fill requests in ring order
  logic send;

  assign request_valid = p_run && (send_ptr != alloc_ptr) && entry_addr_ok[send_index];
  assign request_addr = entry_addr[send_index];
  assign request_seq = entry_seq[send_index];
  assign send = request_valid && request_ready;

  // Rewind the send pointer after an mclk reset, so that every fill not yet installed is sent again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      send_ptr <= '0;
      retire_ptr <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (p_mclk_lost) begin
        send_ptr <= retire_ptr;
      end else if (send) begin
        send_ptr <= send_ptr + 1'b1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
    end
  end

  // Write returned lines into the data macros, two words per macro for each half line
  logic                  writing;
  logic                  line_half;
  logic [1:0][1:0]       word_count;
  logic                  finishing;
  logic                  line_err;
  logic [5:0]            write_line;
  logic                  write_bit10;
  logic                  write_parity;
  logic [1:0]            load;
  logic                  half_done;

  assign writing = (retire_ptr != send_ptr) && p_run;
  assign write_line = entry_line[retire_index];
  assign write_bit10 = entry_bit10[retire_index];
  assign write_parity = entry_parity[retire_index];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      load[m] = writing && !finishing && half_available && (word_count[m] != 2'd2) && (!fill_valid[m] || fill_accept[m]);
    end
  end

  assign half_done = writing && !finishing && half_available && (word_count[0] == 2'd2) && (word_count[1] == 2'd2);
  assign half_release = half_done;
  assign retire = finishing && p_run && (fill_valid == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n || !p_run) begin
      fill_valid <= 2'b00;
      word_count <= '0;
      line_half <= 1'b0;
      finishing <= 1'b0;
      line_err <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (load[m]) begin
          fill_valid[m] <= 1'b1;
          word_count[m] <= word_count[m] + 2'd1;
        end else if (fill_accept[m]) begin
          fill_valid[m] <= 1'b0;
        end
      end
      if (half_done) begin
        word_count <= '0;
        line_half <= !line_half;
        finishing <= line_half;
        line_err <= line_err || (beat_err[{half_base, 2'b00} +: 4] != 4'd0);
      end
      if (retire) begin
        finishing <= 1'b0;
        line_err <= 1'b0;
      end
    end
  end

  // Gather word r = 4h + p + 2k of the line, p being the macro's word parity
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (load[m]) begin
        logic       parity;
        logic       k;
        parity = 1'(m) ^ write_parity;
        k = word_count[m][0];
        fill_addr[m] <= {write_line, line_half, k};
        if (write_bit10) begin
          fill_data[m] <= {beat_data[{half_base, 1'b1, k}][128 * parity +: 128], beat_data[{half_base, 1'b0, k}][128 * parity +: 128]};
        end else begin
          fill_data[m] <= beat_data[{half_base, k, parity}];
        end
      end
    end
  end

  assign done_valid = retire;
  assign done_fill = retire_index;
  assign done_line = write_line;
  assign done_keep = !entry_stale[retire_index] && !line_err;

endmodule
