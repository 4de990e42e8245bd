module fltx_reset_delay_tb;

  localparam int STAGES = 2;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic rst_late;
  logic rst_span;

  fltx_reset_delay #(
    .STAGES(STAGES)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .test_mode(test_mode),
    .rst_late (rst_late),
    .rst_span (rst_span)
  );

  always #0.37 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("fltx_reset_delay_tb: %s at %0.3f ns", message, $realtime);
  endtask

  // rst as sampled at the last STAGES rising edges, newest first
  logic [STAGES-1:0] history = '1;

  // Outputs are checked at the falling edge, where the inputs are settled.
  // In test mode both outputs are the reset itself, and otherwise rst_late
  // is rst of STAGES edges before and rst_span covers rst and those edges.
  int edges = 0;

  always @(negedge clk) begin
    if (edges <= STAGES) begin
      // the stages start in any state
    end else if (test_mode) begin
      if (rst_late !== rst || rst_span !== rst) begin
        fail($sformatf("test mode: rst %b gives rst_late %b and rst_span %b", rst, rst_late, rst_span));
      end
    end else begin
      if (rst_late !== history[STAGES-1]) begin
        fail($sformatf("rst_late %b, rst %0d edges before was %b", rst_late, STAGES, history[STAGES-1]));
      end
      if (rst_span !== (rst || |history)) begin
        fail($sformatf("rst_span %b with rst %b and the last edges %b", rst_span, rst, history));
      end
    end
  end

  always @(posedge clk) begin
    history <= {history[STAGES-2:0], rst};
    edges <= edges + 1;
  end

  // random resets of one to six cycles, and test mode switched at random;
  // the first edges fill the stages
  initial begin
    repeat (STAGES + 1) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if ($urandom_range(0, 3) == 0) begin
        rst = !rst;
      end
      if ($urandom_range(0, 49) == 0) begin
        test_mode = !test_mode;
      end
    end
    if (errors == 0) begin
      $display("fltx_reset_delay_tb: %0d cycles, PASS", CYCLES);
    end else begin
      $display("fltx_reset_delay_tb: %0d cycles, %0d failed", CYCLES, errors);
    end
    $finish;
  end

endmodule
