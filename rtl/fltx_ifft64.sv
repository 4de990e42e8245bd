module fltx_ifft64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // weights and bank from the solver
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [111:0] w_data,
  input  logic         w_bank,
  input  logic [13:0]  w_header,

  // subcarrier buffer read port
  output logic         sc_req,
  output logic         sc_bank,
  output logic [5:0]   sc_addr,
  input  logic [27:0]  sc_data,
  input  logic         sc_valid,
  output logic         rel_release,

  // samples to the window
  input  logic         sym_ready,
  output logic         smp_valid,
  output logic [23:0]  smp_data,
  output logic [5:0]   smp_index,
  output logic [13:0]  smp_header
);

  // sample 0 is in the input register at tick 0 and leaves at tick 74
  localparam logic [7:0] OUTPUT_TICK = 8'd74;
  localparam logic [7:0] LAST_TICK = OUTPUT_TICK + 8'd63;

  logic               accept;
  logic               busy;
  logic               reading;
  logic [111:0]       weights;
  logic [5:0]         input_index;
  logic               start;
  logic               active;
  logic [7:0]         tick;
  logic               data_enable;
  logic               data_clk;
  logic [27:0]        input_word;

  logic               index1;
  logic [1:0]         index2;
  logic [3:0]         index_w16;
  logic [2:0]         index4;
  logic [3:0]         index8;
  logic [5:0]         index_w64;
  logic [4:0]         index16;
  logic [5:0]         index32;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] stage1_i;
  logic signed [15:0] stage1_q;
  logic signed [15:0] stage2_i;
  logic signed [15:0] stage2_q;
  logic signed [11:0] cosine16;
  logic signed [11:0] sine16;
  logic signed [15:0] rotated16_i;
  logic signed [15:0] rotated16_q;
  logic signed [15:0] stage4_i;
  logic signed [15:0] stage4_q;
  logic signed [15:0] stage8_i;
  logic signed [15:0] stage8_q;
  logic signed [11:0] cosine64;
  logic signed [11:0] sine64;
  logic signed [15:0] rotated64_i;
  logic signed [15:0] rotated64_q;
  logic signed [15:0] stage16_i;
  logic signed [15:0] stage16_q;
  logic signed [15:0] stage32_i;
  logic signed [15:0] stage32_q;

  // twiddle coefficients {round(1024 cos), round(1024 sin)}, unity elsewhere
  function automatic logic [23:0] twiddle16(logic [3:0] index);
    case (index)
      4'd5: twiddle16 = {12'sd724, 12'sd724};
      4'd6: twiddle16 = {12'sd0, 12'sd1024};
      4'd7: twiddle16 = {-12'sd724, 12'sd724};
      4'd9: twiddle16 = {12'sd946, 12'sd392};
      4'd10: twiddle16 = {12'sd724, 12'sd724};
      4'd11: twiddle16 = {12'sd392, 12'sd946};
      4'd13: twiddle16 = {12'sd392, 12'sd946};
      4'd14: twiddle16 = {-12'sd724, 12'sd724};
      4'd15: twiddle16 = {-12'sd946, -12'sd392};
      default: twiddle16 = {12'sd1024, 12'sd0};
    endcase
  endfunction

  function automatic logic [23:0] twiddle64(logic [5:0] index);
    case (index)
      6'd17: twiddle64 = {12'sd1004, 12'sd200};
      6'd18: twiddle64 = {12'sd946, 12'sd392};
      6'd19: twiddle64 = {12'sd851, 12'sd569};
      6'd20: twiddle64 = {12'sd724, 12'sd724};
      6'd21: twiddle64 = {12'sd569, 12'sd851};
      6'd22: twiddle64 = {12'sd392, 12'sd946};
      6'd23: twiddle64 = {12'sd200, 12'sd1004};
      6'd24: twiddle64 = {12'sd0, 12'sd1024};
      6'd25: twiddle64 = {-12'sd200, 12'sd1004};
      6'd26: twiddle64 = {-12'sd392, 12'sd946};
      6'd27: twiddle64 = {-12'sd569, 12'sd851};
      6'd28: twiddle64 = {-12'sd724, 12'sd724};
      6'd29: twiddle64 = {-12'sd851, 12'sd569};
      6'd30: twiddle64 = {-12'sd946, 12'sd392};
      6'd31: twiddle64 = {-12'sd1004, 12'sd200};
      6'd33: twiddle64 = {12'sd1019, 12'sd100};
      6'd34: twiddle64 = {12'sd1004, 12'sd200};
      6'd35: twiddle64 = {12'sd980, 12'sd297};
      6'd36: twiddle64 = {12'sd946, 12'sd392};
      6'd37: twiddle64 = {12'sd903, 12'sd483};
      6'd38: twiddle64 = {12'sd851, 12'sd569};
      6'd39: twiddle64 = {12'sd792, 12'sd650};
      6'd40: twiddle64 = {12'sd724, 12'sd724};
      6'd41: twiddle64 = {12'sd650, 12'sd792};
      6'd42: twiddle64 = {12'sd569, 12'sd851};
      6'd43: twiddle64 = {12'sd483, 12'sd903};
      6'd44: twiddle64 = {12'sd392, 12'sd946};
      6'd45: twiddle64 = {12'sd297, 12'sd980};
      6'd46: twiddle64 = {12'sd200, 12'sd1004};
      6'd47: twiddle64 = {12'sd100, 12'sd1019};
      6'd49: twiddle64 = {12'sd980, 12'sd297};
      6'd50: twiddle64 = {12'sd851, 12'sd569};
      6'd51: twiddle64 = {12'sd650, 12'sd792};
      6'd52: twiddle64 = {12'sd392, 12'sd946};
      6'd53: twiddle64 = {12'sd100, 12'sd1019};
      6'd54: twiddle64 = {-12'sd200, 12'sd1004};
      6'd55: twiddle64 = {-12'sd483, 12'sd903};
      6'd56: twiddle64 = {-12'sd724, 12'sd724};
      6'd57: twiddle64 = {-12'sd903, 12'sd483};
      6'd58: twiddle64 = {-12'sd1004, 12'sd200};
      6'd59: twiddle64 = {-12'sd1019, -12'sd100};
      6'd60: twiddle64 = {-12'sd946, -12'sd392};
      6'd61: twiddle64 = {-12'sd792, -12'sd650};
      6'd62: twiddle64 = {-12'sd569, -12'sd851};
      6'd63: twiddle64 = {-12'sd297, -12'sd980};
      default: twiddle64 = {12'sd1024, 12'sd0};
    endcase
  endfunction

  function automatic logic [11:0] saturate12(logic signed [15:0] value);
    if (value > 16'sd2047) begin
      saturate12 = 12'h7ff;
    end else if (value < -16'sd2048) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  // symbol sequencing
  assign w_ready = !busy && sym_ready;
  assign accept = w_valid && w_ready;
  assign sc_req = reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      sc_addr <= 6'd0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        reading <= 1'b1;
      end else if (smp_valid && smp_index == 6'd63) begin
        busy <= 1'b0;
      end
      if (reading) begin
        sc_addr <= sc_addr + 6'd1;
        if (sc_addr == 6'd63) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_bank <= 1'b0;
    end else if (accept) begin
      sc_bank <= w_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      weights <= w_data;
      smp_header <= w_header;
    end
  end

  // read data arrives in address order
  always_ff @(posedge clk) begin
    if (rst) begin
      input_index <= 6'd0;
      rel_release <= 1'b0;
    end else begin
      if (sc_valid) begin
        input_index <= input_index + 6'd1;
      end
      rel_release <= sc_valid && input_index == 6'd63;
    end
  end

  assign start = sc_valid && input_index == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tick <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      tick <= 8'd0;
    end else if (active) begin
      tick <= tick + 8'd1;
      if (tick == LAST_TICK - 8'd1) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_index <= 6'd0;
    end else begin
      if (active && tick == OUTPUT_TICK - 8'd1) begin
        smp_valid <= 1'b1;
      end else if (smp_index == 6'd63) begin
        smp_valid <= 1'b0;
      end
      if (smp_valid) begin
        smp_index <= smp_index + 6'd1;
      end
    end
  end

  // stage counters hold the index of the sample at each stage input, and the
  // twiddle counters run one ahead to address the coefficient registers
  always_ff @(posedge clk) begin
    if (rst) begin
      index1 <= 1'd0;
      index2 <= 2'd0;
      index_w16 <= 4'd0;
      index4 <= 3'd0;
      index8 <= 4'd0;
      index_w64 <= 6'd0;
      index16 <= 5'd0;
      index32 <= 6'd0;
    end else if (start) begin
      index1 <= 1'd0;
      index2 <= 2'd2;
      index_w16 <= 4'd12;
      index4 <= 3'd1;
      index8 <= 4'd4;
      index_w64 <= 6'd44;
      index16 <= 5'd9;
      index32 <= 6'd24;
    end else if (active) begin
      index1 <= index1 + 1'd1;
      index2 <= index2 + 2'd1;
      index_w16 <= index_w16 + 4'd1;
      index4 <= index4 + 3'd1;
      index8 <= index8 + 4'd1;
      index_w64 <= index_w64 + 6'd1;
      index16 <= index16 + 5'd1;
      index32 <= index32 + 6'd1;
    end
  end

  // datapath clock, on from the first read data to the last sample
  assign data_enable = sc_valid || active;

  fltx_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(test_enable),
    .gclk       (data_clk)
  );

  // cancellation-carrier bins 39, 40, 24 and 25
  always_comb begin
    case (input_index)
      6'd57: input_word = weights[27:0];
      6'd5: input_word = weights[55:28];
      6'd6: input_word = weights[83:56];
      6'd38: input_word = weights[111:84];
      default: input_word = sc_data;
    endcase
  end

  always_ff @(posedge data_clk) begin
    x_i <= {{2{input_word[13]}}, input_word[13:0]};
    x_q <= {{2{input_word[27]}}, input_word[27:14]};
  end

  // radix-2^2 stage 1
  fltx_ifft_butterfly #(
    .DISTANCE(1)
  ) u_stage1 (
    .clk   (data_clk),
    .phase (index1),
    .rotate(1'b0),
    .in_i  (x_i),
    .in_q  (x_q),
    .out_i (stage1_i),
    .out_q (stage1_q)
  );

  fltx_ifft_butterfly #(
    .DISTANCE(2)
  ) u_stage2 (
    .clk   (data_clk),
    .phase (index2[1]),
    .rotate(index2[1] && index2[0]),
    .in_i  (stage1_i),
    .in_q  (stage1_q),
    .out_i (stage2_i),
    .out_q (stage2_q)
  );

  // radix-2^2 stage 2
  always_ff @(posedge data_clk) begin
    {cosine16, sine16} <= twiddle16(index_w16);
  end

  fltx_ifft_multiplier u_twiddle16 (
    .clk   (data_clk),
    .in_i  (stage2_i),
    .in_q  (stage2_q),
    .cosine(cosine16),
    .sine  (sine16),
    .out_i (rotated16_i),
    .out_q (rotated16_q)
  );

  fltx_ifft_butterfly #(
    .DISTANCE(4)
  ) u_stage4 (
    .clk   (data_clk),
    .phase (index4[2]),
    .rotate(1'b0),
    .in_i  (rotated16_i),
    .in_q  (rotated16_q),
    .out_i (stage4_i),
    .out_q (stage4_q)
  );

  fltx_ifft_butterfly #(
    .DISTANCE(8)
  ) u_stage8 (
    .clk   (data_clk),
    .phase (index8[3]),
    .rotate(index8[3] && index8[2]),
    .in_i  (stage4_i),
    .in_q  (stage4_q),
    .out_i (stage8_i),
    .out_q (stage8_q)
  );

  // radix-2^2 stage 3
  always_ff @(posedge data_clk) begin
    {cosine64, sine64} <= twiddle64(index_w64);
  end

  fltx_ifft_multiplier u_twiddle64 (
    .clk   (data_clk),
    .in_i  (stage8_i),
    .in_q  (stage8_q),
    .cosine(cosine64),
    .sine  (sine64),
    .out_i (rotated64_i),
    .out_q (rotated64_q)
  );

  fltx_ifft_butterfly #(
    .DISTANCE(16)
  ) u_stage16 (
    .clk   (data_clk),
    .phase (index16[4]),
    .rotate(1'b0),
    .in_i  (rotated64_i),
    .in_q  (rotated64_q),
    .out_i (stage16_i),
    .out_q (stage16_q)
  );

  fltx_ifft_butterfly #(
    .DISTANCE(32)
  ) u_stage32 (
    .clk   (data_clk),
    .phase (index32[5]),
    .rotate(index32[5] && index32[4]),
    .in_i  (stage16_i),
    .in_q  (stage16_q),
    .out_i (stage32_i),
    .out_q (stage32_q)
  );

  // output register
  always_ff @(posedge data_clk) begin
    smp_data <= {saturate12(stage32_q), saturate12(stage32_i)};
  end

endmodule
