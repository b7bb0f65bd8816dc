--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -109,6 +109,10 @@
   logic d1_in_step;
   logic d1_fold;
   logic join_pending;
+  logic stale;
+  logic flush;
+  logic unpark;
+  logic [BUF_PTR_BITS-1:0] rptr_load;
 
   logic advance;
   logic release_now;
@@ -352,6 +356,14 @@
 
   assign consume_valid = advance && present && !release_now;
 
+  // Words dropped while the lane is out of step leave a gap behind the read
+  // pointer, so a marker read before the gap can be taken for a later one.
+  // Such a lane neither parks nor stays parked, and it restarts its search at
+  // the write pointer once no stop entry is left to read.
+  assign flush = run && lane_enable && state == LANE_SEEK && stale && !stopped_sync;
+  assign unpark = run && lane_enable && stale && (state == LANE_PARKED || (state == LANE_SEEK && seek_park));
+  assign rptr_load = flush ? wptr : rptr_next;
+
   always_comb begin
     if (!run) begin
       rptr_next = '0;
@@ -404,11 +416,11 @@
       loss <= 1'b0;
       dsk_leave <= 1'b0;
     end else begin
-      state <= state_next;
+      state <= unpark ? LANE_SEEK : state_next;
       // one register behind the synchronizer, so the request of an rxq reset is seen no later
       // than the jump of its pointer
       wptr <= run ? wptr_sync_bin : '0;
-      rptr <= rptr_next;
+      rptr <= rptr_load;
       rptr_public <= rptr_public_next;
       rptr_gray <= rptr_public_next ^ (rptr_public_next >> 1);
 
@@ -417,7 +429,7 @@
         marker_kind <= d1_entry.marker_kind;
       end
 
-      d1_valid <= consume_valid;
+      d1_valid <= consume_valid && !flush;
       d1_seek <= state == LANE_SEEK;
       d1_in_step <= state == LANE_IN_STEP;
       d1_fold <= state == LANE_IN_STEP || state == LANE_DRAIN;
@@ -434,7 +446,7 @@
       join_start <= consume_valid && join_pending && (state == LANE_IN_STEP || state == LANE_DRAIN);
 
       loss <= loss_now;
-      dsk_leave <= leave_now;
+      dsk_leave <= leave_now || (dsk_release && stale);
     end
   end
 
@@ -446,10 +458,21 @@
     end
   end
 
+  // words dropped outside a restart, while the lane seeks or is parked
+  always_ff @(posedge clk) begin
+    if (rst || !run || !lane_enable) begin
+      stale <= 1'b0;
+    end else if (word_dropped && overflow_sync && (state == LANE_SEEK || state == LANE_PARKED)) begin
+      stale <= 1'b1;
+    end else if (flush) begin
+      stale <= 1'b0;
+    end
+  end
+
   assign fold_enable = d1_fold;
 
   assign ram_ren = run;
-  assign ram_raddr = rptr_next[BUF_ADDR_BITS-1:0];
+  assign ram_raddr = rptr_load[BUF_ADDR_BITS-1:0];
 
   // reports
   assign dsk_fill_ok = fill_ok;
