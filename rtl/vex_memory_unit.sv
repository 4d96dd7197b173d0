module vex_memory_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reservation at beat 0
  input  logic         reserve_valid,
  input  logic         reserve_write,
  input  logic [28:0]  reserve_address,
  input  logic [15:0]  reserve_mask,
  input  logic [2:0]   reserve_tracker,
  input  logic [2:0]   reserve_vd,
  output logic         reserve_room,
  output logic [1:0]   reserve_index,

  // entries made complete, one port per slot
  input  logic [1:0]   load_complete,
  input  logic [3:0]   load_complete_index,
  input  logic [1:0]   store_fill,
  input  logic [3:0]   store_fill_index,
  input  logic [127:0] store_fill_data,

  // bank write port B, multiplier first
  input  logic [3:0]   mul_write_enable,
  input  logic [11:0]  mul_write_addr,
  input  logic [127:0] mul_write_data,
  output logic [3:0]   bank_write_b_enable,
  output logic [11:0]  bank_write_b_addr,
  output logic [127:0] bank_write_b_data,
  output logic [31:0]  load_clear,

  // completion
  output logic         load_done,
  output logic [2:0]   load_done_index,
  output logic         store_done,
  output logic [2:0]   store_done_index,

  // TCM
  output logic         tcm_req_valid,
  input  logic         tcm_req_ready,
  output logic         tcm_req_write,
  output logic [31:3]  tcm_req_addr,
  output logic [63:0]  tcm_req_wdata,
  output logic [7:0]   tcm_req_be,
  input  logic         tcm_rsp_valid,
  input  logic [63:0]  tcm_rsp_data
);

  logic             control_clk;
  logic             port_clk;

  // request buffer
  logic [1:0]       head_q;
  logic [1:0]       tail_q;
  logic [2:0]       count_q;
  logic [3:0]       complete_q;
  logic [3:0]       entry_write;
  logic [3:0]       entry_second;
  logic [3:0][28:0] entry_address;
  logic [3:0][7:0]  entry_be;
  logic [3:0][63:0] entry_wdata;
  logic [3:0][2:0]  entry_tracker;
  logic [3:0][2:0]  entry_vd;
  logic [3:0]       reserved;
  logic [3:0]       completing;
  logic [28:0]      reserve_address_next;

  // request port register
  logic             out_valid_q;
  logic             out_write_q;
  logic [28:0]      out_address_q;
  logic [63:0]      out_wdata_q;
  logic [7:0]       out_be_q;
  logic             out_second_q;
  logic [2:0]       out_tracker_q;

  // load buffer
  logic [1:0]       load_count_q;
  logic             load_alloc_q;
  logic             load_fill_q;
  logic             load_head_q;
  logic [1:0]       outstanding_q;
  logic [1:0]       filled_q;
  logic [1:0][1:0]  written_q;
  logic [63:0]      response_data;
  logic [1:0][63:0] load_data;
  logic [1:0][2:0]  load_vd;
  logic [1:0]       load_second;
  logic [1:0][2:0]  load_tracker;

  logic             head_complete;
  logic             head_read;
  logic             load_room;
  logic             move;
  logic             accept;
  logic             load_alloc;
  logic             load_fill;
  logic             load_have;
  logic [1:0]       load_want;
  logic [1:0]       load_grant;
  logic [1:0]       load_written_all;
  logic             load_retire;
  logic [2:0]       head_vd;
  logic             head_second;

  vex_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // the head leaves once complete, and a read once its load-buffer entry is free
  assign head_complete = (count_q != 3'd0) & complete_q[head_q];
  assign head_read = ~entry_write[head_q];
  assign load_room = (load_count_q != 2'd2);
  assign move = (~out_valid_q | tcm_req_ready) & head_complete & (~head_read | load_room);
  assign accept = out_valid_q & tcm_req_ready;
  assign load_alloc = move & head_read;

  assign reserve_room = (count_q <= 3'd2);
  assign reserve_address_next = reserve_address + 29'd1;
  assign reserve_index = tail_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      head_q <= head_q + {1'b0, move};
      tail_q <= tail_q + {reserve_valid, 1'b0};
      count_q <= count_q + {1'b0, reserve_valid, 1'b0} - {2'd0, move};
    end
  end

  // request entries
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic entry_clk;
    logic first_hit;
    logic second_hit;
    logic [1:0] fill_hit;
    logic write_q;
    logic second_q;
    logic [28:0] address_q;
    logic [7:0] be_q;
    logic [63:0] wdata_q;
    logic [2:0] tracker_q;
    logic [2:0] vd_q;

    assign first_hit = reserve_valid & (tail_q == 2'(k));
    assign second_hit = reserve_valid & ((tail_q + 2'd1) == 2'(k));
    assign fill_hit[0] = store_fill[0] & (store_fill_index[1:0] == 2'(k));
    assign fill_hit[1] = store_fill[1] & (store_fill_index[3:2] == 2'(k));
    assign reserved[k] = first_hit | second_hit;
    assign completing[k] = (|fill_hit)
                         | (load_complete[0] & (load_complete_index[1:0] == 2'(k)))
                         | (load_complete[1] & (load_complete_index[3:2] == 2'(k)));

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        complete_q[k] <= 1'b0;
      end else begin
        complete_q[k] <= ~reserved[k] & (complete_q[k] | completing[k]);
      end
    end

    vex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reserved[k] | (|fill_hit)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reserved[k]) begin
        write_q <= reserve_write;
        second_q <= second_hit;
        address_q <= second_hit ? reserve_address_next : reserve_address;
        be_q <= second_hit ? reserve_mask[15:8] : reserve_mask[7:0];
        tracker_q <= reserve_tracker;
        vd_q <= reserve_vd;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (fill_hit[1]) begin
        wdata_q <= store_fill_data[127:64];
      end else if (fill_hit[0]) begin
        wdata_q <= store_fill_data[63:0];
      end else if (reserved[k]) begin
        wdata_q <= 64'd0;
      end
    end

    assign entry_write[k] = write_q;
    assign entry_second[k] = second_q;
    assign entry_address[k] = address_q;
    assign entry_be[k] = be_q;
    assign entry_wdata[k] = wdata_q;
    assign entry_tracker[k] = tracker_q;
    assign entry_vd[k] = vd_q;
  end

  // request port register, popped by tcm_req_ready in its own cycle
  vex_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (move | accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_address_q <= 29'd0;
      out_wdata_q <= 64'd0;
      out_be_q <= 8'd0;
    end else begin
      out_valid_q <= move;
      out_write_q <= move & entry_write[head_q];
      out_address_q <= move ? entry_address[head_q] : 29'd0;
      out_wdata_q <= move ? entry_wdata[head_q] : 64'd0;
      out_be_q <= move ? entry_be[head_q] : 8'd0;
    end
  end

  always_ff @(posedge port_clk) begin
    out_second_q <= entry_second[head_q];
    out_tracker_q <= entry_tracker[head_q];
  end

  assign tcm_req_valid = out_valid_q;
  assign tcm_req_write = out_write_q;
  assign tcm_req_addr = out_address_q;
  assign tcm_req_wdata = out_wdata_q;
  assign tcm_req_be = out_be_q;

  // a store completes when the TCM takes its second write
  assign store_done = accept & out_write_q & out_second_q;
  assign store_done_index = out_tracker_q;

  // load buffer
  // a response with no read outstanding is dropped, which covers reads accepted before a reset
  assign load_fill = tcm_rsp_valid & (outstanding_q != 2'd0);

  // response data hold
  // the data is held at zero while no read is outstanding, so that what the TCM drives on an
  // idle port stops at the port. It is held by outstanding_q rather than tcm_rsp_valid, to
  // avoid a new path from a port
  assign response_data = tcm_rsp_data & {64{outstanding_q != 2'd0}};
  assign load_have = (load_count_q != 2'd0) & filled_q[load_head_q];
  assign head_vd = load_vd[load_head_q];
  assign head_second = load_second[load_head_q];

  for (genvar i = 0; i < 2; i++) begin : g_load_beat
    assign load_want[i] = load_have & ~written_q[load_head_q][i];
    assign load_grant[i] = load_want[i] & ~mul_write_enable[{head_second, 1'(i)}];
    assign load_written_all[i] = written_q[load_head_q][i] | load_grant[i];
  end

  assign load_retire = load_have & (&load_written_all);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      load_count_q <= 2'd0;
      load_alloc_q <= 1'b0;
      load_fill_q <= 1'b0;
      load_head_q <= 1'b0;
      outstanding_q <= 2'd0;
    end else begin
      load_count_q <= load_count_q + {1'b0, load_alloc} - {1'b0, load_retire};
      load_alloc_q <= load_alloc_q ^ load_alloc;
      load_fill_q <= load_fill_q ^ load_fill;
      load_head_q <= load_head_q ^ load_retire;
      outstanding_q <= outstanding_q + {1'b0, accept & ~out_write_q} - {1'b0, load_fill};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_load_entry
    logic tag_clk;
    logic data_clk;
    logic allocated;
    logic filling;
    logic writing;
    logic [63:0] load_data_q;
    logic [2:0] load_vd_q;
    logic load_second_q;
    logic [2:0] load_tracker_q;

    assign allocated = load_alloc & (load_alloc_q == 1'(e));
    assign filling = load_fill & (load_fill_q == 1'(e));
    assign writing = load_have & (load_head_q == 1'(e));

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        filled_q[e] <= 1'b0;
        written_q[e] <= 2'b00;
      end else begin
        filled_q[e] <= ~allocated & (filled_q[e] | filling);
        written_q[e] <= allocated ? 2'b00 : (writing ? load_written_all : written_q[e]);
      end
    end

    vex_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocated),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      load_vd_q <= entry_vd[head_q];
      load_second_q <= entry_second[head_q];
      load_tracker_q <= entry_tracker[head_q];
    end

    // response data lands here from the port through its hold
    vex_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (filling),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      load_data_q <= response_data;
    end

    assign load_data[e] = load_data_q;
    assign load_vd[e] = load_vd_q;
    assign load_second[e] = load_second_q;
    assign load_tracker[e] = load_tracker_q;
  end

  // write port B and scoreboard release
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic load_hit;

    assign load_hit = (head_second == 1'(k / 2)) & load_grant[k % 2];
    assign bank_write_b_enable[k] = mul_write_enable[k] | load_hit;
    assign bank_write_b_addr[3 * k +: 3] = mul_write_enable[k] ? mul_write_addr[3 * k +: 3] : head_vd;
    assign bank_write_b_data[32 * k +: 32] = mul_write_enable[k] ? mul_write_data[32 * k +: 32]
                                                                 : load_data[load_head_q][32 * (k % 2) +: 32];
  end

  always_comb begin
    load_clear = 32'd0;
    load_clear[{head_vd, head_second, 1'b0}] = load_grant[0];
    load_clear[{head_vd, head_second, 1'b1}] = load_grant[1];
  end

  // a load completes when its second word is written
  assign load_done = load_retire & head_second;
  assign load_done_index = load_tracker[load_head_q];

endmodule
