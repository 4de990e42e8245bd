module fltx_interleaver (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // encoder write port
  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // mapper bit read port
  input  logic        rd_req,
  input  logic        rd_bank,
  input  logic [5:0]  rd_symbol,
  input  logic [7:0]  rd_bit,
  output logic        rd_bit_valid,
  output logic        rd_bit_data
);

  logic        sum_valid;
  logic        sum_bank;
  logic [8:0]  column_sum;
  logic [11:0] row_base;
  logic [5:0]  column;
  logic        read_valid;
  logic        read_bank;
  logic [5:0]  read_column;
  logic [11:0] read_row_base;
  logic [13:0] read_index;
  logic        read_hi;
  logic        read_lo;

  logic [3:0]  bank_req;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];
  logic [3:0]  bank_rvalid;
  logic [4:0]  bit_delay [3];
  logic [3:0]  bank_bit;

  // column sum and row base
  // s + r is at most 302, and the row base 52 r is kept as 13 r
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    sum_bank <= rd_bank;
    column_sum <= {3'd0, rd_symbol} + {1'b0, rd_bit};
    row_base <= {4'd0, rd_bit} + {2'd0, rd_bit, 2'd0} + {1'd0, rd_bit, 3'd0};
  end

  // column (s + r) mod 52
  always_comb begin
    column = '0;
    for (int k = 0; k < 6; k++) begin
      if (column_sum >= 9'(52 * k) && column_sum < 9'(52 * (k + 1))) begin
        column = column | 6'(column_sum - 9'(52 * k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= sum_bank;
    read_column <= column;
    read_row_base <= row_base;
  end

  // word and half select
  assign read_index = {read_row_base, 2'd0} + {8'd0, read_column};
  assign read_hi = read_index[5];
  assign read_lo = !read_index[5];

  // banks: 0 lo, 0 hi, 1 lo, 1 hi
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_we[m] = wr_req && wr_bank == m[1];
      bank_req[m] = bank_we[m] || (read_valid && read_bank == m[1] && (m[0] ? read_hi : read_lo));
      bank_addr[m] = bank_we[m] ? wr_addr : read_index[13:6];
      bank_wdata[m] = m[0] ? wr_data[63:32] : wr_data[31:0];
    end
  end

  fltx_sram_256x32 u_bank0_lo (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (bank_req[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank_rdata[0]),
    .rvalid     (bank_rvalid[0])
  );

  fltx_sram_256x32 u_bank0_hi (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (bank_req[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank_rdata[1]),
    .rvalid     (bank_rvalid[1])
  );

  fltx_sram_256x32 u_bank1_lo (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (bank_req[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .rdata      (bank_rdata[2]),
    .rvalid     (bank_rvalid[2])
  );

  fltx_sram_256x32 u_bank1_hi (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (bank_req[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .rdata      (bank_rdata[3]),
    .rvalid     (bank_rvalid[3])
  );

  // bit position follows the macro read
  always_ff @(posedge clk) begin
    bit_delay[0] <= read_index[4:0];
    bit_delay[1] <= bit_delay[0];
    bit_delay[2] <= bit_delay[1];
  end

  // bit select
  // the bit leaves straight from the macro's data register to keep the
  // five-cycle latency
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_bit[m] = bank_rdata[m][bit_delay[2]];
    end
  end

  assign rd_bit_valid = |bank_rvalid;
  assign rd_bit_data = |(bank_rvalid & bank_bit);

`ifndef SYNTHESIS
  // checks start after the first reset, because simulation may begin in any state
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // the bank control keeps the encoder and the mapper on different banks
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!(wr_req && read_valid && wr_bank == read_bank))
        else $error("fltx_interleaver: write and read on one bank");
    end
  end
`endif

endmodule
