module fltx_bank_ctrl #(
  parameter int HEADER_WIDTH = 11
) (
  input  logic                    clk,
  input  logic                    rst,

  output logic                    wr_ready,
  output logic                    wr_bank,
  input  logic                    wr_commit,
  input  logic [HEADER_WIDTH-1:0] wr_header,

  output logic                    rd_valid,
  output logic                    rd_bank,
  output logic [HEADER_WIDTH-1:0] rd_header,
  input  logic                    rd_take,

  output logic                    rel_valid,
  output logic                    rel_bank,
  input  logic                    rel_release
);

  typedef enum logic [1:0] {
    FREE  = 2'd0,
    FULL  = 2'd1,
    TAKEN = 2'd2
  } bank_state_t;

  bank_state_t             state [2];
  bank_state_t             state_next [2];
  logic [HEADER_WIDTH-1:0] header [2];

  assign wr_ready = state[wr_bank] == FREE;
  assign rd_valid = state[rd_bank] == FULL;
  assign rd_header = header[rd_bank];
  assign rel_valid = state[rel_bank] == TAKEN;

  // take before release, so a single reader may pulse both at once
  always_comb begin
    state_next = state;
    if (wr_commit) begin
      state_next[wr_bank] = FULL;
    end
    if (rd_take) begin
      state_next[rd_bank] = TAKEN;
    end
    if (rel_release) begin
      state_next[rel_bank] = FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= FREE;
      state[1] <= FREE;
      wr_bank <= 1'b0;
      rd_bank <= 1'b0;
      rel_bank <= 1'b0;
    end else begin
      state <= state_next;
      wr_bank <= wr_bank ^ wr_commit;
      rd_bank <= rd_bank ^ rd_take;
      rel_bank <= rel_bank ^ rel_release;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_commit) begin
      header[wr_bank] <= wr_header;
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

  // handshake rules
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!wr_commit || wr_ready)
        else $error("fltx_bank_ctrl: commit into a bank that is not free");
      assert (!rd_take || rd_valid)
        else $error("fltx_bank_ctrl: take of a bank that is not full");
      assert (!rel_release || rel_valid || (rd_take && rd_bank == rel_bank))
        else $error("fltx_bank_ctrl: release of a bank that is not taken");
    end
  end
`endif

endmodule
