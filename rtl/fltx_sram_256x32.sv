module fltx_sram_256x32 #(
  parameter int READ_LATENCY = 3,
  parameter int WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  output logic        rvalid
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic        read_q;
  logic        ram_clk;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  // address register at the macro's pins
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      req_q <= req;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // macro clock, an edge only where ce_in is high
  fltx_memory_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (req_q),
    .test_enable(test_enable),
    .gclk       (ram_clk)
  );

  // unused upper bits stay zero
  assign ram_wdata = 32'(wdata_q);

  fakeram7_256x32 u_ram (
    .clk    (ram_clk),
    .ce_in  (req_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (ram_wdata),
    .rd_out (ram_rdata)
  );

  // data register, loaded only after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_q <= req_q && !we_q;
      rvalid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= ram_rdata[WIDTH-1:0];
    end
  end

  // read latency check against the parameter
  logic [READ_LATENCY-1:0] read_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[READ_LATENCY-2:0], req && !we};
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

  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (rvalid == read_history[READ_LATENCY-1])
        else $error("fltx_sram_256x32: read data not %0d cycles after its request", READ_LATENCY);
    end
  end

  // no macro edge without a request, outside scan shift
  always @(posedge ram_clk) begin
    if (reset_applied) begin
      assert (req_q || test_enable)
        else $error("fltx_sram_256x32: macro clock edge without a request");
    end
  end
`endif

endmodule
