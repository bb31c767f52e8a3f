// Bzura-SOD receive detector quad
//
// Four lane partitions feed their LLRs through one two-clock buffer each into
// the round-robin stream port on core_clk, which the link-quality monitor
// watches. The AXI4-Lite register file on reg_clk reaches the core registers
// over timed paths and each lane through its own bridge.
module sod_quad (
  // Lanes
  input  logic         lane0_clk,
  input  logic         lane1_clk,
  input  logic         lane2_clk,
  input  logic         lane3_clk,
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  input  logic [5:0]   lane0_adc_sample,
  input  logic [5:0]   lane1_adc_sample,
  input  logic [5:0]   lane2_adc_sample,
  input  logic [5:0]   lane3_adc_sample,
  output logic [7:0]   lane0_pi_code,
  output logic [7:0]   lane1_pi_code,
  output logic [7:0]   lane2_pi_code,
  output logic [7:0]   lane3_pi_code,
  output logic         lane0_pi_strobe,
  output logic         lane1_pi_strobe,
  output logic         lane2_pi_strobe,
  output logic         lane3_pi_strobe,

  // Core and register clocks
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // LLR stream
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [63:0]  llr_tdata,
  output logic [1:0]   llr_tid,
  output logic         llr_tlast,

  // Registers
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 32 to 47 serve the strip's own chains, which are stitched at
  // insertion, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // Resets
  logic       core_reset_n;
  logic       reg_reset_n;
  logic [3:0] lane_reset_n;

  sod_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n)
  );

  sod_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_n_out(reg_reset_n)
  );

  sod_reset_sync u_lane0_reset_sync (
    .clk      (lane0_clk),
    .rst_n_in (lane0_rst_n),
    .rst_n_out(lane_reset_n[0])
  );

  sod_reset_sync u_lane1_reset_sync (
    .clk      (lane1_clk),
    .rst_n_in (lane1_rst_n),
    .rst_n_out(lane_reset_n[1])
  );

  sod_reset_sync u_lane2_reset_sync (
    .clk      (lane2_clk),
    .rst_n_in (lane2_rst_n),
    .rst_n_out(lane_reset_n[2])
  );

  sod_reset_sync u_lane3_reset_sync (
    .clk      (lane3_clk),
    .rst_n_in (lane3_rst_n),
    .rst_n_out(lane_reset_n[3])
  );

  // Lane nets
  logic        llr_valid       [4];
  logic [11:0] llr_data        [4];
  logic [4:0]  llr_offset      [4];
  logic [9:0]  cfg_c0          [4];
  logic [9:0]  cfg_c1          [4];
  logic [9:0]  cfg_c2          [4];
  logic        cfg_ffe_adapt   [4];
  logic [2:0]  cfg_ffe_mu      [4];
  logic        cfg_level_adapt [4];
  logic [2:0]  cfg_level_mu    [4];
  logic        cfg_loop_en     [4];
  logic [3:0]  cfg_kp          [4];
  logic [3:0]  cfg_ki          [4];
  logic [2:0]  cfg_llr_shift   [4];
  logic        cfg_tap_load    [4];
  logic [3:0]  cfg_tap_index   [4];
  logic [9:0]  cfg_tap_value   [4];
  logic        cfg_level_load  [4];
  logic [7:0]  cfg_h0_value    [4];
  logic [7:0]  cfg_h1_value    [4];
  logic [3:0]  cfg_tap_sel     [4];
  logic [9:0]  sts_tap         [4];
  logic [7:0]  sts_h0          [4];
  logic [7:0]  sts_h1          [4];
  logic [7:0]  sts_pi_code     [4];
  logic [15:0] sts_integ       [4];
  logic [15:0] sts_windows     [4];

  sod_lane u_lane0 (
    .lane_clk       (lane0_clk),
    .lane_rst_n     (lane0_rst_n),
    .adc_sample     (lane0_adc_sample),
    .pi_code        (lane0_pi_code),
    .pi_strobe      (lane0_pi_strobe),
    .llr_valid      (llr_valid[0]),
    .llr_data       (llr_data[0]),
    .llr_offset     (llr_offset[0]),
    .cfg_c0         (cfg_c0[0]),
    .cfg_c1         (cfg_c1[0]),
    .cfg_c2         (cfg_c2[0]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[0]),
    .cfg_ffe_mu     (cfg_ffe_mu[0]),
    .cfg_level_adapt(cfg_level_adapt[0]),
    .cfg_level_mu   (cfg_level_mu[0]),
    .cfg_loop_en    (cfg_loop_en[0]),
    .cfg_kp         (cfg_kp[0]),
    .cfg_ki         (cfg_ki[0]),
    .cfg_llr_shift  (cfg_llr_shift[0]),
    .cfg_tap_load   (cfg_tap_load[0]),
    .cfg_tap_index  (cfg_tap_index[0]),
    .cfg_tap_value  (cfg_tap_value[0]),
    .cfg_level_load (cfg_level_load[0]),
    .cfg_h0_value   (cfg_h0_value[0]),
    .cfg_h1_value   (cfg_h1_value[0]),
    .cfg_tap_sel    (cfg_tap_sel[0]),
    .sts_tap        (sts_tap[0]),
    .sts_h0         (sts_h0[0]),
    .sts_h1         (sts_h1[0]),
    .sts_pi_code    (sts_pi_code[0]),
    .sts_integ      (sts_integ[0]),
    .sts_windows    (sts_windows[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  sod_lane u_lane1 (
    .lane_clk       (lane1_clk),
    .lane_rst_n     (lane1_rst_n),
    .adc_sample     (lane1_adc_sample),
    .pi_code        (lane1_pi_code),
    .pi_strobe      (lane1_pi_strobe),
    .llr_valid      (llr_valid[1]),
    .llr_data       (llr_data[1]),
    .llr_offset     (llr_offset[1]),
    .cfg_c0         (cfg_c0[1]),
    .cfg_c1         (cfg_c1[1]),
    .cfg_c2         (cfg_c2[1]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[1]),
    .cfg_ffe_mu     (cfg_ffe_mu[1]),
    .cfg_level_adapt(cfg_level_adapt[1]),
    .cfg_level_mu   (cfg_level_mu[1]),
    .cfg_loop_en    (cfg_loop_en[1]),
    .cfg_kp         (cfg_kp[1]),
    .cfg_ki         (cfg_ki[1]),
    .cfg_llr_shift  (cfg_llr_shift[1]),
    .cfg_tap_load   (cfg_tap_load[1]),
    .cfg_tap_index  (cfg_tap_index[1]),
    .cfg_tap_value  (cfg_tap_value[1]),
    .cfg_level_load (cfg_level_load[1]),
    .cfg_h0_value   (cfg_h0_value[1]),
    .cfg_h1_value   (cfg_h1_value[1]),
    .cfg_tap_sel    (cfg_tap_sel[1]),
    .sts_tap        (sts_tap[1]),
    .sts_h0         (sts_h0[1]),
    .sts_h1         (sts_h1[1]),
    .sts_pi_code    (sts_pi_code[1]),
    .sts_integ      (sts_integ[1]),
    .sts_windows    (sts_windows[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  sod_lane u_lane2 (
    .lane_clk       (lane2_clk),
    .lane_rst_n     (lane2_rst_n),
    .adc_sample     (lane2_adc_sample),
    .pi_code        (lane2_pi_code),
    .pi_strobe      (lane2_pi_strobe),
    .llr_valid      (llr_valid[2]),
    .llr_data       (llr_data[2]),
    .llr_offset     (llr_offset[2]),
    .cfg_c0         (cfg_c0[2]),
    .cfg_c1         (cfg_c1[2]),
    .cfg_c2         (cfg_c2[2]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[2]),
    .cfg_ffe_mu     (cfg_ffe_mu[2]),
    .cfg_level_adapt(cfg_level_adapt[2]),
    .cfg_level_mu   (cfg_level_mu[2]),
    .cfg_loop_en    (cfg_loop_en[2]),
    .cfg_kp         (cfg_kp[2]),
    .cfg_ki         (cfg_ki[2]),
    .cfg_llr_shift  (cfg_llr_shift[2]),
    .cfg_tap_load   (cfg_tap_load[2]),
    .cfg_tap_index  (cfg_tap_index[2]),
    .cfg_tap_value  (cfg_tap_value[2]),
    .cfg_level_load (cfg_level_load[2]),
    .cfg_h0_value   (cfg_h0_value[2]),
    .cfg_h1_value   (cfg_h1_value[2]),
    .cfg_tap_sel    (cfg_tap_sel[2]),
    .sts_tap        (sts_tap[2]),
    .sts_h0         (sts_h0[2]),
    .sts_h1         (sts_h1[2]),
    .sts_pi_code    (sts_pi_code[2]),
    .sts_integ      (sts_integ[2]),
    .sts_windows    (sts_windows[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  sod_lane u_lane3 (
    .lane_clk       (lane3_clk),
    .lane_rst_n     (lane3_rst_n),
    .adc_sample     (lane3_adc_sample),
    .pi_code        (lane3_pi_code),
    .pi_strobe      (lane3_pi_strobe),
    .llr_valid      (llr_valid[3]),
    .llr_data       (llr_data[3]),
    .llr_offset     (llr_offset[3]),
    .cfg_c0         (cfg_c0[3]),
    .cfg_c1         (cfg_c1[3]),
    .cfg_c2         (cfg_c2[3]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[3]),
    .cfg_ffe_mu     (cfg_ffe_mu[3]),
    .cfg_level_adapt(cfg_level_adapt[3]),
    .cfg_level_mu   (cfg_level_mu[3]),
    .cfg_loop_en    (cfg_loop_en[3]),
    .cfg_kp         (cfg_kp[3]),
    .cfg_ki         (cfg_ki[3]),
    .cfg_llr_shift  (cfg_llr_shift[3]),
    .cfg_tap_load   (cfg_tap_load[3]),
    .cfg_tap_index  (cfg_tap_index[3]),
    .cfg_tap_value  (cfg_tap_value[3]),
    .cfg_level_load (cfg_level_load[3]),
    .cfg_h0_value   (cfg_h0_value[3]),
    .cfg_h1_value   (cfg_h1_value[3]),
    .cfg_tap_sel    (cfg_tap_sel[3]),
    .sts_tap        (sts_tap[3]),
    .sts_h0         (sts_h0[3]),
    .sts_h1         (sts_h1[3]),
    .sts_pi_code    (sts_pi_code[3]),
    .sts_integ      (sts_integ[3]),
    .sts_windows    (sts_windows[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  assign scan_out[47:32] = 16'd0;

  // LLR buffers
  logic [9:0]   cw_beats;
  logic [47:0]  slip_value;
  logic [3:0]   slip_start;
  logic [3:0]   beat_valid;
  logic [239:0] beat_data;
  logic [3:0]   codeword_open;
  logic [3:0]   beat_ready;
  logic [3:0]   drop_event;

  sod_llr_buffer u_llr_buffer0 (
    .lane_clk  (lane0_clk),
    .lane_rst_n(lane0_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .llr_valid (llr_valid[0]),
    .llr_data  (llr_data[0]),
    .llr_offset(llr_offset[0]),
    .cw_beats  (cw_beats),
    .slip_value(slip_value[11:0]),
    .slip_start(slip_start[0]),
    .beat_valid(beat_valid[0]),
    .beat_data (beat_data[59:0]),
    .beat_ready(beat_ready[0]),
    .codeword_open(codeword_open[0]),
    .drop_event(drop_event[0])
  );

  sod_llr_buffer u_llr_buffer1 (
    .lane_clk  (lane1_clk),
    .lane_rst_n(lane1_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .llr_valid (llr_valid[1]),
    .llr_data  (llr_data[1]),
    .llr_offset(llr_offset[1]),
    .cw_beats  (cw_beats),
    .slip_value(slip_value[23:12]),
    .slip_start(slip_start[1]),
    .beat_valid(beat_valid[1]),
    .beat_data (beat_data[119:60]),
    .beat_ready(beat_ready[1]),
    .codeword_open(codeword_open[1]),
    .drop_event(drop_event[1])
  );

  sod_llr_buffer u_llr_buffer2 (
    .lane_clk  (lane2_clk),
    .lane_rst_n(lane2_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .llr_valid (llr_valid[2]),
    .llr_data  (llr_data[2]),
    .llr_offset(llr_offset[2]),
    .cw_beats  (cw_beats),
    .slip_value(slip_value[35:24]),
    .slip_start(slip_start[2]),
    .beat_valid(beat_valid[2]),
    .beat_data (beat_data[179:120]),
    .beat_ready(beat_ready[2]),
    .codeword_open(codeword_open[2]),
    .drop_event(drop_event[2])
  );

  sod_llr_buffer u_llr_buffer3 (
    .lane_clk  (lane3_clk),
    .lane_rst_n(lane3_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .llr_valid (llr_valid[3]),
    .llr_data  (llr_data[3]),
    .llr_offset(llr_offset[3]),
    .cw_beats  (cw_beats),
    .slip_value(slip_value[47:36]),
    .slip_start(slip_start[3]),
    .beat_valid(beat_valid[3]),
    .beat_data (beat_data[239:180]),
    .beat_ready(beat_ready[3]),
    .codeword_open(codeword_open[3]),
    .drop_event(drop_event[3])
  );

  // Stream port and monitor
  logic [15:0]  lqm_beats;
  logic [4:0]   lqm_thresh;
  logic [127:0] lqm_low;
  logic [127:0] lqm_mag;
  logic [19:0]  alarm_limit;
  logic [3:0]   alarm_set;

  sod_stream_arb u_stream_arb (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .cw_beats  (cw_beats),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_ready(beat_ready),
    .codeword_open(codeword_open),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready),
    .llr_tdata (llr_tdata),
    .llr_tid   (llr_tid),
    .llr_tlast (llr_tlast)
  );

  sod_lqm u_lqm (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .lqm_beats (lqm_beats),
    .lqm_thresh(lqm_thresh),
    .alarm_limit(alarm_limit),
    .beat_xfer (llr_tvalid & llr_tready),
    .beat_data (llr_tdata[59:0]),
    .beat_id   (llr_tid),
    .lqm_low   (lqm_low),
    .lqm_mag   (lqm_mag),
    .alarm_set (alarm_set)
  );

  // Register file
  logic [5:0]   word_offset;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         core_write;
  logic [31:0]  core_read_data;
  logic [3:0]   lane_write;
  logic [127:0] lane_read_data;
  logic [3:0]   lane_load_busy;
  logic [3:0]   lane_ready;

  sod_csr u_csr (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_reset_n),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .word_offset   (word_offset),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .core_rst_n    (core_reset_n),
    .core_write    (core_write),
    .core_read_data(core_read_data),
    .lane_write    (lane_write),
    .lane_read_data(lane_read_data),
    .lane_load_busy(lane_load_busy),
    .lane_ready    (lane_ready)
  );

  sod_core_regs u_core_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .write_request(core_write),
    .word_offset  (word_offset),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_data    (core_read_data),
    .cw_beats     (cw_beats),
    .lqm_beats    (lqm_beats),
    .lqm_thresh   (lqm_thresh),
    .slip_value   (slip_value),
    .slip_start   (slip_start),
    .drop_event   (drop_event),
    .lqm_low      (lqm_low),
    .lqm_mag      (lqm_mag),
    .alarm_limit  (alarm_limit),
    .alarm_set    (alarm_set)
  );

  // Lane bridges

  sod_lane_bridge u_bridge0 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .write_enable   (lane_write[0]),
    .word_offset    (word_offset),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_data      (lane_read_data[31:0]),
    .load_busy      (lane_load_busy[0]),
    .lane_ready     (lane_ready[0]),
    .lane_clk       (lane0_clk),
    .lane_rst_n     (lane_reset_n[0]),
    .cfg_c0         (cfg_c0[0]),
    .cfg_c1         (cfg_c1[0]),
    .cfg_c2         (cfg_c2[0]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[0]),
    .cfg_ffe_mu     (cfg_ffe_mu[0]),
    .cfg_level_adapt(cfg_level_adapt[0]),
    .cfg_level_mu   (cfg_level_mu[0]),
    .cfg_loop_en    (cfg_loop_en[0]),
    .cfg_kp         (cfg_kp[0]),
    .cfg_ki         (cfg_ki[0]),
    .cfg_llr_shift  (cfg_llr_shift[0]),
    .cfg_tap_load   (cfg_tap_load[0]),
    .cfg_tap_index  (cfg_tap_index[0]),
    .cfg_tap_value  (cfg_tap_value[0]),
    .cfg_level_load (cfg_level_load[0]),
    .cfg_h0_value   (cfg_h0_value[0]),
    .cfg_h1_value   (cfg_h1_value[0]),
    .cfg_tap_sel    (cfg_tap_sel[0]),
    .sts_tap        (sts_tap[0]),
    .sts_h0         (sts_h0[0]),
    .sts_h1         (sts_h1[0]),
    .sts_pi_code    (sts_pi_code[0]),
    .sts_integ      (sts_integ[0]),
    .sts_windows    (sts_windows[0])
  );

  sod_lane_bridge u_bridge1 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .write_enable   (lane_write[1]),
    .word_offset    (word_offset),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_data      (lane_read_data[63:32]),
    .load_busy      (lane_load_busy[1]),
    .lane_ready     (lane_ready[1]),
    .lane_clk       (lane1_clk),
    .lane_rst_n     (lane_reset_n[1]),
    .cfg_c0         (cfg_c0[1]),
    .cfg_c1         (cfg_c1[1]),
    .cfg_c2         (cfg_c2[1]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[1]),
    .cfg_ffe_mu     (cfg_ffe_mu[1]),
    .cfg_level_adapt(cfg_level_adapt[1]),
    .cfg_level_mu   (cfg_level_mu[1]),
    .cfg_loop_en    (cfg_loop_en[1]),
    .cfg_kp         (cfg_kp[1]),
    .cfg_ki         (cfg_ki[1]),
    .cfg_llr_shift  (cfg_llr_shift[1]),
    .cfg_tap_load   (cfg_tap_load[1]),
    .cfg_tap_index  (cfg_tap_index[1]),
    .cfg_tap_value  (cfg_tap_value[1]),
    .cfg_level_load (cfg_level_load[1]),
    .cfg_h0_value   (cfg_h0_value[1]),
    .cfg_h1_value   (cfg_h1_value[1]),
    .cfg_tap_sel    (cfg_tap_sel[1]),
    .sts_tap        (sts_tap[1]),
    .sts_h0         (sts_h0[1]),
    .sts_h1         (sts_h1[1]),
    .sts_pi_code    (sts_pi_code[1]),
    .sts_integ      (sts_integ[1]),
    .sts_windows    (sts_windows[1])
  );

  sod_lane_bridge u_bridge2 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .write_enable   (lane_write[2]),
    .word_offset    (word_offset),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_data      (lane_read_data[95:64]),
    .load_busy      (lane_load_busy[2]),
    .lane_ready     (lane_ready[2]),
    .lane_clk       (lane2_clk),
    .lane_rst_n     (lane_reset_n[2]),
    .cfg_c0         (cfg_c0[2]),
    .cfg_c1         (cfg_c1[2]),
    .cfg_c2         (cfg_c2[2]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[2]),
    .cfg_ffe_mu     (cfg_ffe_mu[2]),
    .cfg_level_adapt(cfg_level_adapt[2]),
    .cfg_level_mu   (cfg_level_mu[2]),
    .cfg_loop_en    (cfg_loop_en[2]),
    .cfg_kp         (cfg_kp[2]),
    .cfg_ki         (cfg_ki[2]),
    .cfg_llr_shift  (cfg_llr_shift[2]),
    .cfg_tap_load   (cfg_tap_load[2]),
    .cfg_tap_index  (cfg_tap_index[2]),
    .cfg_tap_value  (cfg_tap_value[2]),
    .cfg_level_load (cfg_level_load[2]),
    .cfg_h0_value   (cfg_h0_value[2]),
    .cfg_h1_value   (cfg_h1_value[2]),
    .cfg_tap_sel    (cfg_tap_sel[2]),
    .sts_tap        (sts_tap[2]),
    .sts_h0         (sts_h0[2]),
    .sts_h1         (sts_h1[2]),
    .sts_pi_code    (sts_pi_code[2]),
    .sts_integ      (sts_integ[2]),
    .sts_windows    (sts_windows[2])
  );

  sod_lane_bridge u_bridge3 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .write_enable   (lane_write[3]),
    .word_offset    (word_offset),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_data      (lane_read_data[127:96]),
    .load_busy      (lane_load_busy[3]),
    .lane_ready     (lane_ready[3]),
    .lane_clk       (lane3_clk),
    .lane_rst_n     (lane_reset_n[3]),
    .cfg_c0         (cfg_c0[3]),
    .cfg_c1         (cfg_c1[3]),
    .cfg_c2         (cfg_c2[3]),
    .cfg_ffe_adapt  (cfg_ffe_adapt[3]),
    .cfg_ffe_mu     (cfg_ffe_mu[3]),
    .cfg_level_adapt(cfg_level_adapt[3]),
    .cfg_level_mu   (cfg_level_mu[3]),
    .cfg_loop_en    (cfg_loop_en[3]),
    .cfg_kp         (cfg_kp[3]),
    .cfg_ki         (cfg_ki[3]),
    .cfg_llr_shift  (cfg_llr_shift[3]),
    .cfg_tap_load   (cfg_tap_load[3]),
    .cfg_tap_index  (cfg_tap_index[3]),
    .cfg_tap_value  (cfg_tap_value[3]),
    .cfg_level_load (cfg_level_load[3]),
    .cfg_h0_value   (cfg_h0_value[3]),
    .cfg_h1_value   (cfg_h1_value[3]),
    .cfg_tap_sel    (cfg_tap_sel[3]),
    .sts_tap        (sts_tap[3]),
    .sts_h0         (sts_h0[3]),
    .sts_h1         (sts_h1[3]),
    .sts_pi_code    (sts_pi_code[3]),
    .sts_integ      (sts_integ[3]),
    .sts_windows    (sts_windows[3])
  );

endmodule
