module sg13g2_xor2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A ^ B;

endmodule
