// Link-quality monitor over the beats transferred on the LLR stream port.
// For each lane it counts the LLRs whose magnitude is below lqm_thresh and sums the
// magnitudes over lqm_beats of that lane's beats, then latches both and restarts.
// Magnitudes and sums take one stage each ahead of the per-lane accumulators.
module sod_lqm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  lqm_beats,
  input  logic [4:0]   lqm_thresh,
  input  logic [19:0]  alarm_limit,
  input  logic         beat_xfer,
  input  logic [59:0]  beat_data,
  input  logic [1:0]   beat_id,
  output logic [127:0] lqm_low,
  output logic [127:0] lqm_mag,
  output logic [3:0]   alarm_set
);

  // Magnitudes and low flags
  logic [5:0] beat_magnitude [10];
  logic       magnitude_valid;
  logic [1:0] magnitude_lane;
  logic [5:0] magnitude [10];
  logic [9:0] magnitude_low;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      beat_magnitude[i] = beat_data[6 * i + 5] ? 6'd0 - beat_data[6 * i +: 6] : beat_data[6 * i +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= beat_xfer;
    end
    magnitude_lane <= beat_id;
    for (int i = 0; i < 10; i++) begin
      magnitude[i] <= beat_magnitude[i];
      magnitude_low[i] <= beat_magnitude[i] < {1'b0, lqm_thresh};
    end
  end

  // Beat sums
  logic       sum_valid;
  logic [1:0] sum_lane;
  logic [3:0] low_total;
  logic [8:0] magnitude_total;
  logic [3:0] sum_low;
  logic [8:0] sum_magnitude;

  always_comb begin
    low_total = 4'd0;
    magnitude_total = 9'd0;
    for (int i = 0; i < 10; i++) begin
      low_total = low_total + {3'd0, magnitude_low[i]};
      magnitude_total = magnitude_total + {3'd0, magnitude[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= magnitude_valid;
    end
    sum_lane <= magnitude_lane;
    sum_low <= low_total;
    sum_magnitude <= magnitude_total;
  end

  // Per-lane periods
  // One beat arrives per cycle at most, so the four lanes share one set of adders.
  // A period of at most 65535 beats of ten LLRs, each of magnitude 32 or less,
  // needs 20 bits for the low count and 25 for the magnitude sum.
  logic [15:0] period_beats [4];
  logic [19:0] low_count [4];
  logic [24:0] magnitude_count [4];
  logic [19:0] low_result [4];
  logic [24:0] magnitude_result [4];
  logic [15:0] lane_beats;
  logic [19:0] lane_low;
  logic [24:0] lane_magnitude;
  logic        period_end;

  assign lane_beats = period_beats[sum_lane] + 16'd1;
  assign lane_low = low_count[sum_lane] + {16'd0, sum_low};
  assign lane_magnitude = magnitude_count[sum_lane] + {16'd0, sum_magnitude};
  assign period_end = ({1'b0, period_beats[sum_lane]} + 17'd1) >= {1'b0, lqm_beats};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        period_beats[lane] <= 16'd0;
        low_count[lane] <= 20'd0;
        magnitude_count[lane] <= 25'd0;
        low_result[lane] <= 20'd0;
        magnitude_result[lane] <= 25'd0;
      end else if (sum_valid & (sum_lane == 2'(lane))) begin
        if (period_end) begin
          period_beats[lane] <= 16'd0;
          low_count[lane] <= 20'd0;
          magnitude_count[lane] <= 25'd0;
          low_result[lane] <= lane_low;
          magnitude_result[lane] <= lane_magnitude;
        end else begin
          period_beats[lane] <= lane_beats;
          low_count[lane] <= lane_low;
          magnitude_count[lane] <= lane_magnitude;
        end
      end
    end
  end

  // Alarm of a period that ends above the limit
  always_comb begin
    alarm_set = 4'd0;
    alarm_set[sum_lane] = sum_valid & period_end & (lane_low > alarm_limit);
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lqm_low[32 * lane +: 32] = {12'd0, low_result[lane]};
      lqm_mag[32 * lane +: 32] = {7'd0, magnitude_result[lane]};
    end
  end

endmodule
