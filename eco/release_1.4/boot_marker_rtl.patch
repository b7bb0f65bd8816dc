--- a/rtl/osf_deskew_ctrl.sv
+++ b/rtl/osf_deskew_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic [LANES-1:0] marker_kind,
   input  logic [LANES-1:0] parked,
   input  logic [LANES-1:0] parked_kind,
+  input  logic [LANES-1:0] parked_boot,
   input  logic [LANES-1:0] leave,
 
   // commands, registered here, they are the top's dsk_ output registers
@@ -70,12 +71,15 @@
   logic boot_active;
   logic boot_kind;
   count_t boot_cycles;
+  logic [LANES-1:0] boot_seen;
+  count_t [KINDS-1:0] boot_wait;
 
   // cycle terms
   logic [LANES-1:0] active;
   logic [LANES-1:0] stale;
   logic [LANES-1:0] joined_recently;
   logic [LANES-1:0] parked_seen;
+  logic [LANES-1:0] boot_candidate;
   logic [2:0] recent_reads;
 
   logic [KINDS-1:0][LANES-1:0] report;
@@ -118,6 +122,8 @@
   logic boot_start;
   logic boot_fire;
   logic first_kind;
+  count_t [KINDS-1:0] boot_wait_now;
+  count_t boot_skip;
 
   // lane terms
   always_comb begin
@@ -129,6 +135,7 @@
         joined_recently[lane] = joined_recently[lane] || release_history[k][lane];
       end
       parked_seen[lane] = parked[lane] && !in_step[lane] && blind[lane] == '0;
+      boot_candidate[lane] = parked_seen[lane] && parked_boot[lane];
     end
     recent_reads = 3'(read) + 3'(read_history[0]) + 3'(read_history[1])
                  + 3'(read_history[2]) + 3'(read_history[3]);
@@ -222,25 +229,46 @@
 
   // joining
   assign no_lane_in_step = !(|in_step);
-  assign boot_start = no_lane_in_step && !boot_active && |parked_seen;
+  assign boot_start = no_lane_in_step && !boot_active && |boot_candidate;
   assign boot_fire = no_lane_in_step && (boot_active || boot_start)
-                  && (&parked_seen || (boot_active && boot_cycles >= WINDOW));
+                  && (&boot_candidate || (boot_active && boot_cycles >= WINDOW));
 
   always_comb begin
     first_kind = boot_kind;
     if (!boot_active) begin
       for (int lane = LANES - 1; lane >= 0; lane--) begin
-        if (parked_seen[lane]) begin
+        if (boot_candidate[lane]) begin
           first_kind = parked_kind[lane];
         end
       end
     end
   end
 
+  // cycles since the latest lane of each kind was first seen on a park that can boot
+  always_comb begin
+    for (int kind = 0; kind < KINDS; kind++) begin
+      boot_wait_now[kind] = boot_wait[kind];
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (boot_candidate[lane] && !boot_seen[lane] && parked_kind[lane] == kind[0]) begin
+          boot_wait_now[kind] = '0;
+        end
+      end
+    end
+  end
+
+  // The boot skips every lane by the cycles since the latest of them was seen parked. That lane
+  // then starts from its fill at the park and the others from their lead, as if the boot had
+  // fired at that park. The four cycles that the park report and the release take cover the
+  // write rate of 64 words in 65 cycles, so the skip never passes the words that lane gathered.
+  assign boot_skip = boot_wait_now[first_kind];
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      boot_release[lane] = boot_fire && parked_seen[lane] && parked_kind[lane] == first_kind;
-      boot_drop[lane] = boot_fire && parked_seen[lane] && parked_kind[lane] != first_kind;
+      boot_release[lane] = boot_fire && boot_candidate[lane] && parked_kind[lane] == first_kind;
+      // A park that cannot boot is dropped without an error. On a short interval it may lie on
+      // another marker than the others, and a deep one would keep every booted lane deep.
+      boot_drop[lane] = (boot_fire && boot_candidate[lane] && parked_kind[lane] != first_kind)
+                     || (no_lane_in_step && parked_seen[lane] && !parked_boot[lane]);
       release_normal[lane] = !no_lane_in_step && parked_seen[lane] && can_release[parked_kind[lane]];
       park_timeout[lane] = !no_lane_in_step && parked_seen[lane] && !release_normal[lane]
                         && (park_reads[lane] >= WINDOW || (park_reads[lane] == WINDOW - 1 && read));
@@ -271,6 +299,8 @@
       for (int lane = 0; lane < LANES; lane++) begin
         if (release_normal[lane]) begin
           skip[6*lane +: 6] <= age_next[parked_kind[lane]];
+        end else if (boot_release[lane]) begin
+          skip[6*lane +: 6] <= boot_skip;
         end else begin
           skip[6*lane +: 6] <= '0;
         end
@@ -370,7 +400,7 @@
 
         if (boot_fire) begin
           reference_defined[kind] <= kind[0] == first_kind && interval_long_next[kind];
-          reference_age[kind] <= '0;
+          reference_age[kind] <= boot_skip;
         end else begin
           if (close[kind] && close_valid[kind]) begin
             reference_defined[kind] <= interval_long_next[kind];
