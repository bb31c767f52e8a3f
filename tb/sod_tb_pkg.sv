// Register map, error count and the LLR stream checker of the quad testbench
package sod_tb_pkg;

  // Reg-domain registers
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_RESET_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h008;

  // Core-domain registers
  localparam logic [11:0] ADDR_STREAM_CTRL  = 12'h100;
  localparam logic [11:0] ADDR_LQM_CTRL     = 12'h104;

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

  // Stream checker of one lane. Symbols are held until their window slot can
  // be decided from all 32 of them, because an erasure slot and a real window
  // can only be told apart over the whole slot.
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

    // slot layer
    bit start_any;
    int slot;
    int slot_pos;
    int slot_window;
    bit slot_erasure;
    bit slot_decided;
    int previous_window;
    int zero_run;
    bit exhausted;
    bit broken;
    bit [11:0] pending[$];

    // accounting
    int dropped;
    int erasure_windows;
    int skipped_windows;
    int real_windows;
    int first_window;
    int last_window;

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

    bit record;
    bit [11:0] recorded[$];
    int first_erasure_slot;
    int gaps;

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

    function void clear_counts();
      beats_total = 0;
      symbols_total = 0;
      tlast_total = 0;
      dropped = 0;
      erasure_windows = 0;
      skipped_windows = 0;
      real_windows = 0;
      completion_beats = 0;
      broken = 0;
      first_erasure_slot = -1;
      gaps = 0;
    endfunction

    function int stride();
      return 5 * (cw_beats == 0 ? 1 : cw_beats);
    endfunction

    // Start a new stream: from window 0 after a lane reset, or from any
    // whole window after a core reset. A slip written before the stream
    // starts removes its first symbols.
    function void restart(bit any_window, int slip);
      start_any = any_window;
      beat_count = 0;
      slot = 0;
      slot_pos = 0;
      slot_decided = 0;
      previous_window = -1;
      zero_run = 0;
      exhausted = 0;
      pending.delete();
      first_window = -1;
      last_window = -1;
      slip_pending = 0;
      in_reset_tail = 0;
      completion_seen = 0;
      if (slip > 0) begin
        previous_window = slip / 32 - 1;
        slot_pos = slip % 32;
        start_any = 0;
      end
    endfunction

    function bit [11:0] expected_symbol(int window, int offset);
      return window_llr[32 * window + offset];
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

    function bit symbol_ok(bit [11:0] got, bit [11:0] want);
      if (got == want) return 1;
      if (!alternate) return 0;
      if (llr_fits(got[11:6], want[11:6]) && llr_fits(got[5:0], want[5:0])) begin
        alternate_symbols++;
        return 1;
      end
      return 0;
    endfunction

    function bit window_matches(int window, int offset, int count);
      if (window < 0 || window >= windows) return 0;
      for (int i = 0; i < count; i++) begin
        if (!symbol_ok(pending[i], expected_symbol(window, offset + i))) return 0;
      end
      return 1;
    endfunction

    function bit zeros_match(int count);
      for (int i = 0; i < count; i++) begin
        if (pending[i] != 0) return 0;
      end
      return 1;
    endfunction

    function void report_slot_mismatch(int want_window, int count);
      string text;
      int shown;
      text = $sformatf("lane %0d stream slot %0d (offset %0d, %0d symbols): no window fits; expected window %0d",
                       lane, slot, slot_pos, count, want_window);
      shown = 0;
      if (want_window >= 0 && want_window < windows) begin
        for (int i = 0; i < count && shown < 4; i++) begin
          if (pending[i] != expected_symbol(want_window, slot_pos + i)) begin
            text = {text, $sformatf(" [offset %0d got %03h want %03h]", slot_pos + i, pending[i],
                                    expected_symbol(want_window, slot_pos + i))};
            shown++;
          end
        end
      end
      fail(text);
      broken = 1;
    endfunction

    // Decide what the current slot holds from its first count symbols
    function bit decide_slot(int count);
      int next_window;
      if (start_any && previous_window < 0) begin
        for (int w = 0; w < windows; w++) begin
          if (window_matches(w, slot_pos, count)) begin
            take_window(w);
            return 1;
          end
        end
        fail($sformatf("lane %0d: first window after the core reset matches no window of the model", lane));
        broken = 1;
        return 0;
      end
      next_window = previous_window + 1 + zero_run;
      if (next_window >= windows) begin
        exhausted = 1;
        return 0;
      end
      if (window_matches(next_window, slot_pos, count)) begin
        take_window(next_window);
        return 1;
      end
      if (zeros_match(count) && zero_run + 1 < stride() && previous_window >= 0) begin
        slot_decided = 1;
        slot_erasure = 1;
        if (first_erasure_slot < 0) first_erasure_slot = slot;
        zero_run++;
        erasure_windows++;
        return 1;
      end
      for (int w = next_window + stride(); w < windows && previous_window >= 0; w += stride()) begin
        if (window_matches(w, slot_pos, count)) begin
          take_window(w);
          return 1;
        end
      end
      report_slot_mismatch(next_window, count);
      return 0;
    endfunction

    function void take_window(int w);
      if (previous_window >= 0 || first_window >= 0) begin
        dropped += w - previous_window - 1;
        if (w - previous_window - 1 > 0) gaps++;
        skipped_windows += w - previous_window - 1 - zero_run;
      end
      if (first_window < 0) first_window = w;
      slot_decided = 1;
      slot_erasure = 0;
      slot_window = w;
      previous_window = w;
      last_window = w;
      zero_run = 0;
      real_windows++;
    endfunction

    // Expected symbol ahead of the pending ones, for the slip and reset-tail
    // searches. An undecided slot is taken as the next window in order.
    function int value_ahead(int distance, output bit [11:0] value);
      int position;
      int window;
      int offset;
      int slots_ahead;
      position = slot_pos + distance;
      slots_ahead = position / 32;
      offset = position % 32;
      if (slot_decided) begin
        if (slots_ahead == 0) begin
          value = slot_erasure ? 12'h000 : expected_symbol(slot_window, offset);
          return 1;
        end
        if (slot_erasure) return 0;
        window = slot_window + slots_ahead;
      end else begin
        if (zero_run != 0 || (previous_window < 0 && start_any)) return 0;
        window = previous_window + 1 + slots_ahead;
      end
      if (window >= windows) return 0;
      value = expected_symbol(window, offset);
      return 1;
    endfunction

    // Consume pending symbols as far as the slots can be decided
    function void process(bit final_pass);
      int count;
      int room;
      bit [11:0] value;
      while (pending.size() > 0 && !broken) begin
        if (slip_pending > 0) begin
          if (!resolve_slip(final_pass)) return;
          continue;
        end
        room = 32 - slot_pos;
        if (!slot_decided) begin
          if (exhausted || !check_content) begin
            pending.delete();
            return;
          end
          if (pending.size() < room && !final_pass) return;
          count = pending.size() < room ? pending.size() : room;
          if (!decide_slot(count)) begin
            if (exhausted) pending.delete();
            return;
          end
        end
        count = pending.size() < room ? pending.size() : room;
        for (int i = 0; i < count; i++) begin
          value = slot_erasure ? 12'h000 : expected_symbol(slot_window, slot_pos);
          checks++;
          if (!symbol_ok(pending[0], value)) begin
            fail($sformatf("lane %0d window %0d offset %0d: got %03h, expected %03h", lane,
                           slot_erasure ? -1 : slot_window, slot_pos, pending[0], value));
            broken = 1;
            return;
          end
          void'(pending.pop_front());
          slot_pos++;
        end
        if (slot_pos == 32) begin
          slot_pos = 0;
          slot++;
          slot_decided = 0;
        end
      end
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
      advance(slip_pending);
      slip_pending = 0;
      return 1;
    endfunction

    // Take one pending symbol as the expected next one
    function void step_one();
      if (!slot_decided) void'(decide_next_in_order());
      void'(pending.pop_front());
      slot_pos++;
      if (slot_pos == 32) begin
        slot_pos = 0;
        slot++;
        slot_decided = 0;
      end
    endfunction

    function bit decide_next_in_order();
      if (previous_window + 1 >= windows) begin
        exhausted = 1;
        return 0;
      end
      take_window(previous_window + 1);
      return 1;
    endfunction

    // Skip symbols of the expected stream that a slip removed
    function void advance(int count);
      for (int i = 0; i < count; i++) begin
        if (!slot_decided) void'(decide_next_in_order());
        slot_pos++;
        if (slot_pos == 32) begin
          slot_pos = 0;
          slot++;
          slot_decided = 0;
        end
      end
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
          take_beat(data, last);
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
      take_beat(data, last);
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

    function void take_beat(logic [63:0] data, logic last);
      count_beat(last);
      symbols_total += 5;
      for (int i = 0; i < 5; i++) pending.push_back(data[12 * i +: 12]);
      if (record) for (int i = 0; i < 5; i++) recorded.push_back(data[12 * i +: 12]);
      process(0);
    endfunction

  endclass

  sod_stream_check lane_check[4];

endpackage
