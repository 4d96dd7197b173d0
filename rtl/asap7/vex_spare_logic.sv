module vex_spare_logic (
  input  logic nand2_0_a,
  input  logic nand2_0_b,
  output logic nand2_0_y,
  input  logic nand2_1_a,
  input  logic nand2_1_b,
  output logic nand2_1_y,
  input  logic nor2_0_a,
  input  logic nor2_0_b,
  output logic nor2_0_y,
  input  logic nor2_1_a,
  input  logic nor2_1_b,
  output logic nor2_1_y,
  input  logic inv_0_a,
  output logic inv_0_y,
  input  logic inv_1_a,
  output logic inv_1_y,
  input  logic and2_a,
  input  logic and2_b,
  output logic and2_y,
  input  logic or2_a,
  input  logic or2_b,
  output logic or2_y,
  input  logic xor2_a,
  input  logic xor2_b,
  output logic xor2_y,
  input  logic aoi22_a1,
  input  logic aoi22_a2,
  input  logic aoi22_b1,
  input  logic aoi22_b2,
  output logic aoi22_y,
  input  logic oai21_a1,
  input  logic oai21_a2,
  input  logic oai21_b,
  output logic oai21_y,
  input  logic mux_a1,
  input  logic mux_a2,
  input  logic mux_b1,
  input  logic mux_b2,
  output logic mux_y,
  input  logic buf_a,
  output logic buf_y
);

  (* keep *)
  NAND2xp33_ASAP7_75t_R u_nand2_0 (
    .A (nand2_0_a),
    .B (nand2_0_b),
    .Y (nand2_0_y)
  );

  (* keep *)
  NAND2xp33_ASAP7_75t_R u_nand2_1 (
    .A (nand2_1_a),
    .B (nand2_1_b),
    .Y (nand2_1_y)
  );

  (* keep *)
  NOR2xp33_ASAP7_75t_R u_nor2_0 (
    .A (nor2_0_a),
    .B (nor2_0_b),
    .Y (nor2_0_y)
  );

  (* keep *)
  NOR2xp33_ASAP7_75t_R u_nor2_1 (
    .A (nor2_1_a),
    .B (nor2_1_b),
    .Y (nor2_1_y)
  );

  (* keep *)
  INVxp33_ASAP7_75t_R u_inv_0 (
    .A (inv_0_a),
    .Y (inv_0_y)
  );

  (* keep *)
  INVxp33_ASAP7_75t_R u_inv_1 (
    .A (inv_1_a),
    .Y (inv_1_y)
  );

  (* keep *)
  AND2x2_ASAP7_75t_R u_and2 (
    .A (and2_a),
    .B (and2_b),
    .Y (and2_y)
  );

  (* keep *)
  OR2x2_ASAP7_75t_R u_or2 (
    .A (or2_a),
    .B (or2_b),
    .Y (or2_y)
  );

  (* keep *)
  XOR2xp5_ASAP7_75t_R u_xor2 (
    .A (xor2_a),
    .B (xor2_b),
    .Y (xor2_y)
  );

  (* keep *)
  AOI22xp33_ASAP7_75t_R u_aoi22 (
    .A1 (aoi22_a1),
    .A2 (aoi22_a2),
    .B1 (aoi22_b1),
    .B2 (aoi22_b2),
    .Y  (aoi22_y)
  );

  (* keep *)
  OAI21xp33_ASAP7_75t_R u_oai21 (
    .A1 (oai21_a1),
    .A2 (oai21_a2),
    .B  (oai21_b),
    .Y  (oai21_y)
  );

  // the kit has no two-input mux, so its and-or cell stands in
  (* keep *)
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (mux_a1),
    .A2 (mux_a2),
    .B1 (mux_b1),
    .B2 (mux_b2),
    .Y  (mux_y)
  );

  (* keep *)
  BUFx4_ASAP7_75t_R u_buf (
    .A (buf_a),
    .Y (buf_y)
  );

endmodule
