// Write-back tile packer

module wb_pack
  import dpb_pkg::*;
(
  input  logic                    pclk,
  input  logic                    pclk_rst_n,
  input  logic                    p_run,

  input  logic                    rec_valid,
  output logic                    rec_ready,
  input  logic [255:0]            rec_data,
  input  logic [3:0]              rec_slot,
  input  logic [7:0]              rec_mb_x,
  input  logic [7:0]              rec_mb_y,
  input  logic                    rec_kind,
  input  logic                    rec_last,

  input  slot_entry_t [SLOTS-1:0] slot_entries,

  output logic                    wb_slot_start_valid,
  output logic [3:0]              wb_slot_start_index,
  output logic [7:0]              tile_seq,

  output logic                    tile_valid,
  input  logic                    tile_ready,
  output logic [39:6]             tile_addr,
  output logic [511:0]            tile_data,

  output logic                    intra_row_valid,
  input  logic                    intra_row_ready,
  output logic                    intra_row_last,
  output logic [7:0]              intra_row_column,
  output logic [159:0]            intra_row_samples,
  output logic                    intra_order_mark
);

  logic         rec_accept;
  logic [159:0] rec_samples;
  logic         mb_first;
  logic [25:0]  mb_luma_base;
  logic [25:0]  mb_chroma_base;
  logic [7:0]   mb_pitch;
  logic         mb_bit10;
  logic         mb_chroma422;
  logic [7:0]   mb_column;
  logic [7:0]   mb_row;
  logic [3:0]   previous_slot;
  logic         previous_slot_valid;
  logic [1:0]   arrival_row;

  logic         launch_active;
  logic [1:0]   launch_block;
  logic [8:0]   launch_row;
  logic         product_valid;
  logic [1:0]   product_block;
  logic [8:0]   product_row;
  logic [12:0]  product_low;
  logic [12:0]  product_high;
  logic         sum_valid;
  logic [1:0]   sum_block;
  logic [8:0]   sum_row;
  logic [25:0]  sum_base;
  logic [39:8]  sum_line;
  logic [39:8]  line_base [4];

  logic         head_valid;
  logic         head_ready;
  logic         head_kind;
  logic         head_last;
  logic [7:0]   head_column;
  logic [159:0] head_samples;
  logic [4:0]   pixel_count;
  logic [1:0]   pixel_row;
  logic [2:0]   pixel_group;
  logic [159:0] row_store [3];
  logic [79:0]  right_hold;
  logic         right_pending;
  logic         pack_bit10;
  logic         tile_full;
  logic         tile_full_next;
  logic         tile_free;
  logic         pixel_pop;
  logic         intra_pop;
  logic         left_load;
  logic         right_move;
  logic         group_luma;
  logic [1:0]   group_block;
  logic [1:0]   group_tile;
  logic [159:0] rows [4];
  logic [79:0]  right_rows [4];
  logic [511:0] form_byte;
  logic [511:0] form_left;
  logic [511:0] form_right;

  // Keep bits 9:0 of each lane
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rec_samples[10*i +: 10] = rec_data[16*i +: 10];
    end
  end

  assign rec_accept = rec_valid && rec_ready;

  // Register the rec_ port
  store_skid #(
    .WIDTH(170)
  ) u_beat (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .p_run    (p_run),
    .block    (1'b0),
    .in_valid (rec_valid),
    .in_ready (rec_ready),
    .in_data  ({rec_kind, rec_last, rec_mb_x, rec_samples}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data ({head_kind, head_last, head_column, head_samples})
  );

  // Capture the slot entry at the first beat of a macroblock
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      mb_first <= 1'b1;
    end else if (rec_accept) begin
      mb_first <= rec_last;
    end
  end

  always_ff @(posedge pclk) begin
    if (rec_accept && mb_first) begin
      mb_luma_base <= slot_entries[rec_slot].luma_base;
      mb_chroma_base <= slot_entries[rec_slot].chroma_base;
      mb_pitch <= slot_entries[rec_slot].pitch;
      mb_bit10 <= slot_entries[rec_slot].bit10;
      mb_chroma422 <= slot_entries[rec_slot].chroma422;
      mb_column <= rec_mb_x;
      mb_row <= rec_mb_y;
    end
  end

  // Announce a macroblock that opens a new slot
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      previous_slot <= 4'd0;
      previous_slot_valid <= 1'b0;
      wb_slot_start_valid <= 1'b0;
      wb_slot_start_index <= 4'd0;
    end else begin
      wb_slot_start_valid <= rec_accept && mb_first && (!previous_slot_valid || (rec_slot != previous_slot));
      if (rec_accept && mb_first) begin
        previous_slot <= rec_slot;
        previous_slot_valid <= 1'b1;
        wb_slot_start_index <= rec_slot;
      end
    end
  end

  // Count tiles whose last row has arrived
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      arrival_row <= 2'd0;
      tile_seq <= 8'd0;
      intra_order_mark <= 1'b0;
    end else begin
      if (rec_accept) begin
        if (rec_last) begin
          arrival_row <= 2'd0;
        end else if (!rec_kind) begin
          arrival_row <= arrival_row + 2'd1;
        end
      end
      if (rec_accept && !rec_kind && (arrival_row == 2'd3)) begin
        tile_seq <= tile_seq + (mb_bit10 ? 8'd2 : 8'd1);
      end
      intra_order_mark <= rec_accept && rec_kind && rec_last;
    end
  end

  // Step through the four line blocks of the macroblock
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      launch_active <= 1'b0;
      launch_block <= 2'd0;
    end else if (rec_accept && mb_first) begin
      launch_active <= 1'b1;
      launch_block <= 2'd0;
    end else if (launch_active) begin
      launch_active <= launch_block != 2'd3;
      launch_block <= launch_block + 2'd1;
    end
  end

  // Select the line-block row of each step
  always_comb begin
    case (launch_block)
      2'd0: launch_row = mb_bit10 ? {mb_row, 1'b0} : {1'b0, mb_row};
      2'd2: begin
        if (mb_bit10 && mb_chroma422) begin
          launch_row = {mb_row, 1'b0};
        end else if (mb_bit10 || mb_chroma422) begin
          launch_row = {1'b0, mb_row};
        end else begin
          launch_row = {2'b00, mb_row[7:1]};
        end
      end
      default: launch_row = {mb_row, 1'b1};
    endcase
  end

  // Multiply the row by the pitch in two halves
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= launch_active;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch_active) begin
      product_block <= launch_block;
      product_row <= launch_row;
      product_low <= 13'(launch_row) * 13'(mb_pitch[3:0]);
      product_high <= 13'(launch_row) * 13'(mb_pitch[7:4]);
    end
  end

  // Add the plane base
  always_ff @(posedge pclk) begin
    if (product_valid) begin
      sum_block <= product_block;
      sum_row <= product_row;
      sum_base <= (product_block[1] ? mb_chroma_base : mb_luma_base) + 26'(product_low) + (26'(product_high) << 4);
    end
  end

  // Map the row base with a zero pitch, which leaves the column add and the
  // bank XOR to the package function.
  assign sum_line = 32'(line_address(sum_base, 8'd0, sum_row, mb_column) >> 8);

  always_ff @(posedge pclk) begin
    if (sum_valid) begin
      line_base[sum_block] <= sum_line;
    end
  end

  // Decide which beat leaves the head
  assign pixel_row = pixel_count[1:0];
  assign pixel_group = pixel_count[4:2];
  assign tile_free = !tile_full || (tile_valid && tile_ready);
  assign right_move = right_pending && tile_free;
  assign pixel_pop = head_valid && !head_kind && ((pixel_row == 2'd3) ? (!right_pending && tile_free) : (!right_pending || tile_free));
  assign left_load = pixel_pop && (pixel_row == 2'd3);
  assign intra_pop = head_valid && head_kind && intra_row_ready;
  assign head_ready = pixel_pop || intra_pop;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pixel_count <= 5'd0;
    end else if (pixel_pop) begin
      pixel_count <= pixel_count + 5'd1;
    end else if (intra_pop && head_last) begin
      pixel_count <= 5'd0;
    end
  end

  // Hand intra rows to the store
  assign intra_row_valid = head_valid && head_kind;
  assign intra_row_last = head_last;
  assign intra_row_column = head_column;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      intra_row_samples[10*i +: 10] = pack_bit10 ? head_samples[10*i +: 10] : {2'b00, head_samples[10*i +: 8]};
    end
  end

  // Hold the first three rows of a group
  always_ff @(posedge pclk) begin
    if (pixel_pop) begin
      pack_bit10 <= mb_bit10;
    end
    if (pixel_pop && (pixel_row != 2'd3)) begin
      row_store[pixel_row] <= head_samples;
    end
    if (left_load) begin
      right_hold <= head_samples[159:80];
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      right_pending <= 1'b0;
    end else if (left_load) begin
      right_pending <= mb_bit10;
    end else if (right_move) begin
      right_pending <= 1'b0;
    end
  end

  // Find the line block and tile of the group
  assign group_luma = !pixel_group[2];

  always_comb begin
    if (mb_bit10) begin
      group_block = {!group_luma, pixel_group[1] && (group_luma || mb_chroma422)};
      group_tile = {pixel_group[0], 1'b0};
    end else begin
      group_block = {!group_luma, 1'b0};
      group_tile = (group_luma || mb_chroma422) ? pixel_group[1:0] : {mb_row[0], pixel_group[0]};
    end
  end

  // Lay out the tile rows
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      rows[r] = row_store[r];
      right_rows[r] = row_store[r][159:80];
    end
    rows[3] = head_samples;
    right_rows[3] = right_hold;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 16; c++) begin
        form_byte[128*r + 8*c +: 8] = rows[r][10*c +: 8];
      end
      for (int c = 0; c < 8; c++) begin
        form_left[128*r + 16*c +: 16] = {6'b000000, rows[r][10*c +: 10]};
        form_right[128*r + 16*c +: 16] = {6'b000000, right_rows[r][10*c +: 10]};
      end
    end
  end

  // Load the tile register
  assign tile_full_next = (left_load || right_move) || (tile_full && !(tile_valid && tile_ready));

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      tile_full <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      tile_full <= tile_full_next;
      tile_valid <= p_run && tile_full_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (right_move) begin
      tile_data <= form_right;
      tile_addr <= {tile_addr[39:7], 1'b1};
    end else if (left_load) begin
      tile_data <= mb_bit10 ? form_left : form_byte;
      tile_addr <= {line_base[group_block], group_tile};
    end
  end

endmodule
