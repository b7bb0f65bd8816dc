diff -ru a/rtl/osf_elastic_read.sv b/rtl/osf_elastic_read.sv
--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -19,6 +19,7 @@
 
   // crossings to the rxq side
   output logic [BUF_PTR_BITS-1:0] rptr_gray,
+  output logic [BUF_PTR_BITS-1:0] rptr_catch_gray,
   output logic restart_req,
 
   // lane memory read port
@@ -99,7 +100,12 @@
   logic [BUF_PTR_BITS-1:0] rptr_next;
   logic [BUF_PTR_BITS-1:0] rptr_step;
   logic [BUF_PTR_BITS-1:0] rptr_public;
+  logic [BUF_PTR_BITS-1:0] rptr_gray_next;
+  logic [BUF_PTR_BITS-1:0] rptr_catch_gray_next;
   logic [BUF_PTR_BITS-1:0] rptr_public_next;
+  logic [BUF_PTR_BITS-1:0] rptr_public_step;
+  logic publish_one;
+  logic publish_two;
   logic [BUF_PTR_BITS-1:0] rptr_target;
   logic [BUF_PTR_BITS-1:0] fill;
   logic fill_negative;
@@ -221,7 +227,7 @@
     hs_next = hs_state;
     case (hs_state)
       HS_RESTART: begin
-        if (ack_sync && ack_settle == '0 && state == LANE_OFF && rptr_public == '0) begin
+        if (ack_sync && ack_settle == '0 && state == LANE_OFF && rptr_gray == '0 && rptr_catch_gray == '0) begin
           hs_next = HS_RELEASE;
         end
       end
@@ -456,13 +462,51 @@
     end
   end
 
+  // published pointer, the sum of two counts that cross separately
+  // The sum is held in a register of its own, because adding the two counts ahead of the target
+  // compares did not meet the core clock.
+  assign rptr_public_step = rptr_public + BUF_PTR_BITS'(1);
+  assign publish_one = rptr_public != rptr_target;
+
+  // P can lie past the write pointer while rewind is set, so the second count waits for that
+  // cycle to keep the sum behind the write pointer.
+  assign publish_two = publish_one && rptr_public_step != rptr_target && !rewind;
+
+  function automatic logic [BUF_PTR_BITS-1:0] gray_count(input logic [BUF_PTR_BITS-1:0] gray);
+    gray_count[BUF_PTR_BITS-1] = gray[BUF_PTR_BITS-1];
+    for (int bit_index = BUF_PTR_BITS - 2; bit_index >= 0; bit_index--) begin
+      gray_count[bit_index] = gray_count[bit_index + 1] ^ gray[bit_index];
+    end
+  endfunction
+
+  function automatic logic [BUF_PTR_BITS-1:0] gray_step(input logic [BUF_PTR_BITS-1:0] gray);
+    logic [BUF_PTR_BITS-1:0] count;
+    count = gray_count(gray) + BUF_PTR_BITS'(1);
+    gray_step = count ^ (count >> 1);
+  endfunction
+
   always_comb begin
+    rptr_public_next = rptr_public;
+    rptr_gray_next = rptr_gray;
+    rptr_catch_gray_next = rptr_catch_gray;
     if (!handshake_run) begin
-      rptr_public_next = ack_sync ? '0 : rptr_public;
-    end else if (!run || !lane_enable || rptr_public == rptr_target) begin
-      rptr_public_next = rptr_public;
-    end else begin
-      rptr_public_next = rptr_public + BUF_PTR_BITS'(1);
+      if (ack_sync) begin
+        rptr_public_next = '0;
+        rptr_gray_next = '0;
+        rptr_catch_gray_next = '0;
+      end
+    end else if (run && lane_enable) begin
+      if (publish_two) begin
+        rptr_public_next = rptr_public + BUF_PTR_BITS'(2);
+      end else if (publish_one) begin
+        rptr_public_next = rptr_public_step;
+      end
+      if (publish_one) begin
+        rptr_gray_next = gray_step(rptr_gray);
+      end
+      if (publish_two) begin
+        rptr_catch_gray_next = gray_step(rptr_catch_gray);
+      end
     end
   end
 
@@ -473,6 +517,7 @@
       rptr <= '0;
       rptr_public <= '0;
       rptr_gray <= '0;
+      rptr_catch_gray <= '0;
       marker_addr <= '0;
       marker_kind <= 1'b0;
       boot_park <= 1'b0;
@@ -496,7 +541,8 @@
       wptr <= run ? wptr_sync_bin : '0;
       rptr <= rptr_load;
       rptr_public <= rptr_public_next;
-      rptr_gray <= rptr_public_next ^ (rptr_public_next >> 1);
+      rptr_gray <= rptr_gray_next;
+      rptr_catch_gray <= rptr_catch_gray_next;
 
       if (seek_park && state == LANE_SEEK) begin
         marker_addr <= d1_addr;
@@ -606,4 +652,14 @@
     run |-> BUF_PTR_BITS'(wptr - rptr_public) <= BUF_PTR_BITS'(BUF_DEPTH)
   );
 
