module fltx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

`ifdef FLTX_SYNC_LATE
  // Simulation only. A first stage that samples a change may resolve to the
  // old value, so at random a change reaches q one cycle later. The word is
  // kept whole, because only one bit of a Gray pointer moves near an edge.
  // The draws come from a congruential generator that starts from the
  // simulator's random initial state, so each instance and seed differs.
  logic [31:0] draw;
  logic        late;

  always @(posedge clk) begin
    draw <= draw * 32'd1664525 + 32'd1013904223;
    if (d != meta && !late && draw[31] === 1'b1) begin
      late <= 1'b1;
    end else begin
      meta <= d;
      late <= 1'b0;
    end
    stable <= meta;
  end
`else
  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end
`endif

  assign q = stable;

endmodule