@@ -390,7 +420,10 @@
       interval_long <= '0;
     end else begin
       for (int kind = 0; kind < KINDS; kind++) begin
-        if (opening[kind]) begin
+        // the boot marker counts as the last opening, as many reads back as the skip
+        if (boot_fire && kind[0] == first_kind) begin
+          marker_gap[kind] <= boot_skip;
+        end else if (opening[kind]) begin
           marker_gap[kind] <= '0;
         end else if (marker_gap[kind] != COUNT_MAX) begin
           marker_gap[kind] <= marker_gap[kind] + count_t'(read);
@@ -403,10 +436,26 @@
   // bootstrap
   always_ff @(posedge clk) begin
     if (rst || arm_start) begin
+      boot_seen <= '0;
+      boot_wait <= '0;
+    end else begin
+      boot_seen <= boot_candidate;
+      for (int kind = 0; kind < KINDS; kind++) begin
+        if (boot_wait_now[kind] != COUNT_MAX) begin
+          boot_wait[kind] <= boot_wait_now[kind] + COUNT_BITS'(1);
+        end else begin
+          boot_wait[kind] <= COUNT_MAX;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || arm_start) begin
       boot_active <= 1'b0;
       boot_kind <= 1'b0;
       boot_cycles <= '0;
-    end else if (boot_fire || !no_lane_in_step || !(|parked_seen)) begin
+    end else if (boot_fire || !no_lane_in_step || !(|boot_candidate)) begin
       boot_active <= 1'b0;
       boot_cycles <= '0;
     end else begin
--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -39,6 +39,7 @@
   output logic dsk_marker_kind,
   output logic dsk_parked,
   output logic dsk_parked_kind,
+  output logic dsk_parked_boot,
   output logic dsk_leave,
 
   // to osf_run_folder
@@ -104,6 +105,7 @@
   logic fill_ok;
   logic [BUF_PTR_BITS-1:0] marker_addr;
   logic marker_kind;
+  logic boot_park;
   logic [BUF_PTR_BITS-1:0] d1_addr;
   logic d1_seek;
   logic d1_in_step;
@@ -406,6 +408,7 @@
       rptr_gray <= '0;
       marker_addr <= '0;
       marker_kind <= 1'b0;
+      boot_park <= 1'b0;
       d1_valid <= 1'b0;
       d1_seek <= 1'b0;
       d1_in_step <= 1'b0;
@@ -427,6 +430,8 @@
       if (seek_park && state == LANE_SEEK) begin
         marker_addr <= d1_addr;
         marker_kind <= d1_entry.marker_kind;
+        // only a park on a long interval can start the common read
+        boot_park <= d1_entry.marker_long;
       end
 
       d1_valid <= consume_valid && !flush;
@@ -480,6 +485,7 @@
   assign dsk_marker_kind = d1_entry.marker_kind;
   assign dsk_parked = state == LANE_PARKED;
   assign dsk_parked_kind = marker_kind;
+  assign dsk_parked_boot = boot_park;
 
   // status
   assign in_step = state == LANE_IN_STEP;
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -248,12 +248,36 @@
     end
   end
 
+  // words received since the last marker of each kind
+  // The count runs over every word from the classifier while pipe_rx_valid is set, in a stream
+  // or between streams, and starts at zero with each restart and each loss of pipe_rx_valid,
+  // because the markers before them are unknown. A first marker after either is therefore long
+  // only when 64 words or more came before it.
+  localparam logic [6:0] LONG_INTERVAL = 7'd64;
+
+  logic [1:0][6:0] marker_distance;
+
+  always_ff @(posedge clk) begin
+    if (rst || handshake || !rx_valid) begin
+      marker_distance <= '0;
+    end else begin
+      for (int kind = 0; kind < 2; kind++) begin
+        if (entry_valid && entry.marker && entry.marker_kind == kind[0]) begin
+          marker_distance[kind] <= '0;
+        end else if (entry_valid && marker_distance[kind] != LONG_INTERVAL) begin
+          marker_distance[kind] <= marker_distance[kind] + 7'd1;
+        end
+      end
+    end
+  end
+
   // memory write
   always_comb begin
     stop_entry = '0;
     stop_entry.stop = 1'b1;
     word_entry = entry;
     word_entry.lost = entry.lost || lost_pending;
+    word_entry.marker_long = entry.marker && marker_distance[entry.marker_kind] == LONG_INTERVAL;
   end
 
   assign ram_wen = word_write || stop_write;
@@ -275,4 +299,10 @@
     |-> BUF_PTR_BITS'($past(rptr_sync_bin) - $past(rptr_sync_bin, 2)) <= BUF_PTR_BITS'(2)
   );
 
+  // a read pointer past the write pointer would look like a full buffer here
+  rptr_behind_wptr: assert property (
+    @(posedge clk) disable iff (rst)
+    !handshake |-> BUF_PTR_BITS'(wptr - rptr_copy) <= BUF_PTR_BITS'(BUF_DEPTH)
+  );
+
 endmodule
