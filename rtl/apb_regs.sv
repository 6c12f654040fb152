// APB registers and slot table master copy

module apb_regs
  import dpb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        pclk_rst_pin_n,
  input  logic        mclk_rst_pin_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        slot_req,
  output logic [3:0]  slot_bus_index,
  output slot_entry_t slot_bus_entry,
  output logic        slot_bus_flush,
  output logic        slot_bus_replay,
  output logic        slot_bus_last,
  input  logic        slot_ack,
  input  logic        slot_table_loaded,
  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        axi_rd_err_event,
  input  logic        axi_wr_err_event
);

  localparam logic [31:0] BLOCK_ID = 32'h4450_4201;

  typedef enum logic [1:0] {
    CHANNEL_IDLE   = 2'd0,
    CHANNEL_SEND   = 2'd1,
    CHANNEL_RETURN = 2'd2
  } channel_state_t;

  // Register file
  slot_entry_t [SLOTS-1:0] slot_master;
  logic        flush_pending;
  logic [1:0]  irq_status;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_next;
  logic [15:0] rd_err_count;
  logic [15:0] wr_err_count;

  // Pending slot update
  logic        slot_pending;
  logic [3:0]  pending_index;
  slot_entry_t pending_entry;

  // Slot channel to pclk
  channel_state_t channel_state;
  logic        pclk_seen_n;
  logic [1:0]  pclk_settle;
  logic        ack_sync;
  logic        loaded_sync;
  logic        replay_active;
  logic [3:0]  replay_index;
  logic        sent_slot;
  logic        sent_flush;
  logic        channel_free;
  logic        slot_done;
  logic        flush_done;

  // Error event crossing
  logic        mclk_seen_n;
  logic [1:0]  error_settle;
  logic [1:0]  error_event;
  logic [1:0]  error_toggle;
  logic [1:0]  error_toggle_sync;
  logic [1:0]  error_ack;
  logic [1:0]  error_ack_sync;
  logic [1:0]  error_send;
  logic [1:0]  error_seen;
  logic [15:0] error_pending [2];

  // APB decode
  logic        setup_phase;
  logic        access_done;
  logic        address_mapped;
  logic        is_slot;
  logic [3:0]  address_slot;
  logic [1:0]  address_field;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_luma;
  logic        write_chroma;
  logic        write_pitch;
  logic        write_format;
  logic [31:0] read_data;
  logic        slot_pending_next;
  slot_entry_t address_entry;
  slot_entry_t format_entry;

  assign setup_phase = apb_psel & ~apb_penable;
  assign access_done = apb_psel & apb_penable & apb_pready;

  // Decode the address
  assign is_slot = (apb_paddr[11:8] == 4'h1) && (apb_paddr[1:0] == 2'b00);
  assign address_slot = apb_paddr[7:4];
  assign address_field = apb_paddr[3:2];
  assign address_entry = slot_master[address_slot];

  always_comb begin
    address_mapped = is_slot;
    if (apb_paddr[11:8] == 4'h0 && apb_paddr[1:0] == 2'b00 && apb_paddr[7:0] <= 8'h18) begin
      address_mapped = 1'b1;
    end
  end

  // Read the addressed register
  always_comb begin
    read_data = '0;
    if (is_slot) begin
      case (address_field)
        2'd0: read_data[25:0] = address_entry.luma_base;
        2'd1: read_data[25:0] = address_entry.chroma_base;
        2'd2: read_data[7:0] = address_entry.pitch;
        default: begin
          read_data[8:0] = address_entry.width_mbs;
          read_data[23:16] = address_entry.height_mbs;
          read_data[28] = address_entry.chroma422;
          read_data[29] = address_entry.bit10;
        end
      endcase
    end else begin
      case (apb_paddr[7:0])
        8'h00: read_data = BLOCK_ID;
        8'h04: read_data[0] = flush_pending;
        8'h08: begin
          read_data[0] = slot_pending;
          read_data[1] = loaded_sync & pclk_seen_n & (pclk_settle == 2'd0);
          read_data[2] = mclk_seen_n;
        end
        8'h0C: read_data[1:0] = irq_status;
        8'h10: read_data[1:0] = irq_enable;
        8'h14: read_data[15:0] = rd_err_count;
        8'h18: read_data[15:0] = wr_err_count;
        default: read_data = '0;
      endcase
    end
  end

  // Decode writes at the end of the access phase
  always_comb begin
    write_ctrl = 1'b0;
    write_irq_status = 1'b0;
    write_irq_enable = 1'b0;
    write_luma = 1'b0;
    write_chroma = 1'b0;
    write_pitch = 1'b0;
    write_format = 1'b0;
    if (access_done && apb_pwrite && address_mapped) begin
      if (is_slot) begin
        write_luma = (address_field == 2'd0);
        write_chroma = (address_field == 2'd1);
        write_pitch = (address_field == 2'd2);
        write_format = (address_field == 2'd3);
      end else begin
        write_ctrl = (apb_paddr[7:0] == 8'h04);
        write_irq_status = (apb_paddr[7:0] == 8'h0C);
        write_irq_enable = (apb_paddr[7:0] == 8'h10);
      end
    end
  end

  // Register read data and error in the setup phase, and again in an
  // access phase that is still waiting, as after a reset in mid-access
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup_phase || (apb_psel && apb_penable && !apb_pready)) begin
      apb_prdata <= apb_pwrite ? 32'h0 : read_data;
      apb_pslverr <= ~address_mapped;
    end
  end

  // Hold a SLOT_FORMAT write while the previous update is on its way. Every
  // other access ends in its first access cycle.
  assign slot_pending_next = slot_pending & ~slot_done;

  // Keep pready low in reset, so no access completes while the registers
  // are being cleared
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else if (setup_phase) begin
      apb_pready <= ~(apb_pwrite & is_slot & (address_field == 2'd3) & slot_pending_next);
    end else if (apb_psel && apb_penable && !apb_pready) begin
      apb_pready <= ~slot_pending_next;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Update the slot master copy
  always_comb begin
    format_entry = address_entry;
    format_entry.width_mbs = apb_pwdata[8:0];
    format_entry.height_mbs = apb_pwdata[23:16];
    format_entry.chroma422 = apb_pwdata[28];
    format_entry.bit10 = apb_pwdata[29];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_master
    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        slot_master[slot] <= '0;
      end else if (address_slot == slot) begin
        if (write_luma) begin
          slot_master[slot].luma_base <= apb_pwdata[25:0];
        end
        if (write_chroma) begin
          slot_master[slot].chroma_base <= apb_pwdata[25:0];
        end
        if (write_pitch) begin
          slot_master[slot].pitch <= apb_pwdata[7:0];
        end
        if (write_format) begin
          slot_master[slot] <= format_entry;
        end
      end
    end
  end

  // Commit the slot on a SLOT_FORMAT write
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      slot_pending <= 1'b0;
      pending_index <= '0;
      pending_entry <= '0;
    end else if (write_format) begin
      slot_pending <= 1'b1;
      pending_index <= address_slot;
      pending_entry <= format_entry;
    end else if (slot_done) begin
      slot_pending <= 1'b0;
    end
  end

  // Keep the flush request until it reaches pclk
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      flush_pending <= 1'b0;
    end else if (write_ctrl && apb_pwdata[0]) begin
      flush_pending <= 1'b1;
    end else if (flush_done) begin
      flush_pending <= 1'b0;
    end
  end

  // See pclk resets and pclk acknowledges
  dpb_reset_sync u_pclk_seen (
    .clk       (apb_clk),
    .rst_n     (pclk_rst_pin_n),
    .test_mode (test_mode),
    .rst_sync_n(pclk_seen_n)
  );

  dpb_sync u_ack_sync (
    .clk(apb_clk),
    .d  (slot_ack),
    .q  (ack_sync)
  );

  dpb_sync u_loaded_sync (
    .clk(apb_clk),
    .d  (slot_table_loaded),
    .q  (loaded_sync)
  );

  // Wait three cycles after a pclk or APB reset before the next request.
  // An acknowledge of a request cut off by the reset can still be on its way
  // through the synchronizer until then.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pclk_settle <= 2'd3;
    end else if (!pclk_seen_n) begin
      pclk_settle <= 2'd3;
    end else if (pclk_settle != 2'd0) begin
      pclk_settle <= pclk_settle - 2'd1;
    end
  end

  assign channel_free = (channel_state == CHANNEL_IDLE) && (pclk_settle == 2'd0) && !ack_sync;
  assign slot_done = (channel_state == CHANNEL_SEND) && ack_sync && sent_slot;
  assign flush_done = (channel_state == CHANNEL_SEND) && ack_sync && sent_flush;

  // Send replays, slot updates and flushes through a four-phase handshake.
  // A replay of all slots goes first whenever the pclk table is not loaded.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !pclk_seen_n) begin
      channel_state <= CHANNEL_IDLE;
      slot_req <= 1'b0;
      replay_active <= 1'b0;
      replay_index <= '0;
      sent_slot <= 1'b0;
      sent_flush <= 1'b0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (channel_free && (replay_active || !loaded_sync)) begin
            channel_state <= CHANNEL_SEND;
            slot_req <= 1'b1;
            replay_active <= 1'b1;
            sent_slot <= 1'b0;
            sent_flush <= 1'b0;
          end else if (channel_free && slot_pending) begin
            channel_state <= CHANNEL_SEND;
            slot_req <= 1'b1;
            sent_slot <= 1'b1;
            sent_flush <= 1'b0;
          end else if (channel_free && flush_pending) begin
            channel_state <= CHANNEL_SEND;
            slot_req <= 1'b1;
            sent_slot <= 1'b0;
            sent_flush <= 1'b1;
          end
        end
        CHANNEL_SEND: begin
          if (ack_sync) begin
            channel_state <= CHANNEL_RETURN;
            slot_req <= 1'b0;
            if (slot_bus_replay) begin
              replay_index <= replay_index + 4'd1;
              replay_active <= !slot_bus_last;
            end
          end
        end
        default: begin
          if (!ack_sync) begin
            channel_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  // Load the bus in the cycle the request rises
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      slot_bus_index <= '0;
      slot_bus_entry <= '0;
      slot_bus_flush <= 1'b0;
      slot_bus_replay <= 1'b0;
      slot_bus_last <= 1'b0;
    end else if (channel_free && pclk_seen_n) begin
      if (replay_active || !loaded_sync) begin
        slot_bus_index <= replay_index;
        slot_bus_entry <= slot_master[replay_index];
        slot_bus_flush <= 1'b0;
        slot_bus_replay <= 1'b1;
        slot_bus_last <= (replay_index == 4'd15);
      end else if (slot_pending) begin
        slot_bus_index <= pending_index;
        slot_bus_entry <= pending_entry;
        slot_bus_flush <= 1'b0;
        slot_bus_replay <= 1'b0;
        slot_bus_last <= 1'b0;
      end else if (flush_pending) begin
        slot_bus_flush <= 1'b1;
        slot_bus_replay <= 1'b0;
        slot_bus_last <= 1'b0;
      end
    end
  end

  // Count error events in mclk until apb_clk has taken them
  assign error_event = {axi_wr_err_event, axi_rd_err_event};

  for (genvar kind = 0; kind < 2; kind++) begin : g_error
    dpb_sync u_ack_sync (
      .clk(mclk),
      .d  (error_ack[kind]),
      .q  (error_ack_sync[kind])
    );

    assign error_send[kind] = (error_toggle[kind] == error_ack_sync[kind]) && (error_pending[kind] != 16'h0);

    always_ff @(posedge mclk) begin
      if (!mclk_rst_n) begin
        error_toggle[kind] <= 1'b0;
        error_pending[kind] <= '0;
      end else begin
        if (error_send[kind]) begin
          error_toggle[kind] <= ~error_toggle[kind];
        end
        if (error_event[kind] && !error_send[kind] && error_pending[kind] != 16'hFFFF) begin
          error_pending[kind] <= error_pending[kind] + 16'h1;
        end else if (!error_event[kind] && error_send[kind]) begin
          error_pending[kind] <= error_pending[kind] - 16'h1;
        end
      end
    end

    dpb_sync u_toggle_sync (
      .clk(apb_clk),
      .d  (error_toggle[kind]),
      .q  (error_toggle_sync[kind])
    );

    // Follow the toggle without counting while settling. A reset of either
    // side leaves the toggle and its acknowledge unequal for a while.
    assign error_seen[kind] = (error_toggle_sync[kind] != error_ack[kind]) && (error_settle == 2'd0);

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        error_ack[kind] <= 1'b0;
      end else begin
        error_ack[kind] <= error_toggle_sync[kind];
      end
    end
  end

  // See mclk resets
  dpb_reset_sync u_mclk_seen (
    .clk       (apb_clk),
    .rst_n     (mclk_rst_pin_n),
    .test_mode (test_mode),
    .rst_sync_n(mclk_seen_n)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      error_settle <= 2'd3;
    end else if (!mclk_seen_n) begin
      error_settle <= 2'd3;
    end else if (error_settle != 2'd0) begin
      error_settle <= error_settle - 2'd1;
    end
  end

  // Count errors, saturating
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      rd_err_count <= '0;
      wr_err_count <= '0;
    end else begin
      if (error_seen[0] && rd_err_count != 16'hFFFF) begin
        rd_err_count <= rd_err_count + 16'h1;
      end
      if (error_seen[1] && wr_err_count != 16'hFFFF) begin
        wr_err_count <= wr_err_count + 16'h1;
      end
    end
  end

  // Set and clear the interrupt
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~apb_pwdata[1:0];
    end
    if (write_irq_enable) begin
      irq_enable_next = apb_pwdata[1:0];
    end
    irq_status_next = irq_status_next | error_seen;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      apb_irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
