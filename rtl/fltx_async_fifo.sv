module fltx_async_fifo #(
  parameter int WIDTH = 81
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_read_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_run,
  output logic [4:0]       wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_fall,
  output logic             rd_stop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_take
);

  logic [WIDTH-1:0] storage [16];

  logic             wr_reset;
  logic [3:0]       wr_reset_step;
  logic             wr_reset_sent_n;
  logic             rd_reset;
  logic [3:0]       rd_reset_step;

  logic             wr_stop;
  logic             wr_clear;
  logic             wr_write;
  logic             wr_stopped;
  logic [4:0]       wr_ptr;
  logic [4:0]       wr_ptr_next;
  logic [4:0]       wr_gray;
  logic [4:0]       wr_before_fall;
  logic [4:0]       wr_restart;
  logic             read_reset_seen;
  logic             read_wait;
  logic [2:0]       read_wait_count;
  logic             read_stopped;
  logic [4:0]       read_gray;
  logic [4:0]       read_binary;

  logic             rd_run;
  logic             rd_clear;
  logic             rd_stopped;
  logic             rd_load;
  logic [4:0]       rd_ptr;
  logic [4:0]       rd_ptr_next;
  logic [4:0]       rd_gray;
  logic             write_reset;
  logic             write_stopped;
  logic [4:0]       write_gray;
  logic [4:0]       write_binary;
  logic             rd_fall_seen;
  logic             rd_window;
  logic             rd_drop;

  // Each side holds its reset for 15 of its cycles after the reset ends, so
  // that a reset of any length lasts longer than the stop and clear
  // handshake's round trip. The count is cleared by the reset, which gives
  // it a known state, and runs as a 4-bit LFSR (x^4 + x^3 + 1) from 0000
  // through 0001 to 1000, its 15th state, where it waits; that takes fewer
  // spare gates than a binary counter
  assign wr_reset = wr_rst || (wr_reset_step != 4'b1000);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_reset_step <= 4'b0000;
    end else if (wr_reset_step == 4'b0000) begin
      wr_reset_step <= 4'b0001;
    end else if (wr_reset_step != 4'b1000) begin
      wr_reset_step <= {wr_reset_step[2:0], wr_reset_step[3] ^ wr_reset_step[2]};
    end
  end

  // the reset as the other side sees it leaves from one flip-flop, since the
  // count's gates could glitch into the synchronizer
  always_ff @(posedge wr_clk) begin
    wr_reset_sent_n <= !wr_reset;
  end

  assign rd_reset = rd_rst || (rd_reset_step != 4'b1000);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_reset_step <= 4'b0000;
    end else if (rd_reset_step == 4'b0000) begin
      rd_reset_step <= 4'b0001;
    end else if (rd_reset_step != 4'b1000) begin
      rd_reset_step <= {rd_reset_step[2:0], rd_reset_step[3] ^ rd_reset_step[2]};
    end
  end

  // read side state seen on the write clock
  fltx_sync u_read_stopped_sync (
    .clk(wr_clk),
    .d  (rd_stopped),
    .q  (read_stopped)
  );

  fltx_sync #(
    .WIDTH(5)
  ) u_read_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (read_gray)
  );

  // Write side stop and clear. A pointer jumps, to zero or to the restart
  // point, only while the other side is stopped, because the jump is not a
  // Gray step and must never be read by a running side. The write side
  // stops on the core reset pin through a synchronizer of its own clock,
  // which is faster than the read side's held reset.
  assign wr_stop = wr_reset || wr_read_rst || (read_wait && read_wait_count != 3'd7);
  assign wr_run = !wr_stop && !read_stopped;
  assign wr_clear = wr_reset && read_stopped;

  // After the pin's reset the write side keeps its own flag up until it has
  // seen the read side's stopped flag for that reset fall, and fall. The
  // read side then runs again only once the write side no longer sees it
  // stopped, so a MAC reset that follows cannot clear under a running read
  // side. The read side's flag arrives at most six edges after the pin's
  // reset rises here, and the count starts only when that reset ends, so
  // after a short pulse the write side also stays stopped until the flag
  // is up and cannot run while the read side's restart jump crosses.
  always_ff @(posedge wr_clk) begin
    if (wr_read_rst) begin
      read_wait <= 1'b1;
      read_wait_count <= 3'd0;
    end else if (read_wait_count != 3'd7) begin
      read_wait_count <= read_wait_count + 3'd1;
    end else if (!read_stopped) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_stopped <= 1'b1;
    end else begin
      wr_stopped <= wr_read_rst || read_wait;
    end
  end

  // A beat taken at the port is written even after the stop, so that no
  // accepted beat is lost to a read side reset
  assign wr_write = wr_valid && !wr_reset;

  // write pointer
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_write) begin
      storage[wr_ptr[3:0]] <= wr_data;
    end
  end

  // Restart point for a read side reset. It follows the write pointer
  // while the synchronized pin shows no reset and holds from the first
  // edge that shows one. The synchronizer's output at an edge is its input
  // of two edges before, and a beat taken at an edge is written at the
  // next, so the held point is the first entry taken after the pin fell.
  // On the first edge of the reset it is copied into the restart register,
  // which the read side loads.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_before_fall <= '0;
      wr_restart <= '0;
      read_reset_seen <= 1'b0;
    end else begin
      read_reset_seen <= wr_read_rst;
      if (!wr_read_rst) begin
        wr_before_fall <= wr_ptr;
      end
      if (wr_read_rst && !read_reset_seen) begin
        wr_restart <= wr_before_fall;
      end
    end
  end

  // entries in use, against the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_binary[i] = ^(read_gray >> i);
    end
  end

  assign wr_used = wr_ptr - read_binary;

  // write side state seen on the read clock
  fltx_sync u_write_reset_sync (
    .clk(rd_clk),
    .d  (!wr_reset_sent_n),
    .q  (write_reset)
  );

  fltx_sync u_write_stopped_sync (
    .clk(rd_clk),
    .d  (wr_stopped),
    .q  (write_stopped)
  );

  fltx_sync #(
    .WIDTH(5)
  ) u_write_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (write_gray)
  );

  // Read side stop and clear. The restart point is held still while the
  // write side's stop flag is up, and the flag rises with it or later
  assign rd_stop = rd_reset || write_reset;
  assign rd_run = !rd_stop && !write_stopped;
  assign rd_clear = rd_stop && write_stopped;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_stopped <= 1'b1;
    end else begin
      rd_stopped <= write_reset;
    end
  end

  // A pin fall inside the window of a read side reset comes after the write
  // side stopped for the first, so every entry written by then was taken
  // before it. The read side then follows the synchronized write pointer to
  // the end of its reset, which drops them all.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_binary[i] = ^(write_gray >> i);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_fall_seen <= rd_fall;
    if (rd_fall) begin
      rd_window <= 1'b1;
    end else if (!rd_reset) begin
      rd_window <= 1'b0;
    end
    if (!rd_window || write_reset) begin
      rd_drop <= 1'b0;
    end else if (rd_fall && !rd_fall_seen) begin
      rd_drop <= 1'b1;
    end
  end

  // read pointer, moved only over published entries
  assign rd_load = rd_run && (rd_gray != write_gray) && (!rd_valid || rd_take);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_drop && rd_reset) begin
      rd_ptr <= write_binary;
      rd_gray <= write_gray;
    end else if (rd_clear) begin
      rd_ptr <= wr_restart;
      rd_gray <= wr_restart ^ (wr_restart >> 1);
    end else if (rd_load) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // read register after the storage mux
  always_ff @(posedge rd_clk) begin
    if (rd_stop) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_take) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_ptr[3:0]];
    end
  end

`ifndef SYNTHESIS
  // checks start after the first reset, because simulation may begin in any state
  logic wr_reset_applied = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_reset_applied <= 1'b1;
    end
  end

  // overflow and underflow
  always @(posedge wr_clk) begin
    if (wr_reset_applied && wr_write) begin
      assert (wr_used < 5'd16)
        else $error("fltx_async_fifo: write into a full fifo");
    end
  end

  logic rd_reset_applied = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_reset_applied <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_reset_applied && !rd_stop && rd_take) begin
      assert (rd_valid)
        else $error("fltx_async_fifo: take without a valid entry");
    end
  end

  // an entry that the read side loads was written after the write side's
  // last clear. A clear while the read side still runs lets it load a stale
  // entry, which its stop in the next cycle may hide at the ports
  int unsigned wr_clears = 0;
  int unsigned entry_clears [16];

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_clears <= wr_clears + 1;
    end
    if (wr_write) begin
      entry_clears[wr_ptr[3:0]] <= wr_clears;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_reset_applied && rd_load) begin
      assert (entry_clears[rd_ptr[3:0]] == wr_clears)
        else $error("fltx_async_fifo: load of an entry written before the last clear");
    end
  end
`endif

endmodule
