module fltx_frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  // payload ping-pong
  output logic        pay_wr_ready,
  output logic        pay_wr_bank,
  input  logic        pay_wr_commit,
  input  logic [10:0] pay_wr_header,
  output logic        pay_rd_valid,
  output logic        pay_rd_bank,
  output logic [10:0] pay_rd_header,
  input  logic        pay_rd_done,

  // interleaver ping-pong
  output logic        il_wr_ready,
  output logic        il_wr_bank,
  input  logic        il_wr_commit,
  input  logic [10:0] il_wr_header,
  output logic        il_rd_valid,
  output logic        il_rd_bank,
  output logic [10:0] il_rd_header,
  input  logic        il_rd_done,

  // subcarrier ping-pong, read by the solver and then the ifft
  output logic        sc_wr_ready,
  output logic        sc_wr_bank,
  input  logic        sc_wr_commit,
  input  logic [13:0] sc_wr_header,
  output logic        sc_rd_valid,
  output logic        sc_rd_bank,
  output logic [13:0] sc_rd_header,
  input  logic        sc_rd_take,
  input  logic        sc_release
);

  logic pay_rel_valid;
  logic pay_rel_bank;
  logic il_rel_valid;
  logic il_rel_bank;
  logic sc_rel_valid;
  logic sc_rel_bank;

  fltx_bank_ctrl #(
    .HEADER_WIDTH(11)
  ) u_payload_banks (
    .clk        (clk),
    .rst        (rst),
    .wr_ready   (pay_wr_ready),
    .wr_bank    (pay_wr_bank),
    .wr_commit  (pay_wr_commit),
    .wr_header  (pay_wr_header),
    .rd_valid   (pay_rd_valid),
    .rd_bank    (pay_rd_bank),
    .rd_header  (pay_rd_header),
    .rd_take    (pay_rd_done),
    .rel_valid  (pay_rel_valid),
    .rel_bank   (pay_rel_bank),
    .rel_release(pay_rd_done)
  );

  fltx_bank_ctrl #(
    .HEADER_WIDTH(11)
  ) u_interleaver_banks (
    .clk        (clk),
    .rst        (rst),
    .wr_ready   (il_wr_ready),
    .wr_bank    (il_wr_bank),
    .wr_commit  (il_wr_commit),
    .wr_header  (il_wr_header),
    .rd_valid   (il_rd_valid),
    .rd_bank    (il_rd_bank),
    .rd_header  (il_rd_header),
    .rd_take    (il_rd_done),
    .rel_valid  (il_rel_valid),
    .rel_bank   (il_rel_bank),
    .rel_release(il_rd_done)
  );

  fltx_bank_ctrl #(
    .HEADER_WIDTH(14)
  ) u_subcarrier_banks (
    .clk        (clk),
    .rst        (rst),
    .wr_ready   (sc_wr_ready),
    .wr_bank    (sc_wr_bank),
    .wr_commit  (sc_wr_commit),
    .wr_header  (sc_wr_header),
    .rd_valid   (sc_rd_valid),
    .rd_bank    (sc_rd_bank),
    .rd_header  (sc_rd_header),
    .rd_take    (sc_rd_take),
    .rel_valid  (sc_rel_valid),
    .rel_bank   (sc_rel_bank),
    .rel_release(sc_release)
  );

endmodule
