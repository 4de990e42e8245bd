module fltx_reset_ports_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real CORE_HALF = CORE_PERIOD / 2.0;
  localparam real MAC_HALF = 0.5;
  localparam real DRIVE = 0.05;

  // pulse lengths from each reset's specified minimum up
  localparam real CORE_PULSES [3] = '{3.0, 4.6, 9.0};
  localparam real AXIL_PULSES [2] = '{6.0, 9.5};
  localparam real MAC_PULSES [2] = '{4.0, 7.3};

  // where in a core_clk cycle the pin falls
  localparam real FALL_FRACTIONS [3] = '{0.13, 0.5, 0.87};

  // the edge at which the reset of the logic behind a port first acts,
  // counted from the pin's fall; one later when a synchronizer resolves late
  localparam int CORE_ACT_EDGE = 5;
  localparam int AXIL_ACT_EDGE = 3;
  localparam int MAC_ACT_EDGE = 3;

  // the last edge of that reset, counted from the pin's rise
  localparam int CORE_END_EDGE = 6;
  localparam int AXIL_END_EDGE = 4;
  localparam int MAC_END_EDGE = 4;
`ifdef FLTX_SYNC_LATE
  localparam int ACT_SLACK = 1;
`else
  localparam int ACT_SLACK = 0;
