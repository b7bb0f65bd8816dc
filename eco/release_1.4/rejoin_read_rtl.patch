--- a/rtl/osf_deskew_ctrl.sv
+++ b/rtl/osf_deskew_ctrl.sv
@@ -32,6 +32,7 @@
   localparam int REPORT_DELAY = 4;
   localparam int BLIND_CYCLES = 4;
   localparam logic [COUNT_BITS-1:0] WINDOW = COUNT_BITS'(DESKEW_WINDOW);
+  localparam logic [COUNT_BITS-1:0] RELEASE_REACH = COUNT_BITS'(DESKEW_WINDOW + 8);
   localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
 
   typedef logic [COUNT_BITS-1:0] count_t;
@@ -198,8 +199,9 @@
         age_next[kind] = reference_age[kind] + count_t'(read);
       end
 
+      // a lane 20 words behind the lanes in step is seen parked some 24 reads after their report
       can_release[kind] = reference_defined[kind] && !in_window[kind]
-                       && reference_age[kind] + count_t'(read) <= WINDOW
+                       && reference_age[kind] + count_t'(read) <= RELEASE_REACH
                        && reference_age[kind] != COUNT_MAX;
 
       // a reference serves releases only after an interval of COUNT_MAX reads or more
--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -96,6 +96,7 @@
   logic [BUF_PTR_BITS-1:0] wptr;
   logic [BUF_PTR_BITS-1:0] rptr;
   logic [BUF_PTR_BITS-1:0] rptr_next;
+  logic [BUF_PTR_BITS-1:0] rptr_step;
   logic [BUF_PTR_BITS-1:0] rptr_public;
   logic [BUF_PTR_BITS-1:0] rptr_public_next;
   logic [BUF_PTR_BITS-1:0] rptr_target;
@@ -114,8 +115,21 @@
   logic stale;
   logic flush;
   logic unpark;
+  logic trim;
+  logic jump;
+  logic [BUF_PTR_BITS-1:0] jump_target;
   logic [BUF_PTR_BITS-1:0] rptr_load;
 
+  // entries owed after a release
+  logic [BUF_PTR_BITS-1:0] skip_left;
+  logic skipping;
+  logic rewind;
+  logic park_filled;
+  logic d1_discard;
+  logic [BUF_PTR_BITS-1:0] release_room;
+  logic [BUF_PTR_BITS-1:0] release_excess;
+  logic release_over;
+
   logic advance;
   logic release_now;
   logic underflow;
@@ -125,6 +139,11 @@
   logic seek_stop;
   logic fold_stop;
   logic consume_valid;
+  logic common_read;
+  logic seek_advance;
+  logic owing;
+  logic absorb;
+  logic discard;
 
   logic [7:0] drop_seen;
   logic [7:0] drop_last;
@@ -274,7 +293,10 @@
   // lane read state
   assign seek_park = d1_valid && d1_seek && d1_entry.marker;
   assign seek_stop = d1_valid && d1_seek && d1_entry.stop;
-  assign fold_stop = d1_valid && d1_fold && d1_entry.stop;
+  assign fold_stop = d1_valid && (d1_fold || d1_discard) && d1_entry.stop;
+  assign common_read = dsk_read && !dsk_hold;
+  assign seek_advance = fill_ok || (stopped_sync && present);
+  assign skipping = skip_left != '0;
 
   always_comb begin
     state_next = state;
@@ -283,6 +305,9 @@
     underflow = 1'b0;
     leave_now = 1'b0;
     loss_now = 1'b0;
+    owing = 1'b0;
+    absorb = 1'b0;
+    discard = 1'b0;
     if (!run || !lane_enable) begin
       state_next = LANE_OFF;
       leave_now = state == LANE_IN_STEP;
@@ -298,7 +323,7 @@
           end else if (seek_stop) begin
             state_next = LANE_STOPPED;
           end else begin
-            advance = fill_ok || (stopped_sync && present);
+            advance = seek_advance;
           end
         end
         LANE_PARKED: begin
