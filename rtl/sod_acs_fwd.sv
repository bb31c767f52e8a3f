// The forward recursion keeps four state metrics, alpha(a) = min over b of
// alpha(b) + BM(a, b) modulo 4096, and updates them every cycle from their
// own previous values, so its add-compare-select closes in one cycle. Each
// new state adds its four branches, ranks them with six comparisons side by
// side and takes the winner through a one-hot select. A tie goes to the
// lower previous state.
module sod_acs_fwd
  import sod_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [16*BM_WIDTH-1:0]    branch_metric,
  output logic [4*METRIC_WIDTH-1:0] alpha
);

  logic [3:0][METRIC_WIDTH-1:0] alpha_next;

  for (genvar a = 0; a < 4; a++) begin : g_state
    logic [3:0][METRIC_WIDTH-1:0] candidate;
    logic [3:0]                   win;

    // Add
    for (genvar b = 0; b < 4; b++) begin : g_branch
      assign candidate[b] = alpha[METRIC_WIDTH*b +: METRIC_WIDTH]
                          + METRIC_WIDTH'(branch_metric[BM_WIDTH*(4*a+b) +: BM_WIDTH]);
    end

    // Compare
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
    logic [METRIC_WIDTH-1:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 4; b++) begin
        selected = selected | ({METRIC_WIDTH{win[b]}} & candidate[b]);
      end
    end

    assign alpha_next[a] = selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha <= '0;
    end else begin
      alpha <= alpha_next;
    end
  end

  // Metric spread
  // Every new metric lies between the least old one and 511 above it, so the
  // four stay within 511 of each other and each modulo comparison is exact.
  for (genvar i = 0; i < 3; i++) begin : g_spread
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      logic [METRIC_WIDTH-1:0] distance;

      assign distance = alpha[METRIC_WIDTH*i +: METRIC_WIDTH] - alpha[METRIC_WIDTH*j +: METRIC_WIDTH];

`ifndef SYNTHESIS
      // The check starts at the first reset, since the metrics hold any value before it.
      logic reset_seen;

      initial reset_seen = 1'b0;

      always @(posedge clk) begin
        if (!rst_n) begin
          reset_seen <= 1'b1;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        distance <= METRIC_WIDTH'(511) || distance >= METRIC_WIDTH'(4096 - 511));
`endif
    end
  end

endmodule
