module fltx_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // the macro's clock pin is 25 fF, which ICGx1 cannot drive within the
  // clock-path slew limit at the slow corner, so this gate is the x8 cell
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
