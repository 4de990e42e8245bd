module fltx_cp_window_tb;

  localparam string CASES = "tests/cases/unit/window/";
  localparam int MAX_SYMBOLS = 256;
  localparam int CYCLES_MAX = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        sym_ready;
  logic        smp_valid;
  logic [23:0] smp_data;
  logic [5:0]  smp_index;
  logic [13:0] smp_header;
  logic        out_valid;
  logic        out_ready;
  logic [23:0] out_data;
  logic [15:0] out_user;
  logic        out_last;
  logic        frame_sent;
  logic [23:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  fltx_cp_window dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .sym_ready  (sym_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .smp_header (smp_header),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_last   (out_last)
  );

  fltx_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (out_valid),
    .in_ready     (out_ready),
    .in_data      (out_data),
    .in_user      (out_user),
    .in_last      (out_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .frame_sent   (frame_sent)
  );

  // vectors
  logic [31:0] vector_count [1];
  logic [7:0]  vector_header [2 * MAX_SYMBOLS];
  logic [23:0] vector_samples [64 * MAX_SYMBOLS];
  logic [23:0] vector_expected [75 * MAX_SYMBOLS];
  logic [15:0] vector_user [75 * MAX_SYMBOLS];
  logic [0:0]  vector_last [75 * MAX_SYMBOLS];

  int symbols;
  int frames;
  int errors;
  int checks;
  int cycles;
  int ready_mode;
  int expected_next;
  int sent_count;
  logic last_taken = 1'b0;
  logic checking;
  logic [23:0] held_data;
  logic [15:0] held_user;
  logic        held_last;
  logic        held;
  int          run_length;
  int          symbol_start;

  // sink, with the AXI4-Stream rules checked at the pins
  always @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      cycles++;
      if (held) begin
        if (!m_axis_tvalid) begin
          $error("tvalid withdrawn before its handshake");
          errors++;
        end else if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last) begin
          $error("payload changed before its handshake");
          errors++;
        end
      end
      // a frame counts as sent in the cycle after its last sample's handshake
      if (frame_sent !== last_taken) begin
        $error("frame_sent %b in the cycle after a handshake with tlast %b", frame_sent, last_taken);
        errors++;
      end
      last_taken <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      held <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_user <= m_axis_tuser;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready && checking) begin
        if (expected_next >= 75 * symbols) begin
          $error("sample beyond the last symbol");
          errors++;
        end else begin
          if (m_axis_tdata !== vector_expected[expected_next]
              || m_axis_tuser !== vector_user[expected_next]
              || m_axis_tlast !== vector_last[expected_next][0]) begin
            $error("symbol %0d sample %0d: %h %h %b, expected %h %h %b", expected_next / 75, expected_next % 75,
                   m_axis_tdata, m_axis_tuser, m_axis_tlast, vector_expected[expected_next],
                   vector_user[expected_next], vector_last[expected_next][0]);
            errors++;
          end
          // with tready held high a symbol leaves without a gap
          if (ready_mode == 0 && expected_next % 75 != 0 && expected_next != symbol_start + run_length) begin
            $error("symbol %0d: gap before sample %0d", expected_next / 75, expected_next % 75);
            errors++;
          end
          if (expected_next % 75 == 0) begin
            symbol_start = expected_next;
            run_length = 0;
          end
          run_length++;
          checks++;
          expected_next++;
        end
      end
      if (frame_sent && checking) begin
        sent_count++;
      end
      if (cycles > CYCLES_MAX) begin
        $error("timeout after %0d cycles, %0d samples checked", cycles, checks);
        $finish;
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom_range(0, 1) == 1;
      2: m_axis_tready = $urandom_range(0, 9) == 0;
      default: m_axis_tready = $urandom_range(0, 9) != 0;
    endcase
  end

  // source: a whole symbol without a gap once sym_ready is seen
  task automatic send_symbol(input int symbol, input int samples);
    @(posedge clk);
    while (!sym_ready) begin
      @(posedge clk);
    end
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 80) : 1) @(negedge clk);
    for (int t = 0; t < samples; t++) begin
      smp_valid = 1'b1;
      smp_index = 6'(t);
      smp_data = vector_samples[64 * symbol + t];
      smp_header = {vector_header[2 * symbol + 1][5:0], vector_header[2 * symbol]};
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  task automatic apply_reset(input int length);
    checking = 1'b0;
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
    expected_next = 0;
    sent_count = 0;
    checking = 1'b1;
  endtask

  task automatic run_pass(input int mode);
    ready_mode = mode;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      send_symbol(symbol, 64);
    end
    while (expected_next < 75 * symbols && cycles <= CYCLES_MAX) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (sent_count != frames) begin
      $error("pass %0d: %0d frame_sent pulses, expected %0d", mode, sent_count, frames);
      errors++;
    end
    if (m_axis_tvalid || !sym_ready) begin
      $error("pass %0d: not idle at its end", mode);
      errors++;
    end
  endtask

  initial begin
    $readmemh({CASES, "count.hex"}, vector_count);
    $readmemh({CASES, "header.hex"}, vector_header);
    $readmemh({CASES, "samples.hex"}, vector_samples);
    $readmemh({CASES, "expected.hex"}, vector_expected);
    $readmemh({CASES, "user.hex"}, vector_user);
    $readmemh({CASES, "last.hex"}, vector_last);
    symbols = int'(vector_count[0]);
    frames = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      frames += int'(vector_last[75 * symbol + 74]);
    end
    errors = 0;
    checks = 0;
    cycles = 0;
    ready_mode = 0;
    expected_next = 0;
    sent_count = 0;
    run_length = 0;
    symbol_start = 0;
    checking = 1'b0;
    smp_valid = 1'b0;
    smp_index = '0;
    smp_data = '0;
    smp_header = '0;
    if (symbols < 1 || symbols > MAX_SYMBOLS) begin
      $error("bad symbol count %0d", symbols);
      $finish;
    end

    // tready high, then three patterns of back-pressure; every reset clears the tails
    apply_reset(8);
    run_pass(0);
    apply_reset(3);
    run_pass(1);
    apply_reset(1);
    run_pass(2);

    // a reset in the middle of the second frame, between its output samples
    checking = 1'b0;
    ready_mode = 3;
    for (int symbol = 0; symbol < symbols / 3 + 5; symbol++) begin
      send_symbol(symbol, 64);
    end
    send_symbol(symbols / 3 + 5, 20);
    repeat (30) @(negedge clk);
    apply_reset(2);
    run_pass(3);

    if (errors == 0 && checks == 4 * 75 * symbols) begin
      $display("PASS fltx_cp_window_tb: %0d symbols, %0d frames, %0d samples, %0d cycles", symbols, frames, checks, cycles);
    end else begin
      $error("FAIL fltx_cp_window_tb: %0d errors, %0d of %0d samples checked", errors, checks, 4 * 75 * symbols);
    end
    $finish;
  end

endmodule
