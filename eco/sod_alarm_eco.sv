// Link-quality alarm, as the cells that the ECO adds to the routed quad
//
// The inputs are the QN outputs of registers that the quad already has, and the
// nets at the D pins of the four kinds of register-file flops whose next state
// changes. The new D values are the old ones ORed with the cases that release
// 1.1 adds, so the cells of 1.0.1 all keep their function. The monitor's period
// end and low count are formed again here from its registers, because its own
// sums have no net of their own in the routed netlist.
module sod_alarm_eco (
  input  logic        core_clk,

  // Core domain, as QN
  input  logic        core_reset_qn,
  input  logic        core_write_qn,
  input  logic        write_seen_qn,
  input  logic [5:0]  word_offset_qn,
  input  logic [3:0]  write_strobe_qn,
  input  logic [19:0] write_data_qn,
  input  logic        sum_valid_qn,
  input  logic [1:0]  sum_lane_qn,
  input  logic [3:0]  sum_low_qn,
  input  logic [79:0] low_count_qn,
  input  logic [63:0] period_beats_qn,
  input  logic [15:0] lqm_beats_qn,

  // Register domain, as QN
  input  logic        reg_reset_qn,
  input  logic        write_execute_qn,
  input  logic        read_execute_qn,
  input  logic [3:0]  block_qn,
  input  logic        core_in_reset_qn,

  // Register-file D pins, before and after
  input  logic        core_write_old,
  input  logic        bresp_old,
  input  logic        rresp_old,
  input  logic [19:0] rdata_old,
  output logic        core_write_new,
  output logic        bresp_new,
  output logic        rresp_new,
  output logic [19:0] rdata_new
);

  // Register values
  logic        core_rst_n;
  logic        write_request;
  logic        write_seen;
  logic [5:0]  word_offset;
  logic [3:0]  write_strobe;
  logic [19:0] write_data;
  logic        sum_valid;
  logic [1:0]  sum_lane;
  logic [3:0]  sum_low;
  logic [15:0] lqm_beats;
  logic        reg_rst_n;
  logic        write_execute;
  logic        read_execute;
  logic [3:0]  block;
  logic        core_in_reset;

  assign core_rst_n = ~core_reset_qn;
  assign write_request = ~core_write_qn;
  assign write_seen = ~write_seen_qn;
  assign word_offset = ~word_offset_qn;
  assign write_strobe = ~write_strobe_qn;
  assign write_data = ~write_data_qn;
  assign sum_valid = ~sum_valid_qn;
  assign sum_lane = ~sum_lane_qn;
  assign sum_low = ~sum_low_qn;
  assign lqm_beats = ~lqm_beats_qn;
  assign reg_rst_n = ~reg_reset_qn;
  assign write_execute = ~write_execute_qn;
  assign read_execute = ~read_execute_qn;
  assign block = ~block_qn;
  assign core_in_reset = ~core_in_reset_qn;

  // Period end of the lane in the sum stage
  logic [15:0] period_beats;
  logic [19:0] low_count;
  logic        period_end;
  logic [19:0] lane_low;

  assign period_beats = ~period_beats_qn[16 * sum_lane +: 16];
  assign low_count = ~low_count_qn[20 * sum_lane +: 20];
  assign period_end = ({1'b0, period_beats} + 17'd1) >= {1'b0, lqm_beats};
  assign lane_low = low_count + {16'd0, sum_low};

  // Limit and alarm registers
  logic        write_now;
  logic [19:0] alarm_limit;
  logic [3:0]  alarm;
  logic [3:0]  alarm_set;
  logic [3:0]  alarm_clear;

  assign write_now = write_request & ~write_seen & (|write_strobe);

  always_comb begin
    alarm_set = 4'd0;
    alarm_set[sum_lane] = sum_valid & period_end & (lane_low > alarm_limit);
  end

  assign alarm_clear = (write_now & (word_offset == 6'h03) & write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alarm_limit <= 20'hFFFFF;
      alarm       <= 4'd0;
    end else begin
      if (write_now & (word_offset == 6'h02) & write_strobe[0]) begin
        alarm_limit[7:0] <= write_data[7:0];
      end
      if (write_now & (word_offset == 6'h02) & write_strobe[1]) begin
        alarm_limit[15:8] <= write_data[15:8];
      end
      if (write_now & (word_offset == 6'h02) & write_strobe[2]) begin
        alarm_limit[19:16] <= write_data[19:16];
      end
      alarm <= (alarm & ~alarm_clear) | alarm_set;
    end
  end

  // Register-file responses to the two new core registers
  logic        new_register;
  logic [19:0] read_value;

  assign new_register = reg_rst_n & (block == 4'h1) & (word_offset[5:1] == 5'b00001);
  assign read_value = word_offset[0] ? {16'd0, alarm} : alarm_limit;
  assign core_write_new = core_write_old | (new_register & write_execute & ~core_in_reset);
  assign bresp_new = bresp_old | (new_register & write_execute & core_in_reset);
  assign rresp_new = rresp_old | (new_register & read_execute & core_in_reset);
  assign rdata_new = rdata_old | ({20{new_register & read_execute & ~core_in_reset}} & read_value);

endmodule
