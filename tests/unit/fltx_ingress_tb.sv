module fltx_ingress_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam int FRAMES_MAX = 4096;
  localparam int RESETS_MAX = 1024;
  localparam realtime RESET_MINIMUM = 64000.0;
  localparam realtime SWEEP_STEP = 53.0;

  // bounds after a reset pin falls or the last one rises, in mac cycles
  // except the core side's return, which is in core cycles
  localparam int STOP_MAC_LIMIT = 5;
  localparam int STOP_CORE_LIMIT = 8;
  localparam int RESTART_LIMIT = 14;
  localparam int READ_RESTART_LIMIT = 16;

  // mac edges, as a mask of the sampled core reset, at which tready must be low
`ifdef FLTX_SYNC_LATE
  // a synchronizer may take one cycle more and its input up to 740 ps, so the
  // core reset stops the write side up to two mac cycles later but never
  // releases it earlier, and the sweep covers a whole round trip of a pointer
  localparam logic [4:0] CORE_STOPPED = 5'b11100;
  localparam int SWEEP_STEPS = 160;
`else
  localparam logic [4:0] CORE_STOPPED = 5'b00100;
  localparam int SWEEP_STEPS = 80;
`endif

  // a beat taken up to EXPOSED_BEFORE after a reset pin falls can still
  // be cleared, and a commit or drop up to EXPOSED_AFTER after the fall
  // can still come from a frame that began before it
  localparam realtime EXPOSED_BEFORE = 10000.0;
  localparam realtime EXPOSED_AFTER = 6000.0;
  localparam realtime TIME_LIMIT = 400.0e6;

  localparam int VALID = 0;
  localparam int BAD_SCHEME = 1;
  localparam int RESERVED = 2;
  localparam int LENGTH = 3;
  localparam int SHORT = 4;
  localparam int LONG = 5;
  localparam int KEEP_MIDDLE = 6;
  localparam int KEEP_LAST = 7;

  logic mac_clk = 1'b0;
  logic clk = 1'b0;
  logic mac_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic mac_rst;
  logic rst;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic [31:0] s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        enable = 1'b0;
  logic        wr_ready;
  logic        wr_bank;
  logic        wr_commit;
  logic [10:0] wr_header;
  logic        pay_req;
  logic        pay_bank;
  logic [7:0]  pay_addr;
  logic [31:0] pay_data;
  logic        frame_stored;
  logic        frame_dropped;

  // clocks, asynchronous with a seeded phase
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(real'((phase_seed * 32'd7919) % 32'd1000));
    forever begin
      #500.0 mac_clk = !mac_clk;
    end
  end

  always #370.35 clk = !clk;

  fltx_reset_sync u_mac_reset (
    .clk      (mac_clk),
    .rst_n    (mac_rst_n),
    .test_mode(1'b0),
    .rst      (mac_rst)
  );

  fltx_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(1'b0),
    .rst      (rst)
  );

  fltx_ingress dut (
    .mac_clk      (mac_clk),
    .mac_rst      (mac_rst),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .wr_ready     (wr_ready),
    .wr_bank      (wr_bank),
    .wr_commit    (wr_commit),
    .wr_header    (wr_header),
    .pay_req      (pay_req),
    .pay_bank     (pay_bank),
    .pay_addr     (pay_addr),
    .pay_data     (pay_data),
    .frame_stored (frame_stored),
    .frame_dropped(frame_dropped)
  );

  // random numbers
  int unsigned seed;
  int unsigned random_state;
  int          errors;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state + 32'h9e3779b9;
    return mix(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("fltx_ingress_tb: %s at %0t", message, $realtime);
  endfunction

  // frames
  int          frame_length [FRAMES_MAX];
  logic [31:0] frame_user [FRAMES_MAX];
  int          frame_fault_beat [FRAMES_MAX];
  logic [7:0]  frame_fault_keep [FRAMES_MAX];
  bit          frame_valid [FRAMES_MAX];
  bit          frame_complete [FRAMES_MAX];
  realtime     frame_first_time [FRAMES_MAX];
  int          frames_made;
  int          frames_stored;
  int          frames_dropped;
  int          frames_abandoned;
  int          kind_count [8];
  int          scheme_stored [8];

  function automatic int payload_bytes(input int scheme);
    case (scheme)
      0: return 240;
      1: return 368;
      2: return 495;
      3: return 736;
      4: return 990;
      default: return 1024;
    endcase
  endfunction

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    int unsigned word;
    word = mix(seed ^ (unsigned'(frame) << 11) ^ unsigned'(index));
    return word[7:0];
  endfunction

  function automatic void make_frame(input int kind, input int scheme);
    int          frame;
    int          beats;
    logic [7:0]  keep;
    frame = frames_made;
    frame_length[frame] = payload_bytes(scheme);
    frame_user[frame] = {21'd0, 3'(scheme), 8'(random_word())};
    frame_fault_beat[frame] = -1;
    frame_fault_keep[frame] = 8'hff;
    frame_valid[frame] = kind == VALID;
    frame_complete[frame] = 1'b0;
    beats = (frame_length[frame] + 7) / 8;
    case (kind)
      BAD_SCHEME: begin
        frame_user[frame][10:8] = 3'(6 + random_below(2));
      end
      RESERVED: begin
        frame_user[frame][11 + random_below(21)] = 1'b1;
      end
      LENGTH: begin
        case (random_below(6))
          0: frame_length[frame] = frame_length[frame] - 1;
          1: frame_length[frame] = frame_length[frame] + 1;
          2: frame_length[frame] = frame_length[frame] - 8;
          3: frame_length[frame] = frame_length[frame] + 8;
          4: frame_length[frame] = frame_length[frame] - 7;
          default: frame_length[frame] = frame_length[frame] + 9;
        endcase
      end
      SHORT: begin
        frame_length[frame] = 1 + random_below(16);
      end
      LONG: begin
        frame_length[frame] = 1025 + random_below(160);
      end
      KEEP_MIDDLE: begin
        frame_fault_beat[frame] = random_below(beats - 1);
        keep = 8'hff;
        keep[random_below(8)] = 1'b0;
        frame_fault_keep[frame] = keep;
      end
      KEEP_LAST: begin
        frame_fault_beat[frame] = beats - 1;
        case (random_below(4))
          0: frame_fault_keep[frame] = 8'h00;
          1: frame_fault_keep[frame] = 8'h05;
          2: frame_fault_keep[frame] = 8'hfe;
          default: frame_fault_keep[frame] = 8'h7d;
        endcase
      end
      default: begin
      end
    endcase
    kind_count[kind]++;
    frames_made++;
  endfunction

  function automatic void make_mixed_frames(input int count, input int bad_percent);
    for (int i = 0; i < count; i++) begin
      if (random_below(100) < bad_percent) begin
        make_frame(1 + random_below(7), random_below(6));
      end else begin
        make_frame(VALID, random_below(6));
      end
    end
  endfunction

  // resets seen so far
  realtime reset_fall [RESETS_MAX];
  int      resets;

  function automatic bit exposed(input int frame, input realtime now);
    for (int i = 0; i < resets; i++) begin
      if (reset_fall[i] > frame_first_time[frame] - EXPOSED_BEFORE && reset_fall[i] <= now - EXPOSED_AFTER) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // mac side driver
  int  drive_frame = -1;
  int  drive_beat;
  int  drive_next;
  int  gap_percent;
  bit  mac_pause;
  int  handshakes;

  always @(posedge mac_clk) begin
    bit          accepted;
    int          beats;
    int          count;
    logic [63:0] data;
    logic [7:0]  keep;
    logic [31:0] user;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      handshakes++;
      if (drive_beat == 0) begin
        frame_first_time[drive_frame] = $realtime;
      end
      if (s_axis_tlast) begin
        frame_complete[drive_frame] = 1'b1;
        drive_frame = -1;
      end else begin
        drive_beat++;
      end
    end
    if (!mac_rst_n) begin
      s_axis_tvalid <= 1'b0;
      drive_frame = -1;
    end else if (!s_axis_tvalid || accepted) begin
      if (drive_frame < 0 && !mac_pause && drive_next < frames_made) begin
        drive_frame = drive_next;
        drive_beat = 0;
        drive_next++;
      end
      if (drive_frame >= 0 && random_below(100) >= gap_percent) begin
        beats = (frame_length[drive_frame] + 7) / 8;
        count = frame_length[drive_frame] - 8 * drive_beat;
        for (int j = 0; j < 8; j++) begin
          data[8*j +: 8] = j < count ? frame_byte(drive_frame, 8 * drive_beat + j) : 8'(random_word());
        end
        keep = drive_beat == beats - 1 ? 8'((9'd1 << count) - 9'd1) : 8'hff;
        if (drive_beat == frame_fault_beat[drive_frame]) begin
          keep = frame_fault_keep[drive_frame];
        end
        user = drive_beat == 0 ? frame_user[drive_frame] : random_word();
        s_axis_tdata <= data;
        s_axis_tkeep <= keep;
        s_axis_tuser <= user;
        s_axis_tlast <= drive_beat == beats - 1;
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ready while stopped, and the stop and restart times in mac cycles
  logic [3:0] mac_rst_history = '0;
  logic [4:0] core_rst_history = '0;
  bit         checks_armed;
  bit         port_checks = 1'b1;
  int         stop_edges;
  int         restart_edges;
  bit         stop_pending;
  int         stop_limit;
  bit         restart_pending;
  int         stop_minimum = 1000;
  int         stop_maximum;
  int         restart_minimum = 1000;
  int         restart_maximum;

  always @(posedge mac_clk) begin
    if (checks_armed && port_checks) begin
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready unknown");
      end
      if (s_axis_tready && (mac_rst_history != 4'd0 || (core_rst_history & CORE_STOPPED) == CORE_STOPPED)) begin
        fail("s_axis_tready high while a side is stopped");
      end
    end
    mac_rst_history <= {mac_rst_history[2:0], mac_rst};
    core_rst_history <= {core_rst_history[3:0], rst};
    if (stop_pending) begin
      stop_edges++;
      if (!s_axis_tready) begin
        stop_pending = 1'b0;
        if (stop_edges > stop_limit) begin
          fail($sformatf("s_axis_tready low only %0d mac cycles after the reset pin fell", stop_edges));
        end
        stop_minimum = stop_edges < stop_minimum ? stop_edges : stop_minimum;
        stop_maximum = stop_edges > stop_maximum ? stop_edges : stop_maximum;
      end
    end
    if (restart_pending) begin
      restart_edges++;
      if (s_axis_tready) begin
        restart_pending = 1'b0;
        if (restart_edges > RESTART_LIMIT) begin
          fail($sformatf("s_axis_tready back only %0d mac cycles after the reset pins rose", restart_edges));
        end
        restart_minimum = restart_edges < restart_minimum ? restart_edges : restart_minimum;
        restart_maximum = restart_edges > restart_maximum ? restart_edges : restart_maximum;
      end
    end
  end

  // the core side reads again, in core cycles after the reset pins rise
  int read_restart_edges;
  bit read_restart_pending;
  int read_restart_minimum = 1000;
  int read_restart_maximum;

  always @(posedge clk) begin
    if (read_restart_pending) begin
      read_restart_edges++;
      if (dut.u_fifo.rd_run) begin
        read_restart_pending = 1'b0;
        if (read_restart_edges > READ_RESTART_LIMIT) begin
          fail($sformatf("core side reads again only %0d core cycles after the reset pins rose", read_restart_edges));
        end
        read_restart_minimum = read_restart_edges < read_restart_minimum ? read_restart_edges : read_restart_minimum;
        read_restart_maximum = read_restart_edges > read_restart_maximum ? read_restart_edges : read_restart_maximum;
      end
    end
  end

  // both pointers are clear whenever a side starts to run again
  logic write_running = 1'b0;
  logic read_running = 1'b0;

  always @(posedge mac_clk) begin
    if (checks_armed && dut.u_fifo.wr_run && !write_running
        && (dut.u_fifo.wr_ptr != '0 || dut.u_fifo.read_gray != '0)) begin
      fail($sformatf("write side runs again with pointers %0d and %0d", dut.u_fifo.wr_ptr, dut.u_fifo.read_binary));
    end
    write_running <= dut.u_fifo.wr_run;
  end

  always @(posedge clk) begin
    if (checks_armed && dut.u_fifo.rd_run && !read_running
        && (dut.u_fifo.rd_ptr != '0 || dut.u_fifo.rd_valid)) begin
      fail($sformatf("read side runs again with pointer %0d", dut.u_fifo.rd_ptr));
    end
    read_running <= dut.u_fifo.rd_run;
  end

  // payload bank control and consumer
  bit          bank_full [2];
  logic        bank_write;
  logic        bank_read;
  int          release_timer;
  int          release_maximum;
  bit          consumer_hold;
  logic [31:0] bank_memory [2][256];

  assign wr_bank = bank_write;
  assign wr_ready = !bank_full[bank_write];

  function automatic void scramble(input logic bank);
    for (int w = 0; w < 256; w++) begin
      bank_memory[bank][w] = random_word();
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      bank_full[0] <= 1'b0;
      bank_full[1] <= 1'b0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
      release_timer <= 0;
    end else begin
      if (wr_commit) begin
        bank_full[bank_write] <= 1'b1;
        bank_write <= !bank_write;
      end
      if (bank_full[bank_read] && !consumer_hold) begin
        if (release_timer == 0) begin
          bank_full[bank_read] <= 1'b0;
          bank_read <= !bank_read;
          scramble(bank_read);
          release_timer <= random_below(release_maximum + 1);
        end else begin
          release_timer <= release_timer - 1;
        end
      end
    end
  end

  // events against the frames sent
  int      match_next;
  logic    enable_history [2];
  logic    ready_history [2];
  realtime last_event;

  function automatic void check_stored(input int frame);
    int   length;
    logic [7:0] value;
    if (wr_header !== frame_user[frame][10:0]) begin
      fail($sformatf("frame %0d header %h, expected %h", frame, wr_header, frame_user[frame][10:0]));
    end
    length = frame_length[frame];
    for (int i = 0; i < length; i++) begin
      value = bank_memory[wr_bank][i / 4][8 * (i % 4) +: 8];
      if (value !== frame_byte(frame, i)) begin
        fail($sformatf("frame %0d byte %0d is %h, expected %h", frame, i, value, frame_byte(frame, i)));
        break;
      end
    end
  endfunction

  function automatic void match_event(input bit commit);
    realtime now;
    now = $realtime;
    last_event = now;
    for (int frame = match_next; frame < drive_next; frame++) begin
      if (!frame_complete[frame] || exposed(frame, now)) begin
        frames_abandoned++;
        continue;
      end
      if (commit && !frame_valid[frame]) begin
        fail($sformatf("malformed frame %0d committed", frame));
      end else if (commit) begin
        check_stored(frame);
        frames_stored++;
        scheme_stored[frame_user[frame][10:8]]++;
      end else if (frame_valid[frame]) begin
        fail($sformatf("valid frame %0d dropped", frame));
      end else begin
        frames_dropped++;
      end
      match_next = frame + 1;
      return;
    end
    fail(commit ? "commit without a frame" : "drop without a frame");
  endfunction

  always @(posedge clk) begin
    if (!rst && checks_armed && port_checks) begin
      if ($isunknown({wr_commit, frame_stored, frame_dropped, pay_req})) begin
        fail("core control output unknown");
      end
      if (frame_stored !== wr_commit) begin
        fail("frame_stored differs from wr_commit");
      end
      if (pay_req) begin
        if (bank_full[pay_bank]) begin
          fail("payload write into a full bank");
        end
        if (pay_addr == 8'd0 && !(enable_history[1] && ready_history[1])) begin
          fail("frame taken without enable and a free bank");
        end
        bank_memory[pay_bank][pay_addr] = pay_data;
      end
      if (wr_commit && !wr_ready) begin
        fail("commit into a bank that is not free");
      end
      if (wr_commit && frame_dropped) begin
        fail("commit and drop together");
      end
      if (wr_commit) begin
        match_event(1'b1);
      end
      if (frame_dropped) begin
        match_event(1'b0);
      end
    end
    enable_history[1] <= enable_history[0];
    enable_history[0] <= enable;
    ready_history[1] <= ready_history[0];
    ready_history[0] <= wr_ready;
  end

  bit enable_toggle;

  always @(posedge clk) begin
    if (enable_toggle && random_below(1000) == 0) begin
      enable <= !enable;
    end
  end

  // sequencing helpers
  task automatic mac_cycles(input int count);
    repeat (count) @(posedge mac_clk);
  endtask

  task automatic reset_pins(input bit mac, input bit core, input realtime length);
    if (resets == RESETS_MAX) begin
      fail("too many resets");
    end else begin
      reset_fall[resets] = $realtime;
      resets++;
    end
    if (s_axis_tready) begin
      stop_edges = 0;
      stop_limit = mac ? STOP_MAC_LIMIT : STOP_CORE_LIMIT;
      stop_pending = 1'b1;
    end
    if (mac) begin
      mac_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    #(length);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    restart_edges = 0;
    restart_pending = 1'b1;
    read_restart_edges = 0;
    read_restart_pending = 1'b1;
  endtask

  task automatic wait_restart();
    int count;
    count = 0;
    while ((restart_pending || read_restart_pending) && count < 200) begin
      @(posedge mac_clk);
      count++;
    end
    if (restart_pending) begin
      fail("s_axis_tready did not rise after a reset");
      restart_pending = 1'b0;
    end
    if (read_restart_pending) begin
      fail("core side did not read again after a reset");
      read_restart_pending = 1'b0;
    end
  endtask

  task automatic wait_full();
    int stalled;
    int count;
    stalled = 0;
    count = 0;
    while (stalled < 40 && count < 100000) begin
      @(posedge mac_clk);
      stalled = s_axis_tvalid && !s_axis_tready ? stalled + 1 : 0;
      count++;
    end
    if (stalled < 40) begin
      fail("fifo never filled");
    end
    if (drive_beat == 0) begin
      fail("fifo filled between frames");
    end
  endtask

  task automatic wait_handshakes(input int count);
    int target;
    int limit;
    target = handshakes + count;
    limit = 0;
    while (handshakes < target && limit < 100000) begin
      if (drive_next == frames_made) begin
        make_mixed_frames(2, 30);
      end
      @(posedge mac_clk);
      limit++;
    end
    if (handshakes < target) begin
      fail("traffic stalled");
    end
  endtask

  task automatic drain();
    int count;
    count = 0;
    while ((drive_next < frames_made || drive_frame >= 0) && count < 2000000) begin
      @(posedge mac_clk);
      count++;
    end
    if (drive_next < frames_made || drive_frame >= 0) begin
      fail("frames never sent");
    end
    last_event = $realtime;
    while (match_next < frames_made && $realtime - last_event < 3000.0 * 740.7) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_event();
    int target;
    int count;
    target = frames_stored + frames_dropped + 1;
    count = 0;
    while (frames_stored + frames_dropped < target && count < 100000) begin
      @(posedge clk);
      count++;
    end
    if (frames_stored + frames_dropped < target) begin
      fail("no frame stored or dropped after a reset");
    end
  endtask

`ifdef FLTX_SHORT_RESETS
  // a pin pulse of any length, without the port bookkeeping of reset_pins
  task automatic short_pulse(input bit mac, input bit core, input realtime length);
    if (mac) begin
      mac_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    #(length);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_running();
    int count;
    count = 0;
    while (!(dut.u_fifo.wr_run && dut.u_fifo.rd_run && !mac_rst && !rst) && count < 200) begin
      @(posedge mac_clk);
      count++;
    end
    if (count == 200) begin
      fail("fifo sides not both running 200 mac cycles after a short reset");
    end
  endtask
