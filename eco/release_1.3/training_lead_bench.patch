--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -2740,6 +2740,9 @@
         int late[4] = '{1, 5, 20, 12};
         rxq_ppm = 300.0;
         set_skews(20);
+
+        // the joining quad leads the latest lane in step by at most DESKEW_WINDOW - 8 words
+        for (int lane = 12; lane < 16; lane++) skew_words[lane] = skew_words[lane] < 4 ? 4 : skew_words[lane];
         plan.add_ts(BLOCK_TS1, 40, 8'h1F, 16'h00F7);
         for (int k = 0; k < 12; k++) begin
           plan.add_eieos(2);
