// Pixel-side slot table

module slot_table
  import dpb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_req,
  input  logic [3:0]             slot_bus_index,
  input  slot_entry_t            slot_bus_entry,
  input  logic                   slot_bus_flush,
  input  logic                   slot_bus_replay,
  input  logic                   slot_bus_last,
  output logic                   slot_ack,
  output slot_entry_t [SLOTS-1:0] slot_entries,
  output logic                   slot_update_valid,
  output logic [3:0]             slot_update_index,
  output logic                   flush_valid,
  output logic                   slot_table_loaded
);

  logic req_sync;
  logic take;
  logic take_slot;

  dpb_sync u_req_sync (
    .clk(clk),
    .d  (slot_req),
    .q  (req_sync)
  );

  // Take a transfer once per request level. The bus has been stable since
  // before the request rose, and stays so until the acknowledge is seen.
  assign take = req_sync & ~slot_ack;
  assign take_slot = take & ~slot_bus_flush;

  // Answer the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ack <= 1'b0;
    end else begin
      slot_ack <= req_sync;
    end
  end

  // Hold the entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_entries[slot] <= '0;
      end else if (take_slot && slot_bus_index == slot) begin
        slot_entries[slot] <= slot_bus_entry;
      end
    end
  end

  // Report updates and flushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_update_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      slot_update_valid <= take_slot & ~slot_bus_replay;
      flush_valid <= take & slot_bus_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_update_index <= '0;
    end else if (take_slot) begin
      slot_update_index <= slot_bus_index;
    end
  end

  // Mark the table loaded after the last slot of a replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_table_loaded <= 1'b0;
    end else if (take_slot && slot_bus_replay && slot_bus_last) begin
      slot_table_loaded <= 1'b1;
    end
  end

endmodule
