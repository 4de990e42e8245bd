module fltx #(
  parameter int LANES = 10
) (
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic [31:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [23:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic clk;
  logic rst;
  logic rst_late;
  logic rst_span;
  logic mac_rst;
  logic core_rst_mac;
  logic core_fall;
  logic axil_rst;

  assign clk = core_clk;

  // reset synchronizers
  fltx_reset_sync u_mac_reset (
    .clk      (mac_clk),
    .rst_n    (mac_rst_n),
    .test_mode(test_mode),
    .rst      (mac_rst)
  );

  fltx_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  // Each fall of the core reset pin, released one edge after the pin rises
  // so that a second fall soon after a short pulse is seen as its own
  fltx_reset_sync #(
    .RELEASE_STAGES(1)
  ) u_core_fall (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_fall)
  );

  // the core reset as the payload FIFO's write side sees it
  fltx_reset_sync u_core_reset_mac (
    .clk      (mac_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst_mac)
  );

  fltx_reset_sync u_axil_reset (
    .clk      (axil_clk),
    .rst_n    (axil_rst_n),
    .test_mode(test_mode),
    .rst      (axil_rst)
  );

  // The register block's core part, the solver and the subcarrier buffer,
  // which serve the AXI4-Lite slave's core requests, take the core reset two
  // core_clk edges, one axil_clk cycle, late. The slave's readies follow the
  // reset without the delay, so a ready that is high at an edge never meets
  // that logic in reset. Frame control, the mapper and the IFFT, which hand
  // them banks and samples, stay in reset until they leave it.
  fltx_reset_delay #(
    .STAGES(2)
  ) u_core_reset_delay (
    .clk      (core_clk),
    .rst      (rst),
    .test_mode(test_mode),
    .rst_late (rst_late),
    .rst_span (rst_span)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // configuration and events
  logic        enable;
  logic [3:0]  mu_shift;
  logic [4:0]  outer_shift;
  logic [4:0]  inner_shift;
  logic [12:0] limit;
  logic        frame_stored;
  logic        frame_dropped;
  logic        frame_sent;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [23:0] tbl_wdata;
  logic        tbl_ack;
  logic [23:0] tbl_rdata;

  // bank control
  logic        pay_wr_ready;
  logic        pay_wr_bank;
  logic        pay_wr_commit;
  logic [10:0] pay_wr_header;
  logic        pay_rd_valid;
  logic        pay_rd_bank;
  logic [10:0] pay_rd_header;
  logic        pay_rd_done;
  logic        il_wr_ready;
  logic        il_wr_bank;
  logic        il_wr_commit;
  logic [10:0] il_wr_header;
  logic        il_rd_valid;
  logic        il_rd_bank;
  logic [10:0] il_rd_header;
  logic        il_rd_done;
  logic        sc_wr_ready;
  logic        sc_wr_bank;
  logic        sc_wr_commit;
  logic [13:0] sc_wr_header;
  logic        sc_rd_valid;
  logic        sc_rd_bank;
  logic [13:0] sc_rd_header;
  logic        sc_rd_take;
  logic        sc_release;

  fltx_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst          (rst_span),
    .pay_wr_ready (pay_wr_ready),
    .pay_wr_bank  (pay_wr_bank),
    .pay_wr_commit(pay_wr_commit),
    .pay_wr_header(pay_wr_header),
    .pay_rd_valid (pay_rd_valid),
    .pay_rd_bank  (pay_rd_bank),
    .pay_rd_header(pay_rd_header),
    .pay_rd_done  (pay_rd_done),
    .il_wr_ready  (il_wr_ready),
    .il_wr_bank   (il_wr_bank),
    .il_wr_commit (il_wr_commit),
    .il_wr_header (il_wr_header),
    .il_rd_valid  (il_rd_valid),
    .il_rd_bank   (il_rd_bank),
    .il_rd_header (il_rd_header),
    .il_rd_done   (il_rd_done),
    .sc_wr_ready  (sc_wr_ready),
    .sc_wr_bank   (sc_wr_bank),
    .sc_wr_commit (sc_wr_commit),
    .sc_wr_header (sc_wr_header),
    .sc_rd_valid  (sc_rd_valid),
    .sc_rd_bank   (sc_rd_bank),
    .sc_rd_header (sc_rd_header),
    .sc_rd_take   (sc_rd_take),
    .sc_release   (sc_release)
  );

  // payload path
  logic        pay_wr_req;
  logic        pay_wr_sel;
  logic [7:0]  pay_wr_addr;
  logic [31:0] pay_wr_data;
  logic        pay_rd_req;
  logic        pay_rd_sel;
  logic [7:0]  pay_rd_addr;
  logic [31:0] pay_rd_data;
  logic        pay_rd_data_valid;

  fltx_ingress u_ingress (
    .mac_clk      (mac_clk),
    .mac_rst      (mac_rst),
    .core_rst_mac (core_rst_mac),
    .core_fall    (core_fall),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .wr_ready     (pay_wr_ready),
    .wr_bank      (pay_wr_bank),
    .wr_commit    (pay_wr_commit),
    .wr_header    (pay_wr_header),
    .pay_req      (pay_wr_req),
    .pay_bank     (pay_wr_sel),
    .pay_addr     (pay_wr_addr),
    .pay_data     (pay_wr_data),
    .frame_stored (frame_stored),
    .frame_dropped(frame_dropped)
  );

  fltx_payload_buffer u_payload (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .wr_req     (pay_wr_req),
    .wr_bank    (pay_wr_sel),
    .wr_addr    (pay_wr_addr),
    .wr_data    (pay_wr_data),
    .rd_req     (pay_rd_req),
    .rd_bank    (pay_rd_sel),
    .rd_addr    (pay_rd_addr),
    .rd_data    (pay_rd_data),
    .rd_valid   (pay_rd_data_valid)
  );

  // encoders
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic [10:0] byte_header;
  logic        il_wr_req;
  logic        il_wr_sel;
  logic [7:0]  il_wr_addr;
  logic [63:0] il_wr_data;

  fltx_rs_encoder u_rs_encoder (
    .clk         (clk),
    .rst         (rst),
    .rd_valid    (pay_rd_valid),
    .rd_bank     (pay_rd_bank),
    .rd_header   (pay_rd_header),
    .rd_take     (pay_rd_done),
    .pay_req     (pay_rd_req),
    .pay_bank    (pay_rd_sel),
    .pay_addr    (pay_rd_addr),
    .pay_data    (pay_rd_data),
    .pay_valid   (pay_rd_data_valid),
    .byte_valid  (byte_valid),
    .byte_ready  (byte_ready),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .frame_header(byte_header)
  );

  fltx_conv_encoder u_conv_encoder (
    .clk         (clk),
    .rst         (rst),
    .byte_valid  (byte_valid),
    .byte_ready  (byte_ready),
    .byte_data   (byte_data),
    .byte_last   (byte_last),
    .frame_header(byte_header),
    .wr_ready    (il_wr_ready),
    .wr_bank     (il_wr_bank),
    .wr_commit   (il_wr_commit),
    .wr_header   (il_wr_header),
    .il_req      (il_wr_req),
    .il_bank     (il_wr_sel),
    .il_addr     (il_wr_addr),
    .il_data     (il_wr_data)
  );

  // interleaver and mapper
  logic        bit_req;
  logic        bit_bank;
  logic [5:0]  bit_symbol;
  logic [7:0]  bit_index;
  logic        bit_valid;
  logic        bit_data;
  logic        sc_wr_req;
  logic        sc_wr_sel;
  logic [5:0]  sc_wr_addr;
  logic [27:0] sc_wr_data;

  fltx_interleaver u_interleaver (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .wr_req      (il_wr_req),
    .wr_bank     (il_wr_sel),
    .wr_addr     (il_wr_addr),
    .wr_data     (il_wr_data),
    .rd_req      (bit_req),
    .rd_bank     (bit_bank),
    .rd_symbol   (bit_symbol),
    .rd_bit      (bit_index),
    .rd_bit_valid(bit_valid),
    .rd_bit_data (bit_data)
  );

  fltx_mapper u_mapper (
    .clk        (clk),
    .rst        (rst_span),
    .il_valid   (il_rd_valid),
    .il_bank    (il_rd_bank),
    .il_header  (il_rd_header),
    .il_take    (il_rd_done),
    .bit_req    (bit_req),
    .bit_bank   (bit_bank),
    .bit_symbol (bit_symbol),
    .bit_index  (bit_index),
    .bit_valid  (bit_valid),
    .bit_data   (bit_data),
    .sc_wr_ready(sc_wr_ready),
    .sc_wr_bank (sc_wr_bank),
    .sc_commit  (sc_wr_commit),
    .sc_header  (sc_wr_header),
    .sc_req     (sc_wr_req),
    .sc_bank    (sc_wr_sel),
    .sc_addr    (sc_wr_addr),
    .sc_data    (sc_wr_data)
  );

  // subcarrier ping-pong
  logic        sa_req;
  logic        sa_bank;
  logic [5:0]  sa_addr;
  logic [27:0] sa_data;
  logic        sa_valid;
  logic        sb_req;
  logic        sb_bank;
  logic [5:0]  sb_addr;
  logic [27:0] sb_data;
  logic        sb_valid;

  fltx_subcarrier_buffer u_subcarrier (
    .clk        (clk),
    .rst        (rst_late),
    .test_enable(scan_en),
    .wr_req     (sc_wr_req),
    .wr_bank    (sc_wr_sel),
    .wr_addr    (sc_wr_addr),
    .wr_data    (sc_wr_data),
    .a_req      (sa_req),
    .a_bank     (sa_bank),
    .a_addr     (sa_addr),
    .a_data     (sa_data),
    .a_valid    (sa_valid),
    .b_req      (sb_req),
    .b_bank     (sb_bank),
    .b_addr     (sb_addr),
    .b_data     (sb_data),
    .b_valid    (sb_valid)
  );

  // solver
  logic         w_valid;
  logic         w_ready;
  logic [111:0] w_data;
  logic         w_bank;
  logic [13:0]  w_header;

  fltx_cc_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk        (clk),
    .rst        (rst_late),
    .test_enable(scan_en),
    .rd_valid   (sc_rd_valid),
    .rd_bank    (sc_rd_bank),
    .rd_header  (sc_rd_header),
    .rd_take    (sc_rd_take),
    .sc_req     (sa_req),
    .sc_bank    (sa_bank),
    .sc_addr    (sa_addr),
    .sc_data    (sa_data),
    .sc_valid   (sa_valid),
    .mu_shift   (mu_shift),
    .outer_shift(outer_shift),
    .inner_shift(inner_shift),
    .limit      (limit),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_data     (w_data),
    .w_bank     (w_bank),
    .w_header   (w_header),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

  // ifft, window and egress
  logic        sym_ready;
  logic        smp_valid;
  logic [23:0] smp_data;
  logic [5:0]  smp_index;
  logic [13:0] smp_header;
  logic        out_valid;
  logic        out_ready;
  logic [23:0] out_data;
  logic [15:0] out_user;
  logic        out_last;

  fltx_ifft64 u_ifft (
    .clk        (clk),
    .rst        (rst_span),
    .test_enable(scan_en),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_data     (w_data),
    .w_bank     (w_bank),
    .w_header   (w_header),
    .sc_req     (sb_req),
    .sc_bank    (sb_bank),
    .sc_addr    (sb_addr),
    .sc_data    (sb_data),
    .sc_valid   (sb_valid),
    .rel_release(sc_release),
    .sym_ready  (sym_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .smp_header (smp_header)
  );

  fltx_cp_window u_window (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .sym_ready  (sym_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index),
    .smp_header (smp_header),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_last   (out_last)
  );

  fltx_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (out_valid),
    .in_ready     (out_ready),
    .in_data      (out_data),
    .in_user      (out_user),
    .in_last      (out_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .frame_sent   (frame_sent)
  );

  // registers
  fltx_regs #(
    .LANES(LANES)
  ) u_regs (
    .axil_clk      (axil_clk),
    .axil_rst      (axil_rst),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .clk           (clk),
    .rst           (rst_late),
    .rst_early     (rst),
    .enable        (enable),
    .mu_shift      (mu_shift),
    .outer_shift   (outer_shift),
    .inner_shift   (inner_shift),
    .limit         (limit),
    .frame_stored  (frame_stored),
    .frame_dropped (frame_dropped),
    .frame_sent    (frame_sent),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata)
  );

endmodule
