// Port registers for the lane configuration inputs and status outputs
module sod_lane_ctrl
  import sod_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Configuration pins
  input  logic [COEFF_WIDTH-1:0]          cfg_c0,
  input  logic [COEFF_WIDTH-1:0]          cfg_c1,
  input  logic [COEFF_WIDTH-1:0]          cfg_c2,
  input  logic                            cfg_ffe_adapt,
  input  logic [2:0]                      cfg_ffe_mu,
  input  logic                            cfg_level_adapt,
  input  logic [2:0]                      cfg_level_mu,
  input  logic                            cfg_loop_en,
  input  logic [3:0]                      cfg_kp,
  input  logic [3:0]                      cfg_ki,
  input  logic [2:0]                      cfg_llr_shift,
  input  logic                            cfg_tap_load,
  input  logic [3:0]                      cfg_tap_index,
  input  logic [COEFF_WIDTH-1:0]          cfg_tap_value,
  input  logic                            cfg_level_load,
  input  logic [H_WIDTH-1:0]              cfg_h0_value,
  input  logic [H_WIDTH-1:0]              cfg_h1_value,
  input  logic [3:0]                      cfg_tap_sel,

  // Registered configuration
  output logic [COEFF_WIDTH-1:0]          c0,
  output logic [COEFF_WIDTH-1:0]          c1,
  output logic [COEFF_WIDTH-1:0]          c2,
  output logic                            ffe_adapt,
  output logic [2:0]                      ffe_mu,
  output logic                            level_adapt,
  output logic [2:0]                      level_mu,
  output logic                            loop_en,
  output logic [15:0]                     kp_select,
  output logic [15:0]                     ki_select,
  output logic [2:0]                      llr_shift,
  output logic                            tap_load,
  output logic [3:0]                      tap_index,
  output logic [COEFF_WIDTH-1:0]          tap_value,
  output logic                            level_load,
  output logic [H_WIDTH-1:0]              h0_value,
  output logic [H_WIDTH-1:0]              h1_value,

  // Status sources
  input  logic [TAPS-1:0][COEFF_WIDTH-1:0] coefficient,
  input  logic [H_WIDTH-1:0]              h0,
  input  logic [H_WIDTH-1:0]              h1,
  input  logic [7:0]                      pi_code,
  input  logic [15:0]                     integral,
  input  logic [15:0]                     windows,

  // Status pins
  output logic [COEFF_WIDTH-1:0]          sts_tap,
  output logic [H_WIDTH-1:0]              sts_h0,
  output logic [H_WIDTH-1:0]              sts_h1,
  output logic [7:0]                      sts_pi_code,
  output logic [15:0]                     sts_integ,
  output logic [15:0]                     sts_windows
);

  logic [3:0] tap_sel;

  // Configuration registers
  // The loop gains are held one-hot, so the shifts in the loop filter take
  // one level of select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0          <= DEFAULT_C0;
      c1          <= DEFAULT_C1;
      c2          <= DEFAULT_C2;
      ffe_adapt   <= DEFAULT_FFE_ADAPT;
      ffe_mu      <= DEFAULT_FFE_MU;
      level_adapt <= DEFAULT_LEVEL_ADAPT;
      level_mu    <= DEFAULT_LEVEL_MU;
      loop_en     <= DEFAULT_LOOP_EN;
      kp_select   <= 16'(1) << DEFAULT_KP;
      ki_select   <= 16'(1) << DEFAULT_KI;
      llr_shift   <= DEFAULT_LLR_SHIFT;
      tap_load    <= 1'b0;
      tap_index   <= '0;
      tap_value   <= '0;
      level_load  <= 1'b0;
      h0_value    <= '0;
      h1_value    <= '0;
      tap_sel     <= DEFAULT_TAP_SEL;
    end else begin
      c0          <= cfg_c0;
      c1          <= cfg_c1;
      c2          <= cfg_c2;
      ffe_adapt   <= cfg_ffe_adapt;
      ffe_mu      <= cfg_ffe_mu;
      level_adapt <= cfg_level_adapt;
      level_mu    <= cfg_level_mu;
      loop_en     <= cfg_loop_en;
      kp_select   <= 16'(1) << cfg_kp;
      ki_select   <= 16'(1) << cfg_ki;
      llr_shift   <= cfg_llr_shift;
      tap_load    <= cfg_tap_load;
      tap_index   <= cfg_tap_index;
      tap_value   <= cfg_tap_value;
      level_load  <= cfg_level_load;
      h0_value    <= cfg_h0_value;
      h1_value    <= cfg_h1_value;
      tap_sel     <= cfg_tap_sel;
    end
  end

  // Status registers
  logic [COEFF_WIDTH-1:0] selected_tap;

  always_comb begin
    selected_tap = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (tap_sel == 4'(i)) begin
        selected_tap = coefficient[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tap     <= '0;
      sts_h0      <= '0;
      sts_h1      <= '0;
      sts_pi_code <= '0;
      sts_integ   <= '0;
      sts_windows <= '0;
    end else begin
      sts_tap     <= selected_tap;
      sts_h0      <= h0;
      sts_h1      <= h1;
      sts_pi_code <= pi_code;
      sts_integ   <= integral;
      sts_windows <= windows;
    end
  end

endmodule
