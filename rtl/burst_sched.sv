// Burst scheduler window

module burst_sched
  import dpb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                m_run,
  input  logic                m_drain,
  input  logic                m_hold,

  input  logic                wb_tile_valid,
  output logic                wb_tile_take,
  input  logic [39:6]         wb_tile_addr,
  input  logic [4:0]          wb_tile_index,
  input  logic [7:0]          wb_tile_count,
  input  logic                wb_rewrite_busy,
  output logic                wb_free_valid,
  output logic [4:0]          wb_free_index,

  input  logic                fill_req_valid,
  output logic                fill_req_ready,
  input  logic [39:8]         fill_req_addr,
  input  logic [7:0]          fill_req_seq,

  input  logic                read_slot_free,
  input  logic                write_slot_free,
  output logic                issue_valid,
  output logic                issue_write,
  output logic [39:6]         issue_addr,
  output logic [AXI_ID_W-1:0] issue_id,
  output logic [4:0]          issue_fifo_index,

  input  logic                response_valid,
  input  logic [AXI_ID_W-1:0] response_id,
  output logic                window_busy
);

  localparam int ENTRIES = WINDOW_ENTRIES;
  localparam int AGE_BITS = 6;
  localparam int RUN_LIMIT = 8;

  logic                issue_enable;
  logic                tile_enable;
  logic                stage_keep;

  logic                fill_valid;
  logic [39:8]         fill_addr;
  logic [7:0]          fill_seq;
  logic [7:0]          seq_distance;
  logic                fill_due;
  logic                fill_take;

  logic                stage_valid;
  logic                stage_write;
  logic [39:6]         stage_addr;
  logic [4:0]          stage_fifo_index;
  logic                stage_rewrite;
  logic                stage_open;
  logic                stage_hit;
  logic                prefer_tile;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  write;
  logic [ENTRIES-1:0]  issued;
  logic [ENTRIES-1:0]  rewrite;
  logic [ENTRIES-1:0]  hit;
  logic [39:6]         addr [ENTRIES];
  logic [4:0]          fifo_index [ENTRIES];
  logic [AGE_BITS-1:0] age [ENTRIES];
  logic [ENTRIES-1:0]  depend [ENTRIES];
  logic [ENTRIES-1:0]  older [ENTRIES];

  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  free_slot;
  logic                allocate;
  logic [ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]  response_hit;

  logic [23:0]         bank_row [16];
  logic                update_valid;
  logic [3:0]          update_bank;
  logic [23:0]         update_row;

  logic [ENTRIES-1:0]  eligible;
  logic [ENTRIES-1:0]  starved;
  logic [ENTRIES-1:0]  preferred;
  logic [ENTRIES-1:0]  class_starved;
  logic [ENTRIES-1:0]  class_hit;
  logic [ENTRIES-1:0]  class_preferred;
  logic [ENTRIES-1:0]  class_other;
  logic                prefer_write;
  logic [2:0]          run_count;

  logic                read_ok;
  logic                write_ok;
  logic [ENTRIES-1:0]  gate;
  logic [ENTRIES-1:0]  select;
  logic [ENTRIES-1:0]  pick;
  logic                pick_valid;
  logic [ENTRIES-1:0]  grant;
  logic                grant_valid;
  logic                grant_write;

  assign issue_enable = m_run && !m_hold;

  // Hold one fill request until the tiles before it are in the window
  assign fill_req_ready = issue_enable && !fill_valid;
  assign seq_distance = wb_tile_count - fill_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_due <= 1'b0;
    end else if (!issue_enable) begin
      fill_valid <= 1'b0;
      fill_due <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        fill_valid <= 1'b1;
      end else if (fill_take) begin
        fill_valid <= 1'b0;
      end
      fill_due <= fill_valid && !fill_take && seq_distance < 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_valid && fill_req_ready) begin
      fill_addr <= fill_req_addr;
      fill_seq <= fill_req_seq;
    end
  end

  // Take a tile or a fill into the admission stage, alternating when both wait.
  // DRAIN still takes the tiles written again after an mclk restart, since
  // an older copy of one of them may be in memory already.
  assign tile_enable = issue_enable || (m_drain && wb_rewrite_busy);
  assign stage_keep = issue_enable || (m_drain && stage_rewrite);
  assign stage_open = !stage_valid || allocate;
  assign wb_tile_take = tile_enable && stage_open && wb_tile_valid && (prefer_tile || !fill_due);
  assign fill_take = issue_enable && stage_open && fill_due && !wb_tile_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_rewrite <= 1'b0;
      prefer_tile <= 1'b1;
    end else begin
      if (wb_tile_take || fill_take) begin
        stage_valid <= 1'b1;
      end else if (allocate || !stage_keep) begin
        stage_valid <= 1'b0;
      end
      if (wb_tile_take) begin
        stage_rewrite <= wb_rewrite_busy;
      end else if (fill_take) begin
        stage_rewrite <= 1'b0;
      end
      if (wb_tile_take) begin
        prefer_tile <= 1'b0;
      end else if (fill_take) begin
        prefer_tile <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_tile_take) begin
      stage_write <= 1'b1;
      stage_addr <= wb_tile_addr;
      stage_fifo_index <= wb_tile_index;
    end else if (fill_take) begin
      stage_write <= 1'b0;
      stage_addr <= {fill_addr, 2'b00};
      stage_fifo_index <= 5'd0;
    end
  end

  // Find the lowest free entry
  assign free = ~valid;
  assign free_slot = free & (~free + 1'b1);
  assign allocate = stage_keep && stage_valid && |free;

  // Compare the new entry with every write in the window.
  // A read waits for older writes to its line block, a write for older
  // writes to its tile.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      match[j] = valid[j] && write[j] && addr[j][39:8] == stage_addr[39:8]
                 && (!stage_write || addr[j][7:6] == stage_addr[7:6]);
    end
  end

  // Look up the last row used in the new entry's bank
  always_comb begin
    if (update_valid && update_bank == stage_addr[13:10]) begin
      stage_hit = update_row == stage_addr[39:16];
    end else begin
      stage_hit = bank_row[stage_addr[13:10]] == stage_addr[39:16];
    end
  end

  // Decode the B response
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_hit[i] = response_valid && response_id == AXI_ID_W'(i) && valid[i] && write[i] && issued[i];
    end
  end

  // Allocate, issue, drop and retire entries. DRAIN keeps rewrites.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
      rewrite <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && free_slot[i]) begin
          valid[i] <= 1'b1;
          issued[i] <= 1'b0;
          rewrite[i] <= stage_rewrite;
        end else if (pick[i]) begin
          valid[i] <= write[i];
          issued[i] <= 1'b1;
        end else if (m_drain && !issued[i] && !rewrite[i]) begin
          valid[i] <= 1'b0;
        end else if (response_hit[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // Record order and dependences of a new entry, clear its column elsewhere
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && free_slot[i]) begin
        write[i] <= stage_write;
        addr[i] <= stage_addr;
        fifo_index[i] <= stage_fifo_index;
        depend[i] <= match;
        older[i] <= valid;
      end else if (allocate) begin
        depend[i] <= depend[i] & ~free_slot;
        older[i] <= older[i] & ~free_slot;
      end
    end
  end

  // Age waiting entries and follow the open row of each bank
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && free_slot[i]) begin
        age[i] <= '0;
        hit[i] <= stage_hit;
      end else begin
        if (valid[i] && !issued[i] && age[i] != '1) begin
          age[i] <= age[i] + 1'b1;
        end
        if (update_valid && addr[i][13:10] == update_bank) begin
          hit[i] <= addr[i][39:16] == update_row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      update_bank <= issue_addr[13:10];
      update_row <= issue_addr[39:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        bank_row[b] <= '0;
      end
    end else if (update_valid) begin
      bank_row[update_bank] <= update_row;
    end
  end

  // Compute eligibility and class of every entry.
  // Fills leave in request order because their data returns on one ID, so
  // only the oldest read in the window can be eligible.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid[i] && !issued[i] && !(|(depend[i] & valid))
                    && (write[i] || !(|(older[i] & valid & ~write)));
      starved[i] = age[i] == '1;
      preferred[i] = write[i] == prefer_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !(issue_enable || m_drain)) begin
      class_starved <= '0;
      class_hit <= '0;
      class_preferred <= '0;
      class_other <= '0;
    end else begin
      class_starved <= eligible & starved;
      class_hit <= eligible & ~starved & preferred & hit;
      class_preferred <= eligible & ~starved & preferred & ~hit;
      class_other <= eligible & ~starved & ~preferred;
    end
  end

  // Pick the oldest entry of the best class whose channel is free.
  // The entry granted at the last edge is still in the classes, so mask it.
  assign read_ok = read_slot_free && !(grant_valid && !grant_write);
  assign write_ok = write_slot_free && !(grant_valid && grant_write);

  always_comb begin
    gate = ((write & {ENTRIES{write_ok}}) | (~write & {ENTRIES{read_ok}})) & ~grant;
    if (m_drain) begin
      gate = gate & rewrite;
    end else if (!issue_enable) begin
      gate = '0;
    end
    if (|(class_starved & gate)) begin
      select = class_starved & gate;
    end else if (|(class_hit & gate)) begin
      select = class_hit & gate;
    end else if (|(class_preferred & gate)) begin
      select = class_preferred & gate;
    end else begin
      select = class_other & gate;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = select[i] && !(|(select & older[i]));
    end
    pick_valid = |select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      grant <= pick;
      grant_valid <= pick_valid;
      grant_write <= |(pick & write);
    end
  end

  // Keep one direction for up to RUN_LIMIT bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write <= 1'b1;
      run_count <= 3'd0;
    end else if (grant_valid) begin
      if (grant_write != prefer_write) begin
        prefer_write <= grant_write;
        run_count <= 3'd1;
      end else if (run_count == 3'(RUN_LIMIT - 1)) begin
        prefer_write <= !prefer_write;
        run_count <= 3'd0;
      end else begin
        run_count <= run_count + 3'd1;
      end
    end
  end

  // Drive the granted entry to the AXI master
  always_comb begin
    issue_addr = '0;
    issue_id = '0;
    issue_fifo_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant[i]) begin
        issue_addr = issue_addr | addr[i];
        issue_id = issue_id | AXI_ID_W'(i);
        issue_fifo_index = issue_fifo_index | fifo_index[i];
      end
    end
  end

  assign issue_valid = grant_valid;
  assign issue_write = grant_write;

  // Release the FIFO entry of a write that has its B response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_free_valid <= 1'b0;
    end else begin
      wb_free_valid <= |response_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_hit[i]) begin
        wb_free_index <= fifo_index[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
    end else begin
      window_busy <= |valid || grant_valid || stage_valid || wb_rewrite_busy;
    end
  end

endmodule
