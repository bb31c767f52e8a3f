// Register map, error count, LLR stream checker and lane reference of the quad testbench
package sod_tb_pkg;

  // Reg-domain registers
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_RESET_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h008;

  // Core-domain registers
  localparam logic [11:0] ADDR_STREAM_CTRL  = 12'h100;
  localparam logic [11:0] ADDR_LQM_CTRL     = 12'h104;
  localparam logic [11:0] ADDR_LQM_ALARM_LIMIT = 12'h108;
  localparam logic [11:0] ADDR_LQM_ALARM    = 12'h10C;

  function automatic logic [11:0] addr_slip(int lane);
    return 12'h110 + 12'(4 * lane);
  endfunction

  function automatic logic [11:0] addr_drop(int lane);
    return 12'h120 + 12'(4 * lane);
  endfunction

  function automatic logic [11:0] addr_lqm_low(int lane);
    return 12'h140 + 12'(8 * lane);
  endfunction

  function automatic logic [11:0] addr_lqm_mag(int lane);
    return 12'h144 + 12'(8 * lane);
  endfunction

  // Lane configuration and status, offsets from 0x400 + 0x100 N
  localparam logic [11:0] LANE_CTRL    = 12'h000;
  localparam logic [11:0] FIXED_TAPS   = 12'h004;
  localparam logic [11:0] TAP_LOAD     = 12'h008;
  localparam logic [11:0] LEVEL_LOAD   = 12'h00C;
  localparam logic [11:0] TAP_SEL      = 12'h010;
  localparam logic [11:0] TAP_STATUS   = 12'h040;
  localparam logic [11:0] LEVEL_STATUS = 12'h044;
  localparam logic [11:0] LOOP_STATUS  = 12'h048;
  localparam logic [11:0] WINDOW_STATUS = 12'h04C;

  function automatic logic [11:0] addr_lane(int lane, logic [11:0] offset);
    return 12'h400 + 12'(256 * lane) + offset;
  endfunction

  // Reset values
  localparam logic [31:0] ID_VALUE           = 32'h534F_4401;
  localparam logic [31:0] LANE_CTRL_DEFAULT  = 32'h0030_C427;
  localparam logic [31:0] FIXED_TAPS_DEFAULT = 32'h0002_0000;
  localparam int          CW_BEATS_DEFAULT   = 100;
  localparam int          LQM_BEATS_DEFAULT  = 1000;
  localparam int          LQM_THRESH_DEFAULT = 4;
  localparam logic [19:0] ALARM_LIMIT_DEFAULT = 20'hF_FFFF;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [31:0] lane_ctrl_value(bit ffe_adapt, bit level_adapt, bit loop_en,
                                                  int ffe_mu, int level_mu, int kp, int ki,
                                                  int llr_shift);
    logic [31:0] value;
    value = '0;
    value[0] = ffe_adapt;
    value[1] = level_adapt;
    value[2] = loop_en;
    value[6:4] = 3'(ffe_mu);
    value[10:8] = 3'(level_mu);
    value[15:12] = 4'(kp);
    value[19:16] = 4'(ki);
    value[22:20] = 3'(llr_shift);
    return value;
  endfunction

  function automatic logic [31:0] fixed_taps_value(int c0, int c1, int c2);
    return {2'b00, 10'(c2), 10'(c1), 10'(c0)};
  endfunction

  // Errors
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("[%0t] ERROR %s", $time, message);
    if (errors == 60) $display("[%0t] further errors are counted only", $time);
  endfunction

  function automatic void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic int llr_magnitude(logic [5:0] llr);
    int value;
    value = $signed(llr);
    return value < 0 ? -value : value;
  endfunction

  // Link-quality period end and the edge that takes it
  typedef struct {
    int lane;
    int low;
    longint due;
  } lqm_period_end;

  // Stream checker of one lane. Windows are dropped whole, so a gap can only
  // fall at a window boundary. There the stream either goes on in order, or
  // the rest of the beat holds erasures and the stream goes on at the nearest
  // later symbol that keeps its place modulo 5N, at least one window on, with
  // a skip below 5N. Windows that make whole codewords leave no erasures and
  // no skip. Symbols are held until LOOKAHEAD of them can decide a
  // boundary. The look may cross up to GAP_DEPTH later gaps, or stop at one
  // once MIN_MATCH symbols have matched.
  localparam int LOOKAHEAD = 40;
  localparam int GAP_DEPTH = 8;
  localparam int MIN_MATCH = 20;

  class sod_stream_check;
    int lane;
    bit [11:0] window_llr[];
    int windows;
    int cw_beats;

    // beat held on the port across a change of CW_BEATS
    bit held_beat;
    int held_length;

    // beat layer
    int beat_count;
    int beats_total;
    int symbols_total;
    int tlast_total;

    // sequence layer
    bit start_any;
    bit synced;
    int symbol_number;
    int place;
    bit decided;
    bit exhausted;
    bit broken;
    bit [11:0] pending[$];
    realtime pending_time[$];

    // accounting
    int first_window;
    int last_window;
    int shown_window;
    int real_windows;
    int erasures;
    int gaps;
    int lost_symbols;
    int first_gap_sequence;

    // Gaps since clear_gaps, each with its port place, the symbols before and
    // after it, its erasures, the 5N in force and the time of the beat that
    // brings the first symbol after it
    int gap_place[$];
    int gap_from[$];
    int gap_to[$];
    int gap_pads[$];
    int gap_period[$];
    realtime gap_time[$];

    // slip written in mid-stream, not yet seen
    int slip_pending;
    int slip_deadline;

    // lane reset tail
    bit in_reset_tail;
    bit completion_seen;
    realtime reset_time;
    int completion_beats;
    int restarts;

    bit check_content;
    bit check_last;

    // While alternate is set, a symbol may also show the LLRs of
    // LLR_SHIFT = 4, which follow from the model's LLRs at the default 3.
    bit alternate;
    int alternate_symbols;

    // symbols of the current stream, from its symbol 0
    bit record;
    bit [11:0] recorded[$];

    function new(int lane_number);
      lane = lane_number;
      windows = 0;
      cw_beats = 100;
      held_beat = 0;
      check_content = 1;
      check_last = 1;
      alternate = 0;
      alternate_symbols = 0;
      record = 0;
      restarts = 0;
      clear_counts();
      restart(0, 0);
    endfunction

    function void clear_gaps();
      gap_place.delete();
      gap_from.delete();
      gap_to.delete();
      gap_pads.delete();
      gap_period.delete();
      gap_time.delete();
    endfunction

    function void clear_counts();
      beats_total = 0;
      symbols_total = 0;
      tlast_total = 0;
      real_windows = 0;
      erasures = 0;
      gaps = 0;
      lost_symbols = 0;
      first_gap_sequence = -1;
      completion_beats = 0;
      broken = 0;
      clear_gaps();
    endfunction

    function int stride();
      return 5 * (cw_beats == 0 ? 1 : cw_beats);
    endfunction

    function int model_end();
      return 32 * windows;
    endfunction

    // Start a new stream: from symbol 0 after a lane reset, or from any
    // whole window after a core reset. A slip written before the stream
    // starts removes its first symbols.
    function void restart(bit any_window, int slip);
      start_any = any_window && slip == 0;
      synced = !start_any;
      symbol_number = slip;
      place = 0;
      decided = 1;
      beat_count = 0;
      exhausted = 0;
      pending.delete();
      pending_time.delete();
      first_window = -1;
      last_window = -1;
      shown_window = -1;
      slip_pending = 0;
      in_reset_tail = 0;
      completion_seen = 0;
      recorded.delete();
    endfunction

    function bit [11:0] expected_symbol(int window, int offset);
      return window_llr[32 * window + offset];
    endfunction

    function bit [11:0] expected_at(int number);
      return window_llr[number];
    endfunction

    function bit llr_fits(logic [5:0] got, logic [5:0] want);
      int value;
      int model;
      value = $signed(got);
      model = $signed(want);
      if (model == 31) return value >= 15;
      if (model == -31) return value <= -16;
      return value == (model >>> 1);
    endfunction

    // A symbol as the model gives it, or at LLR_SHIFT = 4 while alternate is set
    function bit symbol_fits(bit [11:0] got, bit [11:0] want);
      if (got == want) return 1;
      return alternate && llr_fits(got[11:6], want[11:6]) && llr_fits(got[5:0], want[5:0]);
    endfunction

    function bit symbol_ok(bit [11:0] got, bit [11:0] want);
      if (got == want) return 1;
      if (symbol_fits(got, want)) begin
        alternate_symbols++;
        return 1;
      end
      return 0;
    endfunction

    // Erasures that a gap before pending[index] leaves in its beat
    function int pads_before(int index);
      return (5 - (place + index) % 5) % 5;
    endfunction

    // Whether left symbols from pending[index] follow from symbol number, with
    // up to depth gaps at later boundaries. Where the depth runs out at a
    // boundary, MIN_MATCH matched symbols decide.
    function bit follows(int index, int number, int left, int depth, int matched = 0);
      int pads;
      while (left > 0 && number < model_end()) begin
        if (!symbol_fits(pending[index], expected_at(number))) return 0;
        index++;
        number++;
        left--;
        matched++;
        if (number % 32 == 0) break;
      end
      if (left <= 0 || number >= model_end()) return 1;
      if (follows(index, number, left, depth, matched)) return 1;
      if (depth == 0) return matched >= MIN_MATCH;
      return gap_after(index, number, left, depth - 1, matched, pads) >= 0;
    endfunction

    // Symbol after a gap that follows symbol number - 1 and pending[index - 1],
    // or -1, with the erasures that end the split beat
    function int gap_after(int index, int number, int left, int depth, int matched, output int pads);
      bit erased;
      int jump;
      pads = pads_before(index);
      erased = 1;
      for (int i = 0; i < pads && i < left; i++) if (pending[index + i] != 0) erased = 0;
      if (erased && left <= pads) return number + pads;
      if (erased) begin
        for (int target = number + pads + stride(); target < model_end(); target += stride()) begin
          jump = target - number;
          if (jump >= 32 && jump % 32 < stride() && follows(index + pads, target, left - pads, depth, matched))
            return target;
        end
      end
      if (pads == 0) return -1;

      pads = 0;
      for (int target = number + stride(); target < model_end(); target += stride())
        if ((target - number) % 32 == 0 && follows(index, target, left, depth, matched)) return target;
      return -1;
    endfunction

    function void report_boundary(int left);
      string text;
      text = $sformatf("lane %0d: at port place %0d after symbol %0d (window %0d offset 31), the stream neither goes on in order nor fits a gap with %0d erasures and a skip modulo %0d; got",
                       lane, place, symbol_number - 1, symbol_number / 32 - 1, pads_before(0), stride());
      for (int i = 0; i < left && i < 8; i++) text = {text, $sformatf(" %03h", pending[i])};
      text = {text, "; in order"};
      for (int i = 0; i < 8 && symbol_number + i < model_end(); i++) text = {text, $sformatf(" %03h", expected_at(symbol_number + i))};
      fail(text);
      broken = 1;
    endfunction

    // A symbol shown on the port with its sequence number
    function void note_shown(int number);
      int window;
      window = number / 32;
      if (window != shown_window) begin
        real_windows++;
        shown_window = window;
      end
      if (first_window < 0) first_window = window;
      if (number % 32 == 31) last_window = window;
    endfunction

    function void pop_symbol();
      void'(pending.pop_front());
      void'(pending_time.pop_front());
      place++;
    endfunction

    // The first window after a core reset
    function bit find_start(bit final_pass);
      int count;
      if (pending.size() < 32 && !final_pass) return 0;
      count = pending.size() < 32 ? pending.size() : 32;
      for (int w = 0; w < windows; w++) begin
        if (follows(0, 32 * w, count, 0)) begin
          synced = 1;
          symbol_number = 32 * w;
          decided = 1;
          return 1;
        end
      end
      fail($sformatf("lane %0d: first window after the core reset matches no window of the model", lane));
      broken = 1;
      return 0;
    endfunction

    // Window boundary, in order or a gap
    function bit decide_boundary(bit final_pass);
      int left;
      int target;
      int pads;
      if (pending.size() < LOOKAHEAD + 4 && !final_pass) return 0;
      left = pending.size() < LOOKAHEAD ? pending.size() : LOOKAHEAD;
      decided = 1;
      if (follows(0, symbol_number, left, GAP_DEPTH)) return 1;
      target = gap_after(0, symbol_number, left, GAP_DEPTH, 0, pads);
      if (target < 0) begin
        // A window that itself goes on in order is taken, so that the break
        // is reported at the boundary where it happens.
        if (follows(0, symbol_number, left < 32 ? left : 32, 0)) return 1;
        report_boundary(left);
        return 0;
      end
      if (pads >= pending.size()) begin
        pending.delete();
        pending_time.delete();
        return 0;
      end
      gaps++;
      if (first_gap_sequence < 0) first_gap_sequence = symbol_number;
      lost_symbols += target - symbol_number;
      gap_place.push_back(place);
      gap_from.push_back(symbol_number);
      gap_to.push_back(target);
      gap_pads.push_back(pads);
      gap_period.push_back(stride());
      gap_time.push_back(pending_time[pads]);
      for (int i = 0; i < pads; i++) begin
        checks++;
        erasures++;
        pop_symbol();
      end
      symbol_number = target;
      return 1;
    endfunction

    // Consume pending symbols as far as they can be decided
    function void process(bit final_pass);
      bit [11:0] value;
      while (pending.size() > 0 && !broken) begin
        if (slip_pending > 0) begin
          if (!resolve_slip(final_pass)) return;
          continue;
        end
        if (exhausted || !check_content) begin
          pending.delete();
          pending_time.delete();
          return;
        end
        if (!synced) begin
          if (!find_start(final_pass)) return;
          continue;
        end
        if (symbol_number >= model_end()) begin
          exhausted = 1;
          continue;
        end
        if (symbol_number % 32 == 0 && !decided) begin
          if (!decide_boundary(final_pass)) return;
          continue;
        end
        value = expected_at(symbol_number);
        checks++;
        if (!symbol_ok(pending[0], value)) begin
          fail($sformatf("lane %0d symbol %0d (window %0d offset %0d) at port place %0d: got %03h, expected %03h",
                         lane, symbol_number, symbol_number / 32, symbol_number % 32, place, pending[0], value));
          broken = 1;
          return;
        end
        note_shown(symbol_number);
        pop_symbol();
        symbol_number++;
        decided = 0;
      end
    endfunction

    // Sequence number of the newest symbol taken, as far as the stream goes on in order
    function int stream_front();
      return synced ? symbol_number + pending.size() - 1 : -1;
    endfunction

    // Expected symbol ahead of the pending ones, for the slip and reset-tail
    // searches, as if the stream goes on in order.
    function int value_ahead(int distance, output bit [11:0] value);
      if (!synced || symbol_number + distance >= model_end()) return 0;
      value = expected_at(symbol_number + distance);
      return 1;
    endfunction

    // A slip written in mid-stream removes symbols at a point we can't see.
    // We hold 40 symbols and look for a place where the stream stops
    // following the windows and follows them shifted by the slip instead.
    // Confident symbols often repeat, so every such place is tried.
    function bit resolve_slip(bit final_pass);
      int lookahead;
      int plain_length;
      int split;
      bit [11:0] value;
      bit shifted;
      lookahead = final_pass ? pending.size() : 40;
      if (pending.size() < lookahead) return 0;
      plain_length = lookahead;
      for (int i = 0; i < lookahead; i++) begin
        if (!value_ahead(i, value) || !symbol_ok(pending[i], value)) begin
          plain_length = i;
          break;
        end
      end
      if (plain_length == lookahead) begin
        step_one();
        slip_deadline--;
        if (slip_deadline < 0) begin
          fail($sformatf("lane %0d: written slip not seen in the stream", lane));
          slip_pending = 0;
        end
        return 1;
      end
      for (split = 0; split <= plain_length; split++) begin
        shifted = 1;
        for (int i = split; i < lookahead && shifted; i++) begin
          if (!value_ahead(i + slip_pending, value) || !symbol_ok(pending[i], value)) shifted = 0;
        end
        if (shifted) break;
      end
      if (!shifted) begin
        fail($sformatf("lane %0d: stream follows neither the windows nor a slip of %0d", lane, slip_pending));
        broken = 1;
        return 0;
      end
      for (int i = 0; i < split; i++) step_one();
      symbol_number += slip_pending;
      decided = 0;
      slip_pending = 0;
      return 1;
    endfunction

    // Take one pending symbol as the expected next one
    function void step_one();
      note_shown(symbol_number);
      pop_symbol();
      symbol_number++;
      decided = 0;
    endfunction

    function void set_length(int beats, bit port_holds_beat);
      held_beat = port_holds_beat;
      held_length = cw_beats;
      cw_beats = beats;
    endfunction

    function void expect_slip(int count);
      slip_pending = count;
      slip_deadline = 200;
    endfunction

    // Called when the lane's reset is asserted
    function void lane_reset(realtime now);
      in_reset_tail = 1;
      completion_seen = 0;
      reset_time = now;
    endfunction

    // Called when the core reset ends: every lane restarts at a whole window
    function void core_reset();
      finish_stream();
      beat_count = 0;
      restart(1, 0);
    endfunction

    function void finish_stream();
      process(1);
      pending.delete();
      pending_time.delete();
    endfunction

    function bit beat_is_zero(logic [63:0] data);
      return data[59:0] == 60'd0;
    endfunction

    function bit beat_starts_window_zero(logic [63:0] data);
      if (windows == 0) return 0;
      for (int i = 0; i < 5; i++) begin
        if (data[12 * i +: 12] != window_llr[i]) return 0;
      end
      return 1;
    endfunction

    function bit beat_continues(logic [63:0] data);
      bit [11:0] value;
      for (int i = 0; i < 5; i++) begin
        if (!value_ahead(pending.size() + i, value)) return 0;
        if (!symbol_ok(data[12 * i +: 12], value)) return 0;
      end
      return 1;
    endfunction

    // One beat taken on the port
    function void push_beat(logic [63:0] data, logic last, realtime now, realtime valid_since,
                            realtime old_limit);
      checks++;
      if (data[63:60] != 0) fail($sformatf("lane %0d: llr_tdata[63:60] = %0h", lane, data[63:60]));
      for (int i = 0; i < 10; i++) begin
        if (data[6 * i +: 6] == 6'b100000) fail($sformatf("lane %0d: LLR of -32", lane));
      end

      if (in_reset_tail) begin
        if (!completion_seen && valid_since <= reset_time + old_limit
            && (check_content ? beat_continues(data) : !beat_is_zero(data))) begin
          take_beat(data, last, now);
          return;
        end
        if (beat_count != 0 && beat_is_zero(data)) begin
          completion_seen = 1;
          completion_beats++;
          count_beat(last);
          if (beat_count == 0) begin
            finish_stream();
            restart(0, 0);
            restarts++;
          end
          return;
        end
        if (beat_count == 0) begin
          finish_stream();
          restart(0, 0);
          restarts++;
          if (check_content && !beat_starts_window_zero(data))
            fail($sformatf("lane %0d: first beat after the lane reset is %015h, not window 0", lane,
                           data[59:0]));
        end else begin
          fail($sformatf("lane %0d: beat %015h after the lane reset is neither old data nor an erasure (count %0d, %0.1f ns after the reset, continues %0b)",
                         lane, data[59:0], beat_count, now - reset_time, beat_continues(data)));
          finish_stream();
          restart(0, 0);
          broken = 1;
        end
      end
      take_beat(data, last, now);
    endfunction

    // The beat held on the port across a change of CW_BEATS may have been
    // formed before or after the write, so either length is right for it.
    function void count_beat(logic last);
      int length;
      int old_length;
      bit want_last;
      length = cw_beats == 0 ? 1 : cw_beats;
      old_length = held_length == 0 ? 1 : held_length;
      beat_count++;
      beats_total++;
      want_last = beat_count >= length;
      checks++;
      if (held_beat && last === (beat_count >= old_length)) want_last = last;
      held_beat = 0;
      if (check_last && last !== want_last)
        fail($sformatf("lane %0d: llr_tlast %0b on beat %0d of its codeword of %0d", lane, last, beat_count,
                       length));
      if (last === 1'b1 || want_last) begin
        beat_count = 0;
        tlast_total++;
      end
    endfunction

    function void take_beat(logic [63:0] data, logic last, realtime now);
      count_beat(last);
      symbols_total += 5;
      for (int i = 0; i < 5; i++) begin
        pending.push_back(data[12 * i +: 12]);
        pending_time.push_back(now);
      end
      if (record) for (int i = 0; i < 5; i++) recorded.push_back(data[12 * i +: 12]);
      process(0);
    endfunction

  endclass

  sod_stream_check lane_check[4];

  // Lane reference
  // A bit-exact copy of the lane's registers, stepped one lane edge at a
  // time from the reset edge, for the directed runs that drive adc_sample
  // directly. The front holds what feeds back; the reference around it
  // records every edge and forms the LLR windows from those records.
  localparam int LANE_EDGES = 24000;
  localparam int SYMBOL_BASE = 64;
  localparam int LOOP_ONE = 1 << 20;

  function automatic int saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int clamp_value(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int level_value(int index);
    return 2 * index - 3;
  endfunction

  function automatic int sign_of(int value);
    return value > 0 ? 1 : value < 0 ? -1 : 0;
  endfunction

  function automatic bit modulo_less(int u, int v);
    return ((u - v) & 12'hFFF) >= 2048;
  endfunction

  function automatic int branch_value(int y, int h0, int h1, int a, int b);
    int distance;
    distance = y - (h0 * level_value(a) + h1 * level_value(b));
    distance = (distance * distance) >>> 4;
    return distance > 511 ? 511 : distance;
  endfunction

  class sod_lane_front;
    int taps;
    int last_edge;

    // Configuration as the lane's registers hold it, and the one-edge loads
    int c0;
    int c1;
    int c2;
    int ffe_adapt;
    int ffe_mu;
    int level_adapt;
    int level_mu;
    int loop_en;
    int kp;
    int ki;
    int llr_shift;
    int tap_load;
    int tap_index;
    int tap_value;
    int level_load;
    int h0_value;
    int h1_value;

    // Registers
    int delay[16];
    int products[16];
    int product_sum;
    int y;
    int coefficient_register[16];
    int h0_register;
    int h1_register;
    int table_h0;
    int table_h1;
    int bmu_y;
    int bmu_h0;
    int bmu_h1;
    int branch[16];
    int alpha[4];
    int decision;
    int timing_error;
    int slicer_sign;
    int loop_p;
    int loop_i;
    int loop_f;
    int pi_code;
    int pi_strobe;

    // Short histories by symbol
    int x_ring[64];
    int y_ring[64];
    int decision_ring[64];

    function new(int tap_count);
      taps = tap_count;
      last_edge = -1;
      c0 = 0;
      c1 = 128;
      c2 = 0;
      ffe_adapt = 1;
      ffe_mu = 2;
      level_adapt = 1;
      level_mu = 4;
      loop_en = 1;
      kp = 12;
      ki = 0;
      llr_shift = 3;
      tap_load = 0;
      tap_index = 0;
      tap_value = 0;
      level_load = 0;
      h0_value = 0;
      h1_value = 0;
      foreach (delay[i]) begin
        delay[i] = 0;
        products[i] = 0;
        coefficient_register[i] = 0;
        branch[i] = 0;
      end
      product_sum = 0;
      y = 0;
      h0_register = 32 << 8;
      h1_register = 0;
      table_h0 = 0;
      table_h1 = 0;
      bmu_y = 0;
      bmu_h0 = 0;
      bmu_h1 = 0;
      foreach (alpha[i]) alpha[i] = 0;
      decision = 0;
      timing_error = 0;
      slicer_sign = 0;
      loop_p = 0;
      loop_i = 0;
      loop_f = 0;
      pi_code = 0;
      pi_strobe = 0;
      foreach (x_ring[i]) begin
        x_ring[i] = 0;
        y_ring[i] = 0;
        decision_ring[i] = 0;
      end
    endfunction

    function int h0();
      return h0_register >>> 8;
    endfunction

    function int h1();
      return h1_register >>> 8;
    endfunction

    function int coefficient(int index);
      if (index == 0) return c0;
      if (index == 1) return c1;
      if (index == 2) return c2;
      if (index < taps) return coefficient_register[index] >>> 8;
      return 0;
    endfunction

    function int x_of(int symbol);
      return symbol < 0 ? 0 : x_ring[symbol & 63];
    endfunction

    function int y_of(int symbol);
      return symbol < -4 ? 0 : y_ring[symbol & 63];
    endfunction

    function int decision_of(int symbol);
      return symbol < -8 ? 0 : decision_ring[symbol & 63];
    endfunction

    // One rising edge; sample is the ADC sample that S1 captures at it
    function void step(int sample);
      int t;
      int k;
      int new_delay[16];
      int new_products[16];
      int new_sum;
      int new_y;
      int new_branch[16];
      int new_alpha[4];
      int new_decision;
      int new_error;
      int new_sign;
      int new_p;
      int new_i;
      int new_f;
      int new_code;
      int new_strobe;
      int new_coefficient[16];
      int new_h0;
      int new_h1;
      int best;
      int candidate;
      int a_now;
      int a_previous;
      int a_older;
      int phase;
      int update;

      t = last_edge + 1;

      // FFE
      new_delay[0] = sample;
      for (int i = 1; i < 16; i++) new_delay[i] = delay[i-1];
      new_sum = 0;
      for (int i = 0; i < 16; i++) begin
        new_products[i] = i < taps ? coefficient(i) * delay[i] : 0;
        new_sum += products[i];
      end
      new_y = saturate((product_sum + 16) >>> 5, 8);

      // BMU and forward ACS
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) new_branch[4*a+b] = branch_value(bmu_y, bmu_h0, bmu_h1, a, b);
      end
      for (int a = 0; a < 4; a++) begin
        best = (alpha[0] + branch[4*a]) & 12'hFFF;
        for (int b = 1; b < 4; b++) begin
          candidate = (alpha[b] + branch[4*a+b]) & 12'hFFF;
          if (modulo_less(candidate, best)) best = candidate;
        end
        new_alpha[a] = best;
      end

      // S8 decision and timing error of symbol t-8
      k = t - 8;
      new_decision = 0;
      for (int a = 1; a < 4; a++) if (modulo_less(alpha[a], alpha[new_decision])) new_decision = a;
      a_now = level_value(new_decision);
      a_previous = level_value(decision_of(k - 1));
      a_older = level_value(decision_of(k - 2));
      new_error = y_of(k) * a_previous - y_of(k - 1) * a_now - h1() * (a_previous * a_previous - a_now * a_older);

      // S9 slicer sign and loop filter of symbol t-9
      k = t - 9;
      new_sign = sign_of(y_of(k) - (table_h0 * level_value(decision_of(k)) + table_h1 * level_value(decision_of(k - 1))));
      if (loop_en) begin
        new_p = saturate(longint'(timing_error) <<< kp, 22);
        new_i = saturate(longint'(loop_i) + (longint'(timing_error) <<< ki), 24);
      end else begin
        new_p = 0;
        new_i = loop_i;
      end

      // S10 phase accumulator and code
      new_f = loop_f;
      new_code = pi_code;
      new_strobe = 0;
      if (loop_en) begin
        phase = loop_f + clamp_value(loop_p + loop_i, -(LOOP_ONE - 1), LOOP_ONE - 1);
        if (phase >= LOOP_ONE) begin
          new_f = phase - LOOP_ONE;
          new_code = (pi_code + 1) & 255;
          new_strobe = 1;
        end else if (phase <= -LOOP_ONE) begin
          new_f = phase + LOOP_ONE;
          new_code = (pi_code - 1) & 255;
          new_strobe = 1;
        end else begin
          new_f = phase;
        end
      end

      // S10 FFE adaptation and level estimator from symbol t-10
      k = t - 10;
      new_coefficient = coefficient_register;
      for (int i = 3; i < taps; i++) begin
        if (tap_load && tap_index == i) begin
          new_coefficient[i] = tap_value <<< 8;
        end else if (ffe_adapt) begin
          update = (slicer_sign * (x_of(k + 1 - i) >= 0 ? 1 : -1)) <<< ffe_mu;
          new_coefficient[i] = saturate(coefficient_register[i] - update, 18);
        end
      end
      new_h0 = h0_register;
      new_h1 = h1_register;
      if (level_load) begin
        new_h0 = h0_value <<< 8;
        new_h1 = h1_value <<< 8;
      end else if (level_adapt) begin
        new_h0 = saturate(h0_register + slicer_sign * sign_of(level_value(decision_of(k))) * (1 << level_mu), 16);
        new_h1 = saturate(h1_register + slicer_sign * sign_of(level_value(decision_of(k - 1))) * (1 << level_mu), 16);
      end

      // The edge
      x_ring[t & 63] = sample;
      y_ring[(t - 4) & 63] = new_y;
      decision_ring[(t - 8) & 63] = new_decision;
      bmu_y = y;
      bmu_h0 = table_h0;
      bmu_h1 = table_h1;
      table_h0 = h0();
      table_h1 = h1();
      delay = new_delay;
      products = new_products;
      product_sum = new_sum;
      y = new_y;
      branch = new_branch;
      alpha = new_alpha;
      decision = new_decision;
      timing_error = new_error;
      slicer_sign = new_sign;
      loop_p = new_p;
      loop_i = new_i;
      loop_f = new_f;
      pi_code = new_code;
      pi_strobe = new_strobe;
      coefficient_register = new_coefficient;
      h0_register = new_h0;
      h1_register = new_h1;
      tap_load = 0;
      level_load = 0;
      last_edge = t;
    endfunction

    // Registers that a later change of configuration could meet, with the
    // forward metrics taken relative to their least
    function bit same_state(sod_lane_front other);
      int low;
      int other_low;
      if (h0_register != other.h0_register || h1_register != other.h1_register) return 0;
      if (coefficient_register != other.coefficient_register || decision != other.decision) return 0;
      if (timing_error != other.timing_error || slicer_sign != other.slicer_sign) return 0;
      if (loop_p != other.loop_p || loop_i != other.loop_i || loop_f != other.loop_f) return 0;
      if (pi_code != other.pi_code || y != other.y || branch != other.branch) return 0;
      low = alpha[0];
      other_low = other.alpha[0];
      for (int a = 0; a < 4; a++) begin
        if (((alpha[a] - low) & 12'hFFF) != ((other.alpha[a] - other_low) & 12'hFFF)) return 0;
      end
      return 1;
    endfunction

  endclass

  class sod_lane_reference;
    sod_lane_front front;
    int plan[];

    // Records by edge
    int code_at[];
    int h0_at[];
    int h1_at[];
    int pi_at[];
    int integ_at[];
    int error_at[];
    int sign_at[];
    int table_h0_at[];
    int table_h1_at[];
    int shift_at[];

    // Records by symbol, from SYMBOL_BASE on
    int y_at[];
    int alpha_at[][4];
    int llr_at[];

    // Edges at which a change reached the lane at a time we only bound
    int uncertain_first[$];
    int uncertain_last[$];

    function new(int tap_count);
      front = new(tap_count);
      plan = new[LANE_EDGES];
      code_at = new[LANE_EDGES];
      h0_at = new[LANE_EDGES];
      h1_at = new[LANE_EDGES];
      pi_at = new[LANE_EDGES];
      integ_at = new[LANE_EDGES];
      error_at = new[LANE_EDGES];
      sign_at = new[LANE_EDGES];
      table_h0_at = new[LANE_EDGES];
      table_h1_at = new[LANE_EDGES];
      shift_at = new[LANE_EDGES];
      y_at = new[LANE_EDGES + SYMBOL_BASE];
      alpha_at = new[LANE_EDGES + SYMBOL_BASE];
      llr_at = new[LANE_EDGES];
      foreach (plan[i]) begin
        plan[i] = 0;
        llr_at[i] = -1;
      end
    endfunction

    // Windows counted by the combiner before edge t
    function int windows_before(int t);
      return t - 1 < 138 ? 0 : (t - 1 - 138) / 32 + 1;
    endfunction

    function void advance(int last);
      int t;
      while (front.last_edge < last && front.last_edge + 1 < LANE_EDGES) begin
        t = front.last_edge + 1;
        h0_at[t] = front.h0();
        h1_at[t] = front.h1();
        pi_at[t] = front.pi_code;
        integ_at[t] = (front.loop_i >>> 8) & 16'hFFFF;
        table_h0_at[t] = front.table_h0;
        table_h1_at[t] = front.table_h1;
        shift_at[t] = front.llr_shift;
        alpha_at[t - 7 + SYMBOL_BASE] = front.alpha;
        front.step(plan[t]);
        y_at[t - 4 + SYMBOL_BASE] = front.y;
        code_at[t] = (front.pi_strobe << 8) | front.pi_code;
        error_at[t] = front.timing_error;
        sign_at[t] = front.slicer_sign;
        if (t >= 138 && (t - 138) % 32 == 0) llr_window((t - 138) / 32);
      end
    endfunction

    // Backward run of window n and the combiner, with the level table and
    // LLR_SHIFT as each stage saw them
    function void llr_window(int n);
      int anchor;
      int symbol;
      int gamma[16];
      int beta[4];
      int next_beta[4];
      int sums[16];
      int minimum[2][2];
      int difference[2];
      int value[2];
      int best;
      int candidate;
      bit first;
      anchor = 32 * n + 63;
      foreach (beta[i]) beta[i] = 0;
      for (int j = 0; j < 64; j++) begin
        symbol = anchor - j;
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            gamma[4*a+b] = branch_value(y_at[symbol + SYMBOL_BASE], table_h0_at[anchor + 7 + j],
                                        table_h1_at[anchor + 7 + j], a, b);
          end
        end
        if (j >= 32) begin
          for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) sums[4*a+b] = (alpha_at[symbol + SYMBOL_BASE][b] + gamma[4*a+b] + beta[a]) & 12'hFFF;
          end
          // Gray bits: b1 is 1 for indices 2 and 3, b0 for indices 1 and 2
          for (int bit_index = 0; bit_index < 2; bit_index++) begin
            for (int bit_value = 0; bit_value < 2; bit_value++) begin
              first = 1;
              for (int a = 0; a < 4; a++) begin
                if ((bit_index == 1 ? a >= 2 : (a == 1 || a == 2)) != bit_value) continue;
                for (int b = 0; b < 4; b++) begin
                  if (first || modulo_less(sums[4*a+b], best)) best = sums[4*a+b];
                  first = 0;
                end
              end
              minimum[bit_index][bit_value] = best;
            end
            difference[bit_index] = (minimum[bit_index][1] - minimum[bit_index][0]) & 12'hFFF;
            if (difference[bit_index] >= 2048) difference[bit_index] -= 4096;
            value[bit_index] = clamp_value(difference[bit_index] >>> shift_at[anchor + 12 + j], -31, 31);
          end
          llr_at[symbol] = ((value[1] & 63) << 6) | (value[0] & 63);
        end
        for (int b = 0; b < 4; b++) begin
          best = (gamma[b] + beta[0]) & 12'hFFF;
          for (int a = 1; a < 4; a++) begin
            candidate = (gamma[4*a+b] + beta[a]) & 12'hFFF;
            if (modulo_less(candidate, best)) best = candidate;
          end
          next_beta[b] = best;
        end
        beta = next_beta;
      end
    endfunction

    // A window is judged only when no change of uncertain timing reached
    // anything that its LLRs are formed from.
    function bit window_certain(int n);
      foreach (uncertain_first[i]) begin
        if (uncertain_first[i] <= 32 * n + 138 && uncertain_last[i] >= 32 * n) return 0;
      end
      return 1;
    endfunction

    function bit quiet(int first, int last);
      for (int t = first; t <= last; t++) begin
        if (error_at[t] != 0 || sign_at[t] != 0) return 0;
      end
      return 1;
    endfunction

    // Status as the lane's sts_* outputs showed it after some edge of the span
    function bit status_seen(int field, logic [31:0] value, int now, int span);
      logic [31:0] want;
      for (int t = now; t >= 0 && t > now - span; t--) begin
        if (t >= LANE_EDGES || t > front.last_edge) continue;
        case (field)
          0: want = {16'd0, 8'(h1_at[t]), 8'(h0_at[t])};
          1: want = {16'(integ_at[t]), 8'd0, 8'(pi_at[t])};
          default: want = {16'd0, 16'(windows_before(t))};
        endcase
        if (value == want) return 1;
      end
      return 0;
    endfunction

  endclass

  sod_lane_reference lane_reference[4];

endpackage
