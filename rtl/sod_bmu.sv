// The branch-metric unit scores y against the sixteen expected levels,
// BM(a, b) = min(511, (y - L(a, b))^2 >>> 4). Stage one registers the low
// seven bits of the distance |y - L| of each branch with a flag for 91 and
// above, where the metric saturates, and stage two squares the distance.
// Branch a*4+b, with a the current and b the previous symbol index, has the
// same place in level_table and branch_metric.
module sod_bmu
  import sod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [Y_WIDTH-1:0]          y,
  input  logic [16*LEVEL_WIDTH-1:0]   level_table,
  output logic [16*BM_WIDTH-1:0]      branch_metric
);

  localparam int DIFFERENCE_WIDTH = LEVEL_WIDTH + 1;
  localparam int DISTANCE_WIDTH = 7;
  localparam int SATURATION_DISTANCE = 91;

  logic [15:0][DISTANCE_WIDTH-1:0] distance;
  logic [15:0]                     saturated;

  for (genvar branch = 0; branch < 16; branch++) begin : g_branch
    logic [DIFFERENCE_WIDTH-1:0]                difference;
    logic [DISTANCE_WIDTH-1:0]                  low;
    logic [DIFFERENCE_WIDTH-DISTANCE_WIDTH-1:0] upper;
    logic                                       negative;
    logic                                       in_range;
    logic                                       far;
    logic [DISTANCE_WIDTH-1:0]                  magnitude;
    logic [DISTANCE_WIDTH-1:0]                  x;
    logic [BM_WIDTH-1:0]                        row_a;
    logic [BM_WIDTH-1:0]                        row_b;
    logic [BM_WIDTH-1:0]                        row_c;

    // Stage one, distance to the expected level
    // We test the saturation on the difference itself, so that only the low
    // seven bits pass through the negation. Within [-128, 127] a negative
    // difference has |y - L| >= 91 exactly when its low part is 37 or less.
    assign difference = DIFFERENCE_WIDTH'(signed'(y)) - DIFFERENCE_WIDTH'(signed'(level_table[LEVEL_WIDTH*branch +: LEVEL_WIDTH]));
    assign low = difference[DISTANCE_WIDTH-1:0];
    assign upper = difference[DIFFERENCE_WIDTH-1:DISTANCE_WIDTH];
    assign negative = difference[DIFFERENCE_WIDTH-1];
    assign in_range = upper == '0 || upper == '1;
    assign far = negative ? low <= DISTANCE_WIDTH'(2**DISTANCE_WIDTH - SATURATION_DISTANCE) : low >= DISTANCE_WIDTH'(SATURATION_DISTANCE);
    assign magnitude = negative ? -low : low;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance[branch]  <= '0;
        saturated[branch] <= 1'b0;
      end else begin
        distance[branch]  <= magnitude;
        saturated[branch] <= !in_range || far;
      end
    end

    // Stage two, square and saturate
    // Bit i of the rows has weight 2^(i+4), and the rows add up to bits 4 to 12
    // of x*x. Each cross product x[i]x[j] enters once at twice its weight, some
    // pairs of terms in a column are replaced by their XOR there and their AND
    // one column up, and terms that are never set together share a bit by OR.
    // The only carry out of bits 0 to 3 is x[0]x[1]x[2].
    assign x = distance[branch];

    assign row_a[0] = x[2] & ~x[1] | x[0] & x[1] & x[2];
    assign row_b[0] = x[0] & x[3];
    assign row_c[0] = 1'b0;

    assign row_a[1] = x[0] & x[4];
    assign row_b[1] = x[1] & (x[2] ^ x[3]);
    assign row_c[1] = 1'b0;

    assign row_a[2] = x[3] & ~x[2] | x[1] & x[2] & x[3];
    assign row_b[2] = x[0] & x[5];
    assign row_c[2] = x[1] & x[4];

    assign row_a[3] = x[0] & x[6];
    assign row_b[3] = x[1] & x[5];
    assign row_c[3] = x[2] & (x[3] ^ x[4]);

    assign row_a[4] = x[4] & ~x[3] | x[2] & x[3] & x[4];
    assign row_b[4] = x[1] & x[6];
    assign row_c[4] = x[2] & x[5];

    assign row_a[5] = x[2] & x[6];
    assign row_b[5] = x[3] & (x[4] ^ x[5]);
    assign row_c[5] = 1'b0;

    assign row_a[6] = x[5] & ~x[4] | x[3] & x[4] & x[5];
    assign row_b[6] = x[3] & x[6];
    assign row_c[6] = 1'b0;

    assign row_a[7] = x[4] & x[6];
    assign row_b[7] = x[4] & x[5];
    assign row_c[7] = 1'b0;

    assign row_a[8] = x[6] & ~x[5];
    assign row_b[8] = 1'b0;
    assign row_c[8] = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= '0;
      end else if (saturated[branch]) begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= '1;
      end else begin
        branch_metric[BM_WIDTH*branch +: BM_WIDTH] <= row_a + row_b + row_c;
      end
    end
  end

endmodule
