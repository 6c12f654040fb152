// Clock OR of two gated clocks

module dpb_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  // Both inputs come from clock gates that are never enabled together
  OR2x2_ASAP7_75t_SL u_or (
    .A(clk0),
    .B(clk1),
    .Y(clk_out)
  );

endmodule
