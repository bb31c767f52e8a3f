// The branch-metric unit scores y against the sixteen expected levels,
// BM(a, b) = min(511, (y - L(a, b))^2 >>> 4). Stage one registers the
// distance |y - L| of each branch, clamped to seven bits with a flag for 91
// and above, where the metric saturates, and stage two squares it. Branch
// a*4+b, with a the current and b the previous symbol index, has the same
// place in level_table and branch_metric.
module sod_bmu
  import sod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [Y_WIDTH-1:0]          y,
  input  logic [16*LEVEL_WIDTH-1:0]   level_table,
  output logic [16*BM_WIDTH-1:0]      branch_metric
);

  localparam int DISTANCE_WIDTH = 7;
  localparam int SATURATION_DISTANCE = 91;

  logic [15:0][DISTANCE_WIDTH-1:0] distance;
  logic [15:0]                     saturated;

  for (genvar branch = 0; branch < 16; branch++) begin : g_branch
    logic signed [LEVEL_WIDTH:0] level;
    logic signed [LEVEL_WIDTH:0] above;
    logic signed [LEVEL_WIDTH:0] below;
    logic        [LEVEL_WIDTH:0] magnitude;
    logic [2*DISTANCE_WIDTH-1:0] square;
    logic [BM_WIDTH-1:0]         metric;

    // Stage one, distance to the expected level
    // Both differences are formed side by side so that the magnitude needs
    // no increment after the subtraction.
    assign level = (LEVEL_WIDTH+1)'(signed'(level_table[LEVEL_WIDTH*branch +: LEVEL_WIDTH]));
    assign above = (LEVEL_WIDTH+1)'(signed'(y)) - level;
    assign below = level - (LEVEL_WIDTH+1)'(signed'(y));
    assign magnitude = above[LEVEL_WIDTH] ? below : above;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance[branch]  <= '0;
        saturated[branch] <= 1'b0;
      end else begin
        distance[branch]  <= magnitude[DISTANCE_WIDTH-1:0];
        saturated[branch] <= magnitude >= (LEVEL_WIDTH+1)'(SATURATION_DISTANCE);
      end
    end

    // Stage two, square and saturate
    assign square = distance[branch] * distance[branch];
    assign metric = BM_WIDTH'(square >> 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= '0;
      end else if (saturated[branch]) begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= '1;
      end else begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= metric;
      end
    end
  end

endmodule
