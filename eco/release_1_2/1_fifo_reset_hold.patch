diff --git a/rtl/fltx_async_fifo.sv b/rtl/fltx_async_fifo.sv
index 71fc8df..190f728 100644
--- a/rtl/fltx_async_fifo.sv
+++ b/rtl/fltx_async_fifo.sv
@@ -18,6 +18,13 @@ module fltx_async_fifo #(
 
   logic [WIDTH-1:0] storage [16];
 
+  logic             wr_reset;
+  logic [3:0]       wr_reset_step;
+  logic             wr_reset_sent_n;
+  logic             rd_reset;
+  logic [3:0]       rd_reset_step;
+  logic             rd_reset_sent_n;
+
   logic             wr_stop;
   logic             wr_clear;
   logic             wr_stopped;
@@ -40,10 +47,50 @@ module fltx_async_fifo #(
   logic             write_stopped;
   logic [4:0]       write_gray;
 
+  // Each side holds its reset for 15 of its cycles after the reset ends, so
+  // that a reset of any length lasts longer than the stop and clear
+  // handshake's round trip. The count is cleared by the reset, which gives
+  // it a known state, and runs as a 4-bit LFSR (x^4 + x^3 + 1) from 0000
+  // through 0001 to 1000, its 15th state, where it waits; that takes fewer
+  // spare gates than a binary counter
+  assign wr_reset = wr_rst || (wr_reset_step != 4'b1000);
+
+  always_ff @(posedge wr_clk) begin
+    if (wr_rst) begin
+      wr_reset_step <= 4'b0000;
+    end else if (wr_reset_step == 4'b0000) begin
+      wr_reset_step <= 4'b0001;
+    end else if (wr_reset_step != 4'b1000) begin
+      wr_reset_step <= {wr_reset_step[2:0], wr_reset_step[3] ^ wr_reset_step[2]};
+    end
+  end
+
+  // the reset as the other side sees it leaves from one flip-flop, since the
+  // count's gates could glitch into the synchronizer
+  always_ff @(posedge wr_clk) begin
+    wr_reset_sent_n <= !wr_reset;
+  end
+
+  assign rd_reset = rd_rst || (rd_reset_step != 4'b1000);
+
+  always_ff @(posedge rd_clk) begin
+    if (rd_rst) begin
+      rd_reset_step <= 4'b0000;
+    end else if (rd_reset_step == 4'b0000) begin
+      rd_reset_step <= 4'b0001;
+    end else if (rd_reset_step != 4'b1000) begin
+      rd_reset_step <= {rd_reset_step[2:0], rd_reset_step[3] ^ rd_reset_step[2]};
+    end
+  end
+
+  always_ff @(posedge rd_clk) begin
+    rd_reset_sent_n <= !rd_reset;
+  end
+
   // read side state seen on the write clock
   fltx_sync u_read_reset_sync (
     .clk(wr_clk),
-    .d  (rd_rst),
+    .d  (!rd_reset_sent_n),
     .q  (read_reset)
   );
 
@@ -64,12 +111,12 @@ module fltx_async_fifo #(
   // write side stop and clear. each side clears its pointer only after
   // the other side has stopped, because the jump to zero is not a Gray
   // step and must never be read by a running side
-  assign wr_stop = wr_rst || read_reset;
+  assign wr_stop = wr_reset || read_reset;
   assign wr_run = !wr_stop && !read_stopped;
   assign wr_clear = wr_stop && read_stopped;
 
   always_ff @(posedge wr_clk) begin
-    if (wr_rst) begin
+    if (wr_reset) begin
       wr_stopped <= 1'b1;
     end else begin
       wr_stopped <= read_reset;
@@ -107,7 +154,7 @@ module fltx_async_fifo #(
   // write side state seen on the read clock
   fltx_sync u_write_reset_sync (
     .clk(rd_clk),
-    .d  (wr_rst),
+    .d  (!wr_reset_sent_n),
     .q  (write_reset)
   );
 
@@ -126,12 +173,12 @@ module fltx_async_fifo #(
   );
 
   // read side stop and clear
-  assign rd_stop = rd_rst || write_reset;
+  assign rd_stop = rd_reset || write_reset;
   assign rd_run = !rd_stop && !write_stopped;
   assign rd_clear = rd_stop && write_stopped;
 
   always_ff @(posedge rd_clk) begin
-    if (rd_rst) begin
+    if (rd_reset) begin
       rd_stopped <= 1'b1;
     end else begin
       rd_stopped <= write_reset;
