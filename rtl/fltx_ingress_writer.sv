module fltx_ingress_writer (
  input  logic        clk,
  input  logic        stop,
  input  logic        enable,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [10:0] beat_header,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_error,
  input  logic [2:0]  beat_top,
  output logic        beat_take,

  input  logic        wr_ready,
  output logic        wr_commit,
  output logic [10:0] wr_header,

  output logic        pay_req,
  output logic [7:0]  pay_addr,
  output logic [31:0] pay_data,
  output logic        frame_dropped
);

  logic        in_frame;
  logic        storing;
  logic        phase;
  logic [6:0]  beat_index;
  logic [6:0]  last_index;
  logic [2:0]  last_top;
  logic [6:0]  scheme_last_index;
  logic [2:0]  scheme_last_top;
  logic        start;
  logic        length_ok;
  logic        keep;
  logic        frame_end;

  // last beat of each scheme's payload, and its highest byte lane
  always_comb begin
    case (beat_header[10:8])
      3'd0: begin
        scheme_last_index = 7'd29;
        scheme_last_top = 3'd7;
      end
      3'd1: begin
        scheme_last_index = 7'd45;
        scheme_last_top = 3'd7;
      end
      3'd2: begin
        scheme_last_index = 7'd61;
        scheme_last_top = 3'd6;
      end
      3'd3: begin
        scheme_last_index = 7'd91;
        scheme_last_top = 3'd7;
      end
      3'd4: begin
        scheme_last_index = 7'd123;
        scheme_last_top = 3'd5;
      end
      default: begin
        scheme_last_index = 7'd127;
        scheme_last_top = 3'd7;
      end
    endcase
  end

  // a new frame waits for enable and a free bank. wr_ready still shows
  // the old bank while the commit sits in its register, and no frame
  // starts in that cycle
  assign start = beat_valid && beat_first && !in_frame && enable && wr_ready && !wr_commit;

  assign length_ok = beat_last ? (beat_index == last_index && beat_top == last_top) : (beat_index != last_index);
  assign keep = beat_valid && in_frame && storing && !beat_error && length_ok;

  // a stored beat takes two cycles, any other beat one
  assign beat_take = beat_valid && (in_frame ? (!keep || phase) : !beat_first);
  assign frame_end = beat_take && in_frame && beat_last;

  always_ff @(posedge clk) begin
    if (stop) begin
      in_frame <= 1'b0;
      storing <= 1'b0;
      phase <= 1'b0;
      beat_index <= '0;
      last_index <= '0;
      last_top <= '0;
      wr_commit <= 1'b0;
      frame_dropped <= 1'b0;
      pay_req <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
        storing <= 1'b1;
        beat_index <= '0;
        last_index <= scheme_last_index;
        last_top <= scheme_last_top;
      end else if (beat_take && in_frame) begin
        in_frame <= !beat_last;
        storing <= keep;
        beat_index <= beat_index + 7'd1;
      end
      phase <= keep && !phase;
      wr_commit <= frame_end && keep;
      frame_dropped <= frame_end && !keep;
      pay_req <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wr_header <= beat_header;
    end
  end

  always_ff @(posedge clk) begin
    pay_addr <= {beat_index, phase};
    pay_data <= phase ? beat_data[63:32] : beat_data[31:0];
  end

`ifndef SYNTHESIS
  // checks start after the first reset, because simulation may begin in any state
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (stop) begin
      reset_applied <= 1'b1;
    end
  end

  // the fifo marks a first beat only after a last one
  always @(posedge clk) begin
    if (reset_applied && !stop && beat_valid && in_frame) begin
      assert (!beat_first || beat_index == 7'd0)
        else $error("fltx_ingress_writer: first beat inside a frame");
    end
  end
`endif

endmodule
