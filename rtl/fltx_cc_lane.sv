module fltx_cc_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // command from the sequencer
  input  logic               cmd_carrier,
  input  logic               cmd_residual,
  input  logic               cmd_gradient,
  input  logic               cmd_first,
  input  logic               cmd_last,
  input  logic [3:0]         cmd_slot,
  input  logic [7:0]         cmd_offset,

  // carrier or weight, two cycles behind the command
  input  logic [27:0]        operand,

  // kernel table access
  input  logic               access_write,
  input  logic               access_read,
  input  logic [7:0]         access_addr,
  input  logic [23:0]        access_wdata,
  output logic [23:0]        table_rdata,

  // accumulator, a lane sum of G(k) after a gradient command marked last
  output logic signed [33:0] sum_re,
  output logic signed [33:0] sum_im
);

  localparam int POINTS = 36;
  localparam int SLOTS = (POINTS + LANES - 1) / LANES;
  localparam int STAGES = 7;

  // table address of each slot's point, F(m) + 128
  function automatic logic [7:0] point_base(input int m);
    if (m < 18) begin
      return 8'(m + 60);
    end
    return 8'(m + 161);
  endfunction

  // every slot number has a value, so no read passes the end
  logic [7:0]  base [16];
  logic [15:0] slot_valid;

  for (genvar j = 0; j < 16; j++) begin : g_slot
    assign base[j] = point_base(LANE + LANES * j);
    assign slot_valid[j] = j < SLOTS && LANE + LANES * j < POINTS;
  end

  // command pipeline, stage 0 reads the table
  logic [STAGES-1:0] carrier_stage;
  logic [STAGES-1:0] residual_stage;
  logic [STAGES-2:0] gradient_stage;
  logic [STAGES-2:0] first_stage;
  logic [STAGES-1:0] last_stage;
  logic [3:0]        slot_stage [STAGES];
  logic [7:0]        offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_stage <= '0;
      residual_stage <= '0;
      gradient_stage <= '0;
    end else begin
      carrier_stage <= {carrier_stage[STAGES-2:0], cmd_carrier};
      residual_stage <= {residual_stage[STAGES-2:0], cmd_residual};
      gradient_stage <= {gradient_stage[STAGES-3:0], cmd_gradient};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[STAGES-3:0], cmd_first};
    last_stage <= {last_stage[STAGES-2:0], cmd_last};
    slot_stage[0] <= cmd_slot;
    for (int stage = 1; stage < STAGES; stage++) begin
      slot_stage[stage] <= slot_stage[stage - 1];
    end
    offset <= cmd_offset;
  end

  // kernel table
  logic        command_read;
  logic        table_req;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [23:0] table_word;

  assign command_read = (carrier_stage[0] || residual_stage[0] || gradient_stage[0]) && slot_valid[slot_stage[0]];
  assign table_req = command_read || access_write || (LANE == 0 && access_read);
  assign table_we = access_write;
  assign table_addr = command_read ? base[slot_stage[0]] + offset : access_addr;

  fltx_sram_256x32 #(
    .WIDTH(24)
  ) u_table (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (table_req),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (access_wdata),
    .rdata      (table_word),
    .rvalid     ()
  );

  assign table_rdata = table_word;

  // point sums a(m) + 2^10 and rounded residuals R(m), one per slot
  logic signed [33:0] a_re [SLOTS];
  logic signed [33:0] a_im [SLOTS];
  logic signed [13:0] residual_re [SLOTS];
  logic signed [13:0] residual_im [SLOTS];
  logic signed [33:0] acc_re;
  logic signed [33:0] acc_im;
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;
  logic               residual_done;
  logic               residual_bypass;

  // sat14 of r(m) >> 11, the rounding half is already in a(m)
  function automatic logic signed [13:0] saturate_residual(input logic signed [33:0] value);
    if (value[33:24] == {10{value[24]}}) begin
      return value[24:11];
    end
    return value[33] ? 14'sh2000 : 14'sh1fff;
  endfunction

  assign residual_done = residual_stage[6] && last_stage[6];
  assign rounded_re = slot_valid[slot_stage[6]] ? saturate_residual(acc_re) : 14'sd0;
  assign rounded_im = slot_valid[slot_stage[6]] ? saturate_residual(acc_im) : 14'sd0;

  // at four points a slot the last residual is still in the accumulator
  // when the first gradient command wants it
  assign residual_bypass = residual_done && slot_stage[6] == slot_stage[2];

  // operand register, the lane's copy of the broadcast
  logic [27:0] residual_read;
  logic [27:0] operand_q;

  always_comb begin
    residual_read = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_stage[2] == 4'(j)) begin
        residual_read = {residual_im[j], residual_re[j]};
      end
    end
  end

  // the pipeline registers load every cycle, because their inputs hold
  // still while the lane is idle
  always_ff @(posedge clk) begin
    if (!gradient_stage[2]) begin
      operand_q <= operand;
    end else if (residual_bypass) begin
      operand_q <= {rounded_im, rounded_re};
    end else begin
      operand_q <= residual_read;
    end
  end

  // complex product, partial products on operand halves
  logic signed [11:0] kernel_re;
  logic signed [11:0] kernel_im;
  logic signed [6:0]  operand_re_high;
  logic signed [6:0]  operand_im_high;
  logic signed [7:0]  operand_re_low;
  logic signed [7:0]  operand_im_low;
  logic signed [18:0] re_re_high;
  logic signed [18:0] re_re_low;
  logic signed [18:0] im_im_high;
  logic signed [18:0] im_im_low;
  logic signed [18:0] re_im_high;
  logic signed [18:0] re_im_low;
  logic signed [18:0] im_re_high;
  logic signed [18:0] im_re_low;

  assign kernel_re = table_word[11:0];
  assign kernel_im = table_word[23:12];
  assign operand_re_high = operand_q[13:7];
  assign operand_re_low = {1'b0, operand_q[6:0]};
  assign operand_im_high = operand_q[27:21];
  assign operand_im_low = {1'b0, operand_q[20:14]};

  always_ff @(posedge clk) begin
    re_re_high <= kernel_re * operand_re_high;
    re_re_low <= kernel_re * operand_re_low;
    im_im_high <= kernel_im * operand_im_high;
    im_im_low <= kernel_im * operand_im_low;
    re_im_high <= kernel_re * operand_im_high;
    re_im_low <= kernel_re * operand_im_low;
    im_re_high <= kernel_im * operand_re_high;
    im_re_low <= kernel_im * operand_re_low;
  end

  logic signed [25:0] re_re;
  logic signed [25:0] im_im;
  logic signed [25:0] re_im;
  logic signed [25:0] im_re;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;

  assign re_re = signed'({re_re_high, 7'd0}) + 26'(re_re_low);
  assign im_im = signed'({im_im_high, 7'd0}) + 26'(im_im_low);
  assign re_im = signed'({re_im_high, 7'd0}) + 26'(re_im_low);
  assign im_re = signed'({im_re_high, 7'd0}) + 26'(im_re_low);

  // the gradient takes conj(K)
  always_ff @(posedge clk) begin
    if (gradient_stage[4]) begin
      product_re <= re_re + im_im;
      product_im <= re_im - im_re;
    end else begin
      product_re <= re_re - im_im;
      product_im <= re_im + im_re;
    end
  end

  // accumulate
  logic signed [33:0] a_read_re;
  logic signed [33:0] a_read_im;
  logic signed [33:0] start_re;
  logic signed [33:0] start_im;

  always_comb begin
    a_read_re = '0;
    a_read_im = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_stage[5] == 4'(j)) begin
        a_read_re = a_re[j];
        a_read_im = a_im[j];
      end
    end
  end

  always_comb begin
    if (!first_stage[5]) begin
      start_re = acc_re;
      start_im = acc_im;
    end else if (residual_stage[5]) begin
      start_re = a_read_re;
      start_im = a_read_im;
    end else if (carrier_stage[5]) begin
      start_re = 34'sd1024;
      start_im = 34'sd1024;
    end else begin
      start_re = '0;
      start_im = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_stage[5] || residual_stage[5] || gradient_stage[5]) begin
      acc_re <= start_re + 34'(product_re);
      acc_im <= start_im + 34'(product_im);
    end
  end

  assign sum_re = acc_re;
  assign sum_im = acc_im;

  // point storage, a clock gate a word; a slot without a point keeps R(m) at zero
  for (genvar j = 0; j < SLOTS; j++) begin : g_point
    if (LANE + LANES * j < POINTS) begin : g_word
      logic               a_enable;
      logic               residual_enable;
      logic               a_clk;
      logic               residual_clk;
      logic signed [33:0] a_re_q;
      logic signed [33:0] a_im_q;
      logic signed [13:0] residual_re_q;
      logic signed [13:0] residual_im_q;

      assign a_enable = carrier_stage[6] && last_stage[6] && slot_stage[6] == 4'(j);
      assign residual_enable = residual_done && slot_stage[6] == 4'(j);

      fltx_clock_gate u_a_gate (
        .clk        (clk),
        .enable     (a_enable),
        .test_enable(test_enable),
        .gclk       (a_clk)
      );

      fltx_clock_gate u_residual_gate (
        .clk        (clk),
        .enable     (residual_enable),
        .test_enable(test_enable),
        .gclk       (residual_clk)
      );

      always_ff @(posedge a_clk) begin
        a_re_q <= acc_re;
        a_im_q <= acc_im;
      end

      always_ff @(posedge residual_clk) begin
        residual_re_q <= rounded_re;
        residual_im_q <= rounded_im;
      end

      assign a_re[j] = a_re_q;
      assign a_im[j] = a_im_q;
      assign residual_re[j] = residual_re_q;
      assign residual_im[j] = residual_im_q;
    end else begin : g_empty
      assign a_re[j] = '0;
      assign a_im[j] = '0;
      assign residual_re[j] = '0;
      assign residual_im[j] = '0;
    end
  end

`ifndef SYNTHESIS
  // checks start after the first reset, because simulation may begin in any state
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // the solver places table accesses where no command reads
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!(command_read && (access_write || access_read)))
        else $error("fltx_cc_lane: table access during a command read");
    end
  end
`endif

endmodule