@@ -322,8 +347,14 @@
             state_next = LANE_STOPPED;
             leave_now = 1'b1;
           end else begin
-            advance = dsk_read && !dsk_hold;
-            if (advance && !present) begin
+            // A released lane folds from its first read at a fill of READ_THRESHOLD. Reads before
+            // it, issued on fill reports from the park, only lengthen the skip, and the entries
+            // owed are discarded as they arrive, so that no such read finds the lane empty.
+            owing = skipping || (join_pending && !fill_ok);
+            absorb = common_read && owing;
+            advance = present && !rewind && (common_read || skipping);
+            discard = advance && owing;
+            if (common_read && !present && !owing) begin
               state_next = LANE_SEEK;
               underflow = 1'b1;
               leave_now = 1'b1;
@@ -339,6 +370,7 @@
             state_next = LANE_STOPPED;
           end else begin
             advance = present;
+            discard = advance && skipping;
           end
         end
         default: begin
@@ -364,17 +396,46 @@
   // the write pointer once no stop entry is left to read.
   assign flush = run && lane_enable && state == LANE_SEEK && stale && !stopped_sync;
   assign unpark = run && lane_enable && stale && (state == LANE_PARKED || (state == LANE_SEEK && seek_park));
-  assign rptr_load = flush ? wptr : rptr_next;
+
+  // A lane dropped from its park seeks on from READ_THRESHOLD, like a lane that has just become
+  // active, and not from the words it gathered while parked. park_filled is the fill check of the
+  // cycle before, which can only have risen since while P holds, and keeps the compare off the
+  // read address.
+  assign trim = run && lane_enable && state == LANE_PARKED && dsk_drop && park_filled && !stopped_sync;
+
+  // pointer loads beside the read path, selected by registered terms
+  assign jump = flush || trim || (run && lane_enable && rewind);
+
+  always_comb begin
+    if (flush) begin
+      jump_target = wptr;
+    end else if (rewind) begin
+      jump_target = rptr - skip_left;
+    end else begin
+      jump_target = wptr - BUF_PTR_BITS'(READ_THRESHOLD);
+    end
+  end
+
+  assign rptr_load = jump ? jump_target : rptr_next;
+
+  // The release still sets P to the marker plus the skip. The part past the write pointer is
+  // moved into skip_left in the next cycle (rewind), which keeps the compare off the read address.
+  assign release_room = wptr - marker_addr;
+  assign release_excess = BUF_PTR_BITS'(dsk_skip) + BUF_PTR_BITS'(common_read) - release_room;
+  assign release_over = !release_excess[BUF_PTR_BITS-1] && release_excess != '0;
+
+  // the step is formed ahead of the advance, which then only selects it
+  assign rptr_step = rptr + BUF_PTR_BITS'(1);
 
   always_comb begin
     if (!run) begin
       rptr_next = '0;
     end else if (release_now) begin
-      rptr_next = marker_addr + BUF_PTR_BITS'(dsk_skip) + BUF_PTR_BITS'(advance);
-    end else if (!lane_enable) begin
-      rptr_next = rptr;
+      rptr_next = marker_addr + BUF_PTR_BITS'(dsk_skip) + BUF_PTR_BITS'(common_read);
+    end else if (lane_enable && advance) begin
+      rptr_next = rptr_step;
     end else begin
-      rptr_next = rptr + BUF_PTR_BITS'(advance);
+      rptr_next = rptr;
     end
   end
 
@@ -414,10 +475,14 @@
       d1_in_step <= 1'b0;
       d1_fold <= 1'b0;
       d1_addr <= '0;
+      d1_discard <= 1'b0;
       join_pending <= 1'b0;
       join_start <= 1'b0;
       loss <= 1'b0;
       dsk_leave <= 1'b0;
+      skip_left <= '0;
+      rewind <= 1'b0;
+      park_filled <= 1'b0;
     end else begin
       state <= unpark ? LANE_SEEK : state_next;
       // one register behind the synchronizer, so the request of an rxq reset is seen no later
