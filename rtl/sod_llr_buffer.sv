// LLR buffer of one lane, between the lane clock and the core clock.
// The write side packs each admitted window's 32 LLR pairs into six words of one
// of 21 SRAM slots with masked writes, which restores window order, and counts the
// finished words over to the read side in Gray code. The read side fetches the words
// in order and cuts the 64-bit words into 60-bit beats. After windows are dropped it
// skips symbols of the following window, so that every later symbol keeps its place
// within the codeword. After a lane reset it completes the open codeword, whose beats
// the arbiter counts, with erasure beats.
// A reset of either side clears both sides through a request and answer handshake.
module sod_llr_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        llr_valid,
  input  logic [11:0] llr_data,
  input  logic [4:0]  llr_offset,
  input  logic [9:0]  cw_beats,
  input  logic [11:0] slip_value,
  input  logic        slip_start,
  output logic        beat_valid,
  output logic [59:0] beat_data,
  input  logic        beat_ready,
  input  logic        codeword_open,
  output logic        drop_event
);

  localparam int SLOTS = 21;

  // Core side registers seen by the lane side
  logic        read_request;
  logic        read_answer;
  logic [7:0]  read_free_gray;
  logic        codeword_request;
  logic [9:0]  codeword_held;

  // Lane side registers seen by the core side
  logic        write_request;
  logic        write_answer;
  logic [7:0]  write_count_gray;
  logic        drop_toggle;
  logic        codeword_answer;
  logic [12:0] slot_skips [SLOTS];

  // Lane side reset and clear handshake
  logic       lane_reset_n;
  logic [1:0] read_state_sync;
  logic [7:0] read_free_gray_sync;
  logic       read_free_zero;
  logic       write_request_next;
  logic       write_answer_next;
  logic       write_clear;

  sod_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_reset_n)
  );

  sod_sync #(.WIDTH(2)) u_read_state_sync (
    .clk (lane_clk),
    .d   ({read_request, read_answer}),
    .q   (read_state_sync)
  );

  sod_sync #(.WIDTH(8)) u_read_free_sync (
    .clk (lane_clk),
    .d   (read_free_gray),
    .q   (read_free_gray_sync)
  );

  // We hold a request until the other side answers with its pointer at zero, and an
  // answer until the request has gone with that pointer at zero. A side leaves its
  // clear only when both of its own flags and the other side's answer are low, so
  // neither side reads a pointer from before the clear.
  assign read_free_zero = read_free_gray_sync == 8'd0;
  assign write_request_next = !lane_reset_n | (write_request & !(read_state_sync[0] & read_free_zero));
  assign write_answer_next = read_state_sync[1] | (write_answer & !read_free_zero);

  always_ff @(posedge lane_clk) begin
    write_request <= write_request_next;
    write_answer <= write_answer_next;
    write_clear <= !lane_reset_n | write_request_next | write_answer_next | read_state_sync[0];
  end

  // Lane input register
  logic        input_valid;
  logic [11:0] input_data;
  logic [4:0]  input_offset;

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= llr_valid;
    end
    input_data <= llr_data;
    input_offset <= llr_offset;
  end

  // Symbol placement
  // Symbol m sits at bits 12m to 12m+11 of the window, so three times m gives
  // its word in the upper bits and its nibble within the word in the lower four.
  logic [6:0]  offset_triple;
  logic [2:0]  symbol_word;
  logic [3:0]  symbol_nibble;
  logic        symbol_straddles;

  assign offset_triple = {input_offset, 1'b0} + {2'b00, input_offset};
  assign symbol_word = offset_triple[6:4];
  assign symbol_nibble = offset_triple[3:0];
  assign symbol_straddles = &symbol_nibble[3:1];

  // Admission and drops
  logic [7:0] write_target;
  logic [7:0] read_free_binary;
  logic       window_open;
  logic       input_active;
  logic       window_first;
  logic       window_done;
  logic       window_drop;
  logic       slot_free;
  logic       symbol_write;

  assign input_active = input_valid & !write_clear;
  assign window_first = input_active & (input_offset == 5'd31);
  assign slot_free = (write_target - read_free_binary) <= 8'd120;
  assign symbol_write = input_active & (window_first ? slot_free : window_open);
  assign window_done = symbol_write & (input_offset == 5'd0);
  assign window_drop = window_first & !slot_free;

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      window_open <= 1'b0;
    end else if (window_first) begin
      window_open <= slot_free;
    end else if (window_done) begin
      window_open <= 1'b0;
    end
  end

  // Slot pointer and readable-word count
  logic [4:0] write_slot;
  logic [6:0] write_base;
  logic [7:0] write_count;

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      write_slot <= 5'd0;
      write_base <= 7'd0;
      write_target <= 8'd0;
    end else if (window_done) begin
      write_slot <= (write_slot == 5'(SLOTS - 1)) ? 5'd0 : write_slot + 5'd1;
      write_base <= (write_slot == 5'(SLOTS - 1)) ? 7'd0 : write_base + 7'd6;
      write_target <= write_target + 8'd6;
    end
  end

  // The count moves one word per cycle from the edge at which the window's last
  // write reaches the SRAM, and its Gray copy follows a cycle later, so no word is
  // counted before it is written.
  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      write_count <= 8'd0;
      write_count_gray <= 8'd0;
    end else begin
      if (write_count != write_target) begin
        write_count <= write_count + 8'd1;
      end
      write_count_gray <= write_count ^ (write_count >> 1);
    end
  end

  // Freed words from the core side
  logic [7:0] read_free_decoded;

  always_comb begin
    read_free_decoded = read_free_gray_sync;
    for (int shift = 1; shift < 8; shift++) begin
      read_free_decoded = read_free_decoded ^ (read_free_gray_sync >> shift);
    end
  end

  always_ff @(posedge lane_clk) begin
    read_free_binary <= read_free_decoded;
  end

  // Codeword length from the core side
  // The skip count is the number of dropped symbols taken negative modulo one
  // codeword of 5N symbols, so each dropped window of 32 symbols steps it down by
  // 32 mod 5N, which is 32 from N = 7 on.
  logic        codeword_request_sync;
  logic [9:0]  codeword_length;
  logic [12:0] codeword_period;
  logic [5:0]  window_step;
  logic [5:0]  skip_step;
  logic [12:0] skip_back;
  logic [12:0] skip_count;

  sod_sync #(.WIDTH(1)) u_codeword_request_sync (
    .clk (lane_clk),
    .d   (codeword_request),
    .q   (codeword_request_sync)
  );

  assign codeword_length = (codeword_held == 10'd0) ? 10'd1 : codeword_held;
  assign codeword_period = {1'b0, codeword_length, 2'b00} + {3'b000, codeword_length};

  always_comb begin
    case (codeword_length)
      10'd4: window_step = 6'd12;
      10'd5: window_step = 6'd7;
      default: window_step = (codeword_length < 10'd7) ? 6'd2 : 6'd32;
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      codeword_answer <= 1'b0;
      skip_step <= 6'd2;
      skip_back <= 13'd3;
    end else if (codeword_request_sync != codeword_answer) begin
      codeword_answer <= !codeword_answer;
      skip_step <= window_step;
      skip_back <= codeword_period - {7'd0, window_step};
    end
  end

  // Symbols to skip ahead of each slot
  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      skip_count <= 13'd0;
      drop_toggle <= 1'b0;
    end else if (window_drop) begin
      skip_count <= (skip_count >= {7'd0, skip_step}) ? skip_count - {7'd0, skip_step} : skip_count + skip_back;
      drop_toggle <= !drop_toggle;
    end else if (window_done) begin
      skip_count <= 13'd0;
    end
  end

  // The slot's skip count is written with the window's last symbol, two cycles
  // before the Gray count shows the first of its words. Each slot register sits
  // behind its own clock gate, which is far smaller than 13 enable multiplexers.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [12:0] skips;

    sod_clock_gate u_slot_gate (
      .clk         (lane_clk),
      .enable      (window_done & (write_slot == 5'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      skips <= skip_count;
    end

    assign slot_skips[slot] = skips;
  end

  // SRAM write stage
  logic        sram_wen;
  logic [6:0]  sram_waddr;
  logic [11:0] write_symbol;
  logic [3:0]  write_nibble;
  logic        write_first;
  logic        write_straddles;
  logic [71:0] placed_data;
  logic [71:0] placed_mask;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      sram_wen <= 1'b0;
    end else begin
      sram_wen <= symbol_write;
    end
    sram_waddr <= write_base + {4'b0000, symbol_word} + {6'd0, symbol_straddles};
    write_symbol <= input_data;
    write_nibble <= symbol_nibble;
    write_first <= window_first;
  end

  assign write_straddles = &write_nibble[3:1];
  assign placed_data = {60'd0, write_symbol} << {write_nibble, 2'b00};
  assign placed_mask = {60'd0, 12'hfff} << {write_nibble, 2'b00};

  // Straddling symbols
  // The lower part of a straddling symbol belongs to the word that the next symbol
  // writes, so we hold it and merge it into that write.
  logic        hold_valid;
  logic        hold_wide;
  logic [7:0]  hold_data;
  logic        hold_merge;
  logic [63:0] merge_data;
  logic [63:0] merge_mask;

  assign hold_merge = hold_valid & !write_first;

  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      hold_valid <= 1'b0;
    end else if (sram_wen) begin
      hold_valid <= write_straddles;
    end
    if (sram_wen & write_straddles) begin
      hold_wide <= !write_nibble[0];
      hold_data <= placed_data[63:56];
    end
  end

  assign merge_data = {hold_data & {8{hold_merge}}, 56'd0};
  assign merge_mask = {{4{hold_merge}}, {4{hold_merge & hold_wide}}, 56'd0};
  assign sram_wdata = write_straddles ? {56'd0, placed_data[71:64]} : placed_data[63:0] | merge_data;
  assign sram_wmask = write_straddles ? {56'd0, placed_mask[71:64]} : placed_mask[63:0] | merge_mask;

  // Two-clock SRAM
  logic        sram_ren;
  logic [6:0]  sram_raddr;
  logic [63:0] sram_rdata;

  sod_sram_1r1w_128x64 u_sram (
    .wclk  (lane_clk),
    .rclk  (core_clk),
    .wen   (sram_wen),
    .waddr (sram_waddr),
    .wdata (sram_wdata),
    .wmask (sram_wmask),
    .ren   (sram_ren),
    .raddr (sram_raddr),
    .rdata (sram_rdata)
  );

  // Core side reset and clear handshake
  logic       core_reset_n;
  logic [1:0] write_state_sync;
  logic [7:0] write_count_gray_sync;
  logic       write_count_zero;
  logic       read_request_next;
  logic       read_answer_next;
  logic       read_clear;

  sod_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  sod_sync #(.WIDTH(2)) u_write_state_sync (
    .clk (core_clk),
    .d   ({write_request, write_answer}),
    .q   (write_state_sync)
  );

  sod_sync #(.WIDTH(8)) u_write_count_sync (
    .clk (core_clk),
    .d   (write_count_gray),
    .q   (write_count_gray_sync)
  );

  assign write_count_zero = write_count_gray_sync == 8'd0;
  assign read_request_next = !core_reset_n | (read_request & !(write_state_sync[0] & write_count_zero));
  assign read_answer_next = write_state_sync[1] | (read_answer & !write_count_zero);

  always_ff @(posedge core_clk) begin
    read_request <= read_request_next;
    read_answer <= read_answer_next;
    read_clear <= !core_reset_n | read_request_next | read_answer_next | write_state_sync[0];
  end

  // Readable words from the lane side
  logic [7:0] write_count_decoded;
  logic [7:0] write_count_binary;

  always_comb begin
    write_count_decoded = write_count_gray_sync;
    for (int shift = 1; shift < 8; shift++) begin
      write_count_decoded = write_count_decoded ^ (write_count_gray_sync >> shift);
    end
  end

  always_ff @(posedge core_clk) begin
    write_count_binary <= write_count_decoded;
  end

  // Codeword length to the lane side
  logic codeword_answer_sync;

  sod_sync #(.WIDTH(1)) u_codeword_answer_sync (
    .clk (core_clk),
    .d   (codeword_answer),
    .q   (codeword_answer_sync)
  );

  // The read side reduces its skips modulo the same codeword of 5N symbols.
  logic [9:0]  cw_length;
  logic [12:0] codeword_symbols;

  assign cw_length = (cw_beats == 10'd0) ? 10'd1 : cw_beats;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      codeword_request <= 1'b0;
      codeword_held <= 10'd0;
      codeword_symbols <= 13'd5;
    end else if ((codeword_request == codeword_answer_sync) & (cw_beats != codeword_held)) begin
      codeword_request <= !codeword_request;
      codeword_held <= cw_beats;
      codeword_symbols <= {1'b0, cw_length, 2'b00} + {3'b000, cw_length};
    end
  end

  // Drop events
  logic drop_toggle_sync;
  logic drop_seen;

  sod_sync #(.WIDTH(1)) u_drop_sync (
    .clk (core_clk),
    .d   (drop_toggle),
    .q   (drop_toggle_sync)
  );

  always_ff @(posedge core_clk) begin
    drop_seen <= drop_toggle_sync;
    drop_event <= !read_clear & (drop_toggle_sync ^ drop_seen);
  end

  // Fetch pipeline flags
  // A word flagged first is the first word of a slot with symbols to skip.
  logic issue_valid;
  logic issue_is_first;
  logic fetch_valid;
  logic fetch_is_first;

  // Word register state
  // The gearbox works on two word registers, and a third takes a word that lands
  // while both are full. Three words in hand or in flight give a lane two beats in
  // three cycles, more than three times its rate.
  logic [63:0] gear_word [3];
  logic [2:1]  gear_first;
  logic [1:0]  words_held;
  logic [1:0]  words_after_pop;
  logic [1:0]  words_flying;
  logic        word_pop;
  logic        read_active;

  assign read_active = !read_clear;
  assign words_after_pop = words_held - {1'b0, word_pop};
  assign words_flying = {1'b0, issue_valid} + {1'b0, fetch_valid};

  // Word issue
  // A slot starts by taking its skip count, which the lane side wrote before the
  // slot's first word was counted. The count stays in slot_skip until the gearbox
  // reaches that first word: at most three words are in hand or in flight, so the
  // next slot cannot start before then.
  logic [7:0]  read_count;
  logic [6:0]  read_address;
  logic [4:0]  read_slot;
  logic [2:0]  read_word;
  logic        slot_started;
  logic [12:0] slot_skip;
  logic        words_ready;
  logic        word_space;
  logic        slot_start;
  logic        issue_word;
  logic        window_end;

  assign words_ready = write_count_binary != read_count;
  assign word_space = ({1'b0, words_after_pop} + {1'b0, words_flying}) < 3'd3;
  assign slot_start = read_active & !slot_started & words_ready;
  assign issue_word = read_active & slot_started & words_ready & word_space;
  assign window_end = read_word == 3'd5;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      slot_started <= 1'b0;
      slot_skip <= 13'd0;
      read_word <= 3'd0;
      read_slot <= 5'd0;
    end else if (slot_start) begin
      slot_started <= 1'b1;
      slot_skip <= slot_skips[read_slot];
    end else if (issue_word) begin
      read_word <= window_end ? 3'd0 : read_word + 3'd1;
      if (window_end) begin
        slot_started <= 1'b0;
        read_slot <= (read_slot == 5'(SLOTS - 1)) ? 5'd0 : read_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_address <= 7'd0;
      read_count <= 8'd0;
    end else if (issue_word) begin
      read_address <= (read_address == 7'(6 * SLOTS - 1)) ? 7'd0 : read_address + 7'd1;
      read_count <= read_count + 8'd1;
    end
  end

  // SRAM read port and fetch pipeline
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      sram_ren <= 1'b0;
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      sram_ren <= issue_word;
      issue_valid <= issue_word;
      fetch_valid <= issue_valid;
    end
    sram_raddr <= read_address;
    issue_is_first <= (read_word == 3'd0) & (slot_skip != 13'd0);
    fetch_is_first <= issue_is_first;
  end

  // Word registers
  logic [2:0]  word_load;
  logic [63:0] word_source [3];
  logic        first_source [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic        first_ahead [3];
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_load[0] = word_pop | (fetch_valid & (words_held == 2'd0));
  assign word_load[1] = (word_pop & (words_held >= 2'd2)) | (fetch_valid & (words_after_pop == 2'd1));
  assign word_load[2] = fetch_valid & (words_after_pop == 2'd2);
  assign word_source[0] = (word_pop & (words_held >= 2'd2)) ? gear_word[1] : sram_rdata;
  assign word_source[1] = (word_pop & (words_held == 2'd3)) ? gear_word[2] : sram_rdata;
  assign word_source[2] = sram_rdata;
  // The head word's own flag is spent when it enters, so word 0 keeps none.
  assign first_source[0] = 1'b0;
  assign first_source[1] = (word_pop & (words_held == 2'd3)) ? gear_first[2] : fetch_is_first;
  assign first_source[2] = fetch_is_first;

  for (genvar index = 0; index < 3; index++) begin : g_word
    logic        word_clk;
    logic [63:0] word;
    logic        first_word;

    sod_clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (word_load[index]),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_source[index];
    end

    if (index > 0) begin : g_flag
      always_ff @(posedge word_clk) begin
        first_word <= first_source[index];
      end
    end else begin : g_no_flag
      assign first_word = 1'b0;
    end

    assign gear_word[index] = word;
    assign first_ahead[index] = first_word;
  end

  assign gear_first = {first_ahead[2], first_ahead[1]};

  // Gearbox
  // A beat is the 60 bits from nibble_offset upwards in the two oldest words.
  // Fifteen words give sixteen beats, and a slip or skip step drops up to five
  // symbols.
  logic [3:0]   nibble_offset;
  logic [127:0] word_pair;
  logic [59:0]  gearbox_beat;
  logic         gearbox_ready;
  logic [11:0]  slip_left;
  logic [2:0]   slip_symbols;
  logic         slip_step;
  logic [12:0]  skip_left;
  logic [2:0]   skip_symbols;
  logic [2:0]   skip_limit;
  logic         skip_drop;
  logic         beat_form;
  logic         beat_taken;
  logic         finish;
  logic         finish_beat;
  logic [3:0]   offset_advance;
  logic [4:0]   offset_sum;

  assign word_pair = {gear_word[1], gear_word[0]};
  assign gearbox_ready = (words_held >= 2'd2) | ((words_held == 2'd1) & (nibble_offset == 4'd0));

  assign slip_symbols = (slip_left > 12'd5) ? 3'd5 : slip_left[2:0];
  assign slip_step = read_active & (slip_left != 12'd0) & gearbox_ready;
  assign skip_symbols = (skip_left > {10'd0, skip_limit}) ? skip_limit : skip_left[2:0];
  assign skip_drop = read_active & (slip_left == 12'd0) & (skip_left != 13'd0) & gearbox_ready;
  assign finish_beat = finish & codeword_open;
  assign beat_form = read_active & (slip_left == 12'd0) & (skip_left == 13'd0) & !finish & gearbox_ready;
  assign beat_taken = beat_form & beat_ready;

  // Skip boundary
  // A flagged word starts on a symbol, so the head then sits at nibble 1, 4, 7, 10
  // or 13 of the word before it. A beat that would run into the flagged word ends
  // there instead and fills its last symbols with erasures, one to four of them,
  // which the skip then adds to its count.
  logic        beat_padded;
  logic [59:0] pad_mask;
  logic [2:0]  pad_symbols;
  logic [3:0]  pad_advance;

  assign beat_padded = (words_held >= 2'd2) & gear_first[1] & (nibble_offset > 4'd1);

  // A skip step stops at a flagged word, so that the slot's own count joins the
  // skip before any of the slot's symbols go. A step across it would take up to
  // four of them first, and the sum could then pass 5N unwrapped and skip a whole
  // codeword too many.
  assign skip_limit = beat_padded ? 3'd5 - pad_symbols : 3'd5;
  assign pad_mask = beat_padded ? {60{1'b1}} >> {nibble_offset - 4'd1, 2'b00} : {60{1'b1}};
  assign pad_advance = 4'd0 - nibble_offset;
  assign gearbox_beat = word_pair[{1'b0, nibble_offset, 2'b00} +: 60] & pad_mask;

  always_comb begin
    case (nibble_offset)
      4'd4: pad_symbols = 3'd1;
      4'd7: pad_symbols = 3'd2;
      4'd10: pad_symbols = 3'd3;
      4'd13: pad_symbols = 3'd4;
      default: pad_symbols = 3'd0;
    endcase
  end

  always_comb begin
    if (slip_step) begin
      offset_advance = {slip_symbols, 1'b0} + {1'b0, slip_symbols};
    end else if (skip_drop) begin
      offset_advance = {skip_symbols, 1'b0} + {1'b0, skip_symbols};
    end else if (beat_padded) begin
      offset_advance = pad_advance;
    end else begin
      offset_advance = 4'd15;
    end
  end

  assign offset_sum = {1'b0, nibble_offset} + {1'b0, offset_advance};

  // Word pop
  // A step pops the head word when it reaches the next word, which is the carry
  // out of offset_sum. The same carry is formed here from registers alone: a step
  // of s symbols from nibble n reaches the next word when s >= ceil((16 - n) / 3),
  // the symbols left before it, and never from nibble 0. A skip step limited at a
  // flagged word takes exactly the symbols left, so it needs no term of its own.
  // The pop then no longer waits for the step's size and the adder.
  logic [2:0]  symbols_left;
  logic        head_inside;
  logic        slip_cross;
  logic        skip_cross;

  always_comb begin
    case (nibble_offset)
      4'd1, 4'd2, 4'd3: symbols_left = 3'd5;
      4'd4, 4'd5, 4'd6: symbols_left = 3'd4;
      4'd7, 4'd8, 4'd9: symbols_left = 3'd3;
      4'd10, 4'd11, 4'd12: symbols_left = 3'd2;
      4'd13, 4'd14, 4'd15: symbols_left = 3'd1;
      default: symbols_left = 3'd6;
    endcase
  end

  assign head_inside = nibble_offset != 4'd0;
  assign slip_cross = head_inside & (slip_left >= {9'd0, symbols_left});
  assign skip_cross = head_inside & (skip_left >= {10'd0, symbols_left});
  assign word_pop = (slip_step & slip_cross) | (skip_drop & skip_cross) | (beat_taken & head_inside);

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      words_held <= 2'd0;
      nibble_offset <= 4'd0;
    end else begin
      words_held <= words_after_pop + {1'b0, fetch_valid};
      if (slip_step | skip_drop | beat_taken) begin
        nibble_offset <= offset_sum[3:0];
      end
    end
  end

  // Skip count
  // The head enters a flagged word only by a pop: a window is dropped only while
  // the slots are full, so the first word after a clear is never flagged. The
  // slot's skip, and the erasures of a padded beat, then join what is left of an
  // earlier skip, modulo one codeword. Both sums are formed ahead, so the port's
  // ready, which comes through the arbiter from every lane, only picks one.
  logic        step_enter;
  logic        beat_enter;
  logic [2:0]  skip_taken;
  logic [12:0] skip_kept;
  logic [13:0] skip_base;
  logic [13:0] skip_base_wrapped;
  logic [13:0] step_sum;
  logic [13:0] step_wrapped;
  logic [13:0] beat_sum;
  logic [13:0] beat_wrapped;
  logic [12:0] step_skip;
  logic [12:0] beat_skip;

  assign step_enter = ((slip_step & slip_cross) | (skip_drop & skip_cross)) & gear_first[1];
  assign beat_enter = beat_form & head_inside & gear_first[1];
  // The step's own symbols, which come last, are taken from sums that registers
  // alone form.
  assign skip_taken = skip_drop ? skip_symbols : 3'd0;
  assign skip_kept = skip_left - {10'd0, skip_taken};
  assign skip_base = {1'b0, skip_left} + {1'b0, slot_skip};
  assign skip_base_wrapped = skip_base - {1'b0, codeword_symbols};
  assign step_sum = skip_base - {11'd0, skip_taken};
  assign step_wrapped = skip_base_wrapped - {11'd0, skip_taken};
  assign step_skip = step_wrapped[13] ? step_sum[12:0] : step_wrapped[12:0];
  assign beat_sum = {1'b0, slot_skip} + {11'd0, pad_symbols};
  assign beat_wrapped = beat_sum - {1'b0, codeword_symbols};
  assign beat_skip = beat_wrapped[13] ? beat_sum[12:0] : beat_wrapped[12:0];

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      skip_left <= 13'd0;
    end else if (step_enter) begin
      skip_left <= step_skip;
    end else if (beat_enter & beat_ready) begin
      skip_left <= beat_skip;
    end else begin
      skip_left <= skip_kept;
    end
  end

  // Freed words back to the lane side
  // A word is freed when the gearbox has used it, not when it is read, so the words
  // in the registers still count against the 21 slots.
  logic [7:0] read_free;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_free <= 8'd0;
      read_free_gray <= 8'd0;
    end else begin
      if (word_pop) begin
        read_free <= read_free + 8'd1;
      end
      read_free_gray <= read_free ^ (read_free >> 1);
    end
  end

  // Slip
  // Only the core reset cancels a slip. One that is still running when the lane
  // side asks for a clear goes on with the first symbols of the new stream.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slip_left <= 12'd0;
    end else if (slip_start) begin
      slip_left <= slip_value;
    end else if (slip_step) begin
      slip_left <= slip_left - {9'd0, slip_symbols};
    end
  end

  // Codeword completion after a lane reset
  // The arbiter's beat count survives a clear that the lane side asked for, so we
  // fill the open codeword with erasure beats before the new stream starts.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      finish <= 1'b0;
    end else if (read_answer) begin
      finish <= 1'b1;
    end else if (!codeword_open) begin
      finish <= 1'b0;
    end
  end

  // Beat output
  assign beat_valid = finish_beat | beat_form;
  assign beat_data = gearbox_beat & {60{!finish}};

endmodule
