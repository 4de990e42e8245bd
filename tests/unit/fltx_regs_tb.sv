module fltx_regs_tb #(
  parameter int LANES = 8
);

  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime CORE_HALF_PERIOD = 370.35;
  // A pin held low across the specified four edges of its clock gives a
  // functional reset of six cycles, five when the reset synchronizer
  // asserts late, so the resets here start at five cycles.
  localparam int CORE_RESET_CYCLES = 5;
  localparam int AXIL_RESET_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int RANDOM_STEPS = 600;
  localparam realtime TIME_LIMIT = 400.0e6;
  localparam realtime DRIVE_SKEW = 50.0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CAPABILITY = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000c;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] SOLVER = 16'h0014;
  localparam logic [15:0] CLIP = 16'h0018;
  localparam logic [15:0] FRAMES_IN = 16'h001c;
  localparam logic [15:0] FRAMES_OUT = 16'h0020;
  localparam logic [15:0] FRAMES_DROPPED = 16'h0024;
  localparam logic [15:0] STEP = 16'h002c;
  localparam logic [15:0] KERNEL = 16'h1000;
  localparam logic [31:0] IDENTIFIER = 32'h464c5802;

  // core clock and its divide-by-2, rising together
  logic    core_clk;
  logic    axil_clk;
  realtime axil_rise_time;

  initial begin
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      axil_clk = 1'b1;
      axil_rise_time = $realtime;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
      axil_clk = 1'b0;
    end
  end

  logic        rst;
  logic        rst_late;
  logic        axil_rst;
  logic [15:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        enable;
  logic [3:0]  mu_shift;
  logic [4:0]  outer_shift;
  logic [4:0]  inner_shift;
  logic [12:0] limit;
  logic        frame_stored;
  logic        frame_dropped;
  logic        frame_sent;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [23:0] tbl_wdata;
  logic        tbl_ack;
  logic [23:0] tbl_rdata;

  // the core reset as the block delivers it: the register block's core
  // part and the solver take the synchronizer's output two edges late
  fltx_reset_delay u_core_delay (
    .clk      (core_clk),
    .rst      (rst),
    .test_mode(1'b0),
    .rst_late (rst_late),
    .rst_span ()
  );

  fltx_regs #(
    .LANES(LANES)
  ) u_regs (
    .axil_clk      (axil_clk),
    .axil_rst      (axil_rst),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .clk           (core_clk),
    .rst           (rst_late),
    .rst_early     (rst),
    .enable        (enable),
    .mu_shift      (mu_shift),
    .outer_shift   (outer_shift),
    .inner_shift   (inner_shift),
    .limit         (limit),
    .frame_stored  (frame_stored),
    .frame_dropped (frame_dropped),
    .frame_sent    (frame_sent),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("fltx_regs_tb: %s", message);
  endtask

  // register model
  logic        model_enable;
  logic [1:0]  model_irq_enable;
  logic [3:0]  model_mu_shift;
  logic [4:0]  model_outer_shift;
  logic [4:0]  model_inner_shift;
  logic [12:0] model_limit;
  logic [1:0]  model_status;
  logic [31:0] model_frames_in;
  logic [31:0] model_frames_out;
  logic [31:0] model_frames_dropped;
  logic [23:0] model_kernel [256];

  function automatic logic [1:0] expected_read(input logic [15:0] address, output logic [31:0] data);
    data = 32'd0;
    expected_read = OKAY;
    if (address[1:0] != 2'd0) begin
      expected_read = SLVERR;
    end else if (address[15:10] == KERNEL[15:10]) begin
      data = {8'd0, model_kernel[address[9:2]]};
    end else begin
      case (address)
        ID:             data = IDENTIFIER;
        CAPABILITY:     data = {8'd0, 8'd6, 8'd54, 4'd0, 4'(LANES)};
        CONTROL:        data = {31'd0, model_enable};
        STATUS:         data = {30'd0, model_status};
        IRQ_ENABLE:     data = {30'd0, model_irq_enable};
        SOLVER:         data = {28'd0, model_mu_shift};
        CLIP:           data = {19'd0, model_limit};
        STEP:           data = {19'd0, model_inner_shift, 3'd0, model_outer_shift};
        FRAMES_IN:      data = model_frames_in;
        FRAMES_OUT:     data = model_frames_out;
        FRAMES_DROPPED: data = model_frames_dropped;
        default:        expected_read = SLVERR;
      endcase
    end
  endfunction

  // a step shift is 0 or 6 to 26
  function automatic logic shift_allowed(input logic [4:0] shift);
    return shift == 5'd0 || (shift >= 5'd6 && shift <= 5'd26);
  endfunction

  function automatic logic [1:0] expected_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    expected_write = strobe == 4'hf ? expected_read(address, unused) : SLVERR;
    if (address == STEP && !(shift_allowed(data[4:0]) && shift_allowed(data[12:8]))) begin
      expected_write = SLVERR;
    end
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    if (address[15:10] == KERNEL[15:10]) begin
      model_kernel[address[9:2]] = data[23:0];
    end else begin
      case (address)
        CONTROL:    model_enable = data[0];
        STATUS:     model_status = model_status & ~data[1:0];
        IRQ_ENABLE: model_irq_enable = data[1:0];
        SOLVER:     model_mu_shift = data[3:0];
        CLIP:       model_limit = data[12:0];
        STEP: begin
          model_outer_shift = data[4:0];
          model_inner_shift = data[12:8];
        end
        default:    ;
      endcase
    end
  endfunction

  function automatic void model_core_reset();
    model_status = 2'b00;
    model_frames_in = 32'd0;
    model_frames_out = 32'd0;
    model_frames_dropped = 32'd0;
  endfunction

  function automatic void model_axil_reset();
    model_enable = 1'b0;
    model_irq_enable = 2'b00;
    model_mu_shift = 4'd2;
    model_outer_shift = 5'd0;
    model_inner_shift = 5'd0;
    model_limit = 13'd4096;
  endfunction

  // solver side, acknowledging after a random wait
  logic [23:0] solver_memory [256];
  logic        solver_hold;
  int          solver_wait;
  int          solver_release;
  int          solver_accesses;

  function automatic int solver_delay();
    solver_delay = $urandom_range(0, 3) == 0 ? $urandom_range(0, 80) : $urandom_range(0, 6);
  endfunction

  always @(posedge core_clk) begin
    if (rst_late) begin
      tbl_ack <= 1'b0;
      solver_wait <= solver_delay();
    end else if (tbl_req && !tbl_ack) begin
      if (!solver_hold && solver_wait > 0) begin
        solver_wait <= solver_wait - 1;
      end else if (!solver_hold) begin
        if (tbl_we) begin
          solver_memory[tbl_addr] <= tbl_wdata;
        end
        tbl_rdata <= solver_memory[tbl_addr];
        tbl_ack <= 1'b1;
        solver_accesses <= solver_accesses + 1;
        solver_release <= $urandom_range(0, 3);
      end
    end else if (!tbl_req && tbl_ack) begin
      if (solver_release > 0) begin
        solver_release <= solver_release - 1;
      end else begin
        tbl_ack <= 1'b0;
        solver_wait <= solver_delay();
      end
    end
  end

  // table handshake rules
  logic        table_req_q;
  logic        table_ack_q;
  logic        table_we_q;
  logic [7:0]  table_addr_q;
  logic [23:0] table_wdata_q;

  // Judged once the delayed reset has been high at three edges in a row.
  // Its two stages start in any state, so at first it can pulse high for
  // up to two edges before the bench's reset reaches it.
  logic [2:0] core_reset_seen = 3'd0;
  logic       core_reset_applied = 1'b0;

  always @(posedge core_clk) begin
    core_reset_seen <= {core_reset_seen[1:0], rst_late === 1'b1};
    core_reset_applied <= core_reset_applied || &core_reset_seen;
  end

  always @(posedge core_clk) begin
    if (core_reset_applied && rst_late === 1'b0 && $isunknown({tbl_req, tbl_we})) begin
      fail("table request unknown after the core reset");
    end
    if (core_reset_applied && !rst_late && table_req_q && !tbl_req && !table_ack_q) begin
      fail("tbl_req withdrawn before tbl_ack");
    end
    if (core_reset_applied && !rst_late && table_req_q && tbl_req && {tbl_we, tbl_addr, tbl_wdata} != {table_we_q, table_addr_q, table_wdata_q}) begin
      fail("table access changed while requested");
    end
    if (core_reset_applied && !rst_late && !table_req_q && tbl_req && tbl_ack) begin
      fail("tbl_req raised while tbl_ack is high");
    end
    table_req_q <= tbl_req;
    table_ack_q <= tbl_ack;
    table_we_q <= tbl_we;
    table_addr_q <= tbl_addr;
    table_wdata_q <= tbl_wdata;
  end

  // AXI4-Lite monitor, judging only after the axil reset has acted
  logic       axil_reset_applied = 1'b0;
  logic       blocked_q;
  logic       axil_rst_q;
  logic       write_offered_q;
  logic [1:0] bresp_q;
  logic       read_offered_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  int         address_count;
  int         data_count;
  int         writes_outstanding;
  int         reads_outstanding;
  int         accepted_reads;
  int         accepted_writes;

  always @(posedge axil_clk) begin
    if (axil_reset_applied && axil_rst_q === 1'b0 && $isunknown({s_axil_arready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, irq, enable, mu_shift, outer_shift, inner_shift, limit})) begin
      fail("control output unknown after the axil reset");
    end
    if (axil_reset_applied && blocked_q && (s_axil_arready || s_axil_awready || s_axil_wready)) begin
      fail("ready raised while a reset is active");
    end
    if (axil_reset_applied && !axil_rst_q && write_offered_q && (!s_axil_bvalid || s_axil_bresp != bresp_q)) begin
      fail("write response withdrawn or changed before its handshake");
    end
    if (axil_reset_applied && !axil_rst_q && read_offered_q && (!s_axil_rvalid || s_axil_rresp != rresp_q || s_axil_rdata != rdata_q)) begin
      fail("read response withdrawn or changed before its handshake");
    end
    if (!axil_rst && s_axil_bvalid && writes_outstanding == 0) begin
      fail("write response without an accepted write");
    end
    if (!axil_rst && s_axil_rvalid && reads_outstanding == 0) begin
      fail("read response without an accepted read");
    end
    if ((s_axil_arvalid && s_axil_arready || s_axil_awvalid && s_axil_awready) && writes_outstanding + reads_outstanding != 0) begin
      fail("request accepted while another is outstanding");
    end

    if (axil_rst) begin
      address_count = 0;
      data_count = 0;
      writes_outstanding = 0;
      reads_outstanding = 0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        writes_outstanding--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        reads_outstanding--;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_outstanding++;
        accepted_reads++;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_count++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_count++;
      end
      if (address_count > 0 && data_count > 0) begin
        address_count--;
        data_count--;
        writes_outstanding++;
        accepted_writes++;
      end
    end

    axil_reset_applied <= axil_reset_applied || axil_rst;
    blocked_q <= axil_rst || rst;
    axil_rst_q <= axil_rst;
    write_offered_q <= s_axil_bvalid && !s_axil_bready;
    bresp_q <= s_axil_bresp;
    read_offered_q <= s_axil_rvalid && !s_axil_rready;
    rresp_q <= s_axil_rresp;
    rdata_q <= s_axil_rdata;
  end

  // master
  int ready_delay_limit = 4;
  int early_ready_share = 50;

  task automatic read_request(input logic [15:0] address, output int edges);
    #(DRIVE_SKEW);
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom);
    s_axil_arvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge axil_clk);
      edges++;
    end while (!s_axil_arready && edges < TIMEOUT_CYCLES);
    if (!s_axil_arready) begin
      fail($sformatf("read of %h never accepted", address));
    end
    #(DRIVE_SKEW);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 16'($urandom);
  endtask

  task automatic write_request(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    int gap;
    gap = $urandom_range(1, 4);
    fork
      begin
        int edges;
        if (order == 2) begin
          repeat (gap) @(posedge axil_clk);
        end
        #(DRIVE_SKEW);
        s_axil_awaddr = address;
        s_axil_awprot = 3'($urandom);
        s_axil_awvalid = 1'b1;
        edges = 0;
        do begin
          @(posedge axil_clk);
          edges++;
        end while (!s_axil_awready && edges < TIMEOUT_CYCLES);
        if (!s_axil_awready) begin
          fail($sformatf("write address %h never accepted", address));
        end
        #(DRIVE_SKEW);
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 16'($urandom);
      end
      begin
        int edges;
        if (order == 1) begin
          repeat (gap) @(posedge axil_clk);
        end
        #(DRIVE_SKEW);
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        edges = 0;
        do begin
          @(posedge axil_clk);
          edges++;
        end while (!s_axil_wready && edges < TIMEOUT_CYCLES);
        if (!s_axil_wready) begin
          fail($sformatf("write data for %h never accepted", address));
        end
        #(DRIVE_SKEW);
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
    join
  endtask

  // hold < 0 picks a random ready timing, otherwise ready follows valid
  // after hold cycles
  task automatic write_response(input int hold, output logic [1:0] response);
    int edges;
    int delay;
    edges = 0;
    if (hold < 0 && $urandom_range(1, 100) <= early_ready_share) begin
      #(DRIVE_SKEW);
      s_axil_bready = 1'b1;
    end else begin
      delay = hold < 0 ? $urandom_range(0, ready_delay_limit) : hold;
      do begin
        @(posedge axil_clk);
        edges++;
      end while (!s_axil_bvalid && edges < TIMEOUT_CYCLES);
      repeat (delay) @(posedge axil_clk);
      #(DRIVE_SKEW);
      s_axil_bready = 1'b1;
    end
    do begin
      @(posedge axil_clk);
      edges++;
    end while (!s_axil_bvalid && edges < TIMEOUT_CYCLES);
    if (!s_axil_bvalid) begin
      fail("no write response");
    end
    response = s_axil_bresp;
    #(DRIVE_SKEW);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_response(input int hold, output logic [31:0] data, output logic [1:0] response);
    int edges;
    int delay;
    edges = 0;
    if (hold < 0 && $urandom_range(1, 100) <= early_ready_share) begin
      #(DRIVE_SKEW);
      s_axil_rready = 1'b1;
    end else begin
      delay = hold < 0 ? $urandom_range(0, ready_delay_limit) : hold;
      do begin
        @(posedge axil_clk);
        edges++;
      end while (!s_axil_rvalid && edges < TIMEOUT_CYCLES);
      repeat (delay) @(posedge axil_clk);
      #(DRIVE_SKEW);
      s_axil_rready = 1'b1;
    end
    do begin
      @(posedge axil_clk);
      edges++;
    end while (!s_axil_rvalid && edges < TIMEOUT_CYCLES);
    if (!s_axil_rvalid) begin
      fail("no read response");
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    #(DRIVE_SKEW);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] expected;
    logic [1:0] response;
    int         accesses;
    expected = expected_write(address, data, strobe);
    accesses = solver_accesses;
    write_request(address, data, strobe, $urandom_range(0, 2));
    write_response(-1, response);
    if (response != expected) begin
      fail($sformatf("write %h to %h strobe %h: response %0d, expected %0d", data, address, strobe, response, expected));
    end
    if (expected == OKAY) begin
      model_write(address, data);
    end
    if (expected == OKAY && address[15:10] == KERNEL[15:10]) begin
      accesses++;
    end
    if (solver_accesses != accesses) begin
      fail($sformatf("write to %h made %0d table accesses", address, solver_accesses - accesses + 1));
    end
  endtask

  task automatic read_check(input logic [15:0] address);
    logic [31:0] expected_data;
    logic [1:0]  expected;
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    expected = expected_read(address, expected_data);
    read_request(address, edges);
    read_response(-1, data, response);
    if (response != expected || data != expected_data) begin
      fail($sformatf("read of %h: %h response %0d, expected %h response %0d", address, data, response, expected_data, expected));
    end
  endtask

  task automatic check_outputs();
    repeat (3) @(posedge axil_clk);
    if (enable !== model_enable || mu_shift !== model_mu_shift || limit !== model_limit) begin
      fail($sformatf("configuration outputs %b %h %h, expected %b %h %h", enable, mu_shift, limit, model_enable, model_mu_shift, model_limit));
    end
    if (outer_shift !== model_outer_shift || inner_shift !== model_inner_shift) begin
      fail($sformatf("step shifts %0d %0d, expected %0d %0d", outer_shift, inner_shift, model_outer_shift, model_inner_shift));
    end
    if (irq !== |(model_status & model_irq_enable)) begin
      fail($sformatf("irq %b with status %b and enables %b", irq, model_status, model_irq_enable));
    end
  endtask

  task automatic frame_events(input int cycles, input int share);
    logic stored;
    logic dropped;
    logic sent;
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      stored = $urandom_range(1, 100) <= share;
      dropped = $urandom_range(1, 100) <= share;
      sent = $urandom_range(1, 100) <= share;
      frame_stored = stored;
      frame_dropped = dropped;
      frame_sent = sent;
      model_frames_in = model_frames_in + 32'(stored);
      model_frames_dropped = model_frames_dropped + 32'(dropped);
      model_frames_out = model_frames_out + 32'(sent);
      model_status = model_status | {sent, dropped};
    end
    @(posedge core_clk);
    #(DRIVE_SKEW);
    frame_stored = 1'b0;
    frame_dropped = 1'b0;
    frame_sent = 1'b0;
    repeat (2) @(posedge axil_clk);
  endtask

  task automatic wait_table_request();
    int edges;
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
    end while (!tbl_req && edges < TIMEOUT_CYCLES);
    if (!tbl_req) begin
      fail("no table request");
    end
  endtask

  // resets start at either core edge of an axil cycle
  task automatic core_reset();
    @(posedge core_clk);
    if ($urandom_range(0, 1) == 1) begin
      @(posedge core_clk);
    end
    #(DRIVE_SKEW);
    rst = 1'b1;
    repeat (CORE_RESET_CYCLES + $urandom_range(0, 1)) @(posedge core_clk);
    #(DRIVE_SKEW);
    rst = 1'b0;
    model_core_reset();
  endtask

  task automatic axil_reset();
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_rst = 1'b1;
    repeat (AXIL_RESET_CYCLES + $urandom_range(0, 2)) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_rst = 1'b0;
    model_axil_reset();
  endtask

  // returns at the first axil edge at or after the release of the last
  // reset, since the two may end in either order
  task automatic wait_reset_end();
    while (rst || axil_rst) begin
      @(negedge rst or negedge axil_rst);
    end
    if ($realtime - axil_rise_time > 2 * DRIVE_SKEW) begin
      @(posedge axil_clk);
    end
  endtask

  // A read offered in the first cycle after a reset must be taken as soon
  // as in normal operation. A response to a request cut by a short reset
  // may still be offered then, and the slave takes the read only once the
  // master has taken that response.
  task automatic first_cycle_read(input logic [15:0] address);
    logic [31:0] expected_data;
    logic [1:0]  expected;
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    wait_reset_end();
    while (s_axil_bvalid || s_axil_rvalid) begin
      @(posedge axil_clk);
    end
    expected = expected_read(address, expected_data);
    read_request(address, edges);
    if (edges > 3) begin
      fail($sformatf("read offered after a reset took %0d cycles to accept", edges));
    end
    read_response(-1, data, response);
    if (response != expected || data != expected_data) begin
      fail($sformatf("first read of %h after reset: %h response %0d, expected %h response %0d", address, data, response, expected_data, expected));
    end
  endtask

  // tests
  task automatic test_reset_values();
    for (int i = 0; i <= 11; i++) begin
      read_check(16'(4 * i));
    end
    check_outputs();
  endtask

  task automatic test_registers();
    logic [15:0] addresses [4] = '{CONTROL, IRQ_ENABLE, SOLVER, CLIP};
    for (int order = 0; order < 3; order++) begin
      foreach (addresses[i]) begin
        logic [31:0] data;
        logic [1:0]  response;
        data = $urandom;
        write_request(addresses[i], data, 4'hf, order);
        write_response(-1, response);
        if (response != OKAY) begin
          fail($sformatf("write to %h answered %0d", addresses[i], response));
        end
        model_write(addresses[i], data);
        read_check(addresses[i]);
        check_outputs();
      end
    end
    for (int i = 0; i < 40; i++) begin
      write_check(addresses[$urandom_range(0, 3)], $urandom, 4'hf);
      read_check(addresses[$urandom_range(0, 3)]);
    end
    check_outputs();
  endtask

  task automatic test_read_only();
    logic [15:0] addresses [5] = '{ID, CAPABILITY, FRAMES_IN, FRAMES_OUT, FRAMES_DROPPED};
    frame_events(30, 30);
    foreach (addresses[i]) begin
      write_check(addresses[i], $urandom, 4'hf);
      read_check(addresses[i]);
    end
  endtask

  task automatic test_errors();
    logic [15:0] unlisted [13] = '{16'h0028, 16'h0030, 16'h002e, 16'h003c, 16'h0040, 16'h0ffc, 16'h0800, 16'h1400, 16'h2000, 16'h8000, 16'h0009, 16'h1002, 16'h102c};
    logic [3:0]  strobes [5] = '{4'h0, 4'h7, 4'he, 4'h1, 4'h8};
    foreach (unlisted[i]) begin
      write_check(unlisted[i], $urandom, 4'hf);
      read_check(unlisted[i]);
    end
    foreach (strobes[i]) begin
      write_check(CONTROL, ~{31'd0, model_enable}, strobes[i]);
      write_check(CLIP, $urandom, strobes[i]);
      write_check(KERNEL + 16'(4 * $urandom_range(0, 255)), $urandom, strobes[i]);
      write_check(STATUS, 32'h3, strobes[i]);
      write_check(STEP, 32'h00000707, strobes[i]);
    end
    read_check(CONTROL);
    read_check(CLIP);
    read_check(STEP);
    check_outputs();
  endtask

  // every value of each field beside a legal and a refused one in the
  // other, then random words, each read back
  task automatic test_step();
    logic [4:0]  others [4] = '{5'd0, 5'd6, 5'd26, 5'd3};
    logic [4:0]  value;
    logic [4:0]  other;
    logic [31:0] word;
    for (int i = 0; i < 32 * 8 + 100; i++) begin
      value = 5'(i / 8);
      other = others[(i / 2) % 4];
      word = $urandom;
      if (i < 32 * 8) begin
        word[12:8] = i % 2 == 0 ? other : value;
        word[4:0] = i % 2 == 0 ? value : other;
      end
      write_check(STEP, word, 4'hf);
      read_check(STEP);
      check_outputs();
    end
  endtask

  task automatic test_status();
    write_check(STATUS, 32'h3, 4'hf);
    frame_events(1, 0);
    read_check(STATUS);
    for (int i = 0; i < 4; i++) begin
      write_check(IRQ_ENABLE, 32'(i), 4'hf);
      check_outputs();
      frame_events(1, 0);
      model_status = model_status | 2'b01;
      #(DRIVE_SKEW);
      frame_dropped = 1'b1;
      @(posedge core_clk);
      #(DRIVE_SKEW);
      frame_dropped = 1'b0;
      model_frames_dropped++;
      check_outputs();
      read_check(STATUS);
      #(DRIVE_SKEW);
      frame_sent = 1'b1;
      @(posedge core_clk);
      #(DRIVE_SKEW);
      frame_sent = 1'b0;
      model_status = model_status | 2'b10;
      model_frames_out++;
      check_outputs();
      read_check(STATUS);
      write_check(STATUS, 32'h1, 4'hf);
      check_outputs();
      read_check(STATUS);
      write_check(STATUS, 32'h0, 4'hf);
      read_check(STATUS);
      write_check(STATUS, 32'hfffffffe, 4'hf);
      check_outputs();
      read_check(STATUS);
    end
    frame_events(200, 20);
    read_check(FRAMES_IN);
    read_check(FRAMES_OUT);
    read_check(FRAMES_DROPPED);
    read_check(STATUS);
    check_outputs();
  endtask

  // an event in the cycle in which the core side clears its bit is kept
  task automatic test_status_clear_race();
    for (int i = 0; i < 2; i++) begin
      logic [1:0] response;
      write_check(STATUS, 32'h3, 4'hf);
      fork
        begin
          write_request(STATUS, 32'h3, 4'hf, $urandom_range(0, 2));
          write_response(-1, response);
        end
        begin
          @(posedge u_regs.core_req);
          #(DRIVE_SKEW);
          frame_dropped = i == 0;
          frame_sent = i == 1;
          @(posedge core_clk);
          #(DRIVE_SKEW);
          frame_dropped = 1'b0;
          frame_sent = 1'b0;
        end
      join
      model_status = i == 0 ? 2'b01 : 2'b10;
      model_frames_dropped = model_frames_dropped + 32'(i == 0);
      model_frames_out = model_frames_out + 32'(i == 1);
      read_check(STATUS);
      read_check(FRAMES_DROPPED);
      read_check(FRAMES_OUT);
    end
  endtask

  task automatic test_kernel();
    for (int i = 0; i < 80; i++) begin
      logic [15:0] address;
      address = KERNEL + 16'(4 * $urandom_range(0, 255));
      if ($urandom_range(0, 1) == 1) begin
        write_check(address, $urandom, 4'hf);
      end
      read_check(address);
    end
    write_check(KERNEL, 32'hffffffff, 4'hf);
    read_check(KERNEL);
    write_check(KERNEL + 16'h03fc, 32'h5a123456, 4'hf);
    read_check(KERNEL + 16'h03fc);
  endtask

  // the read goes first when a read and a write are offered together
  task automatic read_write_together(input logic [15:0] write_address, input logic [31:0] write_data, input logic [15:0] read_address);
    logic [31:0] expected_data;
    logic [1:0]  expected_read_response;
    logic [1:0]  expected_write_response;
    logic [31:0] data;
    logic [1:0]  read_response_value;
    logic [1:0]  write_response_value;
    realtime     read_accepted;
    realtime     read_answered;
    realtime     write_accepted;
    int          edges;
    expected_read_response = expected_read(read_address, expected_data);
    expected_write_response = expected_write(write_address, write_data, 4'hf);
    fork
      begin
        write_request(write_address, write_data, 4'hf, 0);
        write_accepted = $realtime;
        write_response(-1, write_response_value);
      end
      begin
        read_request(read_address, edges);
        read_accepted = $realtime;
        read_response(-1, data, read_response_value);
        read_answered = $realtime;
      end
    join
    if (!(read_accepted < write_accepted && read_answered < write_accepted)) begin
      fail($sformatf("write to %h served before the read of %h", write_address, read_address));
    end
    if (read_response_value != expected_read_response || data != expected_data) begin
      fail($sformatf("read of %h beside a write: %h response %0d, expected %h", read_address, data, read_response_value, expected_data));
    end
    if (write_response_value != expected_write_response) begin
      fail($sformatf("write to %h beside a read: response %0d", write_address, write_response_value));
    end
    if (expected_write_response == OKAY) begin
      model_write(write_address, write_data);
    end
  endtask

  task automatic test_ordering();
    read_write_together(CONTROL, {31'd0, !model_enable}, CONTROL);
    read_write_together(CLIP, $urandom, CLIP);
    read_write_together(STATUS, 32'h3, STATUS);
    read_write_together(KERNEL + 16'h0040, $urandom, KERNEL + 16'h0040);
    read_write_together(KERNEL + 16'h0044, $urandom, SOLVER);
    read_write_together(16'h0100, $urandom, KERNEL + 16'h0044);
    read_write_together(STEP, 32'h00001409, STEP);
    read_check(CONTROL);
    read_check(CLIP);
    read_check(KERNEL + 16'h0040);
    read_check(KERNEL + 16'h0044);
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(0, 3))
      0:       random_address = 16'(4 * $urandom_range(0, 11));
      1:       random_address = KERNEL + 16'(4 * $urandom_range(0, 255));
      2:       random_address = 16'($urandom);
      default: random_address = 16'($urandom_range(0, 16'h14ff));
    endcase
  endfunction

  // a register of the axil domain, with STEP's fields mostly legal
  function automatic logic [47:0] random_setting();
    logic [4:0]  allowed [5] = '{5'd0, 5'd6, 5'd13, 5'd20, 5'd26};
    logic [15:0] address;
    logic [31:0] data;
    address = $urandom_range(0, 5) == 0 ? STEP : 16'(4 * $urandom_range(2, 6));
    data = $urandom;
    if (address == STEP && $urandom_range(0, 3) != 0) begin
      data[4:0] = allowed[$urandom_range(0, 4)];
      data[12:8] = allowed[$urandom_range(0, 4)];
    end
    return {address, data};
  endfunction

  task automatic random_step();
    logic [47:0] setting;
    case ($urandom_range(0, 9))
      0: begin
        setting = random_setting();
        write_check(setting[47:32], setting[31:0], 4'hf);
      end
      1: read_check(16'(4 * $urandom_range(0, 11)));
      2: write_check(KERNEL + 16'(4 * $urandom_range(0, 255)), $urandom, 4'hf);
      3: read_check(KERNEL + 16'(4 * $urandom_range(0, 255)));
      4: write_check(STATUS, 32'($urandom_range(0, 3)), 4'hf);
      5: frame_events($urandom_range(1, 20), 30);
      6: write_check(random_address(), $urandom, $urandom_range(0, 3) == 0 ? 4'($urandom) : 4'hf);
      7: read_check(random_address());
      8: read_write_together(random_address(), $urandom, random_address());
      default: check_outputs();
    endcase
  endtask

  task automatic test_random(input int steps);
    for (int i = 0; i < steps; i++) begin
      if (i % 100 == 0) begin
        ready_delay_limit = $urandom_range(0, 8);
        early_ready_share = $urandom_range(0, 100);
      end
      random_step();
    end
    check_outputs();
  endtask

  // core reset with a kernel read accepted and waiting for the solver
  task automatic test_core_reset_read();
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    address = KERNEL + 16'(4 * $urandom_range(0, 255));
    solver_hold = 1'b1;
    fork
      begin
        read_request(address, edges);
        read_response(-1, data, response);
      end
      begin
        wait_table_request();
        repeat ($urandom_range(0, 8)) @(posedge core_clk);
        core_reset();
        solver_hold = 1'b0;
        first_cycle_read(address);
      end
    join
    if (response != SLVERR || data != 32'd0) begin
      fail($sformatf("kernel read lost to a core reset: %h response %0d", data, response));
    end
    test_reset_values();
  endtask

  // core reset while a read response waits for rready, with a request
  // offered during the reset that must wait for its end
  task automatic test_core_reset_offered(input int hold, input logic offer_write);
    logic [31:0] expected_data;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] second_data;
    logic [1:0]  second_response;
    int          edges;
    void'(expected_read(CLIP, expected_data));
    fork
      begin
        read_request(CLIP, edges);
        read_response(hold, data, response);
      end
      begin
        do begin
          @(posedge axil_clk);
        end while (!s_axil_rvalid);
        fork
          core_reset();
          begin
            repeat (4) @(posedge axil_clk);
            if (offer_write) begin
              write_request(SOLVER, 32'h9, 4'hf, $urandom_range(0, 2));
              second_data = 32'd0;
            end else begin
              read_request(ID, edges);
            end
            if (rst) begin
              fail("request accepted during a core reset");
            end
            if (offer_write) begin
              write_response(-1, second_response);
            end else begin
              read_response(-1, second_data, second_response);
            end
          end
        join
      end
    join
    if (response != OKAY || data != expected_data) begin
      fail($sformatf("read response held through a core reset: %h response %0d", data, response));
    end
    if (second_response != OKAY || second_data != (offer_write ? 32'd0 : IDENTIFIER)) begin
      fail("request offered during a core reset failed");
    end
    if (offer_write) begin
      model_write(SOLVER, 32'h9);
    end
    test_reset_values();
  endtask

  // core reset with a kernel write waiting for a gap
  task automatic test_core_reset_write();
    logic [15:0] address;
    logic [1:0]  response;
    int          accesses;
    address = KERNEL + 16'(4 * $urandom_range(0, 255));
    accesses = solver_accesses;
    solver_hold = 1'b1;
    fork
      begin
        write_request(address, ~{8'd0, model_kernel[address[9:2]]}, 4'hf, $urandom_range(0, 2));
        write_response(-1, response);
      end
      begin
        wait_table_request();
        repeat ($urandom_range(0, 40)) @(posedge core_clk);
        core_reset();
        solver_hold = 1'b0;
        first_cycle_read(address);
      end
    join
    if (response != SLVERR) begin
      fail("kernel write lost to a core reset was not answered with SLVERR");
    end
    if (solver_accesses != accesses + 1) begin
      fail("kernel write lost to a core reset reached the table");
    end
  endtask

  // axil reset with a kernel access in flight, which the core side finishes
  // without a response before it serves a request offered right after
  task automatic test_axil_reset_kernel(input logic write, input logic release_during_reset);
    logic [15:0] address;
    logic [31:0] data;
    int          accesses;
    int          edges;
    address = KERNEL + 16'(4 * $urandom_range(0, 255));
    data = $urandom;
    accesses = solver_accesses;
    solver_hold = 1'b1;
    if (write) begin
      write_request(address, data, 4'hf, $urandom_range(0, 2));
    end else begin
      read_request(address, edges);
    end
    wait_table_request();
    repeat ($urandom_range(0, 20)) @(posedge core_clk);
    fork
      axil_reset();
      begin
        if (release_during_reset) begin
          repeat ($urandom_range(1, 60)) @(posedge core_clk);
          solver_hold = 1'b0;
        end
      end
    join
    if (write) begin
      model_write(address, data);
    end
    fork
      first_cycle_read(address);
      begin
        repeat ($urandom_range(0, 30)) @(posedge core_clk);
        solver_hold = 1'b0;
      end
    join
    check_outputs();
    if (solver_accesses != accesses + 2) begin
      fail($sformatf("axil reset during a kernel access: %0d table accesses, expected 2", solver_accesses - accesses));
    end
    test_reset_values();
  endtask

  // both resets together with a kernel write in flight
  task automatic test_both_resets();
    logic [15:0] address;
    int          accesses;
    address = KERNEL + 16'(4 * $urandom_range(0, 255));
    accesses = solver_accesses;
    solver_hold = 1'b1;
    write_request(address, $urandom, 4'hf, $urandom_range(0, 2));
    wait_table_request();
    fork
      axil_reset();
      core_reset();
    join
    solver_hold = 1'b0;
    first_cycle_read(address);
    if (solver_accesses != accesses + 1) begin
      fail("kernel write lost to both resets reached the table");
    end
    test_reset_values();
  endtask

  // sequence
  initial begin
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    frame_stored = 1'b0;
    frame_dropped = 1'b0;
    frame_sent = 1'b0;
    solver_hold = 1'b0;
    solver_accesses = 0;
    tbl_rdata = '0;
    accepted_reads = 0;
    accepted_writes = 0;
    address_count = 0;
    data_count = 0;
    writes_outstanding = 0;
    reads_outstanding = 0;
    for (int i = 0; i < 256; i++) begin
      solver_memory[i] = 24'($urandom);
      model_kernel[i] = solver_memory[i];
    end
    model_core_reset();
    model_axil_reset();
    rst = 1'b1;
    axil_rst = 1'b1;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(DRIVE_SKEW);
        rst = 1'b0;
      end
      begin
        repeat (AXIL_RESET_CYCLES + 2) @(posedge axil_clk);
        #(DRIVE_SKEW);
        axil_rst = 1'b0;
      end
    join
    first_cycle_read(CAPABILITY);

    test_reset_values();
    test_registers();
    test_read_only();
    test_errors();
    test_step();
    test_status();
    test_status_clear_race();
    test_kernel();
    test_ordering();
    test_random(RANDOM_STEPS);

    for (int i = 0; i < 3; i++) begin
      // a core reset leaves STEP as it is, and the first axil reset below clears it
      write_check(STEP, {19'd0, 5'd7, 3'd0, 5'(10 + i)}, 4'hf);
      test_core_reset_read();
      test_core_reset_offered(AXIL_RESET_CYCLES + 20, 1'b1);
      test_core_reset_offered($urandom_range(0, 20), 1'b1);
      test_core_reset_offered($urandom_range(0, 20), 1'b0);
      test_core_reset_write();
      test_axil_reset_kernel(1'b1, 1'b0);
      test_axil_reset_kernel(1'b0, 1'b1);
      test_axil_reset_kernel(1'b1, 1'b1);
      test_both_resets();
      test_random(RANDOM_STEPS / 6);
    end

    repeat (4) @(posedge axil_clk);
    for (int i = 0; i < 256; i++) begin
      if (solver_memory[i] != model_kernel[i]) begin
        fail($sformatf("kernel entry %0d holds %h, expected %h", i, solver_memory[i], model_kernel[i]));
      end
    end
    if (writes_outstanding != 0 || reads_outstanding != 0) begin
      fail("requests left without a response");
    end
    $display("fltx_regs_tb: %0d reads, %0d writes, %0d table accesses, %0d errors", accepted_reads, accepted_writes, solver_accesses, errors);
    if (errors != 0) begin
      $fatal(1, "fltx_regs_tb: FAIL");
    end
    $display("fltx_regs_tb: PASS");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "fltx_regs_tb: time limit reached");
  end

endmodule
