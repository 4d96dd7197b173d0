module sg13g2_inv_1 (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
