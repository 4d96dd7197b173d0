module sg13g2_o21ai_1 (
  input  A1,
  input  A2,
  input  B1,
  output Y
);

  assign Y = ~((A1 | A2) & B1);

endmodule
