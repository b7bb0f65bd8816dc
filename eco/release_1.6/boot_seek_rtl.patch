diff -ru a/rtl/osf_pkg.sv b/rtl/osf_pkg.sv
--- a/rtl/osf_pkg.sv
+++ b/rtl/osf_pkg.sv
@@ -12,6 +12,7 @@
   localparam int BUF_ADDR_BITS = 6;
   localparam int BUF_PTR_BITS = BUF_ADDR_BITS + 1;
   localparam int READ_THRESHOLD = 16;
+  localparam int BOOT_SEEK_THRESHOLD = 10;
   localparam int DESKEW_WINDOW = 24;
   localparam int SKP_DELETE_THRESHOLD = 48;
 
diff -ru a/rtl/osf_elastic_read.sv b/rtl/osf_elastic_read.sv
--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -29,6 +29,7 @@
 
   // deskew commands, from the quad's input registers
   input  logic dsk_read,
+  input  logic dsk_boot,
   input  logic dsk_hold,
   input  logic dsk_release,
   input  logic [5:0] dsk_skip,
@@ -86,7 +87,9 @@
   logic overflow_sync;
 
   localparam logic [2:0] SETTLE_CYCLES = 3'(2 * SYNC_STAGES + 2);
-  localparam int BOOT_FILL_SLACK = 1;
+
+  // a seek that pauses, as on a stop entry, parks up to two words deeper
+  localparam int BOOT_DEEP_FILL = BOOT_SEEK_THRESHOLD + 4;
 
   handshake_state_t hs_state;
   handshake_state_t hs_next;
@@ -111,15 +114,17 @@
   logic fill_negative;
   logic present;
   logic fill_ok;
+  logic seek_fill_ok;
+  logic report_fill_ok;
   logic [BUF_PTR_BITS-1:0] marker_addr;
   logic marker_kind;
   logic boot_park;
-  logic park_deep;
   logic [BUF_PTR_BITS-1:0] d1_addr;
   logic d1_seek;
   logic d1_in_step;
   logic d1_fold;
   logic join_pending;
+  logic boot_join;
   logic stale;
   logic flush;
   logic unpark;
@@ -298,12 +303,20 @@
   assign present = fill != '0 && !fill_negative;
   assign fill_ok = !fill_negative && fill >= BUF_PTR_BITS'(READ_THRESHOLD);
 
+  // With no lane in step a lane seeks at a lower fill, so that it stands at READ_THRESHOLD
+  // again once its park report and the boot's release have travelled.
+  assign seek_fill_ok = dsk_boot ? !fill_negative && fill >= BUF_PTR_BITS'(BOOT_SEEK_THRESHOLD) : fill_ok;
+
+  // A boot starts its common read on the release and not on fill reports, so while no lane is in
+  // step a parked lane reports instead whether its park lies too deep to boot on.
+  assign report_fill_ok = (dsk_boot && state == LANE_PARKED) ? fill >= BUF_PTR_BITS'(BOOT_DEEP_FILL) : fill_ok;
+
   // lane read state
   assign seek_park = d1_valid && d1_seek && d1_entry.marker;
   assign seek_stop = d1_valid && d1_seek && d1_entry.stop;
   assign fold_stop = d1_valid && (d1_fold || d1_discard) && d1_entry.stop;
   assign common_read = dsk_read && !dsk_hold;
-  assign seek_advance = fill_ok || (stopped_sync && present);
+  assign seek_advance = seek_fill_ok || (stopped_sync && present);
   assign skipping = skip_left != '0;
 
   always_comb begin
@@ -357,8 +370,9 @@
           end else begin
             // A released lane folds from its first read at a fill of READ_THRESHOLD. Reads before
             // it, issued on fill reports from the park, only lengthen the skip, and the entries
-            // owed are discarded as they arrive, so that no such read finds the lane empty.
-            owing = skipping || (join_pending && !fill_ok);
+            // owed are discarded as they arrive, so that no such read finds the lane empty. A boot
+            // issues its first reads on the release itself, and its lanes take them all.
+            owing = skipping || (join_pending && !fill_ok && !boot_join);
             absorb = common_read && owing;
             advance = present && !rewind && (common_read || skipping);
             discard = advance && owing;
