module fltx_reset_sync #(
  parameter int RELEASE_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [RELEASE_STAGES-1:0] release_q;
  logic       release_sync;
  (* keep *) logic pin_reset;

  // asynchronous assertion, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q, 1'b1};
    end
  end

  // the functional flip-flops use synchronous reset, so assertion is
  // synchronized too before any of them sees it
  fltx_sync u_sync (
    .clk(clk),
    .d  (release_q[RELEASE_STAGES-1]),
    .q  (release_sync)
  );

`ifdef FLTX_SYNC_LATE
  // the input comes from this clock's own flip-flop, so it takes no crossing delay
  defparam u_sync.CROSSING = 1'b0;
`endif

  // the tester drives the reset directly in test mode; the pin term is kept
  // apart so that in functional mode the pin reaches only the synchronizer
  assign pin_reset = test_mode && !rst_n;
  assign rst = pin_reset || (!test_mode && !release_sync);

endmodule
