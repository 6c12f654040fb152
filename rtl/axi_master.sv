// AXI4 master channels

module axi_master
  import dpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  m_run,
  input  logic                  m_drain,

  input  logic                  issue_valid,
  input  logic                  issue_write,
  input  logic [39:6]           issue_addr,
  input  logic [AXI_ID_W-1:0]   issue_id,
  input  logic [4:0]            issue_fifo_index,
  output logic                  read_slot_free,
  output logic                  write_slot_free,
  output logic                  response_valid,
  output logic [AXI_ID_W-1:0]   response_id,
  output logic                  channels_busy,

  output logic                  wb_read_enable,
  output logic [6:0]            wb_read_address,
  input  logic [127:0]          wb_read_data,

  output logic                  fill_beat_valid,
  input  logic                  fill_beat_ready,
  output logic [255:0]          fill_beat_data,
  output logic                  fill_beat_last,
  output logic                  fill_beat_err,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  // Every fill uses ID 0, so the read ID carries no information
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_W-1:0]   axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  output logic                  axi_rd_err_event,
  output logic                  axi_wr_err_event
);

  localparam int READS_MAX = 16;
  localparam int QUEUE_DEPTH = 4;

  // Tie the fixed burst fields
  assign axi_arid = '0;
  assign axi_arlen = 8'd7;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  logic       respond;
  logic [4:0] reads_pending;
  logic       read_sent;
  logic       read_done;

  assign respond = m_run || m_drain;

  // Drive the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (issue_valid && !issue_write) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && !issue_write) begin
      axi_araddr <= {issue_addr[39:8], 8'h00};
    end
  end

  // Count fills that wait for their data
  assign read_sent = axi_arvalid && axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
    end else begin
      reads_pending <= reads_pending + 5'(read_sent) - 5'(read_done);
    end
  end

  assign read_slot_free = !axi_arvalid && reads_pending < 5'(READS_MAX - 1);

  // Drive the write address and queue its W data
  logic [4:0] queue_index [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (issue_valid && issue_write) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_write) begin
      axi_awaddr <= {issue_addr, 6'h00};
      queue_index[queue_tail] <= issue_fifo_index;
    end
  end

  // Reset the ID, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awid <= '0;
    end else if (issue_valid && issue_write) begin
      axi_awid <= issue_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (issue_valid && issue_write) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(issue_valid && issue_write) - 3'(queue_pop);
    end
  end

  // Leave room for a grant that is already on its way
  assign write_slot_free = !axi_awvalid && queue_count < 3'(QUEUE_DEPTH - 1);

  // Read tile words from the register files, two words a beat.
  // A beat is started only when the beat buffer has a place for it.
  logic [1:0]   read_word;
  logic         read_start;
  logic         read_issue;
  logic [1:0]   beats_reserved;
  logic         beat_release;
  logic         data_valid;
  logic [1:0]   data_word;
  logic [127:0] low_word;
  logic         beat_push;
  logic [256:0] beat_buffer [2];
  logic         beat_head;
  logic         beat_tail;
  logic [1:0]   beat_count;

  assign read_start = queue_count != 3'd0 && !read_word[0] && beats_reserved < 2'd2;
  assign read_issue = read_start || read_word[0];
  assign queue_pop = read_issue && read_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 2'd0;
      wb_read_enable <= 1'b0;
      data_valid <= 1'b0;
      data_word <= 2'd0;
      beats_reserved <= 2'd0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 2'd1;
      end
      wb_read_enable <= read_issue;
      data_valid <= wb_read_enable;
      data_word <= wb_read_address[1:0];
      beats_reserved <= beats_reserved + 2'(read_start) - 2'(beat_release);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      wb_read_address <= {queue_index[queue_head], read_word};
    end
  end

  // Assemble beats from word pairs
  assign beat_push = data_valid && data_word[0];

  always_ff @(posedge clk) begin
    if (data_valid && !data_word[0]) begin
      low_word <= wb_read_data;
    end
    if (beat_push) begin
      beat_buffer[beat_tail] <= {data_word[1], wb_read_data, low_word};
    end
  end

  // Load the W register from the beat buffer
  assign beat_release = beat_count != 2'd0 && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= 1'b0;
      beat_tail <= 1'b0;
      beat_count <= 2'd0;
      axi_wvalid <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_tail <= !beat_tail;
      end
      if (beat_release) begin
        beat_head <= !beat_head;
      end
      beat_count <= beat_count + 2'(beat_push) - 2'(beat_release);
      if (beat_release) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_release) begin
      axi_wdata <= beat_buffer[beat_head][255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (beat_release) begin
      axi_wlast <= beat_buffer[beat_head][256];
    end
  end

  // Capture R beats at the pins
  logic         read_valid;
  logic [255:0] read_data;
  logic         read_last;
  logic [1:0]   read_resp;
  logic         burst_error;
  logic [257:0] return_buffer [2];
  logic         return_head;
  logic         return_tail;
  logic [1:0]   return_count;
  logic [1:0]   return_count_next;
  logic         return_push;
  logic         return_pop;
  logic         out_valid;
  logic         out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      read_data <= axi_rdata;
      read_last <= axi_rlast;
      read_resp <= axi_rresp;
    end
  end

  assign read_done = read_valid && read_last;

  // Report one error per burst on its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_error <= 1'b0;
      axi_rd_err_event <= 1'b0;
    end else begin
      axi_rd_err_event <= read_done && (burst_error || read_resp != 2'b00);
      if (read_valid) begin
        burst_error <= !read_last && (burst_error || read_resp != 2'b00);
      end
    end
  end

  // Pass beats on to the fill FIFO, or drop them outside RUN.
  // The beat buffer is read only when it is not empty, otherwise the pin
  // register goes straight out, so a stream runs at one beat per cycle.
  assign out_valid = return_count != 2'd0 || read_valid;
  assign out_take = out_valid && (fill_beat_ready || !m_run);
  assign return_pop = return_count != 2'd0 && out_take;
  assign return_push = read_valid && (return_count != 2'd0 || !out_take);
  assign return_count_next = return_count + 2'(return_push) - 2'(return_pop);

  assign fill_beat_valid = out_valid && m_run;

  always_comb begin
    if (return_count != 2'd0) begin
      {fill_beat_err, fill_beat_last, fill_beat_data} = return_buffer[return_head];
    end else begin
      {fill_beat_err, fill_beat_last, fill_beat_data} = {read_resp != 2'b00, read_last, read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (return_push) begin
      return_buffer[return_tail] <= {read_resp != 2'b00, read_last, read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_head <= 1'b0;
      return_tail <= 1'b0;
      return_count <= 2'd0;
      axi_rready <= 1'b0;
    end else begin
      if (return_push) begin
        return_tail <= !return_tail;
      end
      if (return_pop) begin
        return_head <= !return_head;
      end
      return_count <= return_count_next;
      axi_rready <= respond && (3'(return_count_next) + 3'(axi_rready) <= 3'd1);
    end
  end

  // Capture B responses at the pins
  logic       write_valid;
  logic [1:0] write_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      axi_bready <= 1'b0;
      axi_wr_err_event <= 1'b0;
    end else begin
      write_valid <= axi_bvalid && axi_bready;
      axi_bready <= respond;
      axi_wr_err_event <= write_valid && write_resp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      response_id <= axi_bid;
      write_resp <= axi_bresp;
    end
  end

  assign response_valid = write_valid;

  // Report work still on the channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channels_busy <= 1'b0;
    end else begin
      channels_busy <= axi_arvalid || reads_pending != 5'd0 || axi_awvalid || queue_count != 3'd0
                       || read_word != 2'd0 || beats_reserved != 2'd0 || axi_wvalid
                       || read_valid || return_count != 2'd0;
    end
  end

endmodule
