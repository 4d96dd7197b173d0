// Deliberately bad netlist: two of five flops behind a working clock gate (40%) and
// mostly SLVT cells, which the clock-gating and Vt-mix checks must refuse.
module ungated_slvt (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [4:0] d;
  output [4:0] q;

  wire one;
  wire one_buffered;
  wire enable_or_one;
  wire gated_clk;
  wire always_clk;
  wire logic_one_clk;
  wire outer_clk;
  wire inner_clk;
  wire inner_clk_n;
  wire buffered_clk;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  BUFx2_ASAP7_75t_SL u_tie_buffer (.Y(one_buffered), .A(one));
  OR2x2_ASAP7_75t_SL u_enable_or (.Y(enable_or_one), .A(enable), .B(one));

  // gated by its enable
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(enable), .SE(scan_en), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_gated (.QN(q[0]), .D(d[0]), .CLK(gated_clk));

  // enable tied high through a buffer
  ICGx1_ASAP7_75t_R u_always_gate (.GCLK(always_clk), .ENA(one_buffered), .SE(scan_en), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_always (.QN(q[1]), .D(d[1]), .CLK(always_clk));

  // buffered clock, no gate
  BUFx2_ASAP7_75t_SL u_clock_buffer (.Y(buffered_clk), .A(clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_direct (.QN(q[2]), .D(d[2]), .CLK(buffered_clk));

  // always-enabled gate behind a working one
  ICGx1_ASAP7_75t_R u_outer_gate (.GCLK(outer_clk), .ENA(enable), .SE(scan_en), .CLK(clk));
  ICGx1_ASAP7_75t_R u_inner_gate (.GCLK(inner_clk), .ENA(one), .SE(scan_en), .CLK(outer_clk));
  INVx1_ASAP7_75t_SL u_inner_inverter (.Y(inner_clk_n), .A(inner_clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_nested (.QN(q[3]), .D(d[3]), .CLK(inner_clk_n));

  // enable that logic holds at 1
  ICGx1_ASAP7_75t_R u_logic_gate (.GCLK(logic_one_clk), .ENA(enable_or_one), .SE(scan_en), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_logic_one (.QN(q[4]), .D(d[4]), .CLK(logic_one_clk));
endmodule
