`timescale 1ns/1ps
// Lane partition from an all-X start through a minimum-length lane reset
module sod_lane_four_state;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic       lane_clk = 1'b0;
  logic       lane_rst_n = 1'b0;
  logic [5:0] adc_sample = '0;
  logic       released = 1'b0;
  integer     seed = 7;

  logic        pi_strobe;
  logic [7:0]  pi_code;
  logic        llr_valid;
  logic [11:0] llr_data;
  logic [4:0]  llr_offset;
  logic [9:0]  sts_tap;
  logic [7:0]  sts_h0;
  logic [7:0]  sts_h1;
  logic [7:0]  sts_pi_code;
  logic [15:0] sts_integ;
  logic [15:0] sts_windows;
  logic [7:0]  scan_out;

  sod_lane dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .adc_sample     (adc_sample),
    .pi_code        (pi_code),
    .pi_strobe      (pi_strobe),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_offset     (llr_offset),
    .cfg_c0         (sod_pkg::DEFAULT_C0),
    .cfg_c1         (sod_pkg::DEFAULT_C1),
    .cfg_c2         (sod_pkg::DEFAULT_C2),
    .cfg_ffe_adapt  (sod_pkg::DEFAULT_FFE_ADAPT),
    .cfg_ffe_mu     (sod_pkg::DEFAULT_FFE_MU),
    .cfg_level_adapt(sod_pkg::DEFAULT_LEVEL_ADAPT),
    .cfg_level_mu   (sod_pkg::DEFAULT_LEVEL_MU),
    .cfg_loop_en    (sod_pkg::DEFAULT_LOOP_EN),
    .cfg_kp         (sod_pkg::DEFAULT_KP),
    .cfg_ki         (sod_pkg::DEFAULT_KI),
    .cfg_llr_shift  (sod_pkg::DEFAULT_LLR_SHIFT),
    .cfg_tap_load   (1'b0),
    .cfg_tap_index  (4'd0),
    .cfg_tap_value  (10'd0),
    .cfg_level_load (1'b0),
    .cfg_h0_value   (8'd0),
    .cfg_h1_value   (8'd0),
    .cfg_tap_sel    (sod_pkg::DEFAULT_TAP_SEL),
    .sts_tap        (sts_tap),
    .sts_h0         (sts_h0),
    .sts_h1         (sts_h1),
    .sts_pi_code    (sts_pi_code),
    .sts_integ      (sts_integ),
    .sts_windows    (sts_windows),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.5 lane_clk = ~lane_clk;

  // Reset, held low from the start for its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    released = 1'b1;
    $display("four_state: lane_rst_n released at %0.3f ns", $realtime);
  end

  // Samples
  always @(negedge lane_clk) begin
    adc_sample <= $random(seed);
  end

  // Checks, mid-cycle on every lane_clk cycle after the release
  `include "four_state_check.svh"

  always @(negedge lane_clk) begin
    if (released) begin
      check(0, "pi_strobe", ^pi_strobe);
      check(1, "llr_valid", ^llr_valid);
      check(2, "pi_code", ^pi_code);
      check(3, "sts_tap", ^sts_tap);
      check(4, "sts_h0", ^sts_h0);
      check(5, "sts_h1", ^sts_h1);
      check(6, "sts_pi_code", ^sts_pi_code);
      check(7, "sts_integ", ^sts_integ);
      check(8, "sts_windows", ^sts_windows);
      check(9, "scan_out", ^scan_out);
      if (llr_valid === 1'b1) begin
        check(10, "llr_data while llr_valid", ^llr_data);
        check(11, "llr_offset while llr_valid", ^llr_offset);
        valid_samples[0] = valid_samples[0] + 1;
      end
    end
  end

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge lane_clk);
    $display("four_state: %0d lane cycles with llr_valid high", valid_samples[0]);
    finish_check();
  end

endmodule