@@ -374,15 +388,21 @@
           end
         end
         LANE_DRAIN: begin
+          // A draining lane keeps to the common read while any lane is in step, so that the last
+          // blocks of a stream keep one timestamp on every lane. Its fill report no longer holds
+          // the common read back.
           if (fold_stop) begin
             state_next = LANE_STOPPED;
           end else begin
-            advance = present;
-            discard = advance && skipping;
+            owing = skipping;
+            absorb = common_read && owing;
+            advance = present && (common_read || dsk_boot || skipping);
+            discard = advance && owing;
           end
         end
         default: begin
-          if (!stopped_sync) begin
+          // a short stream written while the lane drained the one before is sought through at once
+          if (!stopped_sync || present) begin
             state_next = LANE_SEEK;
           end
         end
@@ -405,7 +425,7 @@
   assign flush = run && lane_enable && state == LANE_SEEK && stale && !stopped_sync;
   assign unpark = run && lane_enable && stale && (state == LANE_PARKED || (state == LANE_SEEK && seek_park));
 
-  // A lane dropped from its park seeks on from READ_THRESHOLD, like a lane that has just become
+  // A lane dropped from its park seeks on from its seek depth, like a lane that has just become
   // active, and not from the words it gathered while parked. park_filled is the fill check of the
   // cycle before, which can only have risen since while P holds, and keeps the compare off the
   // read address.
@@ -420,7 +440,7 @@
     end else if (rewind) begin
       jump_target = rptr - skip_left;
     end else begin
-      jump_target = wptr - BUF_PTR_BITS'(READ_THRESHOLD);
+      jump_target = dsk_boot ? wptr - BUF_PTR_BITS'(BOOT_SEEK_THRESHOLD) : wptr - BUF_PTR_BITS'(READ_THRESHOLD);
     end
   end
 
@@ -432,10 +452,6 @@
   assign release_excess = BUF_PTR_BITS'(dsk_skip) + BUF_PTR_BITS'(common_read) - release_room;
   assign release_over = !release_excess[BUF_PTR_BITS-1] && release_excess != '0;
 
-  // A lane that entered SEEK with more than READ_THRESHOLD words, as after a stream that followed
-  // its last one closely, parks above it, and a boot on that park would keep every lane as deep.
-  assign park_deep = fill > BUF_PTR_BITS'(READ_THRESHOLD + BOOT_FILL_SLACK);
-
   // the step is formed ahead of the advance, which then only selects it
   assign rptr_step = rptr + BUF_PTR_BITS'(1);
 
@@ -528,6 +544,7 @@
       d1_addr <= '0;
       d1_discard <= 1'b0;
       join_pending <= 1'b0;
+      boot_join <= 1'b0;
       join_start <= 1'b0;
       loss <= 1'b0;
       dsk_leave <= 1'b0;
@@ -547,8 +564,8 @@
       if (seek_park && state == LANE_SEEK) begin
         marker_addr <= d1_addr;
         marker_kind <= d1_entry.marker_kind;
-        // only a park on a long interval at the seek's own depth can start the common read
-        boot_park <= d1_entry.marker_long && !park_deep;
+        // only a park on a long interval can start the common read
+        boot_park <= d1_entry.marker_long;
       end
 
       d1_valid <= consume_valid && !jump;
@@ -568,6 +585,13 @@
       end
       join_start <= consume_valid && !discard && join_pending && (state == LANE_IN_STEP || state == LANE_DRAIN);
 
+      // dsk_boot falls in the cycle after the boot's release
+      if (release_now) begin
+        boot_join <= dsk_boot;
+      end else if (!join_pending) begin
+        boot_join <= 1'b0;
+      end
+
       if (release_now) begin
         skip_left <= release_over ? release_excess : '0;
       end else if (state != LANE_IN_STEP && state != LANE_DRAIN) begin
