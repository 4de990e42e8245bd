module fltx_mapper (
  input  logic        clk,
  input  logic        rst,

  // interleaver bank control
  input  logic        il_valid,
  input  logic        il_bank,
  input  logic [10:0] il_header,
  output logic        il_take,

  // interleaver bit read port
  output logic        bit_req,
  output logic        bit_bank,
  output logic [5:0]  bit_symbol,
  output logic [7:0]  bit_index,
  input  logic        bit_valid,
  input  logic        bit_data,

  // subcarrier bank control
  input  logic        sc_wr_ready,
  input  logic        sc_wr_bank,
  output logic        sc_commit,
  output logic [13:0] sc_header,

  // subcarrier write port
  output logic        sc_req,
  output logic        sc_bank,
  output logic [5:0]  sc_addr,
  output logic [27:0] sc_data
);

  localparam logic [1:0] QPSK = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FIXED,
    DATA,
    COMMIT,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  modulation;
  logic [7:0]  channel;
  logic [5:0]  symbol;
  logic        sync_symbol;

  logic [5:0]  walk;
  logic signed [5:0] walk_carrier;
  logic        walk_used;
  logic        walk_pilot;
  logic [8:0]  prbs;

  logic        requesting;
  logic [7:0]  next_bit;
  logic [7:0]  bit_last;
  logic signed [5:0] carrier;
  logic signed [5:0] carrier_next;
  logic        received_valid;
  logic        received_bit;
  logic [2:0]  carrier_count;
  logic [2:0]  carrier_count_last;
  logic [4:0]  carrier_bits;
  logic [5:0]  carrier_value;
  logic        carrier_done;
  logic [2:0]  code_i;
  logic [2:0]  code_q;
  logic [27:0] fixed_value;

  // gray level times scale
  function automatic logic [13:0] amplitude(input logic [1:0] scheme_modulation, input logic [2:0] code);
    if (scheme_modulation == QPSK) begin
      amplitude = code[0] ? 14'sd1448 : -14'sd1448;
    end else if (scheme_modulation == QAM16) begin
      case (code[1:0])
        2'b00: amplitude = -14'sd1944;
        2'b01: amplitude = -14'sd648;
        2'b11: amplitude = 14'sd648;
        default: amplitude = 14'sd1944;
      endcase
    end else begin
      case (code)
        3'b000: amplitude = -14'sd2212;
        3'b001: amplitude = -14'sd1580;
        3'b011: amplitude = -14'sd948;
        3'b010: amplitude = -14'sd316;
        3'b110: amplitude = 14'sd316;
        3'b111: amplitude = 14'sd948;
        3'b101: amplitude = 14'sd1580;
        default: amplitude = 14'sd2212;
      endcase
    end
  endfunction

  function automatic logic [5:0] bit_reverse(input logic [5:0] bin);
    for (int i = 0; i < 6; i++) begin
      bit_reverse[i] = bin[5 - i];
    end
  endfunction

  // symbol sequencing
  assign sync_symbol = symbol < 6'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      symbol <= '0;
      modulation <= '0;
      bit_bank <= 1'b0;
      sc_bank <= 1'b0;
      sc_commit <= 1'b0;
      il_take <= 1'b0;
    end else begin
      sc_commit <= state == COMMIT;
      il_take <= state == FINISH;
      case (state)
        IDLE: begin
          if (il_valid && !il_take) begin
            state <= WAIT;
            symbol <= '0;
            modulation <= il_header[10:9];
            bit_bank <= il_bank;
          end
        end
        WAIT: begin
          if (sc_wr_ready && !sc_commit) begin
            state <= FIXED;
            sc_bank <= sc_wr_bank;
          end
        end
        FIXED: begin
          if (walk == 6'd63) begin
            state <= sync_symbol ? COMMIT : DATA;
          end
        end
        DATA: begin
          if (carrier_done && carrier == 6'sd23) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          symbol <= symbol + 6'd1;
          state <= symbol == 6'd53 ? FINISH : WAIT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      channel <= il_header[7:0];
    end
    if (state == COMMIT) begin
      sc_header <= {symbol, channel};
    end
  end

  // fixed carriers
  // the walk runs from subcarrier -32 upward, so the synchronization points
  // come in carrier order
  assign walk_carrier = walk ^ 6'b100000;
  assign walk_used = walk_carrier != 6'sd0 && walk_carrier >= -6'sd23 && walk_carrier <= 6'sd23;
  assign walk_pilot = walk_carrier == 6'sd7 || walk_carrier == 6'sd21 || walk_carrier == -6'sd7 || walk_carrier == -6'sd21;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= '0;
    end else if (state == FIXED) begin
      walk <= walk + 6'd1;
    end else begin
      walk <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      prbs <= '1;
    end else if (state == FIXED && sync_symbol && walk_used) begin
      prbs <= {prbs[1] ^ prbs[5], prbs[0] ^ prbs[4], prbs[8:2]};
    end
  end

  // data carriers
  always_ff @(posedge clk) begin
    if (rst) begin
      bit_last <= '0;
      carrier_count_last <= '0;
    end else if (state == IDLE) begin
      case (il_header[10:9])
        QPSK: begin
          bit_last <= 8'd83;
          carrier_count_last <= 3'd1;
        end
        QAM16: begin
          bit_last <= 8'd167;
          carrier_count_last <= 3'd3;
        end
        default: begin
          bit_last <= 8'd251;
          carrier_count_last <= 3'd5;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b0;
      next_bit <= '0;
    end else if (state == FIXED && walk == 6'd63 && !sync_symbol) begin
      requesting <= 1'b1;
      next_bit <= '0;
    end else if (requesting) begin
      requesting <= next_bit != bit_last;
      next_bit <= next_bit + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_req <= 1'b0;
    end else begin
      bit_req <= requesting;
    end
  end

  always_ff @(posedge clk) begin
    bit_symbol <= symbol - 6'd2;
    bit_index <= next_bit;
  end

  // interleaved bits are registered on arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= bit_valid;
    end
  end

  always_ff @(posedge clk) begin
    received_bit <= bit_data;
  end

  assign carrier_done = received_valid && carrier_count == carrier_count_last;
  assign carrier_value = {carrier_bits, received_bit};

  always_comb begin
    carrier_next = carrier + 6'd1;
    if (carrier_next == -6'sd21 || carrier_next == -6'sd7 || carrier_next == 6'sd0 || carrier_next == 6'sd7 || carrier_next == 6'sd21) begin
      carrier_next = carrier + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier <= -6'sd23;
      carrier_count <= '0;
    end else if (state != DATA) begin
      carrier <= -6'sd23;
      carrier_count <= '0;
    end else if (carrier_done) begin
      carrier <= carrier_next;
      carrier_count <= '0;
    end else if (received_valid) begin
      carrier_count <= carrier_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (received_valid) begin
      carrier_bits <= carrier_value[4:0];
    end
  end

  always_comb begin
    case (modulation)
      QPSK: begin
        code_i = {2'd0, carrier_value[1]};
        code_q = {2'd0, carrier_value[0]};
      end
      QAM16: begin
        code_i = {1'd0, carrier_value[3:2]};
        code_q = {1'd0, carrier_value[1:0]};
      end
      default: begin
        code_i = carrier_value[5:3];
        code_q = carrier_value[2:0];
      end
    endcase
  end

  // subcarrier writes
  always_ff @(posedge clk) begin
    if (rst) begin
      sc_req <= 1'b0;
    end else begin
      sc_req <= (state == FIXED && (sync_symbol || !walk_used || walk_pilot)) || (state == DATA && carrier_done);
    end
  end

  always_comb begin
    if (sync_symbol && walk_used) begin
      fixed_value = {amplitude(QPSK, {2'd0, prbs[1]}), amplitude(QPSK, {2'd0, prbs[0]})};
    end else if (walk_pilot) begin
      fixed_value = {14'd0, symbol[0] ? -14'sd2048 : 14'sd2048};
    end else begin
      fixed_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      sc_addr <= bit_reverse(carrier);
      sc_data <= {amplitude(modulation, code_q), amplitude(modulation, code_i)};
    end else begin
      sc_addr <= bit_reverse(walk_carrier);
      sc_data <= fixed_value;
    end
  end

endmodule
