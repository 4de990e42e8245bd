module fltx_sync #(
  parameter int WIDTH = 1
`ifdef FLTX_SYNC_LATE
  ,
  parameter bit CROSSING = 1'b1
`endif
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

`ifdef FLTX_SYNC_LATE
  // Simulation only. On a crossing, each input bit reaches the first stage
  // after its own transport delay of 0 to 740 ps, drawn again at every
  // change, as the crossing's maximum delay allows. The delay stays below
  // the fastest source period, so the changes of one bit arrive in order.
  logic [WIDTH-1:0] arrived;

  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    logic [31:0] wire_draw;

    initial begin
      arrived[i] = d[i];
      forever begin
        @(d[i]);
        wire_draw = wire_draw * 32'd1664525 + 32'd1013904223;
        arrived[i] <= #(CROSSING ? real'(wire_draw[31:16] % 16'd741) * 1.0e-3 : 0.0) d[i];
      end
    end
  end

  // A first stage that samples a change may resolve to the old value, so at
  // random a change reaches q one cycle later. The word is kept whole,
  // because only one bit of a Gray pointer moves near an edge. The draws
  // come from congruential generators that start from the simulator's
  // random initial state, so each instance and seed differs.
  logic [31:0] draw;
  logic        late;

  always @(posedge clk) begin
    draw <= draw * 32'd1664525 + 32'd1013904223;
    if (arrived != meta && !late && draw[31] === 1'b1) begin
      late <= 1'b1;
    end else begin
      meta <= arrived;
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
