--- a/rtl/osf_classifier.sv
+++ b/rtl/osf_classifier.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic flush,
   input  logic restart,
 
   // from osf_descrambler, one word per cycle at most
@@ -136,9 +137,9 @@
       entry_info <= '0;
       rx_valid_out <= 1'b0;
     end else begin
-      entry_valid <= word_valid;
+      entry_valid <= word_valid && !flush;
       entry_data <= word_data;
-      rx_valid_out <= rx_valid;
+      rx_valid_out <= rx_valid && !flush;
       if (block_start) begin
         entry_sync <= sync_header;
         entry_start <= 1'b1;
--- a/rtl/osf_descrambler.sv
+++ b/rtl/osf_descrambler.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic flush,
 
   // seed selection, held data sampled by the write side at restart
   input  logic [2:0] lane_number,
@@ -160,12 +161,12 @@
       out_sync_header <= '0;
       out_rx_valid <= 1'b0;
     end else begin
-      out_valid <= word_valid;
+      out_valid <= word_valid && !flush;
       out_data <= word_data ^ data_mask;
       out_raw <= word_data;
       out_block_start <= block_start;
       out_sync_header <= sync_header;
-      out_rx_valid <= rx_valid;
+      out_rx_valid <= rx_valid && !flush;
     end
   end
 
--- a/rtl/osf_elastic_write.sv
+++ b/rtl/osf_elastic_write.sv
@@ -73,6 +73,7 @@
   logic stop_write;
   logic handshake_drop;
   logic eios_end;
+  logic eieos_word;
   buffer_entry_t stop_entry;
   buffer_entry_t word_entry;
 
@@ -133,12 +134,13 @@
   assign full = fill[BUF_PTR_BITS-1];
 
   // stream control
-  assign stream_start = entry_valid && entry.block_start && rx_valid && capture_on && lane_enabled && !eios_hold;
+  assign stream_start = entry_valid && entry.block_start && rx_valid && capture_on && lane_enabled;
   assign stream_end = !rx_valid || (entry_valid && entry.block_start && !capture_on);
   assign skp_delete = second_word && !entry.block_start && !entry.block_end
                    && entry.block_type == BLOCK_SKP && entry.data == 32'hAAAA_AAAA
                    && fill > BUF_PTR_BITS'(SKP_DELETE_THRESHOLD);
   assign eios_end = entry.block_end && entry.block_type == BLOCK_EIOS;
+  assign eieos_word = entry_valid && entry.block_type == BLOCK_EIEOS;
 
   always_comb begin
     state_next = state;
@@ -227,9 +229,12 @@
         second_word <= entry.block_start;
       end
 
+      // A receiver can keep pipe_rx_valid set in electrical idle and pass on noise, so markers
+      // are held back from the end of an EIOS until an EIEOS, which starts every exit from
+      // electrical idle, or until pipe_rx_valid falls.
       if (state == STREAM_RUN && entry_valid && !stream_end && eios_end) begin
         eios_hold <= 1'b1;
-      end else if (!rx_valid) begin
+      end else if (!rx_valid || eieos_word) begin
         eios_hold <= 1'b0;
       end
     end
@@ -256,13 +261,16 @@
   localparam logic [6:0] LONG_INTERVAL = 7'd64;
 
   logic [1:0][6:0] marker_distance;
+  logic marker_written;
+
+  assign marker_written = entry.marker && !eios_hold;
 
   always_ff @(posedge clk) begin
     if (rst || handshake || !rx_valid) begin
       marker_distance <= '0;
     end else begin
       for (int kind = 0; kind < 2; kind++) begin
-        if (entry_valid && entry.marker && entry.marker_kind == kind[0]) begin
+        if (entry_valid && marker_written && entry.marker_kind == kind[0]) begin
           marker_distance[kind] <= '0;
         end else if (entry_valid && marker_distance[kind] != LONG_INTERVAL) begin
           marker_distance[kind] <= marker_distance[kind] + 7'd1;
@@ -277,7 +285,8 @@
     stop_entry.stop = 1'b1;
     word_entry = entry;
     word_entry.lost = entry.lost || lost_pending;
-    word_entry.marker_long = entry.marker && marker_distance[entry.marker_kind] == LONG_INTERVAL;
+    word_entry.marker = marker_written;
+    word_entry.marker_long = marker_written && marker_distance[entry.marker_kind] == LONG_INTERVAL;
   end
 
   assign ram_wen = word_write || stop_write;
