// H0 and H1 adapt by sign-sign LMS from the slicer error and the signs of the
// current and previous decisions, and h0 and h1 are their top bytes. The
// level table holds L(a, b) = h0 a + h1 b for the sixteen symbol pairs, entry
// a*4+b for current symbol a and previous symbol b, and is rewritten at every
// edge. Its next value also feeds the slicer, and the multiples of h1 that
// the timing error needs are registered beside H1.
module sod_level_lms
  import sod_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adapt,
  input  logic [2:0]                    mu,
  input  logic                          load,
  input  logic [H_WIDTH-1:0]            h0_value,
  input  logic [H_WIDTH-1:0]            h1_value,
  input  logic [1:0]                    slicer_sign,
  input  logic [1:0]                    decision_positive,
  output logic [H_WIDTH-1:0]            h0,
  output logic [H_WIDTH-1:0]            h1,
  output logic [H_WIDTH+1:0]            h1_times3,
  output logic [H_WIDTH+3:0]            h1_times9,
  output logic [16*LEVEL_WIDTH-1:0]     level_table,
  output logic [16*LEVEL_WIDTH-1:0]     level_table_next
);

  localparam int REGISTER_WIDTH = 16;
  localparam int FRACTION_WIDTH = 8;
  localparam logic [REGISTER_WIDTH-1:0] H0_RESET = 16'd8192;
  localparam logic signed [REGISTER_WIDTH:0] REGISTER_MAX = (1 <<< (REGISTER_WIDTH - 1)) - 1;
  localparam logic signed [REGISTER_WIDTH:0] REGISTER_MIN = -(1 <<< (REGISTER_WIDTH - 1));

  logic [1:0][REGISTER_WIDTH-1:0] level_register;
  logic [1:0][REGISTER_WIDTH-1:0] updated;
  logic [1:0][REGISTER_WIDTH-1:0] level_next;
  logic signed [REGISTER_WIDTH:0] step;
  logic                           slicer_nonzero;

  assign slicer_nonzero = slicer_sign != 2'b00;
  assign step           = (REGISTER_WIDTH+1)'(1) << mu;

  // H + sgn(s) sgn(a) 2^mu, saturated
  // Both directions are formed ahead of the slicer sign, which only selects.
  for (genvar n = 0; n < 2; n++) begin : g_update
    logic signed [REGISTER_WIDTH:0] widened;
    logic signed [REGISTER_WIDTH:0] raised;
    logic signed [REGISTER_WIDTH:0] lowered;
    logic [REGISTER_WIDTH-1:0]      raised_limited;
    logic [REGISTER_WIDTH-1:0]      lowered_limited;

    assign widened = (REGISTER_WIDTH+1)'(signed'(level_register[n]));
    assign raised  = widened + step;
    assign lowered = widened - step;

    assign raised_limited  = raised > REGISTER_MAX ? REGISTER_MAX[REGISTER_WIDTH-1:0]
                                                   : raised[REGISTER_WIDTH-1:0];
    assign lowered_limited = lowered < REGISTER_MIN ? REGISTER_MIN[REGISTER_WIDTH-1:0]
                                                    : lowered[REGISTER_WIDTH-1:0];
    assign updated[n]      = slicer_sign[1] != decision_positive[n] ? raised_limited : lowered_limited;
  end

  always_comb begin
    if (load) begin
      level_next[0] = {h0_value, FRACTION_WIDTH'(0)};
      level_next[1] = {h1_value, FRACTION_WIDTH'(0)};
    end else if (adapt && slicer_nonzero) begin
      level_next = updated;
    end else begin
      level_next = level_register;
    end
  end

  // Multiples of h1 for the timing error, registered beside H1
  logic signed [H_WIDTH+3:0] h1_next;

  assign h1_next = (H_WIDTH+4)'(signed'(level_next[1][REGISTER_WIDTH-1:FRACTION_WIDTH]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_register[0] <= H0_RESET;
      level_register[1] <= '0;
      h1_times3         <= '0;
      h1_times9         <= '0;
    end else begin
      level_register <= level_next;
      h1_times3      <= (H_WIDTH+2)'(h1_next + (h1_next <<< 1));
      h1_times9      <= h1_next + (h1_next <<< 3);
    end
  end

  assign h0 = level_register[0][REGISTER_WIDTH-1:FRACTION_WIDTH];
  assign h1 = level_register[1][REGISTER_WIDTH-1:FRACTION_WIDTH];

  // Level table
  logic signed [LEVEL_WIDTH-1:0] h0_wide;
  logic signed [LEVEL_WIDTH-1:0] h1_wide;
  logic signed [LEVEL_WIDTH-1:0] h0_triple;
  logic signed [LEVEL_WIDTH-1:0] h1_triple;
  logic [3:0][LEVEL_WIDTH-1:0]   h0_term;
  logic [3:0][LEVEL_WIDTH-1:0]   h1_term;

  assign h0_wide   = LEVEL_WIDTH'(signed'(h0));
  assign h1_wide   = LEVEL_WIDTH'(signed'(h1));
  assign h0_triple = h0_wide + (h0_wide <<< 1);
  assign h1_triple = h1_wide + (h1_wide <<< 1);

  // Level index 0 to 3 stands for -3, -1, +1, +3
  assign h0_term = {h0_triple, h0_wide, -h0_wide, -h0_triple};
  assign h1_term = {h1_triple, h1_wide, -h1_wide, -h1_triple};

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        level_table_next[LEVEL_WIDTH*(4*a+b) +: LEVEL_WIDTH] = h0_term[a] + h1_term[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_table <= '0;
    end else begin
      level_table <= level_table_next;
    end
  end

endmodule
