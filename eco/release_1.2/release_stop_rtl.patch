--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -340,6 +340,12 @@
         end
       endcase
     end
+
+    // a release that finds the lane no longer parked came from a report that a stop had made
+    // stale, and the lane answers it with a leave so that the controller takes it out of step
+    if (dsk_release && state != LANE_PARKED) begin
+      leave_now = 1'b1;
+    end
   end
 
   assign consume_valid = advance && present && !release_now;
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -530,4 +530,15 @@
     if (read_valid)
       reg_rdata <= read_data;
 
+  // A release that finds the lane no longer parked must come back as a leave report three
+  // cycles after it reached the port, so that with the top's input register and the
+  // controller the lane is out of step five cycles after its release, within the loop's eight.
+  for (genvar lane = 0; lane < LANES_PER_QUAD; lane++) begin : g_stale_release
+    stale_release_leaves: assert property (
+      @(posedge core_free_clk) disable iff (core_rst)
+      $past(dsk_release[lane], 3) && !$past(core_rst, 2) && !$past(core_rst)
+        && !$past(dsk_parked[lane]) && $past(core_gate_ran) |-> dsk_leave[lane]
+    );
+  end
+
 endmodule
