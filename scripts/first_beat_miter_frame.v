module first_beat_miter_frame (
  input  wire rst_n,
  output wire trigger
);

  reg       clk = 1'b0;
  reg [1:0] reset_cycles = 2'd0;

  always @($global_clock)
    clk <= !clk;

  // rst_n is held low for the first three edges, then taken from the free input
  always @(posedge clk)
    if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;

  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n & (reset_cycles == 2'd3)),
    .in_scan_en (1'b0),
    .trigger    (trigger)
  );

endmodule
