module fltx_ifft_multiplier (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [19:0] high_i;
  logic signed [19:0] high_q;
  logic signed [22:0] low_i;
  logic signed [22:0] low_q;
  logic        [25:0] total_i;
  logic        [25:0] total_q;

  // coefficients split into a signed upper and an unsigned lower six bits
  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  // partial products
  always_ff @(posedge clk) begin
    high_i <= in_i * cosine_high - in_q * sine_high;
    high_q <= in_i * sine_high + in_q * cosine_high;
    low_i <= in_i * cosine_low - in_q * sine_low;
    low_q <= in_i * sine_low + in_q * cosine_low;
  end

  // the high parts only reach bit 25 through their low 20 bits, and the
  // result fits 16 bits, so the sum is formed modulo 2^26
  assign total_i = {high_i, 6'd0} + {{3{low_i[22]}}, low_i} + 26'd512;
  assign total_q = {high_q, 6'd0} + {{3{low_q[22]}}, low_q} + 26'd512;

  always_ff @(posedge clk) begin
    out_i <= total_i[25:10];
    out_q <= total_q[25:10];
  end

endmodule
