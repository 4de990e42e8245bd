module fltx_payload_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_req,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_valid
);

  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic        rvalid0;
  logic        rvalid1;

  assign write0 = wr_req && !wr_bank;
  assign write1 = wr_req && wr_bank;
  assign read0 = rd_req && !rd_bank;
  assign read1 = rd_req && rd_bank;

  fltx_sram_256x32 u_bank0 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (write0 || read0),
    .we         (write0),
    .addr       (write0 ? wr_addr : rd_addr),
    .wdata      (wr_data),
    .rdata      (rdata0),
    .rvalid     (rvalid0)
  );

  fltx_sram_256x32 u_bank1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .req        (write1 || read1),
    .we         (write1),
    .addr       (write1 ? wr_addr : rd_addr),
    .wdata      (wr_data),
    .rdata      (rdata1),
    .rvalid     (rvalid1)
  );

  // bank select register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rvalid0 || rvalid1;
    end
  end

  always_ff @(posedge clk) begin
    if (rvalid0) begin
      rd_data <= rdata0;
    end else if (rvalid1) begin
      rd_data <= rdata1;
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

  // the bank control keeps writer and reader on different banks
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!(write0 && read0) && !(write1 && read1))
        else $error("fltx_payload_buffer: write and read on one bank");
    end
  end
`endif

endmodule
