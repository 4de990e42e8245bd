module fltx_egress (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_data,
  input  logic [15:0] in_user,
  input  logic        in_last,

  output logic [23:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        frame_sent
);

  logic        skid_valid;
  logic [23:0] skid_data;
  logic [15:0] skid_user;
  logic        skid_last;
  logic        load;

  assign in_ready = !skid_valid;
  assign load = !m_axis_tvalid || m_axis_tready;

  // output registers at the pins, the skid entry takes a beat while they stall
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= skid_valid || in_valid;
      end
      if (skid_valid) begin
        skid_valid <= !m_axis_tready;
      end else begin
        skid_valid <= in_valid && !load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= skid_valid ? skid_data : in_data;
      m_axis_tuser <= skid_valid ? skid_user : in_user;
      m_axis_tlast <= skid_valid ? skid_last : in_last;
    end
  end

  // a frame counts as sent at the handshake of its last sample on the port
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_user <= in_user;
      skid_last <= in_last;
    end
  end

endmodule