+  public_behind_rptr: assert property (
+    @(posedge clk) disable iff (rst)
+    run && lane_enable && !rewind |-> BUF_PTR_BITS'(rptr - rptr_public) <= BUF_PTR_BITS'(BUF_DEPTH)
+  );
+
+  public_sum: assert property (
+    @(posedge clk) disable iff (rst)
+    rptr_public == BUF_PTR_BITS'(gray_count(rptr_gray) + gray_count(rptr_catch_gray))
+  );
+
 endmodule
diff -ru a/rtl/osf_elastic_write.sv b/rtl/osf_elastic_write.sv
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -35,6 +35,7 @@
 
   // crossings from the core side, raw flops of the core side
   input  logic [BUF_PTR_BITS-1:0] rptr_gray_async,
+  input  logic [BUF_PTR_BITS-1:0] rptr_catch_gray_async,
   input  logic restart_req_async,
 
   // status for the rxq gate enable
@@ -50,6 +51,8 @@
   logic request_sync;
   logic [BUF_PTR_BITS-1:0] rptr_gray_sync;
   logic [BUF_PTR_BITS-1:0] rptr_sync_bin;
+  logic [BUF_PTR_BITS-1:0] rptr_catch_gray_sync;
+  logic [BUF_PTR_BITS-1:0] rptr_catch_sync_bin;
   logic handshake;
 
   stream_state_t state;
@@ -94,6 +97,15 @@
     );
   end
 
+  for (genvar bit_index = 0; bit_index < BUF_PTR_BITS; bit_index++) begin : g_sync_rptr_catch
+    osf_sync u_sync (
+      .clk(clk_free),
+      .rst(rst),
+      .data_async(rptr_catch_gray_async[bit_index]),
+      .data_sync(rptr_catch_gray_sync[bit_index])
+    );
+  end
+
   // handshake, free branch
   // ack waits for the gated branch to take the restart, so a closed gate only delays it
   always_ff @(posedge clk_free) begin
@@ -128,6 +140,7 @@
   // pointers
   for (genvar bit_index = 0; bit_index < BUF_PTR_BITS; bit_index++) begin : g_rptr_bin
     assign rptr_sync_bin[bit_index] = ^rptr_gray_sync[BUF_PTR_BITS-1:bit_index];
+    assign rptr_catch_sync_bin[bit_index] = ^rptr_catch_gray_sync[BUF_PTR_BITS-1:bit_index];
   end
 
   assign fill = wptr - rptr_copy;
@@ -210,7 +223,7 @@
       state <= state_next;
       wptr <= wptr_next;
       wptr_gray <= wptr_next ^ (wptr_next >> 1);
-      rptr_copy <= rptr_sync_bin;
+      rptr_copy <= rptr_sync_bin + rptr_catch_sync_bin;
 
       if (word_write) begin
         stopped <= 1'b0;
@@ -298,7 +311,7 @@
 
   assign idle = state == STREAM_WAIT && !handshake;
 
-  // read pointer crossing, at most one step per cycle outside the handshake
+  // read pointer crossings, each count at most one step per cycle outside the handshake
   logic quiet;
 
   assign quiet = !request_sync && !ack && !request;
@@ -309,6 +322,7 @@
     @(posedge clk_free) disable iff (rst)
     quiet && $past(quiet) && $past(quiet, 2)
     |-> BUF_PTR_BITS'($past(rptr_sync_bin) - $past(rptr_sync_bin, 2)) <= BUF_PTR_BITS'(2)
+     && BUF_PTR_BITS'($past(rptr_catch_sync_bin) - $past(rptr_catch_sync_bin, 2)) <= BUF_PTR_BITS'(2)
   );
 
   // a read pointer past the write pointer would look like a full buffer here
diff -ru a/rtl/osf_quad.sv b/rtl/osf_quad.sv
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -302,6 +302,7 @@
     logic request;
     logic overflow;
     logic [BUF_PTR_BITS-1:0] rptr_gray;
+    logic [BUF_PTR_BITS-1:0] rptr_catch_gray;
     logic restart_req;
 
     logic d1_valid;
@@ -390,6 +391,7 @@
       .request(request),
       .overflow(overflow),
       .rptr_gray_async(rptr_gray),
+      .rptr_catch_gray_async(rptr_catch_gray),
       .restart_req_async(restart_req),
       .idle(write_idle[lane])
     );
@@ -418,6 +420,7 @@
       .request_async(request),
       .overflow_async(overflow),
       .rptr_gray(rptr_gray),
+      .rptr_catch_gray(rptr_catch_gray),
       .restart_req(restart_req),
       .ram_ren(ram_ren),
       .ram_raddr(ram_raddr),
