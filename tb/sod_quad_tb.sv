`timescale 1ns/1ps
// Self-checking testbench of sod_quad against the reference model's vectors
module sod_quad_tb;
  import sod_tb_pkg::*;

  // Clocks, resets and ports
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [5:0]  adc_sample[4];
  logic [7:0]  pi_code[4];
  logic [3:0]  pi_strobe;
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;

  logic        llr_tvalid;
  logic        llr_tready;
  logic [63:0] llr_tdata;
  logic [1:0]  llr_tid;
  logic        llr_tlast;

  logic        csr_awvalid;
  logic        csr_awready;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [11:0] csr_araddr;
  logic        csr_rvalid;
  logic        csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  logic        scan_en;
  logic        test_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  initial begin
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  sod_quad dut (
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_adc_sample(adc_sample[0]),
    .lane0_pi_code(pi_code[0]),
    .lane0_pi_strobe(pi_strobe[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_adc_sample(adc_sample[1]),
    .lane1_pi_code(pi_code[1]),
    .lane1_pi_strobe(pi_strobe[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_adc_sample(adc_sample[2]),
    .lane2_pi_code(pi_code[2]),
    .lane2_pi_strobe(pi_strobe[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_adc_sample(adc_sample[3]),
    .lane3_pi_code(pi_code[3]),
    .lane3_pi_strobe(pi_strobe[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready),
    .llr_tdata(llr_tdata),
    .llr_tid(llr_tid),
    .llr_tlast(llr_tlast),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Lane channels, with periods within 1% of the first clock's and unrelated phases
  sod_lane_channel #(.LANE(0), .PERIOD_PPM(0),     .PHASE_PS(0))
    u_lane0 (.lane_clk(lane_clk[0]), .lane_rst_n(lane_rst_n[0]), .pi_code(pi_code[0]),
             .pi_strobe(pi_strobe[0]), .adc_sample(adc_sample[0]));
  sod_lane_channel #(.LANE(1), .PERIOD_PPM(3000),  .PHASE_PS(137))
    u_lane1 (.lane_clk(lane_clk[1]), .lane_rst_n(lane_rst_n[1]), .pi_code(pi_code[1]),
             .pi_strobe(pi_strobe[1]), .adc_sample(adc_sample[1]));
  sod_lane_channel #(.LANE(2), .PERIOD_PPM(-4000), .PHASE_PS(412))
    u_lane2 (.lane_clk(lane_clk[2]), .lane_rst_n(lane_rst_n[2]), .pi_code(pi_code[2]),
             .pi_strobe(pi_strobe[2]), .adc_sample(adc_sample[2]));
  sod_lane_channel #(.LANE(3), .PERIOD_PPM(7000),  .PHASE_PS(771))
    u_lane3 (.lane_clk(lane_clk[3]), .lane_rst_n(lane_rst_n[3]), .pi_code(pi_code[3]),
             .pi_strobe(pi_strobe[3]), .adc_sample(adc_sample[3]));

  sod_stream_monitor u_stream (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready),
    .llr_tdata(llr_tdata),
    .llr_tid(llr_tid),
    .llr_tlast(llr_tlast)
  );

  sod_axil_master u_csr (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp)
  );

  // Core clock and the register clock, which rises on every other core edge
  int core_period_ps = 1000;

  initial begin
    real period_ns;
    core_clk = 0;
    reg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_period_ps = int'(period_ns * 1000.0 + 0.5);
    #(53ps);
    forever begin
      core_clk = 1;
      reg_clk = ~reg_clk;
      #((core_period_ps / 2) * 1ps);
      core_clk = 0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  // Edge index of each lane since its reset, and the lane-side views
  int edge_index[4];
  always_comb begin
    edge_index[0] = u_lane0.edge_index;
    edge_index[1] = u_lane1.edge_index;
    edge_index[2] = u_lane2.edge_index;
    edge_index[3] = u_lane3.edge_index;
  end

  string test_name;
  int seed;
  int taps_used = 12;
  int run_ns;

  //--------------------------------------------------------------------------
  // Lane access

  task automatic wait_lane_edge(int lane, int index);
    case (lane)
      0: u_lane0.wait_edge(index);
      1: u_lane1.wait_edge(index);
      2: u_lane2.wait_edge(index);
      default: u_lane3.wait_edge(index);
    endcase
  endtask

  task automatic wait_lane_edges(int lane, int count);
    case (lane)
      0: u_lane0.wait_edges(count);
      1: u_lane1.wait_edges(count);
      2: u_lane2.wait_edges(count);
      default: u_lane3.wait_edges(count);
    endcase
  endtask

  task automatic wait_all_lanes(int index);
    for (int lane = 0; lane < 4; lane++) wait_lane_edge(lane, index);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  function automatic void set_code_check(int lane, bit on);
    case (lane)
      0: u_lane0.check_code = on;
      1: u_lane1.check_code = on;
      2: u_lane2.check_code = on;
      default: u_lane3.check_code = on;
    endcase
  endfunction

  function automatic bit lane_status_seen(int lane, int field, logic [31:0] value, int span);
    case (lane)
      0: return u_lane0.status_seen(field, value, span);
      1: return u_lane1.status_seen(field, value, span);
      2: return u_lane2.status_seen(field, value, span);
      default: return u_lane3.status_seen(field, value, span);
    endcase
  endfunction

  function automatic bit lane_tap_seen(int lane, int tap, logic [9:0] value, int span);
    case (lane)
      0: return u_lane0.tap_seen(tap, value, span);
      1: return u_lane1.tap_seen(tap, value, span);
      2: return u_lane2.tap_seen(tap, value, span);
      default: return u_lane3.tap_seen(tap, value, span);
    endcase
  endfunction

  // Load one case into a lane's channel and stream checker
  task automatic load_lane(int lane, string case_name);
    case (lane)
      0: begin
        u_lane0.load(case_name);
        lane_check[0].window_llr = new[16352];
        foreach (lane_check[0].window_llr[i]) lane_check[0].window_llr[i] = u_lane0.llr_file[i];
      end
      1: begin
        u_lane1.load(case_name);
        lane_check[1].window_llr = new[16352];
        foreach (lane_check[1].window_llr[i]) lane_check[1].window_llr[i] = u_lane1.llr_file[i];
      end
      2: begin
        u_lane2.load(case_name);
        lane_check[2].window_llr = new[16352];
        foreach (lane_check[2].window_llr[i]) lane_check[2].window_llr[i] = u_lane2.llr_file[i];
      end
      default: begin
        u_lane3.load(case_name);
        lane_check[3].window_llr = new[16352];
        foreach (lane_check[3].window_llr[i]) lane_check[3].window_llr[i] = u_lane3.llr_file[i];
      end
    endcase
    lane_check[lane].windows = 511;
  endtask

  // Only the form of the stream is checked on a lane whose configuration leaves the model's
  function automatic void lane_unchecked(int lane);
    set_code_check(lane, 0);
    lane_check[lane].check_content = 0;
    lane_check[lane].pending.delete();
  endfunction

  function automatic void lane_checked(int lane);
    set_code_check(lane, 1);
    lane_check[lane].check_content = 1;
  endfunction

  //--------------------------------------------------------------------------
  // Register access

  // The directed lanes of one run share the port, so each access holds it alone
  semaphore csr_port = new(1);

  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [1:0] want = RESP_OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    csr_port.get();
    u_csr.write(address, data, strobe, response);
    csr_port.put();
    checks++;
    if (response !== want)
      fail($sformatf("write %08h to %03h: response %0d, expected %0d", data, address, response, want));
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = RESP_OKAY);
    logic [1:0] response;
    csr_port.get();
    u_csr.read(address, data, response);
    csr_port.put();
    checks++;
    if (response !== want)
      fail($sformatf("read of %03h: response %0d, expected %0d", address, response, want));
    if (response === RESP_SLVERR && data !== 32'd0)
      fail($sformatf("read of %03h: SLVERR with data %08h", address, data));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF,
                            logic [1:0] want_response = RESP_OKAY);
    logic [31:0] data;
    csr_read(address, data, want_response);
    checks++;
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %03h: read %08h, expected %08h (mask %08h)", address, data, want, mask));
  endtask

  // Read a lane tap through TAP_SEL. We wait for the selection to reach the
  // lane and for a snapshot taken after it to come back.
  task automatic read_tap(int lane, int tap, output logic [31:0] value);
    csr_write(addr_lane(lane, TAP_SEL), tap);
    wait_reg(36);
    csr_read(addr_lane(lane, TAP_STATUS), value);
    checks++;
    if (value[31:10] !== {22{value[9]}}) fail($sformatf("lane %0d TAP_STATUS %08h not sign-extended", lane, value));
  endtask

  // Status reads against the model's per-edge status
  task automatic check_lane_status(int lane);
    logic [31:0] value;
    csr_read(addr_lane(lane, LEVEL_STATUS), value);
    checks++;
    if (!lane_status_seen(lane, 0, value, 96))
      fail($sformatf("lane %0d LEVEL_STATUS %08h not seen in the model near edge %0d", lane, value,
                     edge_index[lane]));
    csr_read(addr_lane(lane, LOOP_STATUS), value);
    checks++;
    if (!lane_status_seen(lane, 1, value, 96))
      fail($sformatf("lane %0d LOOP_STATUS %08h not seen in the model near edge %0d", lane, value,
                     edge_index[lane]));
    csr_read(addr_lane(lane, WINDOW_STATUS), value);
    checks++;
    if (!lane_status_seen(lane, 2, value, 96))
      fail($sformatf("lane %0d WINDOW_STATUS %08h not seen in the model near edge %0d", lane, value,
                     edge_index[lane]));
  endtask

  //--------------------------------------------------------------------------
  // Resets, asserted and released away from their own clock's edge

  task automatic lane_reset(int lane, int cycles);
    wait_lane_edges(lane, 1);
    #0.45;
    lane_rst_n[lane] = 0;
    lane_check[lane].lane_reset($realtime);
    wait_lane_edges(lane, cycles);
    #0.45;
    lane_rst_n[lane] = 1;
  endtask

  task automatic hold_lane(int lane);
    wait_lane_edges(lane, 1);
    #0.45;
    lane_rst_n[lane] = 0;
    lane_check[lane].lane_reset($realtime);
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    wait_core(cycles);
    #0.3;
    core_rst_n = 1;
    core_restarted();
  endtask

  // After a core reset every lane restarts at a whole window, with the
  // core registers back at their reset values.
  function automatic void core_restarted();
    for (int lane = 0; lane < 4; lane++) begin
      lane_check[lane].core_reset();
      lane_check[lane].cw_beats = CW_BEATS_DEFAULT;
    end
    u_stream.lqm_clear();
    u_stream.lqm_beats = LQM_BEATS_DEFAULT;
    u_stream.lqm_thresh = LQM_THRESH_DEFAULT;
  endfunction

  task automatic reg_reset(int cycles, real phase = 0.0);
    @(posedge reg_clk);
    #(0.3 + phase);
    reg_rst_n = 0;
    wait_reg(cycles);
    #0.3;
    reg_rst_n = 1;
  endtask

  // Every run starts with all resets asserted together. The lanes leave
  // reset last, so each stream starts at window 0.
  task automatic boot(bit hold_lanes = 0);
    lane_rst_n = '0;
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_check[lane] = new(lane);
      load_lane(lane, "workload");
      set_code_check(lane, 1);
    end
    taps_used = u_lane0.tap_count;
    $display("vectors for %0d FFE taps", taps_used);
    if (taps_used < 8 || taps_used > 16) fail($sformatf("the vectors show %0d taps", taps_used));
    wait_reg(12);
    u_stream.enable = 1;
    u_csr.enable = 1;
    wait_reg(4);
    #0.3;
    reg_rst_n = 1;
    core_rst_n = 1;
    wait_reg(4);
    if (!hold_lanes) release_lanes();
  endtask

  task automatic release_lanes();
    fork
      begin
        wait_lane_edges(0, 1);
        #0.45;
        lane_rst_n[0] = 1;
      end
      begin
        wait_lane_edges(1, 1);
        #0.45;
        lane_rst_n[1] = 1;
      end
      begin
        wait_lane_edges(2, 1);
        #0.45;
        lane_rst_n[2] = 1;
      end
      begin
        wait_lane_edges(3, 1);
        #0.45;
        lane_rst_n[3] = 1;
      end
    join
  endtask

  // Wait until every checked lane has seen its whole model stream
  task automatic drain(int index);
    wait_all_lanes(index);
    wait_core(200);
  endtask

  task automatic finish_streams();
    for (int lane = 0; lane < 4; lane++) lane_check[lane].finish_stream();
  endtask

  // At the end of a run with a fast port, no window was dropped and every
  // checked stream has caught up with its lane.
  task automatic expect_no_drops();
    int newest;
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(addr_drop(lane), 0);
      newest = (edge_index[lane] - 150) / 32 - 3;
      if (newest > 510) newest = 510;
      checks++;
      if (lane_check[lane].check_content && !lane_check[lane].broken && lane_check[lane].last_window < newest)
        fail($sformatf("lane %0d: stream stopped at window %0d at edge %0d", lane, lane_check[lane].last_window,
                       edge_index[lane]));
    end
  endtask

  // Link-quality registers against the monitor's own count
  // A period can end between the two reads, so a pair that matches no
  // period is read once more.
  task automatic check_lqm(int lane);
    logic [31:0] low;
    logic [31:0] magnitude;
    bit found;
    checks++;
    if (u_stream.lqm_periods[lane] == 0) begin
      fail($sformatf("lane %0d: no link-quality period completed", lane));
      return;
    end
    for (int attempt = 0; attempt < 2; attempt++) begin
      csr_read(addr_lqm_low(lane), low);
      csr_read(addr_lqm_mag(lane), magnitude);
      found = 0;
      for (int i = 0; i < 2; i++) begin
        if (i < u_stream.lqm_periods[lane] && low == u_stream.lqm_last_low[lane][i]
            && magnitude == u_stream.lqm_last_mag[lane][i]) found = 1;
      end
      if (found) return;
    end
    fail($sformatf("lane %0d LQM_LOW %0d LQM_MAG %0d; periods ended with %0d/%0d and %0d/%0d", lane, low,
                   magnitude, u_stream.lqm_last_low[lane][0], u_stream.lqm_last_mag[lane][0],
                   u_stream.lqm_last_low[lane][1], u_stream.lqm_last_mag[lane][1]));
  endtask

  //--------------------------------------------------------------------------
  // Link-quality alarm

  // Expected alarm registers
  logic [19:0] alarm_limit = ALARM_LIMIT_DEFAULT;
  logic [3:0]  alarm_bits = 0;
  logic [19:0] limit_after[$];
  logic [3:0]  alarm_after[$];
  logic [11:0] accepted_address = 0;
  logic [31:0] accepted_data = 0;
  logic [3:0]  accepted_strobe = 0;
  bit          response_seen = 0;
  longint      write_edge = -1;

  // Cases met
  int alarm_raises[4] = '{default: 0};
  int alarm_neighbours = 0;
  lqm_period_end previous_end = '{lane: -1, low: 0, due: -1};
  bit previous_raised = 0;

  always @(posedge reg_clk) begin
    if (csr_awvalid === 1'b1 && csr_wvalid === 1'b1 && csr_awready === 1'b1 && csr_wready === 1'b1) begin
      accepted_address = csr_awaddr;
      accepted_data = csr_wdata;
      accepted_strobe = csr_wstrb;
    end
  end

  always @(posedge core_clk) begin
    logic [3:0] raised;
    logic [3:0] cleared;
    logic [19:0] limit_next;
    lqm_period_end period;
    raised = 0;
    cleared = 0;
    limit_next = alarm_limit;

    // A write is applied at the first core edge that samples csr_bvalid
    // high, one core cycle after the reg_clk edge that raised it.
    if (csr_bvalid === 1'b1 && !response_seen && csr_bresp === RESP_OKAY) begin
      write_edge = u_stream.core_edge;
      if (accepted_address[11:2] == ADDR_LQM_ALARM_LIMIT[11:2]) begin
        if (accepted_strobe[0]) limit_next[7:0] = accepted_data[7:0];
        if (accepted_strobe[1]) limit_next[15:8] = accepted_data[15:8];
        if (accepted_strobe[2]) limit_next[19:16] = accepted_data[19:16];
      end
      if (accepted_address[11:2] == ADDR_LQM_ALARM[11:2] && accepted_strobe[0]) cleared = accepted_data[3:0];
    end
    response_seen = csr_bvalid === 1'b1;

    // Period ends compare with the limit from before this edge, so a limit
    // written in the same cycle applies from the next end.
    while (u_stream.lqm_ends.size() > 0 && u_stream.lqm_ends[0].due <= u_stream.core_edge) begin
      period = u_stream.lqm_ends.pop_front();
      if (period.low > alarm_limit) begin
        raised[period.lane] = 1;
        alarm_raises[period.lane]++;
      end
      if (period.due == previous_end.due + 1 && period.lane != previous_end.lane
          && (period.low > alarm_limit) != previous_raised) alarm_neighbours++;
      previous_end = period;
      previous_raised = period.low > alarm_limit;
    end

    if (core_rst_n !== 1'b1) begin
      alarm_bits = 0;
      alarm_limit = ALARM_LIMIT_DEFAULT;
      u_stream.lqm_ends.delete();
    end else begin
      alarm_bits = (alarm_bits & ~cleared) | raised;
      alarm_limit = limit_next;
    end
    alarm_after.push_back(alarm_bits);
    limit_after.push_back(alarm_limit);
  end

  // A read may sample the register at any edge between its call and its
  // data, so any value held in that span passes.
  function automatic bit alarm_seen(logic [31:0] value, longint first, longint last);
    if (value[31:4] != 0) return 0;
    for (longint k = first - 1; k <= last && k < alarm_after.size(); k++)
      if (k >= 0 && alarm_after[k] == value[3:0]) return 1;
    return 0;
  endfunction

  function automatic bit limit_seen(logic [31:0] value, longint first, longint last);
    if (value[31:20] != 0) return 0;
    for (longint k = first - 1; k <= last && k < limit_after.size(); k++)
      if (k >= 0 && limit_after[k] == value[19:0]) return 1;
    return 0;
  endfunction

  task automatic alarm_read(output logic [31:0] value);
    longint first;
    first = u_stream.core_edge;
    csr_read(ADDR_LQM_ALARM, value);
    checks++;
    if (!alarm_seen(value, first, u_stream.core_edge))
      fail($sformatf("LQM_ALARM %08h, reference %04b", value, alarm_bits));
  endtask

  task automatic alarm_expect(logic [3:0] want);
    logic [31:0] value;
    alarm_read(value);
    expect_equal("LQM_ALARM", value, want);
  endtask

  task automatic limit_expect(logic [19:0] want);
    logic [31:0] value;
    longint first;
    first = u_stream.core_edge;
    csr_read(ADDR_LQM_ALARM_LIMIT, value);
    checks++;
    if (!limit_seen(value, first, u_stream.core_edge))
      fail($sformatf("LQM_ALARM_LIMIT %08h, reference %05h", value, alarm_limit));
    expect_equal("LQM_ALARM_LIMIT", value, want);
  endtask

  // The port stops around the write, so the monitor changes its period at the same beat as the design
  task automatic set_lqm_idle(int beats, int thresh);
    bit stopped;
    stopped = u_stream.ready_low;
    u_stream.ready_low = 1;
    wait_core(8);
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'(thresh), 16'(beats)});
    wait_core(4);
    u_stream.lqm_beats = beats;
    u_stream.lqm_thresh = thresh;
    u_stream.ready_low = stopped;
  endtask

  // Poll until the bits show
  task automatic wait_alarm(logic [3:0] want, int tries = 100);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      alarm_read(value);
      if ((value[3:0] & want) == want) return;
      wait_core(50);
    end
    fail($sformatf("LQM_ALARM stayed at %04b, waiting for %04b", value[3:0], want));
  endtask

  // Alarm bits and a quiet limit
  task automatic alarm_pattern(logic [3:0] bits, logic [19:0] limit);
    set_lqm_idle(4, 31);
    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
    wait_alarm(4'hF);
    csr_write(ADDR_LQM_ALARM_LIMIT, limit);
    wait_core(20);
    csr_write(ADDR_LQM_ALARM, ~bits);
    alarm_expect(bits);
    limit_expect(limit);
  endtask

  //--------------------------------------------------------------------------
  // Port stepping for the alarm's meeting cycles

  // With the port stopped, single beats pass until the lane's own beat
  // waits on the port with count beats of its period taken.
  task automatic step_to_count(int lane, int count);
    for (int steps = 0; steps < 3000; steps++) begin
      @(posedge core_clk);
      #0.5;
      if (llr_tvalid === 1'b1 && llr_tid == lane && u_stream.lqm_count[lane] == count) return;
      if (llr_tvalid === 1'b1) begin
        u_stream.ready_edge = u_stream.core_edge + 1;
        wait_core(2);
      end
    end
    fail($sformatf("lane %0d: no beat at count %0d of its period", lane, count));
  endtask

  function automatic int held_period_low(int lane);
    return u_stream.lqm_low[lane] + u_stream.lqm_low_count(llr_tdata, u_stream.lqm_thresh);
  endfunction

  function automatic longint held_period_magnitude(int lane);
    return u_stream.lqm_mag[lane] + u_stream.lqm_magnitude(llr_tdata);
  endfunction

  // One beat through
  task automatic pass_beat();
    @(posedge core_clk);
    #0.5;
    u_stream.ready_edge = u_stream.core_edge + 1;
    wait_core(5);
  endtask

  // Write latency in core edges
  int write_latency = -1;

  task automatic aligned_start(output longint start);
    @(posedge reg_clk);
    #0.5;
    start = u_stream.core_edge;
  endtask

  task automatic measure_write_latency();
    longint start;
    aligned_start(start);
    csr_write(ADDR_LQM_ALARM, 32'h0, RESP_OKAY, 4'h0);
    write_latency = int'(write_edge - start);
    $display("a core register write takes effect %0d core edges after an aligned start", write_latency);
    checks++;
    if (write_latency < 6 || write_latency > 200) fail($sformatf("write latency %0d", write_latency));
  endtask

  // The write takes effect offset edges before the end of the period whose
  // last beat waits on the port; seen is the offset that the edges showed.
  task automatic meet_write(int lane, logic [11:0] address, logic [31:0] data, int offset, output int seen);
    longint start;
    aligned_start(start);
    u_stream.ready_edge = start + write_latency + offset - 2;
    csr_write(address, data);
    wait_core(8);
    checks++;
    if (u_stream.lqm_end_edge[lane] != u_stream.ready_edge)
      fail($sformatf("lane %0d: the beat let through at edge %0d ended no period", lane, u_stream.ready_edge));
    seen = int'(u_stream.lqm_end_edge[lane] + 2 - write_edge);
  endtask

  // The beat that waits on the port is transferred shift edges after the
  // write takes effect. Distance is the number that the edges showed.
  task automatic write_around_beat(int lane, logic [11:0] address, logic [31:0] data, int shift,
                                   output int distance);
    longint start;
    int beats;
    beats = u_stream.beats_seen[lane];
    aligned_start(start);
    u_stream.ready_edge = start + write_latency + shift;
    csr_write(address, data);
    wait_core(8);
    distance = int'(u_stream.ready_edge - write_edge);
    checks++;
    if (u_stream.beats_seen[lane] != beats + 1)
      fail($sformatf("lane %0d: no beat taken at edge %0d", lane, u_stream.ready_edge));
    checks++;
    if (distance != shift)
      fail($sformatf("write took effect %0d edges before the beat, planned %0d", distance, shift));
  endtask

  //--------------------------------------------------------------------------
  // Alarm phases of the runs

  // Reads and clears in traffic
  task automatic alarm_traffic(logic [19:0] limit, int reads);
    logic [31:0] value;
    int mixed;
    for (int i = 0; i < 6; i++) begin
      alarm_expect(0);
      wait_core(40 * i);
    end
    csr_write(ADDR_LQM_ALARM_LIMIT, limit);
    mixed = 0;
    for (int i = 0; i < reads; i++) begin
      alarm_read(value);
      if (value[3:0] != 0 && value[3:0] != 4'hF) mixed++;
      if (i % 5 == 4) csr_write(ADDR_LQM_ALARM, value);
      else csr_write(ADDR_LQM_ALARM, 32'(1 << (i % 4)));
      wait_core(17 * (i % 7));
    end
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    wait_core(20);
    alarm_read(value);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    alarm_expect(0);
    $display("alarm in traffic: raises on lanes 0 to 3 %0d %0d %0d %0d, %0d neighbouring ends that differ, %0d mixed reads",
             alarm_raises[0], alarm_raises[1], alarm_raises[2], alarm_raises[3], alarm_neighbours, mixed);
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (alarm_raises[lane] == 0) fail($sformatf("lane %0d: no period raised the alarm", lane));
    end
    checks++;
    if (alarm_neighbours == 0 || mixed == 0) fail("no neighbouring period ends of two lanes that differed");
  endtask

  // Limit bits and strobes
  task automatic alarm_registers();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF);
    limit_expect(20'hF_FFFF);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h0);
    limit_expect(20'h0_0000);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0100);
    limit_expect(20'h4_0000);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0010);
    limit_expect(20'h4_5600);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b1000);
    limit_expect(20'h4_5600);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h1234_5678, RESP_OKAY, 4'b0001);
    limit_expect(20'h4_5678);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b0000);
    limit_expect(20'h4_5678);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'hFFFF_FFFF, RESP_OKAY, 4'b0100);
    csr_expect(ADDR_LQM_ALARM_LIMIT, 32'h000F_5678);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h00A0_0000, RESP_OKAY, 4'b0100);
    limit_expect(20'h0_5678);
    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FFFF);
    alarm_expect(0);
    u_csr.write_and_read(ADDR_LQM_ALARM_LIMIT, 32'h0ABC_DEF1, ADDR_LQM_ALARM_LIMIT, write_response, value,
                         read_response);
    expect_equal("collision write response of LQM_ALARM_LIMIT", write_response, RESP_OKAY);
    expect_equal("collision read of LQM_ALARM_LIMIT", value, 32'h000C_DEF1);
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    limit_expect(ALARM_LIMIT_DEFAULT);
  endtask

  // Write 1 to clear
  task automatic alarm_clears();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    alarm_pattern(4'hF, ALARM_LIMIT_DEFAULT);
    csr_write(ADDR_LQM_ALARM, 32'h0000_000F, RESP_OKAY, 4'b1110);
    alarm_expect(4'hF);
    csr_write(ADDR_LQM_ALARM, 32'h0000_0000);
    alarm_expect(4'hF);
    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FFF0);
    alarm_expect(4'hF);
    csr_write(ADDR_LQM_ALARM, 32'hFFFF_FF02, RESP_OKAY, 4'b0001);
    alarm_expect(4'hD);
    csr_write(ADDR_LQM_ALARM, 32'h0000_0009);
    alarm_expect(4'h4);
    u_csr.write_and_read(ADDR_LQM_ALARM, 32'h0000_0004, ADDR_LQM_ALARM, write_response, value, read_response);
    expect_equal("collision write response of LQM_ALARM", write_response, RESP_OKAY);
    expect_equal("collision read of LQM_ALARM", value, 0);
    alarm_expect(0);
  endtask

  // Meeting cycles on one lane
  int offsets_seen[int];

  task automatic clear_meet(int lane, int offset);
    int seen;
    int low;
    step_to_count(lane, u_stream.lqm_length() - 1);
    low = held_period_low(lane);
    checks++;
    if (low == 0) fail($sformatf("lane %0d: a period with no low LLR at LQM_THRESH %0d", lane, u_stream.lqm_thresh));
    meet_write(lane, ADDR_LQM_ALARM, 32'(1 << lane), offset, seen);
    offsets_seen[seen] = 1;
    $display("lane %0d: clear %0d edges before the period end leaves bit %0d", lane, seen, seen >= 0);
    alarm_expect(4'(seen >= 0) << lane);
    csr_expect(addr_lqm_low(lane), low);
  endtask

  // A clear meeting a period end at or below the limit leaves the bit clear
  // at every offset.
  task automatic quiet_clear_meet(int lane, int offset, bit was_set, bit at_limit);
    int seen;
    int low;
    if (was_set) begin
      csr_write(ADDR_LQM_ALARM_LIMIT, 0);
      step_to_count(lane, u_stream.lqm_length() - 1);
      pass_beat();
    end
    alarm_expect(4'(was_set) << lane);
    step_to_count(lane, u_stream.lqm_length() - 1);
    low = held_period_low(lane);
    csr_write(ADDR_LQM_ALARM_LIMIT, at_limit ? low : low + 1);
    meet_write(lane, ADDR_LQM_ALARM, 32'(1 << lane), offset, seen);
    offsets_seen[seen] = 1;
    $display("lane %0d: clear %0d edges before the end of a period of %0d at limit %0d, bit %0d before", lane,
             seen, low, at_limit ? low : low + 1, was_set);
    alarm_expect(0);
    csr_expect(addr_lqm_low(lane), low);
  endtask

  task automatic limit_meet(int lane, int offset, bit new_raises);
    int seen;
    int low;
    logic [19:0] old_limit;
    logic [19:0] new_limit;
    step_to_count(lane, u_stream.lqm_length() - 1);
    low = held_period_low(lane);
    checks++;
    if (low == 0) fail($sformatf("lane %0d: a period with no low LLR at LQM_THRESH %0d", lane, u_stream.lqm_thresh));
    old_limit = new_raises ? low : low - 1;
    new_limit = new_raises ? low - 1 : low;
    csr_write(ADDR_LQM_ALARM_LIMIT, old_limit);
    meet_write(lane, ADDR_LQM_ALARM_LIMIT, new_limit, offset, seen);
    offsets_seen[seen] = 1;
    $display("lane %0d: limit %0d to %0d written %0d edges before the end of a period of %0d leaves bit %0d", lane,
             old_limit, new_limit, seen, low, seen > 0 ? low > new_limit : low > old_limit);
    alarm_expect(4'(seen > 0 ? low > new_limit : low > old_limit) << lane);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    alarm_expect(0);
  endtask

  task automatic alarm_timing(int lane);
    logic [31:0] value;
    int low;
    int previous_low;
    longint magnitude;
    longint previous_magnitude;

    // clear against the period end, from a set and a clear bit
    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
    for (int offset = -3; offset <= 3; offset++) begin
      if (offset % 2 == 0) begin
        step_to_count(lane, u_stream.lqm_length() - 1);
        pass_beat();
        alarm_expect(4'(1) << lane);
      end
      clear_meet(lane, offset);
      csr_write(ADDR_LQM_ALARM, 32'hF);
      alarm_expect(0);
    end

    // clear against a period end that raises nothing
    for (int offset = -3; offset <= 3; offset++) begin
      quiet_clear_meet(lane, offset, 1, 1);
      quiet_clear_meet(lane, offset, offset % 2 == 0, 0);
    end

    // limit against the period end
    for (int offset = -2; offset <= 2; offset++) begin
      limit_meet(lane, offset, 1);
      limit_meet(lane, offset, 0);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      checks++;
      if (!offsets_seen.exists(offset)) fail($sformatf("no write met a period end at offset %0d", offset));
    end

    // limit changed mid-period
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    step_to_count(lane, 1);
    csr_write(ADDR_LQM_ALARM_LIMIT, 0);
    step_to_count(lane, u_stream.lqm_length() - 1);
    pass_beat();
    alarm_expect(4'(1) << lane);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    step_to_count(lane, 1);
    alarm_expect(0);
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    step_to_count(lane, u_stream.lqm_length() - 1);
    pass_beat();
    alarm_expect(0);

    // LQM_BEATS above and then below the running count
    step_to_count(lane, 1);
    set_lqm_idle(6, 31);
    step_to_count(lane, 4);
    low = held_period_low(lane);
    csr_read(addr_lqm_low(lane), value);
    previous_low = value;
    set_lqm_idle(2, 31);
    csr_write(ADDR_LQM_ALARM_LIMIT, low - 1);
    csr_expect(addr_lqm_low(lane), previous_low);
    alarm_expect(0);
    pass_beat();
    csr_expect(addr_lqm_low(lane), low);
    alarm_expect(4'(1) << lane);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    step_to_count(lane, 1);
    low = held_period_low(lane);
    csr_write(ADDR_LQM_ALARM_LIMIT, low);
    pass_beat();
    csr_expect(addr_lqm_low(lane), low);
    alarm_expect(0);

    // LQM_BEATS at the running count, over the limit and at it
    for (int raise = 1; raise >= 0; raise--) begin
      set_lqm_idle(6, 31);
      step_to_count(lane, raise ? 3 : 1);
      low = held_period_low(lane);
      magnitude = held_period_magnitude(lane);
      previous_low = u_stream.lqm_last_low[lane][0];
      previous_magnitude = u_stream.lqm_last_mag[lane][0];
      set_lqm_idle(raise ? 3 : 1, 31);
      csr_write(ADDR_LQM_ALARM_LIMIT, raise ? low - 1 : low);
      csr_expect(addr_lqm_low(lane), previous_low);
      csr_expect(addr_lqm_mag(lane), previous_magnitude);
      alarm_expect(0);
      pass_beat();
      csr_expect(addr_lqm_low(lane), low);
      csr_expect(addr_lqm_mag(lane), magnitude);
      alarm_expect(4'(raise) << lane);
      csr_write(ADDR_LQM_ALARM, 32'hF);
      alarm_expect(0);
    end

    // limit 0, one low LLR and none
    set_lqm_idle(1, 8);
    for (int want = 0; want < 2; want++) begin
      csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
      for (int tries = 0; tries < 200; tries++) begin
        step_to_count(lane, 0);
        if (held_period_low(lane) == want) break;
        pass_beat();
      end
      checks++;
      if (held_period_low(lane) != want) fail($sformatf("lane %0d: no beat with %0d low LLRs", lane, want));
      csr_write(ADDR_LQM_ALARM_LIMIT, 0);
      pass_beat();
      csr_expect(addr_lqm_low(lane), want);
      alarm_expect(4'(want) << lane);
    end
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    alarm_expect(0);
  endtask

  // LQM_THRESH 4 to 24 against a beat whose low count moves with it, in
  // one-beat periods. A new threshold applies from the beat one edge after
  // the write takes effect.
  task automatic thresh_meet(int lane, int shift);
    int old_low;
    int new_low;
    int distance;
    set_lqm_idle(1, 4);
    for (int tries = 0; tries < 200; tries++) begin
      step_to_count(lane, 0);
      old_low = u_stream.lqm_low_count(llr_tdata, 4);
      new_low = u_stream.lqm_low_count(llr_tdata, 24);
      if (old_low != new_low) break;
      pass_beat();
    end
    checks++;
    if (old_low == new_low) fail($sformatf("lane %0d: no beat whose low count moves with LQM_THRESH", lane));
    // u_stream counts the beat at its transfer, so it is given beforehand
    // the threshold that the beat should see.
    u_stream.lqm_thresh = shift >= 1 ? 24 : 4;
    write_around_beat(lane, ADDR_LQM_CTRL, {11'd0, 5'd24, 16'd1}, shift, distance);
    u_stream.lqm_thresh = 24;
    $display("lane %0d: LQM_THRESH 4 to 24 in force %0d edges before a beat of %0d or %0d low LLRs", lane, distance,
             old_low, new_low);
    csr_expect(addr_lqm_low(lane), distance >= 1 ? new_low : old_low);
  endtask

  // LQM_BEATS 8 to 4 against the fourth beat of a period. A new length
  // applies from the beat one edge before the write takes effect. A fourth
  // beat before that leaves the running count at the new length, so the
  // fifth beat ends the period.
  task automatic beats_meet(int lane, int shift);
    int low;
    longint magnitude;
    int previous_low;
    longint previous_magnitude;
    int distance;
    bit ended;
    set_lqm_idle(1, 31);
    step_to_count(lane, 0);
    set_lqm_idle(8, 31);
    step_to_count(lane, 3);
    low = held_period_low(lane);
    magnitude = held_period_magnitude(lane);
    previous_low = u_stream.lqm_last_low[lane][0];
    previous_magnitude = u_stream.lqm_last_mag[lane][0];
    // u_stream ends the period at the transfer, so it is given beforehand
    // the length that the fourth beat should see.
    u_stream.lqm_beats = shift >= -1 ? 4 : 8;
    write_around_beat(lane, ADDR_LQM_CTRL, {11'd0, 5'd31, 16'd4}, shift, distance);
    u_stream.lqm_beats = 4;
    ended = distance >= -1;
    $display("lane %0d: LQM_BEATS 8 to 4 in force %0d edges before the fourth beat makes a period of %0d beats",
             lane, distance, ended ? 4 : 5);
    csr_expect(addr_lqm_low(lane), ended ? low : previous_low);
    csr_expect(addr_lqm_mag(lane), ended ? magnitude : previous_magnitude);

    // the next beat
    step_to_count(lane, ended ? 0 : 4);
    if (!ended) begin
      low = held_period_low(lane);
      magnitude = held_period_magnitude(lane);
    end
    pass_beat();
    csr_expect(addr_lqm_low(lane), low);
    csr_expect(addr_lqm_mag(lane), magnitude);
  endtask

  // Edges at which the monitor reads LQM_CTRL
  task automatic settings_timing(int lane);
    for (int shift = -2; shift <= 2; shift++) thresh_meet(lane, shift);
    for (int shift = -3; shift <= 1; shift++) beats_meet(lane, shift);
  endtask

  // Each lane's own bit. Lane 2's period ends exactly at its limit and so
  // raises nothing.
  task automatic alarm_lanes();
    int low;
    logic [3:0] bits;
    set_lqm_idle(2, 31);
    bits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      u_stream.ready_low = 1;
      step_to_count(lane, u_stream.lqm_length() - 1);
      low = held_period_low(lane);
      csr_write(ADDR_LQM_ALARM_LIMIT, lane == 2 ? low : low - 1);
      pass_beat();
      csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
      if (lane != 2) bits[lane] = 1;
      csr_expect(addr_lqm_low(lane), low);
      alarm_expect(bits);
      u_stream.ready_low = 0;
      wait_core(1000);
    end
    csr_write(ADDR_LQM_ALARM, 32'h2);
    alarm_expect(4'h9);
    csr_write(ADDR_LQM_ALARM, 32'hE);
    alarm_expect(4'h1);
    csr_write(ADDR_LQM_ALARM, 32'h1);
    alarm_expect(4'h0);
  endtask

  // Lane 0 restarts from a reset so that its vectors last the phase, and the
  // other lanes stay in reset so that the port carries lane 0 alone.
  task automatic alarm_drops();
    u_stream.ready_percent = 100;
    fork
      lane_reset(0, 8);
      hold_lane(1);
      hold_lane(2);
      hold_lane(3);
    join
    wait_lane_edges(0, 400);
    set_lqm_idle(2, 31);
    u_stream.ready_low = 1;
    measure_write_latency();
    alarm_timing(0);
    settings_timing(0);
    u_stream.ready_low = 0;
    wait_core(300);

    release_lanes();
    wait_all_lanes(400);
    alarm_lanes();
  endtask

  // Lane resets leave both registers, and the erasure beats that complete a
  // codeword after a lane reset raise that lane's bit. At LQM_THRESH 1 only
  // an LLR of zero is low, so a one-beat period over a limit of 9 is ten zeros.
  task automatic alarm_lane_resets();
    logic [31:0] value;
    logic [1:0] response;
    int completions[4];
    alarm_pattern(4'h6, 20'h5_4321);
    lane_reset(2, 8);
    u_csr.read(ADDR_LQM_ALARM, value, response);
    expect_equal("first read of LQM_ALARM after the lane reset", {response, value}, {RESP_OKAY, 32'h6});
    limit_expect(20'h5_4321);
    hold_lane(1);
    wait_reg(8);
    alarm_expect(4'h6);
    limit_expect(20'h5_4321);
    wait_lane_edges(1, 1);
    #0.45;
    lane_rst_n[1] = 1;
    alarm_expect(4'h6);

    set_lqm_idle(1, 1);
    csr_write(ADDR_LQM_ALARM_LIMIT, 9);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    for (int lane = 0; lane < 4; lane++) completions[lane] = lane_check[lane].completion_beats;
    alarm_read(value);
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_check[lane].beat_count < 10 || lane_check[lane].beat_count > 90) @(posedge core_clk);
      lane_reset(lane, 8);
    end
    wait_all_lanes(300);
    alarm_read(value);
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (lane_check[lane].completion_beats == completions[lane])
        fail($sformatf("lane %0d: its reset left no erasure beats", lane));
      else if (!value[lane]) fail($sformatf("lane %0d: erasure beats left LQM_ALARM at %04b", lane, value[3:0]));
    end
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
    csr_write(ADDR_LQM_ALARM, 32'hF);
    alarm_expect(0);
  endtask

  // Register resets
  task automatic alarm_reg_resets();
    logic [31:0] value;
    logic [1:0] response;
    alarm_pattern(4'h9, 20'hA_BCDE);
    reg_reset(8);
    u_csr.read(ADDR_LQM_ALARM, value, response);
    expect_equal("first read of LQM_ALARM after the register reset", {response, value}, {RESP_OKAY, 32'h9});
    limit_expect(20'hA_BCDE);
    reg_reset(11, 0.37);
    u_csr.read(ADDR_LQM_ALARM_LIMIT, value, response);
    expect_equal("first read of LQM_ALARM_LIMIT after the register reset", {response, value},
                 {RESP_OKAY, 32'h000A_BCDE});
    alarm_expect(4'h9);
    csr_write(ADDR_LQM_ALARM, 32'h9);
    alarm_expect(0);
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
  endtask

  // Core reset and the first access
  task automatic alarm_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    alarm_pattern(4'hF, 20'h1_2345);
    core_reset_checked(8);
    u_csr.read(ADDR_LQM_ALARM, value, response);
    checks++;
    if (response === RESP_SLVERR) begin
      if (value !== 0) fail($sformatf("SLVERR with data %08h", value));
      u_csr.read(ADDR_LQM_ALARM, value, response);
    end
    expect_equal("first read of LQM_ALARM after the core reset", {response, value}, {RESP_OKAY, 32'h0});
    limit_expect(ALARM_LIMIT_DEFAULT);
    check_restart_windows();
    u_csr.write(ADDR_LQM_ALARM_LIMIT, 0, 4'hF, response);
    expect_equal("write of LQM_ALARM_LIMIT after the core reset", response, RESP_OKAY);
    limit_expect(0);
    csr_write(ADDR_LQM_ALARM_LIMIT, ALARM_LIMIT_DEFAULT);
  endtask

  //--------------------------------------------------------------------------
  // Sustained four-lane workload and the throughput figure

  task automatic test_workload();
    int start_symbols[4];
    int start_edge[4];
    real rate;
    real lowest;

    boot();
    u_stream.ready_percent = 95;

    // one-beat link-quality periods from the first beat on
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd8, 16'd1});
    checks++;
    if (u_stream.beats_seen.sum() != 0) fail("beats came before LQM_CTRL was written");
    u_stream.lqm_beats = 1;
    u_stream.lqm_thresh = 8;
    limit_expect(ALARM_LIMIT_DEFAULT);
    alarm_expect(0);

    wait_all_lanes(2000);
    for (int lane = 0; lane < 4; lane++) begin
      start_symbols[lane] = lane_check[lane].symbols_total;
      start_edge[lane] = edge_index[lane];
    end

    fork
      alarm_traffic(2, 60);
      for (int round = 0; round < 6; round++) begin
        wait_all_lanes(3000 + 2000 * round);
        for (int lane = 0; lane < 4; lane++) check_lane_status(lane);
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] value;
          csr_read(addr_lane(lane, TAP_STATUS), value);
          checks++;
          if (!lane_tap_seen(lane, 1, value[9:0], 96)) fail($sformatf("lane %0d TAP_STATUS %08h", lane, value));
        end
      end
    join

    wait_all_lanes(15500);
    lowest = 2.0;
    for (int lane = 0; lane < 4; lane++) begin
      rate = real'(lane_check[lane].symbols_total - start_symbols[lane])
           / real'(edge_index[lane] - start_edge[lane]);
      $display("lane %0d: %0d symbols over %0d lane cycles, %0.4f per cycle", lane,
               lane_check[lane].symbols_total - start_symbols[lane], edge_index[lane] - start_edge[lane], rate);
      if (rate < lowest) lowest = rate;
    end

    drain(16600);
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (lane_check[lane].last_window != 510)
        fail($sformatf("lane %0d: last window seen %0d, expected 510", lane, lane_check[lane].last_window));
      check_lqm(lane);
    end
    expect_no_drops();
    $display("FIGURE lane_symbols_per_cycle %0.4f", lowest);
  endtask

  //--------------------------------------------------------------------------
  // Adaptation from reset, freeze and unfreeze, loads while frozen (R1)

  task automatic read_adapted_taps(int lane, output logic [31:0] taps[16]);
    for (int tap = 3; tap < taps_used; tap++) read_tap(lane, tap, taps[tap]);
  endtask

  task automatic check_held_taps(int lane, int c0, int c1, int c2);
    logic [31:0] value;
    read_tap(lane, 0, value);
    expect_equal($sformatf("lane %0d tap 0", lane), $signed(value), c0);
    read_tap(lane, 1, value);
    expect_equal($sformatf("lane %0d tap 1", lane), $signed(value), c1);
    read_tap(lane, 2, value);
    expect_equal($sformatf("lane %0d tap 2", lane), $signed(value), c2);
  endtask

  // Other lanes sweep TAP_SEL and check every tap against the model
  task automatic sweep_model_taps(int lane, int first, int last);
    logic [31:0] value;
    for (int tap = first; tap <= last; tap++) begin
      read_tap(lane, tap, value);
      checks++;
      if (!lane_tap_seen(lane, tap, value[9:0], 160))
        fail($sformatf("lane %0d tap %0d = %0d not seen in the model near edge %0d", lane, tap,
                       $signed(value[9:0]), edge_index[lane]));
    end
  endtask

  task automatic test_adapt();
    logic [31:0] held_taps[16];
    logic [31:0] new_taps[16];
    logic [31:0] value;
    int moved;
    int level_before;

    boot(1);
    lane_unchecked(0);
    csr_write(addr_lane(0, FIXED_TAPS), fixed_taps_value(-6, 120, 20));
    release_lanes();

    // adapting from reset, while the other lanes show the model's taps
    wait_lane_edge(0, 600);
    check_held_taps(0, -6, 120, 20);
    read_adapted_taps(0, held_taps);
    sweep_model_taps(1, 0, 15);
    sweep_model_taps(2, 0, 7);
    sweep_model_taps(3, 8, 15);
    for (int lane = 1; lane < 4; lane++) check_lane_status(lane);
    read_adapted_taps(0, new_taps);
    moved = 0;
    for (int tap = 3; tap < taps_used; tap++) if (new_taps[tap] != held_taps[tap] || new_taps[tap] != 0) moved++;
    checks++;
    if (moved == 0) fail("lane 0: no adapted tap moved from reset");
    check_held_taps(0, -6, 120, 20);

    // frozen adapted taps hold
    csr_write(addr_lane(0, LANE_CTRL), LANE_CTRL_DEFAULT & ~32'h1);
    wait_reg(40);
    read_adapted_taps(0, held_taps);
    wait_lane_edges(0, 700);
    read_adapted_taps(0, new_taps);
    for (int tap = 3; tap < taps_used; tap++)
      expect_equal($sformatf("lane 0 frozen tap %0d", tap), new_taps[tap], held_taps[tap]);
    check_held_taps(0, -6, 120, 20);

    // loads while frozen, two in a row, and nothing else moves
    csr_write(addr_lane(0, TAP_LOAD), {12'd0, 4'd5, 6'd0, 10'h3B3});
    csr_write(addr_lane(0, TAP_LOAD), {12'd0, 4'(taps_used - 1), 6'd0, 10'h02A});
    wait_reg(20);
    read_adapted_taps(0, new_taps);
    for (int tap = 3; tap < taps_used; tap++) begin
      if (tap == 5) expect_equal("lane 0 loaded tap 5", new_taps[tap], 32'hFFFF_FFB3);
      else if (tap == taps_used - 1) expect_equal("lane 0 loaded last tap", new_taps[tap], 32'h0000_002A);
      else expect_equal($sformatf("lane 0 tap %0d after loads", tap), new_taps[tap], held_taps[tap]);
    end
    check_held_taps(0, -6, 120, 20);

    // a load of a held tap index loads nothing
    csr_write(addr_lane(0, TAP_LOAD), {12'd0, 4'd1, 6'd0, 10'h011});
    csr_write(addr_lane(0, TAP_LOAD), {12'd0, 4'd15, 6'd0, 10'h011});
    wait_reg(20);
    check_held_taps(0, -6, 120, 20);
    read_adapted_taps(0, held_taps);
    expect_equal("lane 0 tap 5 after a held-tap load", held_taps[5], 32'hFFFF_FFB3);

    // unfrozen taps move again
    csr_write(addr_lane(0, LANE_CTRL), LANE_CTRL_DEFAULT);
    wait_lane_edges(0, 1000);
    read_adapted_taps(0, new_taps);
    moved = 0;
    for (int tap = 3; tap < taps_used; tap++) if (new_taps[tap] != held_taps[tap]) moved++;
    checks++;
    if (moved == 0) fail("lane 0: adapted taps did not move after the unfreeze");
    check_held_taps(0, -6, 120, 20);

    // level estimator frozen, loaded and released
    csr_write(addr_lane(0, LANE_CTRL), LANE_CTRL_DEFAULT & ~32'h2);
    wait_reg(40);
    csr_read(addr_lane(0, LEVEL_STATUS), value);
    level_before = value;
    wait_lane_edges(0, 400);
    csr_expect(addr_lane(0, LEVEL_STATUS), level_before);
    csr_write(addr_lane(0, LEVEL_LOAD), {16'd0, 8'd9, 8'd40});
    wait_reg(40);
    csr_expect(addr_lane(0, LEVEL_STATUS), {16'd0, 8'd9, 8'd40});
    wait_lane_edges(0, 300);
    csr_expect(addr_lane(0, LEVEL_STATUS), {16'd0, 8'd9, 8'd40});
    csr_write(addr_lane(0, LANE_CTRL), LANE_CTRL_DEFAULT);
    wait_lane_edges(0, 600);
    csr_read(addr_lane(0, LEVEL_STATUS), value);
    checks++;
    if (value == {16'd0, 8'd9, 8'd40}) fail("lane 0: levels did not adapt after the unfreeze");

    drain(u_lane1.edge_index + 200);
    expect_no_drops();
  endtask

  //--------------------------------------------------------------------------
  // Timing recovery on the closed-loop channel (R2)

  task automatic test_timing();
    longint sum;
    real mean;
    int lowest;
    int highest;
    int code;
    int errors_found;
    int decided;
    logic [31:0] value;
    int h1;
    int want;
    logic [11:0] symbol;
    int index;

    boot(1);
    load_lane(0, "closed_loop");
    u_lane0.closed_loop = 1;
    u_lane0.offset = 40;
    lane_check[0].record = 1;
    release_lanes();

    wait_lane_edge(0, 8000);
    check_lane_status(0);
    check_lane_status(1);
    // the symbols end at 16384, so h1 is read while they still arrive
    wait_lane_edge(0, 16000);
    csr_read(addr_lane(0, LEVEL_STATUS), value);
    checks++;
    if (!lane_status_seen(0, 0, value, 96)) fail($sformatf("lane 0 LEVEL_STATUS %08h not seen in the model", value));
    drain(16600);
    expect_no_drops();

    // settled code
    sum = 0;
    for (int n = 8192; n < 16384; n++) sum += longint'($signed(u_lane0.code_history[n]));
    mean = real'(sum) / 8192.0;
    lowest = 127;
    highest = -128;
    for (int n = 12000; n < 16384; n++) begin
      code = $signed(u_lane0.code_history[n]);
      if (code < lowest) lowest = code;
      if (code > highest) highest = code;
    end
    $display("lane 0 closed loop: mean code %0.2f over edges 8192 to 16383, %0d to %0d over 12000 to 16383",
             mean, lowest, highest);
    checks++;
    if (mean < -68.0 || mean > -58.0) fail($sformatf("closed loop: mean code %0.2f outside -68 to -58", mean));
    if (lowest < -72 || highest > -54) fail($sformatf("closed loop: code %0d to %0d outside -72 to -54", lowest,
                                                      highest));

    // hard decisions of windows 256 to 510
    errors_found = 0;
    decided = 0;
    for (int n = 256 * 32; n < 511 * 32 && n < lane_check[0].recorded.size(); n++) begin
      symbol = lane_check[0].recorded[n];
      case ({$signed(symbol[11:6]) < 0, $signed(symbol[5:0]) < 0})
        2'b00: index = 0;
        2'b01: index = 1;
        2'b11: index = 2;
        default: index = 3;
      endcase
      if (index != u_lane0.symbol_file[n]) errors_found++;
      decided++;
    end
    $display("lane 0 closed loop: %0d symbol errors in %0d decisions", errors_found, decided);
    checks++;
    if (decided != 255 * 32) fail($sformatf("closed loop: only %0d symbols of windows 256 to 510", decided));
    if (errors_found > 4) fail($sformatf("closed loop: %0d symbol errors", errors_found));

    // h1 keeps the first post-cursor of the settled row
    h1 = $signed(value[15:8]);
    want = (4 * int'(u_lane0.pulse[10 * 236 + 3]) + 128) / 256;
    $display("lane 0 closed loop: h1 %0d, channel post-cursor %0d", h1, want);
    checks++;
    if (h1 < want - 2 || h1 > want + 2) fail($sformatf("closed loop: h1 = %0d, post-cursor %0d", h1, want));
  endtask

  //--------------------------------------------------------------------------
  // Directed lanes checked edge by edge against the lane reference

  bit [3:0] reference_on = '0;
  int change_first[4][$];
  int change_last[4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_reference
    always @(posedge lane_clk[lane]) begin
      #0.3;
      if (reference_on[lane]) lane_reference[lane].advance(edge_index[lane]);
    end
  end

  function automatic void set_direct(int lane, int symbol, int value);
    case (lane)
      0: u_lane0.direct_value[symbol] = 6'(value);
      1: u_lane1.direct_value[symbol] = 6'(value);
      2: u_lane2.direct_value[symbol] = 6'(value);
      default: u_lane3.direct_value[symbol] = 6'(value);
    endcase
    lane_reference[lane].plan[symbol] = value;
  endfunction

  function automatic int lane_code(int lane, int index);
    case (lane)
      0: return {u_lane0.strobe_history[index], u_lane0.code_history[index]};
      1: return {u_lane1.strobe_history[index], u_lane1.code_history[index]};
      2: return {u_lane2.strobe_history[index], u_lane2.code_history[index]};
      default: return {u_lane3.strobe_history[index], u_lane3.code_history[index]};
    endcase
  endfunction

  // The lane takes samples from the bench alone and follows no case file.
  // Samples planned before a lane reset are dropped, since the edge count
  // starts again at the reset.
  task automatic reference_start(int lane);
    lane_reference[lane] = new(taps_used);
    case (lane)
      0: begin
        u_lane0.direct = 1;
        u_lane0.direct_value.delete();
      end
      1: begin
        u_lane1.direct = 1;
        u_lane1.direct_value.delete();
      end
      2: begin
        u_lane2.direct = 1;
        u_lane2.direct_value.delete();
      end
      default: begin
        u_lane3.direct = 1;
        u_lane3.direct_value.delete();
      end
    endcase
    lane_unchecked(lane);
    lane_check[lane].record = 1;
    reference_on[lane] = 1;
  endtask

  // Returns once the lane has passed the edge and the reference has stepped it
  task automatic reference_wait(int lane, int index);
    wait_lane_edge(lane, index);
    #0.4;
  endtask

  function automatic void front_run(int lane, sod_lane_front front, int last);
    while (front.last_edge < last) front.step(lane_reference[lane].plan[front.last_edge + 1]);
  endfunction

  function automatic void front_write(sod_lane_front front, logic [11:0] offset, logic [31:0] value);
    case (offset)
      LANE_CTRL: begin
        front.ffe_adapt = value[0];
        front.level_adapt = value[1];
        front.loop_en = value[2];
        front.ffe_mu = value[6:4];
        front.level_mu = value[10:8];
        front.kp = value[15:12];
        front.ki = value[19:16];
        front.llr_shift = value[22:20];
      end
      LEVEL_LOAD: begin
        front.level_load = 1;
        front.h0_value = $signed(value[7:0]);
        front.h1_value = $signed(value[15:8]);
      end
      TAP_LOAD: begin
        front.tap_load = 1;
        front.tap_index = value[19:16];
        front.tap_value = $signed(value[9:0]);
      end
      default: fail($sformatf("the lane reference takes no write to offset %03h", offset));
    endcase
  endfunction

  // The reference takes a write at its next edge, while the lane takes it
  // somewhere between there and one handshake after the write's response.
  // A load must give the same registers wherever it lands in that span, and
  // any other change must meet a lane that neither adapts nor moves its
  // timing error, so that its true edge can't matter. A change that reaches
  // the LLRs leaves the windows around it unjudged.
  task automatic reference_write(int lane, logic [11:0] offset, logic [31:0] value, bit reaches_llr);
    sod_lane_front early;
    sod_lane_front late;
    int first;
    int last;
    first = lane_reference[lane].front.last_edge + 1;
    early = new lane_reference[lane].front;
    front_write(lane_reference[lane].front, offset, value);
    csr_write(addr_lane(lane, offset), value);
    last = edge_index[lane] + 48;
    if (offset == LEVEL_LOAD || offset == TAP_LOAD) begin
      late = new early;
      front_write(early, offset, value);
      front_run(lane, late, last - 1);
      front_write(late, offset, value);
      front_run(lane, early, last + 160);
      front_run(lane, late, last + 160);
      checks++;
      if (!early.same_state(late))
        fail($sformatf("lane %0d: a load between edges %0d and %0d leaves different registers", lane, first, last));
    end else begin
      change_first[lane].push_back(first);
      change_last[lane].push_back(last);
    end
    if (reaches_llr || offset == LEVEL_LOAD || offset == TAP_LOAD) begin
      lane_reference[lane].uncertain_first.push_back(first);
      lane_reference[lane].uncertain_last.push_back(last);
    end
  endtask

  task automatic reference_status(int lane);
    logic [31:0] value;
    string names[3] = '{"LEVEL_STATUS", "LOOP_STATUS", "WINDOW_STATUS"};
    logic [11:0] offsets[3] = '{LEVEL_STATUS, LOOP_STATUS, WINDOW_STATUS};
    for (int field = 0; field < 3; field++) begin
      csr_read(addr_lane(lane, offsets[field]), value);
      checks++;
      if (!lane_reference[lane].status_seen(field, value, edge_index[lane], 96))
        fail($sformatf("lane %0d %s %08h not seen in the reference near edge %0d", lane, names[field], value,
                       edge_index[lane]));
    end
  endtask

  // Single pulses on a quiet input, one every settle edges from start, until
  // the integrator settles on target. Each pulse is the one that comes
  // nearest, found by running copies of the reference.
  function automatic int reach_integrator(int lane, int target, int start, int settle);
    sod_lane_front base;
    sod_lane_front trial;
    int pulse_edge;
    int best_value;
    longint best_error;
    longint error;
    pulse_edge = start;
    for (int pulse = 0; pulse < 40; pulse++) begin
      base = new lane_reference[lane].front;
      front_run(lane, base, pulse_edge - 1);
      trial = new base;
      front_run(lane, trial, pulse_edge + settle - 1);
      if (trial.loop_i == target) return pulse_edge;
      best_error = longint'(target) - trial.loop_i;
      if (best_error < 0) best_error = -best_error;
      best_value = 0;
      for (int value = -32; value < 32; value++) begin
        trial = new base;
        lane_reference[lane].plan[pulse_edge] = value;
        front_run(lane, trial, pulse_edge + settle - 1);
        error = longint'(target) - trial.loop_i;
        if (error < 0) error = -error;
        if (error < best_error) begin
          best_error = error;
          best_value = value;
        end
      end
      if (best_value == 0) break;
      set_direct(lane, pulse_edge, best_value);
      pulse_edge += settle;
    end
    lane_reference[lane].plan[pulse_edge] = 0;
    fail($sformatf("lane %0d: no pulse brings the integrator to %0d", lane, target));
    return pulse_edge;
  endfunction

  // Phase code at every edge, every judged LLR window, and quiet lanes at
  // the changes
  task automatic reference_check(int lane);
    int last;
    int code_errors;
    int llr_errors;
    int judged;
    bit [11:0] got;
    bit [11:0] want;
    last = lane_reference[lane].front.last_edge;
    code_errors = 0;
    for (int t = 0; t <= last; t++) begin
      checks++;
      if (lane_code(lane, t) != lane_reference[lane].code_at[t]) begin
        code_errors++;
        if (code_errors <= 3)
          fail($sformatf("lane %0d edge %0d: pi_strobe, pi_code = %03h, reference %03h", lane, t, lane_code(lane, t),
                         lane_reference[lane].code_at[t]));
      end
    end
    llr_errors = 0;
    judged = 0;
    for (int n = 0; 32 * n + 138 <= last; n++) begin
      if (lane_check[lane].recorded.size() < 32 * n + 32) break;
      if (!lane_reference[lane].window_certain(n)) continue;
      judged++;
      for (int offset = 0; offset < 32; offset++) begin
        checks++;
        got = lane_check[lane].recorded[32 * n + offset];
        want = lane_reference[lane].llr_at[32 * n + offset];
        if (got != want) begin
          llr_errors++;
          if (llr_errors <= 3)
            fail($sformatf("lane %0d window %0d offset %0d: LLRs %03h, reference %03h", lane, n, offset, got, want));
        end
      end
    end
    foreach (change_first[lane][i]) begin
      checks++;
      if (!lane_reference[lane].quiet(change_first[lane][i] - 1, change_last[lane][i] + 2))
        fail($sformatf("lane %0d: the change at edge %0d met a lane that was adapting or moving its timing error",
                       lane, change_first[lane][i]));
    end
    checks++;
    if (judged < 20) fail($sformatf("lane %0d: only %0d LLR windows judged", lane, judged));
    $display("lane %0d: reference over %0d edges, %0d code errors, %0d LLR windows judged, %0d LLR errors", lane,
             last + 1, code_errors, judged, llr_errors);
  endtask

  // Level estimator driven into both limits of h1. Loads and changes come
  // while the lane rests, that is with the slicer error at zero. The first
  // push holds h1 at its floor with a step of 1/256 and then lets it rise
  // until the levels rest again; where they come to rest depends on every
  // fraction bit of H1. The second push holds h1 at its ceiling, and a
  // burst of full-scale samples then gives timing errors large enough to
  // take the integrator past either limit in one step.
  task automatic directed_levels(int lane);
    for (int k = 700; k < 1205; k++) set_direct(lane, k, 3);
    for (int k = 2980; k < 3980; k++) set_direct(lane, k, 1);
    for (int k = 4100; k < 4400; k++) set_direct(lane, k, int'($urandom % 64) - 32);
    reference_wait(lane, 320);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 0, 1, 2, 0, 12, 15, 3), 0);
    reference_wait(lane, 420);
    reference_write(lane, LEVEL_LOAD, {16'd0, -8'sd127, 8'sd127}, 1);
    reference_wait(lane, 560);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 1, 1, 2, 0, 12, 15, 3), 0);
    reference_wait(lane, 1000);
    reference_status(lane);
    reference_wait(lane, 1800);
    reference_status(lane);
    reference_wait(lane, 2300);
    reference_status(lane);
    reference_wait(lane, 2600);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 0, 1, 2, 0, 12, 15, 3), 0);
    reference_wait(lane, 2700);
    reference_write(lane, LEVEL_LOAD, {16'd0, 8'sd127, -8'sd127}, 1);
    reference_wait(lane, 2840);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 1, 1, 2, 4, 12, 15, 3), 0);
    reference_wait(lane, 3300);
    reference_status(lane);
    reference_wait(lane, 3700);
    reference_status(lane);
    reference_wait(lane, 4600);
    reference_status(lane);
  endtask

  // Loop filter held just inside its lower clamp. The integrator is brought
  // to 60 above -2^20 and the input then stays quiet, so the phase
  // accumulator steps down once a cycle and skips a step only when its
  // fraction has climbed back to zero, which a clamp that closed early would
  // not do.
  task automatic directed_loop(int lane);
    int target;
    int next;
    int hold;
    int skip;
    reference_wait(lane, 330);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 0, 1, 2, 4, 0, 15, 3), 0);
    reference_wait(lane, 440);
    target = lane_reference[lane].front.loop_i - LOOP_ONE;
    next = reach_integrator(lane, target, 480, 60);
    reference_wait(lane, next + 40);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 0, 1, 2, 4, 0, 0, 3), 0);
    reference_wait(lane, next + 180);
    target += 8 * ((64 - LOOP_ONE - target) / 8);
    hold = reach_integrator(lane, target, next + 220, 60);
    skip = -1;
    for (int t = hold + 3; t < hold + 17800 && skip < 0; t++) begin
      reference_wait(lane, t);
      if (lane_reference[lane].code_at[t][8] == 0) skip = t;
    end
    checks++;
    if (skip < 0) fail($sformatf("lane %0d: the phase code never skipped a step in the hold", lane));
    else $display("lane %0d: integrator %0d from edge %0d, first skipped step at edge %0d", lane, target, hold, skip);
    reference_wait(lane, skip + 100);
  endtask

  // LLRs at LLR_SHIFT = 0 on an input that leaves every symbol in doubt, so
  // that the combiner's differences show unscaled
  task automatic directed_combiner(int lane);
    for (int k = 450; k < 2450; k++) set_direct(lane, k, int'($urandom % 13) - 6);
    reference_wait(lane, 340);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(1, 1, 1, 2, 4, 12, 0, 0), 1);
    reference_wait(lane, 1500);
    reference_status(lane);
    reference_wait(lane, 2700);
  endtask

  // Saturated branch metrics against unsaturated ones at LLR_SHIFT = 0. With
  // the adapted taps at zero, h0 = 12 and h1 = 0, samples of 3 and 31 give
  // y = 12 and 124. A symbol at 124 after one at 12 lies 88 from level 36, a
  // metric of 484, and 112 or more from every other level, which saturate at
  // 511. The previous symbol is most likely the one at level 12, so the best
  // path on the saturated side of b0 stays at level 12 for both symbols, and
  // the LLR of b0 is 511 against 484, inside the clamp. Samples of -3 and -31
  // do the same below zero.
  //
  // Those two stretches reach only the branches whose previous symbol lies
  // near zero. The third puts each level (samples -9 to 9) before a sample
  // of -31 and one of 31. Since h1 = 0 gives every branch into a symbol the
  // same metric, the branches on the saturated side of a bit tie at 511 from
  // the most likely previous symbol, and a wrong saturated value in any one
  // of them moves that bit's LLR. The pattern repeats every 16 symbols for
  // 256 symbols, so both backward units compute windows of it.
  task automatic directed_saturation(int lane);
    int first;
    int step;
    reference_wait(lane, 2800);
    reference_write(lane, LANE_CTRL, lane_ctrl_value(0, 0, 1, 2, 4, 12, 0, 0), 0);
    for (int tap = 3; tap < taps_used; tap++) reference_write(lane, TAP_LOAD, {12'd0, 4'(tap), 16'd0}, 1);
    reference_write(lane, LEVEL_LOAD, {16'd0, 8'd0, 8'd12}, 1);

    // four windows of each sign, after the last load has settled
    first = edge_index[lane] + 240;
    for (int k = first; k < first + 128; k++) set_direct(lane, k, k % 2 == 0 ? 3 : 31);
    for (int k = first + 128; k < first + 256; k++) set_direct(lane, k, k % 2 == 0 ? -3 : -31);

    // every level before full scale of either sign
    for (int k = first + 256; k < first + 512; k++) begin
      step = k - first - 256;
      set_direct(lane, k, step % 2 == 0 ? 6 * ((step / 4) % 4) - 9 : (step % 4 == 1 ? -31 : 31));
    end
    reference_wait(lane, first + 856);
    reference_status(lane);
  endtask

  // A lane that has finished its own case starts again from a reset and runs
  // the combiner case, with a second and longer stretch of doubtful symbols.
  // The bridge resends the held LANE_CTRL after the reset at a time we only
  // bound, so the register goes back to its default first.
  task automatic combiner_after_reset(int lane);
    csr_write(addr_lane(lane, LANE_CTRL), LANE_CTRL_DEFAULT);
    wait_reg(40);
    lane_reset(lane, 8);
    reference_start(lane);
    directed_combiner(lane);
    for (int k = 2800; k < 7000; k++) set_direct(lane, k, int'($urandom % 13) - 6);
    reference_wait(lane, 5000);
    reference_status(lane);
    reference_wait(lane, 7200);
  endtask

  //--------------------------------------------------------------------------
  // ADC pin to phase-code pin latency (R3)

  task automatic latency_lane0();
    int k0;
    int k2;
    int ramp_step;
    int changed;
    logic [31:0] value;
    logic [7:0] code_before;

    // a quiet input with h1 = 0, the FFE taps zero and nothing adapting
    wait_lane_edge(0, 200);
    csr_write(addr_lane(0, LEVEL_LOAD), {16'd0, 8'd0, 8'd32});
    for (int tap = 3; tap < taps_used; tap++) csr_write(addr_lane(0, TAP_LOAD), {12'd0, 4'(tap), 16'd0});
    wait_reg(40);
    csr_expect(addr_lane(0, LEVEL_STATUS), {16'd0, 8'd0, 8'd32});
    for (int tap = 3; tap < taps_used; tap++) begin
      read_tap(0, tap, value);
      expect_equal($sformatf("lane 0 tap %0d loaded", tap), value, 0);
    end

    // A burst whose timing errors sum to a negative integrator leaves the
    // phase accumulator falling a few thousand per cycle once the input is
    // quiet again, so the code steps down every couple of hundred cycles.
    // Right after such a step the accumulator is just below zero, and one
    // sample with a negative timing error must step the code at once.
    // The quiet input gives no other error, so that step is its effect.
    k0 = edge_index[0] + 40;
    for (int period = 0; period < 60; period++) begin
      u_lane0.direct_value[k0 + 3 * period] = 6'd10;
      u_lane0.direct_value[k0 + 3 * period + 1] = 6'h36;
    end
    ramp_step = -1;
    wait_lane_edge(0, k0 + 200);
    while (ramp_step < 0 && edge_index[0] < k0 + 1200) begin
      wait_lane_edges(0, 1);
      #0.3;
      if (u_lane0.code_history[edge_index[0]] != u_lane0.code_history[edge_index[0] - 1])
        ramp_step = edge_index[0];
    end
    checks++;
    if (ramp_step < 0) fail("lane 0: the phase code did not drift after the burst");
    else begin
      k2 = ramp_step + 10;
      u_lane0.direct_value[k2] = 6'd10;
      wait_lane_edge(0, k2 + 40);
      code_before = u_lane0.code_history[k2 - 1];
      changed = -1;
      for (int n = k2; n < k2 + 40 && changed < 0; n++)
        if (u_lane0.code_history[n] != code_before || u_lane0.strobe_history[n]) changed = n;
      checks++;
      if (changed < 0) fail("lane 0: the test sample did not move the phase code");
      else begin
        $display("lane 0: sample launched after edge %0d moved pi_code from %0d to %0d at edge %0d", k2 - 1,
                 code_before, u_lane0.code_history[changed], changed);
        $display("FIGURE loop_latency_cycles %0d", changed - (k2 - 1));
        if (changed - (k2 - 1) > 12) fail($sformatf("timing loop latency %0d cycles", changed - (k2 - 1)));
        if (u_lane0.code_history[changed] != code_before - 8'd1 || !u_lane0.strobe_history[changed])
          fail("lane 0: the test sample did not step the code down with a strobe");
      end
    end
  endtask

  // Lane 0 measures the loop latency while the other lanes run their
  // directed cases against the reference, and then runs the combiner case
  // on its own combiner
  task automatic test_latency();
    int last;
    boot(1);
    u_lane0.direct = 1;
    lane_unchecked(0);
    csr_write(addr_lane(0, LANE_CTRL), lane_ctrl_value(0, 0, 1, 2, 4, 15, 0, 3));
    for (int lane = 1; lane < 4; lane++) reference_start(lane);
    release_lanes();
    fork
      begin
        latency_lane0();
        combiner_after_reset(0);
      end
      directed_levels(1);
      directed_loop(2);
      begin
        directed_combiner(3);
        directed_saturation(3);
      end
    join
    last = 0;
    for (int lane = 1; lane < 4; lane++) if (edge_index[lane] > last) last = edge_index[lane];
    for (int lane = 0; lane < 4; lane++) wait_lane_edge(lane, last + 300);
    wait_core(200);
    for (int lane = 0; lane < 4; lane++) begin
      reference_on[lane] = 0;
      reference_check(lane);
    end
    expect_no_drops();
  endtask

  //--------------------------------------------------------------------------
  // Slip and codeword length (R4)

  logic [63:0] slip_beats[0:3270];
  int slip_beat_count = 0;
  bit slip_compare = 0;

  always @(posedge core_clk) begin
    if (slip_compare && llr_tvalid === 1'b1 && llr_tready === 1'b1 && llr_tid == 0 && slip_beat_count < 3200) begin
      checks++;
      if ({llr_tlast, 3'b000, llr_tdata[59:0]} !== slip_beats[slip_beat_count])
        fail($sformatf("lane 0 beat %0d: %b %015h, model file %b %015h", slip_beat_count, llr_tlast,
                       llr_tdata[59:0], slip_beats[slip_beat_count][63], slip_beats[slip_beat_count][59:0]));
      slip_beat_count <= slip_beat_count + 1;
    end
  end

  // The port is stopped around the write, so every beat after it has the new length
  task automatic set_cw_beats_idle(int beats);
    u_stream.ready_low = 1;
    wait_core(8);
    csr_write(ADDR_STREAM_CTRL, beats);
    wait_core(4);
    #0.1;
    for (int lane = 0; lane < 4; lane++) lane_check[lane].set_length(beats, llr_tvalid === 1'b1 && llr_tid == lane);
    u_stream.ready_low = 0;
  endtask

  task automatic test_slip();
    int longest;
    boot(1);
    u_lane0.require("tests/cases/stream/lane0_slip7_cw20_beats.hex");
    $readmemh("tests/cases/stream/lane0_slip7_cw20_beats.hex", slip_beats);
    csr_write(ADDR_STREAM_CTRL, 20);
    csr_write(addr_slip(0), 7);
    csr_write(addr_slip(1), 40);
    csr_write(addr_slip(3), 3);
    csr_expect(addr_slip(0), 7, 32'hFFF);
    csr_expect(addr_slip(1), 40, 32'hFFF);
    lane_check[0].restart(0, 7);
    lane_check[1].restart(0, 40);
    lane_check[3].restart(0, 3);
    for (int lane = 0; lane < 4; lane++) lane_check[lane].cw_beats = 20;
    slip_compare = 1;
    u_stream.ready_percent = 90;
    release_lanes();

    // a slip in mid-stream
    wait_lane_edge(2, 3000);
    lane_check[2].expect_slip(13);
    csr_write(addr_slip(2), 13);
    wait_lane_edge(2, 3600);
    checks++;
    if (lane_check[2].slip_pending != 0) fail("lane 2: the slip of 13 was not seen");

    // CW_BEATS written below a running count ends that codeword with the next beat
    while (lane_check[0].beat_count < 9 || lane_check[0].beat_count > 15) @(posedge core_clk);
    longest = 0;
    u_stream.ready_low = 1;
    wait_core(8);
    for (int lane = 0; lane < 4; lane++)
      if (lane_check[lane].beat_count > longest) longest = lane_check[lane].beat_count;
    $display("running beat counts %0d %0d %0d %0d when CW_BEATS becomes 7", lane_check[0].beat_count,
             lane_check[1].beat_count, lane_check[2].beat_count, lane_check[3].beat_count);
    checks++;
    if (longest < 8) fail("no lane had a running count above the new length");
    slip_compare = 0;
    csr_write(ADDR_STREAM_CTRL, 7);
    wait_core(4);
    #0.1;
    for (int lane = 0; lane < 4; lane++) lane_check[lane].set_length(7, llr_tvalid === 1'b1 && llr_tid == lane);
    u_stream.ready_low = 0;
    wait_lane_edges(0, 1500);

    // zero acts as one
    set_cw_beats_idle(0);
    csr_expect(ADDR_STREAM_CTRL, 0, 32'h3FF);
    wait_lane_edges(0, 600);
    set_cw_beats_idle(1023);
    wait_lane_edges(0, 600);
    set_cw_beats_idle(20);
    wait_lane_edges(0, 1200);

    // a second slip on lane 0
    lane_check[0].expect_slip(5);
    csr_write(addr_slip(0), 5);
    wait_lane_edges(0, 600);
    checks++;
    if (lane_check[0].slip_pending != 0) fail("lane 0: the slip of 5 was not seen");
    drain(edge_index[0] + 200);
    expect_no_drops();
  endtask

  //--------------------------------------------------------------------------
  // Back-pressure, drops and skips (R5, R7, S1, S2)

  // DROP_N moves only when a window finds no whole slot. Window n reaches
  // the buffer about 107 lane cycles after its first symbol, at edge 32n + 107.
  task automatic watch_first_drops();
    logic [31:0] value;
    int start;
    int low;
    int high;
    while (edge_index[0] < 32 * 23 + 107) begin
      for (int lane = 0; lane < 4; lane++) begin
        start = edge_index[lane];
        csr_read(addr_drop(lane), value);
        low = 0;
        high = 0;
        for (int n = 21; n < 40; n++) begin
          if (32 * n + 107 + 24 <= start) low++;
          if (32 * n + 107 - 2 <= edge_index[lane]) high++;
        end
        checks++;
        if (value[15:0] < low || value[15:0] > high)
          fail($sformatf("lane %0d DROP %0d between edges %0d and %0d, expected %0d to %0d", lane,
                         value[15:0], start, edge_index[lane], low, high));
        if (value[31] !== (value[15:0] != 0))
          fail($sformatf("lane %0d drop flag %0b with count %0d", lane, value[31], value[15:0]));
      end
    end
  endtask

  // The first LLR of window n reaches the buffer's input register at lane edge 32n + 108
  function automatic int window_arrival(int n);
    return 32 * n + 108;
  endfunction

  // Windows that reached the buffer after lane edge first and at or before lane edge last
  function automatic int windows_arriving(int first, int last);
    int count;
    count = 0;
    for (int n = 0; window_arrival(n) <= last; n++) if (window_arrival(n) > first) count++;
    return count;
  endfunction

  // Newest window whose last LLR has reached the buffer by lane edge index
  function automatic int newest_window(int index);
    return index < 139 ? -1 : (index - 139) / 32;
  endfunction

  // Windows behind the lane that the port's stream is, once its gaps are decided
  function automatic int stream_lag(int lane);
    if (lane_check[lane].stream_front() < 0) return 0;
    return newest_window(edge_index[lane]) - lane_check[lane].stream_front() / 32;
  endfunction

  function automatic int modulo(int value, int period);
    return ((value % period) + period) % period;
  endfunction

  // Erasures that end the beat of a gap at port place after count windows.
  // Windows that make whole codewords leave none.
  function automatic int gap_erasures(int place, int count, int period);
    return modulo(-32 * count, period) == 0 ? 0 : (5 - place % 5) % 5;
  endfunction

  // Recovery bounds with the port back at full rate. A lane sends at most the
  // 135 beats of its 21 slots, one beat with erasures and the one already on
  // the port, and round robin gives it one beat in four cycles. The skip of
  // under 5N symbols runs at five a cycle, and 52 cycles cover the read
  // pipeline and the crossings. Once on live data, 21 windows drain at the
  // lane's share of 1.25 symbols a cycle less its own rate (up to 1.004 on the
  // fastest lane clock), 2,732 cycles, and we allow 68 more.
  function automatic int live_bound(int period);
    return 4 * (135 + 2) + (period - 1 + 4) / 5 + 52;
  endfunction

  function automatic int catch_bound(int period);
    return live_bound(period) + 2732 + 68;
  endfunction

  // Per lane, the cycles from rise (llr_tready back at full rate) to the beat
  // with the first symbol after the lane's gap number gap (none if gap < 0),
  // and to caught up. Both are -1 if not reached within catch_bound.
  task automatic recover(realtime rise, int gap, int period, output int live[4], output int caught[4]);
    bit waiting;
    for (int lane = 0; lane < 4; lane++) begin
      live[lane] = -1;
      caught[lane] = -1;
    end
    for (int cycle = 1; cycle <= catch_bound(period) + LOOKAHEAD; cycle++) begin
      @(posedge core_clk);
      waiting = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (live[lane] < 0 && gap >= 0 && lane_check[lane].gap_time.size() > gap)
          live[lane] = int'((lane_check[lane].gap_time[gap] - rise) / (core_period_ps / 1000.0) + 0.5);
        if (caught[lane] < 0 && (gap < 0 || live[lane] >= 0) && stream_lag(lane) <= 1) caught[lane] = cycle;
        if (caught[lane] < 0) waiting = 1;
      end
      if (!waiting) break;
    end
  endtask

  function automatic void check_recovery(int lane, string what, int gap, int period, int live, int caught);
    checks++;
    if (gap >= 0 && (live < 0 || live > live_bound(period)))
      fail($sformatf("lane %0d: live data %0d cycles after %s, bound %0d", lane, live, what, live_bound(period)));
    if (caught < 0 || caught > catch_bound(period))
      fail($sformatf("lane %0d: caught up %0d cycles after %s, bound %0d", lane, caught, what, catch_bound(period)));
  endfunction

  // A lane's gaps since clear_gaps against the rule. With 5N under one window
  // a jump of q' - q is (q' - q) div 32 dropped windows and a skip of
  // (q' - q) mod 32, which must be (e - 32 k) mod 5N for the e erasures that
  // end the split beat, none where the k windows are whole codewords. The
  // windows of all gaps must add up to DROP_N.
  task automatic check_short_gaps(int lane, string what, int drop_count, output int windows, output int longest);
    int jump;
    int period;
    int count;
    int skip;
    windows = 0;
    longest = 0;
    for (int i = 0; i < lane_check[lane].gap_from.size(); i++) begin
      jump = lane_check[lane].gap_to[i] - lane_check[lane].gap_from[i];
      period = lane_check[lane].gap_period[i];
      count = jump / 32;
      skip = jump % 32;
      checks++;
      if (period >= 32) begin
        fail($sformatf("lane %0d %s: gap %0d with 5N = %0d", lane, what, i, period));
        continue;
      end
      if (skip >= period || skip != modulo(lane_check[lane].gap_pads[i] - 32 * count, period))
        fail($sformatf("lane %0d %s: gap after symbol %0d skips %0d symbols after %0d windows and %0d erasures, 5N = %0d",
                       lane, what, lane_check[lane].gap_from[i] - 1, skip, count, lane_check[lane].gap_pads[i],
                       period));
      if (lane_check[lane].gap_pads[i] != gap_erasures(lane_check[lane].gap_place[i], count, period))
        fail($sformatf("lane %0d %s: %0d erasures at port place %0d after %0d windows, 5N = %0d", lane, what,
                       lane_check[lane].gap_pads[i], lane_check[lane].gap_place[i], count, period));
      windows += count;
      if (count > longest) longest = count;
    end
    expect_equal($sformatf("lane %0d DROP count %s against the gaps in the stream", lane, what), drop_count, windows);
  endtask

  // A stall of the port for the given lane cycles of lane 0, on buffers that
  // have drained, with 5N under one window: one gap per lane, of at least
  // min_windows windows, that matches DROP_N, then live data and caught up.
  task automatic short_stall(int beats, int lane_cycles, int min_windows, output int drop_count[4]);
    logic [31:0] value;
    int stall_end;
    int windows;
    int longest;
    int live[4];
    int caught[4];
    string what;
    realtime rise;
    what = $sformatf("the stall with CW_BEATS %0d", beats);
    set_cw_beats_idle(beats);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write(addr_drop(lane), 0);
      lane_check[lane].clear_gaps();
    end
    stall_end = edge_index[0] + lane_cycles;
    u_stream.ready_low = 1;
    wait_lane_edge(0, stall_end);
    @(posedge core_clk);
    u_stream.ready_low = 0;
    #0.5;
    rise = $realtime;
    recover(rise, 0, 5 * beats, live, caught);
    wait_core(LOOKAHEAD);
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(addr_drop(lane), value);
      drop_count[lane] = value[15:0];
      if (lane_check[lane].broken) begin
        fail($sformatf("lane %0d: %0d windows dropped in %s, and the stream broke the skip rule", lane, value[15:0],
                       what));
        continue;
      end
      check_short_gaps(lane, what, value[15:0], windows, longest);
      $display("lane %0d: %0d windows dropped in %s, %0d gaps, %0d erasures, live data after %0d cycles, caught up after %0d",
               lane, windows, what, lane_check[lane].gap_from.size(),
               lane_check[lane].gap_pads.size() > 0 ? lane_check[lane].gap_pads[0] : -1, live[lane], caught[lane]);
      checks++;
      if (lane_check[lane].gap_from.size() != 1 || longest < min_windows)
        fail($sformatf("lane %0d: %s left %0d gaps, the longest of %0d windows", lane, what,
                       lane_check[lane].gap_from.size(), longest));
      check_recovery(lane, what, 0, 5 * beats, live[lane], caught[lane]);
      expect_equal($sformatf("lane %0d drop flag after %s", lane, what), value[31], 1);
    end
  endtask

  // Design review row S2. Power-up as the integration notes give it, every
  // register at reset (CW_BEATS 100, 5N = 500), 1,000 cycles of streaming,
  // DROP_N cleared, then llr_tready low for 5,801 cycles and high for good.
  // The erasure-window buffer dropped 2,444 of the 724 windows that arrived
  // and caught up 22,768 cycles later. Each lane must lose at most the windows
  // that arrived during the stall and at least those less the 21 slots. Its
  // one gap must follow the windows buffered before the stall, and its skip
  // must be (e - 32 DROP_N) mod 5N for the e erasures of the split beat. Live
  // data must follow within 700 cycles and the lane must catch up within
  // 3,500.
  task automatic stall_5801();
    logic [31:0] value;
    int stall_first[4];
    int stall_last[4];
    int arrived[4];
    int drop_count[4];
    int live[4];
    int caught[4];
    int jump;
    int skip;
    int total_arrived;
    int total_dropped;
    realtime rise;

    boot();
    wait_core(1000);
    for (int lane = 0; lane < 4; lane++) csr_write(addr_drop(lane), 0);
    for (int lane = 0; lane < 4; lane++) csr_expect(addr_drop(lane), 0);
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (stream_lag(lane) > 1) fail($sformatf("lane %0d: %0d windows behind before the stall", lane, stream_lag(lane)));
      lane_check[lane].clear_gaps();
    end

    @(posedge core_clk);
    u_stream.ready_low = 1;
    #0.5;
    for (int lane = 0; lane < 4; lane++) stall_first[lane] = edge_index[lane];
    wait_core(5801);
    u_stream.ready_low = 0;
    #0.5;
    rise = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      stall_last[lane] = edge_index[lane];
      arrived[lane] = windows_arriving(stall_first[lane], stall_last[lane]);
    end
    recover(rise, 0, 500, live, caught);

    total_arrived = 0;
    total_dropped = 0;
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(addr_drop(lane), value);
      drop_count[lane] = value[15:0];
      total_arrived += arrived[lane];
      total_dropped += drop_count[lane];
      checks++;
      if (drop_count[lane] > arrived[lane] || drop_count[lane] < arrived[lane] - 21)
        fail($sformatf("lane %0d: DROP %0d after a stall in which %0d windows arrived (lane edges %0d to %0d)",
                       lane, drop_count[lane], arrived[lane], stall_first[lane], stall_last[lane]));
      expect_equal($sformatf("lane %0d drop flag after the stall", lane), value[31], drop_count[lane] != 0);
      checks++;
      if (lane_check[lane].broken || lane_check[lane].gap_from.size() != 1) begin
        fail($sformatf("lane %0d: %0d gaps in the stream after the stall%s", lane, lane_check[lane].gap_from.size(),
                       lane_check[lane].broken ? ", which broke the rule" : ""));
        continue;
      end
      jump = lane_check[lane].gap_to[0] - lane_check[lane].gap_from[0];
      skip = jump - 32 * drop_count[lane];
      checks++;
      if (skip < 0 || skip >= lane_check[lane].stride()
          || skip != modulo(lane_check[lane].gap_pads[0] - 32 * drop_count[lane], lane_check[lane].stride()))
        fail($sformatf("lane %0d: after symbol %0d the stream goes on at symbol %0d, a skip of %0d symbols after %0d windows dropped and %0d erasures, 5N = %0d",
                       lane, lane_check[lane].gap_from[0] - 1, lane_check[lane].gap_to[0], skip, drop_count[lane],
                       lane_check[lane].gap_pads[0], lane_check[lane].stride()));
      expect_equal($sformatf("lane %0d erasures of the gap after the stall", lane), lane_check[lane].gap_pads[0],
                   gap_erasures(lane_check[lane].gap_place[0], drop_count[lane], lane_check[lane].stride()));
      checks++;
      if (lane_check[lane].gap_from[0] / 32 <= newest_window(stall_first[lane]))
        fail($sformatf("lane %0d: the gap starts at window %0d, which was buffered before the stall", lane,
                       lane_check[lane].gap_from[0] / 32));
      check_recovery(lane, "the stall of 5801 cycles", 0, 500, live[lane], caught[lane]);
      $display("stall of 5801 cycles, lane %0d: %0d windows arrived, DROP %0d, gap after symbol %0d with %0d erasures, %0d symbols skipped, live data after %0d cycles (bound %0d), caught up after %0d (bound %0d)",
               lane, arrived[lane], drop_count[lane], lane_check[lane].gap_from[0] - 1, lane_check[lane].gap_pads[0],
               skip, live[lane], live_bound(500), caught[lane], catch_bound(500));
    end
    $display("stall of 5801 cycles: %0d windows arrived, DROP_0 to DROP_3 sum %0d", total_arrived, total_dropped);
    checks++;
    if (total_dropped > total_arrived) fail("the lanes lost more windows than arrived during the stall");
  endtask

  // Lane 0's dropped windows, from DROP_0 read back to back (about 10 lane
  // cycles a read) with no other register access. A window n's drop reaches
  // DROP_0 within DROP_SETTLE lane cycles of its first LLR's arrival: a read
  // that ended before the arrival cannot count it, and one that started
  // DROP_SETTLE cycles after it does. Between those two reads (at most 32
  // cycles apart) no other window's drop can show, so their difference is
  // the drop. Every read is then checked against the windows so found.
  localparam int DROP_SETTLE = 12;
  int poll_first[$];
  int poll_last[$];
  int poll_count[$];
  bit polling = 0;

  task automatic poll_drops();
    logic [31:0] value;
    int first;
    poll_first.delete();
    poll_last.delete();
    poll_count.delete();
    while (polling) begin
      first = edge_index[0];
      csr_read(addr_drop(0), value);
      poll_first.push_back(first);
      poll_last.push_back(edge_index[0]);
      poll_count.push_back(value[15:0]);
    end
  endtask

  // Windows 0 up to the result less one decided; -1 where the reads disagree
  function automatic int polled_drops(ref bit dropped[$]);
    int seen_before;
    int seen_after;
    int known;
    int counted;
    int possible;
    dropped.delete();
    for (int n = 0; ; n++) begin
      seen_before = 0;
      seen_after = -1;
      foreach (poll_first[j]) begin
        if (poll_last[j] < window_arrival(n)) seen_before = poll_count[j];
        if (seen_after < 0 && poll_first[j] > window_arrival(n) + DROP_SETTLE) seen_after = poll_count[j];
      end
      if (seen_after < 0) break;
      if (seen_after - seen_before != 0 && seen_after - seen_before != 1) return -1;
      dropped.push_back(seen_after != seen_before);
    end
    known = dropped.size();
    foreach (poll_first[j]) begin
      counted = 0;
      possible = 0;
      for (int n = 0; n < known; n++) begin
        if (!dropped[n]) continue;
        if (window_arrival(n) + DROP_SETTLE < poll_first[j]) counted++;
        if (window_arrival(n) <= poll_last[j]) possible++;
      end
      if (poll_last[j] < window_arrival(known) && (poll_count[j] < counted || poll_count[j] > possible)) return -1;
    end
    return known;
  endfunction

  // Gaps by the skip rule from window 0, as the stream model has them: port
  // place, symbols before and after, erasures and windows dropped. A gap
  // whose skip has not ended takes in the next run of drops, and one still
  // open at the end has -1 after.
  function automatic void rule_gaps(bit dropped[$], int period, ref int place[$], ref int from[$], ref int to[$],
                                    ref int pads[$], ref int count[$]);
    int length;
    int skip;
    int run;
    int last;
    length = 0;
    skip = 0;
    run = 0;
    place.delete();
    from.delete();
    to.delete();
    pads.delete();
    count.delete();
    foreach (dropped[w]) begin
      if (dropped[w]) begin
        run++;
        continue;
      end
      if (run > 0) begin
        if (to.size() > 0 && to[to.size() - 1] < 0) begin
          skip = modulo(skip - 32 * run, period);
          last = count.size() - 1;
          count[last] = count[last] + run;
        end else begin
          place.push_back(length);
          from.push_back(32 * (w - run));
          to.push_back(-1);
          pads.push_back(gap_erasures(length, run, period));
          count.push_back(run);
          length += pads[pads.size() - 1];
          skip = modulo(pads[pads.size() - 1] - 32 * run, period);
          if (skip == 0) to[to.size() - 1] = 32 * w;
        end
        run = 0;
      end
      if (skip >= 32) begin
        skip -= 32;
        continue;
      end
      if (skip > 0 || (to.size() > 0 && to[to.size() - 1] < 0)) to[to.size() - 1] = 32 * w + skip;
      length += 32 - skip;
      skip = 0;
    end
  endfunction

  // Skips that run into a later gap. At CW_BEATS 10 (5N = 50) two dropped
  // windows ask for a skip of 36 to 40 symbols, more than the next window, so
  // a further drop joins the gap. The port runs at 25 percent until lane 0's
  // edge CHAIN_EDGES, which drops windows in short runs between single
  // admitted ones. DROP_0 is read back to back to find lane 0's dropped
  // windows, and its gaps must be exactly those of the rule. A skip must wrap
  // from the later window's first symbol, also where a step of five symbols
  // would cross it, which the bench's seed meets at lane 0's gap 5.
  localparam int CHAIN_BEATS = 10;
  localparam int CHAIN_PERCENT = 25;
  localparam int CHAIN_EDGES = 4000;

  task automatic chained_skips();
    logic [31:0] value;
    bit dropped[$];
    int known;
    int place[$];
    int from[$];
    int to[$];
    int pads[$];
    int count[$];
    int compared;
    int chained;
    int lost;
    int live[4];
    int caught[4];
    realtime rise;
    set_cw_beats_idle(CHAIN_BEATS);
    for (int lane = 0; lane < 4; lane++) csr_write(addr_drop(lane), 0);
    u_stream.ready_percent = CHAIN_PERCENT;
    fork
      lane_reset(0, 8);
      lane_reset(1, 8);
      lane_reset(2, 8);
      lane_reset(3, 8);
    join
    for (int lane = 0; lane < 4; lane++) lane_check[lane].clear_gaps();
    polling = 1;
    fork
      poll_drops();
      begin
        wait_lane_edge(0, CHAIN_EDGES);
        u_stream.ready_percent = 100;
        @(posedge core_clk);
        #0.5;
        rise = $realtime;
        recover(rise, -1, 5 * CHAIN_BEATS, live, caught);
        wait_core(LOOKAHEAD);
        polling = 0;
      end
    join

    known = polled_drops(dropped);
    checks++;
    if (known < 0) begin
      fail("lane 0: the reads of DROP_0 fit no set of dropped windows");
      return;
    end
    rule_gaps(dropped, 5 * CHAIN_BEATS, place, from, to, pads, count);
    compared = 0;
    chained = 0;
    foreach (from[i]) begin
      if (to[i] < 0 || to[i] + LOOKAHEAD >= 32 * known) break;
      checks++;
      if (i >= lane_check[0].gap_from.size() || lane_check[0].gap_place[i] != place[i]
          || lane_check[0].gap_from[i] != from[i] || lane_check[0].gap_to[i] != to[i] || lane_check[0].gap_pads[i] != pads[i]) begin
        fail($sformatf("lane 0 gap %0d at CW_BEATS %0d: the rule gives port place %0d, symbol %0d then %0d erasures then symbol %0d, for %0d windows dropped; the stream shows %0s",
                       i, CHAIN_BEATS, place[i], from[i] - 1, pads[i], to[i], count[i], i >= lane_check[0].gap_from.size() ? "no gap" :
                       $sformatf("port place %0d, symbol %0d then %0d erasures then symbol %0d (its beat taken at %0t)",
                                 lane_check[0].gap_place[i], lane_check[0].gap_from[i] - 1, lane_check[0].gap_pads[i],
                                 lane_check[0].gap_to[i], lane_check[0].gap_time[i])));
        break;
      end
      compared++;
      if (to[i] - from[i] != 32 * count[i] + modulo(pads[i] - 32 * count[i], 5 * CHAIN_BEATS)) chained++;
    end
    lost = 0;
    foreach (dropped[n]) lost += dropped[n];
    csr_read(addr_drop(0), value);
    expect_equal("lane 0 DROP count against the windows found by reading it", value[15:0], lost);
    $display("lane 0 at CW_BEATS %0d: %0d windows decided, %0d dropped in %0d gaps, %0d compared, %0d of them with a skip run into a later gap",
             CHAIN_BEATS, known, lost, from.size(), compared, chained);
    checks++;
    if (compared < 5 || chained < 2) fail($sformatf("lane 0: %0d gaps compared, %0d chained", compared, chained));
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(addr_drop(lane), value);
      lost = 0;
      foreach (lane_check[lane].gap_from[i]) lost += lane_check[lane].gap_to[i] - lane_check[lane].gap_from[i];
      checks++;
      if (32 * value[15:0] > lost)
        fail($sformatf("lane %0d: DROP %0d at CW_BEATS %0d but %0d symbols lost", lane, value[15:0], CHAIN_BEATS, lost));
      check_recovery(lane, "the slow port with chained skips", -1, 5 * CHAIN_BEATS, live[lane], caught[lane]);
      csr_write(addr_drop(lane), 0);
    end
  endtask

  // Five dropped windows are eight codewords at CW_BEATS 4, so the count asks
  // for no skip, and the stream must go on at the next window's first symbol
  // with no erasures, also where the gap falls inside a beat. A stall of 23
  // windows on drained buffers drops four to six windows on each lane, and
  // longer ones follow until some lane has met a run of five inside a beat.
  task automatic whole_codeword_gaps();
    int drop_count[4];
    int met;
    int split;
    u_stream.ready_percent = 100;
    fork
      lane_reset(0, 8);
      lane_reset(1, 8);
      lane_reset(2, 8);
      lane_reset(3, 8);
    join
    wait_all_lanes(600);
    met = 0;
    split = 0;
    for (int length = 23; length <= 26 && split == 0; length++) begin
      short_stall(4, 32 * length, 1, drop_count);
      for (int lane = 0; lane < 4; lane++) begin
        if (drop_count[lane] != 5 || lane_check[lane].gap_from.size() != 1) continue;
        met++;
        if (lane_check[lane].gap_place[0] % 5 != 0) split++;
        checks++;
        if (lane_check[lane].gap_pads[0] != 0 || lane_check[lane].gap_to[0] != lane_check[lane].gap_from[0] + 160)
          fail($sformatf("lane %0d: five windows dropped at CW_BEATS 4, port place %0d, symbol %0d then %0d erasures then symbol %0d, where symbol %0d belongs",
                         lane, lane_check[lane].gap_place[0], lane_check[lane].gap_from[0] - 1,
                         lane_check[lane].gap_pads[0], lane_check[lane].gap_to[0], lane_check[lane].gap_from[0] + 160));
      end
    end
    $display("stalls at CW_BEATS 4: %0d lane stalls dropped exactly five windows, %0d of them inside a beat", met, split);
    checks++;
    if (split == 0) fail("no stall at CW_BEATS 4 dropped exactly five windows inside a beat");
  endtask

  task automatic test_drops();
    logic [31:0] value;
    int drop_count[4];
    int gaps_before[4];
    int windows;
    int longest;
    int live[4];
    int caught[4];
    realtime rise;

    stall_5801();

    // a second power-up, with the port stopped so that no beat meets the new checkers
    u_stream.ready_low = 1;
    wait_core(8);
    finish_streams();
    boot(1);
    u_stream.lqm_clear();
    u_stream.lqm_beats = LQM_BEATS_DEFAULT;
    u_stream.lqm_thresh = LQM_THRESH_DEFAULT;
    csr_write(ADDR_STREAM_CTRL, 3);
    for (int lane = 0; lane < 4; lane++) lane_check[lane].cw_beats = 3;
    release_lanes();

    // A long stall from the start fills the 21 slots and drops the windows
    // after them, one gap with 5N = 15
    wait_all_lanes(32 * 21 + 40);
    watch_first_drops();
    wait_all_lanes(1500);

    // a port a little slower than the lanes drops windows between admitted ones
    for (int lane = 0; lane < 4; lane++) gaps_before[lane] = lane_check[lane].gaps;
    u_stream.ready_low = 0;
    u_stream.ready_percent = 70;
    wait_all_lanes(3000);
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (lane_check[lane].first_gap_sequence != 32 * 21)
        fail($sformatf("lane %0d: first gap after symbol %0d, expected after window 20", lane,
                       lane_check[lane].first_gap_sequence - 1));
    end

    // drain, then the counters against the stream
    u_stream.ready_percent = 100;
    @(posedge core_clk);
    #0.5;
    rise = $realtime;
    recover(rise, -1, 15, live, caught);
    wait_core(300);
    for (int lane = 0; lane < 4; lane++) begin
      csr_read(addr_drop(lane), value);
      check_short_gaps(lane, "with 5N = 15", value[15:0], windows, longest);
      $display("lane %0d: %0d windows dropped in %0d gaps, the longest %0d, %0d erasures, %0d windows shown, caught up after %0d cycles",
               lane, windows, lane_check[lane].gaps, longest, lane_check[lane].erasures, lane_check[lane].real_windows,
               caught[lane]);
      check_recovery(lane, "the slow port", -1, 15, live[lane], caught[lane]);
      checks++;
      if (lane_check[lane].last_window < (edge_index[lane] - 200) / 32)
        fail($sformatf("lane %0d: stream still behind at window %0d", lane, lane_check[lane].last_window));
      if (lane_check[lane].gaps - gaps_before[lane] < 3)
        fail($sformatf("lane %0d: the slow port left only %0d gaps between admitted windows", lane,
                       lane_check[lane].gaps - gaps_before[lane]));
      if (lane_check[lane].erasures == 0) fail($sformatf("lane %0d: no gap split a beat", lane));
      expect_equal($sformatf("lane %0d drop flag", lane), value[31], 1);
      csr_write(addr_drop(lane), 0);
      csr_expect(addr_drop(lane), 0, 32'h8000_FFFF);
    end

    // CW_BEATS goes from 3 to 5 while the port is stopped, and a stall of 38
    // windows on drained buffers then drops about seventeen in a row, one gap
    // with 5N = 25; then 30 windows with CW_BEATS 4, 5N = 20.
    short_stall(5, 32 * 38, 15, drop_count);
    short_stall(4, 32 * 30, 7, drop_count);

    // the link-quality periods over streams with gaps and erasures
    for (int lane = 0; lane < 4; lane++) check_lqm(lane);

    chained_skips();
    alarm_drops();
    whole_codeword_gaps();
  endtask

  //--------------------------------------------------------------------------
  // Lane resets (R6, R9, codeword completion)

  // The reset asserts at edge 32m + offset, so the lanes together cover
  // every lane cycle of a window, the Gray count's six-cycle update included.
  task automatic lane_reset_sweep(int lane, int rounds, int shift);
    int target;
    for (int round = 0; round < rounds; round++) begin
      target = 32 * (10 + round % 3) + (4 * round + lane + shift) % 32;
      wait_lane_edge(lane, target);
      lane_reset(lane, 8);
      lane_checked(lane);
    end
  endtask

  // A long lane reset with accesses to every group during it and just after
  task automatic lane_reset_accesses(int lane);
    logic [31:0] value;
    logic [1:0] response;
    int other;
    other = (lane + 1) % 4;
    wait_lane_edges(lane, 1);
    #0.45;
    lane_rst_n[lane] = 0;
    lane_check[lane].lane_reset($realtime);
    wait_reg(8);
    csr_expect(ADDR_RESET_STATUS, 1 << lane, 32'h1F);
    csr_expect(addr_lane(lane, LEVEL_STATUS), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(addr_lane(lane, WINDOW_STATUS), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(addr_lane(lane, TAP_STATUS), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(addr_lane(lane, LOOP_STATUS), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(addr_lane(lane, TAP_SEL), 0);
    csr_expect(addr_lane(lane, TAP_SEL), 0, 32'hF);
    csr_read(addr_lane(other, WINDOW_STATUS), value);
    csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
    csr_expect(ADDR_SCRATCH, 0);
    wait_lane_edges(lane, 20);
    #0.45;
    lane_rst_n[lane] = 1;

    // a stale snapshot in the first cycle after would show the old window count
    u_csr.read(addr_lane(lane, WINDOW_STATUS), value, response);
    checks++;
    if (response === RESP_OKAY && value !== 0)
      fail($sformatf("lane %0d WINDOW_STATUS %0d just after its reset", lane, value));
    if (response === RESP_SLVERR && value !== 0) fail("SLVERR with data");
    if (response !== RESP_OKAY && response !== RESP_SLVERR) fail($sformatf("response %0d", response));
    wait_reg(40);
    read_tap_after_select(lane, 0, 0);
    csr_write(addr_lane(lane, TAP_SEL), 1);
    lane_checked(lane);
  endtask

  task automatic read_tap_after_select(int lane, int tap, int want);
    logic [31:0] value;
    csr_read(addr_lane(lane, TAP_STATUS), value);
    expect_equal($sformatf("lane %0d TAP_STATUS of tap %0d", lane, tap), $signed(value), want);
  endtask

  task automatic test_lane_reset(int shift);
    boot();
    u_stream.ready_percent = 90;
    wait_all_lanes(400);
    fork
      lane_reset_sweep(0, 8, shift);
      lane_reset_sweep(1, 8, shift);
      lane_reset_sweep(2, 8, shift);
      lane_reset_sweep(3, 8, shift);
    join
    wait_all_lanes(330);
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_status(lane);
      lane_reset_accesses(lane);
      wait_lane_edge(lane, 200);
    end
    wait_all_lanes(700);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d restarts, %0d completion beats", lane, lane_check[lane].restarts,
               lane_check[lane].completion_beats);
      checks++;
      if (lane_check[lane].restarts < 6) fail($sformatf("lane %0d restarted %0d times after 9 resets", lane,
                                                        lane_check[lane].restarts));
      if (lane_check[lane].last_window < 10) fail($sformatf("lane %0d stream stalled after its resets", lane));
    end
    checks++;
    if (lane_check[0].completion_beats + lane_check[1].completion_beats == 0)
      fail("no lane reset fell inside a codeword");
    expect_no_drops();
    alarm_lane_resets();
  endtask

  //--------------------------------------------------------------------------
  // Core resets (R6, R9)

  int assert_edge[4];
  int release_edge[4];

  task automatic core_reset_checked(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) assert_edge[lane] = edge_index[lane];
    wait_core(cycles);
    #0.3;
    core_rst_n = 1;
    for (int lane = 0; lane < 4; lane++) release_edge[lane] = edge_index[lane];
    core_restarted();
  endtask

  // The first window after the reset is the first one that reached the buffer after it
  task automatic check_restart_windows();
    int arrival;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_check[lane].first_window < 0) @(posedge core_clk);
      arrival = 32 * lane_check[lane].first_window + 107;
      checks++;
      if (arrival < assert_edge[lane] - 4 || arrival > release_edge[lane] + 96)
        fail($sformatf("lane %0d restarted at window %0d (edge %0d) for a core reset at edges %0d to %0d", lane,
                       lane_check[lane].first_window, arrival, assert_edge[lane], release_edge[lane]));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    boot();
    u_stream.ready_percent = 90;
    wait_all_lanes(500);

    // Lane 0 sees the reset in every cycle of its 32-cycle window, and so in
    // every cycle of its Gray count update. The other lanes fall where they may.
    for (int round = 0; round < 32; round++) begin
      wait_core(200);
      while ((edge_index[0] % 32) != round) wait_lane_edges(0, 1);
      core_reset_checked(8);
      check_restart_windows();
    end

    // a long core reset with accesses to every group
    alarm_pattern(4'h5, 20'h0_7777);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) assert_edge[lane] = edge_index[lane];
    wait_reg(4);
    csr_expect(ADDR_RESET_STATUS, 32'h10, 32'h1F);
    csr_expect(ADDR_STREAM_CTRL, 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(ADDR_STREAM_CTRL, 5, RESP_SLVERR);
    csr_write(addr_slip(1), 9, RESP_SLVERR);
    csr_expect(addr_drop(2), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(addr_lqm_low(3), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(addr_lqm_mag(0), 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_expect(ADDR_LQM_CTRL, 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(ADDR_SCRATCH, 32'h5A5A_0001);
    csr_expect(ADDR_SCRATCH, 32'h5A5A_0001);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_write(addr_lane(1, TAP_SEL), 1);
    csr_read(addr_lane(2, WINDOW_STATUS), value);
    csr_expect(ADDR_LQM_ALARM, 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(ADDR_LQM_ALARM, 32'hF, RESP_SLVERR);
    csr_expect(ADDR_LQM_ALARM_LIMIT, 0, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(ADDR_LQM_ALARM_LIMIT, 32'h3, RESP_SLVERR);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    for (int lane = 0; lane < 4; lane++) release_edge[lane] = edge_index[lane];
    core_restarted();

    // the first write after the reset is refused or done, never half
    u_csr.write(ADDR_LQM_CTRL, {11'd0, 5'd6, 16'd999}, 4'hF, response);
    csr_read(ADDR_LQM_CTRL, value);
    checks++;
    if (response === RESP_OKAY) begin
      if (value[20:0] !== {5'd6, 16'd999}) fail($sformatf("LQM_CTRL %08h after an OKAY write", value));
    end else if (response === RESP_SLVERR) begin
      if (value[20:0] !== {5'd4, 16'd1000}) fail($sformatf("LQM_CTRL %08h after a refused write", value));
    end else fail("no response to the first write after the core reset");
    csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
    csr_expect(addr_slip(1), 0, 32'hFFF);
    csr_expect(ADDR_RESET_STATUS, 0, 32'h1F);
    limit_expect(ALARM_LIMIT_DEFAULT);
    alarm_expect(0);
    check_restart_windows();
    wait_core(1500);
    expect_no_drops();
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (lane_check[lane].real_windows < 40) fail($sformatf("lane %0d: %0d windows", lane,
                                                             lane_check[lane].real_windows));
    end
    alarm_core_reset();
  endtask

  //--------------------------------------------------------------------------
  // Register resets (R8, R9)

  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] frozen_level;
    logic [31:0] frozen_loop;
    logic [1:0] response;
    int moved;

    boot();
    u_stream.ready_percent = 95;
    wait_all_lanes(300);

    // configurations that the registers will no longer show
    csr_write(addr_lane(0, TAP_SEL), 2);
    lane_check[1].alternate = 1;
    csr_write(addr_lane(1, LANE_CTRL), lane_ctrl_value(1, 1, 1, 2, 4, 12, 0, 4));
    lane_unchecked(2);
    csr_write(addr_lane(2, LANE_CTRL), lane_ctrl_value(0, 0, 0, 2, 4, 12, 0, 3));
    lane_unchecked(3);
    csr_write(addr_lane(3, FIXED_TAPS), fixed_taps_value(5, 100, 10));
    csr_write(addr_lane(3, TAP_SEL), 0);
    csr_write(ADDR_SCRATCH, 32'hCAFE_F00D);
    wait_reg(40);
    read_tap_after_select(0, 2, 0);
    read_tap_after_select(3, 0, 5);
    csr_read(addr_lane(2, LEVEL_STATUS), frozen_level);
    csr_read(addr_lane(2, LOOP_STATUS), frozen_loop);
    wait_all_lanes(1500);
    csr_expect(addr_lane(2, LEVEL_STATUS), frozen_level);
    csr_expect(addr_lane(2, LOOP_STATUS), frozen_loop);
    checks++;
    if (lane_check[1].alternate_symbols == 0) fail("lane 1: LLR_SHIFT = 4 never reached the stream");

    // register reset alone, then no register write at all
    reg_reset(8);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_SCRATCH, 0);
    csr_expect(addr_lane(1, LANE_CTRL), LANE_CTRL_DEFAULT);
    csr_expect(addr_lane(3, FIXED_TAPS), FIXED_TAPS_DEFAULT);
    csr_expect(addr_lane(0, TAP_SEL), 1, 32'hF);
    wait_reg(40);
    read_tap_after_select(0, 1, 128);
    read_tap_after_select(3, 1, 128);
    wait_lane_edges(1, 300);
    lane_check[1].alternate = 0;
    wait_lane_edges(2, 1200);
    moved = 0;
    csr_read(addr_lane(2, LEVEL_STATUS), value);
    if (value != frozen_level) moved++;
    csr_read(addr_lane(2, LOOP_STATUS), value);
    if (value != frozen_loop) moved++;
    checks++;
    if (moved < 2) fail("lane 2: adaptation or the timing loop stayed off after the register reset");

    // lanes 2 and 3 restart on the default configuration and follow the model again
    fork
      lane_reset(2, 8);
      lane_reset(3, 8);
    join
    lane_checked(2);
    lane_checked(3);

    // register resets at every offset of the bridge handshakes
    for (int round = 0; round < 10; round++) begin
      csr_write(addr_lane(0, TAP_SEL), 0);
      csr_write(addr_lane(2, TAP_SEL), 2);
      csr_write(ADDR_SCRATCH, round + 1);
      wait_reg(40);
      read_tap_after_select(0, 0, 0);
      wait_reg(round);
      if (round % 2 == 0) begin
        reg_reset(8, 0.37 * (round % 4));
        u_csr.read(ADDR_SCRATCH, value, response);
      end else begin
        fork
          reg_reset(8 + round, 0.37 * (round % 4));
          begin
            wait_reg(3);
            u_csr.read(ADDR_SCRATCH, value, response);
          end
        join
      end
      checks++;
      if (response !== RESP_OKAY || value !== 0)
        fail($sformatf("first read after the register reset: response %0d, SCRATCH %08h", response, value));
      wait_reg(40);
      read_tap_after_select(0, 1, 128);
      read_tap_after_select(2, 1, 128);
    end
    check_lane_status(0);
    wait_lane_edges(3, 600);
    expect_no_drops();
    for (int lane = 0; lane < 4; lane++) begin
      checks++;
      if (lane_check[lane].last_window < 10) fail($sformatf("lane %0d: stream stopped", lane));
    end
    alarm_reg_resets();
  endtask

  //--------------------------------------------------------------------------
  // All resets together from a random state

  task automatic random_traffic(int cycles);
    int lane;
    for (int i = 0; i < 4; i++) begin
      lane_unchecked(i);
      lane_check[i].check_last = 0;
    end
    repeat (12) begin
      lane = $urandom % 4;
      case ($urandom % 8)
        0: csr_write(addr_lane(lane, LANE_CTRL), $urandom & 32'h007F_F777);
        1: csr_write(addr_lane(lane, FIXED_TAPS), fixed_taps_value($urandom % 64 - 32, 90 + $urandom % 60,
                                                                      $urandom % 64 - 32));
        2: csr_write(addr_lane(lane, TAP_LOAD), {12'd0, 4'(3 + $urandom % 9), 6'd0, 10'($urandom)});
        3: csr_write(addr_lane(lane, LEVEL_LOAD), {16'd0, 8'(10 + $urandom % 20), 8'(20 + $urandom % 40)});
        4: csr_write(ADDR_STREAM_CTRL, 1 + $urandom % 200);
        5: csr_write(addr_slip(lane), $urandom % 100);
        6: csr_write(ADDR_LQM_CTRL, $urandom & 32'h001F_FFFF);
        default: csr_write(addr_lane(lane, TAP_SEL), $urandom % 16);
      endcase
      u_stream.ready_percent = 20 + $urandom % 81;
      wait_core(cycles / 12);
    end
  endtask

  task automatic check_defaults();
    logic [31:0] value;
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_RESET_STATUS, 0, 32'h1F);
    csr_expect(ADDR_SCRATCH, 0);
    csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
    csr_expect(ADDR_LQM_CTRL, {LQM_THRESH_DEFAULT[4:0], 16'(LQM_BEATS_DEFAULT)}, 32'h1F_FFFF);
    limit_expect(ALARM_LIMIT_DEFAULT);
    alarm_expect(0);
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(addr_slip(lane), 0, 32'hFFF);
      csr_expect(addr_drop(lane), 0, 32'h8000_FFFF);
      csr_expect(addr_lqm_low(lane), 0);
      csr_expect(addr_lqm_mag(lane), 0);
      csr_expect(addr_lane(lane, LANE_CTRL), LANE_CTRL_DEFAULT, 32'h007F_F777);
      csr_expect(addr_lane(lane, FIXED_TAPS), FIXED_TAPS_DEFAULT, 32'h3FFF_FFFF);
      csr_expect(addr_lane(lane, TAP_SEL), 1, 32'hF);
      csr_read(addr_lane(lane, TAP_STATUS), value);
      expect_equal($sformatf("lane %0d TAP_STATUS after the resets", lane), value, 128);
      check_lane_status(lane);
    end
  endtask

  task automatic resets_together(int core_extra, int reg_extra, int lane_extra);
    lane_rst_n = '0;
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) lane_check[lane].lane_reset($realtime);
    fork
      begin
        wait_core(8 + core_extra);
        #0.3;
        core_rst_n = 1;
        core_restarted();
      end
      begin
        wait_reg(8 + reg_extra);
        #0.3;
        reg_rst_n = 1;
      end
      begin
        wait_lane_edges(0, 8 + lane_extra);
        #0.45;
        lane_rst_n[0] = 1;
      end
      begin
        wait_lane_edges(1, 8 + lane_extra);
        #0.45;
        lane_rst_n[1] = 1;
      end
      begin
        wait_lane_edges(2, 8);
        #0.45;
        lane_rst_n[2] = 1;
      end
      begin
        wait_lane_edges(3, 8 + 2 * lane_extra);
        #0.45;
        lane_rst_n[3] = 1;
      end
    join
    for (int lane = 0; lane < 4; lane++) begin
      lane_checked(lane);
      lane_check[lane].check_last = 1;
    end
    u_stream.ready_percent = 95;
  endtask

  task automatic test_resets_together();
    boot();
    u_stream.ready_percent = 90;
    wait_all_lanes(300);
    random_traffic(2400);
    #(0.001 * ($urandom % 1000));
    resets_together(0, 0, 0);
    wait_all_lanes(160);
    check_defaults();
    wait_all_lanes(900);
    for (int lane = 0; lane < 4; lane++) expect_equal($sformatf("lane %0d first window", lane),
                                                      lane_check[lane].first_window, 0);
    random_traffic(2400);
    #(0.001 * ($urandom % 1000));
    resets_together(1 + $urandom % 40, 1 + $urandom % 20, 1 + $urandom % 30);
    wait_all_lanes(160);
    check_defaults();
    wait_all_lanes(1200);
    for (int lane = 0; lane < 4; lane++) expect_equal($sformatf("lane %0d first window", lane),
                                                      lane_check[lane].first_window, 0);
    expect_no_drops();
  endtask

  //--------------------------------------------------------------------------
  // Register port with every group, strobes, collisions and unmapped addresses

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped[12];

    // The lanes stay in reset while the port alone is exercised
    boot(1);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_RESET_STATUS, 32'h0F, 32'h1F);

    // reset values of every group
    csr_expect(ADDR_SCRATCH, 0);
    csr_expect(ADDR_STREAM_CTRL, CW_BEATS_DEFAULT, 32'h3FF);
    csr_expect(ADDR_LQM_CTRL, {LQM_THRESH_DEFAULT[4:0], 16'(LQM_BEATS_DEFAULT)}, 32'h1F_FFFF);
    csr_expect(ADDR_LQM_ALARM_LIMIT, 32'(ALARM_LIMIT_DEFAULT));
    csr_expect(ADDR_LQM_ALARM, 0);
    for (int lane = 0; lane < 4; lane++) begin
      csr_expect(addr_slip(lane), 0, 32'hFFF);
      csr_expect(addr_drop(lane), 0, 32'h8000_FFFF);
      csr_expect(addr_lane(lane, FIXED_TAPS), FIXED_TAPS_DEFAULT, 32'h3FFF_FFFF);
      csr_expect(addr_lane(lane, TAP_SEL), 1, 32'hF);
      if (lane != 3) csr_expect(addr_lane(lane, LANE_CTRL), LANE_CTRL_DEFAULT, 32'h007F_F777);
    end

    // byte strobes
    csr_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    csr_write(ADDR_SCRATCH, 32'h1234_5678, RESP_OKAY, 4'b0101);
    csr_expect(ADDR_SCRATCH, 32'hFF34_FF78);
    csr_write(ADDR_SCRATCH, 32'hA5A5_A5A5, RESP_OKAY, 4'b1000);
    csr_expect(ADDR_SCRATCH, 32'hA534_FF78);
    csr_write(ADDR_SCRATCH, 32'h0000_0000, RESP_OKAY, 4'b0000);
    csr_expect(ADDR_SCRATCH, 32'hA534_FF78);
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd21, 16'd37});
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd2, 16'hFF22}, RESP_OKAY, 4'b0001);
    csr_expect(ADDR_LQM_CTRL, {5'd21, 16'h0022}, 32'h1F_FFFF);
    csr_write(addr_lane(3, TAP_SEL), 32'hFFFF_FF03, RESP_OKAY, 4'b0010);
    csr_expect(addr_lane(3, TAP_SEL), 1, 32'hF);
    csr_write(addr_lane(3, TAP_SEL), 32'hFFFF_FF03, RESP_OKAY, 4'b0001);
    csr_expect(addr_lane(3, TAP_SEL), 3, 32'hF);
    alarm_registers();

    // write data a few cycles after its address
    u_csr.write(ADDR_SCRATCH, 32'h0BAD_BEEF, 4'hF, write_response, 3);
    expect_equal("split write response", write_response, RESP_OKAY);
    csr_expect(ADDR_SCRATCH, 32'h0BAD_BEEF);

    // a read and a write of one address in one cycle, where the read sees the write
    u_csr.write_and_read(ADDR_SCRATCH, 32'h1357_9BDF, ADDR_SCRATCH, write_response, value, read_response);
    expect_equal("collision write response", write_response, RESP_OKAY);
    expect_equal("collision read response", read_response, RESP_OKAY);
    expect_equal("collision read of SCRATCH", value, 32'h1357_9BDF);
    u_csr.write_and_read(ADDR_LQM_CTRL, {11'd0, 5'd21, 16'd36}, ADDR_LQM_CTRL, write_response, value,
                         read_response);
    expect_equal("collision read of LQM_CTRL", value & 32'h1F_FFFF, {5'd21, 16'd36});
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd21, 16'd37});
    u_csr.write_and_read(addr_lane(3, FIXED_TAPS), fixed_taps_value(3, 110, -4), addr_lane(3, FIXED_TAPS),
                         write_response, value, read_response);
    expect_equal("collision read of FIXED_TAPS", value & 32'h3FFF_FFFF, fixed_taps_value(3, 110, -4));
    u_csr.write_and_read(ADDR_SCRATCH, 32'h2468_ACE0, addr_slip(2), write_response, value, read_response);
    expect_equal("read beside a write", value & 32'hFFF, 0);
    csr_expect(ADDR_SCRATCH, 32'h2468_ACE0);

    // responses wait for their ready
    u_csr.response_hold = 3;
    csr_write(ADDR_SCRATCH, 32'h3C3C_5A5A);
    csr_expect(ADDR_SCRATCH, 32'h3C3C_5A5A);
    csr_write(ADDR_SCRATCH, 32'h2468_ACE0);
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd21, 16'd37});
    csr_expect(ADDR_LQM_CTRL, {5'd21, 16'd37}, 32'h1F_FFFF);
    u_csr.response_hold = 0;

    // unmapped addresses read zero and ignore writes
    unmapped = '{12'h00C, 12'h0FC, 12'h130, 12'h134, 12'h13C, 12'h160, 12'h200, 12'h414, 12'h43C,
                 12'h450, 12'h5FC, 12'hFFC};
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF);
      csr_expect(unmapped[i], 0);
    end
    csr_expect(ADDR_SCRATCH, 32'h2468_ACE0);

    // read-only registers ignore writes
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_write(ADDR_RESET_STATUS, 32'h10);
    csr_expect(ADDR_RESET_STATUS, 32'h0F, 32'h1F);

    // traffic, with lane 3 frozen
    csr_write(ADDR_LQM_CTRL, {11'd0, 5'd21, 16'd37});
    u_stream.lqm_beats = 37;
    u_stream.lqm_thresh = 21;
    lane_unchecked(3);
    csr_write(addr_lane(3, LANE_CTRL), lane_ctrl_value(0, 0, 1, 2, 4, 12, 0, 3));
    release_lanes();
    u_stream.ready_percent = 85;
    wait_reg(8);
    csr_expect(ADDR_RESET_STATUS, 0, 32'h1F);

    // loads back to back on the frozen lane, neither of them lost
    csr_write(addr_lane(3, TAP_LOAD), {12'd0, 4'd4, 6'd0, 10'h355});
    csr_write(addr_lane(3, TAP_LOAD), {12'd0, 4'd6, 6'd0, 10'h0AA});
    csr_write(addr_lane(3, LEVEL_LOAD), {16'd0, 8'd7, 8'd44});
    csr_expect(addr_lane(3, TAP_LOAD), {12'd0, 4'd6, 6'd0, 10'h0AA}, 32'h000F_03FF);
    csr_expect(addr_lane(3, LEVEL_LOAD), {16'd0, 8'd7, 8'd44}, 32'hFFFF);
    wait_reg(20);
    read_tap(3, 4, value);
    expect_equal("lane 3 tap 4", value, 32'hFFFF_FF55);
    read_tap(3, 6, value);
    expect_equal("lane 3 tap 6", value, 32'h0000_00AA);

    csr_expect(addr_lane(3, LEVEL_STATUS), {16'd0, 8'd7, 8'd44});

    // status of the model lanes, link quality and slip read-back
    wait_all_lanes(2400);
    for (int lane = 0; lane < 3; lane++) check_lane_status(lane);
    csr_write(addr_slip(3), 12'hABC);
    csr_expect(addr_slip(3), 12'hABC, 32'hFFF);
    for (int lane = 0; lane < 3; lane++) check_lqm(lane);
    expect_no_drops();
    alarm_clears();

    // every tap index of every lane shows its own value
    for (int lane = 0; lane < 4; lane++) tap_index_sweep(lane);
  endtask

  // Programmed and loaded taps that differ from each other, read through
  // every index, and indices past the taps show zero
  task automatic tap_index_sweep(int lane);
    logic [31:0] value;
    int want;
    lane_unchecked(lane);
    csr_write(addr_lane(lane, LANE_CTRL), lane_ctrl_value(0, 0, 1, 2, 4, 12, 0, 3));
    csr_write(addr_lane(lane, FIXED_TAPS), fixed_taps_value(5 + lane, 100 + lane, -9 - lane));
    for (int tap = 3; tap < taps_used; tap++)
      csr_write(addr_lane(lane, TAP_LOAD), {12'd0, 4'(tap), 6'd0, 10'(37 * tap - 200 + lane)});
    wait_reg(20);
    for (int tap = 0; tap < 16; tap++) begin
      read_tap(lane, tap, value);
      case (tap)
        0: want = 5 + lane;
        1: want = 100 + lane;
        2: want = -9 - lane;
        default: want = tap < taps_used ? 37 * tap - 200 + lane : 0;
      endcase
      expect_equal($sformatf("lane %0d tap %0d", lane, tap), $signed(value), want);
    end
  endtask

  //--------------------------------------------------------------------------
  // Run selection, watchdog and verdict

  initial begin
    lane_rst_n = '0;
    core_rst_n = 0;
    reg_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    case (test_name)
      "workload": test_workload();
      "adapt": test_adapt();
      "timing": test_timing();
      "latency": test_latency();
      "slip": test_slip();
      "drops": test_drops();
      "lane_reset": test_lane_reset(seed % 4);
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "resets_together": test_resets_together();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    verdict();
  end

  // A hang in the design must still end the run with a verdict
  initial begin
    #(60us);
    fail($sformatf("watchdog: test %s still running", test_name));
    verdict();
  end

  task automatic verdict();
    finish_streams();
    for (int lane = 0; lane < 4; lane++)
      $display("lane %0d: %0d beats, %0d codewords, %0d windows, the last %0d to %0d, %0d gaps, %0d erasures", lane,
               lane_check[lane].beats_total, lane_check[lane].tlast_total, lane_check[lane].real_windows,
               lane_check[lane].first_window, lane_check[lane].last_window, lane_check[lane].gaps,
               lane_check[lane].erasures);
    $display("test %s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
