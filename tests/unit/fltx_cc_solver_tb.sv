module fltx_cc_solver_tb #(
  parameter int LANES = 8
);

  localparam int CASES_MAX = 64;
  localparam int SYMBOLS_MAX = 512;
  localparam int SLOTS = (36 + LANES - 1) / LANES;
  localparam int SYMBOL_CYCLES = 46 * SLOTS + 6 * (8 * SLOTS + 5) + 40;
  localparam int ACCESS_WAIT_MAX = 2 * SYMBOL_CYCLES;
  localparam int CYCLES_MAX = 4000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // vectors of one folder
  string       folders [4];
  logic [31:0] vector_count [1];
  logic [23:0] vector_kernel [256];
  logic [15:0] vector_config [4 * CASES_MAX];
  logic [27:0] vector_carriers [64 * CASES_MAX];
  logic [27:0] vector_weights [4 * CASES_MAX];
  int          vectors;

  // symbols in the order they are written, by header
  int symbol_case [SYMBOLS_MAX];
  int symbols_written;
  int symbols_checked;
  int symbols_failed;
  int checks;
  int errors;
  int cycles;

  // run settings
  logic stalls;
  logic table_traffic;
  int   stall_percent;

  always @(posedge clk) begin
    cycles++;
  end

  // bank control and subcarrier buffer
  logic        wr_ready;
  logic        wr_bank;
  logic        wr_commit;
  logic [13:0] wr_header;
  logic        rd_valid;
  logic        rd_bank;
  logic [13:0] rd_header;
  logic        rd_take;
  logic        rel_valid;
  logic        rel_bank;
  logic        rel_release;
  logic        sc_wr_req;
  logic [5:0]  sc_wr_addr;
  logic [27:0] sc_wr_data;
  logic        sc_req;
  logic        sc_bank;
  logic [5:0]  sc_addr;
  logic [27:0] sc_data;
  logic        sc_valid;
  logic        ifft_req;
  logic        ifft_bank;
  logic [5:0]  ifft_addr;
  logic [27:0] ifft_data;
  logic        ifft_valid;

  fltx_bank_ctrl #(
    .HEADER_WIDTH(14)
  ) u_banks (
    .clk        (clk),
    .rst        (rst),
    .wr_ready   (wr_ready),
    .wr_bank    (wr_bank),
    .wr_commit  (wr_commit),
    .wr_header  (wr_header),
    .rd_valid   (rd_valid),
    .rd_bank    (rd_bank),
    .rd_header  (rd_header),
    .rd_take    (rd_take),
    .rel_valid  (rel_valid),
    .rel_bank   (rel_bank),
    .rel_release(rel_release)
  );

  fltx_subcarrier_buffer u_subcarrier (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .wr_req     (sc_wr_req),
    .wr_bank    (wr_bank),
    .wr_addr    (sc_wr_addr),
    .wr_data    (sc_wr_data),
    .a_req      (sc_req),
    .a_bank     (sc_bank),
    .a_addr     (sc_addr),
    .a_data     (sc_data),
    .a_valid    (sc_valid),
    .b_req      (ifft_req),
    .b_bank     (ifft_bank),
    .b_addr     (ifft_addr),
    .b_data     (ifft_data),
    .b_valid    (ifft_valid)
  );

  // configuration follows the symbol that the solver would start next
  logic [3:0]  mu_shift;
  logic [12:0] limit;
  logic [4:0]  outer_shift;
  logic [4:0]  inner_shift;

  always_comb begin
    int vector;
    vector = symbol_case[rd_header % SYMBOLS_MAX];
    mu_shift = vector_config[4 * vector][3:0];
    limit = vector_config[4 * vector + 1][12:0];
    outer_shift = vector_config[4 * vector + 2][4:0];
    inner_shift = vector_config[4 * vector + 3][4:0];
  end

  // shift of pair 0 (outer) or 1 (inner) that a case gives
  function automatic int pair_shift(input int vector, input int pair);
    int field;
    field = int'(vector_config[4 * vector + 2 + pair]);
    return field != 0 ? field : 11 + int'(vector_config[4 * vector]);
  endfunction

  // solver
  logic         w_valid;
  logic         w_ready;
  logic [111:0] w_data;
  logic         w_bank;
  logic [13:0]  w_header;
  logic         tbl_req;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [23:0]  tbl_wdata;
  logic         tbl_ack;
  logic [23:0]  tbl_rdata;

  fltx_cc_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .rd_valid   (rd_valid),
    .rd_bank    (rd_bank),
    .rd_header  (rd_header),
    .rd_take    (rd_take),
    .sc_req     (sc_req),
    .sc_bank    (sc_bank),
    .sc_addr    (sc_addr),
    .sc_data    (sc_data),
    .sc_valid   (sc_valid),
    .mu_shift   (mu_shift),
    .outer_shift(outer_shift),
    .inner_shift(inner_shift),
    .limit      (limit),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_data     (w_data),
    .w_bank     (w_bank),
    .w_header   (w_header),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

  // subcarrier writer, standing in for the mapper; the stand-ins work on
  // the falling edge so that the solver sees settled inputs
  int write_queue [$];

  initial begin
    sc_wr_req = 1'b0;
    sc_wr_addr = '0;
    sc_wr_data = '0;
    wr_commit = 1'b0;
    wr_header = '0;
    wait (!rst);
    forever begin
      int vector;
      @(negedge clk);
      if (write_queue.size() != 0 && wr_ready) begin
        vector = write_queue.pop_front();
        while (stalls && $urandom_range(99) < stall_percent) begin
          @(negedge clk);
        end
        for (int address = 0; address < 64; address++) begin
          sc_wr_req = 1'b1;
          sc_wr_addr = address[5:0];
          sc_wr_data = vector_carriers[64 * vector + address];
          @(negedge clk);
        end
        sc_wr_req = 1'b0;
        symbol_case[symbols_written % SYMBOLS_MAX] = vector;
        wr_commit = 1'b1;
        wr_header = 14'(symbols_written);
        symbols_written++;
        @(negedge clk);
        wr_commit = 1'b0;
      end
    end
  end

  // ifft stand-in: takes the weights, reads the bank on port b, releases it;
  // the ready stays low for long stretches to hold the solver at its first update
  logic ready_low;
  int   reading;

  assign w_ready = reading == 0 && !ready_low;

  always @(posedge clk) begin
    if (rst) begin
      ready_low <= 1'b0;
    end else if (stalls) begin
      if (ready_low) begin
        ready_low <= $urandom_range(46 * SLOTS - 1) != 0;
      end else begin
        ready_low <= $urandom_range(1999) < stall_percent;
      end
    end else begin
      ready_low <= 1'b0;
    end
  end

  logic [111:0] held_data;
  logic [13:0]  held_header;
  logic         held_bank;
  logic         was_waiting;

  always @(posedge clk) begin
    if (!rst && was_waiting) begin
      checks++;
      if (!w_valid || w_data !== held_data || w_header !== held_header || w_bank !== held_bank) begin
        $error("weights changed while they waited: valid %0d header %04x", w_valid, w_header);
        errors++;
      end
    end
    was_waiting <= !rst && w_valid && !w_ready;
    held_data <= w_data;
    held_header <= w_header;
    held_bank <= w_bank;
  end

  initial begin
    ifft_req = 1'b0;
    ifft_bank = 1'b0;
    ifft_addr = '0;
    rel_release = 1'b0;
    reading = 0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (w_valid && w_ready) begin
        int vector;
        int number;
        logic bank;
        logic failed;
        bank = w_bank;
        number = int'(w_header);
        vector = symbol_case[number % SYMBOLS_MAX];
        failed = 1'b0;
        checks++;
        if (number != symbols_checked % 16384) begin
          $error("symbol %0d: weights carry header %0d", symbols_checked, number);
          failed = 1'b1;
        end
        for (int k = 0; k < 4; k++) begin
          logic [27:0] expected;
          expected = vector_weights[4 * vector + k];
          checks++;
          if (w_data[28 * k +: 28] !== expected) begin
            $error("symbol %0d case %0d: w(%0d) = (%0d, %0d), expected (%0d, %0d)", symbols_checked, vector, k,
                   $signed(w_data[28 * k +: 14]), $signed(w_data[28 * k + 14 +: 14]),
                   $signed(expected[13:0]), $signed(expected[27:14]));
            failed = 1'b1;
          end
        end
        checks++;
        if (!rel_valid || rel_bank !== w_bank) begin
          $error("symbol %0d: weights for bank %0d, but bank %0d is the one to release", symbols_checked, w_bank, rel_bank);
          failed = 1'b1;
        end
        if (failed) begin
          symbols_failed++;
          errors++;
        end
        symbols_checked++;
        @(negedge clk);
        reading = 1;
        for (int address = 0; address < 64; address++) begin
          ifft_req = 1'b1;
          ifft_bank = bank;
          ifft_addr = address[5:0];
          @(negedge clk);
        end
        ifft_req = 1'b0;
        repeat (4) begin
          @(negedge clk);
        end
        rel_release = 1'b1;
        @(negedge clk);
        rel_release = 1'b0;
        reading = 0;
      end
    end
  end

  // no control output is unknown once reset has acted
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_cycles++;
    end else if (reset_cycles > 1 && $isunknown({sc_req, rd_take, w_valid, tbl_ack, sc_req && sc_bank})) begin
      $error("unknown control output: sc_req %b rd_take %b w_valid %b tbl_ack %b sc_bank %b", sc_req, rd_take, w_valid, tbl_ack, sc_bank);
      errors++;
    end
  end

  // coverage of the waits
  int held_cycles;
  int idle_cycles;

  always @(posedge clk) begin
    if (!rst && stalls) begin
      if (u_solver.hold) begin
        held_cycles++;
      end
      if (!rd_valid && !sc_req) begin
        idle_cycles++;
      end
    end
  end

  // symbol starts and carrier reads. A start before the previous symbol's
  // weights are out meets that symbol's last updates, and is counted where
  // the two settings differ
  int   starts [SYMBOLS_MAX];
  int   start_count;
  int   weights_out;
  int   changed_starts;
  int   carrier_reads;
  logic sc_req_q;
  logic w_valid_q;

  always @(posedge clk) begin
    if (rst) begin
      sc_req_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      sc_req_q <= sc_req;
      w_valid_q <= w_valid;
      if (w_valid && !w_valid_q) begin
        weights_out++;
      end
      if (sc_req && !sc_req_q) begin
        if (start_count > 0 && weights_out < start_count) begin
          int current;
          int previous;
          current = symbol_case[int'(rd_header) % SYMBOLS_MAX];
          previous = symbol_case[(int'(rd_header) + SYMBOLS_MAX - 1) % SYMBOLS_MAX];
          if (pair_shift(current, 0) != pair_shift(previous, 0) || pair_shift(current, 1) != pair_shift(previous, 1)) begin
            changed_starts++;
          end
        end
        starts[start_count % SYMBOLS_MAX] = cycles;
        start_count++;
        carrier_reads = 0;
      end
      if (sc_req) begin
        carrier_reads++;
      end
      if (rd_take) begin
        checks++;
        if (!sc_req || carrier_reads != 46 * SLOTS) begin
          $error("bank taken after %0d carrier reads, expected %0d", carrier_reads, 46 * SLOTS);
          errors++;
        end
      end
    end
  end

  // kernel table, four-phase
  logic [23:0] shadow [256];
  logic        used [256];
  int          accesses;
  int          access_wait_max;

  task automatic table_access(input logic write, input logic [7:0] address, input logic [23:0] value);
    int waited;
    tbl_req = 1'b1;
    tbl_we = write;
    tbl_addr = address;
    tbl_wdata = value;
    waited = 0;
    @(negedge clk);
    while (!tbl_ack && waited < ACCESS_WAIT_MAX) begin
      waited++;
      @(negedge clk);
    end
    checks++;
    if (!tbl_ack) begin
      $error("table access at %02x not acknowledged after %0d cycles", address, waited);
      errors++;
    end
    if (waited > access_wait_max) begin
      access_wait_max = waited;
    end
    if (!write) begin
      checks++;
      if (tbl_rdata !== shadow[address]) begin
        $error("kernel entry %02x reads %06x, expected %06x", address, tbl_rdata, shadow[address]);
        errors++;
      end
    end else begin
      shadow[address] = value;
    end
    tbl_req = 1'b0;
    @(negedge clk);
    @(negedge clk);
    checks++;
    if (tbl_ack) begin
      $error("table acknowledge still high after the request fell");
      errors++;
    end
    accesses++;
  endtask

  task automatic load_kernel();
    for (int address = 0; address < 256; address++) begin
      table_access(1'b1, address[7:0], vector_kernel[address]);
    end
    for (int address = 0; address < 256; address++) begin
      table_access(1'b0, address[7:0], 24'd0);
    end
  endtask

  // every table address that a point and a carrier give
  function automatic void mark_used();
    for (int address = 0; address < 256; address++) begin
      used[address] = 1'b0;
    end
    for (int m = 0; m < 36; m++) begin
      int point;
      point = m < 18 ? -68 + m : 51 + m - 18;
      for (int n = -25; n <= 25; n++) begin
        if (n != 0) begin
          used[point - 2 * n + 128] = 1'b1;
        end
      end
    end
  endfunction

  // accesses during traffic leave the used entries as they are
  logic traffic_busy;

  initial begin
    tbl_req = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    traffic_busy = 1'b0;
    forever begin
      @(negedge clk);
      if (table_traffic) begin
        logic [7:0] address;
        traffic_busy = 1'b1;
        repeat ($urandom_range(300)) begin
          @(negedge clk);
        end
        address = 8'($urandom_range(255));
        case ($urandom_range(2))
          0: table_access(1'b1, address, used[address] ? shadow[address] : 24'($urandom));
          1: table_access(1'b1, address, shadow[address]);
          default: table_access(1'b0, address, 24'd0);
        endcase
        traffic_busy = 1'b0;
      end
    end
  end

  // one pass over the folder's cases
  task automatic run_pass(input logic with_stalls, input string name);
    int first_symbol;
    int first_start;
    int first_changed;
    int waited;
    first_symbol = symbols_written + write_queue.size();
    first_start = start_count;
    first_changed = changed_starts;
    held_cycles = 0;
    idle_cycles = 0;
    stalls = with_stalls;
    table_traffic = 1'b1;
    for (int vector = 0; vector < vectors; vector++) begin
      write_queue.push_back(with_stalls ? vectors - 1 - vector : vector);
    end
    waited = 0;
    while (symbols_checked < first_symbol + vectors && waited < vectors * 4 * SYMBOL_CYCLES + 10000) begin
      @(negedge clk);
      waited++;
    end
    table_traffic = 1'b0;
    stalls = 1'b0;
    wait (!traffic_busy);
    checks++;
    if (symbols_checked != first_symbol + vectors) begin
      $error("%s: %0d of %0d symbols came out", name, symbols_checked - first_symbol, vectors);
      errors++;
      symbols_failed += first_symbol + vectors - symbols_checked;
    end

    // steady state without stalls gives one start every SYMBOL_CYCLES
    if (!with_stalls) begin
      int shortest;
      int longest;
      int total;
      shortest = 1 << 30;
      longest = 0;
      total = 0;
      for (int index = first_start + 1; index < start_count; index++) begin
        int interval;
        interval = starts[index % SYMBOLS_MAX] - starts[(index - 1) % SYMBOLS_MAX];
        shortest = interval < shortest ? interval : shortest;
        longest = interval > longest ? interval : longest;
        total += interval;
      end
      checks++;
      if (start_count - first_start != vectors || shortest != SYMBOL_CYCLES || longest != SYMBOL_CYCLES) begin
        $error("%s: %0d starts, %0d to %0d cycles apart, expected %0d", name, start_count - first_start, shortest, longest, SYMBOL_CYCLES);
        errors++;
      end
      checks++;
      if (changed_starts == first_changed) begin
        $error("%s: no symbol started during the last updates of one with another setting", name);
        errors++;
      end
      $display("%s: %0d symbols, %0d cycles a symbol (mean %0d), %0d started on another setting during the last updates",
               name, vectors, SYMBOL_CYCLES, total / (start_count - first_start - 1), changed_starts - first_changed);
    end else begin
      $display("%s: %0d symbols with stalls of %0d%%, held %0d cycles before the first update, %0d cycles without a full bank",
               name, vectors, stall_percent, held_cycles, idle_cycles);
      checks++;
      if (held_cycles == 0 || idle_cycles == 0) begin
        $error("%s: the stalls never held the solver or never left it without a bank", name);
        errors++;
      end
    end
  endtask

  initial begin
    folders[0] = "tests/cases/unit/solver";
    folders[1] = "tests/cases/unit/solver_large_kernel";
    folders[2] = "tests/cases/unit/solver_steps";
    folders[3] = "tests/cases/unit/solver_steps_large_kernel";
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    stalls = 1'b0;
    table_traffic = 1'b0;
    symbols_written = 0;
    symbols_checked = 0;
    symbols_failed = 0;
    start_count = 0;
    weights_out = 0;
    changed_starts = 0;
    checks = 0;
    errors = 0;
    cycles = 0;
    accesses = 0;
    access_wait_max = 0;
    for (int index = 0; index < SYMBOLS_MAX; index++) begin
      symbol_case[index] = 0;
    end
    mark_used();

    repeat (8) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end

    for (int folder = 0; folder < 4; folder++) begin
      $readmemh({folders[folder], "/count.hex"}, vector_count);
      vectors = vector_count[0];
      if (vectors < 2 || vectors > CASES_MAX) begin
        $fatal(1, "cannot read %0d cases from %s", vectors, folders[folder]);
      end
      $readmemh({folders[folder], "/kernel.hex"}, vector_kernel);
      $readmemh({folders[folder], "/config.hex"}, vector_config, 0, 4 * vectors - 1);
      $readmemh({folders[folder], "/carriers.hex"}, vector_carriers, 0, 64 * vectors - 1);
      $readmemh({folders[folder], "/weights.hex"}, vector_weights, 0, 4 * vectors - 1);

      load_kernel();
      run_pass(1'b0, {folders[folder], " sustained"});
      run_pass(1'b1, {folders[folder], " stalled"});
    end

    $display("fltx_cc_solver_tb: %0d lanes, %0d symbols, %0d checks, %0d table accesses (longest wait %0d cycles), %0d cycles",
             LANES, symbols_checked, checks, accesses, access_wait_max, cycles);
    $display("%0d passed, %0d failed", symbols_checked - symbols_failed, symbols_failed + (errors != 0 && symbols_failed == 0 ? 1 : 0));
    if (errors != 0) begin
      $fatal(1, "solver failed");
    end
    $finish;
  end

  initial begin
    repeat (CYCLES_MAX) begin
      @(posedge clk);
    end
    $fatal(1, "timeout after %0d cycles: %0d symbols written, %0d checked", CYCLES_MAX, symbols_written, symbols_checked);
  end

endmodule
