diff -ru a/rtl/osf_classifier.sv b/rtl/osf_classifier.sv
--- a/rtl/osf_classifier.sv
+++ b/rtl/osf_classifier.sv
@@ -4,7 +4,6 @@
   input  logic clk,
   input  logic rst,
   input  logic flush,
-  input  logic restart,
 
   // from osf_descrambler, one word per cycle at most
   input  logic word_valid,
@@ -13,11 +12,13 @@
   input  logic block_start,
   input  logic [1:0] sync_header,
   input  logic rx_valid,
+  input  logic lfsr_known,
 
   // to osf_elastic_write, one entry per cycle at most
   output logic entry_valid,
   output buffer_entry_t entry,
-  output logic rx_valid_out
+  output logic rx_valid_out,
+  output logic lfsr_known_out
 );
 
   // block state
@@ -94,8 +95,11 @@
   end
 
   // block tracking
+  // The tracking runs on through a restart, so that a stream that starts at a block already
+  // under way when the restart ends is typed from its first word. Only a closing gate clears it,
+  // because words after the gate opens again belong to another point of the stream.
   always_ff @(posedge clk) begin
-    if (rst || restart) begin
+    if (rst || flush) begin
       in_block <= 1'b0;
       word_index <= '0;
       block_type <= BLOCK_BAD;
@@ -136,10 +140,12 @@
       entry_marker_kind <= MARKER_AFTER_SKP;
       entry_info <= '0;
       rx_valid_out <= 1'b0;
+      lfsr_known_out <= 1'b0;
     end else begin
       entry_valid <= word_valid && !flush;
       entry_data <= word_data;
       rx_valid_out <= rx_valid && !flush;
+      lfsr_known_out <= lfsr_known;
       if (block_start) begin
         entry_sync <= sync_header;
         entry_start <= 1'b1;
diff -ru a/rtl/osf_descrambler.sv b/rtl/osf_descrambler.sv
--- a/rtl/osf_descrambler.sv
+++ b/rtl/osf_descrambler.sv
@@ -7,7 +7,6 @@
 
   // seed selection, held data sampled by the write side at restart
   input  logic [2:0] lane_number,
-  input  logic restart,
 
   // from osf_pipe_capture
   input  logic word_valid,
@@ -22,7 +21,8 @@
   output logic [31:0] out_raw,
   output logic out_block_start,
   output logic [1:0] out_sync_header,
-  output logic out_rx_valid
+  output logic out_rx_valid,
+  output logic out_lfsr_known
 );
 
   localparam logic [22:0] TAPS = 23'h210124;
@@ -83,6 +83,7 @@
 
   logic [22:0] lfsr;
   mode_t mode;
+  logic lfsr_known;
 
   logic [22:0] lfsr_advanced;
   logic [31:0] mask;
@@ -142,10 +143,25 @@
     endcase
   end
 
+  // The LFSR follows the link only from an EIEOS or a standard SKP received with pipe_rx_valid
+  // set, since the rxq reset, the last closing of the gate or the last fall of pipe_rx_valid.
   always_ff @(posedge clk) begin
-    if (rst || restart) begin
+    if (rst || flush || !rx_valid) begin
+      lfsr_known <= 1'b0;
+    end else if (word_valid && (word_mode == MODE_SEED
+                             || (word_mode == MODE_HOLD && !block_start && symbol0 == SYM_SKP_END))) begin
+      lfsr_known <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       lfsr <= lane_seed(lane_number);
       mode <= MODE_DESCRAMBLE;
+    end else if (flush || !rx_valid) begin
+      // the next word may lie inside a block that this mode does not belong to, so the words up
+      // to the next block start neither seed nor load the LFSR
+      mode <= MODE_ADVANCE;
     end else if (word_valid) begin
       lfsr <= lfsr_next;
       mode <= word_mode;
@@ -160,6 +176,7 @@
       out_block_start <= 1'b0;
       out_sync_header <= '0;
       out_rx_valid <= 1'b0;
