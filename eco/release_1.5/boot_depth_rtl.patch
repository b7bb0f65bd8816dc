diff -ru a/rtl/osf_elastic_read.sv b/rtl/osf_elastic_read.sv
--- a/rtl/osf_elastic_read.sv
+++ b/rtl/osf_elastic_read.sv
@@ -85,6 +85,7 @@
   logic overflow_sync;
 
   localparam logic [2:0] SETTLE_CYCLES = 3'(2 * SYNC_STAGES + 2);
+  localparam int BOOT_FILL_SLACK = 1;
 
   handshake_state_t hs_state;
   handshake_state_t hs_next;
@@ -107,6 +108,7 @@
   logic [BUF_PTR_BITS-1:0] marker_addr;
   logic marker_kind;
   logic boot_park;
+  logic park_deep;
   logic [BUF_PTR_BITS-1:0] d1_addr;
   logic d1_seek;
   logic d1_in_step;
@@ -424,6 +426,10 @@
   assign release_excess = BUF_PTR_BITS'(dsk_skip) + BUF_PTR_BITS'(common_read) - release_room;
   assign release_over = !release_excess[BUF_PTR_BITS-1] && release_excess != '0;
 
+  // A lane that entered SEEK with more than READ_THRESHOLD words, as after a stream that followed
+  // its last one closely, parks above it, and a boot on that park would keep every lane as deep.
+  assign park_deep = fill > BUF_PTR_BITS'(READ_THRESHOLD + BOOT_FILL_SLACK);
+
   // the step is formed ahead of the advance, which then only selects it
   assign rptr_step = rptr + BUF_PTR_BITS'(1);
 
@@ -495,8 +501,8 @@
       if (seek_park && state == LANE_SEEK) begin
         marker_addr <= d1_addr;
         marker_kind <= d1_entry.marker_kind;
-        // only a park on a long interval can start the common read
-        boot_park <= d1_entry.marker_long;
+        // only a park on a long interval at the seek's own depth can start the common read
+        boot_park <= d1_entry.marker_long && !park_deep;
       end
 
       d1_valid <= consume_valid && !jump;
diff -ru a/rtl/osf_elastic_write.sv b/rtl/osf_elastic_write.sv
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -134,7 +134,10 @@
   assign full = fill[BUF_PTR_BITS-1];
 
   // stream control
-  assign stream_start = entry_valid && entry.block_start && rx_valid && capture_on && lane_enabled;
+  // After an EIOS the words up to the EIEOS that ends electrical idle are noise, and a stream
+  // that started on them would keep the lane as deep as its last stream left it.
+  assign stream_start = entry_valid && entry.block_start && rx_valid && capture_on && lane_enabled
+                     && (!eios_hold || entry.block_type == BLOCK_EIEOS);
   assign stream_end = !rx_valid || (entry_valid && entry.block_start && !capture_on);
   assign skp_delete = second_word && !entry.block_start && !entry.block_end
                    && entry.block_type == BLOCK_SKP && entry.data == 32'hAAAA_AAAA