@@ -434,10 +499,11 @@
         boot_park <= d1_entry.marker_long;
       end
 
-      d1_valid <= consume_valid && !flush;
+      d1_valid <= consume_valid && !jump;
       d1_seek <= state == LANE_SEEK;
-      d1_in_step <= state == LANE_IN_STEP;
-      d1_fold <= state == LANE_IN_STEP || state == LANE_DRAIN;
+      d1_in_step <= state == LANE_IN_STEP && !discard;
+      d1_fold <= (state == LANE_IN_STEP || state == LANE_DRAIN) && !discard;
+      d1_discard <= discard;
       if (advance) begin
         d1_addr <= rptr;
       end
@@ -445,10 +511,22 @@
       // a lane whose stream stops before its first common read drains with the join still pending
       if (release_now) begin
         join_pending <= 1'b1;
-      end else if (consume_valid || (state != LANE_IN_STEP && state != LANE_DRAIN)) begin
+      end else if ((consume_valid && !discard) || (state != LANE_IN_STEP && state != LANE_DRAIN)) begin
         join_pending <= 1'b0;
       end
-      join_start <= consume_valid && join_pending && (state == LANE_IN_STEP || state == LANE_DRAIN);
+      join_start <= consume_valid && !discard && join_pending && (state == LANE_IN_STEP || state == LANE_DRAIN);
+
+      if (release_now) begin
+        skip_left <= release_over ? release_excess : '0;
+      end else if (state != LANE_IN_STEP && state != LANE_DRAIN) begin
+        skip_left <= '0;
+      end else if (absorb && !discard) begin
+        skip_left <= skip_left + BUF_PTR_BITS'(1);
+      end else if (discard && !absorb) begin
+        skip_left <= skip_left - BUF_PTR_BITS'(1);
+      end
+      rewind <= release_now && release_over;
+      park_filled <= state == LANE_PARKED && fill_ok;
 
       loss <= loss_now;
       dsk_leave <= leave_now || (dsk_release && stale);
@@ -480,7 +558,7 @@
   assign ram_raddr = rptr_load[BUF_ADDR_BITS-1:0];
 
   // reports
-  assign dsk_fill_ok = fill_ok;
+  assign dsk_fill_ok = fill_ok && !skipping;
   assign dsk_marker = d1_valid && d1_in_step && d1_entry.marker;
   assign dsk_marker_kind = d1_entry.marker_kind;
   assign dsk_parked = state == LANE_PARKED;
@@ -491,7 +569,11 @@
   assign in_step = state == LANE_IN_STEP;
   assign stopped_state = state == LANE_STOPPED;
   assign drained = state == LANE_OFF || (state == LANE_STOPPED && fill == '0);
-  assign word_discarded = (state == LANE_SEEK || release_now) && advance;
+  // the terms are spelled out, and owed entries are counted from D1, so that the counter stays
+  // off the read address logic
+  assign word_discarded = (run && lane_enable && state == LANE_SEEK && !seek_park && !seek_stop && seek_advance)
+                       || (release_now && common_read)
+                       || d1_discard;
 
   // write pointer crossing, at most one step per cycle outside the handshake
   logic quiet;
@@ -506,4 +588,16 @@
     |-> BUF_PTR_BITS'($past(wptr_sync_bin) - $past(wptr_sync_bin, 2)) <= BUF_PTR_BITS'(2)
   );
 
+  // neither P nor the published pointer passes the write pointer, but for P in the cycle after a
+  // release whose skip ran past it
+  rptr_behind_wptr: assert property (
+    @(posedge clk) disable iff (rst)
+    run && lane_enable && !rewind |-> !fill_negative
+  );
+
+  public_behind_wptr: assert property (
+    @(posedge clk) disable iff (rst)
+    run |-> BUF_PTR_BITS'(wptr - rptr_public) <= BUF_PTR_BITS'(BUF_DEPTH)
+  );
+
 endmodule
