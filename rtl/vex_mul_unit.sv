module vex_mul_unit
  import vex_pkg::*;
#(
  parameter int MUL_SLICES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  // scalar-multiply port
  input  logic         mul_valid,
  output logic         mul_ready,
  input  logic [1:0]   mul_op,
  input  logic [31:0]  mul_a,
  input  logic [31:0]  mul_b,
  output logic         mul_result_valid,
  output logic [31:0]  mul_result,
  output logic         scalar_pending,

  // multiply beats in RD, one lane per slot
  input  logic [1:0]   beat_valid,
  input  logic [1:0]   beat_mul,
  input  logic [1:0]   beat_mac,
  input  logic [1:0]   beat_dot,
  input  logic [1:0]   beat_accread,
  input  logic [3:0]   beat_width,
  input  logic [5:0]   beat_vd,
  input  logic [3:0]   beat_index,
  input  logic [5:0]   beat_tracker,
  input  logic [1:0]   beat_last,
  input  logic [1:0]   beat_option,
  input  logic [63:0]  beat_a,
  input  logic [63:0]  beat_b,
  input  logic [63:0]  beat_c,
  input  logic [1:0]   beat_forward_m2,
  input  logic [1:0]   beat_forward_m3,
  input  logic [1:0]   beat_forward_slice,

  // bank write port B requests
  output logic [3:0]   write_enable,
  output logic [11:0]  write_addr,
  output logic [127:0] write_data,

  // completion
  output logic         done,
  output logic [2:0]   done_index,
  output logic         accread_done,
  output logic [2:0]   accread_index,
  output logic [31:0]  accread_data
);

  localparam int SLICES = MUL_SLICES;

  if (SLICES != 1 && SLICES != 2) begin : g_illegal_slices
    $fatal(1, "MUL_SLICES is %0d, and only 1 or 2 slices are built", SLICES);
  end

  // side-band fields that travel with a beat, those of the whole operation first
  localparam int SIDE_SCALAR = 0;
  localparam int SIDE_MUL = 1;
  localparam int SIDE_MAC = 2;
  localparam int SIDE_DOT = 3;
  localparam int SIDE_ACCREAD = 4;
  localparam int SIDE_VD = 5;
  localparam int SIDE_WIDTH = 8;
  localparam int SIDE_TRACKER = 10;
  localparam int OPERATION_BITS = 13;
  localparam int SIDE_OPTION = 13;
  localparam int SIDE_LAST = 14;
  localparam int SIDE_BEAT = 15;
  localparam int SIDE_BITS = 17;

  logic                            control_clk;
  logic                            scalar_clk;
  logic                            operand_clk;
  logic                            accumulator_clk;
  logic                            result_clk;

  logic                            ready_q;
  logic                            scalar_valid_q;
  logic [1:0]                      scalar_op_q;
  logic [31:0]                     scalar_a_q;
  logic [31:0]                     scalar_b_q;
  logic                            operand_valid_q;
  logic [32:0]                     operand_a_q;
  logic [32:0]                     operand_b_q;
  logic                            operand_high_q;
  logic [63:0]                     accumulator_sum_q;
  logic [63:0]                     accumulator_carry_q;
  logic [63:0]                     accumulator_sum_next;
  logic [63:0]                     accumulator_carry_next;
  logic [63:0]                     read_sum;
  logic [63:0]                     read_carry;
  logic [63:0]                     accumulator;
  logic                            accread_q;
  logic [2:0]                      accread_index_q;
  logic                            accread_high_q;
  logic                            accread_next;
  logic [2:0]                      accread_index_next;
  logic                            accread_high_next;
  logic [63:0]                     row_sum;
  logic [63:0]                     row_carry;
  logic                            result_valid_q;
  logic [31:0]                     result_q;

  logic [SLICES-1:0]               m1_valid_q;
  logic [SLICES-1:0]               m2_valid_q;
  logic [SLICES-1:0]               m3_valid_q;
  logic [SLICES-1:0]               ac_valid_q;
  logic [SLICES-1:0]               product_valid;
  logic [SLICES-1:0][1:0]          mode;
  logic [SLICES-1:0][32:0]         in_a;
  logic [SLICES-1:0][32:0]         in_b;
  logic [SLICES-1:0][SIDE_BITS-1:0] m1_side;
  logic [SLICES-1:0][SIDE_BITS-1:0] m2_side;
  logic [SLICES-1:0][SIDE_BITS-1:0] m3_side;
  logic [SLICES-1:0][SIDE_BITS-1:0] ac_side;
  logic [SLICES-1:0][31:0]         m1_addend;
  logic [SLICES-1:0][31:0]         m2_addend;
  logic [SLICES-1:0][31:0]         m3_addend;
  logic [SLICES-1:0][31:0]         ac_addend;
  logic [SLICES-1:0][31:0]         m3_addend_next;
  logic [SLICES-1:0][31:0]         ac_addend_next;

  logic [SLICES-1:0]               slice_ac_valid;
  logic [SLICES-1:0][63:0]         slice_product;
  logic [SLICES-1:0][31:0]         element_result;
  logic [SLICES-1:0][3:0][63:0]    dot_rows;
  logic [SLICES-1:0]               ac_writes;
  logic [SLICES-1:0]               ac_dot;
  logic [SLICES-1:0]               ac_clear;
  logic [SLICES-1:0]               ac_done;
  logic [SLICES-1:0]               ac_accread_valid;

  logic                            result_valid_next;
  logic [3:0]                      bank_write_q;
  logic [3:0]                      bank_write_next;

  function automatic logic [31:0] lane_add(input logic [31:0] x, input logic [31:0] y, input logic [1:0] width);
    logic [34:0] sum;
    logic        join_byte;
    logic        join_half;

    // a one in a spacer bit carries across the lane edge, a zero stops it
    join_byte = (width != 2'd1);
    join_half = (width == 2'd3) | (width == 2'd0);
    sum = {x[31:24], join_byte, x[23:16], join_half, x[15:8], join_byte, x[7:0]}
        + {y[31:24], 1'b0, y[23:16], 1'b0, y[15:8], 1'b0, y[7:0]};
    return {sum[34:27], sum[25:18], sum[16:9], sum[7:0]};
  endfunction

  function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] majority;

    majority = (x & y) | (x & z) | (y & z);
    return {x ^ y ^ z, majority[62:0], 1'b0};
  endfunction

  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // scalar input register
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      scalar_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
    end else begin
      scalar_valid_q <= mul_valid & ready_q;
      operand_valid_q <= scalar_valid_q;
    end
  end

  // the ready flop takes rst_n one edge ahead of the unit
  always_ff @(posedge control_clk) begin
    ready_q <= pin_rst_n;
  end

  vex_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  // the operands are held at zero while mul_valid is low, so that what the core drives on an idle
  // port stops at the port. No register foretells a request, so the hold is the port valid,
  // which already enables this gate
  always_ff @(posedge scalar_clk) begin
    scalar_op_q <= mul_op & {2{mul_valid}};
    scalar_a_q <= mul_a & {32{mul_valid}};
    scalar_b_q <= mul_b & {32{mul_valid}};
  end

  // scalar operand register, 33-bit with the extension of mul_op
  vex_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (scalar_valid_q),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_q <= {scalar_a_q[31] & ((scalar_op_q == SCALAR_MULH) | (scalar_op_q == SCALAR_MULHSU)), scalar_a_q};
    operand_b_q <= {scalar_b_q[31] & (scalar_op_q == SCALAR_MULH), scalar_b_q};
    operand_high_q <= (scalar_op_q != SCALAR_MUL);
  end

  assign mul_ready = ready_q;
  assign scalar_pending = scalar_valid_q;

  // slice lanes
  for (genvar j = 0; j < SLICES; j++) begin : g_lane
    logic product_valid_q;
    logic [1:0] mode_q;
    logic [32:0] in_a_q;
    logic [32:0] in_b_q;
    logic [OPERATION_BITS-1:0] m1_operation_q;
    logic [OPERATION_BITS-1:0] m2_operation_q;
    logic [OPERATION_BITS-1:0] m3_operation_q;
    logic [OPERATION_BITS-1:0] ac_operation_q;
    logic [SIDE_BITS-1:OPERATION_BITS] m1_side_q;
    logic [SIDE_BITS-1:OPERATION_BITS] m2_side_q;
    logic [SIDE_BITS-1:OPERATION_BITS] m3_side_q;
    logic [SIDE_BITS-1:OPERATION_BITS] ac_side_q;
    logic m1_first_q;
    logic m2_first_q;
    logic m3_first_q;
    logic [31:0] m1_addend_q;
    logic [31:0] m2_addend_q;
    logic [31:0] m3_addend_q;
    logic [31:0] ac_addend_q;
    logic                 input_clk;
    logic                 m1_clk;
    logic                 m2_clk;
    logic                 m3_clk;
    logic                 ac_clk;
    logic                 m1_operation_clk;
    logic                 m2_operation_clk;
    logic                 m3_operation_clk;
    logic                 ac_operation_clk;
    logic                 addend_m1_clk;
    logic                 addend_m2_clk;
    logic                 addend_m3_clk;
    logic                 addend_ac_clk;
    logic                 pick;
    logic                 vector_valid;
    logic                 scalar_here;
    logic                 enter;
    logic                 first;
    logic                 slot_change;
    logic                 product_next;
    logic [SIDE_BITS-1:0] side_next;
    logic [32:0]          a_next;
    logic [32:0]          b_next;
    logic [1:0]           mode_next;
    logic [31:0]          vector_a;
    logic [31:0]          vector_b;
    logic [2:0]           vector_vd;
    logic [1:0]           vector_beat;
    logic                 operand_pass;
    logic [31:0]          vector_c;
    logic                 bypass_hit;
    logic [31:0]          bypass_data;
    logic [31:0]          addend_next;
    logic [1:0]           ac_width;
    logic [63:0]          product;
    logic [31:0]          low_half;

    // with one slice either slot may feed it, never both in one cycle
    assign pick = (SLICES == 2) ? 1'(j) : beat_valid[1];
    assign vector_valid = (SLICES == 2) ? beat_valid[j] : (|beat_valid);
    assign scalar_here = (j == 0) & operand_valid_q;

    // operand selects
    // slice 1 holds its slot's reads at zero while it has no beat, since that slot's ALU beats
    // change them in every cycle. Slice 0 passes them, because it also takes the scalar operands
    // and its own selects lie on the multiplier_bank family's worst path
    assign operand_pass = (j == 0) | vector_valid;
    assign vector_a = beat_a[32 * pick +: 32] & {32{operand_pass}};
    assign vector_b = beat_b[32 * pick +: 32] & {32{operand_pass}};
    assign vector_c = beat_c[32 * pick +: 32] & {32{operand_pass}};
    assign vector_vd = beat_vd[3 * pick +: 3] & {3{operand_pass}};
    assign vector_beat = beat_index[2 * pick +: 2] & {2{operand_pass}};

    // entry into M1
    assign enter = vector_valid | scalar_here;
    assign product_next = scalar_here | (vector_valid & ~beat_accread[pick]);
    assign a_next = scalar_here ? operand_a_q : {vector_a[31], vector_a};
    assign b_next = scalar_here ? operand_b_q : {vector_b[31], vector_b};
    assign mode_next = scalar_here ? WIDTH_32 : beat_width[2 * pick +: 2];

    always_comb begin
      side_next = '0;
      side_next[SIDE_SCALAR] = scalar_here;
      side_next[SIDE_MUL] = ~scalar_here & beat_mul[pick];
      side_next[SIDE_MAC] = ~scalar_here & beat_mac[pick];
      side_next[SIDE_DOT] = ~scalar_here & beat_dot[pick];
      side_next[SIDE_ACCREAD] = ~scalar_here & beat_accread[pick];
      side_next[SIDE_OPTION] = scalar_here ? operand_high_q : beat_option[pick];
      side_next[SIDE_LAST] = beat_last[pick];
      side_next[SIDE_VD +: 3] = vector_vd;
      side_next[SIDE_BEAT +: 2] = vector_beat;
      side_next[SIDE_WIDTH +: 2] = mode_next;
      side_next[SIDE_TRACKER +: 3] = beat_tracker[3 * pick +: 3];
    end

    // mac addend, taken from AC when that beat writes the same register beat
    always_comb begin
      bypass_hit = 1'b0;
      bypass_data = 32'd0;
      for (int i = 0; i < SLICES; i++) begin
        if (operand_pass && ac_writes[i] && (ac_side[i][SIDE_VD +: 3] == vector_vd) && (ac_side[i][SIDE_BEAT +: 2] == vector_beat)) begin
          bypass_hit = 1'b1;
          bypass_data = element_result[i];
        end
      end
    end

    assign addend_next = bypass_hit ? bypass_data : vector_c;

    // multiplier input registers, zero while no product is in M1
    vex_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (product_next | product_valid[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        product_valid_q <= 1'b0;
      end else begin
        product_valid_q <= product_next;
      end
    end

    always_ff @(posedge input_clk) begin
      mode_q <= product_next ? mode_next : 2'd0;
      in_a_q <= product_next ? a_next : 33'd0;
      in_b_q <= product_next ? b_next : 33'd0;
    end

    // stage valids
    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        m1_valid_q[j] <= 1'b0;
        m2_valid_q[j] <= 1'b0;
        m3_valid_q[j] <= 1'b0;
        ac_valid_q[j] <= 1'b0;
      end else begin
        m1_valid_q[j] <= enter;
        m2_valid_q[j] <= m1_valid_q[j];
        m3_valid_q[j] <= m2_valid_q[j];
        ac_valid_q[j] <= m3_valid_q[j];
      end
    end

    // side-band stages, beat fields
    vex_clock_gate u_m1_gate (.clk(clk), .enable(enter), .test_enable(scan_en), .gated_clk(m1_clk));
    vex_clock_gate u_m2_gate (.clk(clk), .enable(m1_valid_q[j]), .test_enable(scan_en), .gated_clk(m2_clk));
    vex_clock_gate u_m3_gate (.clk(clk), .enable(m2_valid_q[j]), .test_enable(scan_en), .gated_clk(m3_clk));
    vex_clock_gate u_ac_gate (.clk(clk), .enable(m3_valid_q[j]), .test_enable(scan_en), .gated_clk(ac_clk));

    always_ff @(posedge m1_clk) begin
      m1_side_q <= side_next[SIDE_BITS-1:OPERATION_BITS];
      m1_first_q <= first;
    end

    always_ff @(posedge m2_clk) begin
      m2_side_q <= m1_side_q;
      m2_first_q <= m1_first_q;
    end

    always_ff @(posedge m3_clk) begin
      m3_side_q <= m2_side_q;
      m3_first_q <= m2_first_q;
    end

    always_ff @(posedge ac_clk) begin
      ac_side_q <= m3_side_q;
    end

    // side-band stages, operation fields
    // a beat marked first reloads them, and every later beat of its operation finds them in
    // place. A scalar beat, the vector beat after it and, with one slice, a beat of the other
    // slot also count as first
    if (SLICES == 1) begin : g_shared_slice
      logic m1_pick_q;

      always_ff @(posedge m1_clk) begin
        m1_pick_q <= pick;
      end

      assign slot_change = (pick != m1_pick_q);
    end else begin : g_own_slice
      assign slot_change = 1'b0;
    end

    assign first = scalar_here | m1_operation_q[SIDE_SCALAR] | (vector_beat == 2'd0) | slot_change;

    vex_clock_gate u_m1_operation_gate (
      .clk         (clk),
      .enable      (enter & first),
      .test_enable (scan_en),
      .gated_clk   (m1_operation_clk)
    );
    vex_clock_gate u_m2_operation_gate (
      .clk         (clk),
      .enable      (m1_valid_q[j] & m1_first_q),
      .test_enable (scan_en),
      .gated_clk   (m2_operation_clk)
    );
    vex_clock_gate u_m3_operation_gate (
      .clk         (clk),
      .enable      (m2_valid_q[j] & m2_first_q),
      .test_enable (scan_en),
      .gated_clk   (m3_operation_clk)
    );
    vex_clock_gate u_ac_operation_gate (
      .clk         (clk),
      .enable      (m3_valid_q[j] & m3_first_q),
      .test_enable (scan_en),
      .gated_clk   (ac_operation_clk)
    );

    always_ff @(posedge m1_operation_clk) begin
      m1_operation_q <= side_next[OPERATION_BITS-1:0];
    end

    always_ff @(posedge m2_operation_clk) begin
      m2_operation_q <= m1_operation_q;
    end

    always_ff @(posedge m3_operation_clk) begin
      m3_operation_q <= m2_operation_q;
    end

    always_ff @(posedge ac_operation_clk) begin
      ac_operation_q <= m3_operation_q;
    end

    // addend stages, clocked for mac beats alone
    vex_clock_gate u_addend_m1_gate (
      .clk         (clk),
      .enable      (vector_valid & beat_mac[pick]),
      .test_enable (scan_en),
      .gated_clk   (addend_m1_clk)
    );
    vex_clock_gate u_addend_m2_gate (
      .clk         (clk),
      .enable      (m1_valid_q[j] & m1_side[j][SIDE_MAC]),
      .test_enable (scan_en),
      .gated_clk   (addend_m2_clk)
    );
    vex_clock_gate u_addend_m3_gate (
      .clk         (clk),
      .enable      (m2_valid_q[j] & m2_side[j][SIDE_MAC]),
      .test_enable (scan_en),
      .gated_clk   (addend_m3_clk)
    );
    vex_clock_gate u_addend_ac_gate (
      .clk         (clk),
      .enable      (m3_valid_q[j] & m3_side[j][SIDE_MAC]),
      .test_enable (scan_en),
      .gated_clk   (addend_ac_clk)
    );

    always_ff @(posedge addend_m1_clk) begin
      m1_addend_q <= addend_next;
    end

    always_ff @(posedge addend_m2_clk) begin
      m2_addend_q <= m1_addend[j];
    end

    always_ff @(posedge addend_m3_clk) begin
      m3_addend_q <= m3_addend_next[j];
    end

    always_ff @(posedge addend_ac_clk) begin
      ac_addend_q <= ac_addend_next[j];
    end

    // AC: low half of each lane, element add or dot term
    assign product = slice_product[j];
    assign ac_width = ac_side[j][SIDE_WIDTH +: 2];

    always_comb begin
      case (ac_width)
        2'd1: low_half = {product[55:48], product[39:32], product[23:16], product[7:0]};
        2'd2: low_half = {product[47:32], product[15:0]};
        default: low_half = product[31:0];
      endcase
    end

    assign element_result[j] = ac_side[j][SIDE_MAC] ? lane_add(ac_addend[j], low_half, ac_width) : low_half;

    // dot terms as rows of one sum, so that the lanes and the accumulator share one carry-save tree
    // the rows are zero outside dot beats, so the compressors stay still while the slice forms
    // element products. ac_dot comes from AC's own registers and joins the width select
    always_comb begin
      dot_rows[j] = '0;
      if (ac_dot[j]) begin
        case (ac_width)
          2'd1: begin
            dot_rows[j][0] = 64'(signed'(product[15:0]));
            dot_rows[j][1] = 64'(signed'(product[31:16]));
            dot_rows[j][2] = 64'(signed'(product[47:32]));
            dot_rows[j][3] = 64'(signed'(product[63:48]));
          end
          2'd2: begin
            dot_rows[j][0] = 64'(signed'(product[31:0]));
            dot_rows[j][1] = 64'(signed'(product[63:32]));
          end
          default: begin
            dot_rows[j][0] = product;
          end
        endcase
      end
    end

    assign ac_writes[j] = ac_valid_q[j] & (ac_side[j][SIDE_MUL] | ac_side[j][SIDE_MAC]);
    assign ac_dot[j] = ac_valid_q[j] & ac_side[j][SIDE_DOT];
    assign ac_clear[j] = ac_dot[j] & ac_side[j][SIDE_OPTION];
    assign ac_accread_valid[j] = ac_side[j][SIDE_ACCREAD];
    assign ac_done[j] = ac_valid_q[j] & ac_side[j][SIDE_LAST] & ~ac_side[j][SIDE_SCALAR];

    // per-lane views
    assign product_valid[j] = product_valid_q;
    assign mode[j] = mode_q;
    assign in_a[j] = in_a_q;
    assign in_b[j] = in_b_q;
    assign m1_side[j] = {m1_side_q, m1_operation_q};
    assign m2_side[j] = {m2_side_q, m2_operation_q};
    assign m3_side[j] = {m3_side_q, m3_operation_q};
    assign ac_side[j] = {ac_side_q, ac_operation_q};
    assign m1_addend[j] = m1_addend_q;
    assign m2_addend[j] = m2_addend_q;
    assign m3_addend[j] = m3_addend_q;
    assign ac_addend[j] = ac_addend_q;
  end

  // slices
  vex_mul_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (product_valid[0]),
    .mode       (mode[0]),
    .a          (in_a[0]),
    .b          (in_b[0]),
    .ac_valid   (slice_ac_valid[0]),
    .ac_product (slice_product[0])
  );

  if (SLICES == 2) begin : g_second
    vex_mul_slice u_slice1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (product_valid[SLICES-1]),
      .mode       (mode[SLICES-1]),
      .a          (in_a[SLICES-1]),
      .b          (in_b[SLICES-1]),
      .ac_valid   (slice_ac_valid[SLICES-1]),
      .ac_product (slice_product[SLICES-1])
    );
  end

  // chained mac forward
  // each slice holds for one cycle the beat that its AC wrote. A mac issued while the owner of its
  // addend was in M1 takes that register at the end of its own M3, and one issued with the owner in
  // M2 at the end of its own M2
  if (SLICES == 2) begin : g_forward
    logic [1:0][31:0] slice_result;

    for (genvar i = 0; i < 2; i++) begin : g_slice
      logic        slice_result_clk;
      logic [31:0] slice_result_q;
      logic        m1_forward_m2_q;
      logic        m1_forward_m3_q;
      logic        m1_forward_slice_q;
      logic        m2_forward_m2_q;
      logic        m2_forward_m3_q;
      logic        m2_forward_slice_q;
      logic        m3_forward_m3_q;
      logic        m3_forward_slice_q;

      vex_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (ac_writes[i]),
        .test_enable (scan_en),
        .gated_clk   (slice_result_clk)
      );

      always_ff @(posedge slice_result_clk) begin
        slice_result_q <= element_result[i];
      end

      assign slice_result[i] = slice_result_q;

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          m1_forward_m2_q <= 1'b0;
          m1_forward_m3_q <= 1'b0;
          m1_forward_slice_q <= 1'b0;
          m2_forward_m2_q <= 1'b0;
          m2_forward_m3_q <= 1'b0;
          m2_forward_slice_q <= 1'b0;
          m3_forward_m3_q <= 1'b0;
          m3_forward_slice_q <= 1'b0;
        end else begin
          m1_forward_m2_q <= beat_valid[i] & beat_forward_m2[i];
          m1_forward_m3_q <= beat_valid[i] & beat_forward_m3[i];
          m1_forward_slice_q <= beat_forward_slice[i];
          m2_forward_m2_q <= m1_forward_m2_q;
          m2_forward_m3_q <= m1_forward_m3_q;
          m2_forward_slice_q <= m1_forward_slice_q;
          m3_forward_m3_q <= m2_forward_m3_q;
          m3_forward_slice_q <= m2_forward_slice_q;
        end
      end

      // addend select, the carried value or either slice's result
      always_comb begin
        case ({m2_forward_m2_q, m2_forward_slice_q})
          2'b10: m3_addend_next[i] = slice_result[0];
          2'b11: m3_addend_next[i] = slice_result[1];
          default: m3_addend_next[i] = m2_addend[i];
        endcase
      end

      always_comb begin
        case ({m3_forward_m3_q, m3_forward_slice_q})
          2'b10: ac_addend_next[i] = slice_result[0];
          2'b11: ac_addend_next[i] = slice_result[1];
          default: ac_addend_next[i] = m3_addend[i];
        endcase
      end
    end
  end else begin : g_no_forward
    assign m3_addend_next = m2_addend;
    assign ac_addend_next = m3_addend;

    property no_forward;
      @(posedge clk) disable iff (!rst_n) {beat_forward_m2, beat_forward_m3, beat_forward_slice} == 6'd0;
    endproperty
    assert property (no_forward);
  end

  // bank writes, at most one slice per bank
  // the enables are registered from M3 so that the load buffer sees port B taken early in the cycle
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      bank_write_q <= 4'd0;
    end else begin
      bank_write_q <= bank_write_next;
    end
  end

  always_comb begin
    bank_write_next = 4'd0;
    write_addr = 12'd0;
    write_data = 128'd0;
    for (int i = 0; i < SLICES; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (m3_valid_q[i] && (m3_side[i][SIDE_MUL] || m3_side[i][SIDE_MAC]) && (m3_side[i][SIDE_BEAT +: 2] == 2'(k))) begin
          bank_write_next[k] = 1'b1;
        end
        if (ac_writes[i] && (ac_side[i][SIDE_BEAT +: 2] == 2'(k))) begin
          write_addr[3 * k +: 3] = ac_side[i][SIDE_VD +: 3];
          write_data[32 * k +: 32] = element_result[i];
        end
      end
    end
  end

  assign write_enable = bank_write_q;

  // accumulator
  // acc is held as a carry-save pair, so a dot beat adds its lanes without a carry-propagate adder.
  // The pair is summed only where acc is read. A clearing dot beat is older than any dot beat beside
  // it in AC, so the clear comes first
  always_comb begin
    accumulator_sum_next = (|ac_clear) ? 64'd0 : accumulator_sum_q;
    accumulator_carry_next = (|ac_clear) ? 64'd0 : accumulator_carry_q;
    for (int i = 0; i < SLICES; i++) begin
      // with one slice the accumulator gate alone decides, so its rows need no mask
      if (ac_dot[i] || (SLICES == 1)) begin
        {row_sum, row_carry} = compress(dot_rows[i][0], dot_rows[i][1], dot_rows[i][2]);
        {row_sum, row_carry} = compress(row_sum, row_carry, dot_rows[i][3]);
        {accumulator_sum_next, accumulator_carry_next} = compress(accumulator_sum_next, accumulator_carry_next, row_sum);
        {accumulator_sum_next, accumulator_carry_next} = compress(accumulator_sum_next, accumulator_carry_next, row_carry);
      end
    end
  end

  vex_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((|ac_dot) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n) begin
      accumulator_sum_q <= 64'd0;
      accumulator_carry_q <= 64'd0;
    end else begin
      accumulator_sum_q <= accumulator_sum_next;
      accumulator_carry_q <= accumulator_carry_next;
    end
  end

  // completion of vector multiply operations
  always_comb begin
    done = 1'b0;
    done_index = 3'd0;
    accread_next = 1'b0;
    accread_index_next = 3'd0;
    accread_high_next = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      if (ac_done[i] && !ac_side[i][SIDE_ACCREAD]) begin
        done = 1'b1;
        done_index = ac_side[i][SIDE_TRACKER +: 3];
      end
      if (ac_done[i] && ac_side[i][SIDE_ACCREAD]) begin
        accread_next = 1'b1;
        accread_index_next = ac_side[i][SIDE_TRACKER +: 3];
        accread_high_next = ac_side[i][SIDE_OPTION];
      end
    end
  end

  // an accumulator read takes its value one cycle after AC. No dot beat shares AC with it, so the
  // carry-save pair still holds the value it would have read in AC, and the carry-propagate add
  // gets a cycle of its own
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      accread_q <= 1'b0;
    end else begin
      accread_q <= accread_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (accread_next) begin
      accread_index_q <= accread_index_next;
      accread_high_q <= accread_high_next;
    end
  end

  // read adder inputs
  // the pair changes with every dot beat, so the adder's inputs are held at zero in every cycle
  // without a read in the stage, which keeps the adder and the tracker's data selects still
  assign read_sum = accumulator_sum_q & {64{accread_q}};
  assign read_carry = accumulator_carry_q & {64{accread_q}};
  assign accumulator = read_sum + read_carry;

  assign accread_done = accread_q;
  assign accread_index = accread_index_q;
  assign accread_data = accread_high_q ? accumulator[63:32] : accumulator[31:0];

  // scalar result register
  assign result_valid_next = ac_valid_q[0] & ac_side[0][SIDE_SCALAR];

  vex_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid_next | result_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_q <= 32'd0;
    end else begin
      result_valid_q <= result_valid_next;
      result_q <= result_valid_next ? (ac_side[0][SIDE_OPTION] ? slice_product[0][63:32] : slice_product[0][31:0]) : 32'd0;
    end
  end

  // the slices see a product in exactly the beats that carry one
  property product_alignment;
    @(posedge clk) disable iff (!rst_n) slice_ac_valid == (ac_valid_q & ~ac_accread_valid);
  endproperty
  assert property (product_alignment);

  property accread_alone;
    @(posedge clk) disable iff (!rst_n) accread_next |-> ~(|ac_dot);
  endproperty
  assert property (accread_alone);

  assign mul_result_valid = result_valid_q;
  assign mul_result = result_q;

endmodule
