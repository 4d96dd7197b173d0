module trona_vex #(
  parameter int MUL_SLICES = 1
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

endmodule
