module vex_decode
  import vex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // issue buffer head
  input  logic        head_valid,
  input  logic [36:0] head_op,
  input  logic [31:0] head_scalar,
  output logic        head_pop,

  // hand-over to a slot
  output logic        offer,
  input  logic        slot_take,
  output logic        op_alu,
  output logic        op_mul,
  output logic        op_mac,
  output logic        op_dot,
  output logic        op_accread,
  output logic        op_load,
  output logic        op_store,
  output logic [3:0]  op_function,
  output logic [1:0]  op_width,
  output logic        op_saturate,
  output logic [2:0]  op_vd,
  output logic [2:0]  op_read_a,
  output logic [2:0]  op_vs2,
  output logic        op_use_scalar,
  output logic        op_option,
  output logic [15:0] op_mask,
  output logic [31:0] op_scalar,

  // completion tracker allocation
  input  logic        tracker_free,
  output logic        tracker_alloc,
  output logic        tracker_alloc_done,
  output logic [31:0] tracker_alloc_data
);

  logic        control_clk;
  logic        hold_clk;
  logic        valid_q;
  logic [1:0]  default_width_q;
  logic        default_saturate_q;
  logic        alu_q;
  logic        mul_q;
  logic        mac_q;
  logic        dot_q;
  logic        accread_q;
  logic        load_q;
  logic        store_q;
  logic        config_write_q;
  logic        config_read_q;
  logic [3:0]  function_q;
  logic [1:0]  width_code_q;
  logic [1:0]  saturate_code_q;
  logic [2:0]  vd_q;
  logic [2:0]  read_a_q;
  logic [2:0]  vs2_q;
  logic        use_scalar_q;
  logic        option_q;
  logic [15:0] mask_q;
  logic [31:0] scalar_q;

  logic [1:0]  head_class;
  logic [3:0]  head_function;
  logic        head_multiply;
  logic        head_memory;
  logic        head_store;
  logic        config_op;
  logic        take;
  logic [23:8] config_tie;
  (* keep *) logic [23:8] config_fields;

  // field split of the head entry
  assign head_class = head_op[1:0];
  assign head_function = head_op[5:2];
  assign head_multiply = (head_class == CLASS_MULTIPLY);
  assign head_memory = (head_class == CLASS_MEMORY);
  assign head_store = head_memory & head_function[0];

  // hand-over
  assign config_op = config_write_q | config_read_q;
  assign offer = valid_q & ~config_op & tracker_free;
  assign take = valid_q & tracker_free & (config_op | slot_take);
  assign head_pop = head_valid & (~valid_q | take);

  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= head_pop | (valid_q & ~take);
    end
  end

  // configuration register
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      default_width_q <= WIDTH_32;
      default_saturate_q <= 1'b0;
    end else if (take & config_write_q) begin
      if (width_code_q != WIDTH_DEFAULT) begin
        default_width_q <= width_code_q;
      end
      if (saturate_code_q == SATURATE_WRAP) begin
        default_saturate_q <= 1'b0;
      end
      if (saturate_code_q == SATURATE_SIGNED) begin
        default_saturate_q <= 1'b1;
      end
    end
  end

  // decoded operation
  vex_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    alu_q <= (head_class == CLASS_ALU);
    mul_q <= head_multiply & (head_function[1:0] == MULTIPLY_MUL);
    mac_q <= head_multiply & (head_function[1:0] == MULTIPLY_MAC);
    dot_q <= head_multiply & (head_function[1:0] == MULTIPLY_DOT);
    accread_q <= head_multiply & (head_function[1:0] == MULTIPLY_ACCREAD);
    load_q <= head_memory & ~head_function[0];
    store_q <= head_store;
    config_write_q <= (head_class == CLASS_CONFIG) & ~head_function[0];
    config_read_q <= (head_class == CLASS_CONFIG) & head_function[0];
    function_q <= head_function;
    width_code_q <= head_op[7:6];
    saturate_code_q <= head_op[9:8];
    vd_q <= head_op[12:10];
    read_a_q <= head_store ? head_op[12:10] : head_op[15:13];
    vs2_q <= head_op[18:16];
    use_scalar_q <= head_op[19] & ~head_memory & ~(head_multiply & (head_function[1:0] == MULTIPLY_ACCREAD));
    option_q <= head_op[20];
    mask_q <= (head_store & head_function[1]) ? head_op[36:21] : 16'hffff;
    scalar_q <= head_scalar;
  end

  // width and saturation resolve against the register as the operation leaves, which already
  // holds every older configuration write
  assign op_alu = alu_q;
  assign op_mul = mul_q;
  assign op_mac = mac_q;
  assign op_dot = dot_q;
  assign op_accread = accread_q;
  assign op_load = load_q;
  assign op_store = store_q;
  assign op_function = function_q;
  assign op_width = (width_code_q == WIDTH_DEFAULT) ? default_width_q : width_code_q;
  assign op_saturate = (saturate_code_q == SATURATE_WRAP) ? 1'b0 : (saturate_code_q == SATURATE_SIGNED) ? 1'b1 : default_saturate_q;
  assign op_vd = vd_q;
  assign op_read_a = read_a_q;
  assign op_vs2 = vs2_q;
  assign op_use_scalar = use_scalar_q;
  assign op_option = option_q;
  assign op_mask = mask_q;
  assign op_scalar = scalar_q;

  // configuration word bits [23:8], revision 0x22 and status 0x00
  // each bit has its own tie pair, so that a metal change moves one connection; the kept wire
  // holds one AND gate a bit, which synthesis would otherwise merge into the tracker's entry loads
  // verilator lint_off PINCONNECTEMPTY
  vex_tie_pair u_config_tie_8 (
    .high (),
    .low  (config_tie[8])
  );

  vex_tie_pair u_config_tie_9 (
    .high (config_tie[9]),
    .low  ()
  );

  vex_tie_pair u_config_tie_10 (
    .high (),
    .low  (config_tie[10])
  );

  vex_tie_pair u_config_tie_11 (
    .high (),
    .low  (config_tie[11])
  );

  vex_tie_pair u_config_tie_12 (
    .high (),
    .low  (config_tie[12])
  );

  vex_tie_pair u_config_tie_13 (
    .high (config_tie[13]),
    .low  ()
  );

  vex_tie_pair u_config_tie_14 (
    .high (),
    .low  (config_tie[14])
  );

  vex_tie_pair u_config_tie_15 (
    .high (),
    .low  (config_tie[15])
  );

  vex_tie_pair u_config_tie_16 (
    .high (),
    .low  (config_tie[16])
  );

  vex_tie_pair u_config_tie_17 (
    .high (),
    .low  (config_tie[17])
  );

  vex_tie_pair u_config_tie_18 (
    .high (),
    .low  (config_tie[18])
  );

  vex_tie_pair u_config_tie_19 (
    .high (),
    .low  (config_tie[19])
  );

  vex_tie_pair u_config_tie_20 (
    .high (),
    .low  (config_tie[20])
  );

  vex_tie_pair u_config_tie_21 (
    .high (),
    .low  (config_tie[21])
  );

  vex_tie_pair u_config_tie_22 (
    .high (),
    .low  (config_tie[22])
  );

  vex_tie_pair u_config_tie_23 (
    .high (),
    .low  (config_tie[23])
  );
  // verilator lint_on PINCONNECTEMPTY

  assign config_fields = config_tie & {16{config_read_q}};

  // tracker entry, done at once for a configuration operation
  assign tracker_alloc = take;
  assign tracker_alloc_done = config_op;
  assign tracker_alloc_data = {8'd0, config_fields, config_read_q ? {5'd0, default_saturate_q, default_width_q} : 8'd0};

endmodule