@@ -578,7 +602,7 @@
         skip_left <= skip_left - BUF_PTR_BITS'(1);
       end
       rewind <= release_now && release_over;
-      park_filled <= state == LANE_PARKED && fill_ok;
+      park_filled <= state == LANE_PARKED && seek_fill_ok;
 
       loss <= loss_now;
       dsk_leave <= leave_now || (dsk_release && stale);
@@ -610,7 +634,7 @@
   assign ram_raddr = rptr_load[BUF_ADDR_BITS-1:0];
 
   // reports
-  assign dsk_fill_ok = fill_ok && !skipping;
+  assign dsk_fill_ok = state == LANE_DRAIN || (report_fill_ok && !skipping);
   assign dsk_marker = d1_valid && d1_in_step && d1_entry.marker;
   assign dsk_marker_kind = d1_entry.marker_kind;
   assign dsk_parked = state == LANE_PARKED;
diff -ru a/rtl/osf_deskew_ctrl.sv b/rtl/osf_deskew_ctrl.sv
--- a/rtl/osf_deskew_ctrl.sv
+++ b/rtl/osf_deskew_ctrl.sv
@@ -17,6 +17,7 @@
 
   // commands, registered here, they are the top's dsk_ output registers
   output logic read,
+  output logic boot,
   output logic [LANES-1:0] hold,
   output logic [LANES-1:0] release_lane,
   output logic [LANES*6-1:0] skip,
@@ -39,6 +40,7 @@
 
   // history of issued reads, bit k = read issued k+1 cycles ago
   logic [REPORT_DELAY-1:0] read_history;
+  logic [REPORT_DELAY-1:0] boot_history;
   logic [REPORT_DELAY-1:0][LANES-1:0] release_history;
   logic [LANES-1:0][REPORT_DELAY-1:0] hold_history;
 
@@ -74,6 +76,7 @@
   count_t boot_cycles;
   logic [LANES-1:0] boot_seen;
   count_t [KINDS-1:0] boot_wait;
+  logic [KINDS-1:0] boot_shallow;
 
   // cycle terms
   logic [LANES-1:0] active;
@@ -121,9 +124,13 @@
   logic read_next;
   logic no_lane_in_step;
   logic boot_start;
+  logic boot_due;
   logic boot_fire;
+  logic boot_refuse;
   logic first_kind;
   count_t [KINDS-1:0] boot_wait_now;
+  logic [KINDS-1:0] boot_new;
+  logic [KINDS-1:0] boot_shallow_now;
   count_t boot_skip;
 
   // lane terms
@@ -143,7 +150,9 @@
   end
 
   // common read, from the registered lane set
-  assign read_next = |active && &(fill_ok | ~active);
+  // Fill reports from before a boot's release are from the parks, whose fill the release moves,
+  // so the common read starts on the release itself and follows the reports after it.
+  assign read_next = |active && (|boot_history || &(fill_ok | ~active));
 
   // marker windows
   always_comb begin
@@ -232,8 +241,8 @@
   // joining
   assign no_lane_in_step = !(|in_step);
   assign boot_start = no_lane_in_step && !boot_active && |boot_candidate;
-  assign boot_fire = no_lane_in_step && (boot_active || boot_start)
-                  && (&boot_candidate || (boot_active && boot_cycles >= WINDOW));
+  assign boot_due = no_lane_in_step && (boot_active || boot_start)
+                 && (&boot_candidate || (boot_active && boot_cycles >= WINDOW));
 
   always_comb begin
     first_kind = boot_kind;
@@ -250,14 +259,35 @@
   always_comb begin
     for (int kind = 0; kind < KINDS; kind++) begin
       boot_wait_now[kind] = boot_wait[kind];
+      boot_new[kind] = 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         if (boot_candidate[lane] && !boot_seen[lane] && parked_kind[lane] == kind[0]) begin
           boot_wait_now[kind] = '0;
+          boot_new[kind] = 1'b1;
         end
       end
     end
   end
 
