module sg13g2_or2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A | B;

endmodule
