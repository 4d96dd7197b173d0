module vex_issue_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [36:0] issue_op,
  input  logic [31:0] issue_scalar,

  output logic        head_valid,
  output logic [36:0] head_op,
  output logic [31:0] head_scalar,
  input  logic        head_pop
);

  logic             control_clk;
  logic [1:0]       entry_clk;
  logic [1:0]       count_q;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic             ready_q;
  logic [1:0][36:0] entry_op;
  logic [1:0][31:0] entry_scalar;
  logic             push;
  logic [1:0]       count_next;

  assign push = issue_valid & ready_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, head_pop};

  // pointers and registered ready
  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ head_pop;
    end
  end

  // the ready flop takes rst_n one edge ahead of the unit, and counts the buffer as empty at an
  // edge that resets it
  always_ff @(posedge control_clk) begin
    ready_q <= pin_rst_n & (~rst_n | (count_next != 2'd2));
  end

  // entries, written straight from the port
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [36:0] op_q;
    logic [31:0] scalar_q;

    vex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      op_q <= issue_op;
      scalar_q <= issue_scalar;
    end

    assign entry_op[i] = op_q;
    assign entry_scalar[i] = scalar_q;
  end

  assign issue_ready = ready_q;
  assign head_valid = (count_q != 2'd0);
  assign head_op = entry_op[read_pointer_q];
  assign head_scalar = entry_scalar[read_pointer_q];

endmodule
