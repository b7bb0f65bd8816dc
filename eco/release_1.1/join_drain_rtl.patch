--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -417,12 +417,13 @@
         d1_addr <= rptr;
       end
 
+      // a lane whose stream stops before its first common read drains with the join still pending
       if (release_now) begin
         join_pending <= 1'b1;
-      end else if (consume_valid || state != LANE_IN_STEP) begin
+      end else if (consume_valid || (state != LANE_IN_STEP && state != LANE_DRAIN)) begin
         join_pending <= 1'b0;
       end
-      join_start <= consume_valid && join_pending && state == LANE_IN_STEP;
+      join_start <= consume_valid && join_pending && (state == LANE_IN_STEP || state == LANE_DRAIN);
 
       loss <= loss_now;
       dsk_leave <= leave_now;
