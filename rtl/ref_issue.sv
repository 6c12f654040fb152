// Reference row issue

module ref_issue
  import dpb_pkg::*;
#(
  parameter int BLOCKS = 8,
  parameter int CREDITS = 6,
  parameter int FILL_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,

  output logic       block_space,
  input  logic       block_start,
  input  logic [4:0] block_height_m1,
  input  logic [7:0] block_id,
  input  logic       block_two_columns,
  input  logic       block_parity,
  input  logic       block_bit10,
  input  logic [3:0] block_row_start,
  input  logic [4:0] block_row_hold,
  input  logic [4:0] block_row_remain,

  input  logic             lanes_valid,
  input  logic [15:0][4:0] lane_index,
  input  logic [15:0]      lane_enable,

  input  logic             lookup_active,
  input  logic [3:0]       lookup_valid,
  input  logic [3:0][3:0]  lookup_set,
  input  logic [2:0]       lookup_row_slot,
  input  logic [3:0]       lookup_hit,
  input  logic [3:0]       hit_ready,
  input  logic [3:0][1:0]  hit_way,
  input  logic [3:0][FILL_BITS-1:0] hit_fill,

  input  logic             done_valid,
  input  logic [FILL_BITS-1:0] done_fill,

  output logic [CACHE_LINES-1:0] lock_mask,

  output logic [1:0]       read_ce,
  output logic [1:0][7:0]  read_addr,
  output logic             row_valid,
  output logic             row_left,
  output logic             row_half,
  output logic             row_bit10,
  output logic [15:0][4:0] row_lane_index,
  output logic [15:0]      row_lane_enable,
  output logic [7:0]       row_id,
  output logic             row_last,

  input  logic             response_taken
);

  localparam int LINE_ROWS = 6;
  localparam int LINE_SLOTS = 2 * LINE_ROWS;
  localparam int POINTER_BITS = $clog2(BLOCKS);

  // Hold the queued blocks
  logic [BLOCKS-1:0]                      entry_valid;
  logic [BLOCKS-1:0][4:0]                 entry_height_m1;
  logic [BLOCKS-1:0][7:0]                 entry_id;
  logic [BLOCKS-1:0]                      entry_two_columns;
  logic [BLOCKS-1:0]                      entry_parity;
  logic [BLOCKS-1:0]                      entry_bit10;
  logic [BLOCKS-1:0][3:0]                 entry_row_start;
  logic [BLOCKS-1:0][4:0]                 entry_row_hold;
  logic [BLOCKS-1:0][4:0]                 entry_row_remain;
  logic [BLOCKS-1:0][15:0][4:0]           entry_lane_index;
  logic [BLOCKS-1:0][15:0]                entry_lane_enable;
  logic [BLOCKS-1:0][CACHE_LINES-1:0]     entry_mask;
  logic [BLOCKS-1:0][LINE_SLOTS-1:0][5:0] entry_line;
  logic [BLOCKS-1:0][LINE_SLOTS-1:0]      entry_ready;
  logic [BLOCKS-1:0][LINE_SLOTS-1:0]      entry_waiting;
  logic [BLOCKS-1:0][LINE_SLOTS-1:0][FILL_BITS-1:0] entry_fill;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] lookup_entry;
  logic [POINTER_BITS:0]   entry_count;
  logic                    pop;

  assign block_space = (entry_count < (POINTER_BITS + 1)'(BLOCKS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      lookup_entry <= '0;
      entry_count <= '0;
    end else begin
      if (block_start) begin
        tail <= tail + 1'b1;
        lookup_entry <= tail;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      entry_count <= entry_count + (POINTER_BITS + 1)'(block_start) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
      end
      if (block_start) begin
        entry_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      entry_height_m1[tail] <= block_height_m1;
      entry_id[tail] <= block_id;
      entry_two_columns[tail] <= block_two_columns;
      entry_parity[tail] <= block_parity;
      entry_bit10[tail] <= block_bit10;
      entry_row_start[tail] <= block_row_start;
      entry_row_hold[tail] <= block_row_hold;
      entry_row_remain[tail] <= block_row_remain;
    end
    if (lanes_valid) begin
      entry_lane_index[lookup_entry] <= lane_index;
      entry_lane_enable[lookup_entry] <= lane_enable;
    end
  end

  // Record lookup results, and wake slots whose fill has been written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
      entry_waiting <= '0;
      entry_mask <= '0;
    end else begin
      if (done_valid) begin
        for (int b = 0; b < BLOCKS; b++) begin
          for (int s = 0; s < LINE_SLOTS; s++) begin
            if (entry_waiting[b][s] && entry_fill[b][s] == done_fill) begin
              entry_ready[b][s] <= 1'b1;
              entry_waiting[b][s] <= 1'b0;
            end
          end
        end
      end
      if (lookup_active) begin
        for (int l = 0; l < 4; l++) begin
          if (lookup_valid[l] && lookup_hit[l]) begin
            logic [3:0] slot;
            logic       ready_now;
            slot = {lookup_row_slot + 3'(l / 2), 1'(l % 2)};
            ready_now = hit_ready[l] || (done_valid && done_fill == hit_fill[l]);
            entry_ready[lookup_entry][slot] <= ready_now;
            entry_waiting[lookup_entry][slot] <= !ready_now;
            entry_mask[lookup_entry][{lookup_set[l], hit_way[l]}] <= 1'b1;
          end
        end
      end
      if (block_start) begin
        entry_ready[tail] <= '0;
        entry_waiting[tail] <= '0;
        entry_mask[tail] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_active) begin
      for (int l = 0; l < 4; l++) begin
        if (lookup_valid[l] && lookup_hit[l]) begin
          logic [3:0] slot;
          slot = {lookup_row_slot + 3'(l / 2), 1'(l % 2)};
          entry_line[lookup_entry][slot] <= {lookup_set[l], hit_way[l]};
          entry_fill[lookup_entry][slot] <= hit_fill[l];
        end
      end
    end
  end

  // Lock every line that a queued block will read. A block keeps its lines locked until its
  // last row is issued, and that read reaches the macro within two cycles, long before a fill
  // into a reused line can return from mclk.
  always_comb begin
    lock_mask = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (entry_valid[b]) begin
        lock_mask = lock_mask | entry_mask[b];
      end
    end
  end

  // Walk the rows of the head block
  logic       first_row;
  logic [2:0] walk_line_row;
  logic [3:0] walk_row;
  logic [4:0] walk_hold;
  logic [4:0] walk_remain;
  logic [4:0] walk_count;
  logic [2:0] current_line_row;
  logic [3:0] current_row;
  logic [4:0] current_hold;
  logic [4:0] current_remain;
  logic [4:0] current_count;
  logic [2:0] next_line_row;
  logic [3:0] next_row;
  logic [4:0] next_hold;
  logic [4:0] next_remain;
  logic       head_bit10;
  logic       head_two;
  logic [3:0] slot0;
  logic       lines_ready;
  logic [3:0] outstanding;
  logic       credit_ok;
  logic       fire;
  logic       last;
  logic [2:0] word;
  logic       left;

  assign head_bit10 = entry_bit10[head];
  assign head_two = entry_two_columns[head];

  always_comb begin
    if (first_row) begin
      current_line_row = 3'd0;
      current_row = entry_row_start[head];
      current_hold = entry_row_hold[head];
      current_remain = entry_row_remain[head];
      current_count = 5'd0;
    end else begin
      current_line_row = walk_line_row;
      current_row = walk_row;
      current_hold = walk_hold;
      current_remain = walk_remain;
      current_count = walk_count;
    end
  end

  // Step to the next row: hold on row 0 above the plane, stop at the last row below it
  always_comb begin
    next_line_row = current_line_row;
    next_row = current_row;
    next_hold = current_hold;
    next_remain = current_remain;
    if (current_hold != 5'd0) begin
      next_hold = current_hold - 5'd1;
    end else if (current_remain != 5'd0) begin
      next_remain = current_remain - 5'd1;
      if (current_row == (head_bit10 ? 4'd7 : 4'd15)) begin
        next_row = 4'd0;
        next_line_row = current_line_row + 3'd1;
      end else begin
        next_row = current_row + 4'd1;
      end
    end
  end

  assign slot0 = {current_line_row, 1'b0};
  assign lines_ready = entry_ready[head][slot0] && (!head_two || entry_ready[head][slot0 + 4'd1]);
  assign credit_ok = (outstanding < $bits(outstanding)'(CREDITS));
  assign fire = entry_valid[head] && lines_ready && credit_ok;
  assign last = (current_count == entry_height_m1[head]);
  assign pop = fire && last;
  assign word = head_bit10 ? current_row[2:0] : current_row[3:1];
  assign left = word[0] ^ entry_parity[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_row <= 1'b1;
      outstanding <= '0;
    end else begin
      if (fire) begin
        first_row <= last;
      end
      outstanding <= outstanding + $bits(outstanding)'(fire) - $bits(outstanding)'(response_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      walk_line_row <= next_line_row;
      walk_row <= next_row;
      walk_hold <= next_hold;
      walk_remain <= next_remain;
      walk_count <= current_count + 5'd1;
    end
  end

  // Register the macro reads next to the data macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ce <= 2'b00;
      row_valid <= 1'b0;
    end else begin
      read_ce[left] <= fire;
      read_ce[!left] <= fire && head_two;
      row_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      read_addr[left] <= {entry_line[head][slot0], word[2:1]};
      read_addr[!left] <= {entry_line[head][slot0 + 4'd1], word[2:1]};
      row_left <= left;
      row_half <= current_row[0] && !head_bit10;
      row_bit10 <= head_bit10;
      row_lane_index <= entry_lane_index[head];
      row_lane_enable <= entry_lane_enable[head];
      row_id <= entry_id[head];
      row_last <= last;
    end
  end

endmodule
