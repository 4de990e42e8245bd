module mapper_carrier_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        il_valid,
  input  logic        il_bank,
  input  logic [10:0] il_header,
  input  logic        bit_valid_free,
  input  logic        bit_data,
  input  logic        sc_wr_ready,
  input  logic        sc_wr_bank
);

  logic        bit_req [2];
  logic        bit_bank [2];
  logic [5:0]  bit_symbol [2];
  logic [7:0]  bit_index [2];
  logic        il_take [2];
  logic        sc_commit [2];
  logic [13:0] sc_header [2];
  logic        sc_req [2];
  logic        sc_bank [2];
  logic [5:0]  sc_addr [2];
  logic [27:0] sc_data [2];
  logic [4:0]  bit_pipe;
  logic        bit_valid;

  // the interleaver answers every bit request exactly five cycles later,
  // and its read pipeline is cleared by the same reset
  always_ff @(posedge clk) begin
    if (rst) begin
      bit_pipe <= '0;
    end else begin
      bit_pipe <= {bit_pipe[3:0], bit_req[0]};
    end
  end

`ifdef FREE_BIT_VALID
  assign bit_valid = bit_valid_free;
`else
  assign bit_valid = bit_pipe[4];
`endif

  fltx_mapper u_original (
    .clk        (clk),
    .rst        (rst),
    .il_valid   (il_valid),
    .il_bank    (il_bank),
    .il_header  (il_header),
    .il_take    (il_take[0]),
    .bit_req    (bit_req[0]),
    .bit_bank   (bit_bank[0]),
    .bit_symbol (bit_symbol[0]),
    .bit_index  (bit_index[0]),
    .bit_valid  (bit_valid),
    .bit_data   (bit_data),
    .sc_wr_ready(sc_wr_ready),
    .sc_wr_bank (sc_wr_bank),
    .sc_commit  (sc_commit[0]),
    .sc_header  (sc_header[0]),
    .sc_req     (sc_req[0]),
    .sc_bank    (sc_bank[0]),
    .sc_addr    (sc_addr[0]),
    .sc_data    (sc_data[0])
  );

  fltx_mapper_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .il_valid   (il_valid),
    .il_bank    (il_bank),
    .il_header  (il_header),
    .il_take    (il_take[1]),
    .bit_req    (bit_req[1]),
    .bit_bank   (bit_bank[1]),
    .bit_symbol (bit_symbol[1]),
    .bit_index  (bit_index[1]),
    .bit_valid  (bit_valid),
    .bit_data   (bit_data),
    .sc_wr_ready(sc_wr_ready),
    .sc_wr_bank (sc_wr_bank),
    .sc_commit  (sc_commit[1]),
    .sc_header  (sc_header[1]),
    .sc_req     (sc_req[1]),
    .sc_bank    (sc_bank[1]),
    .sc_addr    (sc_addr[1]),
    .sc_data    (sc_data[1])
  );

`ifndef FREE_BIT_VALID
  // Invariants that make the proof inductive. In a data symbol the bits are
  // requested in one run from the first data cycle and arrive seven cycles
  // later without a gap. The mutant's carrier differs in bit 5 after every
  // odd data cycle, and each carrier's last bit arrives on an even one,
  // because a carrier takes an even number of bits.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DATA = 3'd3;

  logic       odd_cycle;
  logic [5:0] in_flight;
  logic [5:0] carrier_index;
  logic [7:0] bits_before;
  logic       data;
  logic       carrier_legal;

  always_ff @(posedge clk) begin
    if (rst || u_original.state != DATA) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  assign data = u_original.state == DATA;
  assign in_flight = {bit_pipe, bit_req[0]};
  assign carrier_legal = u_original.carrier >= -6'sd23 && u_original.carrier <= 6'sd23
                         && u_original.carrier != -6'sd21 && u_original.carrier != -6'sd7 && u_original.carrier != 6'sd0
                         && u_original.carrier != 6'sd7 && u_original.carrier != 6'sd21;
  assign carrier_index = 6'(u_original.carrier + 6'sd23)
                         - 6'(u_original.carrier > -6'sd21) - 6'(u_original.carrier > -6'sd7) - 6'(u_original.carrier > 6'sd0)
                         - 6'(u_original.carrier > 6'sd7) - 6'(u_original.carrier > 6'sd21);
  assign bits_before = 8'(carrier_index) * 8'(u_original.carrier_count_last + 3'd1) + 8'(u_original.carrier_count);

  always_comb begin
    // scheme
    assert (u_original.state == IDLE
            || {u_original.bit_last, u_original.carrier_count_last} == {8'd83, 3'd1}
            || {u_original.bit_last, u_original.carrier_count_last} == {8'd167, 3'd3}
            || {u_original.bit_last, u_original.carrier_count_last} == {8'd251, 3'd5});

    // bit run
    assert (data || (!u_original.requesting && in_flight == '0 && !u_original.received_valid));
    assert (!data || (carrier_legal && u_original.carrier_count <= u_original.carrier_count_last));
    assert (!u_original.requesting || u_original.next_bit <= u_original.bit_last);
    assert (!data || u_original.received_valid
            || (u_original.requesting && u_original.next_bit <= 8'd6 && in_flight == 6'((7'd1 << u_original.next_bit) - 7'd1)
                && u_original.carrier == -6'sd23 && u_original.carrier_count == '0));
    assert (!(data && u_original.received_valid && u_original.requesting)
            || (in_flight == 6'h3f && u_original.next_bit == bits_before + 8'd7));
    assert (!(data && u_original.received_valid && !u_original.requesting)
            || (in_flight inside {6'h3f, 6'h3e, 6'h3c, 6'h38, 6'h30, 6'h20, 6'h00}
                && bits_before + 8'd1 + 8'($countones(in_flight)) == u_original.bit_last + 8'd1));

    // cycle parity
    assert (!(data && u_original.requesting) || odd_cycle == u_original.next_bit[0]);
    assert (!(data && u_original.received_valid) || odd_cycle != u_original.carrier_count[0]);
    assert (!(data && u_original.carrier_done && odd_cycle));

    // the two copies
    assert (u_mutant.carrier == (u_original.carrier ^ {odd_cycle, 5'd0}));
    assert (u_mutant.state == u_original.state);
    assert (u_mutant.modulation == u_original.modulation);
    assert (u_mutant.channel == u_original.channel);
    assert (u_mutant.symbol == u_original.symbol);
    assert (u_mutant.walk == u_original.walk);
    assert (u_mutant.prbs == u_original.prbs);
    assert (u_mutant.requesting == u_original.requesting);
    assert (u_mutant.next_bit == u_original.next_bit);
    assert (u_mutant.bit_last == u_original.bit_last);
    assert (u_mutant.received_valid == u_original.received_valid);
    assert (u_mutant.received_bit == u_original.received_bit);
    assert (u_mutant.carrier_count == u_original.carrier_count);
    assert (u_mutant.carrier_count_last == u_original.carrier_count_last);
    assert (u_mutant.carrier_bits == u_original.carrier_bits);
    assert (u_mutant.sc_data == u_original.sc_data);
  end
`endif

  // the subcarrier macro takes address and data only with a request
  always_comb begin
    assert (il_take[0] == il_take[1]);
    assert (bit_req[0] == bit_req[1]);
    assert (bit_bank[0] == bit_bank[1]);
    assert (bit_symbol[0] == bit_symbol[1]);
    assert (bit_index[0] == bit_index[1]);
    assert (sc_commit[0] == sc_commit[1]);
    assert (sc_header[0] == sc_header[1]);
    assert (sc_req[0] == sc_req[1]);
    assert (sc_bank[0] == sc_bank[1]);
    assert (!sc_req[0] || (sc_addr[0] == sc_addr[1] && sc_data[0] == sc_data[1]));
  end

endmodule
