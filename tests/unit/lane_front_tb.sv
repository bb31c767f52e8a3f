// Lane partition driven edge by edge from a stimulus file, stage registers written out
module lane_front_tb;

  parameter int TAPS = 12;

  logic        lane_clk = 1'b0;
  logic        lane_rst_n;
  logic [5:0]  adc_sample;
  logic [9:0]  cfg_c0;
  logic [9:0]  cfg_c1;
  logic [9:0]  cfg_c2;
  logic        cfg_ffe_adapt;
  logic [2:0]  cfg_ffe_mu;
  logic        cfg_level_adapt;
  logic [2:0]  cfg_level_mu;
  logic        cfg_loop_en;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [2:0]  cfg_llr_shift;
  logic        cfg_tap_load;
  logic [3:0]  cfg_tap_index;
  logic [9:0]  cfg_tap_value;
  logic        cfg_level_load;
  logic [7:0]  cfg_h0_value;
  logic [7:0]  cfg_h1_value;
  logic [3:0]  cfg_tap_sel;
  logic [7:0]  pi_code;
  logic        pi_strobe;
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

  sod_lane #(
    .TAPS(TAPS)
  ) u_dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .adc_sample     (adc_sample),
    .pi_code        (pi_code),
    .pi_strobe      (pi_strobe),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_offset     (llr_offset),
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

  always #1 lane_clk = ~lane_clk;

  // Each stimulus line holds the reset, the sample and the cfg pins of one edge
  int    stimulus;
  int    trace;
  int    count;
  int    field [20];
  string stimulus_name;
  string trace_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "lane_front_tb: no +stimulus");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "lane_front_tb: no +trace");
    end
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $fatal(1, "lane_front_tb: cannot open %s or %s", stimulus_name, trace_name);
    end
    @(negedge lane_clk);
    forever begin
      count = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6],
                      field[7], field[8], field[9], field[10], field[11], field[12], field[13],
                      field[14], field[15], field[16], field[17], field[18], field[19]);
      if (count != 20) begin
        break;
      end
      lane_rst_n      = field[0][0];
      adc_sample      = field[1][5:0];
      cfg_c0          = field[2][9:0];
      cfg_c1          = field[3][9:0];
      cfg_c2          = field[4][9:0];
      cfg_ffe_adapt   = field[5][0];
      cfg_ffe_mu      = field[6][2:0];
      cfg_level_adapt = field[7][0];
      cfg_level_mu    = field[8][2:0];
      cfg_loop_en     = field[9][0];
      cfg_kp          = field[10][3:0];
      cfg_ki          = field[11][3:0];
      cfg_llr_shift   = field[12][2:0];
      cfg_tap_load    = field[13][0];
      cfg_tap_index   = field[14][3:0];
      cfg_tap_value   = field[15][9:0];
      cfg_level_load  = field[16][0];
      cfg_h0_value    = field[17][7:0];
      cfg_h1_value    = field[18][7:0];
      cfg_tap_sel     = field[19][3:0];
      @(posedge lane_clk);
      @(negedge lane_clk);
      $fwrite(trace, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              u_dut.y, u_dut.branch_metric, u_dut.alpha, u_dut.u_ted.decision,
              u_dut.timing_error, u_dut.slicer_sign, u_dut.u_loop_filter.proportional,
              u_dut.u_loop_filter.integral, u_dut.u_loop_filter.fraction, pi_code, pi_strobe,
              u_dut.h0, u_dut.h1, u_dut.coefficient[TAPS-1:3], llr_valid, llr_offset, llr_data,
              sts_tap, {sts_h1, sts_h0}, sts_windows);
    end
    $fclose(trace);
    $finish;
  end

endmodule
