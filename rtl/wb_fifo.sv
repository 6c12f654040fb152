// Write-back tile FIFO

module wb_fifo
  import dpb_pkg::*;
(
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         p_run,
  input  logic         p_mclk_lost,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [39:6]  tile_addr,
  input  logic [511:0] tile_data,

  input  logic         mclk,
  input  logic         mclk_rst_n,
  input  logic         m_run,
  input  logic         m_hold,
  input  logic         m_load,
  output logic         wb_tile_valid,
  input  logic         wb_tile_take,
  output logic [39:6]  wb_tile_addr,
  output logic [4:0]   wb_tile_index,
  output logic [7:0]   wb_tile_count,
  output logic         wb_rewrite_busy,
  input  logic         wb_free_valid,
  input  logic [4:0]   wb_free_index,
  input  logic         wb_read_enable,
  input  logic [6:0]   wb_read_address,
  output logic [127:0] wb_read_data
);

  // Convert pointers to and from Gray code
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic         accept;
  logic         writing;
  logic [1:0]   word;
  logic         commit;
  logic [4:0]   write_index;
  logic [511:0] write_data;
  logic [7:0]   alloc_count;
  logic [7:0]   write_count;
  logic [7:0]   write_gray;
  logic [7:0]   free_sync_gray;
  logic [7:0]   pixel_free_count;
  logic [7:0]   free_copy_gray;
  logic [7:0]   used;
  logic         space;
  logic         free_settled;
  logic [33:0]  descriptor [WB_TILES];

  logic [7:0]   write_sync_gray;
  logic [7:0]   write_delay1;
  logic [7:0]   write_delay2;
  logic [7:0]   memory_write_count;
  logic [7:0]   copy_sync_gray;
  logic [7:0]   admit_count;
  logic [7:0]   rewrite_end;
  logic         rewrite_left;
  logic         offered_rewrite;
  logic [7:0]   free_count;
  logic [7:0]   free_gray;
  logic [WB_TILES-1:0] done;
  logic         offer;

  assign accept = tile_valid && tile_ready;
  assign tile_ready = p_run && space && (!writing || word == 2'd3);
  assign used = alloc_count - pixel_free_count;

  // Sequence the four words of a tile
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      writing <= 1'b0;
      word <= 2'd0;
      commit <= 1'b0;
    end else begin
      commit <= writing && word == 2'd3;
      if (accept) begin
        writing <= 1'b1;
        word <= 2'd0;
      end else if (writing) begin
        writing <= word != 2'd3;
        word <= word + 2'd1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (accept) begin
      write_index <= alloc_count[4:0];
      write_data <= tile_data;
      descriptor[alloc_count[4:0]] <= tile_addr;
    end else if (writing) begin
      write_data <= {write_data[127:0], write_data[511:128]};
    end
  end

  // Count tiles, publish one only after its last word is in the macro
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      alloc_count <= 8'd0;
      write_count <= 8'd0;
      write_gray <= 8'd0;
    end else begin
      if (accept) begin
        alloc_count <= alloc_count + 8'd1;
      end
      if (commit) begin
        write_count <= write_count + 8'd1;
        write_gray <= to_gray(write_count + 8'd1);
      end
    end
  end

  // Bring the free pointer over
  dpb_sync #(
    .WIDTH(8)
  ) u_free_sync (
    .clk(pclk),
    .d  (free_gray),
    .q  (free_sync_gray)
  );

  // Follow the synchronized free pointer only once it has come back to the
  // frozen copy after an mclk restart. The pixel side returns to RUN a few
  // cycles before the reloaded pointer arrives, and the pointer reads 0
  // until then, which would free the entries that wait to be written again.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      free_settled <= 1'b1;
    end else if (!p_run && p_mclk_lost) begin
      free_settled <= 1'b0;
    end else if (free_sync_gray == free_copy_gray) begin
      free_settled <= 1'b1;
    end
  end

  // Track free space, assuming the tile offered now is taken
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pixel_free_count <= 8'd0;
      space <= 1'b0;
    end else begin
      pixel_free_count <= from_gray(free_settled ? free_sync_gray : free_copy_gray);
      space <= accept ? (used < 8'd31) : (used < 8'd32);
    end
  end

  // Keep the free pointer that the memory side reloads from.
  // It is frozen while the memory side is lost, because the synchronized
  // pointer then falls to 0, and cleared after a pixel-side reset.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      free_copy_gray <= 8'd0;
    end else if (p_run) begin
      if (free_settled) begin
        free_copy_gray <= free_sync_gray;
      end
    end else if (!p_mclk_lost) begin
      free_copy_gray <= 8'd0;
    end
  end

  // Store word w of tile t at address 4t + w
  dpb_regfile_128x64 u_wb_fifo0 (
    .wclk   (pclk),
    .wrst_n (pclk_rst_n),
    .wen    (writing),
    .waddr  ({write_index, word}),
    .wdata  (write_data[63:0]),
    .rclk   (mclk),
    .rrst_n (mclk_rst_n),
    .ren    (wb_read_enable),
    .raddr  (wb_read_address),
    .rdata  (wb_read_data[63:0])
  );

  dpb_regfile_128x64 u_wb_fifo1 (
    .wclk   (pclk),
    .wrst_n (pclk_rst_n),
    .wen    (writing),
    .waddr  ({write_index, word}),
    .wdata  (write_data[127:64]),
    .rclk   (mclk),
    .rrst_n (mclk_rst_n),
    .ren    (wb_read_enable),
    .raddr  (wb_read_address),
    .rdata  (wb_read_data[127:64])
  );

  // Bring the pixel-side pointers over
  dpb_sync #(
    .WIDTH(8)
  ) u_write_sync (
    .clk(mclk),
    .d  (write_gray),
    .q  (write_sync_gray)
  );

  dpb_sync #(
    .WIDTH(8)
  ) u_copy_sync (
    .clk(mclk),
    .d  (free_copy_gray),
    .q  (copy_sync_gray)
  );

  // Delay the write pointer behind the restart handshake.
  // A pixel-side reset moves this pointer and the restart request at one
  // edge; two more stages let m_run fall before a bad pointer can be used.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      write_delay1 <= 8'd0;
      write_delay2 <= 8'd0;
      memory_write_count <= 8'd0;
    end else begin
      write_delay1 <= write_sync_gray;
      write_delay2 <= write_delay1;
      if (write_delay1 == write_delay2) begin
        memory_write_count <= from_gray(write_delay2);
      end
    end
  end

  // Offer new tiles in RUN only, and the tiles written again after an mclk
  // restart also in DRAIN. A pixel-side reset during that rewrite must not
  // drop a newer copy of a tile whose older copy is written again.
  assign offer = (!wb_tile_valid || wb_tile_take)
                 && ((m_run && admit_count != memory_write_count) || (!m_hold && rewrite_left));

  // Offer the next tile to the scheduler. Withdraw a new tile when RUN ends,
  // because the scheduler can take it in the load cycle of the next RUN.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      wb_tile_valid <= 1'b0;
      admit_count <= 8'd0;
      wb_tile_count <= 8'd0;
    end else if (m_load) begin
      wb_tile_valid <= 1'b0;
      admit_count <= from_gray(copy_sync_gray);
      wb_tile_count <= from_gray(copy_sync_gray);
    end else begin
      if (wb_tile_take) begin
        wb_tile_count <= wb_tile_count + 8'd1;
      end
      if (offer) begin
        admit_count <= admit_count + 8'd1;
      end
      if (offer) begin
        wb_tile_valid <= 1'b1;
      end else if (wb_tile_take || (!m_run && !offered_rewrite)) begin
        wb_tile_valid <= 1'b0;
      end
    end
  end

  // Mark the tiles up to the write pointer at the load as a rewrite
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      rewrite_left <= 1'b0;
      rewrite_end <= 8'd0;
    end else if (m_load) begin
      rewrite_left <= copy_sync_gray != to_gray(memory_write_count);
      rewrite_end <= memory_write_count;
    end else if (offer && admit_count + 8'd1 == rewrite_end) begin
      rewrite_left <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      offered_rewrite <= 1'b0;
    end else if (offer) begin
      offered_rewrite <= rewrite_left;
    end
  end

  assign wb_rewrite_busy = rewrite_left || (wb_tile_valid && offered_rewrite);

  // Read the descriptor as qualified data, stable while mclk owns the entry
  always_ff @(posedge mclk) begin
    if (offer) begin
      wb_tile_addr <= descriptor[admit_count[4:0]];
      wb_tile_index <= admit_count[4:0];
    end
  end

  // Free entries in order once their B response has arrived
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      done <= '0;
      free_count <= 8'd0;
      free_gray <= 8'd0;
    end else if (m_load) begin
      done <= '0;
      free_count <= from_gray(copy_sync_gray);
      free_gray <= copy_sync_gray;
    end else begin
      if (wb_free_valid) begin
        done[wb_free_index] <= 1'b1;
      end
      if (!m_hold && done[free_count[4:0]]) begin
        done[free_count[4:0]] <= 1'b0;
        free_count <= free_count + 8'd1;
        free_gray <= to_gray(free_count + 8'd1);
      end
    end
  end

endmodule
