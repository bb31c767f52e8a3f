// Back half of the lane: sample buffer, window SRAM, backward recursions and combiner
//
// Every cycle we store y_k and alpha_k, advance both backward units by one
// step down the sample buffer, and let the combiner take the unit that is
// computing, with the forward metrics read back from the window SRAM. The
// LLRs of window n leave in reverse order from edge 32n+107, one pair a cycle.
module sod_lane_back
  import sod_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [Y_WIDTH-1:0]        y,
  input  logic [16*LEVEL_WIDTH-1:0] level_table,
  input  logic [4*METRIC_WIDTH-1:0] alpha,
  input  logic [2:0]                cfg_llr_shift,
  output logic                      llr_valid,
  output logic [11:0]               llr_data,
  output logic [4:0]                llr_offset,
  output logic [15:0]               windows
);

  logic                    sample_write;
  logic [7:0]              sample_pointer_low;
  logic [7:0]              sample_pointer_middle;
  logic                    sample_pointer_high;
  logic [1:0][Y_WIDTH-1:0] sample;
  logic                    sram_write;
  logic [6:0]              sram_write_address;
  logic                    sram_read;
  logic [6:0]              sram_read_address;
  logic [1:0]              beta_clear;
  logic                    step_valid;
  logic                    step_unit;
  logic [4:0]              step_offset;

  sod_window_ctrl u_window_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .sample_write         (sample_write),
    .sample_pointer_low   (sample_pointer_low),
    .sample_pointer_middle(sample_pointer_middle),
    .sample_pointer_high  (sample_pointer_high),
    .sram_write           (sram_write),
    .sram_write_address   (sram_write_address),
    .sram_read            (sram_read),
    .sram_read_address    (sram_read_address),
    .beta_clear           (beta_clear),
    .step_valid           (step_valid),
    .step_unit            (step_unit),
    .step_offset          (step_offset)
  );

  sod_sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (sample_write),
    .pointer_low   (sample_pointer_low),
    .pointer_middle(sample_pointer_middle),
    .pointer_high  (sample_pointer_high),
    .write_data    (y),
    .read_data     (sample)
  );

  // Window SRAM
  // The upper 16 bits of every word are written as zero and never read.
  logic [4*METRIC_WIDTH-1:0] alpha_write_data;
  logic [4*METRIC_WIDTH-1:0] alpha_read_data;
  logic [63:0]               sram_read_data;
  logic [15:0]               sram_read_unused;

  always_ff @(posedge clk) begin
    alpha_write_data <= alpha;
  end

  sod_sram_1r1w_128x64 u_window_sram (
    .wclk (clk),
    .rclk (clk),
    .wen  (sram_write),
    .waddr(sram_write_address),
    .wdata({16'd0, alpha_write_data}),
    .wmask({64{1'b1}}),
    .ren  (sram_read),
    .raddr(sram_read_address),
    .rdata(sram_read_data)
  );

  always_ff @(posedge clk) begin
    alpha_read_data <= sram_read_data[4*METRIC_WIDTH-1:0];
  end

  assign sram_read_unused = sram_read_data[63:4*METRIC_WIDTH];

  // Backward units
  logic [1:0][16*METRIC_WIDTH-1:0] branch_sum;

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    sod_acs_bwd u_acs_bwd (
      .clk        (clk),
      .rst_n      (rst_n),
      .y          (sample[unit]),
      .level_table(level_table),
      .clear      (beta_clear[unit]),
      .branch_sum (branch_sum[unit])
    );
  end

  // Combiner, fed by the computing unit
  sod_combiner u_combiner (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .step_offset(step_offset),
    .alpha      (alpha_read_data),
    .branch_sum (branch_sum[step_unit]),
    .llr_shift  (cfg_llr_shift),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_offset (llr_offset),
    .windows    (windows)
  );

endmodule
