`timescale 1ns/1ps
// LLR stream port with its ready pattern, handshake rules and lane checkers
module sod_stream_monitor
  import sod_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [63:0] llr_tdata,
  input  logic [1:0]  llr_tid,
  input  logic        llr_tlast
);

  bit enable = 0;
  int ready_percent = 100;
  bit ready_low = 0;
  longint ready_edge = -1;
  realtime old_beat_limit = 30.0;

  // link-quality periods, as the monitor should count them
  int lqm_beats = LQM_BEATS_DEFAULT;
  int lqm_thresh = LQM_THRESH_DEFAULT;
  int lqm_count[4];
  int lqm_low[4];
  longint lqm_mag[4];
  int lqm_periods[4];
  int lqm_last_low[4][2];
  longint lqm_last_mag[4][2];
  longint lqm_end_edge[4];
  lqm_period_end lqm_ends[$];

  // Core edges from the start, each named by the count before it
  longint core_edge = 0;

  int beats_seen[4];
  int reset_edges = 0;
  bit was_valid = 0;
  bit was_taken = 0;
  logic [63:0] held_data;
  logic [1:0] held_id;
  logic held_last;
  realtime valid_since = 0;
  int stall_cycles = 0;

  initial begin
    llr_tready = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lqm_count[lane] = 0;
      lqm_low[lane] = 0;
      lqm_mag[lane] = 0;
      lqm_periods[lane] = 0;
      lqm_end_edge[lane] = -1;
      beats_seen[lane] = 0;
      for (int i = 0; i < 2; i++) begin
        lqm_last_low[lane][i] = 0;
        lqm_last_mag[lane][i] = 0;
      end
    end
  end

  function automatic void lqm_clear();
    for (int lane = 0; lane < 4; lane++) begin
      lqm_count[lane] = 0;
      lqm_low[lane] = 0;
      lqm_mag[lane] = 0;
      lqm_periods[lane] = 0;
    end
  endfunction

  function automatic int lqm_low_count(logic [63:0] data, int thresh);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) if (llr_magnitude(data[6 * i +: 6]) < thresh) count++;
    return count;
  endfunction

  function automatic int lqm_magnitude(logic [63:0] data);
    int sum;
    sum = 0;
    for (int i = 0; i < 10; i++) sum += llr_magnitude(data[6 * i +: 6]);
    return sum;
  endfunction

  function automatic int lqm_length();
    return lqm_beats == 0 ? 1 : lqm_beats;
  endfunction

  function automatic void lqm_beat(int lane, logic [63:0] data);
    lqm_mag[lane] += lqm_magnitude(data);
    lqm_low[lane] += lqm_low_count(data, lqm_thresh);
    lqm_count[lane]++;
    if (lqm_count[lane] >= lqm_length()) begin
      lqm_ends.push_back('{lane: lane, low: lqm_low[lane], due: core_edge + 2});
      lqm_end_edge[lane] = core_edge;
      lqm_last_low[lane][1] = lqm_last_low[lane][0];
      lqm_last_mag[lane][1] = lqm_last_mag[lane][0];
      lqm_last_low[lane][0] = lqm_low[lane];
      lqm_last_mag[lane][0] = lqm_mag[lane];
      lqm_periods[lane]++;
      lqm_count[lane] = 0;
      lqm_low[lane] = 0;
      lqm_mag[lane] = 0;
    end
  endfunction

  // Port checks and beats
  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (core_rst_n === 1'b0) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;

    if (enable) begin
      // The port may keep its beat for the two edges the reset synchronizer takes
      if (reset_edges >= 3 && llr_tvalid !== 1'b0) fail("llr_tvalid high during the core reset");

      if (reset_edges == 0 && core_rst_n === 1'b1 && was_valid && !was_taken) begin
        checks++;
        if (llr_tvalid !== 1'b1 || llr_tdata !== held_data || llr_tid !== held_id || llr_tlast !== held_last)
          fail($sformatf("stream beat changed before it was taken: lane %0d %016h -> valid %b lane %0d %016h",
                         held_id, held_data, llr_tvalid, llr_tid, llr_tdata));
      end

      if (llr_tvalid === 1'b1 && llr_tready === 1'b1 && reset_edges < 3) begin
        if ($isunknown({llr_tdata, llr_tid, llr_tlast})) fail("unknown bits in a stream beat");
        else begin
          beats_seen[llr_tid]++;
          lqm_beat(llr_tid, llr_tdata);
          lane_check[llr_tid].push_beat(llr_tdata, llr_tlast, $realtime,
                                        was_valid && !was_taken ? valid_since : $realtime, old_beat_limit);
        end
      end
    end

    if (llr_tvalid === 1'b1 && !(was_valid && !was_taken)) valid_since <= $realtime;
    was_valid <= llr_tvalid === 1'b1 && core_rst_n === 1'b1;
    was_taken <= llr_tready === 1'b1;
    held_data <= llr_tdata;
    held_id <= llr_tid;
    held_last <= llr_tlast;
  end

  // Ready pattern, driven away from the clock edge. A stopped port takes
  // one beat at ready_edge.
  always @(posedge core_clk) begin
    #0.3;
    if (ready_low) llr_tready = core_edge == ready_edge;
    else llr_tready = ($urandom % 100) < ready_percent;
  end

endmodule
