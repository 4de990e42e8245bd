module fltx_ingress_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam int FRAMES_MAX = 16384;
  localparam int RESETS_MAX = 16384;
  localparam realtime RESET_LENGTH = 64000.0;
  localparam realtime SWEEP_STEP = 53.0;

  // bounds after a reset pin falls or the last one rises, for a mac reset,
  // a core reset and both, in mac cycles except the core side's return,
  // which is in core cycles. The write side takes the core reset through a
  // synchronizer of its own clock, so a core reset stops it as fast as a
  // mac reset does.
  localparam int PULSE_MAC = 0;
  localparam int PULSE_CORE = 1;
  localparam int PULSE_BOTH = 2;
  localparam int STOP_LIMIT [3] = '{5, 5, 5};
  localparam int RESTART_LIMIT [3] = '{30, 22, 30};
  localparam int READ_RESTART_LIMIT [3] = '{34, 33, 46};

  // The fifo holds each side's reset for 15 of its cycles after the
  // functional reset ends, so a held reset ends at the 19th edge after its
  // pin rises, or the 20th when the reset synchronizer resolves late. The
  // return is also counted from the last edge at which either side's held
  // reset is seen. A flag that leaves a flip-flop reaches the other side's
  // synchronizer within 740 ps, its first stage takes it at the next edge
  // and its output one edge later, or two when it resolves late, and the
  // bench sees a register one edge after it changes.
  // After a mac reset the write side's held reset leaves at the 21st mac
  // edge, the read side sees it within 2.96 ns and its stop flag falls at
  // the next core edge, 3.70 ns after that mac edge. The write side sees
  // that flag fall by 7.44 ns, which is the 28th mac edge since mac edges
  // are whole nanoseconds apart, and tready is seen high at the 30th, the
  // 10th after the hold. The write side's stop flag falls at the 21st mac
  // edge too, so the core side reads within 3.70 ns of it, 24.70 ns after
  // the pin rose: by the 34th core edge, the 7th after the last one that saw
  // the hold.
  // After a core reset the read side's stop flag falls at the 21st core
  // edge, 15.56 ns after the rise, and the write side sees it fall within
  // 3.74 ns, by the 20th mac edge, so tready is seen high at the 22nd, the
  // 7th after the hold. read_wait falls at the next mac edge and the write
  // side's stop flag at the one after, 5.74 ns after that core edge
  // (read_wait's count is done by the 12th mac edge), and the core side
  // reads 3.70 ns later, 9.44 ns or 12 core edges after it: by the 33rd
  // after the rise and the 13th after the hold.
  // With both resets tready returns as after a mac reset, but read_wait now
  // waits for the read side's stop flag, which waits for the write side's
  // held reset. The write side sees it fall by the 28th mac edge, read_wait
  // and its own flag fall at the 29th and 30th, 9 ns after the 21st, and the
  // core side reads 3.70 ns later, 33.70 ns after the pin rose: by the 46th
  // core edge and the 19th after the last one that saw the hold.
  localparam int HOLD_CYCLES = 15;
  localparam int HOLD_END_FIRST = HOLD_CYCLES + 4;
  localparam int HOLD_END_LAST = HOLD_CYCLES + 5;
  localparam int HOLD_RESTART_LIMIT [3] = '{10, 7, 10};
  localparam int HOLD_READ_RESTART_LIMIT [3] = '{7, 13, 19};

  // The core side's held reset reaches the write side through the read
  // side's stop flag, set at a core edge, and a synchronizer. tready can be
  // high at a mac edge only if the synchronizer's first stage took the flag
  // low three mac edges before, so where the held reset was high at every
  // core edge from CORE_STOP_WINDOW to CORE_STOP_LAG before a mac edge,
  // tready must be low there. The held reset is sampled on its own clock,
  // since a hold that ends just as a new core reset falls is low for one
  // core cycle only.
  localparam realtime CORE_STOP_LAG = 3000.0;
