module fltx_ifft_butterfly #(
  parameter int DISTANCE = 1
) (
  input  logic               clk,
  input  logic               phase,
  input  logic               rotate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [15:0] delay_i [DISTANCE];
  logic signed [15:0] delay_q [DISTANCE];
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign head_i = delay_i[DISTANCE-1];
  assign head_q = delay_q[DISTANCE-1];

  // halved sum and difference, the new operand taken times j when rotating
  always_comb begin
    if (rotate) begin
      sum_i = head_i - in_q + 17'sd1;
      sum_q = head_q + in_i + 17'sd1;
      difference_i = head_i + in_q + 17'sd1;
      difference_q = head_q - in_i + 17'sd1;
    end else begin
      sum_i = head_i + in_i + 17'sd1;
      sum_q = head_q + in_q + 17'sd1;
      difference_i = head_i - in_i + 17'sd1;
      difference_q = head_q - in_q + 17'sd1;
    end
  end

  // first half of a block waits in the delay line, second half pairs with it
  always_ff @(posedge clk) begin
    if (phase) begin
      delay_i[0] <= difference_i[16:1];
      delay_q[0] <= difference_q[16:1];
      out_i <= sum_i[16:1];
      out_q <= sum_q[16:1];
    end else begin
      delay_i[0] <= in_i;
      delay_q[0] <= in_q;
      out_i <= head_i;
      out_q <= head_q;
    end
    for (int k = 1; k < DISTANCE; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

endmodule
