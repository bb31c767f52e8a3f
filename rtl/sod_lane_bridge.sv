// Register block of one lane and its crossings between reg_clk and the lane clock
//
// The register side holds the lane's configuration registers and copies them
// into a held register whenever a transfer starts. A four-phase request and
// acknowledge carries that copy to the lane side, which loads its cfg_*
// registers when the synchronized request rises and sends one-cycle load
// pulses for the loads that the transfer carries. A second four-phase loop runs
// continuously the other way with a held status snapshot. We chose four-phase
// handshakes because a reset on either side then drops its own line to idle
// without ever making a request out of the other side's state.
module sod_lane_bridge
  import sod_pkg::*;
(
  // Register side
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   write_enable,
  input  logic [5:0]             word_offset,
  input  logic [31:0]            write_data,
  input  logic [3:0]             write_strobe,
  output logic [31:0]            read_data,
  output logic                   load_busy,
  output logic                   lane_ready,

  // Lane side
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  output logic [COEFF_WIDTH-1:0] cfg_c0,
  output logic [COEFF_WIDTH-1:0] cfg_c1,
  output logic [COEFF_WIDTH-1:0] cfg_c2,
  output logic                   cfg_ffe_adapt,
  output logic [2:0]             cfg_ffe_mu,
  output logic                   cfg_level_adapt,
  output logic [2:0]             cfg_level_mu,
  output logic                   cfg_loop_en,
  output logic [3:0]             cfg_kp,
  output logic [3:0]             cfg_ki,
  output logic [2:0]             cfg_llr_shift,
  output logic                   cfg_tap_load,
  output logic [3:0]             cfg_tap_index,
  output logic [COEFF_WIDTH-1:0] cfg_tap_value,
  output logic                   cfg_level_load,
  output logic [H_WIDTH-1:0]     cfg_h0_value,
  output logic [H_WIDTH-1:0]     cfg_h1_value,
  output logic [3:0]             cfg_tap_sel,
  input  logic [COEFF_WIDTH-1:0] sts_tap,
  input  logic [H_WIDTH-1:0]     sts_h0,
  input  logic [H_WIDTH-1:0]     sts_h1,
  input  logic [7:0]             sts_pi_code,
  input  logic [15:0]            sts_integ,
  input  logic [15:0]            sts_windows
);

  localparam int CONFIG_WIDTH = 84;
  localparam int STATUS_WIDTH = 66;

  localparam logic [5:0] LANE_CTRL = 6'h00;
  localparam logic [5:0] FIXED_TAPS = 6'h01;
  localparam logic [5:0] TAP_LOAD = 6'h02;
  localparam logic [5:0] LEVEL_LOAD = 6'h03;
  localparam logic [5:0] TAP_SEL = 6'h04;
  localparam logic [5:0] TAP_STATUS = 6'h10;
  localparam logic [5:0] LEVEL_STATUS = 6'h11;
  localparam logic [5:0] LOOP_STATUS = 6'h12;
  localparam logic [5:0] WINDOW_STATUS = 6'h13;

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
    DEFAULT_TAP_SEL, 8'd0, 8'd0, 4'd0, 10'd0, DEFAULT_C2, DEFAULT_C1, DEFAULT_C0,
    DEFAULT_LLR_SHIFT, DEFAULT_KI, DEFAULT_KP, DEFAULT_LEVEL_MU, DEFAULT_FFE_MU,
    DEFAULT_LOOP_EN, DEFAULT_LEVEL_ADAPT, DEFAULT_FFE_ADAPT
  };

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  // Configuration registers
  logic                   ffe_adapt;
  logic                   level_adapt;
  logic                   loop_en;
  logic [2:0]             ffe_mu;
  logic [2:0]             level_mu;
  logic [3:0]             kp;
  logic [3:0]             ki;
  logic [2:0]             llr_shift;
  logic [COEFF_WIDTH-1:0] c0;
  logic [COEFF_WIDTH-1:0] c1;
  logic [COEFF_WIDTH-1:0] c2;
  logic [COEFF_WIDTH-1:0] tap_value;
  logic [3:0]             tap_index;
  logic [H_WIDTH-1:0]     h0_value;
  logic [H_WIDTH-1:0]     h1_value;
  logic [3:0]             tap_sel;

  logic [31:0] lane_ctrl_word;
  logic [31:0] fixed_taps_word;
  logic [31:0] tap_load_word;
  logic [31:0] level_load_word;
  logic [31:0] tap_sel_word;

  assign lane_ctrl_word = {9'd0, llr_shift, ki, kp, 1'b0, level_mu, 1'b0, ffe_mu,
                           1'b0, loop_en, level_adapt, ffe_adapt};
  assign fixed_taps_word = {2'd0, c2, c1, c0};
  assign tap_load_word = {12'd0, tap_index, 6'd0, tap_value};
  assign level_load_word = {16'd0, h1_value, h0_value};
  assign tap_sel_word = {28'd0, tap_sel};

  // The reserved bits of the merged words are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lane_ctrl_next;
  logic [31:0] fixed_taps_next;
  logic [31:0] tap_load_next;
  logic [31:0] level_load_next;
  logic [31:0] tap_sel_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane_ctrl_next = merge_bytes(lane_ctrl_word, write_data, write_strobe);
  assign fixed_taps_next = merge_bytes(fixed_taps_word, write_data, write_strobe);
  assign tap_load_next = merge_bytes(tap_load_word, write_data, write_strobe);
  assign level_load_next = merge_bytes(level_load_word, write_data, write_strobe);
  assign tap_sel_next = merge_bytes(tap_sel_word, write_data, write_strobe);

  // A write with no byte strobe changes nothing and starts no transfer
  logic write_any;
  logic write_lane_ctrl;
  logic write_fixed_taps;
  logic write_tap_load;
  logic write_level_load;
  logic write_tap_sel;
  logic write_config;

  assign write_any = write_enable & (|write_strobe);
  assign write_lane_ctrl = write_any & (word_offset == LANE_CTRL);
  assign write_fixed_taps = write_any & (word_offset == FIXED_TAPS);
  assign write_tap_load = write_any & (word_offset == TAP_LOAD);
  assign write_level_load = write_any & (word_offset == LEVEL_LOAD);
  assign write_tap_sel = write_any & (word_offset == TAP_SEL);
  assign write_config = write_lane_ctrl | write_fixed_taps | write_tap_load
                      | write_level_load | write_tap_sel;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ffe_adapt   <= DEFAULT_FFE_ADAPT;
      level_adapt <= DEFAULT_LEVEL_ADAPT;
      loop_en     <= DEFAULT_LOOP_EN;
      ffe_mu      <= DEFAULT_FFE_MU;
      level_mu    <= DEFAULT_LEVEL_MU;
      kp          <= DEFAULT_KP;
      ki          <= DEFAULT_KI;
      llr_shift   <= DEFAULT_LLR_SHIFT;
      c0          <= DEFAULT_C0;
      c1          <= DEFAULT_C1;
      c2          <= DEFAULT_C2;
      tap_value   <= '0;
      tap_index   <= '0;
      h0_value    <= '0;
      h1_value    <= '0;
      tap_sel     <= DEFAULT_TAP_SEL;
    end else begin
      if (write_lane_ctrl) begin
        ffe_adapt   <= lane_ctrl_next[0];
        level_adapt <= lane_ctrl_next[1];
        loop_en     <= lane_ctrl_next[2];
        ffe_mu      <= lane_ctrl_next[6:4];
        level_mu    <= lane_ctrl_next[10:8];
        kp          <= lane_ctrl_next[15:12];
        ki          <= lane_ctrl_next[19:16];
        llr_shift   <= lane_ctrl_next[22:20];
      end
      if (write_fixed_taps) begin
        c0 <= fixed_taps_next[9:0];
        c1 <= fixed_taps_next[19:10];
        c2 <= fixed_taps_next[29:20];
      end
      if (write_tap_load) begin
        tap_value <= tap_load_next[9:0];
        tap_index <= tap_load_next[19:16];
      end
      if (write_level_load) begin
        h0_value <= level_load_next[7:0];
        h1_value <= level_load_next[15:8];
      end
      if (write_tap_sel) begin
        tap_sel <= tap_sel_next[3:0];
      end
    end
  end

  logic [CONFIG_WIDTH-1:0] config_live;

  assign config_live = {tap_sel, h1_value, h0_value, tap_index, tap_value, c2, c1, c0,
                        llr_shift, ki, kp, level_mu, ffe_mu, loop_en, level_adapt, ffe_adapt};

  // Lane reset state and status capture
  // The status receiver runs through the register reset, so the snapshot stays
  // fresh across it. Only a lane reset clears lane_ready, and the first snapshot
  // taken after that reset sets it again, so a status read never returns a
  // snapshot from before the reset.
  logic                    lane_running;
  logic                    status_request_sync;
  logic                    status_answer;
  logic                    status_capture;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_copy;

  sod_sync u_lane_state_sync (
    .clk(reg_clk),
    .d  (lane_rst_n),
    .q  (lane_running)
  );

  assign status_capture = status_request_sync & ~status_answer;

  always_ff @(posedge reg_clk) begin
    status_answer <= status_request_sync;
    if (status_capture) begin
      status_copy <= status_snapshot;
    end
    if (!lane_running) begin
      lane_ready <= 1'b0;
    end else if (status_capture) begin
      lane_ready <= 1'b1;
    end
  end

  // Configuration transfer, register side
  // While the lane is not ready the transfer stays pending, so the whole
  // configuration goes again once the lane's reset ends. The register reset
  // leaves config_pending set for the same reason. The held copy needs no reset
  // because it is loaded at every launch, and keeping it through the register
  // reset keeps the data stable under a request that the reset cuts short.
  logic                    config_request;
  logic                    config_answer;
  logic                    config_answer_sync;
  logic                    config_pending;
  logic                    config_launch;
  logic                    tap_load_pending;
  logic                    level_load_pending;
  logic                    tap_load_sent;
  logic                    level_load_sent;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic                    tap_load_held;
  logic                    level_load_held;

  sod_sync u_config_answer_sync (
    .clk(reg_clk),
    .d  (config_answer),
    .q  (config_answer_sync)
  );

  assign config_launch = reg_rst_n & config_pending & lane_ready
                       & ~config_request & ~config_answer_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      config_request     <= 1'b0;
      config_pending     <= 1'b1;
      tap_load_pending   <= 1'b0;
      level_load_pending <= 1'b0;
      tap_load_sent      <= 1'b0;
      level_load_sent    <= 1'b0;
    end else begin
      config_pending     <= (config_pending & ~config_launch) | write_config | ~lane_ready;
      tap_load_pending   <= (tap_load_pending & ~config_launch) | write_tap_load;
      level_load_pending <= (level_load_pending & ~config_launch) | write_level_load;
      if (config_launch) begin
        config_request  <= 1'b1;
        tap_load_sent   <= tap_load_pending;
        level_load_sent <= level_load_pending;
      end else if (config_answer_sync) begin
        config_request  <= 1'b0;
        tap_load_sent   <= 1'b0;
        level_load_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (config_launch) begin
      config_held     <= config_live;
      tap_load_held   <= tap_load_pending;
      level_load_held <= level_load_pending;
    end
  end

  // A load waits for the previous one of its kind only while the lane is
  // ready. During a lane reset a new load replaces a parked one instead, so a
  // lane held in reset can never hang the register port.
  always_comb begin
    load_busy = 1'b0;
    if (word_offset == TAP_LOAD) begin
      load_busy = lane_ready & (tap_load_pending | tap_load_sent);
    end else if (word_offset == LEVEL_LOAD) begin
      load_busy = lane_ready & (level_load_pending | level_load_sent);
    end
  end

  // Read data
  always_comb begin
    case (word_offset)
      LANE_CTRL:     read_data = lane_ctrl_word;
      FIXED_TAPS:    read_data = fixed_taps_word;
      TAP_LOAD:      read_data = tap_load_word;
      LEVEL_LOAD:    read_data = level_load_word;
      TAP_SEL:       read_data = tap_sel_word;
      TAP_STATUS:    read_data = {{22{status_copy[65]}}, status_copy[65:56]};
      LEVEL_STATUS:  read_data = {16'd0, status_copy[47:40], status_copy[55:48]};
      LOOP_STATUS:   read_data = {status_copy[31:16], 8'd0, status_copy[39:32]};
      WINDOW_STATUS: read_data = {16'd0, status_copy[15:0]};
      default:       read_data = 32'd0;
    endcase
  end

  // Configuration transfer, lane side
  // On a lane reset the answer drops with the cfg registers. If a request is
  // still high when the reset ends, its held data is loaded then, so a load
  // that was on its way is delivered after the reset rather than lost.
  logic                    config_request_sync;
  logic                    config_capture;
  logic [CONFIG_WIDTH-1:0] config_lane;

  sod_sync u_config_request_sync (
    .clk(lane_clk),
    .d  (config_request),
    .q  (config_request_sync)
  );

  assign config_capture = config_request_sync & ~config_answer;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      config_answer  <= 1'b0;
      config_lane    <= CONFIG_DEFAULT;
      cfg_tap_load   <= 1'b0;
      cfg_level_load <= 1'b0;
    end else begin
      config_answer  <= config_request_sync;
      cfg_tap_load   <= config_capture & tap_load_held;
      cfg_level_load <= config_capture & level_load_held;
      if (config_capture) begin
        config_lane <= config_held;
      end
    end
  end

  assign {cfg_tap_sel, cfg_h1_value, cfg_h0_value, cfg_tap_index, cfg_tap_value,
          cfg_c2, cfg_c1, cfg_c0, cfg_llr_shift, cfg_ki, cfg_kp, cfg_level_mu,
          cfg_ffe_mu, cfg_loop_en, cfg_level_adapt, cfg_ffe_adapt} = config_lane;

  // Status transfer, lane side
  logic status_request;
  logic status_answer_sync;
  logic status_launch;

  sod_sync u_status_answer_sync (
    .clk(lane_clk),
    .d  (status_answer),
    .q  (status_answer_sync)
  );

  sod_sync u_status_request_sync (
    .clk(reg_clk),
    .d  (status_request),
    .q  (status_request_sync)
  );

  assign status_launch = ~status_request & ~status_answer_sync;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request  <= 1'b1;
      status_snapshot <= {sts_tap, sts_h0, sts_h1, sts_pi_code, sts_integ, sts_windows};
    end else if (status_answer_sync) begin
      status_request <= 1'b0;
    end
  end

endmodule
