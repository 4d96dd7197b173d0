module vex_spares (
  input  logic clk,
  input  logic scan_en
);

  // every spare output is open until a metal change takes it
  // verilator lint_off PINCONNECTEMPTY

  // set by the flow's spare grid
  localparam int LOGIC_GROUPS = 68;

  // logic groups
  for (genvar i = 0; i < LOGIC_GROUPS; i++) begin : logic_group
    // the kit's fanout limit of 8 holds on tie nets too, so the 27 inputs share four ties
    logic low;
    logic second_low;
    logic third_low;
    logic fourth_low;

    vex_tie_pair u_tie (
      .high (),
      .low  (low)
    );

    vex_tie_pair u_second_tie (
      .high (),
      .low  (second_low)
    );

    vex_tie_pair u_third_tie (
      .high (),
      .low  (third_low)
    );

    vex_tie_pair u_fourth_tie (
      .high (),
      .low  (fourth_low)
    );

    vex_spare_logic u_logic (
      .nand2_0_a  (low),
      .nand2_0_b  (low),
      .nand2_0_y  (),
      .nand2_1_a  (low),
      .nand2_1_b  (low),
      .nand2_1_y  (),
      .nor2_0_a   (low),
      .nor2_0_b   (low),
      .nor2_0_y   (),
      .nor2_1_a   (low),
      .nor2_1_b   (low),
      .nor2_1_y   (),
      .inv_0_a    (second_low),
      .inv_0_y    (),
      .inv_1_a    (second_low),
      .inv_1_y    (),
      .and2_a     (second_low),
      .and2_b     (second_low),
      .and2_y     (),
      .or2_a      (second_low),
      .or2_b      (second_low),
      .or2_y      (),
      .xor2_a     (second_low),
      .xor2_b     (second_low),
      .xor2_y     (),
      .aoi22_a1   (third_low),
      .aoi22_a2   (third_low),
      .aoi22_b1   (third_low),
      .aoi22_b2   (third_low),
      .aoi22_y    (),
      .oai21_a1   (third_low),
      .oai21_a2   (third_low),
      .oai21_b    (third_low),
      .oai21_y    (),
      .mux_a0     (fourth_low),
      .mux_a1     (fourth_low),
      .mux_select (fourth_low),
      .mux_y      (),
      .buf_a      (third_low),
      .buf_y      ()
    );
  end

  // register groups, one beside each unit
  logic register_decode_high;
  logic register_decode_low;

  vex_tie_pair u_register_decode_tie (
    .high (register_decode_high),
    .low  (register_decode_low)
  );

  vex_spare_register u_register_decode (
    .clk         (clk),
    .enable      (register_decode_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_decode_high}}),
    .d           ({4{register_decode_low}}),
    .q           ()
  );

  logic register_sequencer_high;
  logic register_sequencer_low;

  vex_tie_pair u_register_sequencer_tie (
    .high (register_sequencer_high),
    .low  (register_sequencer_low)
  );

  vex_spare_register u_register_sequencer (
    .clk         (clk),
    .enable      (register_sequencer_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_sequencer_high}}),
    .d           ({4{register_sequencer_low}}),
    .q           ()
  );

  logic register_tracker_high;
  logic register_tracker_low;

  vex_tie_pair u_register_tracker_tie (
    .high (register_tracker_high),
    .low  (register_tracker_low)
  );

  vex_spare_register u_register_tracker (
    .clk         (clk),
    .enable      (register_tracker_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_tracker_high}}),
    .d           ({4{register_tracker_low}}),
    .q           ()
  );

  logic register_memory_high;
  logic register_memory_low;

  vex_tie_pair u_register_memory_tie (
    .high (register_memory_high),
    .low  (register_memory_low)
  );

  vex_spare_register u_register_memory (
    .clk         (clk),
    .enable      (register_memory_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_memory_high}}),
    .d           ({4{register_memory_low}}),
    .q           ()
  );

  logic register_multiplier_high;
  logic register_multiplier_low;

  vex_tie_pair u_register_multiplier_tie (
    .high (register_multiplier_high),
    .low  (register_multiplier_low)
  );

  vex_spare_register u_register_multiplier (
    .clk         (clk),
    .enable      (register_multiplier_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_multiplier_high}}),
    .d           ({4{register_multiplier_low}}),
    .q           ()
  );

  logic register_alu_high;
  logic register_alu_low;

  vex_tie_pair u_register_alu_tie (
    .high (register_alu_high),
    .low  (register_alu_low)
  );

  vex_spare_register u_register_alu (
    .clk         (clk),
    .enable      (register_alu_low),
    .test_enable (scan_en),
    .reset_n     ({4{register_alu_high}}),
    .d           ({4{register_alu_low}}),
    .q           ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
