module vex_mul_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  mode,
  input  logic [32:0] a,
  input  logic [32:0] b,
  output logic        ac_valid,
  output logic [63:0] ac_product
);

  localparam int DIGITS = 17;
  localparam int ROWS = DIGITS + 1;

  // sign-extension constants, each lane taking minus the sum of 2^k over the sign positions k of its rows
  function automatic logic [63:0] extension_constant(int lane_bits);
    logic [63:0] lane_sum;
    logic [63:0] constant;
    int lanes;
    int rows;
    lane_sum = '0;
    constant = '0;
    lanes = (lane_bits == 33) ? 1 : 32 / lane_bits;
    rows = (lane_bits == 33) ? DIGITS : lane_bits / 2;
    for (int row = 0; row < rows; row++) begin
      lane_sum = lane_sum + (64'd1 << (2 * row + lane_bits));
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane_bits == 33) begin
        constant = -lane_sum;
      end else begin
        constant = constant | (((64'd1 << (2 * lane_bits)) - 1) & (-lane_sum)) << (2 * lane_bits * lane);
      end
    end
    return constant;
  endfunction

  localparam logic [63:0] CONSTANT_QUARTER = extension_constant(8);
  localparam logic [63:0] CONSTANT_HALF = extension_constant(16);
  localparam logic [63:0] CONSTANT_FULL = extension_constant(33);

  // mode decode, 0 is taken as the full width
  logic quarter;
  logic half;
  logic full;

  assign quarter = (mode == 2'd1);
  assign half = (mode == 2'd2);
  assign full = !quarter && !half;

  function automatic logic [63:0] keep_mask(logic is_quarter, logic is_half);
    logic [63:0] keep;
    keep = {1'b0, {63{1'b1}}};
    keep[15] = !is_quarter;
    keep[31] = !is_quarter && !is_half;
    keep[47] = !is_quarter;
    return keep;
  endfunction

  // register bits that can never be one are left out
  function automatic logic [63:0] carry_reach(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [5:0][63:0] register_reach();
    logic [ROWS-1:0][63:0] rows_reach;
    logic [11:0][63:0]     level1_reach;
    logic [7:0][63:0]      level2_reach;
    logic [5:0][63:0]      level3_reach;
    logic [3:0][63:0]      level4_reach;
    logic [63:0]           level5_sum;
    logic [63:0]           level5_carry;
    logic [5:0][63:0]      reach;
    for (int row = 0; row < DIGITS; row++) begin
      rows_reach[row] = {64{1'b1}} << (2 * row);
      if (2 * row + 34 < 64) begin
        rows_reach[row] = rows_reach[row] & ~({64{1'b1}} << (2 * row + 34));
      end
    end
    rows_reach[ROWS - 1] = CONSTANT_QUARTER | CONSTANT_HALF | CONSTANT_FULL;
    for (int row = 0; row < DIGITS; row++) begin
      rows_reach[ROWS - 1][2 * row] = 1'b1;
      if (row < DIGITS - 1) begin
        rows_reach[ROWS - 1][2 * row + 8 * (row / 4)] = 1'b1;
        rows_reach[ROWS - 1][2 * row + 16 * (row / 8)] = 1'b1;
      end
    end
    for (int group = 0; group < 6; group++) begin
      level1_reach[2 * group] = rows_reach[3 * group] | rows_reach[3 * group + 1] | rows_reach[3 * group + 2];
      level1_reach[2 * group + 1] = carry_reach(rows_reach[3 * group], rows_reach[3 * group + 1], rows_reach[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      level2_reach[2 * group] = level1_reach[3 * group] | level1_reach[3 * group + 1] | level1_reach[3 * group + 2];
      level2_reach[2 * group + 1] = carry_reach(level1_reach[3 * group], level1_reach[3 * group + 1], level1_reach[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3_reach[2 * group] = level2_reach[3 * group] | level2_reach[3 * group + 1] | level2_reach[3 * group + 2];
      level3_reach[2 * group + 1] = carry_reach(level2_reach[3 * group], level2_reach[3 * group + 1], level2_reach[3 * group + 2]);
    end
    level3_reach[4] = level2_reach[6];
    level3_reach[5] = level2_reach[7];
    for (int group = 0; group < 2; group++) begin
      level4_reach[2 * group] = level3_reach[3 * group] | level3_reach[3 * group + 1] | level3_reach[3 * group + 2];
      level4_reach[2 * group + 1] = carry_reach(level3_reach[3 * group], level3_reach[3 * group + 1], level3_reach[3 * group + 2]);
    end
    level5_sum = level4_reach[0] | level4_reach[1] | level4_reach[2];
    level5_carry = carry_reach(level4_reach[0], level4_reach[1], level4_reach[2]);
    reach[3:0] = level4_reach;
    reach[4] = level5_sum | level5_carry | level4_reach[3];
    reach[5] = carry_reach(level5_sum, level5_carry, level4_reach[3]);
    return reach;
  endfunction

  localparam logic [5:0][63:0] REACH = register_reach();

  // booth radix-4 recoding, digits restart at every lane edge
  logic [33:0]       b_extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign b_extended = {b[32], b};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic high;
      logic middle;
      logic low;
      logic lane_start;
      lane_start = (quarter && digit % 4 == 0) || (half && digit % 8 == 0);
      high = b_extended[2 * digit + 1];
      middle = b_extended[2 * digit];
      low = (digit == 0) ? 1'b0 : b_extended[2 * digit - 1] && !lane_start;
      if (digit == DIGITS - 1 && !full) begin
        high = 1'b0;
        middle = 1'b0;
        low = 1'b0;
      end
      one[digit] = middle ^ low;
      two[digit] = (high && !middle && !low) || (!high && middle && low);
      negative[digit] = high;
    end
  end

  // partial product rows
  // row i places bit j of its lane's multiplicand, from the lane base to one past its top, at column 2i + j
  logic [63:0] rows [ROWS];

  always_comb begin
    for (int row = 0; row < DIGITS; row++) begin
      int base_quarter;
      int base_half;
      base_quarter = 8 * (row / 4);
      base_half = 16 * (row / 8);
      rows[row] = '0;
      for (int j = 0; j < 34; j++) begin
        logic body;
        logic sign;
        logic at_base;
        logic previous;
        logic sign_source;
        if (2 * row + j < 64) begin
          if (row < DIGITS - 1) begin
            body = (quarter && j >= base_quarter && j <= base_quarter + 7) || (half && j >= base_half && j <= base_half + 15) || (full && j <= 32);
            sign = (quarter && j == base_quarter + 8) || (half && j == base_half + 16) || (full && j == 33);
            at_base = (quarter && j == base_quarter) || (half && j == base_half) || (j == 0);
          end else begin
            body = full && j <= 32;
            sign = full && j == 33;
            at_base = (j == 0);
          end
          previous = (j == 0) ? 1'b0 : a[j - 1] && !at_base;
          if (j == base_quarter + 8) begin
            sign_source = a[base_quarter + 7];
          end else if (j == base_half + 16) begin
            sign_source = a[base_half + 15];
          end else begin
            sign_source = a[32];
          end
          if (body) begin
            rows[row][2 * row + j] = negative[row] ^ ((one[row] && a[j < 33 ? j : 32]) || (two[row] && previous));
          end else if (sign) begin
            rows[row][2 * row + j] = !(negative[row] ^ ((one[row] || two[row]) && sign_source));
          end
        end
      end
    end
  end

  // negation bits at the foot of each row, sign-extension constants above the rows
  always_comb begin
    rows[ROWS - 1] = quarter ? CONSTANT_QUARTER : (half ? CONSTANT_HALF : CONSTANT_FULL);
    for (int row = 0; row < DIGITS - 1; row++) begin
      rows[ROWS - 1][2 * row + 8 * (row / 4)] = rows[ROWS - 1][2 * row + 8 * (row / 4)] || (quarter && negative[row]);
      rows[ROWS - 1][2 * row + 16 * (row / 8)] = rows[ROWS - 1][2 * row + 16 * (row / 8)] || (half && negative[row]);
    end
    for (int row = 0; row < DIGITS; row++) begin
      rows[ROWS - 1][2 * row] = rows[ROWS - 1][2 * row] || (full && negative[row]);
    end
  end

  // m1 compression, 18 rows to 4
  logic [63:0] m1_keep;
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];

  assign m1_keep = keep_mask(quarter, half);

  for (genvar group = 0; group < 6; group++) begin : g_level1
    vex_carry_save_adder u_csa (
      .x          (rows[3 * group]),
      .y          (rows[3 * group + 1]),
      .z          (rows[3 * group + 2]),
      .carry_keep (m1_keep),
      .sum        (level1[2 * group]),
      .carry      (level1[2 * group + 1])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : g_level2
    vex_carry_save_adder u_csa (
      .x          (level1[3 * group]),
      .y          (level1[3 * group + 1]),
      .z          (level1[3 * group + 2]),
      .carry_keep (m1_keep),
      .sum        (level2[2 * group]),
      .carry      (level2[2 * group + 1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    vex_carry_save_adder u_csa (
      .x          (level2[3 * group]),
      .y          (level2[3 * group + 1]),
      .z          (level2[3 * group + 2]),
      .carry_keep (m1_keep),
      .sum        (level3[2 * group]),
      .carry      (level3[2 * group + 1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar group = 0; group < 2; group++) begin : g_level4
    vex_carry_save_adder u_csa (
      .x          (level3[3 * group]),
      .y          (level3[3 * group + 1]),
      .z          (level3[3 * group + 2]),
      .carry_keep (m1_keep),
      .sum        (level4[2 * group]),
      .carry      (level4[2 * group + 1])
    );
  end

  // stage valids
  // the valids have a gate of their own, open while any stage holds a beat or rst_n is low, because a valid
  // behind its own stage's gate could never fall
  logic m2_valid;
  logic m3_valid;
  logic valid_clk;

  vex_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (in_valid | m2_valid | m3_valid | ac_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      ac_valid <= 1'b0;
    end else begin
      m2_valid <= in_valid;
      m3_valid <= m2_valid;
      ac_valid <= m3_valid;
    end
  end

  // m2 registers
  logic        m2_clk;
  logic [1:0]  m2_mode;
  logic [63:0] m2_rows [4];

  vex_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_mode <= mode;
  end

  for (genvar row = 0; row < 4; row++) begin : g_m2_row
    for (genvar column = 0; column < 64; column++) begin : g_column
      if (REACH[row][column]) begin : g_stored
        logic stored;
        always_ff @(posedge m2_clk) begin
          stored <= level4[row][column];
        end
        assign m2_rows[row][column] = stored;
      end else begin : g_zero
        assign m2_rows[row][column] = 1'b0;
      end
    end
  end

  // m2 compression, 4 rows to 2
  logic [63:0] m2_keep;
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];

  assign m2_keep = keep_mask(m2_mode == 2'd1, m2_mode == 2'd2);

  vex_carry_save_adder u_level5 (
    .x          (m2_rows[0]),
    .y          (m2_rows[1]),
    .z          (m2_rows[2]),
    .carry_keep (m2_keep),
    .sum        (level5[0]),
    .carry      (level5[1])
  );

  assign level5[2] = m2_rows[3];

  vex_carry_save_adder u_level6 (
    .x          (level5[0]),
    .y          (level5[1]),
    .z          (level5[2]),
    .carry_keep (m2_keep),
    .sum        (level6[0]),
    .carry      (level6[1])
  );

  // m3 registers
  logic        m3_clk;
  logic [1:0]  m3_mode;
  logic [63:0] m3_sum;
  logic [63:0] m3_carry;

  vex_clock_gate u_m3_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_mode <= m2_mode;
    m3_sum <= level6[0];
  end

  for (genvar column = 0; column < 64; column++) begin : g_m3_carry
    if (REACH[5][column]) begin : g_stored
      logic stored;
      always_ff @(posedge m3_clk) begin
        stored <= level6[1][column];
      end
      assign m3_carry[column] = stored;
    end else begin : g_zero
      assign m3_carry[column] = 1'b0;
    end
  end

  // m3 carry-propagate add
  // a gap bit at each lane edge is zero to stop the carry in a split mode and one to pass it on
  logic        m3_quarter;
  logic        m3_half;
  logic [66:0] gapped_sum;
  logic [66:0] gapped_carry;
  logic [66:0] gapped_total;
  logic [63:0] product;

  assign m3_quarter = (m3_mode == 2'd1);
  assign m3_half = (m3_mode == 2'd2);
  assign gapped_sum = {m3_sum[63:48], !m3_quarter, m3_sum[47:32], !m3_quarter && !m3_half, m3_sum[31:16], !m3_quarter, m3_sum[15:0]};
  assign gapped_carry = {m3_carry[63:48], 1'b0, m3_carry[47:32], 1'b0, m3_carry[31:16], 1'b0, m3_carry[15:0]};
  assign gapped_total = gapped_sum + gapped_carry;
  assign product = {gapped_total[66:51], gapped_total[49:34], gapped_total[32:17], gapped_total[15:0]};

  // ac registers
  logic ac_clk;

  vex_clock_gate u_ac_gate (
    .clk         (clk),
    .enable      (m3_valid),
    .test_enable (scan_en),
    .gated_clk   (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    ac_product <= product;
  end

endmodule