`endif

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] STATUS = 16'h000c;
  localparam logic [15:0] FRAMES_OUT = 16'h0020;
  localparam logic [15:0] KERNEL = 16'h1000;
  localparam logic [7:0]  KERNEL_ENTRY = 8'd37;
  localparam logic [23:0] KERNEL_VALUE = 24'h5a3c96;

  typedef enum int {
    READ_STATUS,
    READ_COUNTER,
    READ_KERNEL,
    WRITE_STATUS,
    WRITE_KERNEL
  } kind_t;

  localparam int KINDS = 5;

  logic        core_clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        mac_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        mac_rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = 8'hff;
  logic [31:0] s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [23:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;

  fltx dut (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (3'd0),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (4'hf),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (3'd0),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .irq           (irq),
    .scan_in       (8'd0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // axil_clk rises at every second core_clk edge, in the same step
  always begin
    #(CORE_HALF);
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #(CORE_HALF);
    core_clk = 1'b0;
  end

  initial begin
    int unsigned phase;
    phase = 0;
    void'($value$plusargs("seed=%d", phase));
    #(real'((phase * 32'd7919) % 32'd1000) * 1.0e-3);
    forever begin
      #(MAC_HALF) mac_clk = ~mac_clk;
    end
  end

  int errors = 0;
  int trials = 0;
  int cut_answers = 0;
  int error_answers = 0;

  task automatic fail(input string message);
    errors++;
    $error("fltx_reset_ports_tb: %s at %0.3f ns", message, $realtime);
  endtask

  // the resets of the logic behind each port, as the RTL applies them
  logic core_behind_rst;
  logic axil_behind_rst;
  logic mac_behind_rst;

  assign core_behind_rst = dut.u_regs.u_core.rst === 1'b1 || dut.u_solver.rst === 1'b1;
  assign axil_behind_rst = dut.u_regs.axil_rst === 1'b1;
  assign mac_behind_rst = dut.u_ingress.mac_rst === 1'b1;

  // edges since each pin fell, and the edge at which the reset first acted
  realtime core_fall_time = -1.0;
  realtime axil_fall_time = -1.0;
  realtime mac_fall_time = -1.0;
  int      core_edges;
  int      axil_edges;
  int      mac_edges;
  int      core_act_edge;
  int      axil_act_edge;
  int      mac_act_edge;
  int      core_rise_edges;
  int      axil_rise_edges;
  int      mac_rise_edges;
  int      core_end_edge;
  int      axil_end_edge;
  int      mac_end_edge;

  always @(posedge core_rst_n) begin
    core_rise_edges = 0;
    core_end_edge = -1;
  end

  always @(posedge axil_rst_n) begin
    axil_rise_edges = 0;
    axil_end_edge = -1;
  end

  always @(posedge mac_rst_n) begin
    mac_rise_edges = 0;
    mac_end_edge = -1;
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_edges = 0;
    core_act_edge = -1;
  end

  always @(negedge axil_rst_n) begin
    axil_fall_time = $realtime;
    axil_edges = 0;
    axil_act_edge = -1;
  end

  always @(negedge mac_rst_n) begin
    mac_fall_time = $realtime;
    mac_edges = 0;
    mac_act_edge = -1;
  end

  // Every signal is sampled at the falling edge of its clock before the
  // rising edge that it describes, because outputs and drives change only
  // just after a rising edge. A process woken by the rising edge itself may
  // already see the flip-flops' new values.
  always @(posedge core_clk) begin
    core_edges++;
    core_rise_edges++;
  end

  always @(negedge core_clk) begin
    if (core_behind_rst && core_act_edge < 0) begin
      core_act_edge = core_edges + 1;
    end
    if (core_behind_rst && core_rst_n) begin
      core_end_edge = core_rise_edges + 1;
    end
  end

  // AXI4-Lite monitor: no request taken at an edge at which the logic behind
  // the slave is in reset, and one response a request
  int  reads_taken = 0;
  int  writes_taken = 0;
  int  reads_answered = 0;
  int  writes_answered = 0;
  int  addresses_taken = 0;
  int  data_taken = 0;
  bit  monitor_on = 1'b0;
  bit  behind_reset_seen = 1'b0;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic [1:0]  last_bresp;
  bit          answer_cut;
  bit          cut_before;
  bit          read_taken_here;
  bit          write_taken_here;

  always @(posedge axil_clk) begin
    axil_edges++;
    axil_rise_edges++;
  end

  // an axil_clk edge is sampled at the falling core_clk edge before it
  always @(negedge core_clk) begin
    bit taken;
    if (axil_clk === 1'b0) begin
      if (axil_behind_rst && axil_act_edge < 0) begin
        axil_act_edge = axil_edges + 1;
      end
      if (axil_behind_rst && axil_rst_n) begin
        axil_end_edge = axil_rise_edges + 1;
      end
      read_taken_here = s_axil_arvalid && s_axil_arready === 1'b1;
      write_taken_here = s_axil_awvalid && s_axil_awready === 1'b1;
      taken = read_taken_here || write_taken_here || (s_axil_wvalid && s_axil_wready === 1'b1);
      if (monitor_on && taken && core_behind_rst) begin
        fail($sformatf("request taken at the %0d-th core_clk edge after core_rst_n fell, with the logic behind the slave in reset",
                       core_edges + 1));
      end
      if (monitor_on && taken && axil_behind_rst) begin
        fail($sformatf("request taken at the %0d-th axil_clk edge after axil_rst_n fell, with the slave in reset",
                       axil_edges + 1));
      end
      // a response seen here was decided at the edge before, so a cut
      // counts the edges after the handshake up to that one
      cut_before = behind_reset_seen;
      if (core_behind_rst) begin
        behind_reset_seen = 1'b1;
      end
      if (taken) begin
        behind_reset_seen = 1'b0;
      end
      if (monitor_on && axil_rst_n && !axil_behind_rst) begin
        if (read_taken_here) begin
          reads_taken++;
        end
        if (write_taken_here) begin
          addresses_taken++;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          data_taken++;
        end
        if (addresses_taken > 0 && data_taken > 0) begin
          addresses_taken--;
          data_taken--;
          writes_taken++;
        end
        if (s_axil_rvalid === 1'b1) begin
          answer_cut = cut_before;
          reads_answered++;
          last_rresp = s_axil_rresp;
          last_rdata = s_axil_rdata;
          if (reads_answered > reads_taken) begin
            fail("read answered with no read outstanding");
          end
        end
        if (s_axil_bvalid === 1'b1) begin
          answer_cut = cut_before;
          writes_answered++;
          last_bresp = s_axil_bresp;
          if (writes_answered > writes_taken) begin
            fail("write answered with no write outstanding");
          end
        end
      end
    end
  end

  // s_axis_ monitor: no beat taken at an edge at which the write side is in reset
  int beats_taken = 0;

  always @(posedge mac_clk) begin
    mac_edges++;
    mac_rise_edges++;
  end

  always @(negedge mac_clk) begin
    if (mac_behind_rst && mac_act_edge < 0) begin
      mac_act_edge = mac_edges + 1;
    end
    if (mac_behind_rst && mac_rst_n) begin
      mac_end_edge = mac_rise_edges + 1;
    end
    if (monitor_on && s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_taken++;
      if (mac_behind_rst) begin
        fail($sformatf("beat taken at the %0d-th mac_clk edge after mac_rst_n fell, with the write side in reset",
                       mac_edges + 1));
      end
    end
  end

  // AXI4-Lite master
  task automatic axil_edge();
    @(posedge axil_clk);
    #(DRIVE);
  endtask

  task automatic offer(input kind_t kind);
    case (kind)
      READ_STATUS: begin
        s_axil_araddr = STATUS;
        s_axil_arvalid = 1'b1;
      end
      READ_COUNTER: begin
        s_axil_araddr = FRAMES_OUT;
        s_axil_arvalid = 1'b1;
      end
      READ_KERNEL: begin
        s_axil_araddr = KERNEL + {6'd0, KERNEL_ENTRY, 2'd0};
        s_axil_arvalid = 1'b1;
      end
      WRITE_STATUS: begin
        s_axil_awaddr = STATUS;
        s_axil_wdata = 32'h3;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      default: begin
        s_axil_awaddr = KERNEL + {6'd0, KERNEL_ENTRY, 2'd0};
        s_axil_wdata = {8'd0, KERNEL_VALUE};
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
    endcase
  endtask

  function automatic bit is_read(input kind_t kind);
    return kind == READ_STATUS || kind == READ_COUNTER || kind == READ_KERNEL;
  endfunction

  // holds the request until it is taken, then waits for its answer; the
  // monitor's sample before the edge tells whether it was taken
  task automatic request(input kind_t kind, input int limit, output bit answered);
    int reads;
    int writes;
    int edges;
    reads = reads_answered;
    writes = writes_answered;
    offer(kind);
    edges = 0;
    forever begin
      axil_edge();
      if (read_taken_here) begin
        s_axil_arvalid = 1'b0;
      end else if (write_taken_here) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (!s_axil_arvalid && !s_axil_awvalid) begin
        break;
      end
      edges++;
      if (edges > limit) begin
        fail($sformatf("request %s not taken within %0d axil_clk cycles", kind.name(), limit));
        s_axil_arvalid = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        answered = 1'b0;
        return;
      end
    end
    edges = 0;
    while ((is_read(kind) ? reads_answered : writes_answered) == (is_read(kind) ? reads : writes)) begin
      @(posedge axil_clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("request %s taken but not answered within %0d axil_clk cycles", kind.name(), limit));
        answered = 1'b0;
        return;
      end
    end
    answered = 1'b1;
  endtask

  task automatic wait_idle();
    repeat (40) axil_edge();
    if (reads_taken != reads_answered || writes_taken != writes_answered) begin
      fail($sformatf("%0d reads and %0d writes taken, %0d and %0d answered",
                     reads_taken, writes_taken, reads_answered, writes_answered));
      reads_answered = reads_taken;
      writes_answered = writes_taken;
    end
  endtask

  // A request starts just after an axil_clk edge, and the pin falls a number
  // of core_clk cycles and a fraction later, from two cycles before the
  // request to 13 after it, so both axil_clk phases of the fall are met.
  task automatic core_trial(input kind_t kind, input int lead, input real fraction, input real pulse);
    realtime start;
    realtime fall;
    bit      answered;
    axil_edge();
    start = $realtime + 4.0 * CORE_PERIOD;
    fall = start - DRIVE + (real'(lead) + fraction) * CORE_PERIOD;
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(pulse);
        core_rst_n = 1'b1;
      end
      begin
        #(start - $realtime);
        request(kind, 200, answered);
      end
    join
    wait_idle();
    trials++;
    if (core_act_edge < CORE_ACT_EDGE || core_act_edge > CORE_ACT_EDGE + ACT_SLACK) begin
      fail($sformatf("logic behind the slave reset from the %0d-th core_clk edge after the fall, not the %0d-th",
                     core_act_edge, CORE_ACT_EDGE));
    end
    if (core_end_edge < CORE_END_EDGE || core_end_edge > CORE_END_EDGE + ACT_SLACK) begin
      fail($sformatf("logic behind the slave reset up to the %0d-th core_clk edge after the rise, not the %0d-th",
                     core_end_edge, CORE_END_EDGE));
    end
    if (!answered) begin
      return;
    end
    // SLVERR only for a request cut by the reset of the logic behind the slave
    cut_answers += answer_cut;
    error_answers += (is_read(kind) ? last_rresp : last_bresp) == SLVERR;
    if (is_read(kind)) begin
      if (kind == READ_KERNEL) begin
        if (!(last_rresp == OKAY && last_rdata == {8'd0, KERNEL_VALUE}) && !(answer_cut && last_rresp == SLVERR)) begin
          fail($sformatf("KERNEL read, fall %0d cycles after it: response %0d, data %h", lead, last_rresp, last_rdata));
        end
      end else if (last_rresp != OKAY || last_rdata != 32'd0) begin
        fail($sformatf("%s, fall %0d cycles after it: response %0d, data %h", kind.name(), lead, last_rresp, last_rdata));
      end
    end else if (last_bresp != OKAY && !(answer_cut && last_bresp == SLVERR)) begin
      fail($sformatf("%s, fall %0d cycles after it: response %0d", kind.name(), lead, last_bresp));
    end
  endtask

  // the register reset. The master drops its request at the first edge at
  // which it sees its own reset pin low, as AXI4-Lite requires, and a
  // request taken before the slave's reset acts is abandoned with it
  task automatic axil_trial(input int lead, input real fraction, input real pulse);
    realtime start;
    realtime fall;
    bit      answered;
    axil_edge();
    start = $realtime + 4.0 * CORE_PERIOD;
    fall = start - DRIVE + (real'(lead) + fraction) * CORE_PERIOD;
    fork
      begin
        #(fall - $realtime);
        axil_rst_n = 1'b0;
        #(pulse);
        axil_rst_n = 1'b1;
      end
      begin
        #(start - $realtime);
        offer(READ_STATUS);
        do begin
          axil_edge();
        end while (!read_taken_here && axil_rst_n);
        s_axil_arvalid = 1'b0;
      end
    join
    while (dut.u_regs.axil_rst === 1'b1 || dut.u_axil_reset.rst === 1'b1) begin
      axil_edge();
    end
    repeat (20) axil_edge();
    trials++;
    if (axil_act_edge < AXIL_ACT_EDGE || axil_act_edge > AXIL_ACT_EDGE + ACT_SLACK) begin
      fail($sformatf("slave reset from the %0d-th axil_clk edge after the fall, not the %0d-th",
                     axil_act_edge, AXIL_ACT_EDGE));
    end
    if (axil_end_edge < AXIL_END_EDGE || axil_end_edge > AXIL_END_EDGE + ACT_SLACK) begin
      fail($sformatf("slave reset up to the %0d-th axil_clk edge after the rise, not the %0d-th",
                     axil_end_edge, AXIL_END_EDGE));
    end
    reads_taken = 0;
    reads_answered = 0;
    writes_taken = 0;
    writes_answered = 0;
    addresses_taken = 0;
    data_taken = 0;
    write_kernel();
    request(READ_KERNEL, 200, answered);
    if (answered && (last_rresp != OKAY || last_rdata != {8'd0, KERNEL_VALUE})) begin
      fail($sformatf("KERNEL read after the register reset: response %0d, data %h", last_rresp, last_rdata));
    end
    wait_idle();
  endtask

  // the mac reset, with the mac offering beats up to the first edge at which
  // it sees its own reset pin low, as AXI4-Stream requires
  task automatic mac_trial(input int lead, input real fraction, input real pulse);
    realtime fall;
    @(posedge mac_clk);
    #(DRIVE);
    fall = $realtime - DRIVE + (real'(lead) + fraction) * 2.0 * MAC_HALF;
    s_axis_tuser = 32'd0;
    s_axis_tvalid = 1'b1;
    fork
      begin
        #(fall - $realtime);
        mac_rst_n = 1'b0;
        #(pulse);
        mac_rst_n = 1'b1;
      end
      begin
        do begin
          @(posedge mac_clk);
        end while (mac_rst_n);
        #(DRIVE);
        s_axis_tvalid = 1'b0;
      end
    join
    repeat (60) @(posedge mac_clk);
    trials++;
    if (mac_act_edge < MAC_ACT_EDGE || mac_act_edge > MAC_ACT_EDGE + ACT_SLACK) begin
      fail($sformatf("write side reset from the %0d-th mac_clk edge after the fall, not the %0d-th",
                     mac_act_edge, MAC_ACT_EDGE));
    end
    if (mac_end_edge < MAC_END_EDGE || mac_end_edge > MAC_END_EDGE + ACT_SLACK) begin
      fail($sformatf("write side reset up to the %0d-th mac_clk edge after the rise, not the %0d-th",
                     mac_end_edge, MAC_END_EDGE));
    end
  endtask

  task automatic write_kernel();
    bit answered;
    request(WRITE_KERNEL, 200, answered);
    if (!answered || last_bresp != OKAY) begin
      fail("KERNEL write outside any reset failed");
    end
  endtask

  initial begin
    int mac_beats;
    repeat (8) @(posedge axil_clk);
    #(DRIVE);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    repeat (30) axil_edge();
    monitor_on = 1'b1;
    write_kernel();

    foreach (CORE_PULSES[p]) begin
      foreach (FALL_FRACTIONS[f]) begin
        for (int lead = -2; lead <= 13; lead++) begin
          for (int kind = 0; kind < KINDS; kind++) begin
            core_trial(kind_t'(kind), lead, FALL_FRACTIONS[f], CORE_PULSES[p]);
          end
        end
      end
    end

    foreach (AXIL_PULSES[p]) begin
      foreach (FALL_FRACTIONS[f]) begin
        for (int lead = -2; lead <= 13; lead++) begin
          axil_trial(lead, FALL_FRACTIONS[f], AXIL_PULSES[p]);
        end
      end
    end

    monitor_on = 1'b1;
    mac_beats = beats_taken;
    foreach (MAC_PULSES[p]) begin
      foreach (FALL_FRACTIONS[f]) begin
        for (int lead = 1; lead <= 4; lead++) begin
          mac_trial(lead, FALL_FRACTIONS[f], MAC_PULSES[p]);
        end
      end
    end
    if (beats_taken == mac_beats) begin
      fail("no beat taken around the mac resets");
    end

    if (errors == 0) begin
      $display("fltx_reset_ports_tb: %0d trials, %0d requests cut, %0d SLVERR, PASS", trials, cut_answers, error_answers);
    end else begin
      $display("fltx_reset_ports_tb: %0d trials, %0d requests cut, %0d SLVERR, %0d failed", trials, cut_answers,
               error_answers, errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("time limit");
    $finish;
  end

endmodule
