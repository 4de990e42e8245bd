module fltx_reset_delay #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  output logic rst_late,
  output logic rst_span
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage, rst};
  end

  // rst_late asserts and releases STAGES edges after rst, and rst_span
  // asserts with rst and releases with rst_late. The tester drives the reset
  // directly in test mode
  assign rst_late = test_mode ? rst : stage[STAGES-1];
  assign rst_span = rst || (!test_mode && |stage);

endmodule
