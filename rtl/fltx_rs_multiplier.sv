module fltx_rs_multiplier #(
  parameter logic [7:0] FACTOR = 8'h01
) (
  input  logic [7:0] value,
  output logic [7:0] product
);

  // column i of the product matrix is FACTOR * alpha^i
  function automatic logic [63:0] product_columns(input logic [7:0] factor);
    logic [7:0] column;
    column = factor;
    for (int i = 0; i < 8; i++) begin
      product_columns[8*i +: 8] = column;
      column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [63:0] COLUMNS = product_columns(FACTOR);

  // xor network
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [7:0] taps;

    for (genvar i = 0; i < 8; i++) begin : g_tap
      assign taps[i] = COLUMNS[8*i + b];
    end

    assign product[b] = ^(value & taps);
  end

endmodule
