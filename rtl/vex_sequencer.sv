module vex_sequencer
  import vex_pkg::*;
#(
  parameter int MUL_SLICES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // decoded operation
  input  logic         decode_offer,
  input  logic         decode_alu,
  input  logic         decode_mul,
  input  logic         decode_mac,
  input  logic         decode_dot,
  input  logic         decode_accread,
  input  logic         decode_load,
  input  logic         decode_store,
  input  logic [3:0]   decode_function,
  input  logic [1:0]   decode_width,
  input  logic         decode_saturate,
  input  logic [2:0]   decode_vd,
  input  logic [2:0]   decode_read_a,
  input  logic [2:0]   decode_vs2,
  input  logic         decode_use_scalar,
  input  logic         decode_option,
  input  logic [15:0]  decode_mask,
  input  logic [31:0]  decode_scalar,
  input  logic [2:0]   tracker_tail,
  output logic         slot_take,

  // bank ports, four banks side by side
  output logic [11:0]  bank_read_addr_0,
  output logic [11:0]  bank_read_addr_1,
  output logic [11:0]  bank_read_addr_2,
  input  logic [127:0] bank_read_data_0,
  input  logic [127:0] bank_read_data_1,
  input  logic [127:0] bank_read_data_2,
  output logic [3:0]   bank_write_a_enable,
  output logic [11:0]  bank_write_a_addr,
  output logic [127:0] bank_write_a_data,

  // scoreboard writes from the load buffer
  input  logic [31:0]  load_clear_now,

  // multiply beats in RD, one lane per slot
  input  logic         scalar_pending,
  output logic [1:0]   mul_valid,
  output logic [1:0]   mul_kind_mul,
  output logic [1:0]   mul_kind_mac,
  output logic [1:0]   mul_kind_dot,
  output logic [1:0]   mul_kind_accread,
  output logic [3:0]   mul_width,
  output logic [5:0]   mul_vd,
  output logic [3:0]   mul_beat,
  output logic [5:0]   mul_tracker,
  output logic [1:0]   mul_last,
  output logic [1:0]   mul_option,
  output logic [63:0]  mul_a,
  output logic [63:0]  mul_b,
  output logic [63:0]  mul_c,
  output logic [1:0]   mul_forward_m2,
  output logic [1:0]   mul_forward_m3,
  output logic [1:0]   mul_forward_slice,

  // memory unit
  input  logic         reserve_room,
  input  logic [1:0]   reserve_index,
  output logic         reserve_valid,
  output logic         reserve_write,
  output logic [28:0]  reserve_address,
  output logic [15:0]  reserve_mask,
  output logic [2:0]   reserve_tracker,
  output logic [2:0]   reserve_vd,
  output logic [1:0]   load_complete,
  output logic [3:0]   load_complete_index,
  output logic [1:0]   store_fill,
  output logic [3:0]   store_fill_index,
  output logic [127:0] store_fill_data,

  // ALU completion
  output logic         alu_done,
  output logic [2:0]   alu_done_index
);

  localparam int SLICES = MUL_SLICES;

  if (SLICES != 1 && SLICES != 2) begin : g_illegal_slices
    $fatal(1, "MUL_SLICES is %0d, and only 1 or 2 slices are built", SLICES);
  end

  logic             control_clk;
  logic [7:0]       record_clk;

  // slot operation registers
  logic [1:0]       slot_alu;
  logic [1:0]       slot_mul;
  logic [1:0]       slot_mac;
  logic [1:0]       slot_dot;
  logic [1:0]       slot_accread;
  logic [1:0]       slot_load;
  logic [1:0]       slot_store;
  logic [1:0]       slot_reads_a;
  logic [1:0]       slot_reads_b;
  logic [1:0]       slot_writes;
  logic [1:0]       slot_mulpipe;
  logic [1:0]       slot_memory;
  logic [1:0][3:0]  slot_function;
  logic [1:0][1:0]  slot_width;
  logic [1:0]       slot_saturate;
  logic [1:0][2:0]  slot_vd;
  logic [1:0][2:0]  slot_read_a;
  logic [1:0][2:0]  slot_vs2;
  logic [1:0]       slot_use_scalar;
  logic [1:0]       slot_option;
  logic [1:0][15:0] slot_mask;
  logic [1:0][31:0] slot_scalar;
  logic [1:0][2:0]  slot_tracker;

  // slot state
  logic [1:0]       slot_valid_q;
  logic [1:0][1:0]  slot_beat_q;
  logic [1:0][1:0]  slot_request_q;
  logic             oldest_q;
  logic [31:0]      pending_q;
  logic [31:0][2:0] owner_stage_q;

  // RD stage
  logic [1:0]       rd_valid_q;
  logic [1:0]       rd_alu;
  logic [1:0]       rd_mul;
  logic [1:0]       rd_mac;
  logic [1:0]       rd_dot;
  logic [1:0]       rd_accread;
  logic [1:0]       rd_store;
  logic [1:0][3:0]  rd_function;
  logic [1:0][1:0]  rd_width;
  logic [1:0]       rd_saturate;
  logic [1:0][2:0]  rd_vd;
  logic [1:0][2:0]  rd_read_a;
  logic [1:0][2:0]  rd_vs2;
  logic [1:0]       rd_use_scalar;
  logic [1:0][31:0] rd_scalar;
  logic [1:0]       rd_option;
  logic [1:0][1:0]  rd_beat;
  logic [1:0][2:0]  rd_tracker;
  logic [1:0]       rd_last;
  logic [1:0][1:0]  rd_fill_index;

  // EX stage
  logic [1:0]       ex_write_q;
  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][3:0]  ex_function;
  logic [1:0][1:0]  ex_width;
  logic [1:0]       ex_saturate;
  logic [1:0][2:0]  ex_vd;
  logic [1:0][1:0]  ex_beat;
  logic [1:0][2:0]  ex_tracker;
  logic [1:0]       ex_last;
  logic [1:0][31:0] alu_result;

  // issue decision
  logic [31:0]      alu_clear_now;
  logic [31:0]      clear_now;
  logic [31:0]      pending_now;
  logic [31:0]      pending_destination;
  logic [1:0]       other_older;
  logic [1:0]       ready;
  logic [1:0]       grant;
  logic [1:0]       last_beat;
  logic [1:0]       last_grant;
  logic [1:0]       first_beat_waiting;
  logic [1:0]       load_slot;
  logic [1:0]       valid_next;
  logic [1:0]       reserve_grant;
  logic [1:0]       reserve_candidate;
  logic             reserve_select;
  logic [1:0][31:0] set_slot;
  logic [1:0][31:0] set_multiply_slot;
  logic [31:0]      set_vector;
  logic [31:0]      set_multiply;
  logic [31:0][2:0] owner_stage_next;
  logic [31:0]      owner_busy;
  logic [31:0]      owner_m3;
  logic [31:0]      owner_ac;
  logic [1:0]       forward_m2;
  logic [1:0]       forward_m3;
  logic [1:0][31:0] alu_clear_slot;
  logic             multiply_conflict;
  logic             oldest_next;

  // rd stage read data
  logic [1:0][31:0] read_data_a;
  logic [1:0][31:0] read_data_b;
  logic [1:0][31:0] read_data_c;
  logic [1:0][31:0] operand_b_next;
  logic [1:0]       operand_load;

  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // scoreboard views
  // a bit reads clear in the cycle its owner is written. Destinations and the mac addend also see
  // a multiply owner in M3 as written, because it reaches the bank (or the AC bypass) before they do
  assign clear_now = alu_clear_now | owner_ac | load_clear_now;
  assign pending_now = pending_q & ~clear_now;
  assign pending_destination = pending_now & ~owner_m3;
  assign alu_clear_now = alu_clear_slot[0] | alu_clear_slot[1];
  assign set_vector = set_slot[0] | set_slot[1];
  assign set_multiply = set_multiply_slot[0] | set_multiply_slot[1];

  // owner record
  // a claim at IS takes the bit from every older writer in flight. An older multiply beat still
  // writes the register, but only the owner's stage releases the bit
  for (genvar r = 0; r < 32; r++) begin : g_owner
    assign owner_busy[r] = (owner_stage_q[r] != STAGE_NONE);
    assign owner_m3[r] = (owner_stage_q[r] == STAGE_M3);
    assign owner_ac[r] = (owner_stage_q[r] == STAGE_AC);

    always_comb begin
      if (set_vector[r]) begin
        owner_stage_next[r] = set_multiply[r] ? STAGE_RD : STAGE_NONE;
      end else if (owner_busy[r] && !owner_ac[r]) begin
        owner_stage_next[r] = owner_stage_q[r] + 3'd1;
      end else begin
        owner_stage_next[r] = STAGE_NONE;
      end
    end
  end

  // scoreboard records, one gate per vector register
  // the gate stays open while an owner stage of the register is busy, because a multiply writer
  // must step to AC and clear its pending bit in cycles that neither issue nor write the register
  for (genvar v = 0; v < 8; v++) begin : g_record
    logic record_enable;

    assign record_enable = (|set_vector[4 * v +: 4])
                         | (|owner_busy[4 * v +: 4])
                         | (|(pending_q[4 * v +: 4] & clear_now[4 * v +: 4]))
                         | ~rst_n;

    vex_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gated_clk   (record_clk[v])
    );

    always_ff @(posedge record_clk[v]) begin
      if (!rst_n) begin
        pending_q[4 * v +: 4] <= 4'd0;
        owner_stage_q[4 * v +: 4] <= '0;
      end else begin
        pending_q[4 * v +: 4] <= (pending_q[4 * v +: 4] & ~clear_now[4 * v +: 4]) | set_vector[4 * v +: 4];
        owner_stage_q[4 * v +: 4] <= owner_stage_next[4 * v +: 4];
      end
    end
  end

  // with two slices a mac may meet the owner of its addend in M1 or M2, and then takes the addend
  // from the result register of the owner's slice
  if (SLICES == 2) begin : g_forward
    logic [31:0] owner_slice_q;

    for (genvar v = 0; v < 8; v++) begin : g_record_slice
      always_ff @(posedge record_clk[v]) begin
        owner_slice_q[4 * v +: 4] <= (owner_slice_q[4 * v +: 4] & ~set_multiply[4 * v +: 4]) | set_multiply_slot[1][4 * v +: 4];
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot_forward
      logic [4:0] addend_beat;
      logic [2:0] addend_stage;
      logic       rd_forward_m2_q;
      logic       rd_forward_m3_q;
      logic       rd_forward_slice_q;

      assign addend_beat = {slot_vd[s], slot_beat_q[s]};
      assign addend_stage = owner_stage_q[addend_beat];
      assign forward_m2[s] = slot_mac[s] & (addend_stage == STAGE_M2);
      assign forward_m3[s] = slot_mac[s] & (addend_stage == STAGE_M1);

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          rd_forward_m2_q <= 1'b0;
          rd_forward_m3_q <= 1'b0;
          rd_forward_slice_q <= 1'b0;
        end else begin
          rd_forward_m2_q <= grant[s] & forward_m2[s];
          rd_forward_m3_q <= grant[s] & forward_m3[s];
          rd_forward_slice_q <= owner_slice_q[addend_beat];
        end
      end

      assign mul_forward_m2[s] = rd_forward_m2_q;
      assign mul_forward_m3[s] = rd_forward_m3_q;
      assign mul_forward_slice[s] = rd_forward_slice_q;
    end
  end else begin : g_no_forward
    assign forward_m2 = 2'b00;
    assign forward_m3 = 2'b00;
    assign mul_forward_m2 = 2'b00;
    assign mul_forward_m3 = 2'b00;
    assign mul_forward_slice = 2'b00;
  end

  // per-slot issue conditions
  for (genvar s = 0; s < 2; s++) begin : g_issue
    localparam int OTHER = 1 - s;
    logic [1:0] beat;
    logic       hazard;
    logic       order_ok;
    logic       scalar_block;
    logic       memory_block;
    logic       accread_block;
    logic       clear_block;
    logic       addend_early;

    assign beat = slot_beat_q[s];
    assign addend_early = forward_m2[s] | forward_m3[s];
    assign hazard = (slot_reads_a[s] & pending_now[{slot_read_a[s], beat}])
                  | (slot_reads_b[s] & pending_now[{slot_vs2[s], beat}])
                  | (slot_writes[s] & pending_destination[{slot_vd[s], beat}] & ~addend_early);
    assign other_older[s] = slot_valid_q[OTHER] & (oldest_q == 1'(OTHER));
    assign order_ok = ~other_older[s] | (slot_beat_q[OTHER] > beat);
    assign scalar_block = slot_mulpipe[s] & scalar_pending & ((SLICES == 1) | (s == 0));
    assign memory_block = slot_memory[s] & (beat == 2'd0) & ~reserve_room;
    assign accread_block = slot_accread[s] & other_older[s] & slot_mulpipe[OTHER];
    assign clear_block = slot_dot[s] & slot_option[s] & (beat == 2'd0) & other_older[s] & slot_dot[OTHER];
    assign ready[s] = slot_valid_q[s] & ~hazard & order_ok & ~scalar_block & ~memory_block & ~accread_block & ~clear_block;
    assign last_beat[s] = slot_accread[s] | (beat == 2'd3);
    assign reserve_grant[s] = grant[s] & slot_memory[s] & (beat == 2'd0);

    always_comb begin
      set_slot[s] = 32'd0;
      set_slot[s][{slot_vd[s], beat}] = grant[s] & slot_writes[s];
      set_multiply_slot[s] = 32'd0;
      set_multiply_slot[s][{slot_vd[s], beat}] = grant[s] & slot_writes[s] & slot_mulpipe[s];
    end
  end

  // one slice takes one multiply beat a cycle, the older slot first
  assign multiply_conflict = (SLICES == 1) & ready[0] & ready[1] & slot_mulpipe[0] & slot_mulpipe[1];
  assign grant[0] = ready[0] & ~(multiply_conflict & other_older[0]);
  assign grant[1] = ready[1] & ~(multiply_conflict & other_older[1]);
  assign last_grant = grant & last_beat;

  // hand-over from decode, an empty slot first
  assign load_slot[0] = decode_offer & (~slot_valid_q[0] | (last_grant[0] & slot_valid_q[1]));
  assign load_slot[1] = decode_offer & ~load_slot[0] & (~slot_valid_q[1] | last_grant[1]);
  assign slot_take = |load_slot;
  assign valid_next = load_slot | (slot_valid_q & ~last_grant);

  always_comb begin
    oldest_next = oldest_q;
    if (load_slot[0]) begin
      oldest_next = valid_next[1];
    end else if (load_slot[1]) begin
      oldest_next = ~valid_next[0];
    end else if (!valid_next[oldest_q]) begin
      oldest_next = ~oldest_q;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
      oldest_q <= 1'b0;
      rd_valid_q <= 2'b00;
      ex_write_q <= 2'b00;
    end else begin
      slot_valid_q <= valid_next;
      oldest_q <= oldest_next;
      rd_valid_q <= grant;
      ex_write_q <= rd_valid_q & rd_alu;
    end
  end

  // slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic operation_clk;
    logic first_beat_clk;
    logic read_clk;
    logic operand_clk;
    logic [31:0] replicated;
    logic slot_alu_q;
    logic slot_mul_q;
    logic slot_mac_q;
    logic slot_dot_q;
    logic slot_accread_q;
    logic slot_load_q;
    logic slot_store_q;
    logic slot_reads_a_q;
    logic slot_reads_b_q;
    logic slot_writes_q;
    logic slot_mulpipe_q;
    logic slot_memory_q;
    logic [3:0] slot_function_q;
    logic [1:0] slot_width_q;
    logic slot_saturate_q;
    logic [2:0] slot_vd_q;
    logic [2:0] slot_read_a_q;
    logic [2:0] slot_vs2_q;
    logic slot_use_scalar_q;
    logic slot_option_q;
    logic [15:0] slot_mask_q;
    logic [31:0] slot_scalar_q;
    logic [2:0] slot_tracker_q;
    logic rd_alu_q;
    logic rd_mul_q;
    logic rd_mac_q;
    logic rd_dot_q;
    logic rd_accread_q;
    logic rd_store_q;
    logic [3:0] rd_function_q;
    logic [1:0] rd_width_q;
    logic rd_saturate_q;
    logic [2:0] rd_vd_q;
    logic [2:0] rd_read_a_q;
    logic [2:0] rd_vs2_q;
    logic rd_use_scalar_q;
    logic [31:0] rd_scalar_q;
    logic rd_option_q;
    logic [1:0] rd_beat_q;
    logic [2:0] rd_tracker_q;
    logic rd_last_q;
    logic [1:0] rd_fill_index_q;
    logic [31:0] operand_a_q;
    logic [31:0] operand_b_q;
    logic [3:0] ex_function_q;
    logic [1:0] ex_width_q;
    logic ex_saturate_q;
    logic [2:0] ex_vd_q;
    logic [1:0] ex_beat_q;
    logic [2:0] ex_tracker_q;
    logic ex_last_q;

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        slot_beat_q[s] <= 2'd0;
      end else if (load_slot[s]) begin
        slot_beat_q[s] <= 2'd0;
      end else if (grant[s]) begin
        slot_beat_q[s] <= slot_beat_q[s] + 2'd1;
      end
    end

    always_ff @(posedge control_clk) begin
      if (reserve_grant[s]) begin
        slot_request_q[s] <= reserve_index;
      end
    end

    // operation register
    vex_clock_gate u_operation_gate (
      .clk         (clk),
      .enable      (load_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (operation_clk)
    );

    always_ff @(posedge operation_clk) begin
      slot_alu_q <= decode_alu;
      slot_mul_q <= decode_mul;
      slot_mac_q <= decode_mac;
      slot_dot_q <= decode_dot;
      slot_accread_q <= decode_accread;
      slot_load_q <= decode_load;
      slot_store_q <= decode_store;
      slot_reads_a_q <= decode_alu | decode_mul | decode_mac | decode_dot | decode_store;
      slot_reads_b_q <= (decode_alu | decode_mul | decode_mac | decode_dot) & ~decode_use_scalar;
      slot_writes_q <= decode_alu | decode_mul | decode_mac | decode_load;
      slot_mulpipe_q <= decode_mul | decode_mac | decode_dot | decode_accread;
      slot_memory_q <= decode_load | decode_store;
      slot_function_q <= decode_function;
      slot_width_q <= decode_width;
      slot_saturate_q <= decode_saturate;
      slot_vd_q <= decode_vd;
      slot_read_a_q <= decode_read_a;
      slot_vs2_q <= decode_vs2;
      slot_use_scalar_q <= decode_use_scalar;
      slot_option_q <= decode_option;
      slot_mask_q <= decode_mask;
      slot_scalar_q <= decode_scalar;
      slot_tracker_q <= tracker_tail;
    end

    // scalar element across the beat
    always_comb begin
      case (slot_width[s])
        2'd1: replicated = {4{slot_scalar[s][7:0]}};
        2'd2: replicated = {2{slot_scalar[s][15:0]}};
        default: replicated = slot_scalar[s];
      endcase
    end

    // RD operation fields
    // these load while the slot waits at its first beat, from registered state and not from the
    // grant, so they may hold the next operation already while RD has no beat of this slot
    assign first_beat_waiting[s] = slot_valid_q[s] & (slot_beat_q[s] == 2'd0);

    vex_clock_gate u_first_beat_gate (
      .clk         (clk),
      .enable      (first_beat_waiting[s]),
      .test_enable (scan_en),
      .gated_clk   (first_beat_clk)
    );

    always_ff @(posedge first_beat_clk) begin
      rd_alu_q <= slot_alu[s];
      rd_mul_q <= slot_mul[s];
      rd_mac_q <= slot_mac[s];
      rd_dot_q <= slot_dot[s];
      rd_accread_q <= slot_accread[s];
      rd_store_q <= slot_store[s];
      rd_function_q <= slot_function[s];
      rd_width_q <= slot_width[s];
      rd_saturate_q <= slot_saturate[s];
      rd_vd_q <= slot_vd[s];
      rd_read_a_q <= slot_read_a[s];
      rd_vs2_q <= slot_vs2[s];
      rd_use_scalar_q <= slot_use_scalar[s];
      rd_scalar_q <= replicated;
      rd_tracker_q <= slot_tracker[s];
    end

    // RD beat fields
    vex_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (grant[s]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rd_option_q <= slot_option[s] & (slot_accread[s] | (slot_beat_q[s] == 2'd0));
      rd_beat_q <= slot_beat_q[s];
      rd_last_q <= last_beat[s];
      rd_fill_index_q <= slot_request_q[s] + {1'b0, slot_beat_q[s][1]};
    end

    // read data of this slot's bank
    assign read_data_a[s] = bank_read_data_0[32 * rd_beat[s] +: 32];
    assign read_data_b[s] = bank_read_data_1[32 * rd_beat[s] +: 32];
    assign read_data_c[s] = bank_read_data_2[32 * rd_beat[s] +: 32];
    assign operand_b_next[s] = rd_use_scalar[s] ? rd_scalar[s] : read_data_b[s];

    // operand registers, also holding the first beat of a store word
    assign operand_load[s] = rd_valid_q[s] & (rd_alu[s] | rd_store[s]);

    vex_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_load[s]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_a_q <= read_data_a[s];
      operand_b_q <= operand_b_next[s];
      ex_function_q <= rd_function[s];
      ex_width_q <= rd_width[s];
      ex_saturate_q <= rd_saturate[s];
      ex_vd_q <= rd_vd[s];
      ex_beat_q <= rd_beat[s];
      ex_tracker_q <= rd_tracker[s];
      ex_last_q <= rd_last[s];
    end

    always_comb begin
      alu_clear_slot[s] = 32'd0;
      alu_clear_slot[s][{ex_vd[s], ex_beat[s]}] = ex_write_q[s];
    end

    // multiplier lane
    assign mul_valid[s] = rd_valid_q[s] & (rd_mul[s] | rd_mac[s] | rd_dot[s] | rd_accread[s]);
    assign mul_kind_mul[s] = rd_mul[s];
    assign mul_kind_mac[s] = rd_mac[s];
    assign mul_kind_dot[s] = rd_dot[s];
    assign mul_kind_accread[s] = rd_accread[s];
    assign mul_width[2 * s +: 2] = rd_width[s];
    assign mul_vd[3 * s +: 3] = rd_vd[s];
    assign mul_beat[2 * s +: 2] = rd_beat[s];
    assign mul_tracker[3 * s +: 3] = rd_tracker[s];
    assign mul_last[s] = rd_last[s];
    assign mul_option[s] = rd_option[s];
    assign mul_a[32 * s +: 32] = read_data_a[s];
    assign mul_b[32 * s +: 32] = operand_b_next[s];
    assign mul_c[32 * s +: 32] = read_data_c[s];

    // store words, beat 1 and beat 3
    assign store_fill[s] = rd_valid_q[s] & rd_store[s] & rd_beat[s][0];
    assign store_fill_index[2 * s +: 2] = rd_fill_index[s];
    assign store_fill_data[64 * s +: 64] = {read_data_a[s], operand_a[s]};

    // load requests become complete at the issue of beat 1 and beat 3
    assign load_complete[s] = grant[s] & slot_load[s] & slot_beat_q[s][0];
    assign load_complete_index[2 * s +: 2] = slot_request_q[s] + {1'b0, slot_beat_q[s][1]};

    // per-slot views
    assign slot_alu[s] = slot_alu_q;
    assign slot_mul[s] = slot_mul_q;
    assign slot_mac[s] = slot_mac_q;
    assign slot_dot[s] = slot_dot_q;
    assign slot_accread[s] = slot_accread_q;
    assign slot_load[s] = slot_load_q;
    assign slot_store[s] = slot_store_q;
    assign slot_reads_a[s] = slot_reads_a_q;
    assign slot_reads_b[s] = slot_reads_b_q;
    assign slot_writes[s] = slot_writes_q;
    assign slot_mulpipe[s] = slot_mulpipe_q;
    assign slot_memory[s] = slot_memory_q;
    assign slot_function[s] = slot_function_q;
    assign slot_width[s] = slot_width_q;
    assign slot_saturate[s] = slot_saturate_q;
    assign slot_vd[s] = slot_vd_q;
    assign slot_read_a[s] = slot_read_a_q;
    assign slot_vs2[s] = slot_vs2_q;
    assign slot_use_scalar[s] = slot_use_scalar_q;
    assign slot_option[s] = slot_option_q;
    assign slot_mask[s] = slot_mask_q;
    assign slot_scalar[s] = slot_scalar_q;
    assign slot_tracker[s] = slot_tracker_q;
    assign rd_alu[s] = rd_alu_q;
    assign rd_mul[s] = rd_mul_q;
    assign rd_mac[s] = rd_mac_q;
    assign rd_dot[s] = rd_dot_q;
    assign rd_accread[s] = rd_accread_q;
    assign rd_store[s] = rd_store_q;
    assign rd_function[s] = rd_function_q;
    assign rd_width[s] = rd_width_q;
    assign rd_saturate[s] = rd_saturate_q;
    assign rd_vd[s] = rd_vd_q;
    assign rd_read_a[s] = rd_read_a_q;
    assign rd_vs2[s] = rd_vs2_q;
    assign rd_use_scalar[s] = rd_use_scalar_q;
    assign rd_scalar[s] = rd_scalar_q;
    assign rd_option[s] = rd_option_q;
    assign rd_beat[s] = rd_beat_q;
    assign rd_tracker[s] = rd_tracker_q;
    assign rd_last[s] = rd_last_q;
    assign rd_fill_index[s] = rd_fill_index_q;
    assign operand_a[s] = operand_a_q;
    assign operand_b[s] = operand_b_q;
    assign ex_function[s] = ex_function_q;
    assign ex_width[s] = ex_width_q;
    assign ex_saturate[s] = ex_saturate_q;
    assign ex_vd[s] = ex_vd_q;
    assign ex_beat[s] = ex_beat_q;
    assign ex_tracker[s] = ex_tracker_q;
    assign ex_last[s] = ex_last_q;
  end

  // bank read select in RD
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic read_slot;
    logic write_slot;

    assign read_slot = rd_valid_q[1] & (rd_beat[1] == 2'(k));
    assign bank_read_addr_0[3 * k +: 3] = read_slot ? rd_read_a[1] : rd_read_a[0];
    assign bank_read_addr_1[3 * k +: 3] = read_slot ? rd_vs2[1] : rd_vs2[0];
    assign bank_read_addr_2[3 * k +: 3] = read_slot ? rd_vd[1] : rd_vd[0];

    assign write_slot = ex_write_q[1] & (ex_beat[1] == 2'(k));
    assign bank_write_a_enable[k] = write_slot | (ex_write_q[0] & (ex_beat[0] == 2'(k)));
    assign bank_write_a_addr[3 * k +: 3] = write_slot ? ex_vd[1] : ex_vd[0];
    assign bank_write_a_data[32 * k +: 32] = write_slot ? alu_result[1] : alu_result[0];
  end

  // beat ALUs in EX
  vex_beat_alu u_alu0 (
    .func     (ex_function[0]),
    .width    (ex_width[0]),
    .saturate (ex_saturate[0]),
    .a        (operand_a[0]),
    .b        (operand_b[0]),
    .result   (alu_result[0])
  );

  vex_beat_alu u_alu1 (
    .func     (ex_function[1]),
    .width    (ex_width[1]),
    .saturate (ex_saturate[1]),
    .a        (operand_a[1]),
    .b        (operand_b[1]),
    .result   (alu_result[1])
  );

  assign alu_done = ex_write_q[0] & ex_last[0] | ex_write_q[1] & ex_last[1];
  assign alu_done_index = (ex_write_q[1] & ex_last[1]) ? ex_tracker[1] : ex_tracker[0];

  // request reservation at beat 0, one slot at most
  // the fields come from the older slot that waits at beat 0 of a memory operation, not from the
  // grant, so the address adder in the memory unit runs beside the issue decision. Only that slot
  // can be granted, because a younger beat 0 waits for the older one
  assign reserve_candidate[0] = slot_valid_q[0] & slot_memory[0] & (slot_beat_q[0] == 2'd0);
  assign reserve_candidate[1] = slot_valid_q[1] & slot_memory[1] & (slot_beat_q[1] == 2'd0);
  assign reserve_select = reserve_candidate[1] & (~reserve_candidate[0] | oldest_q);
  assign reserve_valid = |reserve_grant;
  assign reserve_write = reserve_select ? slot_store[1] : slot_store[0];
  assign reserve_address = reserve_select ? slot_scalar[1][31:3] : slot_scalar[0][31:3];
  assign reserve_mask = reserve_select ? slot_mask[1] : slot_mask[0];
  assign reserve_tracker = reserve_select ? slot_tracker[1] : slot_tracker[0];
  assign reserve_vd = reserve_select ? slot_vd[1] : slot_vd[0];

  // two slots never issue the same beat in one cycle
  property distinct_beats;
    @(posedge clk) disable iff (!rst_n) (grant == 2'b11) |-> (slot_beat_q[0] != slot_beat_q[1]);
  endproperty
  assert property (distinct_beats);

  property reserve_from_selected;
    @(posedge clk) disable iff (!rst_n) reserve_valid |-> reserve_grant[reserve_select];
  endproperty
  assert property (reserve_from_selected);

endmodule