`endif

  function automatic void check_lost();
    for (int frame = match_next; frame < frames_made; frame++) begin
      if (frame_complete[frame] && !exposed(frame, $realtime)) begin
        fail($sformatf("frame %0d lost", frame));
      end else begin
        frames_abandoned++;
      end
    end
    match_next = frames_made;
  endfunction

  // watchdog
  initial begin
    #(TIME_LIMIT);
    fail("time limit");
    $finish;
  end

  // sequence
  int sweep_steps;
  int random_resets;
  int short_steps;
  int short_first;
  int short_last;
  int short_resets;

  initial begin
    seed = 1;
    sweep_steps = SWEEP_STEPS;
    random_resets = 12;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_steps=%d", sweep_steps));
    void'($value$plusargs("random_resets=%d", random_resets));
    short_steps = SWEEP_STEPS;
    void'($value$plusargs("short_steps=%d", short_steps));
    short_first = 1;
    short_last = 10;
    void'($value$plusargs("short_first=%d", short_first));
    void'($value$plusargs("short_last=%d", short_last));
    random_state = mix(seed);
    for (int frame = 0; frame < FRAMES_MAX; frame++) begin
      frame_complete[frame] = 1'b0;
    end
    for (int w = 0; w < 256; w++) begin
      bank_memory[0][w] = '0;
      bank_memory[1][w] = '0;
    end
    enable_history[0] = 1'b0;
    enable_history[1] = 1'b0;
    ready_history[0] = 1'b0;
    ready_history[1] = 1'b0;
    gap_percent = 30;
    release_maximum = 300;

    // power-up, both pins low from a random start state
    #1.0;
    mac_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_MINIMUM + real'(random_below(5000)));
    if (random_below(2) == 0) begin
      core_rst_n = 1'b1;
      #(real'(random_below(3000)));
      mac_rst_n = 1'b1;
    end else begin
      mac_rst_n = 1'b1;
      #(real'(random_below(3000)));
      core_rst_n = 1'b1;
    end
    mac_cycles(12);
    checks_armed = 1'b1;
    enable = 1'b1;

    // every size class and every malformed kind
    $display("fltx_ingress_tb: traffic");
    for (int kind = 0; kind < 8; kind++) begin
      make_frame(kind, random_below(6));
    end
    for (int scheme = 0; scheme < 6; scheme++) begin
      make_frame(VALID, scheme);
    end
    make_mixed_frames(40, 40);
    enable_toggle = 1'b1;
    drain();
    enable_toggle = 1'b0;
    enable = 1'b1;

    // back-to-back frames, no gaps, consumer fast
    gap_percent = 0;
    release_maximum = 0;
    make_mixed_frames(12, 0);
    drain();
    gap_percent = 30;
    release_maximum = 300;

    // mac reset in mid-frame with the fifo full, then a beat in the
    // first cycle after the reset
    $display("fltx_ingress_tb: mac reset, fifo full");
    consumer_hold = 1'b1;
    gap_percent = 0;
    make_mixed_frames(4, 0);
    wait_full();
    reset_pins(1'b1, 1'b0, RESET_MINIMUM);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();

    // core reset in mid-frame with the fifo full
    $display("fltx_ingress_tb: core reset, fifo full");
    consumer_hold = 1'b1;
    make_mixed_frames(4, 0);
    wait_full();
    reset_pins(1'b0, 1'b1, RESET_MINIMUM);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();

    // core reset between frames, then a first beat in the first cycle
    $display("fltx_ingress_tb: core reset, beat after release");
    mac_pause = 1'b1;
    make_mixed_frames(3, 0);
    mac_cycles(20);
    reset_pins(1'b0, 1'b1, RESET_MINIMUM);
    mac_pause = 1'b0;
    wait_restart();
    drain();

    // both resets together in mid-frame with the fifo full
    $display("fltx_ingress_tb: both resets, fifo full");
    consumer_hold = 1'b1;
    make_mixed_frames(4, 0);
    wait_full();
    reset_pins(1'b1, 1'b1, RESET_MINIMUM);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();
    gap_percent = 30;

    // minimum-length resets swept over the transfer between the clocks
    for (int which = 0; which < 3; which++) begin
      $display("fltx_ingress_tb: sweep %0s", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
      release_maximum = 20;
      gap_percent = 10;
      for (int step = 0; step < sweep_steps; step++) begin
        if (frames_made - drive_next < 3) begin
          make_mixed_frames(4, 20);
        end
        if (step > 0) begin
          wait_event();
        end
        wait_handshakes(1 + random_below(20));
        #(SWEEP_STEP * step);
        reset_pins(which != 1, which != 0, RESET_MINIMUM);
        wait_restart();
      end
      drain();
    end

    // longer resets at random times
    $display("fltx_ingress_tb: random resets");
    gap_percent = 30;
    release_maximum = 200;
    for (int i = 0; i < random_resets; i++) begin
      int which;
      which = random_below(3);
      make_mixed_frames(3, 30);
      wait_handshakes(1 + random_below(200));
      #(real'(random_below(1000)));
      reset_pins(which != 1, which != 0, RESET_MINIMUM + real'(random_below(150000)));
      wait_restart();
    end
    make_mixed_frames(6, 30);
    drain();

`ifdef FLTX_SHORT_RESETS
    // Reset pulses of 1 to 10 cycles of the reset's clock are below the
    // specified minimum, so the interface promises nothing at the ports and
    // the port and frame checks are off. Only the fifo's own rules are
    // judged, by its assertions and the pointer checks above.
    check_lost();
    port_checks = 1'b0;
    for (int which = 0; which < 3; which++) begin
      $display("fltx_ingress_tb: short resets %0s, below the specified minimum", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
      release_maximum = 20;
      gap_percent = 10;
      for (int cycles = short_first; cycles <= short_last; cycles++) begin
        int failing;
        failing = 0;
        for (int step = 0; step < short_steps; step++) begin
          int errors_before;
          errors_before = errors;
          if (frames_made - drive_next < 3) begin
            make_mixed_frames(4, 20);
          end
          wait_handshakes(1 + random_below(12));
          #(SWEEP_STEP * step);
          short_pulse(which != 1, which != 0, cycles * (which == 1 ? 740.7 : 1000.0));
          short_resets++;
          wait_running();
          failing += errors > errors_before;
        end
        if (failing > 0) begin
          $display("fltx_ingress_tb: %0d of %0d short resets of %0d cycles fail a pointer check", failing, short_steps, cycles);
        end
      end
    end

    // a reset of the minimum length, then whole frames with every check
    mac_pause = 1'b1;
    mac_cycles(20);
    #(real'(random_below(1000)));
    reset_pins(1'b1, 1'b1, RESET_MINIMUM);
    wait_restart();
    drive_next = frames_made;
    match_next = frames_made;
    port_checks = 1'b1;
    mac_pause = 1'b0;
    $display("fltx_ingress_tb: %0d short resets, traffic after a minimum reset", short_resets);
    make_mixed_frames(8, 30);
    drain();
`endif

    check_lost();
    $display("fltx_ingress_tb: %0d frames, %0d stored, %0d dropped, %0d abandoned, %0d resets",
             frames_made, frames_stored, frames_dropped, frames_abandoned, resets);
    $display("fltx_ingress_tb: kinds valid %0d, scheme %0d, reserved %0d, length %0d, short %0d, long %0d, keep %0d/%0d",
             kind_count[VALID], kind_count[BAD_SCHEME], kind_count[RESERVED], kind_count[LENGTH],
             kind_count[SHORT], kind_count[LONG], kind_count[KEEP_MIDDLE], kind_count[KEEP_LAST]);
    $display("fltx_ingress_tb: stored by scheme %0d %0d %0d %0d %0d %0d",
             scheme_stored[0], scheme_stored[1], scheme_stored[2], scheme_stored[3], scheme_stored[4], scheme_stored[5]);
    $display("fltx_ingress_tb: mac cycles from pin fall to ready low %0d..%0d, from release to ready high %0d..%0d",
             stop_minimum, stop_maximum, restart_minimum, restart_maximum);
    $display("fltx_ingress_tb: core cycles from release to reading again %0d..%0d",
             read_restart_minimum, read_restart_maximum);
    if (errors == 0 && frames_stored > 0 && frames_dropped > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
