module DFFHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  output QN
);

  reg state;

  always @(posedge CLK)
    state <= D;

  assign QN = ~state;

endmodule
