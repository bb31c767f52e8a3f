// Core-domain registers of the register file
//
// The registers sit on core_clk and are written and read from reg_clk over
// timed paths. reg_clk is core_clk divided by two with its rising edges on
// every other core edge, so a reg_clk flop holds its value for two core cycles.
// The register file raises write_request for one reg_clk cycle with the
// address and data already stable, and we write at the first core edge that
// sees it high, one core period after the reg edge. Reads go the other way:
// read_data is a mux of core flops that the register file samples one core
// period after their launch. Both are ordinary single-cycle paths between the
// two related clocks.
module sod_core_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // From the register file on reg_clk
  input  logic         write_request,
  input  logic [5:0]   word_offset,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic [31:0]  read_data,

  // Stream and monitor controls
  output logic [9:0]   cw_beats,
  output logic [15:0]  lqm_beats,
  output logic [4:0]   lqm_thresh,
  output logic [47:0]  slip_value,
  output logic [3:0]   slip_start,
  input  logic [3:0]   drop_event,
  input  logic [127:0] lqm_low,
  input  logic [127:0] lqm_mag,
  output logic [19:0]  alarm_limit,
  input  logic [3:0]   alarm_set
);

  localparam logic [5:0] STREAM_CTRL = 6'h00;
  localparam logic [5:0] LQM_CTRL = 6'h01;
  localparam logic [5:0] ALARM_LIMIT = 6'h02;
  localparam logic [5:0] ALARM = 6'h03;
  localparam logic [5:0] SLIP_BASE = 6'h04;
  localparam logic [5:0] DROP_BASE = 6'h08;
  localparam logic [5:0] LQM_BASE = 6'h10;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  // Write strobe
  // write_seen follows write_request on every core edge without a reset, so
  // neither reset can turn an old request into a write.
  logic write_seen;
  logic write_now;

  always_ff @(posedge core_clk) begin
    write_seen <= write_request;
  end

  assign write_now = write_request & ~write_seen & (|write_strobe);

  // Control registers
  logic [31:0] stream_ctrl_word;
  logic [31:0] lqm_ctrl_word;
  // The reserved bits of the merged words are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] stream_ctrl_next;
  logic [31:0] lqm_ctrl_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stream_ctrl_word = {22'd0, cw_beats};
  assign lqm_ctrl_word = {11'd0, lqm_thresh, lqm_beats};
  assign stream_ctrl_next = merge_bytes(stream_ctrl_word, write_data, write_strobe);
  assign lqm_ctrl_next = merge_bytes(lqm_ctrl_word, write_data, write_strobe);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cw_beats   <= 10'd100;
      lqm_beats  <= 16'd1000;
      lqm_thresh <= 5'd4;
    end else begin
      if (write_now & (word_offset == STREAM_CTRL)) begin
        cw_beats <= stream_ctrl_next[9:0];
      end
      if (write_now & (word_offset == LQM_CTRL)) begin
        lqm_beats  <= lqm_ctrl_next[15:0];
        lqm_thresh <= lqm_ctrl_next[20:16];
      end
    end
  end

  // Link-quality alarm
  // A period end in the cycle of a clearing write sets its bit after the
  // clear, so no alarm is lost.
  logic [3:0]  alarm;
  logic [3:0]  alarm_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] alarm_limit_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign alarm_limit_next = merge_bytes({12'd0, alarm_limit}, write_data, write_strobe);
  assign alarm_clear = (write_now & (word_offset == ALARM) & write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alarm_limit <= 20'hFFFFF;
      alarm       <= 4'd0;
    end else begin
      if (write_now & (word_offset == ALARM_LIMIT)) begin
        alarm_limit <= alarm_limit_next[19:0];
      end
      alarm <= (alarm & ~alarm_clear) | alarm_set;
    end
  end

  // Slip and drop registers per lane
  // A drop event in the cycle of a clearing write counts after the clear, so
  // no dropped window goes uncounted.
  logic [15:0] drop_count [4];
  logic [3:0]  drop_flag;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] slip_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        write_slip;
    logic        clear_drop;

    assign slip_next = merge_bytes({20'd0, slip_value[12 * n +: 12]}, write_data, write_strobe);
    assign write_slip = write_now & (word_offset == SLIP_BASE + 6'(n));
    assign clear_drop = write_now & (word_offset == DROP_BASE + 6'(n));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slip_value[12 * n +: 12] <= 12'd0;
        slip_start[n]            <= 1'b0;
        drop_count[n]            <= 16'd0;
        drop_flag[n]             <= 1'b0;
      end else begin
        slip_start[n] <= write_slip;
        if (write_slip) begin
          slip_value[12 * n +: 12] <= slip_next[11:0];
        end
        if (clear_drop) begin
          drop_count[n] <= {15'd0, drop_event[n]};
          drop_flag[n]  <= drop_event[n];
        end else if (drop_event[n]) begin
          if (drop_count[n] != 16'hFFFF) begin
            drop_count[n] <= drop_count[n] + 16'd1;
          end
          drop_flag[n] <= 1'b1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    read_data = 32'd0;
    if (word_offset == STREAM_CTRL) begin
      read_data = stream_ctrl_word;
    end
    if (word_offset == LQM_CTRL) begin
      read_data = lqm_ctrl_word;
    end
    if (word_offset == ALARM_LIMIT) begin
      read_data = {12'd0, alarm_limit};
    end
    if (word_offset == ALARM) begin
      read_data = {28'd0, alarm};
    end
    for (int n = 0; n < 4; n++) begin
      if (word_offset == SLIP_BASE + 6'(n)) begin
        read_data = {20'd0, slip_value[12 * n +: 12]};
      end
      if (word_offset == DROP_BASE + 6'(n)) begin
        read_data = {drop_flag[n], 15'd0, drop_count[n]};
      end
      if (word_offset == LQM_BASE + 6'(2 * n)) begin
        read_data = lqm_low[32 * n +: 32];
      end
      if (word_offset == LQM_BASE + 6'(2 * n + 1)) begin
        read_data = lqm_mag[32 * n +: 32];
      end
    end
  end

endmodule
