module fltx_regs #(
  parameter int LANES = 8
) (
  input  logic        axil_clk,
  input  logic        axil_rst,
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

  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  output logic        enable,
  output logic [3:0]  mu_shift,
  output logic [4:0]  outer_shift,
  output logic [4:0]  inner_shift,
  output logic [12:0] limit,
  input  logic        frame_stored,
  input  logic        frame_dropped,
  input  logic        frame_sent,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [23:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [23:0] tbl_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h464c5802;
  localparam logic [31:0] CAPABILITY = {8'd0, 8'd6, 8'd54, 4'd0, 4'(LANES)};

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CAPABILITY = 4'd1;
  localparam logic [3:0] INDEX_CONTROL = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] INDEX_SOLVER = 4'd5;
  localparam logic [3:0] INDEX_CLIP = 4'd6;
  localparam logic [3:0] INDEX_FRAMES_IN = 4'd7;
  localparam logic [3:0] INDEX_FRAMES_OUT = 4'd8;
  localparam logic [3:0] INDEX_FRAMES_DROPPED = 4'd9;
  localparam logic [3:0] INDEX_STEP = 4'd11;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    EXECUTE = 2'd1,
    CORE    = 2'd2
  } state_t;

  // pin registers
  logic [15:0] awaddr_q;
  logic        awvalid_q;
  logic [23:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        wvalid_q;
  logic [15:0] araddr_q;
  logic        arvalid_q;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    awaddr_q <= s_axil_awaddr;
    wdata_q <= s_axil_wdata[23:0];
    wstrb_q <= s_axil_wstrb;
    araddr_q <= s_axil_araddr;
  end

  // request acceptance
  state_t      state;
  logic        idle;
  logic        accept_read;
  logic        accept_write;
  logic        request_write;
  logic [15:0] request_address;
  logic [23:0] request_data;
  logic        request_strobe;

  // A valid seen in the pin register is still up when ready follows,
  // because ready is raised only from idle, at least two cycles after the
  // last handshake. Ready is then high for exactly one cycle.
  // The core logic takes its reset one axil_clk cycle after rst_early, so
  // a ready raised here never meets that logic in reset.
  assign idle = state == IDLE && !s_axil_bvalid && !s_axil_rvalid;
  assign accept_read = idle && !rst_early && arvalid_q;
  assign accept_write = idle && !rst_early && !arvalid_q && awvalid_q && wvalid_q;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
    end else begin
      s_axil_arready <= accept_read;
      s_axil_awready <= accept_write;
    end
  end

  // write data is taken with its address
  assign s_axil_wready = s_axil_awready;

  // The request registers follow the pin registers while idle, so the late
  // core reset stays out of the address path.
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      request_write <= 1'b0;
      request_strobe <= 1'b0;
    end else if (idle) begin
      request_write <= !arvalid_q;
      request_strobe <= &wstrb_q;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (idle) begin
      request_address <= arvalid_q ? araddr_q : awaddr_q;
      request_data <= wdata_q;
    end
  end

  // address decode
  logic [3:0]  register_index;
  logic        register_hit;
  logic        kernel_hit;
  logic        step_refused;
  logic        write_allowed;
  logic        core_access;
  logic [31:0] register_value;

  assign register_index = request_address[5:2];
  assign register_hit = request_address[15:6] == 10'd0 && request_address[1:0] == 2'd0
    && (register_index <= INDEX_FRAMES_DROPPED || register_index == INDEX_STEP);
  assign kernel_hit = request_address[15:10] == 6'b000100 && request_address[1:0] == 2'd0;

  // a step shift is 0 (follow mu_shift) or 6 to 26
  function automatic logic shift_valid(input logic [4:0] shift);
    return shift == 5'd0 || (shift >= 5'd6 && shift <= 5'd26);
  endfunction

  assign step_refused = register_hit && register_index == INDEX_STEP && !(shift_valid(request_data[4:0]) && shift_valid(request_data[12:8]));
  assign write_allowed = request_strobe && (register_hit || kernel_hit) && !step_refused;
  assign core_access = request_write ? write_allowed && (kernel_hit || register_index == INDEX_STATUS) : kernel_hit;

  // register file
  logic        core_req;
  logic        core_ack;
  logic [23:0] core_rdata;
  logic [1:0]  status;
  logic [1:0]  irq_enable;
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] frames_dropped;
  logic        register_write;

  always_comb begin
    case (register_index)
      INDEX_ID:             register_value = IDENTIFIER;
      INDEX_CAPABILITY:     register_value = CAPABILITY;
      INDEX_CONTROL:        register_value = {31'd0, enable};
      INDEX_STATUS:         register_value = {30'd0, status};
      INDEX_IRQ_ENABLE:     register_value = {30'd0, irq_enable};
      INDEX_SOLVER:         register_value = {28'd0, mu_shift};
      INDEX_CLIP:           register_value = {19'd0, limit};
      INDEX_STEP:           register_value = {19'd0, inner_shift, 3'd0, outer_shift};
      INDEX_FRAMES_IN:      register_value = frames_in;
      INDEX_FRAMES_OUT:     register_value = frames_out;
      INDEX_FRAMES_DROPPED: register_value = frames_dropped;
      default:              register_value = 32'd0;
    endcase
  end

  assign register_write = state == EXECUTE && request_write && write_allowed && register_hit;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      enable <= 1'b0;
      irq_enable <= 2'b00;
      mu_shift <= 4'd2;
      outer_shift <= 5'd0;
      inner_shift <= 5'd0;
      limit <= 13'd4096;
    end else if (register_write) begin
      case (register_index)
        INDEX_CONTROL:    enable <= request_data[0];
        INDEX_IRQ_ENABLE: irq_enable <= request_data[1:0];
        INDEX_SOLVER:     mu_shift <= request_data[3:0];
        INDEX_CLIP:       limit <= request_data[12:0];
        INDEX_STEP: begin
          outer_shift <= request_data[4:0];
          inner_shift <= request_data[12:8];
        end
        default:          ;
      endcase
    end
  end

  // sequencing and responses
  logic local_done;
  logic core_done;
  logic write_error;
  logic read_error;

  assign local_done = state == EXECUTE && !core_access;
  assign core_done = state == CORE && (core_ack || rst);

  // The core side may drop an access when its reset arrives, so a core
  // reset seen before the acknowledge ends the access with SLVERR.
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      state <= IDLE;
      core_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_read || accept_write) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= core_access ? CORE : IDLE;
          core_req <= core_access;
        end
        default: begin
          if (core_done) begin
            state <= IDLE;
            core_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // bready and rready go straight into the valid registers, because a
  // registered copy would see the handshake a cycle late and repeat it
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if ((local_done || core_done) && request_write) begin
        s_axil_bvalid <= 1'b1;
        write_error <= local_done ? !write_allowed : !core_ack;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if ((local_done || core_done) && !request_write) begin
        s_axil_rvalid <= 1'b1;
        read_error <= local_done ? !register_hit : !core_ack;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // rdata may change freely until rvalid rises, which keeps the core reset
  // off its enable
  always_ff @(posedge axil_clk) begin
    if (state == EXECUTE) begin
      s_axil_rdata <= register_hit ? register_value : 32'd0;
    end else if (state == CORE) begin
      s_axil_rdata <= core_ack ? {8'd0, core_rdata} : 32'd0;
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // interrupt
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // core domain part
  fltx_regs_core u_core (
    .clk           (clk),
    .rst           (rst),
    .frame_stored  (frame_stored),
    .frame_dropped (frame_dropped),
    .frame_sent    (frame_sent),
    .core_req      (core_req),
    .core_kernel   (kernel_hit),
    .core_write    (request_write),
    .core_address  (request_address[9:2]),
    .core_data     (request_data),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .status        (status),
    .frames_in     (frames_in),
    .frames_out    (frames_out),
    .frames_dropped(frames_dropped),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata)
  );

endmodule
