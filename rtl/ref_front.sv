// Reference request front end

module ref_front
  import dpb_pkg::*;
#(
  parameter int TAG_BITS = 22
) (
  input  logic clk,
  input  logic rst_n,
  input  logic p_run,

  input  logic        ref_req_valid,
  output logic        ref_req_ready,
  input  logic [63:0] ref_req_data,

  input  slot_entry_t [SLOTS-1:0]              slot_entries,
  input  logic        [SLOTS-1:0][GEN_BITS-1:0] slot_generation,

  output logic                     lookup_active,
  output logic [3:0]               lookup_valid,
  output logic [3:0][3:0]          lookup_set,
  output logic [3:0][TAG_BITS-1:0] lookup_tag,
  output logic [3:0][8:0]          lookup_row,
  output logic [3:0][7:0]          lookup_column,
  output logic [2:0]               lookup_row_slot,
  output logic [25:0]              lookup_base,
  output logic [7:0]               lookup_pitch,
  output logic                     lookup_bit10,
  input  logic [3:0]               lookup_hit,

  input  logic       block_space,
  output logic       block_start,
  output logic [4:0] block_height_m1,
  output logic [7:0] block_id,
  output logic       block_two_columns,
  output logic       block_parity,
  output logic       block_bit10,
  output logic [3:0] block_row_start,
  output logic [4:0] block_row_hold,
  output logic [4:0] block_row_remain,

  output logic             lanes_valid,
  output logic [15:0][4:0] lane_index,
  output logic [15:0]      lane_enable
);

  // Clamp a sample column to the plane, keeping the chroma component
  function automatic logic [11:0] clamp_column(
      input logic [14:0] value,
      input logic [11:0] last,
      input logic        chroma);
    logic [11:0] result;
    if (value[14]) begin
      result = chroma ? {11'd0, value[0]} : 12'd0;
    end else if (value[13:0] > {2'b00, last}) begin
      result = chroma ? {last[11:1], value[0]} : last;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  // Clamp a row to the plane
  function automatic logic [11:0] clamp_row(
      input logic [14:0] value,
      input logic [11:0] last);
    logic [11:0] result;
    if (value[14]) begin
      result = 12'd0;
    end else if (value[13:0] > {2'b00, last}) begin
      result = last;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  // Register the pins behind a two-entry skid
  localparam int RESOLVED_BITS = 26 + 8 + 1 + 12 + 12 + GEN_BITS;

  logic        pin_valid;
  logic [63:0] pin_data;
  logic [RESOLVED_BITS-1:0] pin_resolved;
  logic [1:0][63:0] skid_data;
  logic [1:0][RESOLVED_BITS-1:0] skid_resolved;
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        head_valid;
  logic [63:0] head_data;
  logic [RESOLVED_BITS-1:0] head_resolved;
  logic        head_pop;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        req_ready_q;

  assign ref_req_ready = req_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ref_req_valid && req_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= ref_req_data;
  end

  // Resolve the slot in the cycle after acceptance, so that a request waiting in the skid
  // keeps the frame its slot held when it was accepted
  slot_entry_t pin_entry;
  logic [3:0]  pin_slot;
  logic        pin_plane;
  logic [7:0]  pin_height_mbs_m1;
  logic [11:0] pin_row_last;

  assign pin_slot = pin_data[REQ_SLOT_LSB +: 4];
  assign pin_plane = pin_data[REQ_PLANE_BIT];
  assign pin_entry = slot_entries[pin_slot];
  assign pin_height_mbs_m1 = pin_entry.height_mbs - 8'd1;

  // Select the plane height: chroma at 4:2:0 has half the rows
  always_comb begin
    if (pin_plane && !pin_entry.chroma422) begin
      pin_row_last = {1'b0, pin_height_mbs_m1, 3'h7};
    end else begin
      pin_row_last = {pin_height_mbs_m1, 4'hf};
    end
  end

  assign pin_resolved = {pin_plane ? pin_entry.chroma_base : pin_entry.luma_base, pin_entry.pitch, pin_entry.bit10,
                         8'(pin_entry.width_mbs - 9'd1), 4'hf, pin_row_last, slot_generation[pin_slot]};

  assign head_valid = (skid_count != 2'd0) || pin_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_head] : pin_data;
  assign head_resolved = (skid_count != 2'd0) ? skid_resolved[skid_head] : pin_resolved;
  assign skid_pop = head_pop && (skid_count != 2'd0);
  assign skid_push = pin_valid && !(head_pop && (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      // Count a possible arrival whenever ready is high, so that ready needs no pin logic
      req_ready_q <= p_run && ((skid_count_next + {1'b0, req_ready_q}) <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_head ^ skid_count[0]] <= pin_data;
      skid_resolved[skid_head ^ skid_count[0]] <= pin_resolved;
    end
  end

  // Register the request with its slot
  logic        r1_valid;
  logic [14:0] r1_x;
  logic [14:0] r1_y;
  logic [14:0] r1_x_last;
  logic [14:0] r1_y_last;
  logic [3:0]  r1_width_m1;
  logic [4:0]  r1_height_m1;
  logic [7:0]  r1_id;
  logic [3:0]  r1_slot;
  logic        r1_plane;
  logic [25:0] r1_base;
  logic [7:0]  r1_pitch;
  logic        r1_bit10;
  logic [11:0] r1_column_last;
  logic [11:0] r1_row_last;
  logic [GEN_BITS-1:0] r1_generation;
  logic        r1_take;
  logic        start;

  assign r1_take = !r1_valid || start;
  assign head_pop = head_valid && r1_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_take) begin
      r1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      r1_x <= head_data[REQ_X_LSB +: REQ_XY_BITS];
      r1_y <= head_data[REQ_Y_LSB +: REQ_XY_BITS];
      r1_x_last <= head_data[REQ_X_LSB +: REQ_XY_BITS] + 15'(head_data[REQ_WIDTH_LSB +: 4]);
      r1_y_last <= head_data[REQ_Y_LSB +: REQ_XY_BITS] + 15'(head_data[REQ_HEIGHT_LSB +: 5]);
      r1_width_m1 <= head_data[REQ_WIDTH_LSB +: 4];
      r1_height_m1 <= head_data[REQ_HEIGHT_LSB +: 5];
      r1_id <= head_data[REQ_ID_LSB +: 8];
      r1_slot <= head_data[REQ_SLOT_LSB +: 4];
      r1_plane <= head_data[REQ_PLANE_BIT];
      {r1_base, r1_pitch, r1_bit10, r1_column_last, r1_row_last, r1_generation} <= head_resolved;
    end
  end

  // Clamp the block to the plane
  logic [11:0] first_row;
  logic [7:0]  first_line_column;
  logic [7:0]  last_line_column;
  logic [8:0]  first_line_row;
  logic [8:0]  last_line_row;
  logic [2:0]  line_rows_m1;
  logic        two_columns;
  logic [14:0] top_overhang;
  logic [12:0] rows_to_bottom;

  assign first_row = clamp_row(r1_y, r1_row_last);
  assign first_line_column = 8'(clamp_column(r1_x, r1_column_last, r1_plane) >> 4);
  assign last_line_column = 8'(clamp_column(r1_x_last, r1_column_last, r1_plane) >> 4);
  assign first_line_row = r1_bit10 ? first_row[11:3] : {1'b0, first_row[11:4]};
  assign last_line_row = 9'(clamp_row(r1_y_last, r1_row_last) >> (r1_bit10 ? 3 : 4));
  assign line_rows_m1 = 3'(last_line_row - first_line_row);
  assign two_columns = (first_line_column != last_line_column);

  // Derive the row walk: rows above the plane repeat row 0, rows below repeat the last
  assign top_overhang = 15'd0 - r1_y;
  assign rows_to_bottom = {1'b0, r1_row_last} - {1'b0, r1_y[11:0]};

  always_comb begin
    if (r1_y[14]) begin
      block_row_hold = (top_overhang[14:5] != 10'd0) ? 5'd31 : top_overhang[4:0];
    end else begin
      block_row_hold = 5'd0;
    end
  end

  always_comb begin
    if (r1_y[14]) begin
      block_row_remain = (r1_row_last[11:5] != 7'd0) ? 5'd31 : r1_row_last[4:0];
    end else if (r1_y[13:0] > {2'b00, r1_row_last}) begin
      block_row_remain = 5'd0;
    end else begin
      block_row_remain = (rows_to_bottom[12:5] != 8'd0) ? 5'd31 : rows_to_bottom[4:0];
    end
  end

  assign block_row_start = r1_bit10 ? {1'b0, first_row[2:0]} : first_row[3:0];
  assign block_height_m1 = r1_height_m1;
  assign block_id = r1_id;
  assign block_two_columns = two_columns;
  assign block_parity = first_line_column[0];
  assign block_bit10 = r1_bit10;

  // Step through the lookup groups
  logic        busy;
  logic        alloc_wait;
  logic [8:0]  group_row;
  logic [2:0]  group_index;
  logic [2:0]  block_line_rows_m1;
  logic [7:0]  block_column0;
  logic [7:0]  block_column1;
  logic        block_two;
  logic [3:0]  block_slot;
  logic        block_plane;
  logic [GEN_BITS-1:0] block_generation;
  logic [14:0] block_x;
  logic [11:0] block_column_last;
  logic [3:0]  block_width_m1;
  logic        all_hit;
  logic        more_groups;
  logic        next_group;
  logic        finish;

  assign lookup_active = busy && !alloc_wait;
  assign all_hit = &(lookup_hit | ~lookup_valid);
  assign more_groups = ({1'b0, group_index} + 4'd2) <= {1'b0, block_line_rows_m1};
  assign next_group = lookup_active && all_hit && more_groups;
  assign finish = lookup_active && all_hit && !more_groups;
  assign start = !busy && r1_valid && block_space;
  assign block_start = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      alloc_wait <= 1'b0;
      lanes_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      alloc_wait <= lookup_active && !all_hit;
      lanes_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_line_rows_m1 <= line_rows_m1;
      block_column0 <= first_line_column;
      block_column1 <= last_line_column;
      block_two <= two_columns;
      block_slot <= r1_slot;
      block_plane <= r1_plane;
      block_generation <= r1_generation;
      block_x <= r1_x;
      block_column_last <= r1_column_last;
      block_width_m1 <= r1_width_m1;
      lookup_base <= r1_base;
      lookup_pitch <= r1_pitch;
      lookup_bit10 <= r1_bit10;
    end
  end

  // Form the next group of four lookups
  logic [8:0]  form_row;
  logic [2:0]  form_index;
  logic [2:0]  form_rows_m1;
  logic [7:0]  form_column0;
  logic [7:0]  form_column1;
  logic        form_two;

  always_comb begin
    if (start) begin
      form_row = first_line_row;
      form_index = 3'd0;
      form_rows_m1 = line_rows_m1;
      form_column0 = first_line_column;
      form_column1 = last_line_column;
      form_two = two_columns;
    end else begin
      form_row = group_row + 9'd2;
      form_index = group_index + 3'd2;
      form_rows_m1 = block_line_rows_m1;
      form_column0 = block_column0;
      form_column1 = block_column1;
      form_two = block_two;
    end
  end

  // Register the lookup inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 4'd0;
    end else if (start || next_group) begin
      for (int l = 0; l < 4; l++) begin
        lookup_valid[l] <= ((l % 2) == 0 || form_two) && (({1'b0, form_index} + 4'(l / 2)) <= {1'b0, form_rows_m1});
      end
    end else if (finish) begin
      lookup_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start || next_group) begin
      group_row <= form_row;
      group_index <= form_index;
      lookup_row_slot <= form_index;
      for (int l = 0; l < 4; l++) begin
        lookup_row[l] <= form_row + 9'(l / 2);
        lookup_column[l] <= ((l % 2) == 0) ? form_column0 : form_column1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lookup_set[l] = {lookup_row[l][1:0], lookup_column[l][1:0]};
      lookup_tag[l] = {block_slot, block_generation, block_plane, lookup_row[l][8:2], lookup_column[l][7:2]};
    end
  end

  // Map each lane to the 32-sample window of the two line columns
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] lane_column;
      lane_column = 5'(clamp_column(block_x + 15'(i), block_column_last, block_plane));
      lane_index[i] = {lane_column[4] ^ block_column0[0], lane_column[3:0]};
      lane_enable[i] = (4'(i) <= block_width_m1);
    end
  end

endmodule
