module fltx_regs_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_stored,
  input  logic        frame_dropped,
  input  logic        frame_sent,

  input  logic        core_req,
  input  logic        core_kernel,
  input  logic        core_write,
  input  logic [7:0]  core_address,
  input  logic [23:0] core_data,
  output logic        core_ack,
  output logic [23:0] core_rdata,

  output logic [1:0]  status,
  output logic [31:0] frames_in,
  output logic [31:0] frames_out,
  output logic [31:0] frames_dropped,

  output logic        tbl_req,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [23:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [23:0] tbl_rdata
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    TABLE   = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t     state;
  logic       start;
  logic       table_done;
  logic       owed;
  logic [1:0] clear;
  logic       stored_q;
  logic       dropped_q;
  logic       sent_q;

  assign start = state == IDLE && core_req && !core_ack;
  assign table_done = state == TABLE && tbl_ack;
  assign clear = (start && !core_kernel) ? core_data[1:0] : 2'b00;

  // kernel access to the solver
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tbl_req <= 1'b0;
      tbl_we <= 1'b0;
      owed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && core_kernel) begin
            state <= TABLE;
            tbl_req <= 1'b1;
            tbl_we <= core_write;
            owed <= 1'b1;
          end
        end
        TABLE: begin
          owed <= owed && core_req;
          if (tbl_ack) begin
            state <= RELEASE;
            tbl_req <= 1'b0;
          end
        end
        default: begin
          if (!tbl_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tbl_addr <= core_address;
      tbl_wdata <= core_data;
    end
  end

  always_ff @(posedge clk) begin
    if (table_done) begin
      core_rdata <= tbl_rdata;
    end
  end

  // A request that falls while its table access is in flight was lost to
  // an axil reset, so the access finishes without an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else if (!core_req) begin
      core_ack <= 1'b0;
    end else if ((start && !core_kernel) || (table_done && owed)) begin
      core_ack <= 1'b1;
    end
  end

  // status, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~clear) | {frame_sent, frame_dropped};
    end
  end

  // The counters take the events a cycle late, so that each incrementer
  // has the whole cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_q <= 1'b0;
      dropped_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      stored_q <= frame_stored;
      dropped_q <= frame_dropped;
      sent_q <= frame_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_in <= '0;
      frames_out <= '0;
      frames_dropped <= '0;
    end else begin
      if (stored_q) begin
        frames_in <= frames_in + 32'd1;
      end
      if (sent_q) begin
        frames_out <= frames_out + 32'd1;
      end
      if (dropped_q) begin
        frames_dropped <= frames_dropped + 32'd1;
      end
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
      assert (!tbl_ack || state != IDLE)
        else $error("fltx_regs_core: table acknowledge without a request");
    end
  end
`endif

endmodule