+      out_lfsr_known <= 1'b0;
     end else begin
       out_valid <= word_valid && !flush;
       out_data <= word_data ^ data_mask;
@@ -167,6 +184,7 @@
       out_block_start <= block_start;
       out_sync_header <= sync_header;
       out_rx_valid <= rx_valid && !flush;
+      out_lfsr_known <= lfsr_known;
     end
   end
 
diff -ru a/rtl/osf_elastic_write.sv b/rtl/osf_elastic_write.sv
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -19,6 +19,7 @@
   input  logic entry_valid,
   input  buffer_entry_t entry,
   input  logic rx_valid,
+  input  logic lfsr_known,
 
   // lane memory write port
   output logic ram_wen,
@@ -277,16 +278,20 @@
   localparam logic [6:0] LONG_INTERVAL = 7'd64;
 
   logic [1:0][6:0] marker_distance;
+  logic marker_seen;
   logic marker_written;
 
-  assign marker_written = entry.marker && !eios_hold;
+  // a marker counts for the interval as it arrives, but a lane parks only on a block whose
+  // descrambler state the link has given
+  assign marker_seen = entry.marker && !eios_hold;
+  assign marker_written = marker_seen && lfsr_known;
 
   always_ff @(posedge clk) begin
     if (rst || handshake) begin
       marker_distance <= '0;
     end else if (entry_valid && rx_valid) begin
       for (int kind = 0; kind < 2; kind++) begin
-        if (marker_written && entry.marker_kind == kind[0]) begin
+        if (marker_seen && entry.marker_kind == kind[0]) begin
           marker_distance[kind] <= '0;
         end else if (marker_distance[kind] != LONG_INTERVAL) begin
           marker_distance[kind] <= marker_distance[kind] + 7'd1;
diff -ru a/rtl/osf_quad.sv b/rtl/osf_quad.sv
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -280,10 +280,12 @@
     logic descrambled_block_start;
     logic [1:0] descrambled_sync_header;
     logic descrambled_rx_valid;
+    logic descrambled_lfsr_known;
 
     logic entry_valid;
     buffer_entry_t entry;
     logic entry_rx_valid;
+    logic entry_lfsr_known;
 
     logic restart;
     logic [2:0] seed_lane_number;
@@ -339,7 +341,6 @@
       .rst(rxq_rst),
       .flush(!rxq_gate_next),
       .lane_number(seed_lane_number),
-      .restart(restart),
       .word_valid(word_valid),
       .word_data(word_data),
       .block_start(word_block_start),
@@ -350,23 +351,25 @@
       .out_raw(descrambled_raw),
       .out_block_start(descrambled_block_start),
       .out_sync_header(descrambled_sync_header),
-      .out_rx_valid(descrambled_rx_valid)
+      .out_rx_valid(descrambled_rx_valid),
+      .out_lfsr_known(descrambled_lfsr_known)
     );
 
     osf_classifier u_classifier (
       .clk(rxq_gated_clk),
       .rst(rxq_rst),
       .flush(!rxq_gate_next),
-      .restart(restart),
       .word_valid(descrambled_valid),
       .word_data(descrambled_data),
       .word_raw(descrambled_raw),
       .block_start(descrambled_block_start),
       .sync_header(descrambled_sync_header),
       .rx_valid(descrambled_rx_valid),
+      .lfsr_known(descrambled_lfsr_known),
       .entry_valid(entry_valid),
       .entry(entry),
-      .rx_valid_out(entry_rx_valid)
+      .rx_valid_out(entry_rx_valid),
+      .lfsr_known_out(entry_lfsr_known)
     );
 
     osf_elastic_write u_write (
@@ -381,6 +384,7 @@
       .entry_valid(entry_valid),
       .entry(entry),
       .rx_valid(entry_rx_valid),
+      .lfsr_known(entry_lfsr_known),
       .ram_wen(ram_wen),
       .ram_waddr(ram_waddr),
       .ram_wdata(ram_wdata),
