// The equalizer forms y = sat((sum c_i d[i] + 16) >>> 5, 8) over TAPS taps.
// S1 is the ADC port register and heads the sample delay line, S2 forms the
// products, S3 reduces them to a sum and a carry word with 3:2 compressors,
// and S4 adds, rounds and saturates. A sign-only tail extends the delay line
// so that the LMS sees the sign of the sample that multiplied each adapted
// tap for the symbol it learns from.
module sod_ffe
  import sod_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SAMPLE_WIDTH-1:0]           adc_sample,
  input  logic [TAPS-1:0][COEFF_WIDTH-1:0]  coefficient,
  output logic [Y_WIDTH-1:0]                y,
  output logic [TAPS-1:3]                   update_negative
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEFF_WIDTH;
  localparam int SUM_WIDTH = 20;
  localparam int SHIFT = 5;
  // Six 3:2 levels bring sixteen operands down to two, and a level that
  // finds two left passes them on.
  localparam int LEVELS = 6;
  localparam int UPDATE_DELAY = 8;

  // Operands left after a number of 3:2 levels
  function automatic int operand_count(input int level);
    int count;
    count = TAPS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]  sample;
  logic [TAPS+UPDATE_DELAY-1:TAPS]    sign_tail;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product;
  logic [SUM_WIDTH-1:0]               partial_sum;
  logic [SUM_WIDTH-1:0]               partial_carry;

  // S1 and delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample    <= '0;
      sign_tail <= '0;
    end else begin
      sample    <= {sample[TAPS-2:0], adc_sample};
      sign_tail <= {sign_tail[TAPS+UPDATE_DELAY-2:TAPS], sample[TAPS-1][SAMPLE_WIDTH-1]};
    end
  end

  // Sample signs for the tap updates, eight edges after the products
  for (genvar i = 3; i < TAPS; i++) begin : g_update_sign
    if (i + UPDATE_DELAY < TAPS) begin : g_line
      assign update_negative[i] = sample[i+UPDATE_DELAY][SAMPLE_WIDTH-1];
    end else begin : g_tail
      assign update_negative[i] = sign_tail[i+UPDATE_DELAY];
    end
  end

  // S2 products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        product[i] <= PRODUCT_WIDTH'(signed'(coefficient[i]) * signed'(sample[i]));
      end
    end
  end

  // S3 carry-save reduction
  // Every operand is sign-extended to the full sum width, so the tree is
  // exact modulo 2^20 and the dropped carries out of the top bit cancel.
  logic [LEVELS:0][TAPS-1:0][SUM_WIDTH-1:0] operand;

  for (genvar i = 0; i < TAPS; i++) begin : g_operand
    assign operand[0][i] = SUM_WIDTH'(signed'(product[i]));
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = operand_count(l);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = 2 * GROUPS + COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [SUM_WIDTH-1:0] first;
      logic [SUM_WIDTH-1:0] second;
      logic [SUM_WIDTH-1:0] third;

      assign first  = operand[l][3*g];
      assign second = operand[l][3*g+1];
      assign third  = operand[l][3*g+2];
      assign operand[l+1][2*g]   = first ^ second ^ third;
      assign operand[l+1][2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar r = 2 * GROUPS; r < LEFT; r++) begin : g_pass
      assign operand[l+1][r] = operand[l][r+GROUPS];
    end

    // Places left empty
    for (genvar r = LEFT; r < TAPS; r++) begin : g_empty
      assign operand[l+1][r] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum   <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum   <= operand[LEVELS][0];
      partial_carry <= operand[LEVELS][1];
    end
  end

  // S4 add, round and saturate
  logic signed [SUM_WIDTH-1:0]       total;
  logic signed [SUM_WIDTH-SHIFT-1:0] scaled;

  assign total  = signed'(partial_sum + partial_carry + SUM_WIDTH'(1 << (SHIFT - 1)));
  assign scaled = (SUM_WIDTH-SHIFT)'(total >>> SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y <= '0;
    end else if (scaled > (SUM_WIDTH-SHIFT)'(127)) begin
      y <= 8'sd127;
    end else if (scaled < -(SUM_WIDTH-SHIFT)'(128)) begin
      y <= -8'sd128;
    end else begin
      y <= Y_WIDTH'(scaled);
    end
  end

endmodule
