// Lane widths, configuration defaults and the modulo metric order
package sod_pkg;

  localparam int SAMPLE_WIDTH = 6;
  localparam int COEFF_WIDTH = 10;
  localparam int Y_WIDTH = 8;
  localparam int H_WIDTH = 8;
  localparam int LEVEL_WIDTH = 11;
  localparam int BM_WIDTH = 9;
  localparam int METRIC_WIDTH = 12;
  localparam int ERROR_WIDTH = 13;

  // Lane configuration after reset
  localparam logic DEFAULT_FFE_ADAPT = 1'b1;
  localparam logic DEFAULT_LEVEL_ADAPT = 1'b1;
  localparam logic DEFAULT_LOOP_EN = 1'b1;
  localparam logic [2:0] DEFAULT_FFE_MU = 3'd2;
  localparam logic [2:0] DEFAULT_LEVEL_MU = 3'd4;
  localparam logic [3:0] DEFAULT_KP = 4'd12;
  localparam logic [3:0] DEFAULT_KI = 4'd0;
  localparam logic [2:0] DEFAULT_LLR_SHIFT = 3'd3;
  localparam logic [9:0] DEFAULT_C0 = 10'd0;
  localparam logic [9:0] DEFAULT_C1 = 10'd128;
  localparam logic [9:0] DEFAULT_C2 = 10'd0;
  localparam logic [3:0] DEFAULT_TAP_SEL = 4'd1;

  // u is less than v when (u - v) mod 4096 has its top bit set
  function automatic logic metric_less(
    input logic [METRIC_WIDTH-1:0] u,
    input logic [METRIC_WIDTH-1:0] v
  );
    logic [METRIC_WIDTH-1:0] difference;
    difference = u - v;
    return difference[METRIC_WIDTH-1];
  endfunction

endpackage
