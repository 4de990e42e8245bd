module fltx_subcarrier_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [5:0]  wr_addr,
  input  logic [27:0] wr_data,

  input  logic        a_req,
  input  logic        a_bank,
  input  logic [5:0]  a_addr,
  output logic [27:0] a_data,
  output logic        a_valid,

  input  logic        b_req,
  input  logic        b_bank,
  input  logic [5:0]  b_addr,
  output logic [27:0] b_data,
  output logic        b_valid
);

  logic        write0;
  logic        write1;
  logic        read_a0;
  logic        read_a1;
  logic        read_b0;
  logic        read_b1;
  logic [27:0] rdata0;
  logic [27:0] rdata1;
  logic        rvalid0;
  logic        rvalid1;
  logic [2:0]  a_pending;
  logic [2:0]  a_bank_delay;
  logic [2:0]  b_pending;
  logic [2:0]  b_bank_delay;

  assign write0 = wr_req && !wr_bank;
  assign write1 = wr_req && wr_bank;
  assign read_a0 = a_req && !a_bank;
  assign read_a1 = a_req && a_bank;
  assign read_b0 = b_req && !b_bank;
  assign read_b1 = b_req && b_bank;

  fltx_sram_64x28 u_bank0 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (write0 || read_a0 || read_b0),
    .we         (write0),
    .addr       (write0 ? wr_addr : (read_a0 ? a_addr : b_addr)),
    .wdata      (wr_data),
    .rdata      (rdata0),
    .rvalid     (rvalid0)
  );

  fltx_sram_64x28 u_bank1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (write1 || read_a1 || read_b1),
    .we         (write1),
    .addr       (write1 ? wr_addr : (read_a1 ? a_addr : b_addr)),
    .wdata      (wr_data),
    .rdata      (rdata1),
    .rvalid     (rvalid1)
  );

  // which port each read belongs to
  always_ff @(posedge clk) begin
    if (rst) begin
      a_pending <= '0;
      b_pending <= '0;
    end else begin
      a_pending <= {a_pending[1:0], a_req};
      b_pending <= {b_pending[1:0], b_req};
    end
  end

  always_ff @(posedge clk) begin
    a_bank_delay <= {a_bank_delay[1:0], a_bank};
    b_bank_delay <= {b_bank_delay[1:0], b_bank};
  end

  // bank select registers
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= a_pending[2];
      b_valid <= b_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (a_pending[2]) begin
      a_data <= a_bank_delay[2] ? rdata1 : rdata0;
    end
    if (b_pending[2]) begin
      b_data <= b_bank_delay[2] ? rdata1 : rdata0;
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

  // the bank control gives each port its own bank
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert ($countones({write0, read_a0, read_b0}) <= 1 && $countones({write1, read_a1, read_b1}) <= 1)
        else $error("fltx_subcarrier_buffer: two ports on one bank");
      assert (!a_pending[2] || (a_bank_delay[2] ? rvalid1 : rvalid0))
        else $error("fltx_subcarrier_buffer: port a read data missing");
      assert (!b_pending[2] || (b_bank_delay[2] ? rvalid1 : rvalid0))
        else $error("fltx_subcarrier_buffer: port b read data missing");
    end
  end
`endif

endmodule
