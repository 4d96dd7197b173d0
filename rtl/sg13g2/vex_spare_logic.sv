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
  input  logic mux_a0,
  input  logic mux_a1,
  input  logic mux_select,
  output logic mux_y,
  input  logic buf_a,
  output logic buf_y
);

  (* keep *)
  sg13g2_nand2_1 u_nand2_0 (
    .A (nand2_0_a),
    .B (nand2_0_b),
    .Y (nand2_0_y)
  );

  (* keep *)
  sg13g2_nand2_1 u_nand2_1 (
    .A (nand2_1_a),
    .B (nand2_1_b),
    .Y (nand2_1_y)
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_0 (
    .A (nor2_0_a),
    .B (nor2_0_b),
    .Y (nor2_0_y)
  );

  (* keep *)
  sg13g2_nor2_1 u_nor2_1 (
    .A (nor2_1_a),
    .B (nor2_1_b),
    .Y (nor2_1_y)
  );

  (* keep *)
  sg13g2_inv_1 u_inv_0 (
    .A (inv_0_a),
    .Y (inv_0_y)
  );

  (* keep *)
  sg13g2_inv_1 u_inv_1 (
    .A (inv_1_a),
    .Y (inv_1_y)
  );

  (* keep *)
  sg13g2_and2_1 u_and2 (
    .A (and2_a),
    .B (and2_b),
    .X (and2_y)
  );

  (* keep *)
  sg13g2_or2_1 u_or2 (
    .A (or2_a),
    .B (or2_b),
    .X (or2_y)
  );

  (* keep *)
  sg13g2_xor2_1 u_xor2 (
    .A (xor2_a),
    .B (xor2_b),
    .X (xor2_y)
  );

  (* keep *)
  sg13g2_a22oi_1 u_aoi22 (
    .A1 (aoi22_a1),
    .A2 (aoi22_a2),
    .B1 (aoi22_b1),
    .B2 (aoi22_b2),
    .Y  (aoi22_y)
  );

  (* keep *)
  sg13g2_o21ai_1 u_oai21 (
    .A1 (oai21_a1),
    .A2 (oai21_a2),
    .B1 (oai21_b),
    .Y  (oai21_y)
  );

  (* keep *)
  sg13g2_mux2_1 u_mux (
    .A0 (mux_a0),
    .A1 (mux_a1),
    .S  (mux_select),
    .X  (mux_y)
  );

  (* keep *)
  sg13g2_buf_4 u_buf (
    .A (buf_a),
    .X (buf_y)
  );

endmodule
