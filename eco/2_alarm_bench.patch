diff -ruN a/tb/sod_quad_tb.sv b/tb/sod_quad_tb.sv
--- a/tb/sod_quad_tb.sv
+++ b/tb/sod_quad_tb.sv
@@ -361,6 +361,13 @@
     lane_rst_n[lane] = 1;
   endtask
 
+  task automatic hold_lane(int lane);
+    wait_lane_edges(lane, 1);
+    #0.45;
+    lane_rst_n[lane] = 0;
+    lane_check[lane].lane_reset($realtime);
+  endtask
+
   task automatic core_reset(int cycles);
     @(posedge core_clk);
     #0.3;
@@ -495,6 +502,721 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Link-quality alarm
+
+  // Expected alarm registers
+  logic [19:0] alarm_limit = ALARM_LIMIT_DEFAULT;
+  logic [3:0]  alarm_bits = 0;
+  logic [19:0] limit_after[$];
+  logic [3:0]  alarm_after[$];
+  logic [11:0] accepted_address = 0;
+  logic [31:0] accepted_data = 0;
+  logic [3:0]  accepted_strobe = 0;
+  bit          response_seen = 0;
+  longint      write_edge = -1;
+
+  // Cases met
+  int alarm_raises[4] = '{default: 0};
+  int alarm_neighbours = 0;
+  lqm_period_end previous_end = '{lane: -1, low: 0, due: -1};
+  bit previous_raised = 0;
+
+  always @(posedge reg_clk) begin
+    if (csr_awvalid === 1'b1 && csr_wvalid === 1'b1 && csr_awready === 1'b1 && csr_wready === 1'b1) begin
+      accepted_address = csr_awaddr;
+      accepted_data = csr_wdata;
+      accepted_strobe = csr_wstrb;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    logic [3:0] raised;
+    logic [3:0] cleared;
+    logic [19:0] limit_next;
+    lqm_period_end period;
+    raised = 0;
+    cleared = 0;
+    limit_next = alarm_limit;
+
+    // A write is applied at the first core edge that samples csr_bvalid
+    // high, one core cycle after the reg_clk edge that raised it.
+    if (csr_bvalid === 1'b1 && !response_seen && csr_bresp === RESP_OKAY) begin
+      write_edge = u_stream.core_edge;
+      if (accepted_address[11:2] == ADDR_LQM_ALARM_LIMIT[11:2]) begin
+        if (accepted_strobe[0]) limit_next[7:0] = accepted_data[7:0];
+        if (accepted_strobe[1]) limit_next[15:8] = accepted_data[15:8];
+        if (accepted_strobe[2]) limit_next[19:16] = accepted_data[19:16];
+      end
+      if (accepted_address[11:2] == ADDR_LQM_ALARM[11:2] && accepted_strobe[0]) cleared = accepted_data[3:0];
+    end
+    response_seen = csr_bvalid === 1'b1;
+
+    // Period ends compare with the limit from before this edge, so a limit
+    // written in the same cycle applies from the next end.
+    while (u_stream.lqm_ends.size() > 0 && u_stream.lqm_ends[0].due <= u_stream.core_edge) begin
+      period = u_stream.lqm_ends.pop_front();
+      if (period.low > alarm_limit) begin
+        raised[period.lane] = 1;
+        alarm_raises[period.lane]++;
+      end
+      if (period.due == previous_end.due + 1 && period.lane != previous_end.lane
+          && (period.low > alarm_limit) != previous_raised) alarm_neighbours++;
+      previous_end = period;
+      previous_raised = period.low > alarm_limit;
+    end
+
+    if (core_rst_n !== 1'b1) begin
+      alarm_bits = 0;
+      alarm_limit = ALARM_LIMIT_DEFAULT;
+      u_stream.lqm_ends.delete();
+    end else begin
+      alarm_bits = (alarm_bits & ~cleared) | raised;
+      alarm_limit = limit_next;
+    end
+    alarm_after.push_back(alarm_bits);
+    limit_after.push_back(alarm_limit);
+  end
+
+  // A read may sample the register at any edge between its call and its
+  // data, so any value held in that span passes.
+  function automatic bit alarm_seen(logic [31:0] value, longint first, longint last);
+    if (value[31:4] != 0) return 0;
+    for (longint k = first - 1; k <= last && k < alarm_after.size(); k++)
+      if (k >= 0 && alarm_after[k] == value[3:0]) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit limit_seen(logic [31:0] value, longint first, longint last);
+    if (value[31:20] != 0) return 0;
+    for (longint k = first - 1; k <= last && k < limit_after.size(); k++)
+      if (k >= 0 && limit_after[k] == value[19:0]) return 1;
+    return 0;
+  endfunction
+
+  task automatic alarm_read(output logic [31:0] value);
+    longint first;
+    first = u_stream.core_edge;
+    csr_read(ADDR_LQM_ALARM, value);
+    checks++;
+    if (!alarm_seen(value, first, u_stream.core_edge))
+      fail($sformatf("LQM_ALARM %08h, reference %04b", value, alarm_bits));
+  endtask
+
+  task automatic alarm_expect(logic [3:0] want);
+    logic [31:0] value;
+    alarm_read(value);
+    expect_equal("LQM_ALARM", value, want);
+  endtask
+
+  task automatic limit_expect(logic [19:0] want);
+    logic [31:0] value;
+    longint first;
+    first = u_stream.core_edge;
+    csr_read(ADDR_LQM_ALARM_LIMIT, value);
+    checks++;
+    if (!limit_seen(value, first, u_stream.core_edge))
+      fail($sformatf("LQM_ALARM_LIMIT %08h, reference %05h", value, alarm_limit));
+    expect_equal("LQM_ALARM_LIMIT", value, want);
+  endtask
+
+  // The port stops around the write, so the monitor changes its period at the same beat as the design
+  task automatic set_lqm_idle(int beats, int thresh);
+    bit stopped;
+    stopped = u_stream.ready_low;
+    u_stream.ready_low = 1;
+    wait_core(8);
+    csr_write(ADDR_LQM_CTRL, {11'd0, 5'(thresh), 16'(beats)});
+    wait_core(4);
+    u_stream.lqm_beats = beats;
+    u_stream.lqm_thresh = thresh;
+    u_stream.ready_low = stopped;
+  endtask
+
+  // Poll until the bits show
+  task automatic wait_alarm(logic [3:0] want, int tries = 100);
+    logic [31:0] value;
+    for (int i = 0; i < tries; i++) begin
+      alarm_read(value);
+      if ((value[3:0] & want) == want) return;
+      wait_core(50);
+    end
+    fail($sformatf("LQM_ALARM stayed at %04b, waiting for %04b", value[3:0], want));
+  endtask
+
+  // Alarm bits and a quiet limit
+  task automatic alarm_pattern(logic [3:0] bits, logic [19:0] limit);
+    set_lqm_idle(4, 31);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
+    wait_alarm(4'hF);
+    csr_write(ADDR_LQM_ALARM_LIMIT, limit);
+    wait_core(20);
+    csr_write(ADDR_LQM_ALARM, ~bits);
+    alarm_expect(bits);
+    limit_expect(limit);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Port stepping for the alarm's meeting cycles
+
+  // With the port stopped, single beats pass until the lane's own beat
+  // waits on the port with count beats of its period taken.
+  task automatic step_to_count(int lane, int count);
+    for (int steps = 0; steps < 3000; steps++) begin
+      @(posedge core_clk);
+      #0.5;
+      if (llr_tvalid === 1'b1 && llr_tid == lane && u_stream.lqm_count[lane] == count) return;
+      if (llr_tvalid === 1'b1) begin
+        u_stream.ready_edge = u_stream.core_edge + 1;
+        wait_core(2);
+      end
+    end
+    fail($sformatf("lane %0d: no beat at count %0d of its period", lane, count));
+  endtask
+
+  function automatic int held_period_low(int lane);
+    return u_stream.lqm_low[lane] + u_stream.lqm_low_count(llr_tdata, u_stream.lqm_thresh);
+  endfunction
+
+  function automatic longint held_period_magnitude(int lane);
+    return u_stream.lqm_mag[lane] + u_stream.lqm_magnitude(llr_tdata);
+  endfunction
+
+  // One beat through
+  task automatic pass_beat();
+    @(posedge core_clk);
+    #0.5;
+    u_stream.ready_edge = u_stream.core_edge + 1;
+    wait_core(5);
+  endtask
+
+  // Write latency in core edges
+  int write_latency = -1;
+
+  task automatic aligned_start(output longint start);
+    @(posedge reg_clk);
+    #0.5;
+    start = u_stream.core_edge;
+  endtask
+
+  task automatic measure_write_latency();
+    longint start;
+    aligned_start(start);
+    csr_write(ADDR_LQM_ALARM, 32'h0, RESP_OKAY, 4'h0);
+    write_latency = int'(write_edge - start);
+    $display("a core register write takes effect %0d core edges after an aligned start", write_latency);
+    checks++;
+    if (write_latency < 6 || write_latency > 200) fail($sformatf("write latency %0d", write_latency));
+  endtask
+
+  // The write takes effect offset edges before the end of the period whose
+  // last beat waits on the port; seen is the offset that the edges showed.
+  task automatic meet_write(int lane, logic [11:0] address, logic [31:0] data, int offset, output int seen);
+    longint start;
+    aligned_start(start);
+    u_stream.ready_edge = start + write_latency + offset - 2;
+    csr_write(address, data);
+    wait_core(8);
+    checks++;
+    if (u_stream.lqm_end_edge[lane] != u_stream.ready_edge)
+      fail($sformatf("lane %0d: the beat let through at edge %0d ended no period", lane, u_stream.ready_edge));
+    seen = int'(u_stream.lqm_end_edge[lane] + 2 - write_edge);
+  endtask
+
+  // The beat that waits on the port is transferred shift edges after the
+  // write takes effect. Distance is the number that the edges showed.
+  task automatic write_around_beat(int lane, logic [11:0] address, logic [31:0] data, int shift,
+                                   output int distance);
+    longint start;
+    int beats;
+    beats = u_stream.beats_seen[lane];
+    aligned_start(start);
+    u_stream.ready_edge = start + write_latency + shift;
+    csr_write(address, data);
+    wait_core(8);
+    distance = int'(u_stream.ready_edge - write_edge);
+    checks++;
+    if (u_stream.beats_seen[lane] != beats + 1)
+      fail($sformatf("lane %0d: no beat taken at edge %0d", lane, u_stream.ready_edge));
+    checks++;
+    if (distance != shift)
+      fail($sformatf("write took effect %0d edges before the beat, planned %0d", distance, shift));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Alarm phases of the runs
+
+  // Reads and clears in traffic
+  task automatic alarm_traffic(logic [19:0] limit, int reads);
+    logic [31:0] value;
+    int mixed;
+    for (int i = 0; i < 6; i++) begin
+      alarm_expect(0);
+      wait_core(40 * i);
+    end
+    csr_write(ADDR_LQM_ALARM_LIMIT, limit);
+    mixed = 0;
+    for (int i = 0; i < reads; i++) begin
+      alarm_read(value);
+      if (value[3:0] != 0 && value[3:0] != 4'hF) mixed++;
+      if (i % 5 == 4) csr_write(ADDR_LQM_ALARM, value);
+      else csr_write(ADDR_LQM_ALARM, 32'(1 << (i % 4)));
+      wait_core(17 * (i % 7));
+    end
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    wait_core(20);
+    alarm_read(value);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    alarm_expect(0);
+    $display("alarm in traffic: raises on lanes 0 to 3 %0d %0d %0d %0d, %0d neighbouring ends that differ, %0d mixed reads",
+             alarm_raises[0], alarm_raises[1], alarm_raises[2], alarm_raises[3], alarm_neighbours, mixed);
+    for (int lane = 0; lane < 4; lane++) begin
+      checks++;
+      if (alarm_raises[lane] == 0) fail($sformatf("lane %0d: no period raised the alarm", lane));
+    end
+    checks++;
+    if (alarm_neighbours == 0 || mixed == 0) fail("no neighbouring period ends of two lanes that differed");
+  endtask
+
+  // Limit bits and strobes
+  task automatic alarm_registers();
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF);
+    limit_expect(20'hF_FFFF);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h0);
+    limit_expect(20'h0_0000);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0100);
+    limit_expect(20'h4_0000);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0010);
+    limit_expect(20'h4_5600);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b1000);
+    limit_expect(20'h4_5600);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0001);
+    limit_expect(20'h4_5678);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b0000);
+    limit_expect(20'h4_5678);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b0100);
+    csr_expect(ADDR_LQM_ALARM_LIMIT, 32'h000F_5678);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h00A0_0000, RESP_OKAY, 4'b0100);
+    limit_expect(20'h0_5678);
+    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FFFF);
+    alarm_expect(0);
+    u_csr.write_and_read(ADDR_LQM_ALARM_LIMIT, 32'h0ABC_DEF1, ADDR_LQM_ALARM_LIMIT, write_response, value,
+                         read_response);
+    expect_equal("collision write response of LQM_ALARM_LIMIT", write_response, RESP_OKAY);
+    expect_equal("collision read of LQM_ALARM_LIMIT", value, 32'h000C_DEF1);
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    limit_expect(ALARM_LIMIT_DEFAULT);
+  endtask
+
+  // Write 1 to clear
+  task automatic alarm_clears();
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    alarm_pattern(4'hF, ALARM_LIMIT_DEFAULT);
+    csr_write(ADDR_LQM_ALARM, 32'h0000_000F, RESP_OKAY, 4'b1110);
+    alarm_expect(4'hF);
+    csr_write(ADDR_LQM_ALARM, 32'h0000_0000);
+    alarm_expect(4'hF);
+    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FFF0);
+    alarm_expect(4'hF);
+    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FF02, RESP_OKAY, 4'b0001);
+    alarm_expect(4'hD);
+    csr_write(ADDR_LQM_ALARM, 32'h0000_0009);
+    alarm_expect(4'h4);
+    u_csr.write_and_read(ADDR_LQM_ALARM, 32'h0000_0004, ADDR_LQM_ALARM, write_response, value, read_response);
+    expect_equal("collision write response of LQM_ALARM", write_response, RESP_OKAY);
+    expect_equal("collision read of LQM_ALARM", value, 0);
+    alarm_expect(0);
+  endtask
+
+  // Meeting cycles on one lane
+  int offsets_seen[int];
+
+  task automatic clear_meet(int lane, int offset);
+    int seen;
+    int low;
+    step_to_count(lane, u_stream.lqm_length() - 1);
+    low = held_period_low(lane);
+    checks++;
+    if (low == 0) fail($sformatf("lane %0d: a period with no low LLR at LQM_THRESH %0d", lane, u_stream.lqm_thresh));
+    meet_write(lane, ADDR_LQM_ALARM, 32'(1 << lane), offset, seen);
+    offsets_seen[seen] = 1;
+    $display("lane %0d: clear %0d edges before the period end, bit %0d expected", lane, seen, seen >= 0);
+    alarm_expect(4'(seen >= 0) << lane);
+    csr_expect(addr_lqm_low(lane), low);
+  endtask
+
+  // A clear meeting a period end at or below the limit leaves the bit clear
+  // at every offset.
+  task automatic quiet_clear_meet(int lane, int offset, bit was_set, bit at_limit);
+    int seen;
+    int low;
+    if (was_set) begin
+      csr_write(ADDR_LQM_ALARM_LIMIT, 0);
+      step_to_count(lane, u_stream.lqm_length() - 1);
+      pass_beat();
+    end
+    alarm_expect(4'(was_set) << lane);
+    step_to_count(lane, u_stream.lqm_length() - 1);
+    low = held_period_low(lane);
+    csr_write(ADDR_LQM_ALARM_LIMIT, at_limit ? low : low + 1);
+    meet_write(lane, ADDR_LQM_ALARM, 32'(1 << lane), offset, seen);
+    offsets_seen[seen] = 1;
+    $display("lane %0d: clear %0d edges before the end of a period of %0d at limit %0d, bit %0d before", lane,
+             seen, low, at_limit ? low : low + 1, was_set);
+    alarm_expect(0);
+    csr_expect(addr_lqm_low(lane), low);
+  endtask
+
+  task automatic limit_meet(int lane, int offset, bit new_raises);
+    int seen;
+    int low;
+    logic [19:0] old_limit;
+    logic [19:0] new_limit;
+    step_to_count(lane, u_stream.lqm_length() - 1);
+    low = held_period_low(lane);
+    checks++;
+    if (low == 0) fail($sformatf("lane %0d: a period with no low LLR at LQM_THRESH %0d", lane, u_stream.lqm_thresh));
+    old_limit = new_raises ? low : low - 1;
+    new_limit = new_raises ? low - 1 : low;
+    csr_write(ADDR_LQM_ALARM_LIMIT, old_limit);
+    meet_write(lane, ADDR_LQM_ALARM_LIMIT, new_limit, offset, seen);
+    offsets_seen[seen] = 1;
+    $display("lane %0d: limit %0d to %0d written %0d edges before the end of a period of %0d, bit %0d expected", lane,
+             old_limit, new_limit, seen, low, seen > 0 ? low > new_limit : low > old_limit);
+    alarm_expect(4'(seen > 0 ? low > new_limit : low > old_limit) << lane);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    alarm_expect(0);
+  endtask
+
+  task automatic alarm_timing(int lane);
+    logic [31:0] value;
+    int low;
+    int previous_low;
+    longint magnitude;
+    longint previous_magnitude;
+
+    // clear against the period end, from a set and a clear bit
+    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
+    for (int offset = -3; offset <= 3; offset++) begin
+      if (offset % 2 == 0) begin
+        step_to_count(lane, u_stream.lqm_length() - 1);
+        pass_beat();
+        alarm_expect(4'(1) << lane);
+      end
+      clear_meet(lane, offset);
+      csr_write(ADDR_LQM_ALARM, 32'hF);
+      alarm_expect(0);
+    end
+
+    // clear against a period end that raises nothing
+    for (int offset = -3; offset <= 3; offset++) begin
+      quiet_clear_meet(lane, offset, 1, 1);
+      quiet_clear_meet(lane, offset, offset % 2 == 0, 0);
+    end
+
+    // limit against the period end
+    for (int offset = -2; offset <= 2; offset++) begin
+      limit_meet(lane, offset, 1);
+      limit_meet(lane, offset, 0);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      checks++;
+      if (!offsets_seen.exists(offset)) fail($sformatf("no write met a period end at offset %0d", offset));
+    end
+
+    // limit changed mid-period
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    step_to_count(lane, 1);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
+    step_to_count(lane, u_stream.lqm_length() - 1);
+    pass_beat();
+    alarm_expect(4'(1) << lane);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    step_to_count(lane, 1);
+    alarm_expect(0);
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    step_to_count(lane, u_stream.lqm_length() - 1);
+    pass_beat();
+    alarm_expect(0);
+
+    // LQM_BEATS above and then below the running count
+    step_to_count(lane, 1);
+    set_lqm_idle(6, 31);
+    step_to_count(lane, 4);
+    low = held_period_low(lane);
+    csr_read(addr_lqm_low(lane), value);
+    previous_low = value;
+    set_lqm_idle(2, 31);
+    csr_write(ADDR_LQM_ALARM_LIMIT, low - 1);
+    csr_expect(addr_lqm_low(lane), previous_low);
+    alarm_expect(0);
+    pass_beat();
+    csr_expect(addr_lqm_low(lane), low);
+    alarm_expect(4'(1) << lane);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    step_to_count(lane, 1);
+    low = held_period_low(lane);
+    csr_write(ADDR_LQM_ALARM_LIMIT, low);
+    pass_beat();
+    csr_expect(addr_lqm_low(lane), low);
+    alarm_expect(0);
+
+    // LQM_BEATS at the running count, over the limit and at it
+    for (int raise = 1; raise >= 0; raise--) begin
+      set_lqm_idle(6, 31);
+      step_to_count(lane, raise ? 3 : 1);
+      low = held_period_low(lane);
+      magnitude = held_period_magnitude(lane);
+      previous_low = u_stream.lqm_last_low[lane][0];
+      previous_magnitude = u_stream.lqm_last_mag[lane][0];
+      set_lqm_idle(raise ? 3 : 1, 31);
+      csr_write(ADDR_LQM_ALARM_LIMIT, raise ? low - 1 : low);
+      csr_expect(addr_lqm_low(lane), previous_low);
+      csr_expect(addr_lqm_mag(lane), previous_magnitude);
+      alarm_expect(0);
+      pass_beat();
+      csr_expect(addr_lqm_low(lane), low);
+      csr_expect(addr_lqm_mag(lane), magnitude);
+      alarm_expect(4'(raise) << lane);
+      csr_write(ADDR_LQM_ALARM, 32'hF);
+      alarm_expect(0);
+    end
+
+    // limit 0, one low LLR and none
+    set_lqm_idle(1, 8);
+    for (int want = 0; want < 2; want++) begin
+      csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+      for (int tries = 0; tries < 200; tries++) begin
+        step_to_count(lane, 0);
+        if (held_period_low(lane) == want) break;
+        pass_beat();
+      end
+      checks++;
+      if (held_period_low(lane) != want) fail($sformatf("lane %0d: no beat with %0d low LLRs", lane, want));
+      csr_write(ADDR_LQM_ALARM_LIMIT, 0);
+      pass_beat();
+      csr_expect(addr_lqm_low(lane), want);
+      alarm_expect(4'(want) << lane);
+    end
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    alarm_expect(0);
+  endtask
+
+  // LQM_THRESH 4 to 24 against a beat whose low count moves with it, in
+  // one-beat periods. A new threshold applies from the beat one edge after
+  // the write takes effect.
+  task automatic thresh_meet(int lane, int shift);
+    int old_low;
+    int new_low;
+    int distance;
+    set_lqm_idle(1, 4);
+    for (int tries = 0; tries < 200; tries++) begin
+      step_to_count(lane, 0);
+      old_low = u_stream.lqm_low_count(llr_tdata, 4);
+      new_low = u_stream.lqm_low_count(llr_tdata, 24);
+      if (old_low != new_low) break;
+      pass_beat();
+    end
+    checks++;
+    if (old_low == new_low) fail($sformatf("lane %0d: no beat whose low count moves with LQM_THRESH", lane));
+    // u_stream counts the beat at its transfer, so it is given beforehand
+    // the threshold that the beat should see.
+    u_stream.lqm_thresh = shift >= 1 ? 24 : 4;
+    write_around_beat(lane, ADDR_LQM_CTRL, {11'd0, 5'd24, 16'd1}, shift, distance);
+    u_stream.lqm_thresh = 24;
+    $display("lane %0d: LQM_THRESH 4 to 24 in force %0d edges before a beat of %0d or %0d low LLRs", lane, distance,
+             old_low, new_low);
+    csr_expect(addr_lqm_low(lane), distance >= 1 ? new_low : old_low);
+  endtask
+
+  // LQM_BEATS 8 to 4 against the fourth beat of a period. A new length
+  // applies from the beat one edge before the write takes effect. A fourth
+  // beat before that leaves the running count at the new length, so the
+  // fifth beat ends the period.
+  task automatic beats_meet(int lane, int shift);
+    int low;
+    longint magnitude;
+    int previous_low;
+    longint previous_magnitude;
+    int distance;
+    bit ended;
+    set_lqm_idle(1, 31);
+    step_to_count(lane, 0);
+    set_lqm_idle(8, 31);
+    step_to_count(lane, 3);
+    low = held_period_low(lane);
+    magnitude = held_period_magnitude(lane);
+    previous_low = u_stream.lqm_last_low[lane][0];
+    previous_magnitude = u_stream.lqm_last_mag[lane][0];
+    // u_stream ends the period at the transfer, so it is given beforehand
+    // the length that the fourth beat should see.
+    u_stream.lqm_beats = shift >= -1 ? 4 : 8;
+    write_around_beat(lane, ADDR_LQM_CTRL, {11'd0, 5'd31, 16'd4}, shift, distance);
+    u_stream.lqm_beats = 4;
+    ended = distance >= -1;
+    $display("lane %0d: LQM_BEATS 8 to 4 in force %0d edges before the fourth beat, a period of %0d beats expected",
+             lane, distance, ended ? 4 : 5);
+    csr_expect(addr_lqm_low(lane), ended ? low : previous_low);
+    csr_expect(addr_lqm_mag(lane), ended ? magnitude : previous_magnitude);
+
+    // the next beat
+    step_to_count(lane, ended ? 0 : 4);
+    if (!ended) begin
+      low = held_period_low(lane);
+      magnitude = held_period_magnitude(lane);
+    end
+    pass_beat();
+    csr_expect(addr_lqm_low(lane), low);
+    csr_expect(addr_lqm_mag(lane), magnitude);
+  endtask
+
+  // Edges at which the monitor reads LQM_CTRL
+  task automatic settings_timing(int lane);
+    for (int shift = -2; shift <= 2; shift++) thresh_meet(lane, shift);
+    for (int shift = -3; shift <= 1; shift++) beats_meet(lane, shift);
+  endtask
+
+  // Each lane's own bit. Lane 2's period ends exactly at its limit and so
+  // raises nothing.
+  task automatic alarm_lanes();
+    int low;
+    logic [3:0] bits;
+    set_lqm_idle(2, 31);
+    bits = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      u_stream.ready_low = 1;
+      step_to_count(lane, u_stream.lqm_length() - 1);
+      low = held_period_low(lane);
+      csr_write(ADDR_LQM_ALARM_LIMIT, lane == 2 ? low : low - 1);
+      pass_beat();
+      csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+      if (lane != 2) bits[lane] = 1;
+      csr_expect(addr_lqm_low(lane), low);
+      alarm_expect(bits);
+      u_stream.ready_low = 0;
+      wait_core(1000);
+    end
+    csr_write(ADDR_LQM_ALARM, 32'h2);
+    alarm_expect(4'h9);
+    csr_write(ADDR_LQM_ALARM, 32'hE);
+    alarm_expect(4'h1);
+    csr_write(ADDR_LQM_ALARM, 32'h1);
+    alarm_expect(4'h0);
+  endtask
+
+  // Lane 0 restarts from a reset so that its vectors last the phase, and the
+  // other lanes stay in reset so that the port carries lane 0 alone.
+  task automatic alarm_drops();
+    u_stream.ready_percent = 100;
+    fork
+      lane_reset(0, 8);
+      hold_lane(1);
+      hold_lane(2);
+      hold_lane(3);
+    join
+    wait_lane_edges(0, 400);
+    set_lqm_idle(2, 31);
+    u_stream.ready_low = 1;
+    measure_write_latency();
+    alarm_timing(0);
+    settings_timing(0);
+    u_stream.ready_low = 0;
+    wait_core(300);
+
+    release_lanes();
+    wait_all_lanes(400);
+    alarm_lanes();
+  endtask
+
+  // Lane resets leave both registers, and the erasure beats that complete a
+  // codeword after a lane reset raise that lane's bit. At LQM_THRESH 1 only
+  // an LLR of zero is low, so a one-beat period over a limit of 9 is ten zeros.
+  task automatic alarm_lane_resets();
+    logic [31:0] value;
+    logic [1:0] response;
+    int completions[4];
+    alarm_pattern(4'h6, 20'h5_4321);
+    lane_reset(2, 8);
+    u_csr.read(ADDR_LQM_ALARM, value, response);
+    expect_equal("first read of LQM_ALARM after the lane reset", {response, value}, {RESP_OKAY, 32'h6});
+    limit_expect(20'h5_4321);
+    hold_lane(1);
+    wait_reg(8);
+    alarm_expect(4'h6);
+    limit_expect(20'h5_4321);
+    wait_lane_edges(1, 1);
+    #0.45;
+    lane_rst_n[1] = 1;
+    alarm_expect(4'h6);
+
+    set_lqm_idle(1, 1);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 9);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    for (int lane = 0; lane < 4; lane++) completions[lane] = lane_check[lane].completion_beats;
+    alarm_read(value);
+    for (int lane = 0; lane < 4; lane++) begin
+      while (lane_check[lane].beat_count < 10 || lane_check[lane].beat_count > 90) @(posedge core_clk);
+      lane_reset(lane, 8);
+    end
+    wait_all_lanes(300);
+    alarm_read(value);
+    for (int lane = 0; lane < 4; lane++) begin
+      checks++;
+      if (lane_check[lane].completion_beats == completions[lane])
+        fail($sformatf("lane %0d: its reset left no erasure beats", lane));
+      else if (!value[lane]) fail($sformatf("lane %0d: erasure beats left LQM_ALARM at %04b", lane, value[3:0]));
+    end
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+    csr_write(ADDR_LQM_ALARM, 32'hF);
+    alarm_expect(0);
+  endtask
+
+  // Register resets
+  task automatic alarm_reg_resets();
+    logic [31:0] value;
+    logic [1:0] response;
+    alarm_pattern(4'h9, 20'hA_BCDE);
+    reg_reset(8);
+    u_csr.read(ADDR_LQM_ALARM, value, response);
+    expect_equal("first read of LQM_ALARM after the register reset", {response, value}, {RESP_OKAY, 32'h9});
+    limit_expect(20'hA_BCDE);
+    reg_reset(11, 0.37);
+    u_csr.read(ADDR_LQM_ALARM_LIMIT, value, response);
+    expect_equal("first read of LQM_ALARM_LIMIT after the register reset", {response, value},
+                 {RESP_OKAY, 32'h000A_BCDE});
+    alarm_expect(4'h9);
+    csr_write(ADDR_LQM_ALARM, 32'h9);
+    alarm_expect(0);
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+  endtask
+
+  // Core reset and the first access
+  task automatic alarm_core_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    alarm_pattern(4'hF, 20'h1_2345);
+    core_reset_checked(8);
+    u_csr.read(ADDR_LQM_ALARM, value, response);
+    checks++;
+    if (response === RESP_SLVERR) begin
+      if (value !== 0) fail($sformatf("SLVERR with data %08h", value));
+      u_csr.read(ADDR_LQM_ALARM, value, response);
+    end
+    expect_equal("first read of LQM_ALARM after the core reset", {response, value}, {RESP_OKAY, 32'h0});
+    limit_expect(ALARM_LIMIT_DEFAULT);
+    check_restart_windows();
+    u_csr.write(ADDR_LQM_ALARM_LIMIT, 0, 4'hF, response);
+    expect_equal("write of LQM_ALARM_LIMIT after the core reset", response, RESP_OKAY);
+    limit_expect(0);
+    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Sustained four-lane workload and the throughput figure
 
   task automatic test_workload();
@@ -506,22 +1228,34 @@
     boot();
     u_stream.ready_percent = 95;
 
+    // one-beat link-quality periods from the first beat on
+    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd8, 16'd1});
+    checks++;
+    if (u_stream.beats_seen.sum() != 0) fail("beats came before LQM_CTRL was written");
+    u_stream.lqm_beats = 1;
+    u_stream.lqm_thresh = 8;
+    limit_expect(ALARM_LIMIT_DEFAULT);
+    alarm_expect(0);
+
     wait_all_lanes(2000);
     for (int lane = 0; lane < 4; lane++) begin
       start_symbols[lane] = lane_check[lane].symbols_total;
       start_edge[lane] = edge_index[lane];
     end
 
-    for (int round = 0; round < 6; round++) begin
-      wait_all_lanes(3000 + 2000 * round);
-      for (int lane = 0; lane < 4; lane++) check_lane_status(lane);
-      for (int lane = 0; lane < 4; lane++) begin
-        logic [31:0] value;
-        csr_read(addr_lane(lane, TAP_STATUS), value);
-        checks++;
-        if (!lane_tap_seen(lane, 1, value[9:0], 96)) fail($sformatf("lane %0d TAP_STATUS %08h", lane, value));
+    fork
+      alarm_traffic(2, 60);
+      for (int round = 0; round < 6; round++) begin
+        wait_all_lanes(3000 + 2000 * round);
+        for (int lane = 0; lane < 4; lane++) check_lane_status(lane);
+        for (int lane = 0; lane < 4; lane++) begin
+          logic [31:0] value;
+          csr_read(addr_lane(lane, TAP_STATUS), value);
+          checks++;
+          if (!lane_tap_seen(lane, 1, value[9:0], 96)) fail($sformatf("lane %0d TAP_STATUS %08h", lane, value));
+        end
       end
-    end
+    join
 
     wait_all_lanes(15500);
     lowest = 2.0;
@@ -1407,6 +2141,7 @@
       expect_equal($sformatf("lane %0d DROP count after the second stall", lane), value[15:0], dropped);
       expect_equal($sformatf("lane %0d drop flag after the second stall", lane), value[31], 1);
     end
+    alarm_drops();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1497,6 +2232,7 @@
     if (lane_check[0].completion_beats + lane_check[1].completion_beats == 0)
       fail("no lane reset fell inside a codeword");
     expect_no_drops();
+    alarm_lane_resets();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1547,6 +2283,7 @@
     end
 
     // a long core reset with accesses to every group
+    alarm_pattern(4'h5, 20'h0_7777);
     @(posedge core_clk);
     #0.3;
     core_rst_n = 0;
@@ -1565,6 +2302,10 @@
     csr_expect(ADDR_ID, ID_VALUE);
     csr_write(addr_lane(1, TAP_SEL), 1);
     csr_read(addr_lane(2, WINDOW_STATUS), value);
+    csr_expect(ADDR_LQM_ALARM, 0, 32'hFFFF_FFFF, RESP_SLVERR);
+    csr_write(ADDR_LQM_ALARM, 32'hF, RESP_SLVERR);
+    csr_expect(ADDR_LQM_ALARM_LIMIT, 0, 32'hFFFF_FFFF, RESP_SLVERR);
+    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h3, RESP_SLVERR);
     @(posedge core_clk);
     #0.3;
     core_rst_n = 1;
@@ -1583,6 +2324,8 @@
     csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
     csr_expect(addr_slip(1), 0, 32'hFFF);
     csr_expect(ADDR_RESET_STATUS, 0, 32'h1F);
+    limit_expect(ALARM_LIMIT_DEFAULT);
+    alarm_expect(0);
     check_restart_windows();
     wait_core(1500);
     expect_no_drops();
@@ -1591,6 +2334,7 @@
       if (lane_check[lane].real_windows < 40) fail($sformatf("lane %0d: %0d windows", lane,
                                                              lane_check[lane].real_windows));
     end
+    alarm_core_reset();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1691,6 +2435,7 @@
       checks++;
       if (lane_check[lane].last_window < 10) fail($sformatf("lane %0d: stream stopped", lane));
     end
+    alarm_reg_resets();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1727,6 +2472,8 @@
     csr_expect(ADDR_SCRATCH, 0);
     csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
     csr_expect(ADDR_LQM_CTRL, {LQM_THRESH_DEFAULT[4:0], 16'(LQM_BEATS_DEFAULT)}, 32'h1F_FFFF);
+    limit_expect(ALARM_LIMIT_DEFAULT);
+    alarm_expect(0);
     for (int lane = 0; lane < 4; lane++) begin
       csr_expect(addr_slip(lane), 0, 32'hFFF);
       csr_expect(addr_drop(lane), 0, 32'h8000_FFFF);
@@ -1827,6 +2574,8 @@
     csr_expect(ADDR_SCRATCH, 0);
     csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
     csr_expect(ADDR_LQM_CTRL, {LQM_THRESH_DEFAULT[4:0], 16'(LQM_BEATS_DEFAULT)}, 32'h1F_FFFF);
+    csr_expect(ADDR_LQM_ALARM_LIMIT, 32'(ALARM_LIMIT_DEFAULT));
+    csr_expect(ADDR_LQM_ALARM, 0);
     for (int lane = 0; lane < 4; lane++) begin
       csr_expect(addr_slip(lane), 0, 32'hFFF);
       csr_expect(addr_drop(lane), 0, 32'h8000_FFFF);
@@ -1850,6 +2599,7 @@
     csr_expect(addr_lane(3, TAP_SEL), 1, 32'hF);
     csr_write(addr_lane(3, TAP_SEL), 32'hFFFF_FF03, RESP_OKAY, 4'b0001);
     csr_expect(addr_lane(3, TAP_SEL), 3, 32'hF);
+    alarm_registers();
 
     // write data a few cycles after its address
     u_csr.write(ADDR_SCRATCH, 32'h0BAD_BEEF, 4'hF, write_response, 3);
@@ -1882,7 +2632,7 @@
     u_csr.response_hold = 0;
 
     // unmapped addresses read zero and ignore writes
-    unmapped = '{12'h00C, 12'h0FC, 12'h108, 12'h10C, 12'h130, 12'h160, 12'h200, 12'h414, 12'h43C,
+    unmapped = '{12'h00C, 12'h0FC, 12'h130, 12'h134, 12'h13C, 12'h160, 12'h200, 12'h414, 12'h43C,
                  12'h450, 12'h5FC, 12'hFFC};
     foreach (unmapped[i]) begin
       csr_write(unmapped[i], 32'hFFFF_FFFF);
@@ -1928,6 +2678,7 @@
     csr_expect(addr_slip(3), 12'hABC, 32'hFFF);
     for (int lane = 0; lane < 3; lane++) check_lqm(lane);
     expect_no_drops();
+    alarm_clears();
 
     // every tap index of every lane shows its own value
     for (int lane = 0; lane < 4; lane++) tap_index_sweep(lane);
diff -ruN a/tb/sod_stream_monitor.sv b/tb/sod_stream_monitor.sv
--- a/tb/sod_stream_monitor.sv
+++ b/tb/sod_stream_monitor.sv
@@ -15,6 +15,7 @@
   bit enable = 0;
   int ready_percent = 100;
   bit ready_low = 0;
+  longint ready_edge = -1;
   realtime old_beat_limit = 30.0;
 
   // link-quality periods, as the monitor should count them
@@ -26,6 +27,11 @@
   int lqm_periods[4];
   int lqm_last_low[4][2];
   longint lqm_last_mag[4][2];
+  longint lqm_end_edge[4];
+  lqm_period_end lqm_ends[$];
+
+  // Core edges from the start, each named by the count before it
+  longint core_edge = 0;
 
   int beats_seen[4];
   int reset_edges = 0;
@@ -44,6 +50,7 @@
       lqm_low[lane] = 0;
       lqm_mag[lane] = 0;
       lqm_periods[lane] = 0;
+      lqm_end_edge[lane] = -1;
       beats_seen[lane] = 0;
       for (int i = 0; i < 2; i++) begin
         lqm_last_low[lane][i] = 0;
@@ -61,17 +68,31 @@
     end
   endfunction
 
+  function automatic int lqm_low_count(logic [63:0] data, int thresh);
+    int count;
+    count = 0;
+    for (int i = 0; i < 10; i++) if (llr_magnitude(data[6 * i +: 6]) < thresh) count++;
+    return count;
+  endfunction
+
+  function automatic int lqm_magnitude(logic [63:0] data);
+    int sum;
+    sum = 0;
+    for (int i = 0; i < 10; i++) sum += llr_magnitude(data[6 * i +: 6]);
+    return sum;
+  endfunction
+
+  function automatic int lqm_length();
+    return lqm_beats == 0 ? 1 : lqm_beats;
+  endfunction
+
   function automatic void lqm_beat(int lane, logic [63:0] data);
-    int magnitude;
-    int length;
-    for (int i = 0; i < 10; i++) begin
-      magnitude = llr_magnitude(data[6 * i +: 6]);
-      lqm_mag[lane] += magnitude;
-      if (magnitude < lqm_thresh) lqm_low[lane]++;
-    end
+    lqm_mag[lane] += lqm_magnitude(data);
+    lqm_low[lane] += lqm_low_count(data, lqm_thresh);
     lqm_count[lane]++;
-    length = lqm_beats == 0 ? 1 : lqm_beats;
-    if (lqm_count[lane] >= length) begin
+    if (lqm_count[lane] >= lqm_length()) begin
+      lqm_ends.push_back('{lane: lane, low: lqm_low[lane], due: core_edge + 2});
+      lqm_end_edge[lane] = core_edge;
       lqm_last_low[lane][1] = lqm_last_low[lane][0];
       lqm_last_mag[lane][1] = lqm_last_mag[lane][0];
       lqm_last_low[lane][0] = lqm_low[lane];
@@ -85,6 +106,7 @@
 
   // Port checks and beats
   always @(posedge core_clk) begin
+    core_edge <= core_edge + 1;
     if (core_rst_n === 1'b0) reset_edges <= reset_edges + 1;
     else reset_edges <= 0;
 
@@ -118,10 +140,11 @@
     held_last <= llr_tlast;
   end
 
-  // Ready pattern, driven away from the clock edge
+  // Ready pattern, driven away from the clock edge. A stopped port takes
+  // one beat at ready_edge.
   always @(posedge core_clk) begin
     #0.3;
-    if (ready_low) llr_tready = 0;
+    if (ready_low) llr_tready = core_edge == ready_edge;
     else llr_tready = ($urandom % 100) < ready_percent;
   end
 
diff -ruN a/tb/sod_tb_pkg.sv b/tb/sod_tb_pkg.sv
--- a/tb/sod_tb_pkg.sv
+++ b/tb/sod_tb_pkg.sv
@@ -9,6 +9,8 @@
   // Core-domain registers
   localparam logic [11:0] ADDR_STREAM_CTRL  = 12'h100;
   localparam logic [11:0] ADDR_LQM_CTRL     = 12'h104;
+  localparam logic [11:0] ADDR_LQM_ALARM_LIMIT = 12'h108;
+  localparam logic [11:0] ADDR_LQM_ALARM    = 12'h10C;
 
   function automatic logic [11:0] addr_slip(int lane);
     return 12'h110 + 12'(4 * lane);
@@ -48,6 +50,7 @@
   localparam int          CW_BEATS_DEFAULT   = 100;
   localparam int          LQM_BEATS_DEFAULT  = 1000;
   localparam int          LQM_THRESH_DEFAULT = 4;
+  localparam logic [19:0] ALARM_LIMIT_DEFAULT = 20'hF_FFFF;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -93,6 +96,13 @@
     return value < 0 ? -value : value;
   endfunction
 
+  // Link-quality period end and the edge that takes it
+  typedef struct {
+    int lane;
+    int low;
+    longint due;
+  } lqm_period_end;
+
   // Stream checker of one lane. Symbols are held until their window slot can
   // be decided from all 32 of them, because an erasure slot and a real window
   // can only be told apart over the whole slot.
