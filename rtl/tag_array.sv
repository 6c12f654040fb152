// Reference cache tags

module tag_array
  import dpb_pkg::*;
#(
  parameter int TAG_BITS = 22,
  parameter int FILL_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,

  input  logic                     lookup_active,
  input  logic [3:0]               lookup_valid,
  input  logic [3:0][3:0]          lookup_set,
  input  logic [3:0][TAG_BITS-1:0] lookup_tag,
  output logic [3:0]               lookup_hit,
  output logic [3:0]               hit_ready,
  output logic [3:0][1:0]          hit_way,
  output logic [3:0][FILL_BITS-1:0] hit_fill,
  output logic [3:0][1:0]          victim_way,
  output logic [3:0]               victim_ok,

  input  logic [CACHE_LINES-1:0]   lock_mask,

  input  logic                     alloc_valid,
  input  logic [5:0]               alloc_line,
  input  logic [TAG_BITS-1:0]      alloc_tag,
  input  logic [FILL_BITS-1:0]      alloc_fill,

  input  logic                     install_valid,
  input  logic [5:0]               install_line,
  input  logic                     install_keep,

  input  logic                     slot_update_valid,
  input  logic [3:0]               slot_update_index,
  input  logic                     wb_slot_start_valid,
  input  logic [3:0]               wb_slot_start_index,
  input  logic                     flush_valid,

  output logic [SLOTS-1:0][GEN_BITS-1:0] slot_generation
);

  localparam int SLOT_LSB = TAG_BITS - 4;

  logic [CACHE_LINES-1:0][TAG_BITS-1:0] line_tag;
  logic [CACHE_LINES-1:0]               line_valid;
  logic [CACHE_LINES-1:0]               line_pending;
  logic [CACHE_LINES-1:0][FILL_BITS-1:0] line_fill;
  logic [CACHE_SETS-1:0][2:0]           plru;

  // Compare the four lookups against their sets
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [3:0] match;
      logic [5:0] base;
      base = {lookup_set[l], 2'b00};
      for (int w = 0; w < 4; w++) begin
        match[w] = (line_valid[base + 6'(w)] || line_pending[base + 6'(w)]) && (line_tag[base + 6'(w)] == lookup_tag[l]);
      end
      lookup_hit[l] = |match;
      hit_way[l] = {match[3] | match[2], match[3] | match[1]};
      hit_ready[l] = line_valid[{lookup_set[l], hit_way[l]}];
      hit_fill[l] = line_fill[{lookup_set[l], hit_way[l]}];
    end
  end

  // Choose a victim per lookup: an invalid free way, then the pseudo-LRU way, then any free way.
  // A way is free when no accepted request that is not yet served reads it (lock_mask) and no
  // fill is on its way to it, so a victim never removes data that a waiting request will read.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [3:0] free;
      logic [3:0] empty;
      logic [1:0] lru;
      logic [2:0] tree;
      logic [5:0] base;
      base = {lookup_set[l], 2'b00};
      tree = plru[lookup_set[l]];
      for (int w = 0; w < 4; w++) begin
        free[w] = !lock_mask[base + 6'(w)] && !line_pending[base + 6'(w)];
        empty[w] = free[w] && !line_valid[base + 6'(w)];
      end
      lru = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
      if (empty != 4'd0) begin
        victim_way[l] = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
      end else if (free[lru]) begin
        victim_way[l] = lru;
      end else begin
        victim_way[l] = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
      end
      victim_ok[l] = |free;
    end
  end

  // Update pseudo-LRU on hits and allocations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else begin
      if (lookup_active) begin
        for (int l = 0; l < 4; l++) begin
          if (lookup_valid[l] && lookup_hit[l]) begin
            plru[lookup_set[l]][0] <= !hit_way[l][1];
            if (hit_way[l][1]) begin
              plru[lookup_set[l]][2] <= !hit_way[l][0];
            end else begin
              plru[lookup_set[l]][1] <= !hit_way[l][0];
            end
          end
        end
      end
      if (alloc_valid) begin
        plru[alloc_line[5:2]][0] <= !alloc_line[1];
        if (alloc_line[1]) begin
          plru[alloc_line[5:2]][2] <= !alloc_line[0];
        end else begin
          plru[alloc_line[5:2]][1] <= !alloc_line[0];
        end
      end
    end
  end

  // Write tags on allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      line_tag[alloc_line] <= alloc_tag;
      line_fill[alloc_line] <= alloc_fill;
    end
  end

  // Track line state: allocation, install, then invalidation, which wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_pending <= '0;
    end else begin
      if (alloc_valid) begin
        line_valid[alloc_line] <= 1'b0;
        line_pending[alloc_line] <= 1'b1;
      end
      if (install_valid) begin
        line_valid[install_line] <= install_keep;
        line_pending[install_line] <= 1'b0;
      end
      for (int i = 0; i < CACHE_LINES; i++) begin
        logic [3:0] owner;
        owner = line_tag[i][SLOT_LSB +: 4];
        if (flush_valid || (slot_update_valid && owner == slot_update_index) || (wb_slot_start_valid && owner == wb_slot_start_index)) begin
          line_valid[i] <= 1'b0;
          line_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Advance slot generations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_generation <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((slot_update_valid && slot_update_index == 4'(s)) || (wb_slot_start_valid && wb_slot_start_index == 4'(s))) begin
          slot_generation[s] <= slot_generation[s] + GEN_BITS'(1);
        end
      end
    end
  end

endmodule
