module fltx_ingress_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam int FRAMES_MAX = 16384;
  localparam int RESETS_MAX = 16384;
  localparam realtime RESET_LENGTH = 64000.0;
  localparam realtime SWEEP_STEP = 53.0;

  // bounds after a reset pin falls or the last one rises, in mac cycles
  // except the core side's return, which is in core cycles
  localparam int STOP_MAC_LIMIT = 5;
  localparam int STOP_CORE_LIMIT = 9;
  localparam int RESTART_LIMIT = 30;
  localparam int READ_RESTART_LIMIT = 34;

  // The fifo holds each side's reset for 15 of its cycles after the
  // functional reset ends, so a held reset ends at the 19th edge after its
  // pin rises, or the 20th when the reset synchronizer resolves late. The
  // return is also counted from the last edge at which either side's held
  // reset is seen, which leaves the two crossings and the stop flag.
  localparam int HOLD_CYCLES = 15;
  localparam int HOLD_END_FIRST = HOLD_CYCLES + 4;
  localparam int HOLD_END_LAST = HOLD_CYCLES + 5;
  localparam int HOLD_RESTART_LIMIT = 10;
  localparam int HOLD_READ_RESTART_LIMIT = 12;

  // mac edges, as a mask of the sampled core side's held reset, at which
  // tready must be low. The held reset leaves through a flip-flop, so it
  // reaches the other side's synchronizer a core cycle after it changes.
`ifdef FLTX_SYNC_LATE
  // a synchronizer may take one cycle more and its input up to 740 ps, so the
  // core side's held reset stops the write side up to three mac cycles later
  // but never releases it earlier, and the sweep covers a whole round trip of
  // a pointer
  localparam logic [5:0] CORE_STOPPED = 6'b111100;
  localparam int SWEEP_STEPS = 160;
`else
  localparam logic [5:0] CORE_STOPPED = 6'b001100;
  localparam int SWEEP_STEPS = 80;
