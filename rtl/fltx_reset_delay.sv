module fltx_reset_delay #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  output logic rst_late
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage, rst};
  end

  // the tester drives the reset directly in test mode
  assign rst_late = test_mode ? rst : stage[STAGES-1];

endmodule
