module vex_carry_save_adder (
  input  logic [63:0] x,
  input  logic [63:0] y,
  input  logic [63:0] z,
  input  logic [63:0] carry_keep,
  output logic [63:0] sum,
  output logic [63:0] carry
);

  logic [63:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);

  // carry_keep[c] low drops the carry out of column c, which cuts the lanes apart
  assign carry = {majority[62:0] & carry_keep[62:0], 1'b0};

endmodule
