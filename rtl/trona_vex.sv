module trona_vex #(
  parameter int MUL_SLICES = `VEX_MUL_SLICES
) (
  input  logic        clk,
  input  logic        rst_n,

  // issue
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [63:0] issue_op,
  input  logic [31:0] issue_scalar,

  // completion
  output logic        completion_valid,
  output logic [31:0] completion_data,

  // scalar multiply
  input  logic        mul_valid,
  output logic        mul_ready,
  input  logic [1:0]  mul_op,
  input  logic [31:0] mul_a,
  input  logic [31:0] mul_b,
  output logic        mul_result_valid,
  output logic [31:0] mul_result,

  // tcm request
  output logic        tcm_req_valid,
  input  logic        tcm_req_ready,
  output logic        tcm_req_write,
  output logic [31:3] tcm_req_addr,
  output logic [63:0] tcm_req_wdata,
  output logic [7:0]  tcm_req_be,

  // tcm response
  input  logic        tcm_rsp_valid,
  input  logic [63:0] tcm_rsp_data,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset
  logic         reset_clk;
  logic         reset_q;

  // issue buffer to decode
  logic         head_valid;
  logic [36:0]  head_op;
  logic [31:0]  head_scalar;
  logic         head_pop;

  // decode to the sequencer
  logic         decode_offer;
  logic         slot_take;
  logic         decode_alu;
  logic         decode_mul;
  logic         decode_mac;
  logic         decode_dot;
  logic         decode_accread;
  logic         decode_load;
  logic         decode_store;
  logic [3:0]   decode_function;
  logic [1:0]   decode_width;
  logic         decode_saturate;
  logic [2:0]   decode_vd;
  logic [2:0]   decode_read_a;
  logic [2:0]   decode_vs2;
  logic         decode_use_scalar;
  logic         decode_option;
  logic [15:0]  decode_mask;
  logic [31:0]  decode_scalar;

  // completion tracker
  logic         tracker_free;
  logic [2:0]   tracker_tail;
  logic         tracker_alloc;
  logic         tracker_alloc_done;
  logic [31:0]  tracker_alloc_data;
  logic         alu_done;
  logic [2:0]   alu_done_index;
  logic         mul_done;
  logic [2:0]   mul_done_index;
  logic         accread_done;
  logic [2:0]   accread_done_index;
  logic [31:0]  accread_done_data;
  logic         load_done;
  logic [2:0]   load_done_index;
  logic         store_done;
  logic [2:0]   store_done_index;

  // banks
  logic [11:0]  bank_read_addr_0;
  logic [11:0]  bank_read_addr_1;
  logic [11:0]  bank_read_addr_2;
  logic [127:0] bank_read_data_0;
  logic [127:0] bank_read_data_1;
  logic [127:0] bank_read_data_2;
  logic [3:0]   bank_write_a_enable;
  logic [11:0]  bank_write_a_addr;
  logic [127:0] bank_write_a_data;
  logic [3:0]   bank_write_b_enable;
  logic [11:0]  bank_write_b_addr;
  logic [127:0] bank_write_b_data;

  // scoreboard
  logic [31:0]  load_clear_now;

  // multiply beats in RD
  logic         scalar_pending;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_mul;
  logic [1:0]   beat_mac;
  logic [1:0]   beat_dot;
  logic [1:0]   beat_accread;
  logic [3:0]   beat_width;
  logic [5:0]   beat_vd;
  logic [3:0]   beat_index;
  logic [5:0]   beat_tracker;
  logic [1:0]   beat_last;
  logic [1:0]   beat_option;
  logic [63:0]  beat_a;
  logic [63:0]  beat_b;
  logic [63:0]  beat_c;
  logic [1:0]   beat_forward_m2;
  logic [1:0]   beat_forward_m3;
  logic [1:0]   beat_forward_slice;
  logic [3:0]   mul_write_enable;
  logic [11:0]  mul_write_addr;
  logic [127:0] mul_write_data;

  // memory requests
  logic         reserve_room;
  logic [1:0]   reserve_index;
  logic         reserve_valid;
  logic         reserve_write;
  logic [28:0]  reserve_address;
  logic [15:0]  reserve_mask;
  logic [2:0]   reserve_tracker;
  logic [2:0]   reserve_vd;
  logic [1:0]   load_complete;
  logic [3:0]   load_complete_index;
  logic [1:0]   store_fill;
  logic [3:0]   store_fill_index;
  logic [127:0] store_fill_data;

  // rst_n is registered once, and the block is reset from reset_q one edge after the first low
  // sample. Only the ready flops of the issue and scalar-multiply ports see rst_n itself, so both
  // readies are already low in the cycle whose closing edge resets the logic behind them
  vex_clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    reset_q <= rst_n;
  end

  vex_issue_buffer u_issue_buffer (
    .clk          (clk),
    .rst_n        (reset_q),
    .pin_rst_n    (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_op     (issue_op[36:0]),
    .issue_scalar (issue_scalar),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_scalar  (head_scalar),
    .head_pop     (head_pop)
  );

  vex_decode u_decode (
    .clk                (clk),
    .rst_n              (reset_q),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_scalar        (head_scalar),
    .head_pop           (head_pop),
    .offer              (decode_offer),
    .slot_take          (slot_take),
    .op_alu             (decode_alu),
    .op_mul             (decode_mul),
    .op_mac             (decode_mac),
    .op_dot             (decode_dot),
    .op_accread         (decode_accread),
    .op_load            (decode_load),
    .op_store           (decode_store),
    .op_function        (decode_function),
    .op_width           (decode_width),
    .op_saturate        (decode_saturate),
    .op_vd              (decode_vd),
    .op_read_a          (decode_read_a),
    .op_vs2             (decode_vs2),
    .op_use_scalar      (decode_use_scalar),
    .op_option          (decode_option),
    .op_mask            (decode_mask),
    .op_scalar          (decode_scalar),
    .tracker_free       (tracker_free),
    .tracker_alloc      (tracker_alloc),
    .tracker_alloc_done (tracker_alloc_done),
    .tracker_alloc_data (tracker_alloc_data)
  );

  vex_sequencer #(
    .MUL_SLICES (MUL_SLICES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (reset_q),
    .scan_en             (scan_en),
    .decode_offer        (decode_offer),
    .decode_alu          (decode_alu),
    .decode_mul          (decode_mul),
    .decode_mac          (decode_mac),
    .decode_dot          (decode_dot),
    .decode_accread      (decode_accread),
    .decode_load         (decode_load),
    .decode_store        (decode_store),
    .decode_function     (decode_function),
    .decode_width        (decode_width),
    .decode_saturate     (decode_saturate),
    .decode_vd           (decode_vd),
    .decode_read_a       (decode_read_a),
    .decode_vs2          (decode_vs2),
    .decode_use_scalar   (decode_use_scalar),
    .decode_option       (decode_option),
    .decode_mask         (decode_mask),
    .decode_scalar       (decode_scalar),
    .tracker_tail        (tracker_tail),
    .slot_take           (slot_take),
    .bank_read_addr_0    (bank_read_addr_0),
    .bank_read_addr_1    (bank_read_addr_1),
    .bank_read_addr_2    (bank_read_addr_2),
    .bank_read_data_0    (bank_read_data_0),
    .bank_read_data_1    (bank_read_data_1),
    .bank_read_data_2    (bank_read_data_2),
    .bank_write_a_enable (bank_write_a_enable),
    .bank_write_a_addr   (bank_write_a_addr),
    .bank_write_a_data   (bank_write_a_data),
    .load_clear_now      (load_clear_now),
    .scalar_pending      (scalar_pending),
    .mul_valid           (beat_valid),
    .mul_kind_mul        (beat_mul),
    .mul_kind_mac        (beat_mac),
    .mul_kind_dot        (beat_dot),
    .mul_kind_accread    (beat_accread),
    .mul_width           (beat_width),
    .mul_vd              (beat_vd),
    .mul_beat            (beat_index),
    .mul_tracker         (beat_tracker),
    .mul_last            (beat_last),
    .mul_option          (beat_option),
    .mul_a               (beat_a),
    .mul_b               (beat_b),
    .mul_c               (beat_c),
    .mul_forward_m2      (beat_forward_m2),
    .mul_forward_m3      (beat_forward_m3),
    .mul_forward_slice   (beat_forward_slice),
    .reserve_room        (reserve_room),
    .reserve_index       (reserve_index),
    .reserve_valid       (reserve_valid),
    .reserve_write       (reserve_write),
    .reserve_address     (reserve_address),
    .reserve_mask        (reserve_mask),
    .reserve_tracker     (reserve_tracker),
    .reserve_vd          (reserve_vd),
    .load_complete       (load_complete),
    .load_complete_index (load_complete_index),
    .store_fill          (store_fill),
    .store_fill_index    (store_fill_index),
    .store_fill_data     (store_fill_data),
    .alu_done            (alu_done),
    .alu_done_index      (alu_done_index)
  );

  // operand banks, one per beat
  vex_beat_bank u_bank0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_addr_0    (bank_read_addr_0[2:0]),
    .read_addr_1    (bank_read_addr_1[2:0]),
    .read_addr_2    (bank_read_addr_2[2:0]),
    .read_data_0    (bank_read_data_0[31:0]),
    .read_data_1    (bank_read_data_1[31:0]),
    .read_data_2    (bank_read_data_2[31:0]),
    .write_a_enable (bank_write_a_enable[0]),
    .write_a_addr   (bank_write_a_addr[2:0]),
    .write_a_data   (bank_write_a_data[31:0]),
    .write_b_enable (bank_write_b_enable[0]),
    .write_b_addr   (bank_write_b_addr[2:0]),
    .write_b_data   (bank_write_b_data[31:0])
  );

  vex_beat_bank u_bank1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_addr_0    (bank_read_addr_0[5:3]),
    .read_addr_1    (bank_read_addr_1[5:3]),
    .read_addr_2    (bank_read_addr_2[5:3]),
    .read_data_0    (bank_read_data_0[63:32]),
    .read_data_1    (bank_read_data_1[63:32]),
    .read_data_2    (bank_read_data_2[63:32]),
    .write_a_enable (bank_write_a_enable[1]),
    .write_a_addr   (bank_write_a_addr[5:3]),
    .write_a_data   (bank_write_a_data[63:32]),
    .write_b_enable (bank_write_b_enable[1]),
    .write_b_addr   (bank_write_b_addr[5:3]),
    .write_b_data   (bank_write_b_data[63:32])
  );

  vex_beat_bank u_bank2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_addr_0    (bank_read_addr_0[8:6]),
    .read_addr_1    (bank_read_addr_1[8:6]),
    .read_addr_2    (bank_read_addr_2[8:6]),
    .read_data_0    (bank_read_data_0[95:64]),
    .read_data_1    (bank_read_data_1[95:64]),
    .read_data_2    (bank_read_data_2[95:64]),
    .write_a_enable (bank_write_a_enable[2]),
    .write_a_addr   (bank_write_a_addr[8:6]),
    .write_a_data   (bank_write_a_data[95:64]),
    .write_b_enable (bank_write_b_enable[2]),
    .write_b_addr   (bank_write_b_addr[8:6]),
    .write_b_data   (bank_write_b_data[95:64])
  );

  vex_beat_bank u_bank3 (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_addr_0    (bank_read_addr_0[11:9]),
    .read_addr_1    (bank_read_addr_1[11:9]),
    .read_addr_2    (bank_read_addr_2[11:9]),
    .read_data_0    (bank_read_data_0[127:96]),
    .read_data_1    (bank_read_data_1[127:96]),
    .read_data_2    (bank_read_data_2[127:96]),
    .write_a_enable (bank_write_a_enable[3]),
    .write_a_addr   (bank_write_a_addr[11:9]),
    .write_a_data   (bank_write_a_data[127:96]),
    .write_b_enable (bank_write_b_enable[3]),
    .write_b_addr   (bank_write_b_addr[11:9]),
    .write_b_data   (bank_write_b_data[127:96])
  );

  vex_mul_unit #(
    .MUL_SLICES (MUL_SLICES)
  ) u_mul (
    .clk                (clk),
    .rst_n              (reset_q),
    .pin_rst_n          (rst_n),
    .scan_en            (scan_en),
    .mul_valid          (mul_valid),
    .mul_ready          (mul_ready),
    .mul_op             (mul_op),
    .mul_a              (mul_a),
    .mul_b              (mul_b),
    .mul_result_valid   (mul_result_valid),
    .mul_result         (mul_result),
    .scalar_pending     (scalar_pending),
    .beat_valid         (beat_valid),
    .beat_mul           (beat_mul),
    .beat_mac           (beat_mac),
    .beat_dot           (beat_dot),
    .beat_accread       (beat_accread),
    .beat_width         (beat_width),
    .beat_vd            (beat_vd),
    .beat_index         (beat_index),
    .beat_tracker       (beat_tracker),
    .beat_last          (beat_last),
    .beat_option        (beat_option),
    .beat_a             (beat_a),
    .beat_b             (beat_b),
    .beat_c             (beat_c),
    .beat_forward_m2    (beat_forward_m2),
    .beat_forward_m3    (beat_forward_m3),
    .beat_forward_slice (beat_forward_slice),
    .write_enable       (mul_write_enable),
    .write_addr         (mul_write_addr),
    .write_data         (mul_write_data),
    .done               (mul_done),
    .done_index         (mul_done_index),
    .accread_done       (accread_done),
    .accread_index      (accread_done_index),
    .accread_data       (accread_done_data)
  );

  vex_memory_unit u_memory (
    .clk                 (clk),
    .rst_n               (reset_q),
    .scan_en             (scan_en),
    .reserve_valid       (reserve_valid),
    .reserve_write       (reserve_write),
    .reserve_address     (reserve_address),
    .reserve_mask        (reserve_mask),
    .reserve_tracker     (reserve_tracker),
    .reserve_vd          (reserve_vd),
    .reserve_room        (reserve_room),
    .reserve_index       (reserve_index),
    .load_complete       (load_complete),
    .load_complete_index (load_complete_index),
    .store_fill          (store_fill),
    .store_fill_index    (store_fill_index),
    .store_fill_data     (store_fill_data),
    .mul_write_enable    (mul_write_enable),
    .mul_write_addr      (mul_write_addr),
    .mul_write_data      (mul_write_data),
    .bank_write_b_enable (bank_write_b_enable),
    .bank_write_b_addr   (bank_write_b_addr),
    .bank_write_b_data   (bank_write_b_data),
    .load_clear          (load_clear_now),
    .load_done           (load_done),
    .load_done_index     (load_done_index),
    .store_done          (store_done),
    .store_done_index    (store_done_index),
    .tcm_req_valid       (tcm_req_valid),
    .tcm_req_ready       (tcm_req_ready),
    .tcm_req_write       (tcm_req_write),
    .tcm_req_addr        (tcm_req_addr),
    .tcm_req_wdata       (tcm_req_wdata),
    .tcm_req_be          (tcm_req_be),
    .tcm_rsp_valid       (tcm_rsp_valid),
    .tcm_rsp_data        (tcm_rsp_data)
  );

  vex_completion_tracker u_tracker (
    .clk                (clk),
    .rst_n              (reset_q),
    .scan_en            (scan_en),
    .alloc              (tracker_alloc),
    .alloc_done         (tracker_alloc_done),
    .alloc_data         (tracker_alloc_data),
    .free               (tracker_free),
    .tail               (tracker_tail),
    .alu_done           (alu_done),
    .alu_done_index     (alu_done_index),
    .mul_done           (mul_done),
    .mul_done_index     (mul_done_index),
    .accread_done       (accread_done),
    .accread_done_index (accread_done_index),
    .accread_done_data  (accread_done_data),
    .load_done          (load_done),
    .load_done_index    (load_done_index),
    .store_done         (store_done),
    .store_done_index   (store_done_index),
    .completion_valid   (completion_valid),
    .completion_data    (completion_data)
  );

  // spare cells for metal-only changes
  vex_spares u_spares (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
