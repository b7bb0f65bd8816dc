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
@@ -94,6 +98,7 @@
   count_t [KINDS-1:0][LANES-1:0] reads_since_report;
   count_t [KINDS-1:0] age_next;
   logic [KINDS-1:0] can_release;
+  logic [KINDS-1:0] interval_long_next;
 
   logic [LANES-1:0] hold_assign;
   logic [LANES-1:0] hold_assign_nonzero;
@@ -189,6 +194,9 @@
       can_release[kind] = reference_defined[kind] && !in_window[kind]
                        && reference_age[kind] + count_t'(read) <= WINDOW
                        && reference_age[kind] != COUNT_MAX;
+
+      // a reference serves releases only after an interval of COUNT_MAX reads or more
+      interval_long_next[kind] = opening[kind] ? marker_gap[kind] == COUNT_MAX : interval_long[kind];
     end
   end
 
@@ -361,11 +369,13 @@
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
@@ -373,6 +383,23 @@
     end
   end
 
+  // marker intervals
+  always_ff @(posedge clk) begin
+    if (rst || arm_start) begin
+      marker_gap <= '0;
+      interval_long <= '0;
+    end else begin
+      for (int kind = 0; kind < KINDS; kind++) begin
+        if (opening[kind]) begin
+          marker_gap[kind] <= '0;
+        end else if (marker_gap[kind] != COUNT_MAX) begin
+          marker_gap[kind] <= marker_gap[kind] + count_t'(read);
+        end
+      end
+      interval_long <= interval_long_next;
+    end
+  end
+
   // bootstrap
   always_ff @(posedge clk) begin
     if (rst || arm_start) begin
