package vex_pkg;

  // operation classes
  localparam logic [1:0] CLASS_ALU = 2'd0;
  localparam logic [1:0] CLASS_MULTIPLY = 2'd1;
  localparam logic [1:0] CLASS_MEMORY = 2'd2;
  localparam logic [1:0] CLASS_CONFIG = 2'd3;

  // multiply functions, function[1:0]
  localparam logic [1:0] MULTIPLY_MUL = 2'd0;
  localparam logic [1:0] MULTIPLY_MAC = 2'd1;
  localparam logic [1:0] MULTIPLY_DOT = 2'd2;
  localparam logic [1:0] MULTIPLY_ACCREAD = 2'd3;

  // element width and saturation codes
  localparam logic [1:0] WIDTH_DEFAULT = 2'd0;
  localparam logic [1:0] WIDTH_32 = 2'd3;
  localparam logic [1:0] SATURATE_WRAP = 2'd1;
  localparam logic [1:0] SATURATE_SIGNED = 2'd2;

  // scalar multiply operations
  localparam logic [1:0] SCALAR_MUL = 2'd0;
  localparam logic [1:0] SCALAR_MULH = 2'd1;
  localparam logic [1:0] SCALAR_MULHSU = 2'd2;

  // stage of a multiply beat that owns a pending bit
  localparam logic [2:0] STAGE_NONE = 3'd0;
  localparam logic [2:0] STAGE_RD = 3'd1;
  localparam logic [2:0] STAGE_M1 = 3'd2;
  localparam logic [2:0] STAGE_M2 = 3'd3;
  localparam logic [2:0] STAGE_M3 = 3'd4;
  localparam logic [2:0] STAGE_AC = 3'd5;

endpackage
