module fltx_conv_encoder (
  input  logic        clk,
  input  logic        rst,

  // byte stream
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic [10:0] frame_header,

  // interleaver bank control
  input  logic        wr_ready,
  input  logic        wr_bank,
  output logic        wr_commit,
  output logic [10:0] wr_header,

  // interleaver write port
  output logic        il_req,
  output logic        il_bank,
  output logic [7:0]  il_addr,
  output logic [63:0] il_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    TAIL,
    FILL,
    COMMIT
  } state_t;

  state_t      state;
  logic        take_byte;
  logic [7:0]  shifter;
  logic [3:0]  bits_left;
  logic        have_last;
  logic [2:0]  tail_count;
  logic        encode;
  logic        information;
  logic [5:0]  history;
  logic        code_x;
  logic        code_y;

  logic        rate_two_thirds;
  logic        rate_three_quarters;
  logic [1:0]  puncture_phase;
  logic        keep_x;
  logic        keep_y;

  logic [1:0]  emit_count;
  logic        emit_first;
  logic        emit_second;
  logic        shift_one;
  logic        shift_two;
  logic        first_bit;
  logic        second_bit;
  logic        filling;
  logic        pack_empty;
  logic        pack_last;
  logic        pack_second_last;
  logic        fill_done;
  logic [63:1] pack;
  logic [5:0]  pack_count;
  logic [63:0] pack_one;
  logic [63:0] pack_two;
  logic        word_done;
  logic [63:0] word;
  logic        zeroing;
  logic        coded_word_done;
  logic [7:0]  word_last;

  // frame sequencing
  assign byte_ready = state == DATA && !have_last && bits_left <= 4'd1;
  assign take_byte = byte_valid && byte_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (wr_ready && !wr_commit) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (have_last && bits_left == 4'd1) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (tail_count == 3'd5) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            state <= COMMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_commit <= 1'b0;
      il_bank <= 1'b0;
      tail_count <= '0;
    end else begin
      wr_commit <= state == COMMIT;
      if (state == IDLE) begin
        il_bank <= wr_bank;
      end
      if (state == TAIL) begin
        tail_count <= tail_count + 3'd1;
      end else begin
        tail_count <= '0;
      end
    end
  end

  // frame parameters, fixed from the first byte
  always_ff @(posedge clk) begin
    if (take_byte) begin
      wr_header <= frame_header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_two_thirds <= 1'b0;
      rate_three_quarters <= 1'b0;
      word_last <= '0;
    end else if (take_byte) begin
      rate_two_thirds <= frame_header[10:8] == 3'd4;
      rate_three_quarters <= frame_header[10:8] == 3'd1 || frame_header[10:8] == 3'd3 || frame_header[10:8] == 3'd5;
      case (frame_header[10:9])
        2'd0: word_last <= 8'd68;
        2'd1: word_last <= 8'd136;
        default: word_last <= 8'd204;
      endcase
    end
  end

  // information bits, most significant first
  assign encode = (state == DATA && bits_left != 4'd0) || state == TAIL;
  assign information = state == DATA && shifter[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_left <= '0;
      have_last <= 1'b0;
    end else if (state == IDLE) begin
      bits_left <= '0;
      have_last <= 1'b0;
    end else if (take_byte) begin
      bits_left <= 4'd8;
      have_last <= byte_last;
    end else if (encode && state == DATA) begin
      bits_left <= bits_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte) begin
      shifter <= byte_data;
    end else if (encode) begin
      shifter <= {shifter[6:0], 1'b0};
    end
  end

  // rate 1/2 code, generators 171 and 133
  assign code_x = information ^ history[0] ^ history[1] ^ history[2] ^ history[5];
  assign code_y = information ^ history[1] ^ history[2] ^ history[4] ^ history[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else if (state == IDLE) begin
      history <= '0;
    end else if (encode) begin
      history <= {history[4:0], information};
    end
  end

  // puncturing
  assign keep_x = !(rate_three_quarters && puncture_phase == 2'd2);
  assign keep_y = puncture_phase == 2'd0 || (rate_three_quarters && puncture_phase == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      puncture_phase <= '0;
    end else if (state == IDLE) begin
      puncture_phase <= '0;
    end else if (encode) begin
      if ((rate_two_thirds && puncture_phase == 2'd1) || (rate_three_quarters && puncture_phase == 2'd2)) begin
        puncture_phase <= '0;
      end else if (rate_two_thirds || rate_three_quarters) begin
        puncture_phase <= puncture_phase + 2'd1;
      end
    end
  end

  // coded bit register
  always_comb begin
    if (encode) begin
      emit_count = {1'b0, keep_x} + {1'b0, keep_y};
      emit_first = keep_x ? code_x : code_y;
      emit_second = code_y;
    end else begin
      emit_count = 2'd0;
      emit_first = 1'b0;
      emit_second = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_one <= 1'b0;
      shift_two <= 1'b0;
      filling <= 1'b0;
    end else begin
      shift_one <= emit_count == 2'd1;
      shift_two <= emit_count == 2'd2 || (state == FILL && !fill_done);
      filling <= state == FILL && !fill_done;
    end
  end

  always_ff @(posedge clk) begin
    first_bit <= emit_first;
    second_bit <= emit_second;
  end

  // word packing
  assign pack_one = {first_bit, pack[63:1]};
  assign pack_two = {second_bit, first_bit, pack[63:2]};
  assign coded_word_done = (shift_one && pack_last) || (shift_two && (pack_last || pack_second_last));
  assign word = (shift_one || pack_last) ? pack_one : pack_two;

  always_ff @(posedge clk) begin
    if (shift_two) begin
      pack <= pack_two[63:1];
    end else if (shift_one) begin
      pack <= pack_one[63:1];
    end
  end

  // bit count, word end decoded ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      pack_empty <= 1'b1;
      pack_last <= 1'b0;
      pack_second_last <= 1'b0;
    end else if (state == IDLE) begin
      pack_count <= '0;
      pack_empty <= 1'b1;
      pack_last <= 1'b0;
      pack_second_last <= 1'b0;
    end else if (shift_two) begin
      pack_count <= pack_count + 6'd2;
      pack_empty <= pack_second_last;
      pack_last <= pack_count == 6'd61;
      pack_second_last <= pack_count == 6'd60;
    end else if (shift_one) begin
      pack_count <= pack_count + 6'd1;
      pack_empty <= pack_last;
      pack_last <= pack_second_last;
      pack_second_last <= pack_count == 6'd61;
    end
  end

  // zero fill
  // zeros shifted in complete the last coded word, and the words after it
  // are written as zero while the shifts go on unused
  assign word_done = zeroing ? !il_req : coded_word_done;
  assign fill_done = filling && word_done && il_addr == word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      zeroing <= 1'b0;
    end else begin
      zeroing <= filling && !fill_done && (zeroing || pack_empty || coded_word_done);
    end
  end

  // word writes
  // the address counts the writes, so zero words go every other cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      il_req <= 1'b0;
      il_addr <= '0;
    end else begin
      il_req <= word_done;
      if (state == IDLE) begin
        il_addr <= '0;
      end else if (il_req) begin
        il_addr <= il_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    il_data <= zeroing ? 64'd0 : word;
  end

endmodule
