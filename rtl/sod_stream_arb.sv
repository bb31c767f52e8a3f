// Round-robin arbiter of the four lanes' beats onto the LLR stream port.
// The port register takes a new beat in the cycle its beat is transferred. A skid
// register behind it holds the beat accepted while the port stalls, so the lanes'
// ready depends only on registers here and llr_tready never reaches the buffers.
module sod_stream_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   beat_valid,
  input  logic [239:0] beat_data,
  input  logic [3:0]   beat_last,
  output logic [3:0]   beat_ready,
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
  logic        accept_last;

  assign accept = |grant & !skid_valid;

  always_comb begin
    accept_data = 60'd0;
    for (int lane = 0; lane < 4; lane++) begin
      accept_data = accept_data | (beat_data[60 * lane +: 60] & {60{grant[lane]}});
    end
  end

  assign accept_last = |(beat_last & grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd0;
    end else if (accept) begin
      last_lane <= grant_lane;
    end
  end

  // Port and skid registers
  logic        port_valid;
  logic [59:0] port_data;
  logic [1:0]  port_lane;
  logic        port_last;
  logic        port_load;
  logic [59:0] skid_data;
  logic [1:0]  skid_lane;
  logic        skid_last;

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
        port_last <= skid_last;
      end else if (accept) begin
        port_lane <= grant_lane;
        port_last <= accept_last;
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
      skid_last <= accept_last;
    end
  end

  assign llr_tvalid = port_valid;
  assign llr_tdata = {4'd0, port_data};
  assign llr_tid = port_lane;
  assign llr_tlast = port_last;

endmodule
