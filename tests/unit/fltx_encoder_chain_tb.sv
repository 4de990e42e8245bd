module fltx_encoder_chain_tb;

  localparam int VECTORS_MAX = 8;
  localparam int FRAMES_MAX = 2 * VECTORS_MAX + 1;
  localparam int PAYLOAD_BYTES = 1024;
  localparam int RS_BYTES = 1104;
  localparam int BANK_WORDS = 205;
  localparam int FRAME_SYMBOLS = 54;
  localparam int FRAME_ENTRIES = FRAME_SYMBOLS * 64;
  localparam int CYCLES_MAX = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // vectors
  string       cases;
  logic [31:0] vector_count [1];
  logic [7:0]  vector_header [2 * VECTORS_MAX];
  logic [7:0]  vector_payload [PAYLOAD_BYTES * VECTORS_MAX];
  logic [7:0]  vector_rs [RS_BYTES * VECTORS_MAX];
  logic [63:0] vector_words [BANK_WORDS * VECTORS_MAX];
  logic [27:0] vector_symbols [FRAME_ENTRIES * VECTORS_MAX];

  int vectors;
  int frames;
  int schedule [FRAMES_MAX];
  int frame_errors [FRAMES_MAX];
  logic frame_read [FRAMES_MAX];
  int checks;
  int cycles;
  int cut_cycle;
  int stall_percent;

  function automatic int rs_length(input int scheme);
    case (scheme)
      0: return 3 * 90;
      1: return 4 * 102;
      2: return 5 * 109;
      3: return 8 * 102;
      4: return 10 * 109;
      default: return 8 * 138;
    endcase
  endfunction

  function automatic int payload_length(input int scheme);
    case (scheme)
      0: return 240;
      1: return 368;
      2: return 495;
      3: return 736;
      4: return 990;
      default: return 1024;
    endcase
  endfunction

  function automatic int bank_length(input int scheme);
    return scheme < 2 ? 69 : (scheme < 4 ? 137 : 205);
  endfunction

  function automatic logic [10:0] frame_header(input int frame);
    int vector;
    vector = schedule[frame];
    return {vector_header[2 * vector][2:0], vector_header[2 * vector + 1]};
  endfunction

  // frame control and buffers
  logic        pay_wr_ready;
  logic        pay_wr_bank;
  logic        pay_wr_commit;
  logic [10:0] pay_wr_header;
  logic        pay_rd_valid;
  logic        pay_rd_bank;
  logic [10:0] pay_rd_header;
  logic        pay_rd_done;
  logic        il_wr_ready;
  logic        il_wr_bank;
  logic        il_wr_commit;
  logic [10:0] il_wr_header;
  logic        il_rd_valid;
  logic        il_rd_bank;
  logic [10:0] il_rd_header;
  logic        il_rd_done;
  logic        sc_wr_ready;
  logic        sc_wr_bank;
  logic        sc_wr_commit;
  logic [13:0] sc_wr_header;
  logic        sc_rd_valid;
  logic        sc_rd_bank;
  logic [13:0] sc_rd_header;
  logic        sc_rd_take;
  logic        sc_release;

  fltx_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst          (rst),
    .pay_wr_ready (pay_wr_ready),
    .pay_wr_bank  (pay_wr_bank),
    .pay_wr_commit(pay_wr_commit),
    .pay_wr_header(pay_wr_header),
    .pay_rd_valid (pay_rd_valid),
    .pay_rd_bank  (pay_rd_bank),
    .pay_rd_header(pay_rd_header),
    .pay_rd_done  (pay_rd_done),
    .il_wr_ready  (il_wr_ready),
    .il_wr_bank   (il_wr_bank),
    .il_wr_commit (il_wr_commit),
    .il_wr_header (il_wr_header),
    .il_rd_valid  (il_rd_valid),
    .il_rd_bank   (il_rd_bank),
    .il_rd_header (il_rd_header),
    .il_rd_done   (il_rd_done),
    .sc_wr_ready  (sc_wr_ready),
    .sc_wr_bank   (sc_wr_bank),
    .sc_wr_commit (sc_wr_commit),
    .sc_wr_header (sc_wr_header),
    .sc_rd_valid  (sc_rd_valid),
    .sc_rd_bank   (sc_rd_bank),
    .sc_rd_header (sc_rd_header),
    .sc_rd_take   (sc_rd_take),
    .sc_release   (sc_release)
  );

  logic        pay_wr_req;
  logic [7:0]  pay_wr_addr;
  logic [31:0] pay_wr_data;
  logic        pay_rd_req;
  logic        pay_rd_sel;
  logic [7:0]  pay_rd_addr;
  logic [31:0] pay_rd_data;
  logic        pay_rd_data_valid;

  fltx_payload_buffer u_payload (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .wr_req     (pay_wr_req),
    .wr_bank    (pay_wr_bank),
    .wr_addr    (pay_wr_addr),
    .wr_data    (pay_wr_data),
    .rd_req     (pay_rd_req),
    .rd_bank    (pay_rd_sel),
    .rd_addr    (pay_rd_addr),
    .rd_data    (pay_rd_data),
    .rd_valid   (pay_rd_data_valid)
  );

  // encoders, with random stalls between them
  logic        stall_byte;
  logic        stall_il;
  logic        stall_sc;
  logic        rs_byte_valid;
  logic        rs_byte_ready;
  logic        conv_byte_valid;
  logic        conv_byte_ready;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic [10:0] byte_header;
  logic        il_wr_req;
  logic        il_wr_sel;
  logic [7:0]  il_wr_addr;
  logic [63:0] il_wr_data;

  assign conv_byte_valid = rs_byte_valid && !stall_byte;
  assign rs_byte_ready = conv_byte_ready && !stall_byte;

  fltx_rs_encoder u_rs_encoder (
    .clk         (clk),
    .rst         (rst),
    .rd_valid    (pay_rd_valid),
    .rd_bank     (pay_rd_bank),
    .rd_header   (pay_rd_header),
    .rd_take     (pay_rd_done),
    .pay_req     (pay_rd_req),
    .pay_bank    (pay_rd_sel),
    .pay_addr    (pay_rd_addr),
    .pay_data    (pay_rd_data),
    .pay_valid   (pay_rd_data_valid),
    .byte_valid  (rs_byte_valid),
    .byte_ready  (rs_byte_ready),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .frame_header(byte_header)
  );

  fltx_conv_encoder u_conv_encoder (
    .clk         (clk),
    .rst         (rst),
    .byte_valid  (conv_byte_valid),
    .byte_ready  (conv_byte_ready),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .frame_header(byte_header),
    .wr_ready    (il_wr_ready && !stall_il),
    .wr_bank     (il_wr_bank),
    .wr_commit   (il_wr_commit),
    .wr_header   (il_wr_header),
    .il_req      (il_wr_req),
    .il_bank     (il_wr_sel),
    .il_addr     (il_wr_addr),
    .il_data     (il_wr_data)
  );

  // interleaver and mapper
  logic        bit_req;
  logic        bit_bank;
  logic [5:0]  bit_symbol;
  logic [7:0]  bit_index;
  logic        bit_valid;
  logic        bit_data;
  logic        sc_wr_req;
  logic        sc_wr_sel;
  logic [5:0]  sc_wr_addr;
  logic [27:0] sc_wr_data;

  fltx_interleaver u_interleaver (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .wr_req      (il_wr_req),
    .wr_bank     (il_wr_sel),
    .wr_addr     (il_wr_addr),
    .wr_data     (il_wr_data),
    .rd_req      (bit_req),
    .rd_bank     (bit_bank),
    .rd_symbol   (bit_symbol),
    .rd_bit      (bit_index),
    .rd_bit_valid(bit_valid),
    .rd_bit_data (bit_data)
  );

  fltx_mapper u_mapper (
    .clk        (clk),
    .rst        (rst),
    .il_valid   (il_rd_valid),
    .il_bank    (il_rd_bank),
    .il_header  (il_rd_header),
    .il_take    (il_rd_done),
    .bit_req    (bit_req),
    .bit_bank   (bit_bank),
    .bit_symbol (bit_symbol),
    .bit_index  (bit_index),
    .bit_valid  (bit_valid),
    .bit_data   (bit_data),
    .sc_wr_ready(sc_wr_ready && !stall_sc),
    .sc_wr_bank (sc_wr_bank),
    .sc_commit  (sc_wr_commit),
    .sc_header  (sc_wr_header),
    .sc_req     (sc_wr_req),
    .sc_bank    (sc_wr_sel),
    .sc_addr    (sc_wr_addr),
    .sc_data    (sc_wr_data)
  );

  // subcarrier ping-pong, read back on port a
  logic        sa_req;
  logic        sa_bank;
  logic [5:0]  sa_addr;
  logic [27:0] sa_data;
  logic        sa_valid;
  logic [27:0] sb_data;
  logic        sb_valid;

  fltx_subcarrier_buffer u_subcarrier (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .wr_req     (sc_wr_req),
    .wr_bank    (sc_wr_sel),
    .wr_addr    (sc_wr_addr),
    .wr_data    (sc_wr_data),
    .a_req      (sa_req),
    .a_bank     (sa_bank),
    .a_addr     (sa_addr),
    .a_data     (sa_data),
    .a_valid    (sa_valid),
    .b_req      (1'b0),
    .b_bank     (1'b0),
    .b_addr     (6'd0),
    .b_data     (sb_data),
    .b_valid    (sb_valid)
  );

  // cycle count and stalls
  always @(posedge clk) begin
    cycles++;
    stall_byte <= $urandom_range(99) < stall_percent;
    stall_il <= $urandom_range(99) < stall_percent;
    stall_sc <= $urandom_range(99) < stall_percent;
  end

  // payload writer
  task automatic write_frames();
    for (int frame = 0; frame < frames; frame++) begin
      int vector;
      int words;
      vector = schedule[frame];
      words = (payload_length(vector_header[2 * vector]) + 3) / 4;
      @(posedge clk);
      while (!pay_wr_ready) begin
        @(posedge clk);
      end
      for (int w = 0; w < words; w++) begin
        while ($urandom_range(99) < stall_percent) begin
          @(posedge clk);
        end
        pay_wr_req <= 1'b1;
        pay_wr_addr <= w[7:0];
        for (int b = 0; b < 4; b++) begin
          pay_wr_data[8 * b +: 8] <= vector_payload[PAYLOAD_BYTES * vector + 4 * w + b];
        end
        @(posedge clk);
        pay_wr_req <= 1'b0;
      end
      pay_wr_commit <= 1'b1;
      pay_wr_header <= frame_header(frame);
      @(posedge clk);
      pay_wr_commit <= 1'b0;
    end
  endtask

  // rs bytes
  int rs_frame = 0;
  int rs_index = 0;

  always @(posedge clk) begin
    if (!rst && conv_byte_valid && conv_byte_ready) begin
      int vector;
      int expected_last;
      vector = schedule[rs_frame];
      expected_last = rs_index == rs_length(vector_header[2 * vector]) - 1;
      checks++;
      if (byte_data !== vector_rs[RS_BYTES * vector + rs_index] || byte_last !== expected_last[0] || byte_header !== frame_header(rs_frame)) begin
        $error("frame %0d rs byte %0d: %02x last %0d header %03x, expected %02x last %0d header %03x", rs_frame, rs_index, byte_data, byte_last, byte_header, vector_rs[RS_BYTES * vector + rs_index], expected_last, frame_header(rs_frame));
        frame_errors[rs_frame]++;
      end
      if (byte_last) begin
        rs_frame++;
        rs_index = 0;
      end else begin
        rs_index++;
      end
    end
  end

  // interleaver bank words
  int il_frame = 0;
  int il_words = 0;

  always @(posedge clk) begin
    if (!rst && il_wr_req) begin
      int vector;
      vector = schedule[il_frame];
      checks++;
      if (il_wr_addr != il_words[7:0] || il_wr_data !== vector_words[BANK_WORDS * vector + il_words]) begin
        $error("frame %0d bank word %0d at %0d: %016x, expected %016x", il_frame, il_words, il_wr_addr, il_wr_data, vector_words[BANK_WORDS * vector + il_words]);
        frame_errors[il_frame]++;
      end
      il_words++;
    end
    if (!rst && il_wr_commit) begin
      checks++;
      if (il_words != bank_length(vector_header[2 * schedule[il_frame]]) || il_wr_header !== frame_header(il_frame)) begin
        $error("frame %0d committed %0d bank words with header %03x, expected %0d and %03x", il_frame, il_words, il_wr_header, bank_length(vector_header[2 * schedule[il_frame]]), frame_header(il_frame));
        frame_errors[il_frame]++;
      end
      il_frame++;
      il_words = 0;
    end
  end

  // cycles between symbol commits of the mapper
  int commit_cycle = -1;
  int symbol_cycles_min = 0;
  int symbol_cycles_max = 0;

  always @(posedge clk) begin
    if (!rst && sc_wr_commit) begin
      if (commit_cycle >= 0 && (symbol_cycles_min == 0 || cycles - commit_cycle < symbol_cycles_min)) begin
        symbol_cycles_min = cycles - commit_cycle;
      end
      if (commit_cycle >= 0 && cycles - commit_cycle > symbol_cycles_max) begin
        symbol_cycles_max = cycles - commit_cycle;
      end
      commit_cycle = cycles;
    end
  end

  // subcarrier reader, standing in for the solver and the ifft
  int sc_frame = 0;
  int sc_symbol = 0;
  int sc_entries = 0;

  always @(posedge clk) begin
    if (!rst && sa_valid) begin
      int vector;
      logic [27:0] expected;
      vector = schedule[sc_frame];
      expected = vector_symbols[FRAME_ENTRIES * vector + 64 * sc_symbol + sc_entries];
      checks++;
      if (sa_data !== expected) begin
        $error("frame %0d symbol %0d entry %0d: %07x, expected %07x", sc_frame, sc_symbol, sc_entries, sa_data, expected);
        frame_errors[sc_frame]++;
      end
      sc_entries++;
    end
  end

  task automatic read_frames();
    for (int frame = 0; frame < frames; frame++) begin
      for (int symbol = 0; symbol < FRAME_SYMBOLS; symbol++) begin
        logic [10:0] header;
        @(posedge clk);
        while (!sc_rd_valid) begin
          @(posedge clk);
        end
        sc_frame = frame;
        sc_symbol = symbol;
        sc_entries = 0;
        header = frame_header(frame);
        checks++;
        if (sc_rd_header !== {symbol[5:0], header[7:0]}) begin
          $error("frame %0d symbol %0d: header %04x", frame, symbol, sc_rd_header);
          frame_errors[frame]++;
        end
        for (int address = 0; address < 64; address++) begin
          sa_req <= 1'b1;
          sa_bank <= sc_rd_bank;
          sa_addr <= address[5:0];
          @(posedge clk);
        end
        sa_req <= 1'b0;
        while (sc_entries < 64) begin
          @(posedge clk);
        end
        if (symbol == FRAME_SYMBOLS - 1) begin
          frame_read[frame] = 1'b1;
        end
        sc_rd_take <= 1'b1;
        @(posedge clk);
        sc_rd_take <= 1'b0;
        repeat ($urandom_range(stall_percent)) begin
          @(posedge clk);
        end
        sc_release <= 1'b1;
        @(posedge clk);
        sc_release <= 1'b0;
      end
    end
  endtask

  // run
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit/encoder";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    $readmemh({cases, "/count.hex"}, vector_count);
    vectors = vector_count[0];
    if (vectors < 1 || vectors > VECTORS_MAX) begin
      $fatal(1, "cannot read %0d frames from %s", vectors, cases);
    end
    $readmemh({cases, "/header.hex"}, vector_header, 0, 2 * vectors - 1);
    $readmemh({cases, "/payload.hex"}, vector_payload, 0, PAYLOAD_BYTES * vectors - 1);
    $readmemh({cases, "/rs.hex"}, vector_rs, 0, RS_BYTES * vectors - 1);
    $readmemh({cases, "/words.hex"}, vector_words, 0, BANK_WORDS * vectors - 1);
    $readmemh({cases, "/symbols.hex"}, vector_symbols, 0, FRAME_ENTRIES * vectors - 1);

    // every vector on both banks: one pass, the last again, a second pass
    frames = 2 * vectors + 1;
    for (int frame = 0; frame < frames; frame++) begin
      schedule[frame] = frame < vectors ? frame : (frame == vectors ? vectors - 1 : frame - vectors - 1);
      frame_errors[frame] = 0;
    end
    checks = 0;
    cycles = 0;
    if (!$value$plusargs("cut=%d", cut_cycle)) begin
      cut_cycle = $urandom_range(60000, 1000);
    end

    // a first run cut by a reset in mid-traffic, then the whole schedule
    for (int run = 0; run < 2; run++) begin
      rst <= 1'b1;
      pay_wr_req <= 1'b0;
      pay_wr_commit <= 1'b0;
      pay_wr_addr <= '0;
      pay_wr_data <= '0;
      pay_wr_header <= '0;
      sa_req <= 1'b0;
      sa_bank <= 1'b0;
      sa_addr <= '0;
      sc_rd_take <= 1'b0;
      sc_release <= 1'b0;

      // monitors restart once they see the reset
      @(posedge clk);
      rs_frame = 0;
      rs_index = 0;
      il_frame = 0;
      il_words = 0;
      sc_frame = 0;
      sc_symbol = 0;
      sc_entries = 0;
      commit_cycle = -1;
      for (int frame = 0; frame < frames; frame++) begin
        frame_read[frame] = 1'b0;
      end
      repeat (8) begin
        @(posedge clk);
      end
      rst <= 1'b0;

      fork
        begin
          fork
            write_frames();
            read_frames();
          join
          repeat (16) begin
            @(posedge clk);
          end
        end
        begin
          repeat (run == 0 ? cut_cycle : CYCLES_MAX) begin
            @(posedge clk);
          end
          if (run != 0) begin
            $error("timeout: rs frame %0d, bank frame %0d, subcarrier frame %0d symbol %0d", rs_frame, il_frame, sc_frame, sc_symbol);
          end
        end
      join_any
      disable fork;
    end

    if (rs_frame != frames || il_frame != frames) begin
      $error("%0d rs frames and %0d bank frames of %0d", rs_frame, il_frame, frames);
      frame_errors[frames - 1]++;
    end

    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int frame = 0; frame < frames; frame++) begin
        if (frame_read[frame] && frame_errors[frame] == 0) begin
          passed++;
        end else begin
          failed++;
        end
      end
      $display("fltx_encoder_chain_tb: %0d frames, %0d checks, stall %0d%%, reset at cycle %0d of the first run, %0d cycles", frames, checks, stall_percent, cut_cycle, cycles);
      $display("mapper symbol cycles %0d to %0d", symbol_cycles_min, symbol_cycles_max);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "encoder chain failed");
      end
    end
    $finish;
  end

endmodule
