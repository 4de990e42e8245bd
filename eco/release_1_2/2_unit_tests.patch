diff --git a/tests/cases/mutants/read_clear.patch b/tests/cases/mutants/read_clear.patch
index f1f869a..2a77617 100644
--- a/tests/cases/mutants/read_clear.patch
+++ b/tests/cases/mutants/read_clear.patch
@@ -1,12 +1,12 @@
 deliberate mutant for the handshake test: the read side clears its pointer without waiting for the write side's stop flag
 --- a/rtl/fltx_async_fifo.sv
 +++ b/rtl/fltx_async_fifo.sv
-@@ -128,7 +128,7 @@
+@@ -175,7 +175,7 @@
    // read side stop and clear
-   assign rd_stop = rd_rst || write_reset;
+   assign rd_stop = rd_reset || write_reset;
    assign rd_run = !rd_stop && !write_stopped;
 -  assign rd_clear = rd_stop && write_stopped;
 +  assign rd_clear = rd_stop;
  
    always_ff @(posedge rd_clk) begin
-     if (rd_rst) begin
+     if (rd_reset) begin
diff --git a/tests/cases/mutants/read_hold_removed.patch b/tests/cases/mutants/read_hold_removed.patch
new file mode 100644
index 0000000..4acd8fa
--- /dev/null
+++ b/tests/cases/mutants/read_hold_removed.patch
@@ -0,0 +1,12 @@
+deliberate mutant for the handshake test: the read side's reset is not held after the reset ends
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -71,7 +71,7 @@
+     wr_reset_sent_n <= !wr_reset;
+   end
+ 
+-  assign rd_reset = rd_rst || (rd_reset_step != 4'b1000);
++  assign rd_reset = rd_rst;
+ 
+   always_ff @(posedge rd_clk) begin
+     if (rd_rst) begin
diff --git a/tests/cases/mutants/read_hold_short.patch b/tests/cases/mutants/read_hold_short.patch
new file mode 100644
index 0000000..365e5a5
--- /dev/null
+++ b/tests/cases/mutants/read_hold_short.patch
@@ -0,0 +1,20 @@
+deliberate mutant for the handshake test: the read side's count waits at its sixth state, so the reset is held for 6 cycles
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -71,14 +71,14 @@
+     wr_reset_sent_n <= !wr_reset;
+   end
+ 
+-  assign rd_reset = rd_rst || (rd_reset_step != 4'b1000);
++  assign rd_reset = rd_rst || (rd_reset_step != 4'b0110);
+ 
+   always_ff @(posedge rd_clk) begin
+     if (rd_rst) begin
+       rd_reset_step <= 4'b0000;
+     end else if (rd_reset_step == 4'b0000) begin
+       rd_reset_step <= 4'b0001;
+-    end else if (rd_reset_step != 4'b1000) begin
++    end else if (rd_reset_step != 4'b0110) begin
+       rd_reset_step <= {rd_reset_step[2:0], rd_reset_step[3] ^ rd_reset_step[2]};
+     end
+   end
diff --git a/tests/cases/mutants/read_run.patch b/tests/cases/mutants/read_run.patch
index 398329e..737d718 100644
--- a/tests/cases/mutants/read_run.patch
+++ b/tests/cases/mutants/read_run.patch
@@ -1,10 +1,10 @@
 deliberate mutant for the handshake test: the read side runs again without waiting for the write side's stop flag to fall
 --- a/rtl/fltx_async_fifo.sv
 +++ b/rtl/fltx_async_fifo.sv
-@@ -127,7 +127,7 @@
+@@ -174,7 +174,7 @@
  
    // read side stop and clear
-   assign rd_stop = rd_rst || write_reset;
+   assign rd_stop = rd_reset || write_reset;
 -  assign rd_run = !rd_stop && !write_stopped;
 +  assign rd_run = !rd_stop;
    assign rd_clear = rd_stop && write_stopped;
diff --git a/tests/cases/mutants/read_timer_uncleared.patch b/tests/cases/mutants/read_timer_uncleared.patch
new file mode 100644
index 0000000..1d09e81
--- /dev/null
+++ b/tests/cases/mutants/read_timer_uncleared.patch
@@ -0,0 +1,12 @@
+deliberate mutant for the handshake test: a reset does not clear the read side's count, which stays at its last state once it gets there
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -74,7 +74,7 @@
+   assign rd_reset = rd_rst || (rd_reset_step != 4'b1000);
+ 
+   always_ff @(posedge rd_clk) begin
+-    if (rd_rst) begin
++    if (1'b0) begin
+       rd_reset_step <= 4'b0000;
+     end else if (rd_reset_step == 4'b0000) begin
+       rd_reset_step <= 4'b0001;
diff --git a/tests/cases/mutants/survivors.txt b/tests/cases/mutants/survivors.txt
index 4e1146a..fa1367e 100644
--- a/tests/cases/mutants/survivors.txt
+++ b/tests/cases/mutants/survivors.txt
@@ -1 +1 @@
-read_run  the read side's early start matters only after a reset shorter than the stop and clear handshake, which the minimum reset length of 64 ns rules out; no simulation within the specified environment can show it
+# handshake mutants that no run can catch, one a line: the name, two spaces and the reason; none in release 1.2
diff --git a/tests/cases/mutants/write_clear.patch b/tests/cases/mutants/write_clear.patch
index ef49794..c5b617b 100644
--- a/tests/cases/mutants/write_clear.patch
+++ b/tests/cases/mutants/write_clear.patch
@@ -1,12 +1,12 @@
 deliberate mutant for the handshake test: the write side clears its pointer without waiting for the read side's stop flag
 --- a/rtl/fltx_async_fifo.sv
 +++ b/rtl/fltx_async_fifo.sv
-@@ -66,7 +66,7 @@
+@@ -113,7 +113,7 @@
    // step and must never be read by a running side
-   assign wr_stop = wr_rst || read_reset;
+   assign wr_stop = wr_reset || read_reset;
    assign wr_run = !wr_stop && !read_stopped;
 -  assign wr_clear = wr_stop && read_stopped;
 +  assign wr_clear = wr_stop;
  
    always_ff @(posedge wr_clk) begin
-     if (wr_rst) begin
+     if (wr_reset) begin
diff --git a/tests/cases/mutants/write_hold_removed.patch b/tests/cases/mutants/write_hold_removed.patch
new file mode 100644
index 0000000..72de279
--- /dev/null
+++ b/tests/cases/mutants/write_hold_removed.patch
@@ -0,0 +1,12 @@
+deliberate mutant for the handshake test: the write side's reset is not held after the reset ends
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -53,7 +53,7 @@
+   // it a known state, and runs as a 4-bit LFSR (x^4 + x^3 + 1) from 0000
+   // through 0001 to 1000, its 15th state, where it waits; that takes fewer
+   // spare gates than a binary counter
+-  assign wr_reset = wr_rst || (wr_reset_step != 4'b1000);
++  assign wr_reset = wr_rst;
+ 
+   always_ff @(posedge wr_clk) begin
+     if (wr_rst) begin
diff --git a/tests/cases/mutants/write_hold_short.patch b/tests/cases/mutants/write_hold_short.patch
new file mode 100644
index 0000000..657c87d
--- /dev/null
+++ b/tests/cases/mutants/write_hold_short.patch
@@ -0,0 +1,20 @@
+deliberate mutant for the handshake test: the write side's count waits at its third state, so the reset is held for 3 cycles
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -53,14 +53,14 @@
+   // it a known state, and runs as a 4-bit LFSR (x^4 + x^3 + 1) from 0000
+   // through 0001 to 1000, its 15th state, where it waits; that takes fewer
+   // spare gates than a binary counter
+-  assign wr_reset = wr_rst || (wr_reset_step != 4'b1000);
++  assign wr_reset = wr_rst || (wr_reset_step != 4'b0100);
+ 
+   always_ff @(posedge wr_clk) begin
+     if (wr_rst) begin
+       wr_reset_step <= 4'b0000;
+     end else if (wr_reset_step == 4'b0000) begin
+       wr_reset_step <= 4'b0001;
+-    end else if (wr_reset_step != 4'b1000) begin
++    end else if (wr_reset_step != 4'b0100) begin
+       wr_reset_step <= {wr_reset_step[2:0], wr_reset_step[3] ^ wr_reset_step[2]};
+     end
+   end
diff --git a/tests/cases/mutants/write_run.patch b/tests/cases/mutants/write_run.patch
new file mode 100644
index 0000000..1dc0560
--- /dev/null
+++ b/tests/cases/mutants/write_run.patch
@@ -0,0 +1,12 @@
+deliberate mutant for the handshake test: the write side runs again without waiting for the read side's stop flag to fall
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -112,7 +112,7 @@
+   // the other side has stopped, because the jump to zero is not a Gray
+   // step and must never be read by a running side
+   assign wr_stop = wr_reset || read_reset;
+-  assign wr_run = !wr_stop && !read_stopped;
++  assign wr_run = !wr_stop;
+   assign wr_clear = wr_stop && read_stopped;
+ 
+   always_ff @(posedge wr_clk) begin
diff --git a/tests/cases/mutants/write_timer_uncleared.patch b/tests/cases/mutants/write_timer_uncleared.patch
new file mode 100644
index 0000000..a962053
--- /dev/null
+++ b/tests/cases/mutants/write_timer_uncleared.patch
@@ -0,0 +1,12 @@
+deliberate mutant for the handshake test: a reset does not clear the write side's count, which stays at its last state once it gets there
+--- a/rtl/fltx_async_fifo.sv
++++ b/rtl/fltx_async_fifo.sv
+@@ -56,7 +56,7 @@
+   assign wr_reset = wr_rst || (wr_reset_step != 4'b1000);
+ 
+   always_ff @(posedge wr_clk) begin
+-    if (wr_rst) begin
++    if (1'b0) begin
+       wr_reset_step <= 4'b0000;
+     end else if (wr_reset_step == 4'b0000) begin
+       wr_reset_step <= 4'b0001;
diff --git a/tests/unit/fltx_ingress_tb.sv b/tests/unit/fltx_ingress_tb.sv
index 4302673..fe078ed 100644
--- a/tests/unit/fltx_ingress_tb.sv
+++ b/tests/unit/fltx_ingress_tb.sv
@@ -3,36 +3,55 @@ module fltx_ingress_tb;
   timeunit 1ps;
   timeprecision 10fs;
 
-  localparam int FRAMES_MAX = 4096;
-  localparam int RESETS_MAX = 1024;
-  localparam realtime RESET_MINIMUM = 64000.0;
+  localparam int FRAMES_MAX = 16384;
+  localparam int RESETS_MAX = 16384;
+  localparam realtime RESET_LENGTH = 64000.0;
   localparam realtime SWEEP_STEP = 53.0;
 
   // bounds after a reset pin falls or the last one rises, in mac cycles
   // except the core side's return, which is in core cycles
   localparam int STOP_MAC_LIMIT = 5;
-  localparam int STOP_CORE_LIMIT = 8;
-  localparam int RESTART_LIMIT = 14;
-  localparam int READ_RESTART_LIMIT = 16;
-
-  // mac edges, as a mask of the sampled core reset, at which tready must be low
+  localparam int STOP_CORE_LIMIT = 9;
+  localparam int RESTART_LIMIT = 30;
+  localparam int READ_RESTART_LIMIT = 34;
+
+  // The fifo holds each side's reset for 15 of its cycles after the
+  // functional reset ends, so a held reset ends at the 19th edge after its
+  // pin rises, or the 20th when the reset synchronizer resolves late. The
+  // return is also counted from the last edge at which either side's held
+  // reset is seen, which leaves the two crossings and the stop flag.
+  localparam int HOLD_CYCLES = 15;
+  localparam int HOLD_END_FIRST = HOLD_CYCLES + 4;
+  localparam int HOLD_END_LAST = HOLD_CYCLES + 5;
+  localparam int HOLD_RESTART_LIMIT = 10;
+  localparam int HOLD_READ_RESTART_LIMIT = 12;
+
+  // mac edges, as a mask of the sampled core side's held reset, at which
+  // tready must be low. The held reset leaves through a flip-flop, so it
+  // reaches the other side's synchronizer a core cycle after it changes.
 `ifdef FLTX_SYNC_LATE
   // a synchronizer may take one cycle more and its input up to 740 ps, so the
-  // core reset stops the write side up to two mac cycles later but never
-  // releases it earlier, and the sweep covers a whole round trip of a pointer
-  localparam logic [4:0] CORE_STOPPED = 5'b11100;
+  // core side's held reset stops the write side up to three mac cycles later
+  // but never releases it earlier, and the sweep covers a whole round trip of
+  // a pointer
+  localparam logic [5:0] CORE_STOPPED = 6'b111100;
   localparam int SWEEP_STEPS = 160;
 `else
-  localparam logic [4:0] CORE_STOPPED = 5'b00100;
+  localparam logic [5:0] CORE_STOPPED = 6'b001100;
   localparam int SWEEP_STEPS = 80;
 `endif
 
-  // a beat taken up to EXPOSED_BEFORE after a reset pin falls can still
+  // A beat taken up to EXPOSED_BEFORE after a reset pin falls can still
   // be cleared, and a commit or drop up to EXPOSED_AFTER after the fall
-  // can still come from a frame that began before it
+  // can still come from a frame that began before it. The core side stops
+  // at most 7 ns after a mac pin falls: three mac edges to the reset, one
+  // to the held reset's register, 740 ps and three core edges.
   localparam realtime EXPOSED_BEFORE = 10000.0;
-  localparam realtime EXPOSED_AFTER = 6000.0;
-  localparam realtime TIME_LIMIT = 400.0e6;
+  localparam realtime EXPOSED_AFTER = 8000.0;
+  localparam realtime PAIR_GAP_STEP = 500.0;
+  localparam int SHORT_MINIMUM = 4;
+  localparam int PAIR_GAPS = 20;
+  localparam realtime TIME_LIMIT = 2.0e9;
 
   localparam int VALID = 0;
   localparam int BAD_SCHEME = 1;
@@ -185,6 +204,10 @@ module fltx_ingress_tb;
     int          frame;
     int          beats;
     logic [7:0]  keep;
+    if (frames_made == FRAMES_MAX) begin
+      fail("too many frames");
+      $finish;
+    end
     frame = frames_made;
     frame_length[frame] = payload_bytes(scheme);
     frame_user[frame] = {21'd0, 3'(scheme), 8'(random_word())};
@@ -252,16 +275,23 @@ module fltx_ingress_tb;
   realtime reset_fall [RESETS_MAX];
   int      resets;
 
+  // the falls are in time order, so the search stops at the first one
+  // before the frame's window
   function automatic bit exposed(input int frame, input realtime now);
-    for (int i = 0; i < resets; i++) begin
-      if (reset_fall[i] > frame_first_time[frame] - EXPOSED_BEFORE && reset_fall[i] <= now - EXPOSED_AFTER) begin
+    for (int i = resets - 1; i >= 0; i--) begin
+      if (reset_fall[i] <= frame_first_time[frame] - EXPOSED_BEFORE) begin
+        break;
+      end
+      if (reset_fall[i] <= now - EXPOSED_AFTER) begin
         return 1'b1;
       end
     end
     return 1'b0;
   endfunction
 
-  // mac side driver
+  // mac side driver, reset by any pulse of its pin, even one between two
+  // of its edges
+  bit  mac_pin_fell;
   int  drive_frame = -1;
   int  drive_beat;
   int  drive_next;
@@ -289,9 +319,10 @@ module fltx_ingress_tb;
         drive_beat++;
       end
     end
-    if (!mac_rst_n) begin
+    if (!mac_rst_n || mac_pin_fell) begin
       s_axis_tvalid <= 1'b0;
       drive_frame = -1;
+      mac_pin_fell = 1'b0;
     end else if (!s_axis_tvalid || accepted) begin
       if (drive_frame < 0 && !mac_pause && drive_next < frames_made) begin
         drive_frame = drive_next;
@@ -320,11 +351,19 @@ module fltx_ingress_tb;
     end
   end
 
-  // ready while stopped, and the stop and restart times in mac cycles
+  always @(negedge mac_rst_n) begin
+    mac_pin_fell = 1'b1;
+  end
+
+  // ready while a side is stopped, and the stop and restart times in mac
+  // cycles. The stopped test takes each side's held reset, which covers the
+  // functional reset and the fifo's lengthening of a short one.
   logic [3:0] mac_rst_history = '0;
-  logic [4:0] core_rst_history = '0;
+  logic [5:0] core_rst_history = '0;
   bit         checks_armed;
   bit         port_checks = 1'b1;
+  int         mac_edges;
+  int         core_edges;
   int         stop_edges;
   int         restart_edges;
   bit         stop_pending;
@@ -334,8 +373,47 @@ module fltx_ingress_tb;
   int         stop_maximum;
   int         restart_minimum = 1000;
   int         restart_maximum;
+  logic       hold_active;
+  bit         hold_restart_pending;
+  bit         hold_restart_seen;
+  int         hold_restart_edges;
+  int         hold_restart_minimum = 1000;
+  int         hold_restart_maximum;
+
+  assign hold_active = dut.u_fifo.wr_reset || dut.u_fifo.rd_reset;
+
+  // where each side's held reset ends, in edges of its own clock after
+  // its pin rose
+  int  mac_rise_edge;
+  int  core_rise_edge;
+  bit  write_hold_pending;
+  bit  write_hold_seen;
+  int  write_hold_last;
+  bit  read_hold_pending;
+  bit  read_hold_seen;
+  int  read_hold_last;
+  int  hold_end_minimum = 1000;
+  int  hold_end_maximum;
+
+  function automatic void check_hold_end(input string side, input int edges);
+    if (edges < HOLD_END_FIRST || edges > HOLD_END_LAST) begin
+      fail($sformatf("%s side's held reset ends at edge %0d after the pin rose", side, edges));
+    end
+    hold_end_minimum = edges < hold_end_minimum ? edges : hold_end_minimum;
+    hold_end_maximum = edges > hold_end_maximum ? edges : hold_end_maximum;
+  endfunction
 
   always @(posedge mac_clk) begin
+    mac_edges++;
+    if (write_hold_pending) begin
+      if (dut.u_fifo.wr_reset) begin
+        write_hold_seen = 1'b1;
+        write_hold_last = mac_edges;
+      end else if (write_hold_seen) begin
+        write_hold_pending = 1'b0;
+        check_hold_end("write", write_hold_last - mac_rise_edge);
+      end
+    end
     if (checks_armed && port_checks) begin
       if ($isunknown(s_axis_tready)) begin
         fail("s_axis_tready unknown");
@@ -343,9 +421,12 @@ module fltx_ingress_tb;
       if (s_axis_tready && (mac_rst_history != 4'd0 || (core_rst_history & CORE_STOPPED) == CORE_STOPPED)) begin
         fail("s_axis_tready high while a side is stopped");
       end
+      if (s_axis_tvalid && s_axis_tready && mac_rst) begin
+        fail("s_axis_ handshake at an edge where the mac side's reset acts");
+      end
     end
-    mac_rst_history <= {mac_rst_history[2:0], mac_rst};
-    core_rst_history <= {core_rst_history[3:0], rst};
+    mac_rst_history <= {mac_rst_history[2:0], dut.u_fifo.wr_reset};
+    core_rst_history <= {core_rst_history[4:0], dut.u_fifo.rd_reset};
     if (stop_pending) begin
       stop_edges++;
       if (!s_axis_tready) begin
@@ -368,15 +449,47 @@ module fltx_ingress_tb;
         restart_maximum = restart_edges > restart_maximum ? restart_edges : restart_maximum;
       end
     end
+    if (hold_restart_pending) begin
+      if (hold_active) begin
+        hold_restart_seen = 1'b1;
+        hold_restart_edges = 0;
+      end else if (hold_restart_seen) begin
+        hold_restart_edges++;
+        if (s_axis_tready) begin
+          hold_restart_pending = 1'b0;
+          if (hold_restart_edges > HOLD_RESTART_LIMIT) begin
+            fail($sformatf("s_axis_tready back only %0d mac cycles after the held resets ended", hold_restart_edges));
+          end
+          hold_restart_minimum = hold_restart_edges < hold_restart_minimum ? hold_restart_edges : hold_restart_minimum;
+          hold_restart_maximum = hold_restart_edges > hold_restart_maximum ? hold_restart_edges : hold_restart_maximum;
+        end
+      end
+    end
   end
 
   // the core side reads again, in core cycles after the reset pins rise
+  // and after the held resets end
   int read_restart_edges;
   bit read_restart_pending;
   int read_restart_minimum = 1000;
   int read_restart_maximum;
+  bit hold_read_restart_pending;
+  bit hold_read_restart_seen;
+  int hold_read_restart_edges;
+  int hold_read_restart_minimum = 1000;
+  int hold_read_restart_maximum;
 
   always @(posedge clk) begin
+    core_edges++;
+    if (read_hold_pending) begin
+      if (dut.u_fifo.rd_reset) begin
+        read_hold_seen = 1'b1;
+        read_hold_last = core_edges;
+      end else if (read_hold_seen) begin
+        read_hold_pending = 1'b0;
+        check_hold_end("read", read_hold_last - core_rise_edge);
+      end
+    end
     if (read_restart_pending) begin
       read_restart_edges++;
       if (dut.u_fifo.rd_run) begin
@@ -388,6 +501,22 @@ module fltx_ingress_tb;
         read_restart_maximum = read_restart_edges > read_restart_maximum ? read_restart_edges : read_restart_maximum;
       end
     end
+    if (hold_read_restart_pending) begin
+      if (hold_active) begin
+        hold_read_restart_seen = 1'b1;
+        hold_read_restart_edges = 0;
+      end else if (hold_read_restart_seen) begin
+        hold_read_restart_edges++;
+        if (dut.u_fifo.rd_run) begin
+          hold_read_restart_pending = 1'b0;
+          if (hold_read_restart_edges > HOLD_READ_RESTART_LIMIT) begin
+            fail($sformatf("core side reads again only %0d core cycles after the held resets ended", hold_read_restart_edges));
+          end
+          hold_read_restart_minimum = hold_read_restart_edges < hold_read_restart_minimum ? hold_read_restart_edges : hold_read_restart_minimum;
+          hold_read_restart_maximum = hold_read_restart_edges > hold_read_restart_maximum ? hold_read_restart_edges : hold_read_restart_maximum;
+        end
+      end
+    end
   end
 
   // both pointers are clear whenever a side starts to run again
@@ -410,6 +539,36 @@ module fltx_ingress_tb;
     read_running <= dut.u_fifo.rd_run;
   end
 
+  // A side runs again only once the other side has left stop too
+  // (microarchitecture, Ingress). Each side sees the other's stopped flag
+  // through a synchronizer, so where a side starts to run, the other side may
+  // have stopped again since, but for no longer than that crossing takes. The
+  // write side's flag reaches the read side at most four core edges after it
+  // changes, the 740 ps input and a late resolution included, which spans at
+  // most three mac edges; the read side's flag reaches the write side at most
+  // 3.74 ns after it changes, which spans at most six core edges. A side that
+  // starts while the other has been stopped for longer did not wait for it.
+  localparam int WRITE_STOPPED_CROSSING = 4;
+  localparam int READ_STOPPED_CROSSING = 7;
+  int write_stopped_edges;
+  int read_stopped_edges;
+
+  always @(posedge mac_clk) begin
+    if (checks_armed && dut.u_fifo.wr_run && !write_running && read_stopped_edges > READ_STOPPED_CROSSING) begin
+      fail($sformatf("write side runs again while the read side has been stopped for %0d core cycles",
+        read_stopped_edges));
+    end
+    write_stopped_edges <= dut.u_fifo.wr_stopped === 1'b1 ? write_stopped_edges + 1 : 0;
+  end
+
+  always @(posedge clk) begin
+    if (checks_armed && dut.u_fifo.rd_run && !read_running && write_stopped_edges > WRITE_STOPPED_CROSSING) begin
+      fail($sformatf("read side runs again while the write side has been stopped for %0d mac cycles",
+        write_stopped_edges));
+    end
+    read_stopped_edges <= dut.u_fifo.rd_stopped === 1'b1 ? read_stopped_edges + 1 : 0;
+  end
+
   // payload bank control and consumer
   bit          bank_full [2];
   logic        bank_write;
@@ -498,7 +657,8 @@ module fltx_ingress_tb;
       match_next = frame + 1;
       return;
     end
-    fail(commit ? "commit without a frame" : "drop without a frame");
+    fail($sformatf("%s without a frame, %0.1f ns after the last reset pin fell", commit ? "commit" : "drop",
+                   resets > 0 ? (now - reset_fall[resets - 1]) / 1000.0 : 0.0));
   endfunction
 
   always @(posedge clk) begin
@@ -550,7 +710,12 @@ module fltx_ingress_tb;
     repeat (count) @(posedge mac_clk);
   endtask
 
+  // A pin changes 1.13 ps after the caller's time, which keeps it off every
+  // edge of both clocks (whole picoseconds for mac_clk, multiples of 50 fs
+  // for core_clk), where the outcome would depend on the order of the
+  // simulator's events rather than on the design.
   task automatic reset_pins(input bit mac, input bit core, input realtime length);
+    #1.13;
     if (resets == RESETS_MAX) begin
       fail("too many resets");
     end else begin
@@ -563,34 +728,58 @@ module fltx_ingress_tb;
       stop_pending = 1'b1;
     end
     if (mac) begin
+      write_hold_pending = 1'b0;
       mac_rst_n = 1'b0;
     end
     if (core) begin
+      read_hold_pending = 1'b0;
       core_rst_n = 1'b0;
     end
     #(length);
     mac_rst_n = 1'b1;
     core_rst_n = 1'b1;
+    if (mac) begin
+      mac_rise_edge = mac_edges;
+      write_hold_seen = 1'b0;
+      write_hold_pending = 1'b1;
+    end
+    if (core) begin
+      core_rise_edge = core_edges;
+      read_hold_seen = 1'b0;
+      read_hold_pending = 1'b1;
+    end
     restart_edges = 0;
     restart_pending = 1'b1;
     read_restart_edges = 0;
     read_restart_pending = 1'b1;
+    hold_restart_seen = 1'b0;
+    hold_restart_pending = 1'b1;
+    hold_read_restart_seen = 1'b0;
+    hold_read_restart_pending = 1'b1;
   endtask
 
   task automatic wait_restart();
     int count;
     count = 0;
-    while ((restart_pending || read_restart_pending) && count < 200) begin
+    while ((restart_pending || read_restart_pending || hold_restart_pending || hold_read_restart_pending
+            || write_hold_pending || read_hold_pending) && count < 200) begin
       @(posedge mac_clk);
       count++;
     end
-    if (restart_pending) begin
+    if (restart_pending || hold_restart_pending) begin
       fail("s_axis_tready did not rise after a reset");
       restart_pending = 1'b0;
+      hold_restart_pending = 1'b0;
     end
-    if (read_restart_pending) begin
+    if (read_restart_pending || hold_read_restart_pending) begin
       fail("core side did not read again after a reset");
       read_restart_pending = 1'b0;
+      hold_read_restart_pending = 1'b0;
+    end
+    if (write_hold_pending || read_hold_pending) begin
+      fail("held reset did not end");
+      write_hold_pending = 1'b0;
+      read_hold_pending = 1'b0;
     end
   endtask
 
@@ -659,32 +848,66 @@ module fltx_ingress_tb;
     end
   endtask
 
-`ifdef FLTX_SHORT_RESETS
-  // a pin pulse of any length, without the port bookkeeping of reset_pins
-  task automatic short_pulse(input bit mac, input bit core, input realtime length);
-    if (mac) begin
-      mac_rst_n = 1'b0;
-    end
-    if (core) begin
-      core_rst_n = 1'b0;
+  // pin pulses in cycles of the pulsed reset's clock, the mac clock's for
+  // both, where 0 stands for 0.3 of a cycle
+  function automatic realtime short_length(input bit mac, input int cycles);
+    realtime period;
+    period = mac ? 1000.0 : 740.7;
+    return cycles == 0 ? 0.3 * period : real'(cycles) * period;
+  endfunction
+
+  task automatic short_sweep(input int which, input int first, input int last);
+    release_maximum = 20;
+    gap_percent = 10;
+    for (int cycles = first; cycles <= last; cycles++) begin
+      int failing;
+      failing = 0;
+      for (int step = 0; step < short_steps; step++) begin
+        int errors_before;
+        errors_before = errors;
+        if (frames_made - drive_next < 3) begin
+          make_mixed_frames(4, 20);
+        end
+        wait_handshakes(1 + random_below(12));
+        #(SWEEP_STEP * step);
+        reset_pins(which != 1, which != 0, short_length(which != 1, cycles));
+        short_resets++;
+        wait_restart();
+        failing += errors > errors_before;
+      end
+      if (failing > 0) begin
+        $display("fltx_ingress_tb: %0d of %0d short resets of %0d cycles fail a check", failing, short_steps, cycles);
+      end
     end
-    #(length);
-    mac_rst_n = 1'b1;
-    core_rst_n = 1'b1;
   endtask
 
-  task automatic wait_running();
-    int count;
-    count = 0;
-    while (!(dut.u_fifo.wr_run && dut.u_fifo.rd_run && !mac_rst && !rst) && count < 200) begin
-      @(posedge mac_clk);
-      count++;
-    end
-    if (count == 200) begin
-      fail("fifo sides not both running 200 mac cycles after a short reset");
+  // Two resets, the second falling 0 to 10 ns after the first rises, on
+  // the same pins or the other ones, in every order. A short pair takes
+  // random pulses of 4 to 14 cycles.
+  int pairs;
+
+  task automatic paired_resets(input bit short);
+    gap_percent = 10;
+    release_maximum = 20;
+    for (int first = 0; first < 3; first++) begin
+      for (int second = 0; second < 3; second++) begin
+        for (int gap = 0; gap <= PAIR_GAPS; gap++) begin
+          if (frames_made - drive_next < 3) begin
+            make_mixed_frames(4, 20);
+          end
+          wait_handshakes(1 + random_below(20));
+          #(real'(random_below(1000)));
+          reset_pins(first != 1, first != 0, short ? short_length(first != 1, SHORT_MINIMUM + random_below(11)) : RESET_LENGTH);
+          #(PAIR_GAP_STEP * real'(gap));
+          reset_pins(second != 1, second != 0, short ? short_length(second != 1, SHORT_MINIMUM + random_below(11)) : RESET_LENGTH);
+          wait_restart();
+          pairs++;
+        end
+      end
     end
+    make_mixed_frames(6, 30);
+    drain();
   endtask
-`endif
 
   function automatic void check_lost();
     for (int frame = match_next; frame < frames_made; frame++) begin
@@ -721,8 +944,8 @@ module fltx_ingress_tb;
     void'($value$plusargs("random_resets=%d", random_resets));
     short_steps = SWEEP_STEPS;
     void'($value$plusargs("short_steps=%d", short_steps));
-    short_first = 1;
-    short_last = 10;
+    short_first = SHORT_MINIMUM;
+    short_last = 14;
     void'($value$plusargs("short_first=%d", short_first));
     void'($value$plusargs("short_last=%d", short_last));
     random_state = mix(seed);
@@ -744,7 +967,7 @@ module fltx_ingress_tb;
     #1.0;
     mac_rst_n = 1'b0;
     core_rst_n = 1'b0;
-    #(RESET_MINIMUM + real'(random_below(5000)));
+    #(RESET_LENGTH + real'(random_below(5000)));
     if (random_below(2) == 0) begin
       core_rst_n = 1'b1;
       #(real'(random_below(3000)));
@@ -787,7 +1010,7 @@ module fltx_ingress_tb;
     gap_percent = 0;
     make_mixed_frames(4, 0);
     wait_full();
-    reset_pins(1'b1, 1'b0, RESET_MINIMUM);
+    reset_pins(1'b1, 1'b0, RESET_LENGTH);
     consumer_hold = 1'b0;
     make_mixed_frames(3, 0);
     wait_restart();
@@ -798,7 +1021,7 @@ module fltx_ingress_tb;
     consumer_hold = 1'b1;
     make_mixed_frames(4, 0);
     wait_full();
-    reset_pins(1'b0, 1'b1, RESET_MINIMUM);
+    reset_pins(1'b0, 1'b1, RESET_LENGTH);
     consumer_hold = 1'b0;
     make_mixed_frames(3, 0);
     wait_restart();
@@ -809,7 +1032,7 @@ module fltx_ingress_tb;
     mac_pause = 1'b1;
     make_mixed_frames(3, 0);
     mac_cycles(20);
-    reset_pins(1'b0, 1'b1, RESET_MINIMUM);
+    reset_pins(1'b0, 1'b1, RESET_LENGTH);
     mac_pause = 1'b0;
     wait_restart();
     drain();
@@ -819,14 +1042,14 @@ module fltx_ingress_tb;
     consumer_hold = 1'b1;
     make_mixed_frames(4, 0);
     wait_full();
-    reset_pins(1'b1, 1'b1, RESET_MINIMUM);
+    reset_pins(1'b1, 1'b1, RESET_LENGTH);
     consumer_hold = 1'b0;
     make_mixed_frames(3, 0);
     wait_restart();
     drain();
     gap_percent = 30;
 
-    // minimum-length resets swept over the transfer between the clocks
+    // 64 ns resets swept over the transfer between the clocks
     for (int which = 0; which < 3; which++) begin
       $display("fltx_ingress_tb: sweep %0s", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
       release_maximum = 20;
@@ -840,7 +1063,7 @@ module fltx_ingress_tb;
         end
         wait_handshakes(1 + random_below(20));
         #(SWEEP_STEP * step);
-        reset_pins(which != 1, which != 0, RESET_MINIMUM);
+        reset_pins(which != 1, which != 0, RESET_LENGTH);
         wait_restart();
       end
       drain();
@@ -856,58 +1079,52 @@ module fltx_ingress_tb;
       make_mixed_frames(3, 30);
       wait_handshakes(1 + random_below(200));
       #(real'(random_below(1000)));
-      reset_pins(which != 1, which != 0, RESET_MINIMUM + real'(random_below(150000)));
+      reset_pins(which != 1, which != 0, RESET_LENGTH + real'(random_below(150000)));
       wait_restart();
     end
     make_mixed_frames(6, 30);
     drain();
 
+    $display("fltx_ingress_tb: paired resets");
+    paired_resets(1'b0);
+
 `ifdef FLTX_SHORT_RESETS
-    // Reset pulses of 1 to 10 cycles of the reset's clock are below the
-    // specified minimum, so the interface promises nothing at the ports and
-    // the port and frame checks are off. Only the fifo's own rules are
-    // judged, by its assertions and the pointer checks above.
+    // Pulses from the specified minimum of four edges of the pulsed reset's
+    // clock up to 14 cycles, swept over the transfer between the clocks
+    // with every check on. A count of the pulses that fail a check is
+    // printed for each length.
+    for (int which = 0; which < 3; which++) begin
+      $display("fltx_ingress_tb: short resets %0s", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
+      short_sweep(which, short_first, short_last);
+    end
+    make_mixed_frames(6, 30);
+    drain();
+
+    $display("fltx_ingress_tb: paired short resets");
+    paired_resets(1'b1);
+
+    // Below the minimum a mac that leaves its reset with the pin can hand
+    // over a beat at the edge where the block's own reset first acts, so
+    // these pulses are judged on the fifo's own rules only, by its
+    // assertions and the pointer checks above.
     check_lost();
     port_checks = 1'b0;
     for (int which = 0; which < 3; which++) begin
-      $display("fltx_ingress_tb: short resets %0s, below the specified minimum", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
-      release_maximum = 20;
-      gap_percent = 10;
-      for (int cycles = short_first; cycles <= short_last; cycles++) begin
-        int failing;
-        failing = 0;
-        for (int step = 0; step < short_steps; step++) begin
-          int errors_before;
-          errors_before = errors;
-          if (frames_made - drive_next < 3) begin
-            make_mixed_frames(4, 20);
-          end
-          wait_handshakes(1 + random_below(12));
-          #(SWEEP_STEP * step);
-          short_pulse(which != 1, which != 0, cycles * (which == 1 ? 740.7 : 1000.0));
-          short_resets++;
-          wait_running();
-          failing += errors > errors_before;
-        end
-        if (failing > 0) begin
-          $display("fltx_ingress_tb: %0d of %0d short resets of %0d cycles fail a pointer check", failing, short_steps, cycles);
-        end
-      end
+      $display("fltx_ingress_tb: resets %0s below the minimum", which == 0 ? "mac" : (which == 1 ? "core" : "both"));
+      short_sweep(which, 0, SHORT_MINIMUM - 1);
     end
-
-    // a reset of the minimum length, then whole frames with every check
     mac_pause = 1'b1;
     mac_cycles(20);
     #(real'(random_below(1000)));
-    reset_pins(1'b1, 1'b1, RESET_MINIMUM);
+    reset_pins(1'b1, 1'b1, short_length(1'b1, SHORT_MINIMUM));
     wait_restart();
     drive_next = frames_made;
     match_next = frames_made;
     port_checks = 1'b1;
     mac_pause = 1'b0;
-    $display("fltx_ingress_tb: %0d short resets, traffic after a minimum reset", short_resets);
     make_mixed_frames(8, 30);
     drain();
+    $display("fltx_ingress_tb: %0d short resets", short_resets);
 `endif
 
     check_lost();
@@ -922,6 +1139,10 @@ module fltx_ingress_tb;
              stop_minimum, stop_maximum, restart_minimum, restart_maximum);
     $display("fltx_ingress_tb: core cycles from release to reading again %0d..%0d",
              read_restart_minimum, read_restart_maximum);
+    $display("fltx_ingress_tb: from the end of the held resets, mac cycles to ready high %0d..%0d, core cycles to reading again %0d..%0d",
+             hold_restart_minimum, hold_restart_maximum, hold_read_restart_minimum, hold_read_restart_maximum);
+    $display("fltx_ingress_tb: a held reset ends at edge %0d..%0d after its pin rose; %0d paired resets",
+             hold_end_minimum, hold_end_maximum, pairs);
     if (errors == 0 && frames_stored > 0 && frames_dropped > 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tests/unit/fltx_regs_tb.sv b/tests/unit/fltx_regs_tb.sv
index f216460..3ca435a 100644
--- a/tests/unit/fltx_regs_tb.sv
+++ b/tests/unit/fltx_regs_tb.sv
@@ -6,8 +6,11 @@ module fltx_regs_tb #(
   timeprecision 10fs;
 
   localparam realtime CORE_HALF_PERIOD = 370.35;
-  localparam int CORE_RESET_CYCLES = 86;
-  localparam int AXIL_RESET_CYCLES = 43;
+  // A pin held low across the specified four edges of its clock gives a
+  // functional reset of six cycles, five when the reset synchronizer
+  // asserts late, so the resets here start at five cycles.
+  localparam int CORE_RESET_CYCLES = 5;
+  localparam int AXIL_RESET_CYCLES = 5;
   localparam int TIMEOUT_CYCLES = 3000;
   localparam int RANDOM_STEPS = 600;
   localparam realtime TIME_LIMIT = 400.0e6;
@@ -586,9 +589,10 @@ module fltx_regs_tb #(
     model_axil_reset();
   endtask
 
-  // returns at the first axil edge at or after the release of a reset
+  // returns at the first axil edge at or after the release of the last
+  // reset, since the two may end in either order
   task automatic wait_reset_end();
-    if (rst || axil_rst) begin
+    while (rst || axil_rst) begin
       @(negedge rst or negedge axil_rst);
     end
     if ($realtime - axil_rise_time > 2 * DRIVE_SKEW) begin
@@ -596,8 +600,10 @@ module fltx_regs_tb #(
     end
   endtask
 
-  // a read offered in the first cycle after a reset must be taken
-  // as soon as in normal operation
+  // A read offered in the first cycle after a reset must be taken as soon
+  // as in normal operation. A response to a request cut by a short reset
+  // may still be offered then, and the slave takes the read only once the
+  // master has taken that response.
   task automatic first_cycle_read(input logic [15:0] address);
     logic [31:0] expected_data;
     logic [1:0]  expected;
@@ -605,6 +611,9 @@ module fltx_regs_tb #(
     logic [1:0]  response;
     int          edges;
     wait_reset_end();
+    while (s_axil_bvalid || s_axil_rvalid) begin
+      @(posedge axil_clk);
+    end
     expected = expected_read(address, expected_data);
     read_request(address, edges);
     if (edges > 3) begin
diff --git a/tests/unit/handshake_mutants.sh b/tests/unit/handshake_mutants.sh
index c96396f..2f68708 100755
--- a/tests/unit/handshake_mutants.sh
+++ b/tests/unit/handshake_mutants.sh
@@ -4,58 +4,85 @@ set -u
 build=$1
 shift
 flags="--binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} --x-initial unique --x-assign unique"
+starts=seed1,seed2,seed3,seed4
 
+# one bench on a patched copy of the RTL: 0 when every run passes, 1 when
+# one fails, 2 when the patch or the build fails
 run() {
   name=$1
-  patch=$2
-  work=$build/$name
+  bench=$2
+  patch=$3
+  list=tests/unit/fltx_ingress_${bench}_tb.f
+  work=$build/$name/$bench
   rm -rf "$work"
   mkdir -p "$work/rtl"
-  for file in $(grep '^rtl/' tests/unit/fltx_ingress_late_tb.f); do
+  for file in $(grep '^rtl/' "$list"); do
     cp "$file" "$work/$file"
   done
   if [ -n "$patch" ] && ! patch -s -d "$work" -p1 < "$patch" > "$work/patch.log" 2>&1; then
     echo "$name: patch does not apply"
     return 2
   fi
-  sed "s|^rtl/|$work/rtl/|" tests/unit/fltx_ingress_late_tb.f > "$work/files.f"
+  sed "s|^rtl/|$work/rtl/|" "$list" > "$work/files.f"
   echo "bind fltx_ingress_tb fltx_start_probe start_probe();" > "$work/start_probe.sv"
   if ! verilator $flags -f "$work/files.f" tests/unit/fltx_start_probe.sv "$work/start_probe.sv" \
       --top-module fltx_ingress_tb -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
-    echo "$name: build failed"
+    echo "$name: $bench build failed"
     return 2
   fi
-  python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" --run late \
-    --starts seed1,seed2,seed3 --jobs "${THREADS:-4}" > "$work/runs.txt"
+  python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" --run "$bench" \
+    --starts "$starts" --jobs "${THREADS:-4}" > "$work/runs.txt"
+}
+
+# each mutant on the late-synchronizer bench and on the bench with the
+# shortest resets; either failing catches it
+judge() {
+  name=$1
+  patch=$2
+  caught=""
+  for bench in late short; do
+    run "$name" "$bench" "$patch"
+    case $? in
+      0) ;;
+      1) caught="$caught $bench" ;;
+      *) return 2 ;;
+    esac
+  done
+  [ -z "$caught" ] && return 0
+  echo "$caught"
+  return 1
 }
 
 # mutants that no run within the specified environment can catch, with the reason
 survivors=tests/cases/mutants/survivors.txt
 
-status=0
-if ! run unchanged ""; then
-  cat "$build/unchanged/runs.txt" 2>/dev/null
-  echo "unchanged RTL fails the late-synchronizer bench"
+if ! judge unchanged "" > /dev/null; then
+  cat "$build"/unchanged/*/runs.txt 2>/dev/null
+  echo "unchanged RTL fails the late-synchronizer or the short-reset bench"
   exit 1
 fi
-echo "unchanged: passes"
+echo "unchanged: passes both benches"
 
+status=0
 for patch in "$@"; do
   name=$(basename "$patch" .patch)
-  run "$name" "$patch"
+  benches=$(judge "$name" "$patch")
   result=$?
   listed=$(sed -n "s/^$name  *//p" "$survivors")
   if [ $result -eq 1 ] && [ -n "$listed" ]; then
     echo "$name: caught, but listed as a survivor; remove it from $survivors"
     status=1
   elif [ $result -eq 1 ]; then
-    echo "$name: caught, $(grep -m1 '^FAIL' "$build/$name/runs.txt" | cut -c50-200)"
+    for bench in $benches; do
+      echo "$name: caught by $bench, $(grep -m1 '^FAIL' "$build/$name/$bench/runs.txt" | cut -c50-200)"
+    done
   elif [ $result -eq 0 ] && [ -n "$listed" ]; then
     echo "$name: SURVIVED, listed survivor: $listed"
   elif [ $result -eq 0 ]; then
     echo "$name: SURVIVED"
     status=1
   else
+    echo "$benches"
     status=1
   fi
 done
