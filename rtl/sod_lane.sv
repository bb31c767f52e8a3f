// The lane partition equalizes the ADC samples, runs the forward recursion
// and closes the timing loop onto pi_code in its front half. The back half
// buffers y and alpha, runs the two backward recursions over 32-symbol
// windows and delivers one LLR pair per cycle. Every port is registered
// right behind its pin.
module sod_lane
  import sod_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,

  // ADC and phase interpolator
  input  logic [SAMPLE_WIDTH-1:0] adc_sample,
  output logic [7:0]              pi_code,
  output logic                    pi_strobe,

  // LLR stream
  output logic                    llr_valid,
  output logic [11:0]             llr_data,
  output logic [4:0]              llr_offset,

  // Configuration
  input  logic [COEFF_WIDTH-1:0]  cfg_c0,
  input  logic [COEFF_WIDTH-1:0]  cfg_c1,
  input  logic [COEFF_WIDTH-1:0]  cfg_c2,
  input  logic                    cfg_ffe_adapt,
  input  logic [2:0]              cfg_ffe_mu,
  input  logic                    cfg_level_adapt,
  input  logic [2:0]              cfg_level_mu,
  input  logic                    cfg_loop_en,
  input  logic [3:0]              cfg_kp,
  input  logic [3:0]              cfg_ki,
  input  logic [2:0]              cfg_llr_shift,
  input  logic                    cfg_tap_load,
  input  logic [3:0]              cfg_tap_index,
  input  logic [COEFF_WIDTH-1:0]  cfg_tap_value,
  input  logic                    cfg_level_load,
  input  logic [H_WIDTH-1:0]      cfg_h0_value,
  input  logic [H_WIDTH-1:0]      cfg_h1_value,
  input  logic [3:0]              cfg_tap_sel,

  // Status
  output logic [COEFF_WIDTH-1:0]  sts_tap,
  output logic [H_WIDTH-1:0]      sts_h0,
  output logic [H_WIDTH-1:0]      sts_h1,
  output logic [7:0]              sts_pi_code,
  output logic [15:0]             sts_integ,
  output logic [15:0]             sts_windows,

  // Scan
  // The chains are stitched at insertion, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    test_mode,
  output logic [7:0]              scan_out
);

  logic rst_n;

  logic [COEFF_WIDTH-1:0] c0;
  logic [COEFF_WIDTH-1:0] c1;
  logic [COEFF_WIDTH-1:0] c2;
  logic                   ffe_adapt;
  logic [2:0]             ffe_mu;
  logic                   level_adapt;
  logic [2:0]             level_mu;
  logic                   loop_en;
  logic [15:0]            kp_select;
  logic [15:0]            ki_select;
  logic [2:0]             llr_shift;
  logic                   tap_load;
  logic [3:0]             tap_index;
  logic [COEFF_WIDTH-1:0] tap_value;
  logic                   level_load;
  logic [H_WIDTH-1:0]     h0_value;
  logic [H_WIDTH-1:0]     h1_value;

  logic [TAPS-1:0][COEFF_WIDTH-1:0] coefficient;
  logic [TAPS-1:3]                  update_negative;
  logic [Y_WIDTH-1:0]               y;
  logic [16*LEVEL_WIDTH-1:0]        level_table;
  logic [16*LEVEL_WIDTH-1:0]        level_table_next;
  logic [16*BM_WIDTH-1:0]           branch_metric;
  logic [4*METRIC_WIDTH-1:0]        alpha;
  logic [H_WIDTH-1:0]               h0;
  logic [H_WIDTH-1:0]               h1;
  logic [H_WIDTH+1:0]               h1_times3;
  logic [H_WIDTH+3:0]               h1_times9;
  logic [ERROR_WIDTH-1:0]           timing_error;
  logic [1:0]                       slicer_sign;
  logic [1:0]                       decision_positive;
  logic [15:0]                      integral_high;
  logic [15:0]                      windows;

  assign scan_out = '0;

  sod_reset_sync u_reset_sync (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .rst_n_out(rst_n)
  );

  sod_lane_ctrl #(
    .TAPS(TAPS)
  ) u_ctrl (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .cfg_c0         (cfg_c0),
    .cfg_c1         (cfg_c1),
    .cfg_c2         (cfg_c2),
    .cfg_ffe_adapt  (cfg_ffe_adapt),
    .cfg_ffe_mu     (cfg_ffe_mu),
    .cfg_level_adapt(cfg_level_adapt),
    .cfg_level_mu   (cfg_level_mu),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_tap_load   (cfg_tap_load),
    .cfg_tap_index  (cfg_tap_index),
    .cfg_tap_value  (cfg_tap_value),
    .cfg_level_load (cfg_level_load),
    .cfg_h0_value   (cfg_h0_value),
    .cfg_h1_value   (cfg_h1_value),
    .cfg_tap_sel    (cfg_tap_sel),
    .c0             (c0),
    .c1             (c1),
    .c2             (c2),
    .ffe_adapt      (ffe_adapt),
    .ffe_mu         (ffe_mu),
    .level_adapt    (level_adapt),
    .level_mu       (level_mu),
    .loop_en        (loop_en),
    .kp_select      (kp_select),
    .ki_select      (ki_select),
    .llr_shift      (llr_shift),
    .tap_load       (tap_load),
    .tap_index      (tap_index),
    .tap_value      (tap_value),
    .level_load     (level_load),
    .h0_value       (h0_value),
    .h1_value       (h1_value),
    .coefficient    (coefficient),
    .h0             (h0),
    .h1             (h1),
    .pi_code        (pi_code),
    .integral       (integral_high),
    .windows        (windows),
    .sts_tap        (sts_tap),
    .sts_h0         (sts_h0),
    .sts_h1         (sts_h1),
    .sts_pi_code    (sts_pi_code),
    .sts_integ      (sts_integ),
    .sts_windows    (sts_windows)
  );

  // Equalizer
  assign coefficient[0] = c0;
  assign coefficient[1] = c1;
  assign coefficient[2] = c2;

  sod_ffe #(
    .TAPS(TAPS)
  ) u_ffe (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .adc_sample     (adc_sample),
    .coefficient    (coefficient),
    .y              (y),
    .update_negative(update_negative)
  );

  sod_ffe_lms #(
    .TAPS(TAPS)
  ) u_ffe_lms (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .adapt          (ffe_adapt),
    .mu             (ffe_mu),
    .tap_load       (tap_load),
    .tap_index      (tap_index),
    .tap_value      (tap_value),
    .slicer_sign    (slicer_sign),
    .update_negative(update_negative),
    .coefficient    (coefficient[TAPS-1:3])
  );

  sod_level_lms u_level_lms (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .adapt            (level_adapt),
    .mu               (level_mu),
    .load             (level_load),
    .h0_value         (h0_value),
    .h1_value         (h1_value),
    .slicer_sign      (slicer_sign),
    .decision_positive(decision_positive),
    .h0               (h0),
    .h1               (h1),
    .h1_times3        (h1_times3),
    .h1_times9        (h1_times9),
    .level_table      (level_table),
    .level_table_next (level_table_next)
  );

  // Forward recursion
  sod_bmu u_bmu (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .y            (y),
    .level_table  (level_table),
    .branch_metric(branch_metric)
  );

  sod_acs_fwd u_acs_fwd (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .branch_metric(branch_metric),
    .alpha        (alpha)
  );

  // Timing loop
  sod_ted u_ted (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .y                (y),
    .alpha            (alpha),
    .h1               (h1),
    .h1_times3        (h1_times3),
    .h1_times9        (h1_times9),
    .level_table_next (level_table_next),
    .timing_error     (timing_error),
    .slicer_sign      (slicer_sign),
    .decision_positive(decision_positive)
  );

  sod_loop_filter u_loop_filter (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .loop_en      (loop_en),
    .kp_select    (kp_select),
    .ki_select    (ki_select),
    .timing_error (timing_error),
    .pi_code      (pi_code),
    .pi_strobe    (pi_strobe),
    .integral_high(integral_high)
  );

  // Backward recursions, combiner and window memory
  sod_lane_back u_back (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .y            (y),
    .level_table  (level_table),
    .alpha        (alpha),
    .cfg_llr_shift(llr_shift),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_offset   (llr_offset),
    .windows      (windows)
  );

endmodule
