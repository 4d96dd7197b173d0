module sg13g2_dfrbpq_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  reg state;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

  assign Q = state;

endmodule
