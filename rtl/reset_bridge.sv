// Restart handshake between pclk and mclk

module reset_bridge (
  input  logic pclk,
  input  logic pclk_rst_n,
  input  logic mclk,
  input  logic mclk_rst_n,
  input  logic pclk_rst_pin_n,
  input  logic mclk_rst_pin_n,
  input  logic test_mode,
  input  logic m_drain_done,
  output logic p_run,
  output logic p_mclk_lost,
  output logic m_run,
  output logic m_drain,
  output logic m_hold,
  output logic m_load
);

  typedef enum logic [1:0] {
    P_RESTART = 2'd0,
    P_RELEASE = 2'd1,
    P_RUN     = 2'd2
  } p_state_t;

  typedef enum logic [1:0] {
    M_WAIT  = 2'd0,
    M_ACK   = 2'd1,
    M_RUN   = 2'd2,
    M_DRAIN = 2'd3
  } m_state_t;

  p_state_t p_state;
  p_state_t p_state_next;
  m_state_t m_state;
  m_state_t m_state_next;
  logic     p_req;
  logic     p_req_sync;
  logic     m_ack;
  logic     m_ack_sync;
  logic     mclk_rst_seen_n;
  logic     mclk_lost;
  logic [1:0] mclk_settle;
  logic     pclk_rst_seen_n;
  logic     restart_seen;

  // See the mclk reset pin in pclk, asserting at once
  dpb_reset_sync u_mclk_rst_seen (
    .clk       (pclk),
    .rst_n     (mclk_rst_pin_n),
    .test_mode (test_mode),
    .rst_sync_n(mclk_rst_seen_n)
  );

  dpb_sync u_ack_sync (
    .clk(pclk),
    .d  (m_ack),
    .q  (m_ack_sync)
  );

  // Count pclk cycles since the mclk reset was last seen. The ack
  // synchronizer may still hold an ACK from before a short mclk reset until
  // the reset value of m_ack has crossed, so RESTART ignores it until then.
  always_ff @(posedge pclk) begin
    if (!mclk_rst_seen_n) begin
      mclk_settle <= 2'd0;
    end else if (mclk_settle != 2'd3) begin
      mclk_settle <= mclk_settle + 2'd1;
    end
  end

  // Step the pclk side
  always_comb begin
    p_state_next = p_state;
    mclk_lost = 1'b0;
    case (p_state)
      // Wait out an mclk reset first, since m_ack may still show the ACK
      // from before it
      P_RESTART: begin
        if (m_ack_sync && (mclk_settle == 2'd3)) begin
          p_state_next = P_RELEASE;
        end
      end
      // Restart on an mclk reset here as well. Its m_ack can fall from the
      // reset instead of from ACK, and mclk would then wait in WAIT for good.
      P_RELEASE: begin
        if (!mclk_rst_seen_n) begin
          p_state_next = P_RESTART;
          mclk_lost = 1'b1;
        end else if (!m_ack_sync) begin
          p_state_next = P_RUN;
        end
      end
      P_RUN: begin
        if (!mclk_rst_seen_n) begin
          p_state_next = P_RESTART;
          mclk_lost = 1'b1;
        end
      end
      default: begin
        p_state_next = P_RESTART;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      p_state <= P_RESTART;
      p_req <= 1'b1;
      p_run <= 1'b0;
      p_mclk_lost <= 1'b0;
    end else begin
      p_state <= p_state_next;
      p_req <= (p_state_next == P_RESTART);
      p_run <= (p_state_next == P_RUN);
      if (mclk_lost) begin
        p_mclk_lost <= 1'b1;
      end else if (p_state_next == P_RUN) begin
        p_mclk_lost <= 1'b0;
      end
    end
  end

  dpb_sync u_req_sync (
    .clk(mclk),
    .d  (p_req),
    .q  (p_req_sync)
  );

  // See the pclk reset pin in mclk, asserting at once. The pclk side of the
  // crossings empties as soon as pclk resets, so mclk must stop reading it
  // then and not only when p_req has crossed.
  dpb_reset_sync u_pclk_rst_seen (
    .clk       (mclk),
    .rst_n     (pclk_rst_pin_n),
    .test_mode (test_mode),
    .rst_sync_n(pclk_rst_seen_n)
  );

  assign restart_seen = p_req_sync | ~pclk_rst_seen_n;

  // Step the mclk side
  always_comb begin
    m_state_next = m_state;
    case (m_state)
      M_WAIT: begin
        if (restart_seen) begin
          m_state_next = M_ACK;
        end
      end
      M_ACK: begin
        if (!restart_seen) begin
          m_state_next = M_RUN;
        end
      end
      M_RUN: begin
        if (restart_seen) begin
          m_state_next = M_DRAIN;
        end
      end
      M_DRAIN: begin
        if (m_drain_done) begin
          m_state_next = M_ACK;
        end
      end
      default: begin
        m_state_next = M_WAIT;
      end
    endcase
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      m_state <= M_WAIT;
      m_ack <= 1'b0;
      m_run <= 1'b0;
      m_drain <= 1'b0;
      m_hold <= 1'b1;
      m_load <= 1'b0;
    end else begin
      m_state <= m_state_next;
      m_ack <= (m_state_next == M_ACK);
      m_run <= (m_state_next == M_RUN);
      m_drain <= (m_state_next == M_DRAIN);
      m_hold <= (m_state_next == M_WAIT) || (m_state_next == M_ACK);
      // Load the write-back pointers on leaving ACK, since a pclk reset
      // during ACK can still move the pclk side
      m_load <= (m_state == M_ACK) && (m_state_next == M_RUN);
    end
  end

endmodule
