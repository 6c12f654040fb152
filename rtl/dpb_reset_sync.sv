// Reset synchronizer with test bypass

module dpb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hand the reset to the tester in both test modes. The mux is built from
  // kit cells, so that synthesis can't merge it into the logic behind it:
  // merged, the raw reset pin reached the domain's registers through gates
  // that case analysis on test_mode does not cut.
  logic test_mode_n;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_bypass (
    .A1(stage2),
    .A2(test_mode_n),
    .B1(rst_n),
    .B2(test_mode),
    .Y (rst_sync_n)
  );

endmodule
