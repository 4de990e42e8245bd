`timescale 1ns/1ps

module fltx_xprop_tb;

  localparam real CORE_HALF_NS = 0.37035;
  localparam real MAC_HALF_NS = 0.5;
  localparam real RESET_NS = 100.0;
  localparam real RESET_ACTED_NS = 64.0;
  localparam real DRIVE_NS = 0.1;
  localparam int FIRST_SAMPLE_CYCLES = 40000;
  localparam int SAMPLES_AFTER_FIRST = 300;
  localparam int MAX_REPORTED = 10;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_UNLISTED = 16'h0100;

  logic        core_clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        mac_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        mac_rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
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

  // core and register clocks from one process, so that their common rising
  // edges fall in one step ahead of any register update
  always begin
    #(CORE_HALF_NS);
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #(CORE_HALF_NS);
    core_clk = 1'b0;
  end

  always #(MAC_HALF_NS) mac_clk = ~mac_clk;

  // unknown control outputs, counted from the time every reset has acted
  int unknown_count = 0;
  int checked_count = 0;
  bit checking = 1'b0;

  function automatic void check(string name, logic [31:0] value, int width, bit qualified);
    string bits;
    if (!checking || !qualified) begin
      return;
    end
    checked_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTED) begin
        bits = $sformatf("%b", value);
        $display("UNKNOWN %s = %s at %0.3f ns", name, bits.substr(32 - width, 31), $realtime);
      end
    end
  endfunction

  always @(negedge mac_clk) begin
    check("s_axis_tready", 32'(s_axis_tready), $bits(s_axis_tready), 1'b1);
  end

  always @(negedge core_clk) begin
    check("m_axis_tvalid", 32'(m_axis_tvalid), $bits(m_axis_tvalid), 1'b1);
    check("m_axis_tlast", 32'(m_axis_tlast), $bits(m_axis_tlast), m_axis_tvalid === 1'b1);
    check("m_axis_tuser", 32'(m_axis_tuser), $bits(m_axis_tuser), m_axis_tvalid === 1'b1);
  end

  always @(negedge axil_clk) begin
    check("s_axil_awready", 32'(s_axil_awready), $bits(s_axil_awready), 1'b1);
    check("s_axil_wready", 32'(s_axil_wready), $bits(s_axil_wready), 1'b1);
    check("s_axil_bvalid", 32'(s_axil_bvalid), $bits(s_axil_bvalid), 1'b1);
    check("s_axil_bresp", 32'(s_axil_bresp), $bits(s_axil_bresp), s_axil_bvalid === 1'b1);
    check("s_axil_arready", 32'(s_axil_arready), $bits(s_axil_arready), 1'b1);
    check("s_axil_rvalid", 32'(s_axil_rvalid), $bits(s_axil_rvalid), 1'b1);
    check("s_axil_rresp", 32'(s_axil_rresp), $bits(s_axil_rresp), s_axil_rvalid === 1'b1);
    check("irq", 32'(irq), $bits(irq), 1'b1);
  end

  // register access, one at a time
  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge axil_clk);
    #(DRIVE_NS);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge axil_clk);
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        break;
      end
    end
    #(DRIVE_NS);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    response = 2'bxx;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge axil_clk);
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        break;
      end
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axil_clk);
    #(DRIVE_NS);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge axil_clk);
      if (s_axil_arready === 1'b1) begin
        break;
      end
    end
    #(DRIVE_NS);
    s_axil_arvalid = 1'b0;
    data = 'x;
    response = 2'bxx;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge axil_clk);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
    end
  endtask

  // one frame without gaps: header on the first beat, counting bytes
  task automatic send_frame(input int scheme, input int channel, input int bytes);
    int beats;
    int beat;
    beats = (bytes + 7) / 8;
    beat = 0;
    @(posedge mac_clk);
    #(DRIVE_NS);
    while (beat < beats) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = (beat == 0) ? 32'((scheme << 8) | channel) : 32'd0;
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = (beat == beats - 1 && bytes % 8 != 0) ? 8'((1 << (bytes % 8)) - 1) : 8'hff;
      for (int lane = 0; lane < 8; lane++) begin
        s_axis_tdata[8 * lane +: 8] = 8'(beat * 8 + lane + 1);
      end
      @(posedge mac_clk);
      if (s_axis_tready === 1'b1) begin
        beat++;
      end
      #(DRIVE_NS);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int cycles;

    // every reset at once, longer than the minimum, released together
    fork
      begin
        #(RESET_ACTED_NS);
        checking = 1'b1;
      end
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
        mac_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge axil_clk);

    register_read(ADDRESS_ID, data, response);
    $display("read ID %h response %b", data, response);
    register_write(ADDRESS_UNLISTED, 32'd1, response);
    $display("write to an unlisted address, response %b", response);
    register_write(ADDRESS_CONTROL, 32'd1, response);
    register_write(ADDRESS_IRQ_ENABLE, 32'd3, response);

    // a frame with a reserved scheme is dropped and raises the interrupt
    send_frame(7, 3, 64);
    for (cycles = 0; cycles < 2000 && irq !== 1'b1; cycles++) begin
      @(posedge axil_clk);
    end
    $display("irq %b after the dropped frame", irq);
    register_write(ADDRESS_STATUS, 32'd3, response);
    register_read(ADDRESS_STATUS, data, response);
    $display("read STATUS %h response %b, irq %b", data, response, irq);

    // a scheme 0 frame, up to its first samples
    send_frame(0, 5, 240);
    for (cycles = 0; cycles < FIRST_SAMPLE_CYCLES && m_axis_tvalid !== 1'b1; cycles++) begin
      @(posedge core_clk);
    end
    if (m_axis_tvalid === 1'b1) begin
      $display("first sample %0d core cycles after the frame's last beat, user %h", cycles, m_axis_tuser);
    end else begin
      $display("UNKNOWN no sample within %0d core cycles of the frame", FIRST_SAMPLE_CYCLES);
      unknown_count++;
    end
    repeat (SAMPLES_AFTER_FIRST) @(posedge core_clk);

    $display("XPROP %s %0d unknown of %0d checked control values", (unknown_count == 0) ? "PASS" : "FAIL",
             unknown_count, checked_count);
    $finish;
  end

endmodule
