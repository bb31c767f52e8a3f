// S8 decides a_k as the least forward metric and registers the timing error
// e_k = y_k a_(k-1) - y_(k-1) a_k - h1 (a_(k-1)^2 - a_k a_(k-2)). The error is
// formed for all four values of a_k while the metrics are ranked, and the
// ranking selects one. S9 registers the sign of the slicer error
// s_k = y_k - L(a_k, a_(k-1)) with the signs of a_k and a_(k-1) for the LMS.
module sod_ted
  import sod_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [Y_WIDTH-1:0]        y,
  // The ranking reads the low ten bits of each metric.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*METRIC_WIDTH-1:0] alpha,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [H_WIDTH-1:0]        h1,
  input  logic [H_WIDTH+1:0]        h1_times3,
  input  logic [H_WIDTH+3:0]        h1_times9,
  input  logic [16*LEVEL_WIDTH-1:0] level_table_next,
  output logic [ERROR_WIDTH-1:0]    timing_error,
  output logic [1:0]                slicer_sign,
  output logic [1:0]                decision_positive
);

  logic [3:0][Y_WIDTH-1:0]   y_history;
  logic [1:0][Y_WIDTH+1:0]   triple_history;
  logic signed [Y_WIDTH+1:0] y_next;
  logic [1:0]                decision;
  logic [1:0]                previous_decision;

  // y_k reaches y_history[2] at edge k+7, and 3 y_k goes along beside it
  assign y_next = (Y_WIDTH+2)'(signed'(y_history[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_history      <= '0;
      triple_history <= '0;
    end else begin
      y_history      <= {y_history[2:0], y};
      triple_history <= {triple_history[0], y_next + (y_next <<< 1)};
    end
  end

  // Rank the forward metrics
  // The four metrics lie within 511 of each other, so the top bit of a ten-bit
  // difference orders them as the twelve-bit modulo comparison does, one
  // carry stage sooner.
  localparam int RANK_WIDTH = 10;

  function automatic logic rank_less(
    input logic [RANK_WIDTH-1:0] u,
    input logic [RANK_WIDTH-1:0] v
  );
    logic [RANK_WIDTH-1:0] difference;
    difference = u - v;
    return difference[RANK_WIDTH-1];
  endfunction

  logic [3:0][RANK_WIDTH-1:0] metric;
  logic [3:0]                 win;
  logic [1:0]                 decision_next;

  for (genvar state = 0; state < 4; state++) begin : g_metric
    assign metric[state] = alpha[METRIC_WIDTH*state +: RANK_WIDTH];
  end

  logic lower_01;
  logic lower_02;
  logic lower_03;
  logic lower_12;
  logic lower_13;
  logic lower_23;

  assign lower_01 = !rank_less(metric[1], metric[0]);
  assign lower_02 = !rank_less(metric[2], metric[0]);
  assign lower_03 = !rank_less(metric[3], metric[0]);
  assign lower_12 = !rank_less(metric[2], metric[1]);
  assign lower_13 = !rank_less(metric[3], metric[1]);
  assign lower_23 = !rank_less(metric[3], metric[2]);

  assign win[0] = lower_01 & lower_02 & lower_03;
  assign win[1] = !lower_01 & lower_12 & lower_13;
  assign win[2] = !lower_02 & !lower_12 & lower_23;
  assign win[3] = !lower_03 & !lower_13 & !lower_23;

  assign decision_next = {win[3] | win[2], win[3] | win[1]};

`ifndef SYNTHESIS
  // Checks start at the first reset, since the registers hold any value before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot(win));
`endif

  // Timing error for each candidate a_k
  // With A = y_k a_(k-1) - h1 a_(k-1)^2 and B = y_(k-1) - h1 a_(k-2) the error
  // is A - a_k B. A, B and 3B are formed for all four values of the earlier
  // decisions at once, so the decision registers only select.
  logic signed [ERROR_WIDTH-1:0] y_current;
  logic signed [ERROR_WIDTH-1:0] y_previous;
  logic signed [ERROR_WIDTH-1:0] triple_current;
  logic signed [ERROR_WIDTH-1:0] triple_previous;
  logic signed [ERROR_WIDTH-1:0] h1_once;
  logic signed [ERROR_WIDTH-1:0] h1_thrice;
  logic signed [ERROR_WIDTH-1:0] h1_nine;
  logic [3:0][ERROR_WIDTH-1:0]   a_choice;
  logic [3:0][ERROR_WIDTH-1:0]   b_choice;
  logic [3:0][ERROR_WIDTH-1:0]   b3_choice;
  logic signed [ERROR_WIDTH-1:0] a_term;
  logic signed [ERROR_WIDTH-1:0] b_term;
  logic signed [ERROR_WIDTH-1:0] b3_term;
  logic [3:0][ERROR_WIDTH-1:0]   candidate;
  logic [ERROR_WIDTH-1:0]        error_next;

  assign y_current       = ERROR_WIDTH'(signed'(y_history[2]));
  assign y_previous      = ERROR_WIDTH'(signed'(y_history[3]));
  assign triple_current  = ERROR_WIDTH'(signed'(triple_history[0]));
  assign triple_previous = ERROR_WIDTH'(signed'(triple_history[1]));
  assign h1_once         = ERROR_WIDTH'(signed'(h1));
  assign h1_thrice       = ERROR_WIDTH'(signed'(h1_times3));
  assign h1_nine         = ERROR_WIDTH'(signed'(h1_times9));

  // y_k a - h1 a^2, y_(k-1) - h1 a and 3 y_(k-1) - 3 h1 a for a = -3, -1, +1, +3
  assign a_choice[0]  = -triple_current - h1_nine;
  assign a_choice[1]  = -y_current - h1_once;
  assign a_choice[2]  = y_current - h1_once;
  assign a_choice[3]  = triple_current - h1_nine;
  assign b_choice[0]  = y_previous + h1_thrice;
  assign b_choice[1]  = y_previous + h1_once;
  assign b_choice[2]  = y_previous - h1_once;
  assign b_choice[3]  = y_previous - h1_thrice;
  assign b3_choice[0] = triple_previous + h1_nine;
  assign b3_choice[1] = triple_previous + h1_thrice;
  assign b3_choice[2] = triple_previous - h1_thrice;
  assign b3_choice[3] = triple_previous - h1_nine;

  assign a_term  = signed'(a_choice[decision]);
  assign b_term  = signed'(b_choice[previous_decision]);
  assign b3_term = signed'(b3_choice[previous_decision]);

  assign candidate[0] = a_term + b3_term;
  assign candidate[1] = a_term + b_term;
  assign candidate[2] = a_term - b_term;
  assign candidate[3] = a_term - b3_term;

  always_comb begin
    error_next = '0;
    for (int a = 0; a < 4; a++) begin
      error_next = error_next | ({ERROR_WIDTH{win[a]}} & candidate[a]);
    end
  end

  // Expected level of the slicer
  // The table entry for (a_k, a_(k-1)) is taken from the value the table
  // register loads at this edge, so S9 only compares.
  logic [3:0][LEVEL_WIDTH-1:0] level_choice;
  logic [LEVEL_WIDTH-1:0]      slicer_level_next;
  logic [LEVEL_WIDTH-1:0]      slicer_level;

  for (genvar a = 0; a < 4; a++) begin : g_level
    assign level_choice[a] = level_table_next[LEVEL_WIDTH*{2'(a), decision} +: LEVEL_WIDTH];
  end

  always_comb begin
    slicer_level_next = '0;
    for (int a = 0; a < 4; a++) begin
      slicer_level_next = slicer_level_next | ({LEVEL_WIDTH{win[a]}} & level_choice[a]);
    end
  end

  // S8 decision, timing error and expected level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision          <= '0;
      previous_decision <= '0;
      timing_error      <= '0;
      slicer_level      <= '0;
    end else begin
      decision          <= decision_next;
      previous_decision <= decision;
      timing_error      <= error_next;
      slicer_level      <= slicer_level_next;
    end
  end

  // S9 slicer error sign
  logic signed [LEVEL_WIDTH-1:0] y_wide;
  logic signed [LEVEL_WIDTH-1:0] level;

  assign y_wide = LEVEL_WIDTH'(signed'(y_history[3]));
  assign level  = signed'(slicer_level);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slicer_sign       <= '0;
      decision_positive <= '0;
    end else begin
      slicer_sign       <= {y_wide < level, y_wide != level};
      decision_positive <= {previous_decision[1], decision[1]};
    end
  end

endmodule
