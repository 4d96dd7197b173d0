module OAI21xp33_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = ~((A1 | A2) & B);

endmodule
