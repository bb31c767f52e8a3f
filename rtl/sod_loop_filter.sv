// S9 registers the proportional term sat(e 2^kp, 22) and the integrator
// sat(I + e 2^ki, 24). S10 adds the clamped filter output t to the 21-bit
// phase fraction F and steps the phase code by one whenever F passes a whole
// code step, raising the strobe for that cycle. With the loop off P is zero,
// I, F and the code hold and the strobe stays low.
module sod_loop_filter
  import sod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   loop_en,
  input  logic [15:0]            kp_select,
  input  logic [15:0]            ki_select,
  input  logic [ERROR_WIDTH-1:0] timing_error,
  output logic [7:0]             pi_code,
  output logic                   pi_strobe,
  output logic [15:0]            integral_high
);

  localparam int P_WIDTH = 22;
  localparam int I_WIDTH = 24;
  localparam int F_WIDTH = 21;
  localparam int SCALED_WIDTH = ERROR_WIDTH + 15;
  localparam int CLAMPED_WIDTH = I_WIDTH + 1;
  localparam int SUM_WIDTH = I_WIDTH + 2;
  localparam int PHASE_WIDTH = F_WIDTH + 1;
  localparam logic signed [SCALED_WIDTH-1:0] P_MAX = (1 <<< (P_WIDTH - 1)) - 1;
  localparam logic signed [SCALED_WIDTH-1:0] P_MIN = -(1 <<< (P_WIDTH - 1));
  localparam logic signed [SUM_WIDTH-1:0] I_MAX = (1 <<< (I_WIDTH - 1)) - 1;
  localparam logic signed [SUM_WIDTH-1:0] I_MIN = -(1 <<< (I_WIDTH - 1));
  localparam logic signed [CLAMPED_WIDTH-1:0] T_MAX = (1 <<< (F_WIDTH - 1)) - 1;
  localparam logic signed [PHASE_WIDTH-1:0] STEP = 1 <<< (F_WIDTH - 1);
  localparam logic [P_WIDTH-1:0] P_HIGH = P_MAX[P_WIDTH-1:0];
  localparam logic [P_WIDTH-1:0] P_LOW = P_MIN[P_WIDTH-1:0];
  localparam logic [I_WIDTH-1:0] I_HIGH = I_MAX[I_WIDTH-1:0];
  localparam logic [I_WIDTH-1:0] I_LOW = I_MIN[I_WIDTH-1:0];

  logic [P_WIDTH-1:0] proportional;
  logic [I_WIDTH-1:0] integral;
  logic [F_WIDTH-1:0] fraction;

  // e shifted left through a one-hot select
  function automatic logic signed [SCALED_WIDTH-1:0] scale(
    input logic [ERROR_WIDTH-1:0] error,
    input logic [15:0]            select
  );
    logic signed [SCALED_WIDTH-1:0] wide;
    wide  = SCALED_WIDTH'(signed'(error));
    scale = '0;
    for (int shift = 0; shift < 16; shift++) begin
      scale = scale | ({SCALED_WIDTH{select[shift]}} & (wide <<< shift));
    end
  endfunction

  // S9 proportional term
  logic signed [SCALED_WIDTH-1:0] p_scaled;
  logic [P_WIDTH-1:0]             p_next;

  assign p_scaled = scale(timing_error, kp_select);

  assign p_next = p_scaled > P_MAX ? P_HIGH
                : p_scaled < P_MIN ? P_LOW
                : p_scaled[P_WIDTH-1:0];

  // S9 integrator
  // A step beyond 2^24 saturates I whatever I holds, so we clamp the step
  // to 25 bits beside the shift and keep the adder short.
  logic                            i_overflow;
  logic signed [CLAMPED_WIDTH-1:0] i_step;
  logic signed [SUM_WIDTH-1:0]     i_sum;
  logic [I_WIDTH-1:0]              i_next;

  assign i_overflow = (ki_select[13] && timing_error[12] != timing_error[11])
                    || (ki_select[14] && timing_error[12:10] != {3{timing_error[12]}})
                    || (ki_select[15] && timing_error[12:9] != {4{timing_error[12]}});
  assign i_step     = CLAMPED_WIDTH'(scale(timing_error, ki_select));
  assign i_sum      = SUM_WIDTH'(signed'(integral)) + SUM_WIDTH'(i_step);

  assign i_next = i_overflow ? (timing_error[ERROR_WIDTH-1] ? I_LOW : I_HIGH)
                : i_sum > I_MAX ? I_HIGH
                : i_sum < I_MIN ? I_LOW
                : i_sum[I_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional <= '0;
      integral     <= '0;
    end else if (loop_en) begin
      proportional <= p_next;
      integral     <= i_next;
    end else begin
      proportional <= '0;
    end
  end

  assign integral_high = integral[I_WIDTH-1:8];

  // S10 clamp of the filter output
  logic signed [CLAMPED_WIDTH-1:0] filter_sum;
  logic                            clamp_high;
  logic                            clamp_low;

  assign filter_sum = CLAMPED_WIDTH'(signed'(proportional)) + CLAMPED_WIDTH'(signed'(integral));
  assign clamp_high = filter_sum > T_MAX;
  assign clamp_low  = filter_sum < -T_MAX;

  // S10 phase for each clamp outcome
  // F + P + I is formed in carry-save form beside P + I rather than after
  // the clamp. It only counts when the clamp is open, and then it fits 22
  // bits, so we add modulo 2^22.
  logic [PHASE_WIDTH-1:0]      fraction_wide;
  logic [PHASE_WIDTH-1:0]      proportional_wide;
  logic [PHASE_WIDTH-1:0]      integral_wide;
  logic [PHASE_WIDTH-1:0]      partial_sum;
  logic [PHASE_WIDTH-1:0]      partial_carry;
  logic [2:0][PHASE_WIDTH-1:0] phase;

  assign fraction_wide     = PHASE_WIDTH'(signed'(fraction));
  assign proportional_wide = proportional;
  assign integral_wide     = integral[PHASE_WIDTH-1:0];
  assign partial_sum       = fraction_wide ^ proportional_wide ^ integral_wide;
  assign partial_carry     = ((fraction_wide & proportional_wide)
                            | (fraction_wide & integral_wide)
                            | (proportional_wide & integral_wide)) << 1;

  assign phase[0] = partial_sum + partial_carry;
  assign phase[1] = fraction_wide + PHASE_WIDTH'(T_MAX);
  assign phase[2] = fraction_wide - PHASE_WIDTH'(T_MAX);

  // Phase steps, a whole step off the fraction
  logic [2:0]              step_up;
  logic [2:0]              step_down;
  logic [2:0][F_WIDTH-1:0] stepped;

  for (genvar c = 0; c < 3; c++) begin : g_step
    logic signed [PHASE_WIDTH-1:0] value;
    logic [F_WIDTH-2:0]            rest;
    logic                          up;
    logic                          down;
    logic [F_WIDTH-1:0]            result;

    assign value = signed'(phase[c]);
    assign rest  = phase[c][F_WIDTH-2:0];
    assign up    = value >= STEP;
    assign down  = value <= -STEP;

    // Taking 2^20 off a value in [2^20, 2^21) or adding it to a value in
    // (-2^21, -2^20] leaves the low 20 bits, with a sign only for a
    // nonzero negative rest.
    assign result = up ? {1'b0, rest}
                  : down ? {rest != '0, rest}
                  : phase[c][F_WIDTH-1:0];

    assign step_up[c]   = up;
    assign step_down[c] = down;
    assign stepped[c]   = result;
  end

  // S10 registers
  logic [1:0] outcome;

  always_comb begin
    if (clamp_high) begin
      outcome = 2'd1;
    end else if (clamp_low) begin
      outcome = 2'd2;
    end else begin
      outcome = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction  <= '0;
      pi_code   <= '0;
      pi_strobe <= 1'b0;
    end else if (!loop_en) begin
      pi_strobe <= 1'b0;
    end else begin
      fraction  <= stepped[outcome];
      pi_strobe <= step_up[outcome] || step_down[outcome];
      if (step_up[outcome]) begin
        pi_code <= pi_code + 8'd1;
      end else if (step_down[outcome]) begin
        pi_code <= pi_code - 8'd1;
      end
    end
  end

endmodule