`ifdef FLTX_SYNC_LATE
  // a synchronizer may take one cycle more and its input up to 740 ps, so the
  // flag may have been low up to 1.74 ns earlier, and the sweep covers a
  // whole round trip of a pointer
  localparam realtime CORE_STOP_WINDOW = 5480.0;
  localparam int SWEEP_STEPS = 160;
`else
  localparam realtime CORE_STOP_WINDOW = 4480.0;
  localparam int SWEEP_STEPS = 80;
`endif

  // A restart point takes effect on the read side within 4.5 ns of being
  // set, through the write side's stop flag, so a point set less than
  // CLEAR_SETTLE before the read side runs again belongs to the next reset.
  localparam realtime CLEAR_SETTLE = 6000.0;
  localparam realtime MAC_PERIOD = 1000.0;
  localparam int BEATS_KEPT = 64;
  localparam realtime PAIR_GAP_STEP = 500.0;
  localparam int SHORT_MINIMUM = 4;
  localparam int PAIR_GAPS = 50;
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
  logic core_rst_mac;
  logic core_fall;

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

  fltx_reset_sync u_core_reset_mac (
    .clk      (mac_clk),
    .rst_n    (core_rst_n),
    .test_mode(1'b0),
    .rst      (core_rst_mac)
  );

  fltx_reset_sync #(
    .RELEASE_STAGES(1)
  ) u_core_fall (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(1'b0),
    .rst      (core_fall)
  );

  fltx_ingress dut (
    .mac_clk      (mac_clk),
    .mac_rst      (mac_rst),
    .core_rst_mac (core_rst_mac),
    .core_fall    (core_fall),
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
  int          frame_first_beat [FRAMES_MAX];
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

  // accepted beats, numbered by the handshakes before them, kept until the
  // core side takes them or a reset drops them
  logic [63:0] beat_data [BEATS_KEPT];
  logic [10:0] beat_header [BEATS_KEPT];
  bit          beat_first [BEATS_KEPT];
  bit          beat_last [BEATS_KEPT];
  realtime     beat_time [BEATS_KEPT];
  int          beats_taken;

  // Points up to which a reset drops the accepted beats, each as the count
  // of beats accepted before it. A mac reset drops every beat. A core reset
  // drops the beats taken before its pin fell as the write side's reset
  // synchronizer saw it, whose output at an edge is its input of two edges
  // before. A second fall inside the read side's reset drops every beat.
  // The read side starts again at the highest point set before it runs.
  int      clear_beats [$];
  realtime clear_time [$];
  bit      clear_mac [$];
  int      restart_beats;
  int      read_origin;
  int      write_origin;
  int      accepted_before [3];
  logic    core_rst_mac_seen;
  realtime core_fall_time [$];
  int      core_fall_beats [$];

  function automatic void set_clear_point(input int beats, input bit mac);
    if (clear_beats.size() > 0 && clear_beats[$] == beats && clear_mac[$] == mac) begin
      return;
    end
    clear_beats.push_back(beats);
    clear_time.push_back($realtime);
    clear_mac.push_back(mac);
  endfunction

  // Late or not, the synchronizer puts the point between the beats taken
  // before the pin fell and those taken before the second mac edge after
  // it, so every beat from that edge on is kept. The fall is the last one at
  // least two mac cycles back, which passes over a fall that a high pulse
  // too short to see has merged with the one before.
  function automatic void set_core_point(input int beats);
    int first;
    int last;
    int slot;
    for (int i = core_fall_time.size() - 1; i >= 0; i--) begin
      if (core_fall_time[i] < $realtime - 2.0 * MAC_PERIOD) begin
        first = core_fall_beats[i];
        last = first;
        slot = first % BEATS_KEPT;
        if (handshakes > first && beat_time[slot] < core_fall_time[i] + MAC_PERIOD) begin
          last = first + 1;
        end
        if (checks_armed && (beats < first || beats > last)) begin
          fail($sformatf("core reset drops the beats before beat %0d, expected %0d to %0d", beats, first, last));
        end
        break;
      end
    end
    set_clear_point(beats, 1'b0);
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
    int          slot;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      slot = handshakes % BEATS_KEPT;
      if (checks_armed && handshakes - beats_taken >= BEATS_KEPT) begin
        fail("more beats outstanding than the bench keeps");
      end
      beat_data[slot] = s_axis_tdata;
      beat_header[slot] = s_axis_tuser[10:0];
      beat_first[slot] = drive_beat == 0;
      beat_last[slot] = s_axis_tlast;
      beat_time[slot] = $realtime;
      if (drive_beat == 0) begin
        frame_first_beat[drive_frame] = handshakes;
      end
      handshakes++;
      if (s_axis_tlast) begin
        frame_complete[drive_frame] = 1'b1;
        drive_frame = -1;
      end else begin
        drive_beat++;
      end
    end

    // restart points on the mac side
    if (mac_rst) begin
      set_clear_point(handshakes, 1'b1);
      write_origin = handshakes;
    end
    if (core_rst_mac && !core_rst_mac_seen) begin
      set_core_point(accepted_before[2]);
    end
    core_rst_mac_seen = core_rst_mac;
    accepted_before[2] <= accepted_before[1];
    accepted_before[1] <= accepted_before[0];
    accepted_before[0] <= handshakes;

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
  localparam int STOP = 0;
  localparam int RESTART = 1;
  localparam int READ_RESTART = 2;
  localparam int HOLD_RESTART = 3;
  localparam int HOLD_READ_RESTART = 4;

  logic [3:0] mac_rst_history = '0;
  realtime    core_held_time [16];
  bit         core_held [16];
  bit         checks_armed;
  bit         port_checks = 1'b1;
  int         mac_edges;
  int         core_edges;
  int         core_low_edges;
  int         stop_edges;
  int         restart_edges;
  bit         stop_pending;
  int         stop_kind;
  bit         restart_pending;
  int         restart_kind;
  bit         pulsed_mac;
  bit         pulsed_core;
  logic       hold_active;
  bit         hold_restart_pending;
  bit         hold_restart_seen;
  int         hold_restart_edges;
  int         bound_minimum [5][3];
  int         bound_maximum [5][3];

  assign hold_active = dut.u_fifo.wr_reset || dut.u_fifo.rd_reset;

  function automatic bit core_stopped(input realtime now);
    bit seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (core_held_time[i] >= now - CORE_STOP_WINDOW && core_held_time[i] <= now - CORE_STOP_LAG) begin
        if (!core_held[i]) begin
          return 1'b0;
        end
        seen = 1'b1;
      end
    end
    return seen;
  endfunction

  function automatic void measure(input int bound, input int edges, input int limit, input string head,
                                  input string tail);
    int kind;
    kind = bound == STOP ? stop_kind : restart_kind;
    if (edges > limit) begin
      fail($sformatf("%s %0d %s", head, edges, tail));
    end
    bound_minimum[bound][kind] = edges < bound_minimum[bound][kind] ? edges : bound_minimum[bound][kind];
    bound_maximum[bound][kind] = edges > bound_maximum[bound][kind] ? edges : bound_maximum[bound][kind];
  endfunction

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
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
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
      if (s_axis_tready && (mac_rst_history != 4'd0 || core_stopped($realtime))) begin
        fail("s_axis_tready high while a side is stopped");
      end
      if (s_axis_tready && core_low_edges >= STOP_LIMIT[PULSE_CORE]) begin
        fail($sformatf("s_axis_tready high %0d mac cycles after the core reset pin fell", core_low_edges));
      end
      if (s_axis_tvalid && s_axis_tready && mac_rst) begin
        fail("s_axis_ handshake at an edge where the mac side's reset acts");
      end
    end
    mac_rst_history <= {mac_rst_history[2:0], dut.u_fifo.wr_reset};
    if (stop_pending) begin
      stop_edges++;
      if (!s_axis_tready) begin
        stop_pending = 1'b0;
        measure(STOP, stop_edges, STOP_LIMIT[stop_kind], "s_axis_tready low only", "mac cycles after the reset pin fell");
      end
    end
    if (restart_pending) begin
      restart_edges++;
      if (s_axis_tready) begin
        restart_pending = 1'b0;
        measure(RESTART, restart_edges, RESTART_LIMIT[restart_kind], "s_axis_tready back only",
                "mac cycles after the reset pins rose");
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
          measure(HOLD_RESTART, hold_restart_edges, HOLD_RESTART_LIMIT[restart_kind], "s_axis_tready back only",
                  "mac cycles after the held resets ended");
        end
      end
    end
  end

  // the core side reads again, in core cycles after the reset pins rise
  // and after the held resets end
  int read_restart_edges;
  bit read_restart_pending;
  bit hold_read_restart_pending;
  bit hold_read_restart_seen;
  int hold_read_restart_edges;

  always @(posedge clk) begin
    core_edges++;
    core_held_time[core_edges % 16] = $realtime;
    core_held[core_edges % 16] = dut.u_fifo.rd_reset;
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
        measure(READ_RESTART, read_restart_edges, READ_RESTART_LIMIT[restart_kind], "core side reads again only",
                "core cycles after the reset pins rose");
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
          measure(HOLD_READ_RESTART, hold_read_restart_edges, HOLD_READ_RESTART_LIMIT[restart_kind],
                  "core side reads again only", "core cycles after the held resets ended");
        end
      end
    end
  end

  // A side that starts to run again finds its pointer where the resets
  // left it. After a mac reset both pointers are clear. After a core reset
  // alone the write side has written every beat that it accepted up to two
  // edges before, the beats taken after the stop included, and the read
  // side starts at the restart point set above, with nothing in its read
  // register.
  logic       write_running = 1'b0;
  logic       read_running = 1'b0;
  bit         write_mac_reset;
  logic [4:0] write_expected;

  always @(posedge mac_clk) begin
    if (mac_rst) begin
      write_mac_reset = 1'b1;
    end
    if (dut.u_fifo.wr_run && !write_running) begin
      if (checks_armed && write_mac_reset && (dut.u_fifo.wr_ptr != '0 || dut.u_fifo.read_gray != '0)) begin
        fail($sformatf("write side runs again with pointers %0d and %0d", dut.u_fifo.wr_ptr, dut.u_fifo.read_binary));
      end
      write_expected = 5'(accepted_before[1] - write_origin);
      if (checks_armed && !write_mac_reset && dut.u_fifo.wr_ptr != write_expected) begin
        fail($sformatf("write side runs again with pointer %0d after a core reset, expected %0d",
                       dut.u_fifo.wr_ptr, write_expected));
      end
      write_mac_reset = 1'b0;
    end
    write_running <= dut.u_fifo.wr_run;
  end

  // the core side's reads against the beats accepted
  bit   drop_window;
  logic core_fall_seen;

  function automatic void read_restart();
    int         expected;
    bit         mac;
    logic [4:0] pointer;
    logic [4:0] offset;
    expected = restart_beats;
    mac = 1'b0;
    while (clear_time.size() > 0 && clear_time[0] < $realtime - CLEAR_SETTLE) begin
      if (clear_beats[0] > expected) begin
        expected = clear_beats[0];
      end
      if (clear_mac[0]) begin
        read_origin = clear_beats[0];
        mac = 1'b1;
      end
      void'(clear_beats.pop_front());
      void'(clear_time.pop_front());
      void'(clear_mac.pop_front());
    end
    pointer = 5'(expected - read_origin);

    // A core pulse below the minimum can end before the write side's stop
    // flag has crossed, so the read side may keep its pointer, which is
    // then behind the restart point but never past it.
    if (!port_checks && !mac && expected >= beats_taken && dut.u_fifo.rd_ptr != pointer) begin
      offset = dut.u_fifo.rd_ptr - 5'(beats_taken - read_origin);
      if (checks_armed && beats_taken + int'(offset) > expected) begin
        fail($sformatf("read side runs again with pointer %0d past the restart point %0d", dut.u_fifo.rd_ptr,
                       pointer));
      end
      expected = beats_taken + int'(offset);
      pointer = dut.u_fifo.rd_ptr;
    end

    if (checks_armed && (dut.u_fifo.rd_ptr != pointer || dut.u_fifo.rd_valid)) begin
      fail($sformatf("read side runs again with pointer %0d, expected %0d", dut.u_fifo.rd_ptr, pointer));
    end
    if (checks_armed && expected < beats_taken) begin
      fail($sformatf("read side runs again at beat %0d after taking beat %0d", expected, beats_taken - 1));
    end
    beats_taken = expected;
    restart_beats = expected;

    // frames begun before the restart point are gone
    while (match_next < drive_next) begin
      if (frame_first_beat[match_next] >= expected
          || (frame_first_beat[match_next] < 0 && match_next == drive_frame)) begin
        break;
      end
      frames_abandoned++;
      match_next++;
    end
  endfunction

  function automatic void take_beat(input logic [80:0] entry);
    int slot;
    slot = beats_taken % BEATS_KEPT;
    if (checks_armed && beats_taken >= handshakes) begin
      fail("core side takes a beat that was never accepted");
    end else if (checks_armed && (entry[80:17] !== beat_data[slot] || entry[16:6] !== beat_header[slot]
                                  || entry[4] !== beat_last[slot] || (port_checks && entry[5] !== beat_first[slot]))) begin
      fail($sformatf("core side takes another beat than beat %0d", beats_taken));
    end
    beats_taken++;
  endfunction

  // The window of a read side reset opens at a fall and closes once the
  // held reset has ended, which can be over 20 core cycles before the core
  // side reads again. A fall in that gap is an ordinary core reset.
  always @(posedge clk) begin
    if (core_fall && !core_fall_seen && drop_window) begin
      set_clear_point(handshakes, 1'b0);
    end
    if (core_fall) begin
      drop_window = 1'b1;
    end else if (!dut.u_fifo.rd_reset) begin
      drop_window = 1'b0;
    end
    core_fall_seen = core_fall;
    if (dut.u_fifo.rd_run && !read_running) begin
      read_restart();
    end
    if (checks_armed && dut.rd_valid && dut.rd_take && !dut.rd_stop) begin
      take_beat(dut.rd_entry);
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

  // A pointer jumps, to zero or to a restart point, only while the other
  // side is stopped, since the jump is not a Gray step. The other side's
  // synchronizer can take a mix of the old and the new pointer at an edge
  // up to 740 ps after the jump, and its logic can use that mix up to three
  // edges later when the synchronizer resolves late, so no side may run
  // within that time of a jump.
  localparam realtime READ_JUMP_CROSSING = 3740.0;
  localparam realtime WRITE_JUMP_CROSSING = 2962.1;
  logic [4:0] read_gray_before;
  logic [4:0] write_gray_before;
  realtime    read_jump_time = -1.0e9;
  realtime    write_jump_time = -1.0e9;

  always @(dut.u_fifo.rd_gray) begin
    if ($countones(dut.u_fifo.rd_gray ^ read_gray_before) > 1) begin
      read_jump_time = $realtime;
    end
    read_gray_before = dut.u_fifo.rd_gray;
  end

  always @(dut.u_fifo.wr_gray) begin
    if ($countones(dut.u_fifo.wr_gray ^ write_gray_before) > 1) begin
      write_jump_time = $realtime;
    end
    write_gray_before = dut.u_fifo.wr_gray;
  end

  always @(posedge mac_clk) begin
    if (checks_armed && dut.u_fifo.wr_run && $realtime - read_jump_time < READ_JUMP_CROSSING) begin
      fail($sformatf("write side runs %0.2f ns after a jump of the read pointer",
        ($realtime - read_jump_time) / 1000.0));
    end
  end

  always @(posedge clk) begin
    if (checks_armed && dut.u_fifo.rd_run && $realtime - write_jump_time < WRITE_JUMP_CROSSING) begin
      fail($sformatf("read side runs %0.2f ns after a jump of the write pointer",
        ($realtime - write_jump_time) / 1000.0));
    end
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

  // Every frame from the read side's restart point on is stored or dropped
  // in order. One that the mac side left unfinished at a mac reset is
  // skipped.
  function automatic void match_event(input bit commit);
    realtime now;
    now = $realtime;
    last_event = now;
    for (int frame = match_next; frame < drive_next; frame++) begin
      if (!frame_complete[frame]) begin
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
    pulsed_mac |= mac;
    pulsed_core |= core;
    restart_kind = pulsed_mac && pulsed_core ? PULSE_BOTH : (pulsed_core ? PULSE_CORE : PULSE_MAC);
    if (s_axis_tready) begin
      stop_edges = 0;
      stop_kind = mac && core ? PULSE_BOTH : (core ? PULSE_CORE : PULSE_MAC);
      stop_pending = 1'b1;
    end
    if (mac) begin
      write_hold_pending = 1'b0;
      mac_rst_n = 1'b0;
    end
    if (core) begin
      read_hold_pending = 1'b0;
      core_rst_n = 1'b0;
      core_fall_time.push_back($realtime);
      core_fall_beats.push_back(handshakes);
      if (core_fall_time.size() > 4) begin
        void'(core_fall_time.pop_front());
        void'(core_fall_beats.pop_front());
      end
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
    pulsed_mac = 1'b0;
    pulsed_core = 1'b0;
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
      if (!enable) begin
        last_event = $realtime;
      end
    end
    count = 0;
    while (beats_taken < handshakes && count < 1000) begin
      @(posedge clk);
      count++;
    end
    if (beats_taken != handshakes) begin
      fail($sformatf("%0d accepted beats never reached the core side", handshakes - beats_taken));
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

  // Two resets, the second falling 0 to 25 ns after the first rises, on
  // the same pins or the other ones, in every order. That spans the return
  // of either side, the read side's after a mac reset being the longest. A
  // short pair takes random pulses of 4 to 14 cycles.
  int pairs;

  task automatic paired_resets(input bit short);
    gap_percent = 10;
    release_maximum = 20;
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        for (int gap = 0; gap <= pair_gaps; gap++) begin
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
      if (frame_complete[frame]) begin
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
  int pair_gaps;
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
    pair_gaps = PAIR_GAPS;
    void'($value$plusargs("pair_gaps=%d", pair_gaps));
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
      frame_first_beat[frame] = -1;
    end
    for (int bound = 0; bound < 5; bound++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bound_minimum[bound][kind] = 1000;
      end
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
    for (int kind = 0; kind < 3; kind++) begin
      $display("fltx_ingress_tb: %0s reset, mac cycles from pin fall to ready low %0d..%0d, from release to ready high %0d..%0d, core cycles from release to reading again %0d..%0d",
               kind == PULSE_MAC ? "mac" : (kind == PULSE_CORE ? "core" : "both"),
               bound_minimum[STOP][kind], bound_maximum[STOP][kind], bound_minimum[RESTART][kind],
               bound_maximum[RESTART][kind], bound_minimum[READ_RESTART][kind], bound_maximum[READ_RESTART][kind]);
      $display("fltx_ingress_tb: %0s reset, from the end of the held resets, mac cycles to ready high %0d..%0d, core cycles to reading again %0d..%0d",
               kind == PULSE_MAC ? "mac" : (kind == PULSE_CORE ? "core" : "both"),
               bound_minimum[HOLD_RESTART][kind], bound_maximum[HOLD_RESTART][kind],
               bound_minimum[HOLD_READ_RESTART][kind], bound_maximum[HOLD_READ_RESTART][kind]);
    end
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
