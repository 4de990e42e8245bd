module fltx_ifft64_tb;

  localparam string CASES = "tests/cases/unit/ifft/";
  localparam int MAX_CASES = 64;
  localparam int ROUNDS = 3;
  localparam int CYCLES_MAX = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic         w_valid;
  logic         w_ready;
  logic [111:0] w_data;
  logic         w_bank;
  logic [13:0]  w_header;
  logic         sc_req;
  logic         sc_bank;
  logic [5:0]   sc_addr;
  logic [27:0]  sc_data;
  logic         sc_valid;
  logic         rel_release;
  logic         sym_ready;
  logic         smp_valid;
  logic [23:0]  smp_data;
  logic [5:0]   smp_index;
  logic [13:0]  smp_header;

  fltx_ifft64 dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_data     (w_data),
    .w_bank     (w_bank),
    .w_header   (w_header),
    .sc_req     (sc_req),
    .sc_bank    (sc_bank),
    .sc_addr    (sc_addr),
    .sc_data    (sc_data),
    .sc_valid   (sc_valid),
    .rel_release(rel_release),
    .sym_ready  (sym_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .smp_header (smp_header)
  );

  // vectors
  logic [31:0] vector_count [1];
  logic [27:0] vector_input [64 * MAX_CASES];
  logic [23:0] vector_output [64 * MAX_CASES];

  int cases;
  int errors;
  int checks;
  int cycles;
  int mode;

  // subcarrier banks, read back four cycles after the request
  logic [27:0] bank_word [2][64];
  logic [3:0]  read_pending;
  logic [27:0] read_word [4];
  int          reads [2];
  int          released [2];

  always_ff @(posedge clk) begin
    read_pending <= rst ? 4'd0 : {read_pending[2:0], sc_req};
    read_word[0] <= bank_word[sc_bank][sc_addr];
    for (int k = 1; k < 4; k++) begin
      read_word[k] <= read_word[k-1];
    end
  end

  assign sc_valid = read_pending[3];
  assign sc_data = read_word[3];

  function automatic int weight_address(input int k);
    case (k)
      0: return 57;
      1: return 5;
      2: return 6;
      default: return 38;
    endcase
  endfunction

  function automatic logic [13:0] case_header(input int number);
    return {6'(number % 54), 8'(8'd37 * number[7:0] + 8'd11)};
  endfunction

  // the window side: ready at random while no symbol is arriving
  logic receiving;
  int   accepted;
  int   offer_number;
  int   expected_case [$];
  int   received;
  int   completed;
  int   sample_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_ready <= 1'b0;
    end else if (receiving || smp_valid) begin
      sym_ready <= 1'b0;
    end else if (mode == 0) begin
      sym_ready <= 1'b1;
    end else begin
      sym_ready <= $urandom_range(0, 3) == 0;
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (w_valid && w_ready) begin
        if (!sym_ready) begin
          $error("symbol %0d accepted while sym_ready is low", accepted);
          errors++;
        end
        expected_case.push_back(offer_number);
        accepted++;
      end
      if (sc_req) begin
        if (sc_bank != 1'(((reads[0] + reads[1]) / 64) % 2)) begin
          $error("read of bank %0d during symbol %0d", sc_bank, (reads[0] + reads[1]) / 64);
          errors++;
        end
        if (sc_addr != 6'((reads[0] + reads[1]) % 64)) begin
          $error("read address %0d, expected %0d", sc_addr, (reads[0] + reads[1]) % 64);
          errors++;
        end
        reads[sc_bank]++;
      end
      if (rel_release) begin
        if (reads[0] + reads[1] != 64 * (released[0] + released[1] + 1)) begin
          $error("release after %0d reads", reads[0] + reads[1]);
          errors++;
        end
        released[(released[0] + released[1]) % 2]++;
      end
      if (smp_valid && expected_case.size() == 0) begin
        $error("sample %0d without a symbol", smp_index);
        errors++;
      end else if (smp_valid) begin
        if (smp_index != 6'(sample_next)) begin
          $error("symbol %0d: sample index %0d, expected %0d", received, smp_index, sample_next);
          errors++;
        end
        if (smp_header != case_header(expected_case[0])) begin
          $error("symbol %0d: header %h, expected %h", received, smp_header, case_header(expected_case[0]));
          errors++;
        end
        if (smp_data !== vector_output[64 * expected_case[0] + sample_next]) begin
          $error("case %0d sample %0d: %h, expected %h", expected_case[0], sample_next, smp_data,
                 vector_output[64 * expected_case[0] + sample_next]);
          errors++;
        end
        checks++;
        if (sample_next == 63) begin
          sample_next = 0;
          void'(expected_case.pop_front());
          received++;
          completed++;
          receiving <= 1'b0;
        end else begin
          sample_next++;
          receiving <= 1'b1;
        end
      end else if (receiving) begin
        $error("symbol %0d: gap after sample %0d", received, sample_next);
        errors++;
      end
      if (cycles > CYCLES_MAX) begin
        $error("timeout after %0d cycles, %0d symbols received", cycles, received);
        $finish;
      end
    end
  end

  // the solver side
  task automatic offer(input int symbol, input int number, input int gap_max);
    int bank;
    bank = symbol % 2;
    while (released[bank] < symbol / 2) begin
      @(negedge clk);
    end
    for (int address = 0; address < 64; address++) begin
      bank_word[bank][address] = vector_input[64 * number + address];
    end
    for (int k = 0; k < 4; k++) begin
      bank_word[bank][weight_address(k)] = ~vector_input[64 * number + weight_address(k)];
      w_data[28 * k +: 28] = vector_input[64 * number + weight_address(k)];
    end
    repeat ($urandom_range(0, gap_max)) @(negedge clk);
    w_valid = 1'b1;
    w_bank = 1'(bank);
    w_header = case_header(number);
    offer_number = number;
    @(posedge clk);
    while (!(w_valid && w_ready)) begin
      @(posedge clk);
    end
    @(negedge clk);
    w_valid = 1'b0;
  endtask

  task automatic wait_received(input int count);
    while (received < count && cycles <= CYCLES_MAX) begin
      @(negedge clk);
    end
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    w_valid = 1'b0;
    repeat (length) @(negedge clk);
    receiving = 1'b0;
    expected_case.delete();
    received = 0;
    sample_next = 0;
    reads = '{0, 0};
    released = '{0, 0};
    rst = 1'b0;
  endtask

  initial begin
    int expected;
    $readmemh({CASES, "count.hex"}, vector_count);
    $readmemh({CASES, "input.hex"}, vector_input);
    $readmemh({CASES, "output.hex"}, vector_output);
    cases = int'(vector_count[0]);
    errors = 0;
    checks = 0;
    cycles = 0;
    mode = 0;
    accepted = 0;
    completed = 0;
    w_valid = 1'b0;
    w_data = '0;
    w_bank = 1'b0;
    w_header = '0;
    if (cases < 1 || cases > MAX_CASES) begin
      $error("bad case count %0d", cases);
      $finish;
    end
    apply_reset(8);

    // back to back, then random gaps and a random window
    for (int symbol = 0; symbol < ROUNDS * cases; symbol++) begin
      mode = symbol < cases ? 0 : 1;
      offer(symbol, symbol % cases, mode == 0 ? 0 : 40);
    end
    wait_received(ROUNDS * cases);
    expected = ROUNDS * cases;

    // a reset while reading, while flushing and while sending, then two whole symbols
    for (int round = 0; round < 4; round++) begin
      offer(0, round, 0);
      repeat (35 * round + $urandom_range(0, 34)) @(negedge clk);
      apply_reset(3);
      offer(0, cases - 1, 40);
      offer(1, round, 40);
      wait_received(2);
      expected += 2;
    end

    repeat (20) @(negedge clk);
    if (sc_req || smp_valid || rel_release) begin
      $error("activity after the last symbol");
      errors++;
    end
    if (errors == 0 && completed == expected) begin
      $display("PASS fltx_ifft64_tb: %0d cases, %0d symbols, %0d samples, %0d cycles", cases, completed, checks, cycles);
    end else begin
      $error("FAIL fltx_ifft64_tb: %0d errors, %0d of %0d symbols received", errors, completed, expected);
    end
    $finish;
  end

endmodule
