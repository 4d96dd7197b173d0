module vex_spare_register (
  input  logic       clk,
  input  logic       enable,
  input  logic       test_enable,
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

  // the kit's plain flop has only an inverted output, so q is the complement of the stored bit
  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_flop_0 (
    .CLK (gated_clk),
    .D   (d[0]),
    .QN  (q[0])
  );

  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_flop_1 (
    .CLK (gated_clk),
    .D   (d[1]),
    .QN  (q[1])
  );

  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_flop_2 (
    .CLK (gated_clk),
    .D   (d[2]),
    .QN  (q[2])
  );

  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_flop_3 (
    .CLK (gated_clk),
    .D   (d[3]),
    .QN  (q[3])
  );

endmodule
