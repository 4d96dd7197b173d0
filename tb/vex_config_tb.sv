module vex_config_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // configuration word of revision 2.2
  localparam bit [7:0] REVISION = 8'h22;
  localparam bit [7:0] STATUS = 8'h00;
  localparam bit [1:0] RESET_WIDTH = 2'd3;
  localparam bit       RESET_SATURATE = 1'b0;

  localparam int MUL_SLICES = `VEX_MUL_SLICES;
  localparam int MAX_CYCLES = 20000;
  localparam int HANG_CYCLES = 1000;
  localparam int MAX_ERRORS = 20;
  localparam int SWEEPS = 2;
  localparam int MIXED_OPERATIONS = 120;
  localparam int RESET_CASES = 12;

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

  typedef struct {
    bit [63:0] op;
    bit [31:0] scalar;
    string     where;
  } entry_t;

  // one accepted operation, with the defaults that its configuration read must return
  typedef struct {
    bit        read;
    bit [1:0]  width;
    bit        saturate;
    longint    index;
    longint    accepted;
    string     where;
  } expected_t;

  typedef struct {
    longint    due;
    bit [63:0] data;
  } response_t;

  real       period_ns;
  int        seed;
  int        tcm_latency;
  bit [63:0] random_state;

  longint    cycle;
  int        errors;
  bit        started;
  bit        finished;
  bit        judging;

  // rst_n as the last edge sampled it, and whether that edge reset the block
  bit        reset_sampled;
  bit        reset_applied;
  int        reset_edges_left;
  bit        reset_wanted;
  int        reset_wanted_edges;
  int        reset_wait;

  // issue port
  entry_t    program_queue [$];
  entry_t    offer;
  bit        offering;
  int        gap_percent;
  string     where;
  longint    accepted_ops;

  // expected configuration, in acceptance order
  bit [1:0]  default_width;
  bit        default_saturate;
  expected_t expected [$];
  longint    last_completion_cycle;

  // TCM
  response_t responses [$];
  int        ready_percent;

  // what the run met
  longint    completions;
  longint    reads_checked;
  longint    first_reads;
  int        write_codes [4][4];
  int        reset_cases;
  int        resets_in_flight;
  int        resets_read_in_flight;
  int        resets_changed_defaults;
  int        resets_write_at_e0;

  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [31:0] config_word(bit [1:0] width, bit saturate);
    return {8'h00, STATUS, REVISION, 5'b0, saturate, width};
  endfunction

  // Every field that a class does not use is filled at random, since the block must ignore it.
  function automatic bit [63:0] config_op(bit read, int width, int saturate);
    bit [63:0] op;
    op = random64();
    op[1:0] = 2'd3;
    op[2] = read;
    if (!read) begin
      op[7:6] = width[1:0];
      op[9:8] = saturate[1:0];
    end
    return op;
  endfunction

  function automatic bit [63:0] field_op(int op_class, int func, int vd);
    bit [63:0] op;
    op = random64();
    op[1:0] = op_class[1:0];
    op[5:2] = func[3:0];
    op[12:10] = vd[2:0];
    return op;
  endfunction

  function automatic bit [31:0] random_address();
    return 32'h0000_4000 + 32'(random_below(64)) * 32'h8 + (random32() & 32'h7);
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
    $display("config: %0d slices, TCM latency %0d, %0d cycles, %0d operations, %0d completions, %0d configuration reads checked",
             MUL_SLICES, tcm_latency, cycle, accepted_ops, completions, reads_checked);
    $display("config: %0d reads in the first cycle after reset, %0d resets in mid-traffic (%0d with a read in flight, %0d with a write taken at E0)",
             first_reads, reset_cases, resets_read_in_flight, resets_write_at_e0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic push(bit [63:0] op, bit [31:0] scalar = 0);
    entry_t entry;
    entry.op = op;
    entry.scalar = scalar;
    entry.where = where;
    program_queue.push_back(entry);
  endtask

  task automatic push_write(int width, int saturate);
    push(config_op(1'b0, width, saturate), random32());
  endtask

  task automatic push_read();
    push(config_op(1'b1, 0, 0), random32());
  endtask

  // ALU, multiply, dot product, load and store operations, all of which complete with zero
  task automatic push_operation();
    case (random_below(8))
      0, 1, 2: begin
        bit [63:0] op;
        op = field_op(0, random_below(16), random_below(8));
        push(op, random32());
      end
      3: push(field_op(1, random_below(2), random_below(8)), random32());
      4: push(field_op(1, 2, random_below(8)), random32());
      5: push(field_op(2, chance(50) ? 0 : 2, random_below(8)), random_address());
      6: push(field_op(2, 1, random_below(8)), random_address());
      default: push(field_op(2, 3, random_below(8)), random_address());
    endcase
  endtask

  // vector registers are unknown after reset, so every one is loaded before it is read
  task automatic push_loads();
    for (int r = 0; r < 8; r++)
      push(field_op(2, 0, r), random_address());
  endtask

  // decode of an accepted operation, in acceptance order
  task automatic accept(entry_t entry);
    expected_t item;
    bit [63:0] op;
    op = entry.op;
    item.read = 1'b0;
    item.index = accepted_ops;
    item.accepted = cycle;
    item.where = entry.where;
    if (op[1:0] == 2'd3 && !op[2]) begin
      write_codes[op[7:6]][op[9:8]]++;
      if (op[7:6] != 2'd0)
        default_width = op[7:6];
      if (op[9:8] == 2'd1)
        default_saturate = 1'b0;
      else if (op[9:8] == 2'd2)
        default_saturate = 1'b1;
    end else if (op[1:0] == 2'd3) begin
      item.read = 1'b1;
      item.width = default_width;
      item.saturate = default_saturate;
    end
    if (expected.size() == 0)
      last_completion_cycle = cycle;
    expected.push_back(item);
    accepted_ops++;
  endtask

  task automatic check_word(logic [31:0] data, expected_t item);
    bit [31:0] want;
    string diff;
    want = config_word(item.width, item.saturate);
    reads_checked++;
    if (data === want)
      return;
    diff = "";
    if ($isunknown(data))
      diff = " unknown bits";
    else begin
      if (data[31:24] != 8'h00)
        diff = {diff, $sformatf(" reserved bits [31:24] %h", data[31:24])};
      if (data[23:16] != STATUS)
        diff = {diff, $sformatf(" status %h, expected %h", data[23:16], STATUS)};
      if (data[15:8] != REVISION)
        diff = {diff, $sformatf(" revision %h, expected %h", data[15:8], REVISION)};
      if (data[7:3] != 5'd0)
        diff = {diff, $sformatf(" reserved bits [7:3] %b", data[7:3])};
      if (data[2] != item.saturate)
        diff = {diff, $sformatf(" default saturate %b, expected %b", data[2], item.saturate)};
      if (data[1:0] != item.width)
        diff = {diff, $sformatf(" default width code %0d, expected %0d", data[1:0], item.width)};
    end
    fail($sformatf("configuration read, operation %0d (%s, accepted in cycle %0d): word %h, expected %h;%s",
                   item.index, item.where, item.accepted, data, want, diff));
  endtask

  // outputs of the cycle that the last edge opened
  task automatic check_outputs();
    if (reset_sampled) begin
      if (issue_ready !== 1'b0 || mul_ready !== 1'b0)
        fail($sformatf("issue_ready %b, mul_ready %b after an edge that sampled rst_n low", issue_ready, mul_ready));
    end else begin
      if (mul_ready !== 1'b1)
        fail($sformatf("mul_ready %b after an edge that sampled rst_n high", mul_ready));
      if (issue_ready !== 1'b0 && issue_ready !== 1'b1)
        fail($sformatf("issue_ready %b", issue_ready));
      if (reset_applied && issue_ready !== 1'b1)
        fail($sformatf("issue_ready %b in the first cycle after reset", issue_ready));
    end

    if (completion_valid !== 1'b1 && completion_data !== 32'd0)
      fail($sformatf("completion_data %h while completion_valid is %b", completion_data, completion_valid));
    if (mul_result_valid !== 1'b0 || mul_result !== 32'd0)
      fail($sformatf("mul_result_valid %b, mul_result %h with no scalar request", mul_result_valid, mul_result));

    if (reset_applied) begin
      if (completion_valid !== 1'b0)
        fail($sformatf("completion_valid %b after an edge that reset the block", completion_valid));
      if (tcm_req_valid !== 1'b0)
        fail($sformatf("tcm_req_valid %b after an edge that reset the block", tcm_req_valid));
      return;
    end

    if (completion_valid === 1'b1) begin
      completions++;
      last_completion_cycle = cycle;
      if (expected.size() == 0)
        fail($sformatf("completion with no operation outstanding, data %h", completion_data));
      else begin
        expected_t item;
        item = expected.pop_front();
        if (item.read)
          check_word(completion_data, item);
        else if (completion_data !== 32'd0)
          fail($sformatf("completion of operation %0d (%s, not a configuration read): data %h, expected 0",
                         item.index, item.where, completion_data));
      end
    end else if (completion_valid !== 1'b0)
      fail($sformatf("completion_valid %b", completion_valid));

    if (expected.size() > 0 && cycle - last_completion_cycle > HANG_CYCLES)
      fail($sformatf("no completion for %0d cycles with %0d operations outstanding", HANG_CYCLES, expected.size()));
  endtask

  // a TCM that accepts at random and answers each read after a fixed latency, in order
  task automatic drive_tcm();
    bit ready_next;
    ready_next = chance(ready_percent);
    if (tcm_req_valid === 1'b1 && ready_next && tcm_req_write === 1'b0) begin
      response_t response;
      response.due = cycle + tcm_latency;
      response.data = random64();
      responses.push_back(response);
    end
    tcm_req_ready = ready_next;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      tcm_rsp_valid = 1'b1;
      tcm_rsp_data = responses.pop_front().data;
    end else begin
      tcm_rsp_valid = 1'b0;
      tcm_rsp_data = random64();
    end
  endtask

  // A reset starts at an edge that can take the core's offer. Where a write is wanted at E0,
  // the offer before it is first taken, so that the write is what E0 takes.
  task automatic start_reset();
    bit has_read;
    if (offering || issue_ready !== 1'b1) begin
      reset_wait++;
      if (reset_wait < 50)
        return;
    end
    reset_cases++;
    has_read = 1'b0;
    foreach (expected[i])
      has_read |= expected[i].read;
    if (expected.size() > 0)
      resets_in_flight++;
    if (has_read)
      resets_read_in_flight++;
    if (default_width != RESET_WIDTH || default_saturate != RESET_SATURATE)
      resets_changed_defaults++;
    if (!offering && issue_ready === 1'b1) begin
      where = "write at E0";
      offer.op = config_op(1'b0, 1 + random_below(2), 2);
      offer.scalar = random32();
      offer.where = where;
      offering = 1'b1;
      resets_write_at_e0++;
    end
    reset_edges_left = reset_wanted_edges;
    reset_wanted = 1'b0;
    reset_wait = 0;
  endtask

  task automatic drive_inputs();
    // rst_n for the coming edge
    if (reset_wanted && reset_edges_left == 0)
      start_reset();
    if (reset_edges_left > 0) begin
      rst_n = 1'b0;
      reset_edges_left--;
    end else
      rst_n = 1'b1;

    // The core drops its program once rst_n has been sampled low, and offers junk while the
    // readies are low. The first cycle after reset offers a configuration read.
    if (reset_sampled) begin
      program_queue.delete();
      offering = 1'b0;
    end
    if (reset_applied && !reset_sampled) begin
      where = "first access after reset";
      offer.op = config_op(1'b1, 0, 0);
      offer.scalar = random32();
      offer.where = where;
      offering = 1'b1;
      if (issue_ready === 1'b1)
        first_reads++;
    end
    if (!offering && !reset_wanted && program_queue.size() > 0 && !chance(gap_percent)) begin
      offer = program_queue.pop_front();
      offering = 1'b1;
    end
    if (offering) begin
      issue_valid = 1'b1;
      issue_op = offer.op;
      issue_scalar = offer.scalar;
    end else begin
      issue_valid = reset_sampled && chance(50);
      issue_op = chance(50) ? config_op(1'b1, 0, 0) : config_op(1'b0, 1, 2);
      issue_scalar = random32();
    end
    if (offering && issue_ready === 1'b1) begin
      accept(offer);
      offering = 1'b0;
    end

    drive_tcm();
  endtask

  // every cycle's checks and inputs, at the falling edge
  event cycle_done;

  // a simulator in four states sees clk fall from x at time 0, which is no cycle
  always @(negedge clk) begin
    if (started && !finished && $realtime > 0.0) begin
      cycle++;
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
        finish_run();
      end
      reset_applied = reset_sampled;
      reset_sampled = (rst_n == 1'b0);
      if (reset_applied) begin
        judging = 1'b1;
        expected.delete();
        default_width = RESET_WIDTH;
        default_saturate = RESET_SATURATE;
        last_completion_cycle = cycle;
      end
      if (judging)
        check_outputs();
      drive_inputs();
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_until_idle();
    while (!finished && (program_queue.size() > 0 || offering || expected.size() > 0 || responses.size() > 0 ||
                         reset_wanted || reset_edges_left > 0))
      step();
  endtask

  // returns in the first cycle after reset, once its read has been offered
  task automatic wait_reset_end();
    while (!finished && (reset_wanted || reset_edges_left > 0 || reset_sampled))
      step();
  endtask

  // every width code and saturate code written, each followed by a read, in random order
  task automatic sweep();
    int codes [$];
    for (int code = 0; code < 16; code++)
      codes.push_back(code);
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = codes[i];
      codes[i] = codes[j];
      codes[j] = swap;
    end
    foreach (codes[i]) begin
      where = $sformatf("after writing width code %0d and saturate code %0d", codes[i] / 4, codes[i] % 4);
      push_write(codes[i] / 4, codes[i] % 4);
      push_read();
    end
    where = "back-to-back writes and reads";
    push_write(1, 2);
    push_write(0, 0);
    push_read();
    push_read();
    push_write(2, 3);
    push_write(3, 1);
    push_read();
  endtask

  task automatic mixed_traffic(int count);
    for (int i = 0; i < count; i++) begin
      where = "between operations";
      case (random_below(6))
        0: push_read();
        1: begin
          push_write(random_below(4), random_below(4));
          push_read();
        end
        default: push_operation();
      endcase
    end
    where = "between operations";
    push_read();
  endtask

  // A stream with non-default defaults and a read behind two loads, reset after a random
  // number of cycles, then the read of the first cycle after reset and traffic again.
  task automatic reset_case(int index);
    longint start;
    int waited;
    where = $sformatf("stream before reset %0d", index);
    start = accepted_ops;
    push_write(1 + random_below(2), 2);
    push(field_op(2, 0, random_below(8)), random_address());
    push(field_op(2, 0, random_below(8)), random_address());
    push_read();
    for (int i = 0; i < 16; i++)
      if (chance(25))
        push_read();
      else
        push_operation();
    waited = 0;
    while (!finished && accepted_ops < start + 4 && waited < 100) begin
      step();
      waited++;
    end
    repeat (random_below(12))
      step();
    reset_wanted_edges = 4 + index % 4;
    reset_wanted = 1'b1;
    wait_reset_end();

    where = $sformatf("after reset %0d", index);
    push_loads();
    mixed_traffic(6);
    run_until_idle();
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    tcm_latency = 2;
    void'($value$plusargs("tcm_latency=%d", tcm_latency));
    if (tcm_latency < 1 || tcm_latency > 3) begin
      $display("ERROR: +tcm_latency=%0d, the TCM answers in 1 to 3 cycles", tcm_latency);
      tcm_latency = 2;
      errors++;
    end
    random_state = 64'h6a09_e667_f3bc_c909 ^ (64'(seed) << 23);
    gap_percent = 10;
    ready_percent = 80;
    default_width = RESET_WIDTH;
    default_saturate = RESET_SATURATE;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    issue_valid = 1'b0;
    issue_op = '0;
    issue_scalar = '0;
    mul_valid = 1'b0;
    mul_op = '0;
    mul_a = '0;
    mul_b = '0;
    tcm_req_ready = 1'b0;
    tcm_rsp_valid = 1'b0;
    tcm_rsp_data = '0;
    reset_edges_left = 5;
    @(negedge clk);
    started = 1'b1;

    // power-up reset, then the read of the first cycle after it
    wait_reset_end();
    where = "after power-up reset";
    push_read();
    push_loads();
    run_until_idle();

    // writes and reads alone, then among other operations
    for (int i = 0; i < SWEEPS; i++) begin
      sweep();
      run_until_idle();
    end
    mixed_traffic(MIXED_OPERATIONS);
    run_until_idle();

    // resets in mid-traffic
    for (int i = 0; i < RESET_CASES && !finished; i++)
      reset_case(i);

    // the run must have met every case that it claims
    for (int width = 0; width < 4; width++)
      for (int saturate = 0; saturate < 4; saturate++)
        if (write_codes[width][saturate] == 0)
          fail($sformatf("no write with width code %0d and saturate code %0d was checked", width, saturate));
    if (first_reads != RESET_CASES + 1)
      fail($sformatf("%0d of %0d resets were followed by a read in the first cycle after them", first_reads,
                     RESET_CASES + 1));
    if (resets_in_flight != RESET_CASES || resets_changed_defaults != RESET_CASES)
      fail($sformatf("%0d of %0d resets met operations in flight, %0d changed defaults", resets_in_flight,
                     RESET_CASES, resets_changed_defaults));
    if (resets_read_in_flight == 0 || resets_write_at_e0 == 0)
      fail("no reset met a configuration read in flight and a write taken at E0");
    finish_run();
  end

endmodule