+  // A boot whose lanes all reported a deep park when the latest of them was first seen would leave
+  // every lane in step that deep, so it is refused, and its lanes seek again.
+  always_comb begin
+    for (int kind = 0; kind < KINDS; kind++) begin
+      boot_shallow_now[kind] = boot_shallow[kind];
+      if (boot_new[kind]) begin
+        boot_shallow_now[kind] = 1'b0;
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (boot_candidate[lane] && parked_kind[lane] == kind[0] && !fill_ok[lane]) begin
+            boot_shallow_now[kind] = 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  assign boot_fire = boot_due && boot_shallow_now[first_kind];
+  assign boot_refuse = boot_due && !boot_shallow_now[first_kind];
+
   // The boot skips every lane by the cycles since the latest of them was seen parked. That lane
   // then starts from its fill at the park and the others from their lead, as if the boot had
   // fired at that park. The four cycles that the park report and the release take cover the
@@ -267,9 +297,9 @@
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       boot_release[lane] = boot_fire && boot_candidate[lane] && parked_kind[lane] == first_kind;
-      // A park that cannot boot is dropped without an error. On a short interval it may lie on
-      // another marker than the others, and a deep one would keep every booted lane deep.
-      boot_drop[lane] = (boot_fire && boot_candidate[lane] && parked_kind[lane] != first_kind)
+      // A park on a short interval may lie on another marker than the others, so it is dropped
+      // without an error.
+      boot_drop[lane] = (boot_due && boot_candidate[lane] && (parked_kind[lane] != first_kind || boot_refuse))
                      || (no_lane_in_step && parked_seen[lane] && !parked_boot[lane]);
       release_normal[lane] = !no_lane_in_step && parked_seen[lane] && can_release[parked_kind[lane]];
       park_timeout[lane] = !no_lane_in_step && parked_seen[lane] && !release_normal[lane]
@@ -286,6 +316,7 @@
   always_ff @(posedge clk) begin
     if (rst || arm_start) begin
       read <= 1'b0;
+      boot <= 1'b1;
       hold <= '0;
       release_lane <= '0;
       skip <= '0;
@@ -295,6 +326,7 @@
       error_pending <= '0;
     end else begin
       read <= read_next;
+      boot <= !(|in_step);
       release_lane <= release_next;
       drop <= drop_next;
       in_step <= in_step_next;
@@ -326,8 +358,10 @@
       hold_history <= '0;
       release_history <= '0;
       read_history <= '0;
+      boot_history <= '0;
     end else begin
       read_history <= {read_history[REPORT_DELAY-2:0], read};
+      boot_history <= {boot_history[REPORT_DELAY-2:0], boot_fire};
       release_history <= {release_history[REPORT_DELAY-2:0], release_lane};
       for (int lane = 0; lane < LANES; lane++) begin
         if (!in_step_next[lane]) begin
@@ -440,8 +474,10 @@
     if (rst || arm_start) begin
       boot_seen <= '0;
       boot_wait <= '0;
+      boot_shallow <= '0;
     end else begin
       boot_seen <= boot_candidate;
+      boot_shallow <= boot_shallow_now;
       for (int kind = 0; kind < KINDS; kind++) begin
         if (boot_wait_now[kind] != COUNT_MAX) begin
           boot_wait[kind] <= boot_wait_now[kind] + COUNT_BITS'(1);
@@ -457,7 +493,7 @@
       boot_active <= 1'b0;
       boot_kind <= 1'b0;
       boot_cycles <= '0;
-    end else if (boot_fire || !no_lane_in_step || !(|boot_candidate)) begin
+    end else if (boot_due || !no_lane_in_step || !(|boot_candidate)) begin
       boot_active <= 1'b0;
       boot_cycles <= '0;
     end else begin
diff -ru a/rtl/osf_quad.sv b/rtl/osf_quad.sv
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -44,6 +44,7 @@
 
   // deskew commands
   input  logic dsk_read,
