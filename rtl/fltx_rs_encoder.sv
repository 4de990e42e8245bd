module fltx_rs_encoder (
  input  logic        clk,
  input  logic        rst,

  // payload bank control
  input  logic        rd_valid,
  input  logic        rd_bank,
  input  logic [10:0] rd_header,
  output logic        rd_take,

  // payload buffer read port
  output logic        pay_req,
  output logic        pay_bank,
  output logic [7:0]  pay_addr,
  input  logic [31:0] pay_data,
  input  logic        pay_valid,

  // byte stream
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  output logic [10:0] frame_header
);

  // generator coefficients g9 down to g0
  localparam logic [79:0] GENERATOR = 80'hd8_c2_9f_6f_c7_5e_5f_71_9d_c1;

  logic        busy;
  logic        start;
  logic        starting;
  logic [3:0]  codeword_last;
  logic [6:0]  data_last;
  logic [7:0]  word_last;

  logic [7:0]  next_address;
  logic        requests_done;
  logic [1:0]  in_flight;
  logic        issue;

  logic [1:0][31:0] fifo_words;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  fifo_count;
  logic [31:0] head_word;
  logic        load;
  logic        pop;
  logic [1:0]  lane;
  logic        byte_held;
  logic [7:0]  source_byte;
  logic        consume;

  logic        generating;
  logic        parity_phase;
  logic [6:0]  data_count;
  logic [3:0]  parity_count;
  logic [3:0]  codeword;
  logic        step;
  logic        last_parity_byte;

  logic [9:0][7:0] parity;
  logic [7:0]      feedback;
  logic [9:0][7:0] feedback_products;

  // frame start and end
  // the frame is set up in the cycle after its start, so that the bank
  // control's outputs reach only two registers
  assign start = !busy && rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      starting <= 1'b0;
    end else begin
      starting <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (byte_valid && byte_ready && byte_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_bank <= 1'b0;
      codeword_last <= '0;
      data_last <= '0;
      word_last <= '0;
    end else if (starting) begin
      pay_bank <= rd_bank;
      case (rd_header[10:8])
        3'd0: begin
          codeword_last <= 4'd2;
          data_last <= 7'd79;
          word_last <= 8'd59;
        end
        3'd1: begin
          codeword_last <= 4'd3;
          data_last <= 7'd91;
          word_last <= 8'd91;
        end
        3'd2: begin
          codeword_last <= 4'd4;
          data_last <= 7'd98;
          word_last <= 8'd123;
        end
        3'd3: begin
          codeword_last <= 4'd7;
          data_last <= 7'd91;
          word_last <= 8'd183;
        end
        3'd4: begin
          codeword_last <= 4'd9;
          data_last <= 7'd98;
          word_last <= 8'd247;
        end
        default: begin
          codeword_last <= 4'd7;
          data_last <= 7'd127;
          word_last <= 8'd255;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      frame_header <= rd_header;
    end
  end

  // word requests, two credits
  assign issue = generating && !requests_done && ({1'b0, fifo_count} + {1'b0, in_flight} < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_req <= 1'b0;
      rd_take <= 1'b0;
      next_address <= '0;
      requests_done <= 1'b0;
      in_flight <= '0;
    end else begin
      pay_req <= issue;
      rd_take <= pay_valid && requests_done && in_flight == 2'd1;
      in_flight <= in_flight + {1'b0, issue} - {1'b0, pay_valid};
      if (starting) begin
        next_address <= '0;
        requests_done <= 1'b0;
      end else if (issue) begin
        next_address <= next_address + 8'd1;
        requests_done <= next_address == word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pay_addr <= next_address;
    end
  end

  // word fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_count <= '0;
    end else if (starting) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer ^ pay_valid;
      read_pointer <= read_pointer ^ pop;
      fifo_count <= fifo_count + {1'b0, pay_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pay_valid) begin
      fifo_words[write_pointer] <= pay_data;
    end
  end

  assign head_word = fifo_words[read_pointer];

  // byte register
  // the unused bytes of a frame's last word stay behind and are dropped at
  // the next start
  assign consume = step && !parity_phase;
  assign load = fifo_count != 2'd0 && (!byte_held || consume);
  assign pop = load && lane == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_held <= 1'b0;
      lane <= '0;
    end else if (starting) begin
      byte_held <= 1'b0;
      lane <= '0;
    end else if (load) begin
      byte_held <= 1'b1;
      lane <= lane + 2'd1;
    end else if (consume) begin
      byte_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      source_byte <= head_word[8*lane +: 8];
    end
  end

  // codeword sequencing
  assign step = generating && (!byte_valid || byte_ready) && (parity_phase || byte_held);
  assign last_parity_byte = codeword == codeword_last && parity_count == 4'd9;

  always_ff @(posedge clk) begin
    if (rst) begin
      generating <= 1'b0;
      parity_phase <= 1'b0;
      data_count <= '0;
      parity_count <= '0;
      codeword <= '0;
    end else if (starting) begin
      generating <= 1'b1;
      parity_phase <= 1'b0;
      data_count <= '0;
      parity_count <= '0;
      codeword <= '0;
    end else if (step && parity_phase) begin
      parity_count <= parity_count + 4'd1;
      if (parity_count == 4'd9) begin
        generating <= !last_parity_byte;
        parity_phase <= 1'b0;
        parity_count <= '0;
        codeword <= codeword + 4'd1;
      end
    end else if (step) begin
      data_count <= data_count + 7'd1;
      if (data_count == data_last) begin
        parity_phase <= 1'b1;
        data_count <= '0;
      end
    end
  end

  // parity division
  assign feedback = parity_phase ? 8'h00 : source_byte ^ parity[9];

  for (genvar i = 0; i < 10; i++) begin : g_tap
    fltx_rs_multiplier #(
      .FACTOR(GENERATOR[8*i +: 8])
    ) u_multiplier (
      .value  (feedback),
      .product(feedback_products[i])
    );
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      parity <= '0;
    end else if (step) begin
      parity[0] <= feedback_products[0];
      for (int i = 1; i < 10; i++) begin
        parity[i] <= parity[i-1] ^ feedback_products[i];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
    end else if (step) begin
      byte_valid <= 1'b1;
      byte_last <= parity_phase && last_parity_byte;
    end else if (byte_ready) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      byte_data <= parity_phase ? parity[9] : source_byte;
    end
  end

endmodule
