// Fill request crossing, pclk to mclk

module fill_req_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        p_run,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [39:8] push_addr,
  input  logic [7:0]  push_seq,

  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        m_run,
  input  logic        m_drain,
  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [39:8] fill_req_addr,
  output logic [7:0]  fill_req_seq
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // Convert pointers to and from Gray code
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][39:0] storage;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;

  // Write on pclk, held at zero while the restart runs
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_pclk;
  logic [POINTER_BITS-1:0] used_pclk;
  logic                    push;

  dpb_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk(pclk),
    .d  (read_gray),
    .q  (read_gray_pclk)
  );

  assign used_pclk = write_binary - from_gray(read_gray_pclk);
  assign push_ready = p_run && (used_pclk < POINTER_BITS'(DEPTH));
  assign push = push_valid && push_ready;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || !p_run) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge pclk) begin
    if (push) begin
      storage[write_binary[INDEX_BITS-1:0]] <= {push_addr, push_seq};
    end
  end

  // Read on mclk, holding while m_hold and emptying while m_drain
  logic [POINTER_BITS-1:0] write_gray_mclk;
  logic                    not_empty;
  logic                    pop;

  dpb_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk(mclk),
    .d  (write_gray),
    .q  (write_gray_mclk)
  );

  assign not_empty = (write_gray_mclk != read_gray);
  assign pop = m_run && not_empty && (!fill_req_valid || fill_req_ready);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || m_drain) begin
      read_binary <= '0;
      read_gray <= '0;
      fill_req_valid <= 1'b0;
    end else if (m_run) begin
      if (pop) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (pop) begin
        fill_req_valid <= 1'b1;
      end else if (fill_req_ready) begin
        fill_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (pop) begin
      fill_req_addr <= storage[read_binary[INDEX_BITS-1:0]][39:8];
      fill_req_seq <= storage[read_binary[INDEX_BITS-1:0]][7:0];
    end
  end

endmodule
