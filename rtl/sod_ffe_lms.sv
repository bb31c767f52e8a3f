// Taps 3 to TAPS-1 adapt by sign-sign LMS in 18-bit registers whose top ten
// bits drive the FFE. The registers sit behind one clock gate that opens
// while adaptation is on or a tap load is pending. A load replaces the update
// of its tap, and with adaptation off every other tap holds.
module sod_ffe_lms
  import sod_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             adapt,
  input  logic [2:0]                       mu,
  input  logic                             tap_load,
  input  logic [3:0]                       tap_index,
  input  logic [COEFF_WIDTH-1:0]           tap_value,
  input  logic [1:0]                       slicer_sign,
  input  logic [TAPS-1:3]                  update_negative,
  output logic [TAPS-1:3][COEFF_WIDTH-1:0] coefficient
);

  localparam int REGISTER_WIDTH = 18;
  localparam int FRACTION_WIDTH = 8;
  localparam logic signed [REGISTER_WIDTH:0] REGISTER_MAX = (1 <<< (REGISTER_WIDTH - 1)) - 1;
  localparam logic signed [REGISTER_WIDTH:0] REGISTER_MIN = -(1 <<< (REGISTER_WIDTH - 1));

  logic gated_clk;
  logic slicer_nonzero;
  logic slicer_negative;
  logic signed [REGISTER_WIDTH:0] step;

  logic [TAPS-1:3][REGISTER_WIDTH-1:0] tap_register;

  // Clock gate
  // We open the gate during reset as well, so that the registers clear
  // whatever the configuration holds.
  sod_clock_gate u_gate (
    .clk        (clk),
    .enable     (adapt | tap_load | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  assign slicer_nonzero  = slicer_sign != 2'b00;
  assign slicer_negative = slicer_sign[1];
  assign step            = (REGISTER_WIDTH+1)'(1) << mu;

  // Both directions are formed ahead of the slicer sign, so the sign, which
  // arrives with a large fanout, only selects.
  for (genvar i = 3; i < TAPS; i++) begin : g_tap
    logic signed [REGISTER_WIDTH:0] widened;
    logic signed [REGISTER_WIDTH:0] raised;
    logic signed [REGISTER_WIDTH:0] lowered;
    logic [REGISTER_WIDTH-1:0]      raised_limited;
    logic [REGISTER_WIDTH-1:0]      lowered_limited;
    logic                           decrease;

    // C_i - sgn(s) sgnx(x) 2^mu, saturated
    assign widened  = (REGISTER_WIDTH+1)'(signed'(tap_register[i]));
    assign raised   = widened + step;
    assign lowered  = widened - step;
    assign decrease = slicer_negative == update_negative[i];

    assign raised_limited  = raised > REGISTER_MAX ? REGISTER_MAX[REGISTER_WIDTH-1:0]
                                                   : raised[REGISTER_WIDTH-1:0];
    assign lowered_limited = lowered < REGISTER_MIN ? REGISTER_MIN[REGISTER_WIDTH-1:0]
                                                    : lowered[REGISTER_WIDTH-1:0];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        tap_register[i] <= '0;
      end else if (tap_load && tap_index == 4'(i)) begin
        tap_register[i] <= {tap_value, FRACTION_WIDTH'(0)};
      end else if (adapt && slicer_nonzero) begin
        tap_register[i] <= decrease ? lowered_limited : raised_limited;
      end
    end

    assign coefficient[i] = tap_register[i][REGISTER_WIDTH-1:FRACTION_WIDTH];
  end

endmodule
