module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @(CLK or GATE or SCE)
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
