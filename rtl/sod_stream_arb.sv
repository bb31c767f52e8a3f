// Round-robin arbiter of the four lanes' beats onto the LLR stream port.
// The port register takes a new beat in the cycle its beat is transferred. A skid
// register behind it holds the beat accepted while the port stalls, so the lanes'
// ready depends only on registers here and llr_tready never reaches the buffers.
// The arbiter counts each lane's beats and decides llr_tlast as a beat enters the
// port register, so a beat waiting in the skid follows the current length.
module sod_stream_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   cw_beats,
  input  logic [3:0]   beat_valid,
  input  logic [239:0] beat_data,
  output logic [3:0]   beat_ready,
  output logic [3:0]   codeword_open,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [63:0]  llr_tdata,
  output logic [1:0]   llr_tid,
  output logic         llr_tlast
);

  // Grant to the first lane with a beat after the last lane served
  logic [1:0] last_lane;
  logic [3:0] grant;
  logic [1:0] grant_lane;
  logic       skid_valid;
  logic [1:0] skid_lane;

  always_comb begin
    grant = 4'd0;
    grant_lane = last_lane;
    for (int step = 4; step >= 1; step--) begin
      if (beat_valid[last_lane + 2'(step)]) begin
        grant = 4'd0;
        grant[last_lane + 2'(step)] = 1'b1;
        grant_lane = last_lane + 2'(step);
      end
    end
  end

  assign beat_ready = grant & {4{!skid_valid}};

  // Accepted beat
  logic        accept;
  logic [59:0] accept_data;

  assign accept = |grant & !skid_valid;

  always_comb begin
    accept_data = 60'd0;
    for (int lane = 0; lane < 4; lane++) begin
      accept_data = accept_data | (beat_data[60 * lane +: 60] & {60{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd0;
    end else if (accept) begin
      last_lane <= grant_lane;
    end
  end

  // Port and skid state
  logic        port_valid;
  logic [59:0] port_data;
  logic [1:0]  port_lane;
  logic        port_last;
  logic        port_load;
  logic [59:0] skid_data;

  // Beat counts
  // A lane's count covers the beats of its open codeword and moves when a beat is
  // accepted, and a CW_BEATS at or below it ends the codeword with the next beat.
  // A beat waiting in the skid keeps the count it was accepted at, and while it
  // waits we decide its lane's count again every cycle from that, so the beat
  // follows a length written in the meantime. Its lane shows an open codeword
  // until the beat has reached the port, and llr_tready stays out of the counts.
  logic [9:0] skid_count;
  logic       skid_ends;
  logic [9:0] skid_next;
  logic [9:0] beat_count [4];
  logic [3:0] count_ends;
  logic [9:0] grant_count;
  logic       grant_ends;

  assign skid_ends = ({1'b0, skid_count} + 11'd1) >= {1'b0, cw_beats};
  assign skid_next = skid_ends ? 10'd0 : skid_count + 10'd1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    logic [9:0] count;
    logic       skid_holds;

    assign beat_count[lane] = count;
    assign count_ends[lane] = ({1'b0, count} + 11'd1) >= {1'b0, cw_beats};
    assign skid_holds = skid_valid & (skid_lane == 2'(lane));
    assign codeword_open[lane] = (count != 10'd0) | skid_holds;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 10'd0;
      end else if (accept & grant[lane]) begin
        count <= count_ends[lane] ? 10'd0 : count + 10'd1;
      end else if (skid_holds) begin
        count <= skid_next;
      end
    end
  end

  always_comb begin
    grant_count = 10'd0;
    for (int lane = 0; lane < 4; lane++) begin
      grant_count = grant_count | (beat_count[lane] & {10{grant[lane]}});
    end
  end

  assign grant_ends = |(count_ends & grant);

  // Port and skid registers
  assign port_load = !port_valid | llr_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_lane <= 2'd0;
      port_last <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid | accept;
      if (skid_valid) begin
        port_lane <= skid_lane;
        port_last <= skid_ends;
      end else if (accept) begin
        port_lane <= grant_lane;
        port_last <= grant_ends;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (skid_valid) begin
        port_data <= skid_data;
      end else if (accept) begin
        port_data <= accept_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= accept_data;
      skid_lane <= grant_lane;
      skid_count <= grant_count;
    end
  end

  assign llr_tvalid = port_valid;
  assign llr_tdata = {4'd0, port_data};
  assign llr_tid = port_lane;
  assign llr_tlast = port_last;

endmodule
