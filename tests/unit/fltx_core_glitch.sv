// bound into the top-level bench's workload run: a core_rst_n glitch of
// 0.2 ns between two core_clk edges, just before the solver takes a
// subcarrier bank, after which frames must keep leaving the block
module fltx_core_glitch;

  localparam int CYCLES_AFTER = 120000;
  localparam int SAMPLES_NEEDED = 8100;

  int      target = -1;
  int      hits = 0;
  bit      glitched = 1'b0;
  int      samples_after = 0;
  int      cycles_after = 0;

  initial begin
    void'($value$plusargs("glitch=%d", target));
  end

  // the last carrier of the last slot of a symbol's carrier phase, with the
  // take of its bank two edges ahead
  always @(negedge fltx_tb.core_clk) begin
    if (target >= 0 && !glitched && fltx_tb.core_rst_n === 1'b1 && fltx_tb.dut.u_solver.state == 3'd1
        && fltx_tb.dut.u_solver.slot_last && fltx_tb.dut.u_solver.carrier == 6'sd19) begin
      hits++;
      if (hits == target) begin
        glitched = 1'b1;
        @(posedge fltx_tb.core_clk);
        #0.1;
        force fltx_tb.core_rst_n = 1'b0;
        #0.2;
        // a released variable keeps its forced value, so it is forced high first
        force fltx_tb.core_rst_n = 1'b1;
        #0.01;
        release fltx_tb.core_rst_n;
        $display("core glitch ended at %0.3f ns", $realtime);
      end
    end
  end

  always @(posedge fltx_tb.core_clk) begin
    if (glitched) begin
      cycles_after++;
      if (fltx_tb.m_axis_tvalid === 1'b1 && fltx_tb.m_axis_tready === 1'b1) begin
        samples_after++;
      end
      if (cycles_after == CYCLES_AFTER) begin
        $display("CORE GLITCH %s: %0d samples in %0d core_clk cycles after the glitch, at least %0d needed",
                 samples_after >= SAMPLES_NEEDED ? "PASS" : "FAIL", samples_after, CYCLES_AFTER, SAMPLES_NEEDED);
        $finish;
      end
    end
  end

endmodule
