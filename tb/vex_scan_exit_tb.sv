module vex_scan_exit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vex_model_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int MARGIN_BITS = 16;
  localparam int RESET_EDGES = 4;
  localparam int ROUNDS = 4;
  localparam int ROUND_OPERATIONS = 40;
  localparam int ROUND_CYCLES = 3000;
  localparam int MAX_ERRORS = 20;

  logic        clk;
  logic        rst_n;
  logic        issue_valid;
  logic        issue_ready;
  logic [63:0] issue_op;
  logic [31:0] issue_scalar;
  logic        completion_valid;
  logic [31:0] completion_data;
  logic        mul_valid;
  logic        mul_ready;
  logic [1:0]  mul_op;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic        mul_result_valid;
  logic [31:0] mul_result;
  logic        tcm_req_valid;
  logic        tcm_req_ready;
  logic        tcm_req_write;
  logic [31:3] tcm_req_addr;
  logic [63:0] tcm_req_wdata;
  logic [7:0]  tcm_req_be;
  logic        tcm_rsp_valid;
  logic [63:0] tcm_rsp_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  trona_vex dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .issue_scalar     (issue_scalar),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .mul_valid        (mul_valid),
    .mul_ready        (mul_ready),
    .mul_op           (mul_op),
    .mul_a            (mul_a),
    .mul_b            (mul_b),
    .mul_result_valid (mul_result_valid),
    .mul_result       (mul_result),
    .tcm_req_valid    (tcm_req_valid),
    .tcm_req_ready    (tcm_req_ready),
    .tcm_req_write    (tcm_req_write),
    .tcm_req_addr     (tcm_req_addr),
    .tcm_req_wdata    (tcm_req_wdata),
    .tcm_req_be       (tcm_req_be),
    .tcm_rsp_valid    (tcm_rsp_valid),
    .tcm_rsp_data     (tcm_rsp_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  typedef enum {SHIFT, CAPTURE, LEAVE, RUN} phase_t;

  typedef struct {
    bit [63:0] op;
    bit [31:0] scalar;
  } program_entry_t;

  typedef struct {
    longint    due;
    bit [63:0] data;
  } response_t;

  vex_model model;
  bit [63:0] random_state;
  longint    cycle;
  int        errors;
  bit        finished;

  // edge sequence: phase and, after scan_en falls, the number of the edge (F1 is 1)
  phase_t    phase;
  int        leave_edge;
  phase_t    last_phase;
  int        last_leave_edge;
  bit        last_rst_n;
  int        reset_from;
  int        tcm_latency;
  bit        first_access;

  // stimulus
  program_entry_t program_queue [$];
  program_entry_t offer;
  bit             offering;
  bit [7:0]       fill;
  bit             fill_random;

  // TCM and checking state
  bit [63:0] tcm_memory [bit [28:0]];
  response_t responses [$];
  longint    last_response_due;
  bit [31:0] expected_mul [longint];
  bit        previous_tcm_valid;
  bit        previous_tcm_accepted;
  bit [97:0] previous_tcm_fields;
  longint    completions;
  longint    scalar_results;
  longint    tcm_requests;
  longint    fill_checked;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit random_bit();
    return random32() >= 32'h8000_0000;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [31:0] random_address();
    return 32'h0000_2000 + 32'(random_below(16) * 8) + (random32() & 32'h7);
  endfunction

  function automatic bit [97:0] tcm_fields();
    return {tcm_req_write, tcm_req_addr, tcm_req_wdata, tcm_req_be};
  endfunction

  task automatic fail(string text);
    if (finished)
      return;
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("scan exit: %0d completions, %0d scalar results, %0d TCM requests, %0d scan_out bits checked",
             completions, scalar_results, tcm_requests, fill_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic push(bit [63:0] op, bit [31:0] scalar = 0);
    program_entry_t entry;
    entry.op = op;
    entry.scalar = scalar;
    program_queue.push_back(entry);
  endtask

  // outputs while the block is reset, and in the cycle after ER
  task automatic check_quiet(string where, bit readies);
    if (readies && (issue_ready !== 1'b0 || mul_ready !== 1'b0))
      fail($sformatf("issue_ready %b, mul_ready %b %s", issue_ready, mul_ready, where));
    if (completion_valid !== 1'b0 || completion_data !== 32'd0)
      fail($sformatf("completion_valid %b, completion_data %h %s", completion_valid, completion_data, where));
    if (mul_result_valid !== 1'b0 || mul_result !== 32'd0)
      fail($sformatf("mul_result_valid %b, mul_result %h %s", mul_result_valid, mul_result, where));
    if (tcm_req_valid !== 1'b0 || tcm_fields() !== 98'd0)
      fail($sformatf("tcm_req_valid %b with fields %h %s", tcm_req_valid, tcm_fields(), where));
  endtask

  task automatic check_running();
    if (mul_ready !== 1'b1)
      fail($sformatf("mul_ready = %b out of reset", mul_ready));

    // completion port
    if (completion_valid === 1'b1) begin
      completion_t expected;
      if (model.completions.size() == 0)
        fail($sformatf("completion with no operation outstanding, data %h", completion_data));
      else begin
        expected = model.completions.pop_front();
        completions++;
        if (completion_data !== expected.data)
          fail($sformatf("completion of operation %0d (kind %0d): data %h, expected %h",
                         expected.op_index, expected.kind, completion_data, expected.data));
      end
    end else if (completion_valid !== 1'b0 || completion_data !== 32'd0)
      fail($sformatf("completion_valid %b, completion_data %h", completion_valid, completion_data));

    // scalar multiply port
    if (mul_result_valid === 1'b1) begin
      if (!expected_mul.exists(cycle))
        fail($sformatf("mul_result_valid with no request 7 cycles before, data %h", mul_result));
      else begin
        if (mul_result !== expected_mul[cycle])
          fail($sformatf("mul_result %h, expected %h", mul_result, expected_mul[cycle]));
        expected_mul.delete(cycle);
        scalar_results++;
      end
    end else begin
      if (mul_result_valid !== 1'b0 || mul_result !== 32'd0)
        fail($sformatf("mul_result_valid %b, mul_result %h", mul_result_valid, mul_result));
      if (expected_mul.exists(cycle)) begin
        fail($sformatf("no scalar result 7 cycles after its request, expected %h", expected_mul[cycle]));
        expected_mul.delete(cycle);
      end
    end

    // TCM request port
    if (tcm_req_valid === 1'b1) begin
      if (model.requests.size() == 0)
        fail($sformatf("TCM request with none expected: write %b addr %h", tcm_req_write, tcm_req_addr));
      else begin
        tcm_request_t expected;
        bit [63:0] byte_mask;
        expected = model.requests[0];
        for (int i = 0; i < 8; i++)
          byte_mask[8 * i +: 8] = {8{expected.wdata_checked[i]}};
        if (tcm_req_write !== expected.write || tcm_req_addr !== expected.addr || tcm_req_be !== expected.be ||
            $isunknown(tcm_req_wdata) || ((tcm_req_wdata ^ expected.wdata) & byte_mask) != 64'd0)
          fail($sformatf("TCM request %0d: write %b addr %h wdata %h be %h, expected write %b addr %h wdata %h be %h",
                         expected.seq, tcm_req_write, tcm_req_addr, tcm_req_wdata, tcm_req_be,
                         expected.write, expected.addr, expected.wdata, expected.be));
      end
    end else if (tcm_req_valid !== 1'b0 || tcm_fields() !== 98'd0)
      fail($sformatf("tcm_req_valid %b with fields %h", tcm_req_valid, tcm_fields()));
    if (previous_tcm_valid && !previous_tcm_accepted && (tcm_req_valid !== 1'b1 || tcm_fields() !== previous_tcm_fields))
      fail("a waiting TCM request fell or changed");

    while (model.faults.size() > 0)
      fail($sformatf("bench program fault: %s", model.faults.pop_front()));
  endtask

  // Checks of the cycle that the last edge opened. They follow the edges counted from the fall of
  // scan_en, so a stimulus whose reset starts late fails them.
  task automatic check_outputs();
    if (last_phase == LEAVE) begin
      if (last_leave_edge == 1 && (issue_ready !== 1'b0 || mul_ready !== 1'b0))
        fail($sformatf("issue_ready %b, mul_ready %b after F1", issue_ready, mul_ready));
      else if (last_leave_edge >= 2 && last_rst_n !== 1'b1)
        check_quiet($sformatf("after F%0d, which resets the block", last_leave_edge), 1'b1);
      else if (last_leave_edge >= 2) begin
        if (issue_ready !== 1'b1 || mul_ready !== 1'b1)
          fail($sformatf("issue_ready %b, mul_ready %b in the first cycle after reset (F%0d)", issue_ready,
                         mul_ready, last_leave_edge));
        check_quiet("in the first cycle after reset", 1'b0);
      end
    end else if (last_phase == RUN)
      check_running();
  endtask

  // inputs for the edge that closes this cycle
  task automatic drive_inputs();
    // junk on the functional ports during shift, capture and the reset
    if (phase != RUN) begin
      issue_valid = random_bit() | (phase == LEAVE);
      issue_op = random64();
      issue_scalar = random32();
      mul_valid = random_bit() | (phase == LEAVE);
      mul_op = random32();
      mul_a = random32();
      mul_b = random32();
      tcm_rsp_valid = random_bit();
      tcm_rsp_data = random64();
    end

    case (phase)
      SHIFT: begin
        scan_en = 1'b1;
        scan_in = fill_random ? random32() : fill;
        rst_n = random_bit();
        tcm_req_ready = 1'b0;
      end

      CAPTURE: begin
        scan_en = 1'b0;
        scan_in = random32();
        rst_n = random_bit();
        tcm_req_ready = 1'b0;
      end

      // The TCM is held from accepting up to and including F2, and rst_n is low from F1 for
      // the four-edge minimum. +reset_from moves the first low edge for the bad-input run.
      LEAVE: begin
        scan_en = 1'b0;
        scan_in = random32();
        rst_n = !(leave_edge >= reset_from && leave_edge < reset_from + RESET_EDGES);
        tcm_req_ready = (leave_edge <= 2) ? 1'b0 : random_bit();
        if (leave_edge == reset_from + RESET_EDGES - 1) begin
          model.reset();
          model.memory = tcm_memory;
          expected_mul.delete();
          responses.delete();
          offering = 1'b0;
        end
      end

      RUN: begin
        scan_en = 1'b0;
        scan_in = random32();
        rst_n = 1'b1;
        drive_running();
      end
    endcase

    last_phase = phase;
    last_leave_edge = leave_edge;
    last_rst_n = rst_n;
  endtask

  task automatic drive_running();
    bit ready_next;

    // TCM, ready in six cycles of seven
    ready_next = !chance(15);
    previous_tcm_valid = (tcm_req_valid === 1'b1);
    previous_tcm_accepted = previous_tcm_valid && ready_next;
    previous_tcm_fields = tcm_fields();
    if (previous_tcm_accepted) begin
      bit [28:0] addr;
      bit [63:0] word;
      addr = tcm_req_addr;
      word = tcm_memory.exists(addr) ? tcm_memory[addr] : initial_word(addr);
      tcm_requests++;
      if (model.requests.size() > 0)
        void'(model.requests.pop_front());
      if (tcm_req_write === 1'b1) begin
        for (int i = 0; i < 8; i++)
          if (tcm_req_be[i])
            word[8 * i +: 8] = tcm_req_wdata[8 * i +: 8];
        tcm_memory[addr] = word;
      end else begin
        response_t response;
        response.due = cycle + tcm_latency;
        if (response.due <= last_response_due)
          response.due = last_response_due + 1;
        last_response_due = response.due;
        response.data = word;
        responses.push_back(response);
      end
    end
    tcm_req_ready = ready_next;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      tcm_rsp_valid = 1'b1;
      tcm_rsp_data = responses.pop_front().data;
    end else begin
      tcm_rsp_valid = 1'b0;
      tcm_rsp_data = random64();
    end

    // issue port; the first access is offered in the first cycle after reset
    if (!offering && program_queue.size() > 0 && (first_access || !chance(20))) begin
      offer = program_queue.pop_front();
      offering = 1'b1;
    end
    issue_valid = offering;
    issue_op = offering ? offer.op : random64();
    issue_scalar = offering ? offer.scalar : random32();
    if (offering && issue_ready === 1'b1) begin
      model.issue(offer.op, offer.scalar, 0);
      offering = 1'b0;
    end

    // scalar multiplies
    mul_valid = first_access || chance(25);
    mul_op = random32();
    mul_a = random32();
    mul_b = chance(20) ? 32'h8000_0000 : random32();
    if (mul_valid && mul_ready === 1'b1)
      expected_mul[cycle + 7] = scalar_multiply(mul_op, mul_a, mul_b);
  endtask

  // every cycle's checks and inputs, at the falling edge
  event cycle_done;
  bit   started;

  always @(negedge clk) begin
    if (started && !finished) begin
      cycle++;
      check_outputs();
      drive_inputs();
      first_access = 1'b0;
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // a round of traffic after reset: the first access reads the reset configuration
  task automatic queue_program();
    int chained;
    push(encode(CLASS_CFG, CFG_READ));
    push(encode(CLASS_MUL, MUL_ACCREAD, 0, 0, 0, 0, 0, 0, 1'b1));
    for (int r = 0; r < 8; r++)
      push(encode(CLASS_MEM, MEM_LOAD, 0, 0, r), random_address());
    chained = random_below(8);
    for (int i = 0; i < ROUND_OPERATIONS; i++) begin
      case (random_below(9))
        0, 1, 2: push(encode(CLASS_ALU, random_below(15), 1 + random_below(3), 1 + random_below(2),
                             random_below(8), random_below(8), random_below(8), chance(20)), random32());
        3: push(encode(CLASS_MUL, MUL_MUL, 1 + random_below(3), 0, random_below(8), random_below(8),
                       random_below(8)));
        4: begin
          push(encode(CLASS_MUL, MUL_MAC, 1 + random_below(3), 0, chained, random_below(8), random_below(8)));
          push(encode(CLASS_ALU, ALU_ADD, 3, 1, random_below(8), chained, random_below(8)));
        end
        5: begin
          push(encode(CLASS_MUL, MUL_DOT, 1 + random_below(3), 0, 0, random_below(8), random_below(8), 0,
                      chance(30)));
          push(encode(CLASS_MUL, MUL_ACCREAD, 0, 0, 0, 0, 0, 0, chance(50)));
        end
        6: push(encode(CLASS_MEM, MEM_STORE, 0, 0, random_below(8)), random_address());
        7: push(encode(CLASS_MEM, MEM_LOAD, 0, 0, random_below(8)), random_address());
        default: begin
          push(encode(CLASS_CFG, CFG_WRITE, random_below(4), random_below(3)));
          push(encode(CLASS_CFG, CFG_READ));
        end
      endcase
    end
    for (int r = 0; r < 8; r++)
      push(encode(CLASS_MEM, MEM_STORE, 0, 0, r), 32'h0000_3000 + 32'(r) * 32'h10);
  endtask

  task automatic shift_chains(int count);
    phase = SHIFT;
    for (int i = 0; i < count; i++) begin
      step();
      // a constant fill has reached every scan_out once a chain's length has gone by
      if (!fill_random && i >= count - MARGIN_BITS + 1) begin
        if (scan_out !== fill)
          fail($sformatf("scan_out = %b after %0d shifts of %b", scan_out, i + 1, fill[0]));
        fill_checked += CHAINS;
      end
    end
  endtask

  initial begin
    int scan_flops;
    int chain_length;
    int seed;
    longint round_start;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17);
    reset_from = 1;
    void'($value$plusargs("reset_from=%d", reset_from));
    tcm_latency = 1;
    void'($value$plusargs("tcm_latency=%d", tcm_latency));
    model = new();
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("no +scan_flops: the netlist's scan flop count is needed");
      $display("BENCH FAIL");
      $fatal(1, "no scan flop count");
    end
    chain_length = (scan_flops + CHAINS - 1) / CHAINS;
    $display("scan exit: %0d scan flops, chains of up to %0d, rst_n low from F%0d, TCM latency %0d",
             scan_flops, chain_length, reset_from, tcm_latency);

    // every register unknown, then shift mode from the first edge
    phase = SHIFT;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    tcm_req_ready = 1'b0;
    issue_valid = 1'b0;
    mul_valid = 1'b0;
    @(negedge clk);
    started = 1'b1;

    for (int round = 0; round < ROUNDS && !finished; round++) begin
      fill = (round == 0) ? 8'hff : 8'h00;
      fill_random = (round >= 2);

      // load, capture, load again
      shift_chains(chain_length + MARGIN_BITS);
      phase = CAPTURE;
      step();
      shift_chains(chain_length + MARGIN_BITS);

      // leave shift through the reset, up to and including ER
      phase = LEAVE;
      for (leave_edge = 1; leave_edge <= reset_from + RESET_EDGES; leave_edge++)
        step();

      // traffic from the first cycle after ER on
      phase = RUN;
      leave_edge = 0;
      queue_program();
      first_access = 1'b1;
      round_start = cycle;
      while (program_queue.size() > 0 || offering || model.completions.size() > 0 || responses.size() > 0 ||
             expected_mul.size() > 0 || model.requests.size() > 0) begin
        step();
        if (finished)
          break;
        if (cycle - round_start > ROUND_CYCLES) begin
          fail($sformatf("watchdog: round %0d still busy after %0d cycles, %0d operations queued, %0d completions due",
                         round, ROUND_CYCLES, program_queue.size(), model.completions.size()));
          finish_run();
        end
      end
      $display("round %0d (fill %s): done at cycle %0d", round, fill_random ? "random" : (fill[0] ? "ones" : "zeros"),
               cycle);
    end
    finish_run();
  end

endmodule
