module fltx_cp_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // samples from the ifft
  output logic        sym_ready,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [5:0]  smp_index,
  input  logic [13:0] smp_header,

  // samples to the egress
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,
  output logic [15:0] out_user,
  output logic        out_last
);

  localparam int TAIL_BANKS = 6;

  logic [63:0]        row_write;
  logic [23:0]        rows [64];
  logic [7:0]         channel;
  logic [5:0]         symbol;
  logic               occupied;
  logic               full;

  logic [255:0]       tail_valid;
  logic               tail_found;
  logic               tail_read;
  logic               tail_write;
  logic [7:0]         write_channel;
  logic               tail_req;
  logic [7:0]         tail_address;
  logic [191:0]       tail_word;
  logic [191:0]       tail_rdata;
  logic [5:0]         tail_rvalid;
  logic [23:0]        tail [8];

  logic               advance;
  logic [6:0]         position;
  logic [5:0]         read_row;
  logic [9:0]         coefficient;

  logic               fetch_valid;
  logic [23:0]        fetch_sample;
  logic [9:0]         fetch_coefficient;
  logic               fetch_window;
  logic               fetch_capture;
  logic               fetch_store;
  logic [15:0]        fetch_user;
  logic               fetch_last;

  logic               weight_valid;
  logic signed [21:0] weight_product_i;
  logic signed [21:0] weight_product_q;
  logic [23:0]        weight_sample;
  logic               weight_window;
  logic               weight_capture;
  logic               weight_store;
  logic [15:0]        weight_user;
  logic               weight_last;

  logic signed [11:0] overlap_i;
  logic signed [11:0] overlap_q;
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic [23:0]        result;

  function automatic logic [11:0] saturate12(logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate12 = 12'h7ff;
    end else if (value < -14'sd2048) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  // sample store, one gated row per sample
  assign row_write = smp_valid ? 64'd1 << smp_index : 64'd0;

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic        row_clk;
    logic [23:0] sample;

    fltx_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_write[r]),
      .test_enable(test_enable),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      sample <= smp_data;
    end

    assign rows[r] = sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel <= 8'd0;
      symbol <= 6'd0;
    end else if (smp_valid && smp_index == 6'd0) begin
      channel <= smp_header[7:0];
      symbol <= smp_header[13:8];
    end
  end

  // store occupancy
  assign sym_ready = !occupied;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 1'b0;
      full <= 1'b0;
    end else begin
      if (smp_valid) begin
        occupied <= 1'b1;
      end else if (full && advance && position == 7'd74) begin
        occupied <= 1'b0;
      end
      if (smp_valid && smp_index == 6'd63) begin
        full <= 1'b1;
      end else if (full && advance && position == 7'd74) begin
        full <= 1'b0;
      end
    end
  end

  // tail memory, one 192-bit word per channel across six macros
  assign tail_read = smp_valid && smp_index == 6'd0 && smp_header[13:8] == 6'd0;
  assign tail_req = tail_read || tail_write;
  assign tail_address = tail_write ? write_channel : smp_header[7:0];

  for (genvar t = 0; t < 8; t++) begin : g_word
    assign tail_word[24*t +: 24] = tail[t];
  end

  for (genvar j = 0; j < TAIL_BANKS; j++) begin : g_tail
    fltx_sram_256x32 u_tail (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .req        (tail_req),
      .we         (tail_write),
      .addr       (tail_address),
      .wdata      (tail_word[32*j +: 32]),
      .rdata      (tail_rdata[32*j +: 32]),
      .rvalid     (tail_rvalid[j])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else if (tail_write) begin
      tail_valid[write_channel] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_found <= 1'b0;
    end else if (tail_read) begin
      tail_found <= tail_valid[smp_header[7:0]];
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

  // a frame's last tail is written before the store frees, so the read of
  // a following frame of the same channel always comes after it
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!(tail_read && tail_write))
        else $error("fltx_cp_window: tail read and write in one cycle");
    end
  end
`endif

  // output pipeline, held while the egress is full
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 7'd0;
      read_row <= 6'd53;
    end else if (full && advance) begin
      if (position == 7'd74) begin
        position <= 7'd0;
        read_row <= 6'd53;
      end else begin
        position <= position + 7'd1;
        read_row <= read_row + 6'd1;
      end
    end
  end

  // rising window for the prefix, falling window for the tail
  always_comb begin
    case (position)
      7'd0: coefficient = 10'd10;
      7'd1: coefficient = 10'd86;
      7'd2: coefficient = 10'd228;
      7'd3: coefficient = 10'd412;
      7'd4: coefficient = 10'd612;
      7'd5: coefficient = 10'd796;
      7'd6: coefficient = 10'd938;
      7'd7: coefficient = 10'd1014;
      7'd11: coefficient = 10'd1014;
      7'd12: coefficient = 10'd938;
      7'd13: coefficient = 10'd796;
      7'd14: coefficient = 10'd612;
      7'd15: coefficient = 10'd412;
      7'd16: coefficient = 10'd228;
      7'd17: coefficient = 10'd86;
      7'd18: coefficient = 10'd10;
      default: coefficient = 10'd0;
    endcase
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= full;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_sample <= rows[read_row];
      fetch_coefficient <= coefficient;
      fetch_window <= position < 7'd8;
      fetch_capture <= position >= 7'd11 && position <= 7'd18;
      fetch_store <= position == 7'd18 && symbol == 6'd53;
      fetch_user <= {symbol, position == 7'd0, position == 7'd0 && symbol == 6'd0, channel};
      fetch_last <= position == 7'd74 && symbol == 6'd53;
    end
  end

  // weight stage
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_product_i <= $signed(fetch_sample[11:0]) * $signed({1'b0, fetch_coefficient});
      weight_product_q <= $signed(fetch_sample[23:12]) * $signed({1'b0, fetch_coefficient});
      weight_sample <= fetch_sample;
      weight_window <= fetch_window;
      weight_capture <= fetch_capture;
      weight_store <= fetch_store;
      weight_user <= fetch_user;
      weight_last <= fetch_last;
    end
  end

  // overlap and saturate, or the tail of this symbol when not overlapping
  assign overlap_i = weight_window ? tail[0][11:0] : 12'sd0;
  assign overlap_q = weight_window ? tail[0][23:12] : 12'sd0;
  assign total_i = weight_product_i + 24'sd512 + $signed({overlap_i, 10'd0});
  assign total_q = weight_product_q + 24'sd512 + $signed({overlap_q, 10'd0});
  assign result = {saturate12(total_q[23:10]), saturate12(total_i[23:10])};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= weight_window ? result : weight_sample;
      out_user <= weight_user;
      out_last <= weight_last;
    end
  end

  // the tail registers load at a frame's first symbol, shift out under the
  // rising window and refill with the new tail
  always_ff @(posedge clk) begin
    if (tail_rvalid[0]) begin
      for (int t = 0; t < 8; t++) begin
        tail[t] <= tail_found ? tail_rdata[24*t +: 24] : 24'd0;
      end
    end else if (advance && weight_valid && (weight_window || weight_capture)) begin
      for (int t = 0; t < 7; t++) begin
        tail[t] <= tail[t+1];
      end
      tail[7] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_write <= 1'b0;
    end else begin
      tail_write <= advance && weight_valid && weight_store;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && weight_valid && weight_store) begin
      write_channel <= weight_user[7:0];
    end
  end

endmodule
