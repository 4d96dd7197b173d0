module vex_beat_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  read_addr_0,
  input  logic [2:0]  read_addr_1,
  input  logic [2:0]  read_addr_2,
  output logic [31:0] read_data_0,
  output logic [31:0] read_data_1,
  output logic [31:0] read_data_2,
  input  logic        write_a_enable,
  input  logic [2:0]  write_a_addr,
  input  logic [31:0] write_a_data,
  input  logic        write_b_enable,
  input  logic [2:0]  write_b_addr,
  input  logic [31:0] write_b_data
);

  logic [7:0][31:0] word;

  for (genvar index = 0; index < 8; index++) begin : g_word
    logic write_a_hit;
    logic write_b_hit;
    logic word_clk;
    logic [31:0] word_next;
    logic [31:0] word_q;

    assign write_a_hit = write_a_enable && (write_a_addr == index);
    assign write_b_hit = write_b_enable && (write_b_addr == index);

    // port A wins if both ports name this word
    assign word_next = write_a_hit ? write_a_data : write_b_data;

    vex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_a_hit | write_b_hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_next;
    end

    assign word[index] = word_q;
  end

  // read ports
  assign read_data_0 = word[read_addr_0];
  assign read_data_1 = word[read_addr_1];
  assign read_data_2 = word[read_addr_2];

endmodule
