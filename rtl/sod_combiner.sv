// Soft combiner, one pair of bit LLRs per cycle
//
// C1 adds alpha(b) to the computing unit's gamma(a, b) + beta(a) for the
// sixteen branches, C2 keeps the best branch of each current symbol a, C3 the
// best symbol on each side of each Gray bit, and C4 takes the two differences,
// scales and clamps them into the output registers. The sums stay within 1533
// of each other, inside half the modulo range, so the modulo order ranks them
// exactly and splitting the eight-way minimum over C2 and C3 changes nothing.
module sod_combiner
  import sod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       step_valid,
  input  logic [4:0]                 step_offset,
  input  logic [4*METRIC_WIDTH-1:0]  alpha,
  input  logic [16*METRIC_WIDTH-1:0] branch_sum,
  input  logic [2:0]                 llr_shift,
  output logic                       llr_valid,
  output logic [11:0]                llr_data,
  output logic [4:0]                 llr_offset,
  output logic [15:0]                windows
);

  localparam int LLR_WIDTH = 6;
  localparam logic signed [METRIC_WIDTH-1:0] LLR_MAX = 31;
  localparam logic signed [METRIC_WIDTH-1:0] LLR_MIN = -31;

  // Step tags, one register per stage
  logic [3:1]      valid;
  logic [3:1][4:0] offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= '0;
      offset <= '0;
    end else begin
      valid  <= {valid[2:1], step_valid};
      offset <= {offset[2:1], step_offset};
    end
  end

  // C1, path sums indexed [a][b]
  logic [3:0][3:0][METRIC_WIDTH-1:0] path_sum;

  for (genvar a = 0; a < 4; a++) begin : g_sum_current
    for (genvar b = 0; b < 4; b++) begin : g_sum_previous
      always_ff @(posedge clk) begin
        path_sum[a][b] <= alpha[METRIC_WIDTH*b +: METRIC_WIDTH]
                        + branch_sum[METRIC_WIDTH*(4*a+b) +: METRIC_WIDTH];
      end
    end
  end

  // C2, best branch of each current symbol
  logic [3:0][METRIC_WIDTH-1:0] symbol_best;

  for (genvar a = 0; a < 4; a++) begin : g_symbol
    logic [3:0][METRIC_WIDTH-1:0] sum;
    logic [3:0]                   win;
    logic [METRIC_WIDTH-1:0]      best;

    assign sum = path_sum[a];

    // Compare, lower index wins a tie
    logic lower_01;
    logic lower_02;
    logic lower_03;
    logic lower_12;
    logic lower_13;
    logic lower_23;

    assign lower_01 = !metric_less(sum[1], sum[0]);
    assign lower_02 = !metric_less(sum[2], sum[0]);
    assign lower_03 = !metric_less(sum[3], sum[0]);
    assign lower_12 = !metric_less(sum[2], sum[1]);
    assign lower_13 = !metric_less(sum[3], sum[1]);
    assign lower_23 = !metric_less(sum[3], sum[2]);

    assign win[0] = lower_01 & lower_02 & lower_03;
    assign win[1] = !lower_01 & lower_12 & lower_13;
    assign win[2] = !lower_02 & !lower_12 & lower_23;
    assign win[3] = !lower_03 & !lower_13 & !lower_23;

    // Select
    always_comb begin
      best = '0;
      for (int b = 0; b < 4; b++) begin
        best = best | ({METRIC_WIDTH{win[b]}} & sum[b]);
      end
    end

    always_ff @(posedge clk) begin
      symbol_best[a] <= best;
    end
  end

  // C3, best symbol for each bit value
  // Gray map: b1 is 0 for indices 0 and 1, b0 is 0 for indices 0 and 3.
  logic [METRIC_WIDTH-1:0] msb_zero;
  logic [METRIC_WIDTH-1:0] msb_one;
  logic [METRIC_WIDTH-1:0] lsb_zero;
  logic [METRIC_WIDTH-1:0] lsb_one;

  always_ff @(posedge clk) begin
    msb_zero <= metric_less(symbol_best[1], symbol_best[0]) ? symbol_best[1] : symbol_best[0];
    msb_one  <= metric_less(symbol_best[3], symbol_best[2]) ? symbol_best[3] : symbol_best[2];
    lsb_zero <= metric_less(symbol_best[3], symbol_best[0]) ? symbol_best[3] : symbol_best[0];
    lsb_one  <= metric_less(symbol_best[2], symbol_best[1]) ? symbol_best[2] : symbol_best[1];
  end

  // C4, difference, scale and clamp to +-31
  logic [1:0][METRIC_WIDTH-1:0] difference;
  logic [1:0][LLR_WIDTH-1:0]    llr;

  assign difference[1] = msb_one - msb_zero;
  assign difference[0] = lsb_one - lsb_zero;

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_llr
    logic signed [METRIC_WIDTH-1:0] shifted;

    assign shifted = signed'(difference[bit_index]) >>> llr_shift;
    assign llr[bit_index] = shifted > LLR_MAX ? LLR_MAX[LLR_WIDTH-1:0]
                          : shifted < LLR_MIN ? LLR_MIN[LLR_WIDTH-1:0]
                          : shifted[LLR_WIDTH-1:0];
  end

  // Output registers
  // LLR data and offset hold their last values while llr_valid is low, and
  // the window count moves with the LLR of offset 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid  <= 1'b0;
      llr_data   <= '0;
      llr_offset <= '0;
      windows    <= '0;
    end else begin
      llr_valid <= valid[3];
      if (valid[3]) begin
        llr_data   <= llr;
        llr_offset <= offset[3];
      end
      if (valid[3] && offset[3] == 5'd0) begin
        windows <= windows + 16'd1;
      end
    end
  end

endmodule
