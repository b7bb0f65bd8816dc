diff -ru a/rtl/osf_elastic_read.sv b/rtl/osf_elastic_read.sv
--- a/rtl/osf_elastic_read.sv	2026-12-24 02:02:02.071904490 +0000
+++ b/rtl/osf_elastic_read.sv	2026-12-24 02:02:02.082289618 +0000
@@ -296,9 +296,11 @@
           end
         end
         LANE_PARKED: begin
+          // a stop wins over a release in the same cycle, because the skip can set P beyond the
+          // stop entry, and the lane would then never drain to it
           if (dsk_drop) begin
             state_next = LANE_SEEK;
-          end else if (dsk_release) begin
+          end else if (dsk_release && !stopped_sync) begin
             state_next = LANE_IN_STEP;
             release_now = 1'b1;
             advance = dsk_read && !dsk_hold;
@@ -341,9 +343,9 @@
       endcase
     end
 
-    // a release that finds the lane no longer parked came from a report that a stop had made
-    // stale, and the lane answers it with a leave so that the controller takes it out of step
-    if (dsk_release && state != LANE_PARKED) begin
+    // a release that finds the lane no longer parked, or parked behind a stopped write side,
+    // is answered with a leave so that the controller takes it out of step
+    if (dsk_release && (state != LANE_PARKED || stopped_sync)) begin
       leave_now = 1'b1;
     end
   end
