// bound into a bench, so that a run shows the state it began from
module fltx_start_probe;

  logic [63:0] state;

  initial begin
    $display("start state %h", state);
  end

endmodule