+  input  logic dsk_boot,
   input  logic [LANES_PER_QUAD-1:0] dsk_hold,
   input  logic [LANES_PER_QUAD-1:0] dsk_release,
   input  logic [6*LANES_PER_QUAD-1:0] dsk_skip,
@@ -83,6 +84,7 @@
   logic ctl_arm_q;
   logic qrec_ready_q;
   logic dsk_read_q;
+  logic dsk_boot_q;
   logic [LANES_PER_QUAD-1:0] dsk_hold_q;
   logic [LANES_PER_QUAD-1:0] dsk_release_q;
   logic [6*LANES_PER_QUAD-1:0] dsk_skip_q;
@@ -193,6 +195,7 @@
       ctl_arm_q <= 1'b0;
       qrec_ready_q <= 1'b0;
       dsk_read_q <= 1'b0;
+      dsk_boot_q <= 1'b1;
       dsk_hold_q <= '0;
       dsk_release_q <= '0;
       dsk_skip_q <= '0;
@@ -203,6 +206,7 @@
       ctl_arm_q <= ctl_arm;
       qrec_ready_q <= qrec_ready;
       dsk_read_q <= dsk_read;
+      dsk_boot_q <= dsk_boot;
       dsk_hold_q <= dsk_hold;
       dsk_release_q <= dsk_release;
       dsk_skip_q <= dsk_skip;
@@ -430,6 +434,7 @@
       .ram_raddr(ram_raddr),
       .ram_rdata(ram_rdata),
       .dsk_read(dsk_read_q),
+      .dsk_boot(dsk_boot_q),
       .dsk_hold(dsk_hold_q[lane]),
       .dsk_release(dsk_release_q[lane]),
       .dsk_skip(dsk_skip_q[6*lane +: 6]),
diff -ru a/rtl/osf_top.sv b/rtl/osf_top.sv
--- a/rtl/osf_top.sv
+++ b/rtl/osf_top.sv
@@ -78,6 +78,7 @@
 
   // deskew commands, output registers of osf_deskew_ctrl
   logic dsk_read;
+  logic dsk_boot;
   logic [LANES-1:0] dsk_hold;
   logic [LANES-1:0] dsk_release;
   logic [6*LANES-1:0] dsk_skip;
@@ -228,6 +229,7 @@
     .qrec_data(quad_qrec_data[0]),
     .qrec_ready(quad_qrec_ready[0]),
     .dsk_read(dsk_read),
+    .dsk_boot(dsk_boot),
     .dsk_hold(dsk_hold[3:0]),
     .dsk_release(dsk_release[3:0]),
     .dsk_skip(dsk_skip[23:0]),
@@ -269,6 +271,7 @@
     .qrec_data(quad_qrec_data[1]),
     .qrec_ready(quad_qrec_ready[1]),
     .dsk_read(dsk_read),
+    .dsk_boot(dsk_boot),
     .dsk_hold(dsk_hold[7:4]),
     .dsk_release(dsk_release[7:4]),
     .dsk_skip(dsk_skip[47:24]),
@@ -310,6 +313,7 @@
     .qrec_data(quad_qrec_data[2]),
     .qrec_ready(quad_qrec_ready[2]),
     .dsk_read(dsk_read),
+    .dsk_boot(dsk_boot),
     .dsk_hold(dsk_hold[11:8]),
     .dsk_release(dsk_release[11:8]),
     .dsk_skip(dsk_skip[71:48]),
@@ -351,6 +355,7 @@
     .qrec_data(quad_qrec_data[3]),
     .qrec_ready(quad_qrec_ready[3]),
     .dsk_read(dsk_read),
+    .dsk_boot(dsk_boot),
     .dsk_hold(dsk_hold[15:12]),
     .dsk_release(dsk_release[15:12]),
     .dsk_skip(dsk_skip[95:72]),
@@ -515,6 +520,7 @@
     .parked_boot(parked_boot_q),
     .leave(leave_q),
     .read(dsk_read),
+    .boot(dsk_boot),
     .hold(dsk_hold),
     .release_lane(dsk_release),
     .skip(dsk_skip),
