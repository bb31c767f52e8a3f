`timescale 1ns/1ps
// Quad from an all-X start, every reset at its minimum length, then a few register accesses
module sod_quad_four_state;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1000;
  localparam int TIMEOUT = 200;

  // Clocks
  // The lane clocks run a few ps apart from the core clock and from each
  // other, so their crossings see every phase.
  logic [3:0] lane_clk = '0;
  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;

  initial begin
    #0.130;
    forever #0.500 lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #0.270;
    forever #0.501 lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #0.410;
    forever #0.499 lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #0.630;
    forever #0.503 lane_clk[3] = ~lane_clk[3];
  end

  // reg_clk rises on every other core_clk rising edge, in the same time step.
  initial begin
    forever begin
      #0.5 core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #0.5 core_clk = 1'b0;
    end
  end

  // Ports
  logic [3:0]  lane_rst_n = '0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [5:0]  adc_sample [4];
  logic [7:0]  pi_code [4];
  logic [3:0]  pi_strobe;
  logic        llr_tvalid;
  logic        llr_tready = 1'b0;
  logic [63:0] llr_tdata;
  logic [1:0]  llr_tid;
  logic        llr_tlast;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b1;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b1;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic [47:0] scan_out;

  sod_quad dut (
    .lane0_clk       (lane_clk[0]),
    .lane1_clk       (lane_clk[1]),
    .lane2_clk       (lane_clk[2]),
    .lane3_clk       (lane_clk[3]),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane0_adc_sample(adc_sample[0]),
    .lane1_adc_sample(adc_sample[1]),
    .lane2_adc_sample(adc_sample[2]),
    .lane3_adc_sample(adc_sample[3]),
    .lane0_pi_code   (pi_code[0]),
    .lane1_pi_code   (pi_code[1]),
    .lane2_pi_code   (pi_code[2]),
    .lane3_pi_code   (pi_code[3]),
    .lane0_pi_strobe (pi_strobe[0]),
    .lane1_pi_strobe (pi_strobe[1]),
    .lane2_pi_strobe (pi_strobe[2]),
    .lane3_pi_strobe (pi_strobe[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .llr_tvalid      (llr_tvalid),
    .llr_tready      (llr_tready),
    .llr_tdata       (llr_tdata),
    .llr_tid         (llr_tid),
    .llr_tlast       (llr_tlast),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (48'd0),
    .scan_out        (scan_out)
  );

  // Resets, each held low from the start for its minimum length
  logic [3:0] lane_released = '0;
  logic       core_released = 1'b0;
  logic       reg_released = 1'b0;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    integer seed = 11 + n;

    initial begin
      adc_sample[n] = '0;
      repeat (RESET_CYCLES) @(posedge lane_clk[n]);
      @(negedge lane_clk[n]);
      lane_rst_n[n] = 1'b1;
      lane_released[n] = 1'b1;
      $display("four_state: lane%0d_rst_n released at %0.3f ns", n, $realtime);
    end

    always @(negedge lane_clk[n]) begin
      adc_sample[n] <= $random(seed);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("four_state: core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("four_state: reg_rst_n released at %0.3f ns", $realtime);
  end

  // Stream sink, ready three cycles in four
  integer ready_seed = 5;

  always @(negedge core_clk) begin
    llr_tready <= ($random(ready_seed) & 3) != 0;
  end

  // Register accesses
  int accesses = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_awready !== 1'b1 && waited < TIMEOUT);
    @(negedge reg_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    while (csr_bvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("four_state: write to 0x%03h got no response", address);
    end else begin
      accesses++;
    end
  endtask

  task automatic read(input logic [11:0] address);
    int waited;
    @(negedge reg_clk);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_arready !== 1'b1 && waited < TIMEOUT);
    @(negedge reg_clk);
    csr_arvalid = 1'b0;
    while (csr_rvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("four_state: read of 0x%03h got no response", address);
    end else begin
      accesses++;
    end
  endtask

  initial begin
    wait (reg_released && core_released && lane_released == 4'hf);
    repeat (4) @(posedge reg_clk);
    read(12'h000);
    write(12'h008, 32'h5a5a_0ff0);
    read(12'h008);
    read(12'h004);
    read(12'h100);
    write(12'h104, 32'h0004_0010);
    read(12'h120);
    read(12'h140);
    for (int n = 0; n < 4; n++) begin
      read(12'h448 + 12'h100 * n);
    end
    write(12'h400, 32'h0030_c417);
    read(12'h400);
    read(12'h7fc);
    $display("four_state: %0d register accesses answered", accesses);
  end

  // Checks, mid-cycle in each domain after its reset is released
  `include "four_state_check.svh"

  for (genvar n = 0; n < 4; n++) begin : g_lane_check
    always @(negedge lane_clk[n]) begin
      if (lane_released[n]) begin
        check(n, $sformatf("lane%0d_pi_strobe", n), ^pi_strobe[n]);
        check(4 + n, $sformatf("lane%0d_pi_code", n), ^pi_code[n]);
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_released) begin
      check(8, "llr_tvalid", ^llr_tvalid);
      check(9, "llr_tlast", ^llr_tlast);
      check(10, "llr_tdata[63:60]", ^llr_tdata[63:60]);
      if (llr_tvalid === 1'b1) begin
        check(11, "llr_tdata while llr_tvalid", ^llr_tdata);
        check(12, "llr_tid while llr_tvalid", ^llr_tid);
        valid_samples[0] = valid_samples[0] + 1;
      end
    end
    if (core_released && reg_released && lane_released == 4'hf) begin
      check(13, "scan_out", ^scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_released) begin
      check(14, "csr_awready", ^csr_awready);
      check(15, "csr_wready", ^csr_wready);
      check(16, "csr_arready", ^csr_arready);
      check(17, "csr_bvalid", ^csr_bvalid);
      check(18, "csr_rvalid", ^csr_rvalid);
      check(19, "csr_bresp", ^csr_bresp);
      check(20, "csr_rresp", ^csr_rresp);
      if (csr_rvalid === 1'b1) begin
        check(21, "csr_rdata while csr_rvalid", ^csr_rdata);
      end
    end
  end

  initial begin
    wait (core_released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("four_state: %0d core cycles with llr_tvalid high", valid_samples[0]);
    finish_check();
  end

endmodule
