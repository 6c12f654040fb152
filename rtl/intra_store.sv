// Intra neighbor row store

module intra_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_run,

  input  logic         ngb_req_valid,
  output logic         ngb_req_ready,
  input  logic [7:0]   ngb_req_column,
  output logic         ngb_rsp_valid,
  input  logic         ngb_rsp_ready,
  output logic [319:0] ngb_rsp_data,

  input  logic         intra_row_valid,
  output logic         intra_row_ready,
  input  logic         intra_row_last,
  input  logic [7:0]   intra_row_column,
  input  logic [159:0] intra_row_samples,
  input  logic         intra_order_mark
);

  logic         request_valid;
  logic         request_pop;
  logic [7:0]   request_column;
  logic         read_mark;
  logic         head_valid;
  logic         head_write;
  logic         order_pop;
  logic [319:0] row_data;
  logic [7:0]   row_column;
  logic         row_pending;
  logic         issue_write;
  logic         issue_read;
  logic         space;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic         read_launched;
  logic         read_due;
  logic [255:0] high_rdata;
  logic [63:0]  low_rdata;

  // Register the request port
  store_skid #(
    .WIDTH(8)
  ) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .p_run    (p_run),
    .block    (1'b0),
    .in_valid (ngb_req_valid),
    .in_ready (ngb_req_ready),
    .in_data  (ngb_req_column),
    .out_valid(request_valid),
    .out_ready(request_pop),
    .out_data (request_column)
  );

  // Mark accepted reads one edge late, as the packer marks its rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mark <= 1'b0;
    end else begin
      read_mark <= ngb_req_valid && ngb_req_ready;
    end
  end

  // Serve rows and reads in acceptance order, a row first at a shared edge
  store_order u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_mark  (read_mark),
    .write_mark (intra_order_mark),
    .write_first(1'b1),
    .pop        (order_pop),
    .head_valid (head_valid),
    .head_write (head_write)
  );

  // Assemble the 320-bit row from its two beats
  assign intra_row_ready = !row_pending;

  always_ff @(posedge clk) begin
    if (intra_row_valid && !row_pending) begin
      if (intra_row_last) begin
        row_data[319:160] <= intra_row_samples;
        row_column <= intra_row_column;
      end else begin
        row_data[159:0] <= intra_row_samples;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
    end else if (issue_write) begin
      row_pending <= 1'b0;
    end else if (intra_row_valid && intra_row_last) begin
      row_pending <= 1'b1;
    end
  end

  // Pick one macro access per cycle
  assign issue_write = head_valid && head_write && row_pending;
  assign issue_read = head_valid && !head_write && request_valid && space;
  assign order_pop = issue_write || issue_read;
  assign request_pop = issue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_launched <= 1'b0;
      read_due <= 1'b0;
    end else begin
      macro_enable <= order_pop;
      macro_write <= issue_write;
      read_launched <= issue_read;
      read_due <= read_launched;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      macro_address <= issue_write ? row_column : request_column;
    end
  end

  // Row data stays put through the write cycle, because the next row beat
  // is taken no earlier than the edge after the one that clears row_pending.
  dpb_sram_256x256 u_intra_hi (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable),
    .we   (macro_write),
    .addr (macro_address),
    .wdata(row_data[255:0]),
    .rdata(high_rdata)
  );

  dpb_sram_256x64 u_intra_lo (
    .clk  (clk),
    .rst_n(rst_n),
    .ce   (macro_enable),
    .we   (macro_write),
    .addr (macro_address),
    .wdata(row_data[319:256]),
    .rdata(low_rdata)
  );

  // Queue responses
  store_response #(
    .WIDTH(320),
    .DEPTH(2)
  ) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .p_run    (p_run),
    .reserve  (issue_read),
    .space    (space),
    .push     (read_due),
    .push_data({low_rdata, high_rdata}),
    .out_valid(ngb_rsp_valid),
    .out_ready(ngb_rsp_ready),
    .out_data (ngb_rsp_data)
  );

endmodule
