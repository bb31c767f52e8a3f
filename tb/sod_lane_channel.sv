`timescale 1ns/1ps
// Lane clock, channel and phase interpolator of one lane
module sod_lane_channel
  import sod_tb_pkg::*;
#(
  parameter int LANE = 0,
  parameter int PERIOD_PPM = 0,
  parameter int PHASE_PS = 0
) (
  output logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [7:0] pi_code,
  input  logic       pi_strobe,
  output logic [5:0] adc_sample
);

  localparam int SYMBOLS = 16384;
  localparam int EDGES = 16480;
  localparam int LLR_VALUES = 16352;
  localparam int HISTORY = 65536;
  localparam string FILES[7] = '{"symbols.hex", "noise.hex", "code.hex", "status.hex", "taps.hex", "llr.hex",
                                 "beats.hex"};

  // Case files
  logic signed [15:0] pulse[0:2559];
  logic [1:0]  symbol_file[0:SYMBOLS-1];
  logic [15:0] noise_file[0:SYMBOLS-1];
  logic [8:0]  code_file[0:EDGES-1];
  logic [55:0] status_file[0:EDGES-1];
  logic [159:0] tap_file[0:EDGES-1];
  logic [11:0] llr_file[0:LLR_VALUES-1];
  bit loaded = 0;
  int tap_count = 0;

  // Settings
  int period_ps = 1000;
  bit closed_loop = 0;
  int offset = 236;
  bit check_code = 0;
  bit direct = 0;
  logic [5:0] direct_value[int];

  // Edge 0 is the third rising edge at which the reset input is sampled
  // high, and edge_index counts the latest edge from there.
  int high_edges = 0;
  int edge_index = -3;
  logic [7:0] code_history[HISTORY];
  bit strobe_history[HISTORY];
  int code_errors = 0;
  logic [7:0] code_previous = 0;

  // A missing file would leave the checks comparing against nothing
  function automatic void require(string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("cannot read %s", name));
    else $fclose(file);
  endfunction

  function automatic void load(string case_name);
    string base;
    base = $sformatf("tests/cases/%s/lane%0d_", case_name, LANE);
    require("tests/cases/pulse.hex");
    foreach (FILES[i]) require({base, FILES[i]});
    $readmemh("tests/cases/pulse.hex", pulse);
    $readmemh({base, "symbols.hex"}, symbol_file);
    $readmemh({base, "noise.hex"}, noise_file);
    $readmemh({base, "code.hex"}, code_file);
    $readmemh({base, "status.hex"}, status_file);
    $readmemh({base, "taps.hex"}, tap_file);
    $readmemh({base, "llr.hex"}, llr_file);
    loaded = 1;

    // The vectors are written for the design's tap count, and a tap past it always shows zero
    tap_count = 0;
    for (int n = 0; n < EDGES; n++)
      for (int tap = tap_count; tap < 16; tap++)
        if (tap_file[n][10 * tap +: 10] != 0) tap_count = tap + 1;
  endfunction

  function automatic int level(int m);
    if (m < 0 || m >= SYMBOLS) return 0;
    return 2 * int'(symbol_file[m]) - 3;
  endfunction

  function automatic logic [5:0] channel_sample(int k, logic [7:0] code);
    int row;
    int acc;
    int x;
    if (k >= SYMBOLS) return 6'd0;
    row = (int'(code) + offset) % 256;
    acc = int'($signed(noise_file[k]));
    for (int j = -2; j <= 7; j++) acc += int'(pulse[10 * row + j + 2]) * level(k - j);
    x = (acc + 128) >>> 8;
    if (x < -32) x = -32;
    if (x > 31) x = 31;
    return 6'(x);
  endfunction

  // Lane clock
  initial begin
    real period_ns;
    lane_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    period_ps = int'(period_ns * 1000.0 * (1.0 + PERIOD_PPM / 1.0e6) + 0.5);
    #(PHASE_PS * 1ps);
    forever begin
      lane_clk = 1;
      #((period_ps / 2) * 1ps);
      lane_clk = 0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // Samples and phase code. The sample for symbol k is driven after edge
  // k-1, and in the closed loop it uses the code driven after edge k-2.
  initial begin
    int k;
    logic [7:0] code_now;
    adc_sample = 0;
    forever begin
      @(posedge lane_clk);
      if (lane_rst_n === 1'b1) high_edges++;
      else high_edges = 0;
      edge_index = high_edges - 3;
      #0.2;
      code_now = pi_code;
      if (edge_index >= 0 && edge_index < HISTORY) begin
        code_history[edge_index] = pi_code;
        strobe_history[edge_index] = pi_strobe;
      end
      if (check_code && edge_index >= 0 && edge_index < EDGES && loaded) begin
        checks++;
        if ({pi_strobe, pi_code} !== code_file[edge_index]) begin
          code_errors++;
          if (code_errors <= 5)
            fail($sformatf("lane %0d edge %0d: pi_strobe, pi_code = %0b, %0d; expected %0b, %0d", LANE,
                           edge_index, pi_strobe, pi_code, code_file[edge_index][8],
                           code_file[edge_index][7:0]));
        end
      end
      k = edge_index + 1;
      if (k < 0) adc_sample = 6'($urandom);
      else if (direct) adc_sample = direct_value.exists(k) ? direct_value[k] : 6'd0;
      else adc_sample = channel_sample(k, (closed_loop && k >= 2) ? code_previous : 8'd0);
      code_previous = code_now;
    end
  end

  // Waits
  task automatic wait_edge(int index);
    while (edge_index < index) @(posedge lane_clk);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge lane_clk);
  endtask

  // Status reads match the model at some edge shortly before the read
  function automatic bit status_seen(int field, logic [31:0] value, int span);
    logic [55:0] entry;
    logic [31:0] want;
    for (int n = edge_index; n >= 0 && n > edge_index - span; n--) begin
      if (n >= EDGES) continue;
      entry = status_file[n];
      case (field)
        0: want = {16'd0, entry[15:8], entry[7:0]};
        1: want = {entry[39:24], 8'd0, entry[23:16]};
        default: want = {16'd0, entry[55:40]};
      endcase
      if (value == want) return 1;
    end
    return 0;
  endfunction

  function automatic bit tap_seen(int tap, logic [9:0] value, int span);
    for (int n = edge_index; n >= 0 && n > edge_index - span; n--) begin
      if (n >= EDGES) continue;
      if (tap_file[n][10 * tap +: 10] == value) return 1;
    end
    return 0;
  endfunction

endmodule