--- a/rtl/osf_merge.sv
+++ b/rtl/osf_merge.sv
@@ -92,9 +92,11 @@
   // multiplexers. The gate sits at the root, beside the gated branch, so that these flops keep the depth of that branch.
   assign out_free = !rec_valid || rec_ready;
 
+  // the reset goes around the branch enable, because that register takes its own reset only at
+  // the first edge of the reset, and rec_valid must clear at that edge
   osf_clock_gate u_out_gate (
     .clk_in(root_clk),
-    .enable(branch_enable && (out_free || rst)),
+    .enable((branch_enable && out_free) || rst),
     .test_enable(test_enable),
     .clk_out(out_clk)
   );
@@ -132,4 +134,9 @@
 
   assert property (@(posedge clk) disable iff (rst) !(skid_valid && beat_valid));
 
+  reset_clears_output: assert property (
+    @(posedge root_clk) disable iff (test_enable)
+    rst |=> !rec_valid
+  );
+
 endmodule
--- a/rtl/osf_pipe_capture.sv
+++ b/rtl/osf_pipe_capture.sv
@@ -1,6 +1,7 @@
 module osf_pipe_capture (
   input  logic clk,
   input  logic rst,
+  input  logic flush,
 
   input  logic [31:0] pipe_rx_data,
   input  logic pipe_rx_data_valid,
@@ -23,11 +24,11 @@
       sync_header <= '0;
       rx_valid <= 1'b0;
     end else begin
-      word_valid <= pipe_rx_data_valid;
+      word_valid <= pipe_rx_data_valid && !flush;
       word_data <= pipe_rx_data;
       block_start <= pipe_rx_start_block & pipe_rx_data_valid;
       sync_header <= pipe_rx_sync_header;
-      rx_valid <= pipe_rx_valid;
+      rx_valid <= pipe_rx_valid && !flush;
     end
   end
 
--- a/rtl/osf_quad.sv
+++ b/rtl/osf_quad.sv
@@ -66,6 +66,7 @@
   logic core_free_clk;
   logic core_gated_clk;
   logic rxq_gate_enable;
+  logic rxq_gate_next;
   logic core_gate_enable;
   logic core_gate_ran;
 
@@ -257,11 +258,13 @@
     else
       core_gate_ran <= core_gate_enable;
 
+  assign rxq_gate_next = capture_on || (write_idle != '1);
+
   always_ff @(posedge rxq_free_clk)
     if (rxq_rst)
       rxq_gate_enable <= 1'b1;
     else
-      rxq_gate_enable <= capture_on || (write_idle != '1);
+      rxq_gate_enable <= rxq_gate_next;
 
   // lanes
   for (genvar lane = 0; lane < LANES_PER_QUAD; lane++) begin : g_lane
@@ -312,9 +315,12 @@
     logic [TS_BITS-1:0] record_ts;
     logic fifo_full;
 
+    // the last edge before the rxq gate closes empties the lane pipeline, so that no word waits
+    // there to reach the write side when the gate opens again
     osf_pipe_capture u_capture (
       .clk(rxq_gated_clk),
       .rst(rxq_rst),
+      .flush(!rxq_gate_next),
       .pipe_rx_data(pipe_rx_data[32*lane +: 32]),
       .pipe_rx_data_valid(pipe_rx_data_valid[lane]),
       .pipe_rx_start_block(pipe_rx_start_block[lane]),
@@ -330,6 +336,7 @@
     osf_descrambler u_descrambler (
       .clk(rxq_gated_clk),
       .rst(rxq_rst),
+      .flush(!rxq_gate_next),
       .lane_number(seed_lane_number),
       .restart(restart),
       .word_valid(word_valid),
@@ -348,6 +355,7 @@
     osf_classifier u_classifier (
       .clk(rxq_gated_clk),
       .rst(rxq_rst),
+      .flush(!rxq_gate_next),
       .restart(restart),
       .word_valid(descrambled_valid),
       .word_data(descrambled_data),
@@ -471,6 +479,11 @@
       .head_record(head_record[lane]),
       .head_ts(head_ts[lane])
     );
+
+    pipeline_empty_while_gated: assert property (
+      @(posedge rxq_free_clk) disable iff (rxq_rst || scan_en)
+      !rxq_gate_enable |-> !word_valid && !descrambled_valid && !entry_valid
+    );
   end
 
   // quad records
