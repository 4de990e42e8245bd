`timescale 1ns/1ps

module fltx_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 256;
  localparam real SHIFT_PERIOD_NS = 5.0;

  logic        clock = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fltx dut (
    .mac_clk       (clock),
    .mac_rst_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .axil_clk      (clock),
    .axil_rst_n    (1'b1),
    .s_axil_awaddr ('0),
    .s_axil_awprot ('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr ('0),
    .s_axil_arprot ('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .irq           (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // the tester drives every clock port with one 200 MHz clock
  always #(SHIFT_PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int failures;
    logic [31:0] state;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no length within 1 to %0d", chain, MAX_LENGTH);
        $finish;
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      first_known[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles += CHECKED_BITS;

    // a pseudo-random stream for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end

    // sample each output between edges, then present the next input bit;
    // a chain of n inverting flip-flops gives bit t - n at cycle t, inverted
    // when n is odd, and nothing known before cycle n
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle - length[chain] < CHECKED_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        if (cycle < cycles) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] || checked[chain] != CHECKED_BITS || mismatches[chain] != 0) begin
        failures++;
      end
      $display("chain %0d length %0d first_known %0d checked %0d mismatches %0d %s", chain, length[chain],
               first_known[chain], checked[chain], mismatches[chain],
               (first_known[chain] == length[chain] && checked[chain] == CHECKED_BITS && mismatches[chain] == 0)
                 ? "PASS" : "FAIL");
    end
    $display("SCAN %s %0d of %0d chains, %0d cycles", (failures == 0) ? "PASS" : "FAIL", CHAINS - failures, CHAINS, cycles);
    $finish;
  end

endmodule