--- a/rtl/osf_pkg.sv
+++ b/rtl/osf_pkg.sv
@@ -70,7 +70,8 @@
 
   // lane buffer entry, one memory word
   typedef struct packed {
-    logic [10:0] reserved;
+    logic [9:0] reserved;
+    logic marker_long;
     logic lost;
     logic [7:0] info;
     logic error;
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -55,6 +55,7 @@
   output logic [LANES_PER_QUAD-1:0] dsk_marker_kind,
   output logic [LANES_PER_QUAD-1:0] dsk_parked,
   output logic [LANES_PER_QUAD-1:0] dsk_parked_kind,
+  output logic [LANES_PER_QUAD-1:0] dsk_parked_boot,
   output logic [LANES_PER_QUAD-1:0] dsk_leave
 );
 
@@ -118,6 +119,7 @@
   logic [LANES_PER_QUAD-1:0] marker_kind;
   logic [LANES_PER_QUAD-1:0] parked;
   logic [LANES_PER_QUAD-1:0] parked_kind;
+  logic [LANES_PER_QUAD-1:0] parked_boot;
   logic [LANES_PER_QUAD-1:0] leave;
 
   // lane FIFO heads
@@ -422,6 +424,7 @@
       .dsk_marker_kind(marker_kind[lane]),
       .dsk_parked(parked[lane]),
       .dsk_parked_kind(parked_kind[lane]),
+      .dsk_parked_boot(parked_boot[lane]),
       .dsk_leave(leave[lane]),
       .d1_valid(d1_valid),
       .d1_entry(d1_entry),
@@ -515,6 +518,7 @@
       dsk_marker_kind <= '0;
       dsk_parked <= '0;
       dsk_parked_kind <= '0;
+      dsk_parked_boot <= '0;
       dsk_leave <= '0;
     end else begin
       reg_rvalid <= read_valid;
@@ -523,6 +527,7 @@
       dsk_marker_kind <= marker_kind;
       dsk_parked <= parked;
       dsk_parked_kind <= parked_kind;
+      dsk_parked_boot <= parked_boot;
       dsk_leave <= leave & {LANES_PER_QUAD{core_gate_ran}};
     end
 
--- a/rtl/osf_top.sv
+++ b/rtl/osf_top.sv
@@ -97,6 +97,7 @@
   logic [LANES-1:0] quad_marker_kind;
   logic [LANES-1:0] quad_parked;
   logic [LANES-1:0] quad_parked_kind;
+  logic [LANES-1:0] quad_parked_boot;
   logic [LANES-1:0] quad_leave;
 
   // input registers
@@ -110,6 +111,7 @@
   logic [LANES-1:0] marker_kind_q;
   logic [LANES-1:0] parked_q;
   logic [LANES-1:0] parked_kind_q;
+  logic [LANES-1:0] parked_boot_q;
   logic [LANES-1:0] leave_q;
 
   // control and status
@@ -235,6 +237,7 @@
     .dsk_marker_kind(quad_marker_kind[3:0]),
     .dsk_parked(quad_parked[3:0]),
     .dsk_parked_kind(quad_parked_kind[3:0]),
+    .dsk_parked_boot(quad_parked_boot[3:0]),
     .dsk_leave(quad_leave[3:0])
   );
 
@@ -275,6 +278,7 @@
     .dsk_marker_kind(quad_marker_kind[7:4]),
     .dsk_parked(quad_parked[7:4]),
     .dsk_parked_kind(quad_parked_kind[7:4]),
+    .dsk_parked_boot(quad_parked_boot[7:4]),
     .dsk_leave(quad_leave[7:4])
   );
 
@@ -315,6 +319,7 @@
     .dsk_marker_kind(quad_marker_kind[11:8]),
     .dsk_parked(quad_parked[11:8]),
     .dsk_parked_kind(quad_parked_kind[11:8]),
+    .dsk_parked_boot(quad_parked_boot[11:8]),
     .dsk_leave(quad_leave[11:8])
   );
 
@@ -355,6 +360,7 @@
     .dsk_marker_kind(quad_marker_kind[15:12]),
     .dsk_parked(quad_parked[15:12]),
     .dsk_parked_kind(quad_parked_kind[15:12]),
+    .dsk_parked_boot(quad_parked_boot[15:12]),
     .dsk_leave(quad_leave[15:12])
   );
 
@@ -379,6 +385,7 @@
       marker_kind_q <= '0;
       parked_q <= '0;
       parked_kind_q <= '0;
+      parked_boot_q <= '0;
       leave_q <= '0;
     end else begin
       reg_rvalid_q <= quad_reg_rvalid;
@@ -389,6 +396,7 @@
       marker_kind_q <= quad_marker_kind;
       parked_q <= quad_parked;
       parked_kind_q <= quad_parked_kind;
+      parked_boot_q <= quad_parked_boot;
       leave_q <= quad_leave;
     end
 
@@ -504,6 +512,7 @@
     .marker_kind(marker_kind_q),
     .parked(parked_q),
     .parked_kind(parked_kind_q),
+    .parked_boot(parked_boot_q),
     .leave(leave_q),
     .read(dsk_read),
     .hold(dsk_hold),
