module vex_spares (
  input  logic clk,
  input  logic scan_en
);

  // every spare output is open until a metal change takes it
  // verilator lint_off PINCONNECTEMPTY

  // set by the flow's spare grid
  localparam int LOGIC_GROUPS = 33;

  // logic groups
  for (genvar i = 0; i < LOGIC_GROUPS; i++) begin : logic_group
    logic low;

    vex_tie_pair u_tie (
      .high (),
      .low  (low)
    );

    vex_spare_logic u_logic (
      .nand2_0_a (low),
      .nand2_0_b (low),
      .nand2_0_y (),
      .nand2_1_a (low),
      .nand2_1_b (low),
      .nand2_1_y (),
      .nor2_0_a  (low),
      .nor2_0_b  (low),
      .nor2_0_y  (),
      .nor2_1_a  (low),
      .nor2_1_b  (low),
      .nor2_1_y  (),
      .inv_0_a   (low),
      .inv_0_y   (),
      .inv_1_a   (low),
      .inv_1_y   (),
      .and2_a    (low),
      .and2_b    (low),
      .and2_y    (),
      .or2_a     (low),
      .or2_b     (low),
      .or2_y     (),
      .xor2_a    (low),
      .xor2_b    (low),
      .xor2_y    (),
      .aoi22_a1  (low),
      .aoi22_a2  (low),
      .aoi22_b1  (low),
      .aoi22_b2  (low),
      .aoi22_y   (),
      .oai21_a1  (low),
      .oai21_a2  (low),
      .oai21_b   (low),
      .oai21_y   (),
      .mux_a1    (low),
      .mux_a2    (low),
      .mux_b1    (low),
      .mux_b2    (low),
      .mux_y     (),
      .buf_a     (low),
      .buf_y     ()
    );
  end

  // register groups, one beside each unit
  logic register_decode_low;

  vex_tie_pair u_register_decode_tie (
    .high (),
    .low  (register_decode_low)
  );

  vex_spare_register u_register_decode (
    .clk         (clk),
    .enable      (register_decode_low),
    .test_enable (scan_en),
    .d           ({4{register_decode_low}}),
    .q           ()
  );

  logic register_sequencer_low;

  vex_tie_pair u_register_sequencer_tie (
    .high (),
    .low  (register_sequencer_low)
  );

  vex_spare_register u_register_sequencer (
    .clk         (clk),
    .enable      (register_sequencer_low),
    .test_enable (scan_en),
    .d           ({4{register_sequencer_low}}),
    .q           ()
  );

  logic register_tracker_low;

  vex_tie_pair u_register_tracker_tie (
    .high (),
    .low  (register_tracker_low)
  );

  vex_spare_register u_register_tracker (
    .clk         (clk),
    .enable      (register_tracker_low),
    .test_enable (scan_en),
    .d           ({4{register_tracker_low}}),
    .q           ()
  );

  logic register_memory_low;

  vex_tie_pair u_register_memory_tie (
    .high (),
    .low  (register_memory_low)
  );

  vex_spare_register u_register_memory (
    .clk         (clk),
    .enable      (register_memory_low),
    .test_enable (scan_en),
    .d           ({4{register_memory_low}}),
    .q           ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
