module fltx_cc_solver #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // subcarrier bank control, first reader
  input  logic         rd_valid,
  input  logic         rd_bank,
  input  logic [13:0]  rd_header,
  output logic         rd_take,

  // subcarrier buffer port a
  output logic         sc_req,
  output logic         sc_bank,
  output logic [5:0]   sc_addr,
  input  logic [27:0]  sc_data,
  input  logic         sc_valid,

  // configuration
  input  logic [3:0]   mu_shift,
  input  logic [4:0]   outer_shift,
  input  logic [4:0]   inner_shift,
  input  logic [12:0]  limit,

  // weights to the ifft
  output logic         w_valid,
  input  logic         w_ready,
  output logic [111:0] w_data,
  output logic         w_bank,
  output logic [13:0]  w_header,

  // kernel table access
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [23:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [23:0]  tbl_rdata
);

  localparam int POINTS = 36;
  localparam int SLOTS = (POINTS + LANES - 1) / LANES;
  localparam int LEVELS = LANES > 8 ? 4 : (LANES > 4 ? 3 : (LANES > 2 ? 2 : 1));
  localparam int ITERATIONS = 6;
  localparam int STAGES = 7;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    CARRIER  = 3'd1,
    RESIDUAL = 3'd2,
    GRADIENT = 3'd3,
    GAP      = 3'd4
  } state_t;

  // sequencer
  state_t             state;
  logic [3:0]         slot;
  logic signed [5:0]  carrier;
  logic [1:0]         k;
  logic [2:0]         iteration;
  logic [3:0]         gap;
  logic               hold;
  logic               start;
  logic               carrier_last;
  logic               slot_last;
  logic               iteration_last;
  logic               weights_open;

  assign carrier_last = carrier == 6'sd23;
  assign slot_last = slot == 4'(SLOTS - 1);
  assign iteration_last = iteration == 3'(ITERATIONS - 1);

  // the first update of a symbol overwrites the weights, so they must be taken by then
  assign hold = state == RESIDUAL && iteration == '0 && slot == '0 && k == '0 && w_valid && !w_ready;
  assign weights_open = state == RESIDUAL && iteration == '0 && slot == '0 && k == '0 && !hold;
  assign start = rd_valid && (state == IDLE || (state == GAP && iteration_last && gap == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot <= '0;
      carrier <= -6'sd23;
      k <= '0;
      iteration <= '0;
      gap <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CARRIER;
          end
        end
        CARRIER: begin
          if (carrier_last) begin
            carrier <= -6'sd23;
            if (slot_last) begin
              state <= RESIDUAL;
              slot <= '0;
              iteration <= '0;
            end else begin
              slot <= slot + 4'd1;
            end
          end else if (carrier == -6'sd1) begin
            carrier <= 6'sd1;
          end else begin
            carrier <= carrier + 6'sd1;
          end
        end
        RESIDUAL: begin
          if (!hold) begin
            k <= k + 2'd1;
            if (k == 2'd3) begin
              if (slot_last) begin
                state <= GRADIENT;
                slot <= '0;
              end else begin
                slot <= slot + 4'd1;
              end
            end
          end
        end
        GRADIENT: begin
          if (slot_last) begin
            slot <= '0;
            k <= k + 2'd1;
            if (k == 2'd3) begin
              state <= GAP;
              gap <= iteration_last ? 4'd4 : 4'd12;
            end
          end else begin
            slot <= slot + 4'd1;
          end
        end
        default: begin
          if (gap != '0) begin
            gap <= gap - 4'd1;
          end else if (!iteration_last) begin
            state <= RESIDUAL;
            iteration <= iteration + 3'd1;
          end else if (start) begin
            state <= CARRIER;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // symbol and configuration, sampled at the start. Each pair's shift is
  // kept as s - 6, with 0 in the register taken as 11 + mu_shift
  logic        symbol_bank;
  logic [13:0] symbol_header;
  logic [4:0]  outer_amount_next;
  logic [4:0]  inner_amount_next;
  logic [12:0] limit_next;
  logic [4:0]  outer_amount_q;
  logic [4:0]  inner_amount_q;
  logic [12:0] limit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_bank <= 1'b0;
    end else if (start) begin
      symbol_bank <= rd_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_header <= rd_header;
      outer_amount_next <= outer_shift == '0 ? 5'd5 + 5'(mu_shift) : outer_shift - 5'd6;
      inner_amount_next <= inner_shift == '0 ? 5'd5 + 5'(mu_shift) : inner_shift - 5'd6;
      limit_next <= limit;
    end
  end

  // the previous symbol's last update may still be running at the start
  always_ff @(posedge clk) begin
    if (weights_open) begin
      w_bank <= symbol_bank;
      w_header <= symbol_header;
      outer_amount_q <= outer_amount_next;
      inner_amount_q <= inner_amount_next;
      limit_q <= limit_next;
    end
  end

  // command, then subcarrier read and the broadcast to the lanes
  logic [7:0] carrier_offset;
  logic [7:0] weight_offset;

  assign carrier_offset = 8'd0 - {carrier[5], carrier, 1'b0};

  always_comb begin
    case (k)
      2'd0: weight_offset = 8'd50;
      2'd1: weight_offset = 8'd48;
      2'd2: weight_offset = 8'd208;
      default: weight_offset = 8'd206;
    endcase
  end

  logic       issue_carrier;
  logic       issue_residual;
  logic       issue_gradient;
  logic       issue_first;
  logic       issue_last;
  logic [3:0] issue_slot;
  logic [7:0] issue_offset;
  logic [1:0] issue_k;
  logic       issue_zero;
  logic       bus_carrier;
  logic       bus_residual;
  logic       bus_gradient;
  logic       bus_first;
  logic       bus_last;
  logic [3:0] bus_slot;
  logic [7:0] bus_offset;
  logic [1:0] bus_k;
  logic       bus_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_carrier <= 1'b0;
      issue_residual <= 1'b0;
      issue_gradient <= 1'b0;
      bus_carrier <= 1'b0;
      bus_residual <= 1'b0;
      bus_gradient <= 1'b0;
      sc_req <= 1'b0;
      rd_take <= 1'b0;
    end else begin
      issue_carrier <= state == CARRIER;
      issue_residual <= state == RESIDUAL && !hold;
      issue_gradient <= state == GRADIENT;
      bus_carrier <= issue_carrier;
      bus_residual <= issue_residual;
      bus_gradient <= issue_gradient;
      sc_req <= state == CARRIER;
      rd_take <= state == CARRIER && carrier_last && slot_last;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      CARRIER: begin
        issue_first <= carrier == -6'sd23;
        issue_last <= carrier_last;
        issue_offset <= carrier_offset;
      end
      RESIDUAL: begin
        issue_first <= k == 2'd0;
        issue_last <= k == 2'd3;
        issue_offset <= weight_offset;
      end
      default: begin
        issue_first <= slot == '0;
        issue_last <= slot_last;
        issue_offset <= weight_offset;
      end
    endcase
    issue_slot <= slot;
    issue_k <= k;
    issue_zero <= iteration == '0;
    sc_addr <= {carrier[0], carrier[1], carrier[2], carrier[3], carrier[4], carrier[5]};
    bus_first <= issue_first;
    bus_last <= issue_last;
    bus_slot <= issue_slot;
    bus_offset <= issue_offset;
    bus_k <= issue_k;
    bus_zero <= issue_zero;
  end

  assign sc_bank = symbol_bank;

  // the solver's own copy of the lane pipeline
  logic [2:0]        carrier_stage;
  logic [2:0]        residual_stage;
  logic [1:0]        k_stage [3];
  logic [2:0]        zero_stage;
  logic [STAGES-1:0] sum_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_stage <= '0;
      residual_stage <= '0;
      sum_stage <= '0;
    end else begin
      carrier_stage <= {carrier_stage[1:0], bus_carrier};
      residual_stage <= {residual_stage[1:0], bus_residual};
      sum_stage <= {sum_stage[STAGES-2:0], bus_gradient && bus_last};
    end
  end

  always_ff @(posedge clk) begin
    k_stage[0] <= bus_k;
    k_stage[1] <= k_stage[0];
    k_stage[2] <= k_stage[1];
    zero_stage <= {zero_stage[1:0], bus_zero};
  end

  // broadcast: carrier, weight, or zero in the first iteration
  logic signed [13:0] w_re [4];
  logic signed [13:0] w_im [4];
  logic [27:0]        operand;

  always_comb begin
    if (carrier_stage[2]) begin
      operand = sc_data;
    end else if (residual_stage[2] && !zero_stage[2]) begin
      operand = {w_im[k_stage[2]], w_re[k_stage[2]]};
    end else begin
      operand = '0;
    end
  end

  // table access in a cycle without a command read
  typedef enum logic [1:0] {
    ACCESS_IDLE = 2'd0,
    ACCESS_WAIT = 2'd1,
    ACCESS_DONE = 2'd2
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic          access_read;
  logic [2:0]    access_pending;
  logic          access_free;
  logic [23:0]   lane_rdata [LANES];

  assign access_free = !(bus_carrier || bus_residual || bus_gradient);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_pending <= '0;
      tbl_ack <= 1'b0;
    end else begin
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_pending <= {access_pending[1:0], access_read};
      case (access_state)
        ACCESS_IDLE: begin
          if (tbl_req && access_free) begin
            access_write <= tbl_we;
            access_read <= !tbl_we;
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (tbl_we ? access_write : access_pending[2]) begin
            access_state <= ACCESS_DONE;
            tbl_ack <= 1'b1;
          end
        end
        default: begin
          if (!tbl_req) begin
            access_state <= ACCESS_IDLE;
            tbl_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_pending[2]) begin
      tbl_rdata <= lane_rdata[0];
    end
  end

  // lanes
  logic signed [33:0] lane_sum_re [LANES];
  logic signed [33:0] lane_sum_im [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fltx_cc_lane #(
      .LANES(LANES),
      .LANE (l)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .cmd_carrier (bus_carrier),
      .cmd_residual(bus_residual),
      .cmd_gradient(bus_gradient),
      .cmd_first   (bus_first),
      .cmd_last    (bus_last),
      .cmd_slot    (bus_slot),
      .cmd_offset  (bus_offset),
      .operand     (operand),
      .access_write(access_write),
      .access_read (access_read),
      .access_addr (tbl_addr),
      .access_wdata(tbl_wdata),
      .table_rdata (lane_rdata[l]),
      .sum_re      (lane_sum_re[l]),
      .sum_im      (lane_sum_im[l])
    );
  end

  // reduction over the lanes, one level a cycle
  function automatic int node_count(input int level);
    return (LANES + (1 << level) - 1) >> level;
  endfunction

  logic signed [37:0] node_re [LEVELS + 1][LANES];
  logic signed [37:0] node_im [LEVELS + 1][LANES];
  logic [LEVELS:1]    level_valid;
  logic [LEVELS:0]    node_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= '0;
    end else begin
      level_valid <= node_valid[LEVELS-1:0];
    end
  end

  assign node_valid = {level_valid, sum_stage[STAGES-1]};

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    assign node_re[0][l] = 38'(lane_sum_re[l]);
    assign node_im[0][l] = 38'(lane_sum_im[l]);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < node_count(level); i++) begin : g_node
      if (2 * i + 1 < node_count(level - 1)) begin : g_add
        always_ff @(posedge clk) begin
          if (node_valid[level - 1]) begin
            node_re[level][i] <= node_re[level - 1][2 * i] + node_re[level - 1][2 * i + 1];
            node_im[level][i] <= node_im[level - 1][2 * i] + node_im[level - 1][2 * i + 1];
          end
        end
      end else begin : g_pass
        always_ff @(posedge clk) begin
          if (node_valid[level - 1]) begin
            node_re[level][i] <= node_re[level - 1][2 * i];
            node_im[level][i] <= node_im[level - 1][2 * i];
          end
        end
      end
    end
  end

  // shift and round, S(k) = (G(k) + 2^(s-1)) >> s, with s_outer for k = 0
  // and 3 and s_inner for k = 1 and 2
  logic [1:0]         update_k;
  logic [2:0]         update_iteration;
  logic               update_k_inner;
  logic [4:0]         update_amount;
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic signed [15:0] step_re;
  logic signed [15:0] step_im;
  logic               step_valid;

  // The shift is picked from the weight being updated and the symbol's
  // sampled setting, never kept in a register of its own, because the
  // previous symbol's last update falls after this symbol has started.
  assign update_k_inner = update_k[0] ^ update_k[1];
  assign update_amount = update_k_inner ? inner_amount_q : outer_amount_q;
  assign shifted_re = signed'(node_re[LEVELS][0][37:5]) >>> update_amount;
  assign shifted_im = signed'(node_im[LEVELS][0][37:5]) >>> update_amount;

  // a step beyond 15 bits drives the weight to the clip anyway, so the
  // saturation is taken beside the rounding add rather than before it
  function automatic logic signed [15:0] round_step(input logic signed [32:0] value);
    logic [16:0] sum;
    sum = {value[15], value[15:0]} + 17'd1;
    if (value[32:15] != {18{value[15]}}) begin
      return value[32] ? -16'sd16384 : 16'sd16384;
    end
    return sum[16:1];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= node_valid[LEVELS];
    end
  end

  // update and clip; the weight to update is picked a cycle early, beside the step
  logic signed [13:0] previous_re;
  logic signed [13:0] previous_im;
  logic signed [16:0] bound;

  always_ff @(posedge clk) begin
    step_re <= round_step(shifted_re);
    step_im <= round_step(shifted_im);
    previous_re <= update_iteration == '0 ? 14'sd0 : w_re[update_k];
    previous_im <= update_iteration == '0 ? 14'sd0 : w_im[update_k];
  end

  assign bound = 17'(limit_q);

  function automatic logic signed [13:0] clip(input logic signed [13:0] weight, input logic signed [15:0] step, input logic signed [16:0] high);
    logic signed [16:0] difference;
    difference = 17'(weight) - 17'(step);
    if (difference > high) begin
      return high[13:0];
    end
    if (difference < -high) begin
      return 14'(-high);
    end
    return difference[13:0];
  endfunction

  always_ff @(posedge clk) begin
    if (step_valid) begin
      w_re[update_k] <= clip(previous_re, step_re, bound);
      w_im[update_k] <= clip(previous_im, step_im, bound);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_k <= '0;
      update_iteration <= '0;
      w_valid <= 1'b0;
    end else begin
      if (w_valid && w_ready) begin
        w_valid <= 1'b0;
      end
      if (step_valid) begin
        update_k <= update_k + 2'd1;
        if (update_k == 2'd3) begin
          if (update_iteration == 3'(ITERATIONS - 1)) begin
            update_iteration <= '0;
            w_valid <= 1'b1;
          end else begin
            update_iteration <= update_iteration + 3'd1;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_weight
    assign w_data[28 * i +: 28] = {w_im[i], w_re[i]};
  end

`ifndef SYNTHESIS
  // checks start after the first reset, because simulation may begin in any state
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // checks
  always @(posedge clk) begin
    if (reset_applied && !rst) begin
      assert (!carrier_stage[2] || sc_valid)
        else $error("fltx_cc_solver: carrier not returned four cycles after its read");
      assert (!(step_valid && update_k == 2'd0 && update_iteration == '0 && w_valid))
        else $error("fltx_cc_solver: weights overwritten before they were taken");
    end
  end
`endif

endmodule
