module sg13g2_nand2_1 (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A & B);

endmodule
