// Window schedule of the sample buffer, the window SRAM and the backward units
//
// y_k goes into the sample buffer at address k mod 128 and alpha_k into the
// window SRAM at the same address, one of each per cycle. Both backward units
// read the buffer downwards one symbol per cycle, unit 0 at the inverted write
// pointer and unit 1 at that address with its top bit flipped, so each new run
// simply continues its unit's count. The unit whose address lies in the older
// of its two windows is computing, and the combiner reads the same address
// from the SRAM and follows it through the step tags.
module sod_window_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  // Sample buffer
  output logic            sample_write,
  output logic [7:0]      sample_pointer_low,
  output logic [7:0]      sample_pointer_middle,
  output logic            sample_pointer_high,
  // Window SRAM
  output logic            sram_write,
  output logic [6:0]      sram_write_address,
  output logic            sram_read,
  output logic [6:0]      sram_read_address,
  // Backward units and combiner
  output logic [1:0]      beta_clear,
  output logic            step_valid,
  output logic            step_unit,
  output logic [4:0]      step_offset
);

  // Sample buffer pointer
  // y_0 is on the input five edges after the reset edge, so the pointer
  // starts at -5. The buffer gets the pointer predecoded from registers.
  // Window 0 takes its first compute step at edge 101, right after y_95 is
  // written, and from then on one unit is computing in every cycle.
  localparam logic [6:0] FIRST_POINTER = 7'd123;

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [7:0] pointer_low;
  logic [7:0] pointer_middle;
  logic       sample_write_enable;
  logic       computing;

  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer       <= FIRST_POINTER;
      pointer_low         <= 8'd1 << FIRST_POINTER[2:0];
      pointer_middle      <= 8'd1 << FIRST_POINTER[5:3];
      sample_write_enable <= 1'b0;
      computing           <= 1'b0;
    end else begin
      write_pointer  <= write_pointer_next;
      pointer_low    <= 8'd1 << write_pointer_next[2:0];
      pointer_middle <= 8'd1 << write_pointer_next[5:3];
      if (write_pointer == 7'd127) begin
        sample_write_enable <= 1'b1;
      end
      if (sample_write_enable && write_pointer == 7'd95) begin
        computing <= 1'b1;
      end
    end
  end

  assign sample_write          = sample_write_enable;
  assign sample_pointer_low    = pointer_low;
  assign sample_pointer_middle = pointer_middle;
  assign sample_pointer_high   = write_pointer[6];

  // Compute address
  // Unit 0 reads at the inverted pointer and unit 1 in the other half.
  // Address bit 5 tells which of them is in its older window.
  logic [6:0] unit_address;
  logic [6:0] compute_address;

  assign unit_address    = ~write_pointer;
  assign compute_address = {unit_address[6] ^ unit_address[5], unit_address[5:0]};

  // Window SRAM writes
  // alpha_k is on the input from edge k+6, and we write it one register later
  // than we could, at edge k+8. The oldest word of a window is then rewritten
  // three cycles after the combiner's last read of it, and the SRAM inputs
  // come from local registers. The address register holds k from edge k+7,
  // so it leaves reset at -8.
  localparam logic [6:0] FIRST_ALPHA_ADDRESS = 7'd120;

  logic [6:0] alpha_address;
  logic       alpha_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_address <= FIRST_ALPHA_ADDRESS;
      alpha_write   <= 1'b0;
    end else begin
      alpha_address <= alpha_address + 7'd1;
      if (alpha_address == 7'd127) begin
        alpha_write <= 1'b1;
      end
    end
  end

  // Window SRAM reads
  logic [6:0] read_address;
  logic       read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
      read_enable  <= 1'b0;
    end else begin
      read_address <= compute_address;
      read_enable  <= computing;
    end
  end

  // Scan shift toggles every flop, so we hold the SRAM enables low in test mode.
  assign sram_write         = alpha_write & !test_mode;
  assign sram_write_address = alpha_address;
  assign sram_read          = read_enable & !test_mode;
  assign sram_read_address  = read_address;

  // Step tags
  // The tags follow the read address through the SRAM read edge to the
  // gamma stage. Address bit 5 names the computing unit, the low bits give the
  // offset in the window, and offset 0 marks the last step of that unit's run.
  logic       fetch_valid;
  logic [5:0] fetch_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_address <= '0;
      step_valid    <= 1'b0;
      step_unit     <= 1'b0;
      step_offset   <= '0;
      beta_clear    <= '0;
    end else begin
      fetch_valid   <= read_enable;
      fetch_address <= read_address[5:0];
      step_valid    <= fetch_valid;
      step_unit     <= fetch_address[5];
      step_offset   <= fetch_address[4:0];
      beta_clear[0] <= fetch_address == 6'd0;
      beta_clear[1] <= fetch_address == 6'd32;
    end
  end

  // Read-before-rewrite checks
  // These registers feed only the assertions, so synthesis removes them.
  logic [127:0] sample_unread;
  logic [127:0] word_unread;
  logic         previous_read;
  logic [6:0]   previous_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_unread         <= '0;
      word_unread           <= '0;
      previous_read         <= 1'b0;
      previous_read_address <= '0;
    end else begin
      if (computing) begin
        sample_unread[compute_address] <= 1'b0;
      end
      if (sample_write_enable) begin
        sample_unread[write_pointer] <= 1'b1;
      end
      if (sram_read) begin
        word_unread[read_address] <= 1'b0;
      end
      if (sram_write) begin
        word_unread[alpha_address] <= 1'b1;
      end
      previous_read         <= sram_read;
      previous_read_address <= read_address;
    end
  end

`ifndef SYNTHESIS
  // Checks start at the first reset, since the registers hold any value before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  sram_controls_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$isunknown({sram_read, sram_write, read_address, alpha_address}));
`endif

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
`ifndef SYNTHESIS
      pointer_predecode: assert (!reset_seen || pointer_low == 8'd1 << write_pointer[2:0]
                                 && pointer_middle == 8'd1 << write_pointer[5:3]);
`endif
    end
    if (rst_n && sample_write_enable) begin
`ifndef SYNTHESIS
      sample_read_before_rewrite: assert (!reset_seen || !sample_unread[write_pointer]);
`endif
    end
    if (rst_n && sram_write) begin
`ifndef SYNTHESIS
      word_read_before_rewrite: assert (!reset_seen || !word_unread[alpha_address]);
`endif
    end

    // An SRAM word must also wait two cycles after its last read.
    if (rst_n && sram_write) begin
`ifndef SYNTHESIS
      word_rewrite_after_read: assert (!reset_seen || !(sram_read && read_address == alpha_address));
      word_rewrite_two_after_read: assert (!reset_seen || !(previous_read && previous_read_address == alpha_address));
`endif
    end
  end

endmodule
