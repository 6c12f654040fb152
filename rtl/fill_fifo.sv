// Fill data crossing, mclk to pclk

module fill_fifo
  import dpb_pkg::*;
(
  input  logic                  mclk,
  input  logic                  mclk_rst_n,
  input  logic                  m_run,
  input  logic                  m_drain,
  input  logic                  m_hold,
  input  logic                  fill_beat_valid,
  output logic                  fill_beat_ready,
  input  logic [AXI_DATA_W-1:0] fill_beat_data,
  input  logic                  fill_beat_last,
  input  logic                  fill_beat_err,

  input  logic                  pclk,
  input  logic                  pclk_rst_n,
  input  logic                  p_run,
  output logic [LINE_WORDS-1:0][AXI_DATA_W-1:0] beat_data,
  output logic [LINE_WORDS-1:0] beat_err,
  output logic                  half_available,
  output logic                  half_base,
  input  logic                  half_release
);

  // Count the read side in half lines, because beats are released four at a time and a
  // four-beat step would change two Gray bits at once.
  function automatic logic [3:0] beat_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] beat_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [1:0] read_half;
  logic [1:0] read_half_gray;

  // Write on mclk
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [1:0] read_half_mclk_gray;
  logic [3:0] read_beat_mclk;
  logic [3:0] used_mclk;
  logic       write;
  logic       frame_error;

  dpb_sync #(.WIDTH(2)) u_read_sync (
    .clk(mclk),
    .d  (read_half_gray),
    .q  (read_half_mclk_gray)
  );

  assign read_beat_mclk = {read_half_mclk_gray[1], read_half_mclk_gray[1] ^ read_half_mclk_gray[0], 2'b00};
  assign used_mclk = write_binary - read_beat_mclk;
  assign fill_beat_ready = m_drain || (m_run && !m_hold && (used_mclk < 4'd8));
  assign write = m_run && fill_beat_valid && fill_beat_ready;

  // Flag a line whose last beat is out of place, so that it is never kept in the cache
  assign frame_error = (fill_beat_last != (write_binary[2:0] == 3'd7));

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || m_drain) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= beat_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge mclk) begin
    if (write) begin
      beat_data[write_binary[2:0]] <= fill_beat_data;
      beat_err[write_binary[2:0]] <= fill_beat_err || frame_error;
    end
  end

  // Read on pclk, held at zero while the restart runs
  logic [3:0] write_gray_pclk;
  logic [3:0] available;

  dpb_sync #(.WIDTH(4)) u_write_sync (
    .clk(pclk),
    .d  (write_gray),
    .q  (write_gray_pclk)
  );

  // Ignore a count beyond one line, which is only seen while an mclk reset reaches pclk
  assign available = beat_binary(write_gray_pclk) - {read_half, 2'b00};
  assign half_available = p_run && (available >= 4'd4) && (available <= 4'd8);
  assign half_base = read_half[0];

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || !p_run) begin
      read_half <= '0;
      read_half_gray <= '0;
    end else if (half_release) begin
      read_half <= read_half + 2'd1;
      read_half_gray <= 2'(beat_gray({2'b00, read_half + 2'd1}));
    end
  end

endmodule
