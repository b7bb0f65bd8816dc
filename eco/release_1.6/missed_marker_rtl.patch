diff -ru a/rtl/osf_elastic_write.sv b/rtl/osf_elastic_write.sv
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -271,25 +271,47 @@
   end
 
   // words received since the last marker of each kind
-  // The count takes only words received with pipe_rx_valid set, in a stream or between streams,
-  // and holds while pipe_rx_valid is low, so an electrical idle neither adds to it nor clears it.
-  // It starts at zero with each restart, so a first marker after a restart is long only when
-  // 64 words or more came before it.
+  // The link sends no marker in an electrical idle, so from an EIOS until an EIEOS or the next
+  // marker written the counts stand at long, noise and all. Otherwise a word that fails to type,
+  // or a fall of pipe_rx_valid, can hide a marker, and either starts the counts again.
   localparam logic [6:0] LONG_INTERVAL = 7'd64;
 
   logic [1:0][6:0] marker_distance;
   logic marker_seen;
   logic marker_written;
+  logic untyped_word;
+  logic idle_announced;
 
   // a marker counts for the interval as it arrives, but a lane parks only on a block whose
   // descrambler state the link has given
   assign marker_seen = entry.marker && !eios_hold;
   assign marker_written = marker_seen && lfsr_known;
+  assign untyped_word = entry.block_type == BLOCK_BAD || entry.block_type == BLOCK_OTHER_OS;
 
   always_ff @(posedge clk) begin
     if (rst || handshake) begin
+      idle_announced <= 1'b0;
+    end else if (entry_valid && rx_valid && entry.block_type == BLOCK_EIOS) begin
+      idle_announced <= 1'b1;
+    end else if (eieos_word || (entry_valid && rx_valid && marker_written)) begin
+      idle_announced <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || handshake) begin
+      marker_distance <= '0;
+    end else if (idle_announced) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        if (entry_valid && rx_valid && marker_written && entry.marker_kind == kind[0]) begin
+          marker_distance[kind] <= '0;
+        end else begin
+          marker_distance[kind] <= LONG_INTERVAL;
+        end
+      end
+    end else if (!rx_valid || (entry_valid && untyped_word)) begin
       marker_distance <= '0;
-    end else if (entry_valid && rx_valid) begin
+    end else if (entry_valid) begin
       for (int kind = 0; kind < 2; kind++) begin
         if (marker_seen && entry.marker_kind == kind[0]) begin
           marker_distance[kind] <= '0;
