module vex_beat_alu (
  input  logic [3:0]  func,
  input  logic [1:0]  width,
  input  logic        saturate,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [3:0] FUNC_ADD       = 4'd0;
  localparam logic [3:0] FUNC_SUB       = 4'd1;
  localparam logic [3:0] FUNC_CMPEQ     = 4'd2;
  localparam logic [3:0] FUNC_CMPLT     = 4'd3;
  localparam logic [3:0] FUNC_CMPGT     = 4'd4;
  localparam logic [3:0] FUNC_MIN       = 4'd5;
  localparam logic [3:0] FUNC_MAX       = 4'd6;
  localparam logic [3:0] FUNC_SLL       = 4'd7;
  localparam logic [3:0] FUNC_SRL       = 4'd8;
  localparam logic [3:0] FUNC_SRA       = 4'd9;
  localparam logic [3:0] FUNC_SRA_ROUND = 4'd10;
  localparam logic [3:0] FUNC_AND       = 4'd11;
  localparam logic [3:0] FUNC_OR        = 4'd12;
  localparam logic [3:0] FUNC_XOR       = 4'd13;
  localparam logic [3:0] FUNC_ANDN      = 4'd14;

  // lane layout, width 0 taken as 32 bits
  logic       lanes8;
  logic       lanes16;
  logic [3:0] lane_start;
  logic [3:0] lane_end;

  assign lanes8 = (width == 2'd1);
  assign lanes16 = (width == 2'd2);
  assign lane_start = lanes8 ? 4'b1111 : (lanes16 ? 4'b0101 : 4'b0001);
  assign lane_end = lanes8 ? 4'b1111 : (lanes16 ? 4'b1010 : 4'b1000);

  function automatic logic same_lane(int position, int other, logic is8, logic is16);
    if (other < 0 || other > 31) begin
      return 1'b0;
    end
    if (is8) begin
      return position / 8 == other / 8;
    end
    if (is16) begin
      return position / 16 == other / 16;
    end
    return 1'b1;
  endfunction

  // per-byte copies of the lane sign and shift amount
  logic [3:0]      lane_sign;
  logic [3:0][4:0] amount;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lanes8) begin
        lane_sign[k] = a[8 * k + 7];
        amount[k] = {2'b00, b[8 * k +: 3]};
      end else if (lanes16) begin
        lane_sign[k] = a[16 * (k / 2) + 15];
        amount[k] = {1'b0, b[16 * (k / 2) +: 4]};
      end else begin
        lane_sign[k] = a[31];
        amount[k] = b[4:0];
      end
    end
  end

  // right shifter, logical or arithmetic
  logic        arithmetic;
  logic [31:0] shift_right;
  logic [63:0] right_stage_in;

  assign arithmetic = (func != FUNC_SRL);

  always_comb begin
    shift_right = a;
    right_stage_in = '0;
    for (int stage = 0; stage < 5; stage++) begin
      right_stage_in = {32'b0, shift_right};
      for (int i = 0; i < 32; i++) begin
        if (amount[i / 8][stage]) begin
          if (same_lane(i, i + (1 << stage), lanes8, lanes16)) begin
            shift_right[i] = right_stage_in[i + (1 << stage)];
          end else begin
            shift_right[i] = arithmetic & lane_sign[i / 8];
          end
        end
      end
    end
  end

  // left shifter
  logic [31:0] shift_left;
  logic [63:0] left_stage_in;

  always_comb begin
    shift_left = a;
    left_stage_in = '0;
    for (int stage = 0; stage < 5; stage++) begin
      left_stage_in = {shift_left, 32'b0};
      for (int i = 0; i < 32; i++) begin
        if (amount[i / 8][stage]) begin
          if (same_lane(i, i - (1 << stage), lanes8, lanes16)) begin
            shift_left[i] = left_stage_in[32 + i - (1 << stage)];
          end else begin
            shift_left[i] = 1'b0;
          end
        end
      end
    end
  end

  // sll overflows when a bit of a ^ sign lies in the top s + 1 bits of its lane
  logic [31:0] sign_change;
  logic [31:0] change_above;
  logic [3:0]  byte_change;
  logic [3:0]  change_select;
  logic [3:0]  shift_overflow;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sign_change[i] = a[i] ^ lane_sign[i / 8];
    end
    for (int k = 0; k < 4; k++) begin
      byte_change[k] = |sign_change[8 * k +: 8];
    end
    for (int i = 0; i < 32; i++) begin
      change_above[i] = |(sign_change[8 * (i / 8) +: 8] >> (i % 8));
      for (int k = 0; k < 4; k++) begin
        if (k > i / 8 && same_lane(8 * k, i, lanes8, lanes16)) begin
          change_above[i] = change_above[i] | byte_change[k];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      change_select[k] = change_above[8 * k + 7 - int'(amount[k][2:0])];
    end
    for (int k = 0; k < 4; k++) begin
      if (lanes8) begin
        shift_overflow[k] = change_select[k];
      end else if (lanes16) begin
        shift_overflow[k] = amount[k][3] ? change_select[k & 2] : change_select[k | 1];
      end else begin
        shift_overflow[k] = change_select[3 - amount[k][4:3]];
      end
    end
  end

  // sra_round adds bit s - 1 of the lane, or nothing when s is 0
  logic [3:0][7:0] round_source;
  logic [3:0]      byte_round;
  logic [3:0]      round_bit;

  always_comb begin
    round_source[0] = {a[6:0], 1'b0};
    for (int k = 1; k < 4; k++) begin
      round_source[k] = {a[8 * k +: 7], a[8 * k - 1] && !lane_start[k]};
    end
    for (int k = 0; k < 4; k++) begin
      byte_round[k] = round_source[k][amount[k][2:0]];
    end
    for (int k = 0; k < 4; k++) begin
      if (lanes8) begin
        round_bit[k] = byte_round[k];
      end else if (lanes16) begin
        round_bit[k] = amount[k][3] ? byte_round[k | 1] : byte_round[k & 2];
      end else begin
        round_bit[k] = byte_round[amount[k][4:3]];
      end
    end
  end

  // shared adder, carries cut at lane starts
  logic        subtract;
  logic [31:0] adder_x;
  logic [31:0] adder_y;
  logic [3:0]  carry_in;
  logic [34:0] gapped_x;
  logic [34:0] gapped_y;
  logic [34:0] gapped_sum;
  logic [31:0] sum;

  assign subtract = (func == FUNC_SUB) || (func == FUNC_CMPLT) || (func == FUNC_CMPGT) || (func == FUNC_MIN) || (func == FUNC_MAX);

  always_comb begin
    if (func == FUNC_SRA_ROUND) begin
      adder_x = shift_right;
      adder_y = '0;
      carry_in = round_bit;
    end else if (subtract) begin
      adder_x = a;
      adder_y = ~b;
      carry_in = 4'b1111;
    end else begin
      adder_x = a;
      adder_y = b;
      carry_in = 4'b0000;
    end
  end

  // a gap bit between bytes either passes the carry on or, at a lane start, replaces it with the lane's carry in
  always_comb begin
    gapped_x = {adder_x[31:24], 1'b0, adder_x[23:16], 1'b0, adder_x[15:8], 1'b0, adder_x[7:0]};
    gapped_y = {adder_y[31:24], 1'b0, adder_y[23:16], 1'b0, adder_y[15:8], 1'b0, adder_y[7:0]};
    for (int k = 1; k < 4; k++) begin
      gapped_x[9 * k - 1] = !lane_start[k] || carry_in[k];
      gapped_y[9 * k - 1] = lane_start[k] && carry_in[k];
    end
  end

  assign gapped_sum = gapped_x + gapped_y + {34'b0, carry_in[0]};
  assign sum = {gapped_sum[34:27], gapped_sum[25:18], gapped_sum[16:9], gapped_sum[7:0]};

  // lane flags at the top byte of each lane
  logic [3:0] byte_equal;
  logic [3:0] top_overflow;
  logic [3:0] top_less;
  logic [3:0] top_equal;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_equal[k] = (a[8 * k +: 8] == b[8 * k +: 8]);
      top_overflow[k] = (adder_x[8 * k + 7] == adder_y[8 * k + 7]) && (sum[8 * k + 7] != adder_x[8 * k + 7]);
      top_less[k] = sum[8 * k + 7] ^ top_overflow[k];
    end
    if (lanes8) begin
      top_equal = byte_equal;
    end else if (lanes16) begin
      top_equal = {byte_equal[3] & byte_equal[2], 1'b0, byte_equal[1] & byte_equal[0], 1'b0};
    end else begin
      top_equal = {&byte_equal, 3'b000};
    end
  end

  // spread each lane flag over its bytes
  logic [3:0] add_overflow;
  logic [3:0] less;
  logic [3:0] equal;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lanes8) begin
        add_overflow[k] = top_overflow[k];
        less[k] = top_less[k];
        equal[k] = top_equal[k];
      end else if (lanes16) begin
        add_overflow[k] = top_overflow[k | 1];
        less[k] = top_less[k | 1];
        equal[k] = top_equal[k | 1];
      end else begin
        add_overflow[k] = top_overflow[3];
        less[k] = top_less[3];
        equal[k] = top_equal[3];
      end
    end
  end

  // saturated value, towards the sign of a
  logic [31:0] saturated;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      saturated[8 * k +: 8] = {lane_end[k] ? lane_sign[k] : !lane_sign[k], {7{!lane_sign[k]}}};
    end
  end

  // result select
  always_comb begin
    result = '0;
    for (int k = 0; k < 4; k++) begin
      case (func)
        FUNC_ADD, FUNC_SUB: result[8 * k +: 8] = (saturate && add_overflow[k]) ? saturated[8 * k +: 8] : sum[8 * k +: 8];
        FUNC_CMPEQ:         result[8 * k +: 8] = {8{equal[k]}};
        FUNC_CMPLT:         result[8 * k +: 8] = {8{less[k]}};
        FUNC_CMPGT:         result[8 * k +: 8] = {8{!less[k] && !equal[k]}};
        FUNC_MIN:           result[8 * k +: 8] = less[k] ? a[8 * k +: 8] : b[8 * k +: 8];
        FUNC_MAX:           result[8 * k +: 8] = less[k] ? b[8 * k +: 8] : a[8 * k +: 8];
        FUNC_SLL:           result[8 * k +: 8] = (saturate && shift_overflow[k]) ? saturated[8 * k +: 8] : shift_left[8 * k +: 8];
        FUNC_SRL, FUNC_SRA: result[8 * k +: 8] = shift_right[8 * k +: 8];
        FUNC_SRA_ROUND:     result[8 * k +: 8] = sum[8 * k +: 8];
        FUNC_AND:           result[8 * k +: 8] = a[8 * k +: 8] & b[8 * k +: 8];
        FUNC_OR:            result[8 * k +: 8] = a[8 * k +: 8] | b[8 * k +: 8];
        FUNC_XOR:           result[8 * k +: 8] = a[8 * k +: 8] ^ b[8 * k +: 8];
        FUNC_ANDN:          result[8 * k +: 8] = a[8 * k +: 8] & ~b[8 * k +: 8];
        default:            result[8 * k +: 8] = 8'h00;
      endcase
    end
  end

endmodule
