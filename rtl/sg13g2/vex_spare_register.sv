module vex_spare_register (
  input  logic       clk,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [3:0] reset_n,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic gated_clk;

  (* keep *)
  vex_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  (* keep *)
  sg13g2_dfrbpq_1 u_flop_0 (
    .CLK     (gated_clk),
    .D       (d[0]),
    .RESET_B (reset_n[0]),
    .Q       (q[0])
  );

  (* keep *)
  sg13g2_dfrbpq_1 u_flop_1 (
    .CLK     (gated_clk),
    .D       (d[1]),
    .RESET_B (reset_n[1]),
    .Q       (q[1])
  );

  (* keep *)
  sg13g2_dfrbpq_1 u_flop_2 (
    .CLK     (gated_clk),
    .D       (d[2]),
    .RESET_B (reset_n[2]),
    .Q       (q[2])
  );

  (* keep *)
  sg13g2_dfrbpq_1 u_flop_3 (
    .CLK     (gated_clk),
    .D       (d[3]),
    .RESET_B (reset_n[3]),
    .Q       (q[3])
  );

endmodule
