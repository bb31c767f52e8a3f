`timescale 1ns/1ps
// AXI4-Lite master of the register port, with the port's handshake rules
module sod_axil_master
  import sod_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  localparam int TIMEOUT = 400;

  bit enable = 0;
  int response_hold = 0;
  int reset_edges = 0;
  int writes_open = 0;
  int reads_open = 0;

  initial begin
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;
  end

  // Handshake rules
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
    if (enable) begin
      if (reset_edges >= 3 && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0))
        fail("a register port ready is high during the register reset");
      if (reset_edges >= 3 && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0))
        fail("a register response is valid during the register reset");
      if (reset_edges == 0 && csr_awready !== csr_wready)
        fail($sformatf("csr_awready %b and csr_wready %b differ", csr_awready, csr_wready));
      if (reset_edges == 0 && csr_awready === 1'b1 && !(csr_awvalid && csr_wvalid))
        fail("csr_awready high without both write valids");
      if (reset_edges == 0 && csr_bvalid === 1'b1 && writes_open == 0)
        fail("csr_bvalid without a write");
      if (reset_edges == 0 && csr_rvalid === 1'b1 && reads_open == 0)
        fail("csr_rvalid without a read");
    end
  end

  task automatic drive_edge();
    @(posedge reg_clk);
    #0.2;
  endtask

  task automatic wait_handshake(input bit is_read);
    int waited;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (is_read ? csr_arvalid && csr_arready === 1'b1 : csr_awvalid && csr_awready === 1'b1 && csr_wready === 1'b1)
        break;
      if (++waited > TIMEOUT) begin
        fail($sformatf("register port: %s not accepted", is_read ? "read address" : "write"));
        break;
      end
    end
  endtask

  task automatic write_address_data(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int gap);
    drive_edge();
    csr_awvalid = 1;
    csr_awaddr = address;
    csr_bready = response_hold == 0;
    if (gap > 0) begin
      repeat (gap) drive_edge();
    end
    csr_wvalid = 1;
    csr_wdata = data;
    csr_wstrb = strobe;
    wait_handshake(0);
    writes_open++;
    #0.2;
    csr_awvalid = 0;
    csr_wvalid = 0;
  endtask

  task automatic write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    response = 2'bxx;
    forever begin
      @(posedge reg_clk);
      if (csr_bvalid === 1'b1) break;
      if (++waited > TIMEOUT) begin
        fail("register port: no write response");
        break;
      end
    end
    if (!csr_bready) hold_write_response();
    response = csr_bresp;
    #0.2;
    writes_open--;
    csr_bready = 0;
  endtask

  // With response_hold set, the master keeps its ready low for that many
  // cycles after the response appears, and the response must stay put.
  task automatic hold_write_response();
    logic [1:0] held;
    held = csr_bresp;
    repeat (response_hold) begin
      @(posedge reg_clk);
      checks++;
      if (csr_bvalid !== 1'b1 || csr_bresp !== held) fail("write response changed before csr_bready");
    end
    #0.2;
    csr_bready = 1;
    @(posedge reg_clk);
  endtask

  task automatic hold_read_data();
    logic [31:0] held;
    logic [1:0] held_response;
    held = csr_rdata;
    held_response = csr_rresp;
    repeat (response_hold) begin
      @(posedge reg_clk);
      checks++;
      if (csr_rvalid !== 1'b1 || csr_rdata !== held || csr_rresp !== held_response)
        fail("read data changed before csr_rready");
    end
    #0.2;
    csr_rready = 1;
    @(posedge reg_clk);
  endtask

  task automatic read_data(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    forever begin
      @(posedge reg_clk);
      if (csr_rvalid === 1'b1) break;
      if (++waited > TIMEOUT) begin
        fail("register port: no read data");
        break;
      end
    end
    if (!csr_rready) hold_read_data();
    data = csr_rdata;
    response = csr_rresp;
    #0.2;
    reads_open--;
    csr_rready = 0;
  endtask

  // Write address and data together (or the data gap cycles later), then the response
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int gap = 0);
    write_address_data(address, data, strobe, gap);
    write_response(response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    drive_edge();
    csr_arvalid = 1;
    csr_araddr = address;
    csr_rready = response_hold == 0;
    wait_handshake(1);
    reads_open++;
    #0.2;
    csr_arvalid = 0;
    read_data(data, response);
  endtask

  // A write and a read presented in the same cycle
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] write_value,
                                input logic [11:0] read_address, output logic [1:0] write_result,
                                output logic [31:0] read_value, output logic [1:0] read_result);
    logic [1:0] response_w;
    logic [1:0] response_r;
    logic [31:0] value;
    drive_edge();
    csr_awvalid = 1;
    csr_awaddr = write_address;
    csr_wvalid = 1;
    csr_wdata = write_value;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    csr_arvalid = 1;
    csr_araddr = read_address;
    csr_rready = 1;
    fork
      begin
        wait_handshake(0);
        writes_open++;
        #0.2;
        csr_awvalid = 0;
        csr_wvalid = 0;
        write_response(response_w);
      end
      begin
        wait_handshake(1);
        reads_open++;
        #0.2;
        csr_arvalid = 0;
        read_data(value, response_r);
      end
    join
    write_result = response_w;
    read_value = value;
    read_result = response_r;
  endtask

endmodule
