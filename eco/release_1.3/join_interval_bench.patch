--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -962,6 +962,10 @@
   // before is drained and the counter reads are done when they join
   localparam int LOCK_LEAD = 144;
 
+  // data blocks between the SKPs of the phase: a joining lane is released only at marker intervals of 17 blocks or
+  // more (Deskew and common read), and a trial spans three intervals
+  localparam int LOCK_SKP_EVERY = 20;
+
   typedef struct {
     int offset;
     int lag;
@@ -2873,15 +2877,15 @@
           plan.add_ts(BLOCK_TS1, 32, 8'h1F, 16'h03F7 + k);
         end
 
-        // L0 with an SKP every eight blocks, a lead for the drain and the counter reads, and three SKP intervals a trial
+        // L0 with a lead for the drain and the counter reads, and three SKP intervals a trial
         lock_block = plan.size();
         plan.add(BLOCK_SDS);
-        plan.add_data(LOCK_LEAD + 27 * LOCK_SWEEPS * LOCK_TRIALS + 200, seed, 12, 8, 4);
+        plan.add_data(LOCK_LEAD + 3 * (LOCK_SKP_EVERY + 1) * LOCK_SWEEPS * LOCK_TRIALS + 200, seed, 12, LOCK_SKP_EVERY, 4);
         for (int k = lock_block; k < plan.size(); k++) begin
           plan.blocks[k].unaligned |= LOCK_LANES;
           if (plan.blocks[k].kind[0] == BLOCK_SKP) lock_skps.push_back(k);
         end
-        watchdog_cycles = 14000;
+        watchdog_cycles = 24000;
       end
       "reset_core": begin
         plan_l0(4200, 40, 40, 4);
