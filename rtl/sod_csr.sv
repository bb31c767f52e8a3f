// AXI4-Lite register file on reg_clk
//
// One transaction runs at a time through accept, execute and response states,
// and a write that is fully presented wins over a read presented with it. Every
// port output is a flop, because the 900 ps port budgets leave no time for logic
// on either side. Execute decodes the registered address, answers SLVERR for a
// domain in reset, and writes the reg-domain registers, the core registers or a
// lane bridge.
module sod_csr (
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // AXI4-Lite slave
  input  logic          csr_awvalid,
  output logic          csr_awready,
  // Registers are whole words, so the byte offset in bits 1:0 is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          csr_wvalid,
  output logic          csr_wready,
  input  logic [31:0]   csr_wdata,
  input  logic [3:0]    csr_wstrb,
  output logic          csr_bvalid,
  input  logic          csr_bready,
  output logic [1:0]    csr_bresp,
  input  logic          csr_arvalid,
  output logic          csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          csr_rvalid,
  input  logic          csr_rready,
  output logic [31:0]   csr_rdata,
  output logic [1:0]    csr_rresp,

  // Shared register offset and write data
  output logic [5:0]    word_offset,
  output logic [31:0]   write_data,
  output logic [3:0]    write_strobe,

  // Core registers
  input  logic          core_rst_n,
  output logic          core_write,
  input  logic [31:0]   core_read_data,

  // Lane bridges
  output logic [3:0]    lane_write,
  input  logic [127:0]  lane_read_data,
  input  logic [3:0]    lane_load_busy,
  input  logic [3:0]    lane_ready
);

  localparam logic [31:0] ID_VALUE = 32'h534F_4401;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_EXECUTE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic [9:0] word_address;

  // Core reset state
  // The synchronized core reset is a core_clk flop, so we sample it here over
  // an ordinary timed path instead of a synchronizer.
  logic core_in_reset;

  always_ff @(posedge reg_clk) begin
    core_in_reset <= ~core_rst_n;
  end

  // Address decode
  logic [1:0] lane;
  logic [5:0] offset;
  logic       reg_block;
  logic       core_block;
  logic       core_listed;
  logic       lane_block;
  logic       lane_status;
  logic       target_error;

  assign lane = word_address[7:6];
  assign offset = word_address[5:0];
  assign word_offset = offset;
  assign reg_block = word_address[9:6] == 4'h0;
  assign core_block = word_address[9:6] == 4'h1;
  assign lane_block = word_address[9:8] == 2'b01;

  always_comb begin
    core_listed = 1'b0;
    if (core_block) begin
      core_listed = (offset <= 6'h03) | (offset[5:2] == 4'h1) | (offset[5:2] == 4'h2)
                  | (offset[5:3] == 3'b010);
    end
  end

  assign lane_status = lane_block & (offset[5:2] == 4'h4);
  assign target_error = (core_listed & core_in_reset) | (lane_status & ~lane_ready[lane]);

  // Load writes wait until the previous load of that lane has been delivered
  logic write_stall;
  logic write_go;

  assign write_stall = lane_block & lane_load_busy[lane] & (|write_strobe);
  assign write_go = (state == WRITE_EXECUTE) & ~write_stall;

  always_comb begin
    lane_write = 4'd0;
    lane_write[lane] = write_go & lane_block;
  end

  // Reg-domain registers
  logic [31:0] scratch;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      scratch <= 32'd0;
    end else if (write_go & reg_block & (offset == 6'h02)) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          scratch[8 * b +: 8] <= write_data[8 * b +: 8];
        end
      end
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (reg_block) begin
      case (offset)
        6'h00:   read_data = ID_VALUE;
        6'h01:   read_data = {27'd0, core_in_reset, ~lane_ready};
        6'h02:   read_data = scratch;
        default: read_data = 32'd0;
      endcase
    end else if (core_block) begin
      read_data = core_read_data;
    end else if (lane_block) begin
      read_data = lane_read_data[32 * lane +: 32];
    end
    if (target_error) begin
      read_data = 32'd0;
    end
  end

  // Transaction sequence
  // The address and write data need no reset, since every transaction loads
  // them before execute reads them.
  always_ff @(posedge reg_clk) begin
    if (state == WRITE_ACCEPT) begin
      word_address <= csr_awaddr[11:2];
      write_data   <= csr_wdata;
      write_strobe <= csr_wstrb;
    end else if (state == READ_ACCEPT) begin
      word_address <= csr_araddr[11:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state       <= IDLE;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_arready <= 1'b0;
      csr_bvalid  <= 1'b0;
      csr_bresp   <= OKAY;
      csr_rvalid  <= 1'b0;
      csr_rresp   <= OKAY;
      csr_rdata   <= 32'd0;
      core_write  <= 1'b0;
    end else begin
      core_write <= 1'b0;
      case (state)
        IDLE: begin
          if (csr_awvalid & csr_wvalid) begin
            csr_awready <= 1'b1;
            csr_wready  <= 1'b1;
            state       <= WRITE_ACCEPT;
          end else if (csr_arvalid) begin
            csr_arready <= 1'b1;
            state       <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          csr_awready <= 1'b0;
          csr_wready  <= 1'b0;
          state       <= WRITE_EXECUTE;
        end

        WRITE_EXECUTE: begin
          if (!write_stall) begin
            core_write <= core_listed & ~core_in_reset;
            csr_bresp  <= target_error ? SLVERR : OKAY;
            csr_bvalid <= 1'b1;
            state      <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (csr_bready) begin
            csr_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        READ_ACCEPT: begin
          csr_arready <= 1'b0;
          state       <= READ_EXECUTE;
        end

        READ_EXECUTE: begin
          csr_rdata  <= read_data;
          csr_rresp  <= target_error ? SLVERR : OKAY;
          csr_rvalid <= 1'b1;
          state      <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (csr_rready) begin
            csr_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
