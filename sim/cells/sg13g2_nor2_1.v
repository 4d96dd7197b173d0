module sg13g2_nor2_1 (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A | B);

endmodule
