--- a/rtl/osf_deskew_ctrl.sv
+++ b/rtl/osf_deskew_ctrl.sv
@@ -56,6 +56,10 @@
   logic [KINDS-1:0] reference_defined;
   count_t [KINDS-1:0] reference_age;
 
+  // marker interval, reads from one window opening to the next
+  count_t [KINDS-1:0] marker_gap;
+  logic [KINDS-1:0] interval_long;
+
   // lanes
   count_t [LANES-1:0] hold_left;
   count_t [LANES-1:0] park_reads;
@@ -66,6 +70,7 @@
   logic boot_active;
   logic boot_kind;
   count_t boot_cycles;
+  logic stepping;
 
   // cycle terms
   logic [LANES-1:0] active;
@@ -94,6 +99,7 @@
   count_t [KINDS-1:0][LANES-1:0] reads_since_report;
   count_t [KINDS-1:0] age_next;
   logic [KINDS-1:0] can_release;
+  logic [KINDS-1:0] interval_long_next;
 
   logic [LANES-1:0] hold_assign;
   logic [LANES-1:0] hold_assign_nonzero;
@@ -104,6 +110,7 @@
   logic [LANES-1:0] park_timeout;
   logic [LANES-1:0] boot_release;
   logic [LANES-1:0] boot_drop;
+  logic [LANES-1:0] orphan_drop;
   logic [LANES-1:0] release_next;
   logic [LANES-1:0] drop_next;
   logic [LANES-1:0] error_next;
@@ -189,6 +196,9 @@
       can_release[kind] = reference_defined[kind] && !in_window[kind]
                        && reference_age[kind] + count_t'(read) <= WINDOW
                        && reference_age[kind] != COUNT_MAX;
+
+      // a reference serves releases only after an interval of COUNT_MAX reads or more
+      interval_long_next[kind] = opening[kind] ? marker_gap[kind] == COUNT_MAX : interval_long[kind];
     end
   end
 
@@ -233,6 +243,9 @@
     for (int lane = 0; lane < LANES; lane++) begin
       boot_release[lane] = boot_fire && parked_seen[lane] && parked_kind[lane] == first_kind;
       boot_drop[lane] = boot_fire && parked_seen[lane] && parked_kind[lane] != first_kind;
+      // a lane still parked when the last lane in step leaves is dropped, not started alone. A parked lane
+      // with a full buffer cannot write its stop entry at a disarm and would otherwise be booted by itself.
+      orphan_drop[lane] = stepping && no_lane_in_step && parked_seen[lane] && !(&parked_seen);
       release_normal[lane] = !no_lane_in_step && parked_seen[lane] && can_release[parked_kind[lane]];
       park_timeout[lane] = !no_lane_in_step && parked_seen[lane] && !release_normal[lane]
                         && (park_reads[lane] >= WINDOW || (park_reads[lane] == WINDOW - 1 && read));
@@ -258,7 +271,7 @@
     end else begin
       read <= read_next;
       release_lane <= release_next;
-      drop <= drop_next;
+      drop <= drop_next | orphan_drop;
       in_step <= in_step_next;
       for (int lane = 0; lane < LANES; lane++) begin
         if (release_normal[lane]) begin
@@ -305,7 +318,7 @@
           park_reads[lane] <= park_reads[lane] + count_t'(read);
         end
 
-        if (release_next[lane] || drop_next[lane]) begin
+        if (release_next[lane] || drop_next[lane] || orphan_drop[lane]) begin
           blind[lane] <= 3'(BLIND_CYCLES);
         end else if (blind[lane] != '0) begin
           blind[lane] <= blind[lane] - 3'd1;
@@ -361,11 +374,13 @@
         end
 
         if (boot_fire) begin
-          reference_defined[kind] <= kind[0] == first_kind;
+          reference_defined[kind] <= kind[0] == first_kind && interval_long_next[kind];
           reference_age[kind] <= '0;
         end else begin
           if (close[kind] && close_valid[kind]) begin
-            reference_defined[kind] <= 1'b1;
+            reference_defined[kind] <= interval_long_next[kind];
+          end else begin
+            reference_defined[kind] <= reference_defined[kind] && interval_long_next[kind];
           end
           reference_age[kind] <= age_next[kind];
         end
@@ -373,6 +388,25 @@
     end
   end
 
+  // marker intervals
+  always_ff @(posedge clk) begin
+    if (rst || arm_start) begin
+      marker_gap <= '0;
+      interval_long <= '0;
+      stepping <= 1'b0;
+    end else begin
+      for (int kind = 0; kind < KINDS; kind++) begin
+        if (opening[kind]) begin
+          marker_gap[kind] <= '0;
+        end else if (marker_gap[kind] != COUNT_MAX) begin
+          marker_gap[kind] <= marker_gap[kind] + count_t'(read);
+        end
+      end
+      interval_long <= interval_long_next;
+      stepping <= |in_step;
+    end
+  end
+
   // bootstrap
   always_ff @(posedge clk) begin
     if (rst || arm_start) begin
