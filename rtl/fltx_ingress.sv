module fltx_ingress (
  input  logic        mac_clk,
  input  logic        mac_rst,
  input  logic        core_rst_mac,
  input  logic        core_fall,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic [31:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        wr_ready,
  input  logic        wr_bank,
  output logic        wr_commit,
  output logic [10:0] wr_header,

  output logic        pay_req,
  output logic        pay_bank,
  output logic [7:0]  pay_addr,
  output logic [31:0] pay_data,

  output logic        frame_stored,
  output logic        frame_dropped
);

  localparam int ENTRY_WIDTH = 81;

  logic [63:0]            in_data;
  logic [7:0]             in_keep;
  logic [31:0]            in_user;
  logic                   in_last;
  logic                   in_valid;
  logic                   first_pending;
  logic                   header_error;
  logic                   keep_error;
  logic                   beat_error;
  logic [2:0]             keep_top;
  logic [ENTRY_WIDTH-1:0] wr_entry;
  logic                   wr_run;
  logic [4:0]             wr_used;
  logic [4:0]             wr_pending;

  logic                   rd_stop;
  logic                   rd_valid;
  logic [ENTRY_WIDTH-1:0] rd_entry;
  logic                   rd_take;

  // port registers
  always_ff @(posedge mac_clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // first beat mark, kept through a core reset
  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      first_pending <= 1'b1;
    end else if (in_valid) begin
      first_pending <= in_last;
    end
  end

  // beat checks before the fifo, which carries one error flag in place
  // of the reserved header bits and the byte enables
  assign header_error = (in_user[31:11] != '0) || (in_user[10:9] == 2'b11);

  always_comb begin
    keep_top = '0;
    for (int i = 1; i < 8; i++) begin
      if (in_keep[i]) begin
        keep_top = 3'(i);
      end
    end
  end

  // an empty last beat reads as one byte, which no scheme ends with,
  // and fails the length check
  always_comb begin
    keep_error = 1'b0;
    for (int i = 1; i < 8; i++) begin
      if (in_keep[i] && !in_keep[i-1]) begin
        keep_error = 1'b1;
      end
    end
    if (!in_last && !in_keep[7]) begin
      keep_error = 1'b1;
    end
  end

  assign beat_error = (first_pending && header_error) || keep_error;
  assign wr_entry = {in_data, in_user[10:0], first_pending, in_last, beat_error, keep_top};

  // ready leaves room for the beat in the port register and the one
  // that the mac may hand over at the next edge
  assign wr_pending = wr_used + {4'd0, in_valid} + {4'd0, s_axis_tready};

  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= wr_run && wr_pending < 5'd16;
    end
  end

  fltx_async_fifo #(
    .WIDTH(ENTRY_WIDTH)
  ) u_fifo (
    .wr_clk  (mac_clk),
    .wr_rst  (mac_rst),
    .wr_read_rst(core_rst_mac),
    .wr_valid(in_valid),
    .wr_data (wr_entry),
    .wr_run  (wr_run),
    .wr_used (wr_used),
    .rd_clk  (clk),
    .rd_rst  (rst),
    .rd_fall (core_fall),
    .rd_stop (rd_stop),
    .rd_valid(rd_valid),
    .rd_data (rd_entry),
    .rd_take (rd_take)
  );

  fltx_ingress_writer u_writer (
    .clk          (clk),
    .stop         (rd_stop),
    .enable       (enable),
    .beat_valid   (rd_valid),
    .beat_data    (rd_entry[80:17]),
    .beat_header  (rd_entry[16:6]),
    .beat_first   (rd_entry[5]),
    .beat_last    (rd_entry[4]),
    .beat_error   (rd_entry[3]),
    .beat_top     (rd_entry[2:0]),
    .beat_take    (rd_take),
    .wr_ready     (wr_ready),
    .wr_commit    (wr_commit),
    .wr_header    (wr_header),
    .pay_req      (pay_req),
    .pay_addr     (pay_addr),
    .pay_data     (pay_data),
    .frame_dropped(frame_dropped)
  );

  // the bank changes only at a commit, which leaves with the last write
  assign pay_bank = wr_bank;
  assign frame_stored = wr_commit;

endmodule
