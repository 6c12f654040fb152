// Deblocking line store

module dbk_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_run,

  input  logic         dbk_wr_valid,
  output logic         dbk_wr_ready,
  input  logic [7:0]   dbk_wr_column,
  input  logic [239:0] dbk_wr_data,
  input  logic         dbk_wr_last,
  input  logic         dbk_rd_valid,
  output logic         dbk_rd_ready,
  input  logic [7:0]   dbk_rd_column,
  output logic         dbk_rsp_valid,
  input  logic         dbk_rsp_ready,
  output logic [239:0] dbk_rsp_data,
  output logic         dbk_rsp_last
);

  logic         write_accept;
  logic         write_open;
  logic         write_open_next;
  logic         write_mark;
  logic         read_mark;
  logic         beat_valid;
  logic         beat_pop;
  logic [7:0]   beat_column;
  logic [239:0] beat_data;
  logic         beat_last;
  logic         request_valid;
  logic         request_pop;
  logic [7:0]   request_column;
  logic         head_valid;
  logic         head_write;
  logic         order_pop;
  logic [1:0]   write_beat;
  logic [1:0]   read_beat;
  logic         issue_write;
  logic         issue_read;
  logic         space;
  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [239:0] macro_wdata;
  logic         read_launched;
  logic [1:0]   launched_beat;
  logic         read_due;
  logic [1:0]   due_beat;
  logic [255:0] rdata [4];
  logic [239:0] due_data;

  // Track a write between its first and last beat at the port
  assign write_accept = dbk_wr_valid && dbk_wr_ready;
  assign write_open_next = write_accept ? !dbk_wr_last : write_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= write_open_next;
    end
  end

  assign write_mark = write_accept && !write_open;
  assign read_mark = dbk_rd_valid && dbk_rd_ready;

  // Register the write and read ports
  store_skid #(
    .WIDTH(249)
  ) u_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .p_run    (p_run),
    .block    (1'b0),
    .in_valid (dbk_wr_valid),
    .in_ready (dbk_wr_ready),
    .in_data  ({dbk_wr_last, dbk_wr_column, dbk_wr_data}),
    .out_valid(beat_valid),
    .out_ready(beat_pop),
    .out_data ({beat_last, beat_column, beat_data})
  );

  store_skid #(
    .WIDTH(8)
  ) u_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .p_run    (p_run),
    .block    (write_open_next),
    .in_valid (dbk_rd_valid),
    .in_ready (dbk_rd_ready),
    .in_data  (dbk_rd_column),
    .out_valid(request_valid),
    .out_ready(request_pop),
    .out_data (request_column)
  );

  // Serve whole writes and reads in acceptance order. A read taken with the
  // first beat of a write goes ahead of it, so it returns the old column.
  store_order u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_mark  (read_mark),
    .write_mark (write_mark),
    .write_first(dbk_wr_last),
    .pop        (order_pop),
    .head_valid (head_valid),
    .head_write (head_write)
  );

  // Issue one beat per cycle to macro k
  assign issue_write = head_valid && head_write && beat_valid;
  assign issue_read = head_valid && !head_write && request_valid && space;
  assign beat_pop = issue_write;
  assign request_pop = issue_read && (read_beat == 2'd3);
  assign order_pop = (issue_write && beat_last) || request_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 2'd0;
      read_beat <= 2'd0;
    end else begin
      if (issue_write) begin
        write_beat <= beat_last ? 2'd0 : write_beat + 2'd1;
      end
      if (issue_read) begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 4'd0;
      macro_write <= 1'b0;
      read_launched <= 1'b0;
      read_due <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        macro_enable[k] <= (issue_write && (write_beat == 2'(k))) || (issue_read && (read_beat == 2'(k)));
      end
      macro_write <= issue_write;
      read_launched <= issue_read;
      read_due <= read_launched;
    end
  end

  // Load write data every cycle, since the wrapper takes it only on a write
  always_ff @(posedge clk) begin
    macro_wdata <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (issue_write || issue_read) begin
      macro_address <= issue_write ? beat_column : request_column;
    end
    if (issue_read) begin
      launched_beat <= read_beat;
    end
    if (read_launched) begin
      due_beat <= launched_beat;
    end
  end

  // Macros
  dpb_sram_256x256 u_dbk0 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable[0]),
    .we   (macro_write),
    .addr (macro_address),
    .wdata({16'h0000, macro_wdata}),
    .rdata(rdata[0])
  );

  dpb_sram_256x256 u_dbk1 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable[1]),
    .we   (macro_write),
    .addr (macro_address),
    .wdata({16'h0000, macro_wdata}),
    .rdata(rdata[1])
  );

  dpb_sram_256x256 u_dbk2 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable[2]),
    .we   (macro_write),
    .addr (macro_address),
    .wdata({16'h0000, macro_wdata}),
    .rdata(rdata[2])
  );

  dpb_sram_256x256 u_dbk3 (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable[3]),
    .we   (macro_write),
    .addr (macro_address),
    .wdata({16'h0000, macro_wdata}),
    .rdata(rdata[3])
  );

  // Queue responses
  assign due_data = rdata[due_beat][239:0];

  store_response #(
    .WIDTH(241),
    .DEPTH(4)
  ) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .p_run    (p_run),
    .reserve  (issue_read),
    .space    (space),
    .push     (read_due),
    .push_data({due_beat == 2'd3, due_data}),
    .out_valid(dbk_rsp_valid),
    .out_ready(dbk_rsp_ready),
    .out_data ({dbk_rsp_last, dbk_rsp_data})
  );

endmodule
