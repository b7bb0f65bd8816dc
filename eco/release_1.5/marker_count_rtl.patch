diff -ru a/rtl/osf_elastic_write.sv b/rtl/osf_elastic_write.sv
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -270,10 +270,10 @@
   end
 
   // words received since the last marker of each kind
-  // The count runs over every word from the classifier while pipe_rx_valid is set, in a stream
-  // or between streams, and starts at zero with each restart and each loss of pipe_rx_valid,
-  // because the markers before them are unknown. A first marker after either is therefore long
-  // only when 64 words or more came before it.
+  // The count takes only words received with pipe_rx_valid set, in a stream or between streams,
+  // and holds while pipe_rx_valid is low, so an electrical idle neither adds to it nor clears it.
+  // It starts at zero with each restart, so a first marker after a restart is long only when
+  // 64 words or more came before it.
   localparam logic [6:0] LONG_INTERVAL = 7'd64;
 
   logic [1:0][6:0] marker_distance;
@@ -282,13 +282,13 @@
   assign marker_written = entry.marker && !eios_hold;
 
   always_ff @(posedge clk) begin
-    if (rst || handshake || !rx_valid) begin
+    if (rst || handshake) begin
       marker_distance <= '0;
-    end else begin
+    end else if (entry_valid && rx_valid) begin
       for (int kind = 0; kind < 2; kind++) begin
-        if (entry_valid && marker_written && entry.marker_kind == kind[0]) begin
+        if (marker_written && entry.marker_kind == kind[0]) begin
           marker_distance[kind] <= '0;
-        end else if (entry_valid && marker_distance[kind] != LONG_INTERVAL) begin
+        end else if (marker_distance[kind] != LONG_INTERVAL) begin
           marker_distance[kind] <= marker_distance[kind] + 7'd1;
         end
       end