`endif

  // A beat taken up to EXPOSED_BEFORE after a reset pin falls can still
  // be cleared, and a commit or drop up to EXPOSED_AFTER after the fall
  // can still come from a frame that began before it. The core side stops
  // at most 7 ns after a mac pin falls: three mac edges to the reset, one
  // to the held reset's register, 740 ps and three core edges.
  localparam realtime EXPOSED_BEFORE = 10000.0;
  localparam realtime EXPOSED_AFTER = 8000.0;
  localparam realtime PAIR_GAP_STEP = 500.0;
  localparam int SHORT_MINIMUM = 4;
  localparam int PAIR_GAPS = 20;
  localparam realtime TIME_LIMIT = 2.0e9;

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
    if (frames_made == FRAMES_MAX) begin
      fail("too many frames");
      $finish;
    end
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

  // the falls are in time order, so the search stops at the first one
  // before the frame's window
  function automatic bit exposed(input int frame, input realtime now);
    for (int i = resets - 1; i >= 0; i--) begin
      if (reset_fall[i] <= frame_first_time[frame] - EXPOSED_BEFORE) begin
        break;
      end
      if (reset_fall[i] <= now - EXPOSED_AFTER) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // mac side driver, reset by any pulse of its pin, even one between two
  // of its edges
  bit  mac_pin_fell;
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
    if (!mac_rst_n || mac_pin_fell) begin
      s_axis_tvalid <= 1'b0;
      drive_frame = -1;
      mac_pin_fell = 1'b0;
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

  always @(negedge mac_rst_n) begin
    mac_pin_fell = 1'b1;
  end

  // ready while a side is stopped, and the stop and restart times in mac
  // cycles. The stopped test takes each side's held reset, which covers the
  // functional reset and the fifo's lengthening of a short one.
  logic [3:0] mac_rst_history = '0;
  logic [5:0] core_rst_history = '0;
  bit         checks_armed;
  bit         port_checks = 1'b1;
  int         mac_edges;
  int         core_edges;
  int         stop_edges;
  int         restart_edges;
  bit         stop_pending;
  int         stop_limit;
  bit         restart_pending;
  int         stop_minimum = 1000;
  int         stop_maximum;
  int         restart_minimum = 1000;
  int         restart_maximum;
  logic       hold_active;
  bit         hold_restart_pending;
  bit         hold_restart_seen;
  int         hold_restart_edges;
  int         hold_restart_minimum = 1000;
  int         hold_restart_maximum;

  assign hold_active = dut.u_fifo.wr_reset || dut.u_fifo.rd_reset;

  // where each side's held reset ends, in edges of its own clock after
  // its pin rose
  int  mac_rise_edge;
  int  core_rise_edge;
  bit  write_hold_pending;
  bit  write_hold_seen;
  int  write_hold_last;
  bit  read_hold_pending;
  bit  read_hold_seen;
  int  read_hold_last;
  int  hold_end_minimum = 1000;
  int  hold_end_maximum;

  function automatic void check_hold_end(input string side, input int edges);
    if (edges < HOLD_END_FIRST || edges > HOLD_END_LAST) begin
      fail($sformatf("%s side's held reset ends at edge %0d after the pin rose", side, edges));
    end
    hold_end_minimum = edges < hold_end_minimum ? edges : hold_end_minimum;
    hold_end_maximum = edges > hold_end_maximum ? edges : hold_end_maximum;
  endfunction

  always @(posedge mac_clk) begin
    mac_edges++;
    if (write_hold_pending) begin
      if (dut.u_fifo.wr_reset) begin
        write_hold_seen = 1'b1;
        write_hold_last = mac_edges;
      end else if (write_hold_seen) begin
        write_hold_pending = 1'b0;
        check_hold_end("write", write_hold_last - mac_rise_edge);
      end
    end
    if (checks_armed && port_checks) begin
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready unknown");
      end
      if (s_axis_tready && (mac_rst_history != 4'd0 || (core_rst_history & CORE_STOPPED) == CORE_STOPPED)) begin
        fail("s_axis_tready high while a side is stopped");
      end
      if (s_axis_tvalid && s_axis_tready && mac_rst) begin
        fail("s_axis_ handshake at an edge where the mac side's reset acts");
      end
    end
    mac_rst_history <= {mac_rst_history[2:0], dut.u_fifo.wr_reset};
    core_rst_history <= {core_rst_history[4:0], dut.u_fifo.rd_reset};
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
    if (hold_restart_pending) begin
      if (hold_active) begin
        hold_restart_seen = 1'b1;
        hold_restart_edges = 0;
      end else if (hold_restart_seen) begin
        hold_restart_edges++;
        if (s_axis_tready) begin
          hold_restart_pending = 1'b0;
          if (hold_restart_edges > HOLD_RESTART_LIMIT) begin
            fail($sformatf("s_axis_tready back only %0d mac cycles after the held resets ended", hold_restart_edges));
          end
          hold_restart_minimum = hold_restart_edges < hold_restart_minimum ? hold_restart_edges : hold_restart_minimum;
          hold_restart_maximum = hold_restart_edges > hold_restart_maximum ? hold_restart_edges : hold_restart_maximum;
        end
      end
    end
  end

  // the core side reads again, in core cycles after the reset pins rise
  // and after the held resets end
  int read_restart_edges;
  bit read_restart_pending;
  int read_restart_minimum = 1000;
  int read_restart_maximum;
  bit hold_read_restart_pending;
  bit hold_read_restart_seen;
  int hold_read_restart_edges;
  int hold_read_restart_minimum = 1000;
  int hold_read_restart_maximum;

  always @(posedge clk) begin
    core_edges++;
    if (read_hold_pending) begin
      if (dut.u_fifo.rd_reset) begin
        read_hold_seen = 1'b1;
        read_hold_last = core_edges;
      end else if (read_hold_seen) begin
        read_hold_pending = 1'b0;
        check_hold_end("read", read_hold_last - core_rise_edge);
      end
    end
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
    if (hold_read_restart_pending) begin
      if (hold_active) begin
        hold_read_restart_seen = 1'b1;
        hold_read_restart_edges = 0;
      end else if (hold_read_restart_seen) begin
        hold_read_restart_edges++;
        if (dut.u_fifo.rd_run) begin
          hold_read_restart_pending = 1'b0;
          if (hold_read_restart_edges > HOLD_READ_RESTART_LIMIT) begin
            fail($sformatf("core side reads again only %0d core cycles after the held resets ended", hold_read_restart_edges));
          end
          hold_read_restart_minimum = hold_read_restart_edges < hold_read_restart_minimum ? hold_read_restart_edges : hold_read_restart_minimum;
          hold_read_restart_maximum = hold_read_restart_edges > hold_read_restart_maximum ? hold_read_restart_edges : hold_read_restart_maximum;
        end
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

  // A side runs again only once the other side has left stop too
  // (microarchitecture, Ingress). Each side sees the other's stopped flag
  // through a synchronizer, so where a side starts to run, the other side may
  // have stopped again since, but for no longer than that crossing takes. The
  // write side's flag reaches the read side at most four core edges after it
  // changes, the 740 ps input and a late resolution included, which spans at
  // most three mac edges; the read side's flag reaches the write side at most
  // 3.74 ns after it changes, which spans at most six core edges. A side that
  // starts while the other has been stopped for longer did not wait for it.
  localparam int WRITE_STOPPED_CROSSING = 4;
  localparam int READ_STOPPED_CROSSING = 7;
  int write_stopped_edges;
  int read_stopped_edges;

  always @(posedge mac_clk) begin
    if (checks_armed && dut.u_fifo.wr_run && !write_running && read_stopped_edges > READ_STOPPED_CROSSING) begin
      fail($sformatf("write side runs again while the read side has been stopped for %0d core cycles",
        read_stopped_edges));
    end
    write_stopped_edges <= dut.u_fifo.wr_stopped === 1'b1 ? write_stopped_edges + 1 : 0;
  end

  always @(posedge clk) begin
    if (checks_armed && dut.u_fifo.rd_run && !read_running && write_stopped_edges > WRITE_STOPPED_CROSSING) begin
      fail($sformatf("read side runs again while the write side has been stopped for %0d mac cycles",
        write_stopped_edges));
    end
    read_stopped_edges <= dut.u_fifo.rd_stopped === 1'b1 ? read_stopped_edges + 1 : 0;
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
    fail($sformatf("%s without a frame, %0.1f ns after the last reset pin fell", commit ? "commit" : "drop",
                   resets > 0 ? (now - reset_fall[resets - 1]) / 1000.0 : 0.0));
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

  // A pin changes 1.13 ps after the caller's time, which keeps it off every
  // edge of both clocks (whole picoseconds for mac_clk, multiples of 50 fs
  // for core_clk), where the outcome would depend on the order of the
  // simulator's events rather than on the design.
  task automatic reset_pins(input bit mac, input bit core, input realtime length);
    #1.13;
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
      write_hold_pending = 1'b0;
      mac_rst_n = 1'b0;
    end
    if (core) begin
      read_hold_pending = 1'b0;
      core_rst_n = 1'b0;
    end
    #(length);
    mac_rst_n = 1'b1;
    core_rst_n = 1'b1;
    if (mac) begin
      mac_rise_edge = mac_edges;
      write_hold_seen = 1'b0;
      write_hold_pending = 1'b1;
    end
    if (core) begin
      core_rise_edge = core_edges;
      read_hold_seen = 1'b0;
      read_hold_pending = 1'b1;
    end
    restart_edges = 0;
    restart_pending = 1'b1;
    read_restart_edges = 0;
    read_restart_pending = 1'b1;
    hold_restart_seen = 1'b0;
    hold_restart_pending = 1'b1;
    hold_read_restart_seen = 1'b0;
    hold_read_restart_pending = 1'b1;
  endtask

  task automatic wait_restart();
    int count;
    count = 0;
    while ((restart_pending || read_restart_pending || hold_restart_pending || hold_read_restart_pending
            || write_hold_pending || read_hold_pending) && count < 200) begin
      @(posedge mac_clk);
      count++;
    end
    if (restart_pending || hold_restart_pending) begin
      fail("s_axis_tready did not rise after a reset");
      restart_pending = 1'b0;
      hold_restart_pending = 1'b0;
    end
    if (read_restart_pending || hold_read_restart_pending) begin
      fail("core side did not read again after a reset");
      read_restart_pending = 1'b0;
      hold_read_restart_pending = 1'b0;
    end
    if (write_hold_pending || read_hold_pending) begin
      fail("held reset did not end");
      write_hold_pending = 1'b0;
      read_hold_pending = 1'b0;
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

  // pin pulses in cycles of the pulsed reset's clock, the mac clock's for
  // both, where 0 stands for 0.3 of a cycle
  function automatic realtime short_length(input bit mac, input int cycles);
    realtime period;
    period = mac ? 1000.0 : 740.7;
    return cycles == 0 ? 0.3 * period : real'(cycles) * period;
  endfunction

  task automatic short_sweep(input int which, input int first, input int last);
    release_maximum = 20;
    gap_percent = 10;
    for (int cycles = first; cycles <= last; cycles++) begin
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
        reset_pins(which != 1, which != 0, short_length(which != 1, cycles));
        short_resets++;
        wait_restart();
        failing += errors > errors_before;
      end
      if (failing > 0) begin
        $display("fltx_ingress_tb: %0d of %0d short resets of %0d cycles fail a check", failing, short_steps, cycles);
      end
    end
  endtask

  // Two resets, the second falling 0 to 10 ns after the first rises, on
  // the same pins or the other ones, in every order. A short pair takes
  // random pulses of 4 to 14 cycles.
  int pairs;

  task automatic paired_resets(input bit short);
    gap_percent = 10;
    release_maximum = 20;
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        for (int gap = 0; gap <= PAIR_GAPS; gap++) begin
          if (frames_made - drive_next < 3) begin
            make_mixed_frames(4, 20);
          end
          wait_handshakes(1 + random_below(20));
          #(real'(random_below(1000)));
          reset_pins(first != 1, first != 0, short ? short_length(first != 1, SHORT_MINIMUM + random_below(11)) : RESET_LENGTH);
          #(PAIR_GAP_STEP * real'(gap));
          reset_pins(second != 1, second != 0, short ? short_length(second != 1, SHORT_MINIMUM + random_below(11)) : RESET_LENGTH);
          wait_restart();
          pairs++;
        end
      end
    end
    make_mixed_frames(6, 30);
    drain();
  endtask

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
    short_first = SHORT_MINIMUM;
    short_last = 14;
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
    #(RESET_LENGTH + real'(random_below(5000)));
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
    reset_pins(1'b1, 1'b0, RESET_LENGTH);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();

    // core reset in mid-frame with the fifo full
    $display("fltx_ingress_tb: core reset, fifo full");
    consumer_hold = 1'b1;
    make_mixed_frames(4, 0);
    wait_full();
    reset_pins(1'b0, 1'b1, RESET_LENGTH);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();

    // core reset between frames, then a first beat in the first cycle
    $display("fltx_ingress_tb: core reset, beat after release");
    mac_pause = 1'b1;
    make_mixed_frames(3, 0);
    mac_cycles(20);
    reset_pins(1'b0, 1'b1, RESET_LENGTH);
    mac_pause = 1'b0;
    wait_restart();
    drain();

    // both resets together in mid-frame with the fifo full
    $display("fltx_ingress_tb: both resets, fifo full");
    consumer_hold = 1'b1;
    make_mixed_frames(4, 0);
    wait_full();
    reset_pins(1'b1, 1'b1, RESET_LENGTH);
    consumer_hold = 1'b0;
    make_mixed_frames(3, 0);
    wait_restart();
    drain();
    gap_percent = 30;

    // 64 ns resets swept over the transfer between the clocks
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
        reset_pins(which != 1, which != 0, RESET_LENGTH);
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
      reset_pins(which != 1, which != 0, RESET_LENGTH + real'(random_below(150000)));
      wait_restart();
    end
    make_mixed_frames(6, 30);
    drain();

    $display("fltx_ingress_tb: paired resets");
    paired_resets(1'b0);

`ifdef FLTX_SHORT_RESETS
    // Pulses from the specified minimum of four edges of the pulsed reset's
    // clock up to 14 cycles, swept over the transfer between the clocks
    // with every check on. A count of the pulses that fail a check is
    // printed for each length.
    for (int which = 0; which < 3; which++) begin
      $display("fltx_ingress_tb: short resets %0s", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
      short_sweep(which, short_first, short_last);
    end
    make_mixed_frames(6, 30);
    drain();

    $display("fltx_ingress_tb: paired short resets");
    paired_resets(1'b1);

    // Below the minimum a mac that leaves its reset with the pin can hand
    // over a beat at the edge where the block's own reset first acts, so
    // these pulses are judged on the fifo's own rules only, by its
    // assertions and the pointer checks above.
    check_lost();
    port_checks = 1'b0;
    for (int which = 0; which < 3; which++) begin
      $display("fltx_ingress_tb: resets %0s below the minimum", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
      short_sweep(which, 0, SHORT_MINIMUM - 1);
    end
    mac_pause = 1'b1;
    mac_cycles(20);
    #(real'(random_below(1000)));
    reset_pins(1'b1, 1'b1, short_length(1'b1, SHORT_MINIMUM));
    wait_restart();
    drive_next = frames_made;
    match_next = frames_made;
    port_checks = 1'b1;
    mac_pause = 1'b0;
    make_mixed_frames(8, 30);
    drain();
    $display("fltx_ingress_tb: %0d short resets", short_resets);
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
    $display("fltx_ingress_tb: from the end of the held resets, mac cycles to ready high %0d..%0d, core cycles to reading again %0d..%0d",
             hold_restart_minimum, hold_restart_maximum, hold_read_restart_minimum, hold_read_restart_maximum);
    $display("fltx_ingress_tb: a held reset ends at edge %0d..%0d after its pin rose; %0d paired resets",
             hold_end_minimum, hold_end_maximum, pairs);
    if (errors == 0 && frames_stored > 0 && frames_dropped > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
