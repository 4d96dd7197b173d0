module sg13g2_buf_4 (
  input  A,
  output X
);

  assign X = A;

endmodule
