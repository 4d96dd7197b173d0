module vex_completion_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation in issue order
  input  logic        alloc,
  input  logic        alloc_done,
  input  logic [31:0] alloc_data,
  output logic        free,
  output logic [2:0]  tail,

  // done events
  input  logic        alu_done,
  input  logic [2:0]  alu_done_index,
  input  logic        mul_done,
  input  logic [2:0]  mul_done_index,
  input  logic        accread_done,
  input  logic [2:0]  accread_done_index,
  input  logic [31:0] accread_done_data,
  input  logic        load_done,
  input  logic [2:0]  load_done_index,
  input  logic        store_done,
  input  logic [2:0]  store_done_index,

  output logic        completion_valid,
  output logic [31:0] completion_data
);

  logic             control_clk;
  logic             port_clk;
  logic             done_clk;
  logic [7:0]       data_clk;
  logic [7:0]       entry_allocated;
  logic [7:0]       entry_marked;
  logic [2:0]       head_q;
  logic [2:0]       tail_q;
  logic [3:0]       count_q;
  logic [7:0]       entry_done;
  logic [7:0][31:0] entry_data;
  logic             completion_valid_q;
  logic [31:0]      completion_data_q;
  logic             pop;

  assign pop = (count_q != 4'd0) & entry_done[head_q];

  // pointers
  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      head_q <= head_q + {2'd0, pop};
      tail_q <= tail_q + {2'd0, alloc};
      count_q <= count_q + {3'd0, alloc} - {3'd0, pop};
    end
  end

  assign free = ~count_q[3];
  assign tail = tail_q;

  // entries
  // an entry's data loads only at its allocation and at an accumulator read, so the other
  // done events mark the entry without clocking its data word
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic accread_hit;
    logic done_q;
    logic [31:0] data_q;

    assign entry_allocated[i] = alloc & (tail_q == 3'(i));
    assign accread_hit = accread_done & (accread_done_index == 3'(i));
    assign entry_marked[i] = (alu_done & (alu_done_index == 3'(i)))
                           | (mul_done & (mul_done_index == 3'(i)))
                           | accread_hit
                           | (load_done & (load_done_index == 3'(i)))
                           | (store_done & (store_done_index == 3'(i)));

    vex_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_allocated[i] | accread_hit),
      .test_enable (scan_en),
      .gated_clk   (data_clk[i])
    );

    always_ff @(posedge done_clk) begin
      if (!rst_n) begin
        done_q <= 1'b0;
      end else begin
        done_q <= entry_allocated[i] ? alloc_done : (entry_marked[i] | done_q);
      end
    end

    always_ff @(posedge data_clk[i]) begin
      if (entry_allocated[i]) begin
        data_q <= alloc_data;
      end else if (accread_hit) begin
        data_q <= accread_done_data;
      end
    end

    assign entry_done[i] = done_q;
    assign entry_data[i] = data_q;
  end

  // done flags
  // the enable takes the done strobes without their indexes, because store_done follows
  // tcm_req_ready in the same cycle and the port budget leaves no room for the index decode
  vex_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (alloc | alu_done | mul_done | accread_done | load_done | store_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  // completion port
  vex_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop | completion_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      completion_valid_q <= 1'b0;
      completion_data_q <= 32'd0;
    end else begin
      completion_valid_q <= pop;
      completion_data_q <= pop ? entry_data[head_q] : 32'd0;
    end
  end

  assign completion_valid = completion_valid_q;
  assign completion_data = completion_data_q;

endmodule
