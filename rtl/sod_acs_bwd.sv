// Backward recursion, beta(b) = min over a of beta(a) + gamma(a, b), modulo 4096
//
// The unit scores its sample-buffer reads with its own branch-metric unit and
// updates the four state metrics once a cycle, in the same one-cycle
// add-compare-select as the forward unit. A run warms up over the newer window
// and computes over the older one. The window control raises clear in the
// cycle before the first step of a run, so the run starts from beta(K+1) = 0.
// The sixteen sums gamma(a, b) + beta(a) of the current step also go to the
// combiner, which only has to add alpha(b).
module sod_acs_bwd
  import sod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [Y_WIDTH-1:0]         y,
  input  logic [16*LEVEL_WIDTH-1:0]  level_table,
  input  logic                       clear,
  output logic [16*METRIC_WIDTH-1:0] branch_sum
);

  logic [16*BM_WIDTH-1:0]    branch_metric;
  logic [4*METRIC_WIDTH-1:0] beta;

  sod_bmu u_bmu (
    .clk          (clk),
    .rst_n        (rst_n),
    .y            (y),
    .level_table  (level_table),
    .branch_metric(branch_metric)
  );

  logic [3:0][METRIC_WIDTH-1:0] beta_next;

  for (genvar b = 0; b < 4; b++) begin : g_state
    logic [3:0][METRIC_WIDTH-1:0] candidate;
    logic [3:0]                   win;
    logic [METRIC_WIDTH-1:0]      best;

    // Add
    for (genvar a = 0; a < 4; a++) begin : g_branch
      assign candidate[a] = beta[METRIC_WIDTH*a +: METRIC_WIDTH]
                          + METRIC_WIDTH'(branch_metric[BM_WIDTH*(4*a+b) +: BM_WIDTH]);
      assign branch_sum[METRIC_WIDTH*(4*a+b) +: METRIC_WIDTH] = candidate[a];
    end

    // Compare, lower index wins a tie
    logic lower_01;
    logic lower_02;
    logic lower_03;
    logic lower_12;
    logic lower_13;
    logic lower_23;

    assign lower_01 = !metric_less(candidate[1], candidate[0]);
    assign lower_02 = !metric_less(candidate[2], candidate[0]);
    assign lower_03 = !metric_less(candidate[3], candidate[0]);
    assign lower_12 = !metric_less(candidate[2], candidate[1]);
    assign lower_13 = !metric_less(candidate[3], candidate[1]);
    assign lower_23 = !metric_less(candidate[3], candidate[2]);

    assign win[0] = lower_01 & lower_02 & lower_03;
    assign win[1] = !lower_01 & lower_12 & lower_13;
    assign win[2] = !lower_02 & !lower_12 & lower_23;
    assign win[3] = !lower_03 & !lower_13 & !lower_23;

    // Select
    always_comb begin
      best = '0;
      for (int a = 0; a < 4; a++) begin
        best = best | ({METRIC_WIDTH{win[a]}} & candidate[a]);
      end
    end

    assign beta_next[b] = best;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beta <= '0;
    end else if (clear) begin
      beta <= '0;
    end else begin
      beta <= beta_next;
    end
  end

endmodule
