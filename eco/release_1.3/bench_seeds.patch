--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -940,19 +940,31 @@
   localparam logic [15:0] LOCK_LANES = 16'hF000;
   localparam int LOCK_QUAD = 3;
   localparam int LOCK_TRIALS = 13;
-  localparam int LOCK_PAUSE_AT = 14;
+
+  // the lanes in step read the marker 16 to 20 rxq cycles after it arrives, since they run READ_THRESHOLD words and
+  // the pointer synchronizer behind; a pause from 14 stopped them short of it at some clock phases, and one from 22
+  // stopped the common read only after the joining lanes' first read
+  localparam int LOCK_PAUSE_AT = 18;
   localparam int LOCK_PAUSE = 20;
 
   // a loss of lock that reaches a lane in the last cycles before its release leaves the controller counting it in
   // step, and the common read stalls until the other buffers overflow, so the sweep starts just after the release
   localparam int LOCK_FIRST_OFFSET = 27;
 
+  // a second sweep holds the joining lanes this many words behind the lanes in step, so that their skip leaves them
+  // less than a block to read at the release; a loss of lock just after it then ends a drain that folds no block, with
+  // the join kept pending into the drain
+  localparam int LOCK_LAG = 17;
+  localparam int LOCK_LAG_FIRST_OFFSET = 18;
+  localparam int LOCK_SWEEPS = 2;
+
   // the lanes stay out of lock for this many blocks before the SKP of the first trial, so that the stream they had
   // before is drained and the counter reads are done when they join
   localparam int LOCK_LEAD = 144;
 
   typedef struct {
     int offset;
+    int lag;
     int first_block;
     int marker_block;
     int stop_block;
@@ -990,25 +1002,31 @@
         end
     end
 
+    // configuration words are driven a fifth of a period after a core edge, never on an edge of the quad, to keep
+    // within the stream's input budget
+    tick();
     read_counters(QREG_DISCARDS, discards);
     read_counters(QREG_WORD_DROPS, drops);
     cfg_read(REG_DESKEW_ERRORS, errors);
     while (lock_skps.size() > 0 && lock_skps[0] < lock_first_block + LOCK_LEAD) void'(lock_skps.pop_front());
     for (int lane = 0; lane < 16; lane++)
-      if (LOCK_LANES[lane] && (lock_skps.size() <= 3 * LOCK_TRIALS || tx[lane].block >= lock_skps[0])) begin
+      if (LOCK_LANES[lane] && (lock_skps.size() <= 3 * LOCK_SWEEPS * LOCK_TRIALS || tx[lane].block >= lock_skps[0]))
+      begin
         fail($sformatf("lane %0d at block %0d after the counter reads, with %0d SKPs left for the trials", lane,
                        tx[lane].block, lock_skps.size()));
         unlocked_lanes = '0;
         return;
       end
 
-    for (int i = 0; i < LOCK_TRIALS; i++) begin
+    for (int i = 0; i < LOCK_SWEEPS * LOCK_TRIALS; i++) begin
       lock_trial_t trial[16];
       int marker_step[16];
       int step = 0;
       int first_marker = -1;
+      int lag = i < LOCK_TRIALS ? 0 : LOCK_LAG;
       foreach (trial[lane]) begin
-        trial[lane].offset = LOCK_FIRST_OFFSET + i;
+        trial[lane].offset = i < LOCK_TRIALS ? LOCK_FIRST_OFFSET + i : LOCK_LAG_FIRST_OFFSET + i - LOCK_TRIALS;
+        trial[lane].lag = lag;
         trial[lane].first_block = lock_skps[3 * i] + 2;
         trial[lane].marker_block = lock_skps[3 * i + 1] + 1;
         marker_step[lane] = -1;
@@ -1022,6 +1040,7 @@
           if (pending[lane] && tx[lane].block >= trial[lane].first_block) begin
             unlocked_lanes[lane] = 0;
             trial[lane].restart = core_cycle;
+            held_words[lane] = lag;
             pending[lane] = 0;
           end
       end
@@ -1039,7 +1058,7 @@
           end
         if (first_marker >= 0 && step - first_marker == LOCK_PAUSE_AT)
           for (int lane = 0; lane < 16; lane++)
-            if (!LOCK_LANES[lane]) held_words[lane] = LOCK_PAUSE;
+            if (!LOCK_LANES[lane]) held_words[lane] = LOCK_PAUSE + lag;
         for (int lane = 0; lane < 16; lane++)
           if (pending[lane] && marker_step[lane] >= 0 && step - marker_step[lane] == trial[lane].offset) begin
             unlocked_lanes[lane] = 1;
@@ -1053,18 +1072,19 @@
       for (int lane = 0; lane < 16; lane++)
         if (LOCK_LANES[lane]) lock_trials[lane].push_back(trial[lane]);
 
-      // the lanes hold back as many words as the others did, which puts them back in line
+      // the lanes hold back as many words as the others did beyond their own lag, which puts them back in line
       for (int lane = 0; lane < 16; lane++)
         if (LOCK_LANES[lane]) held_words[lane] = LOCK_PAUSE;
       while (held_words.sum() != 0) wait_rxq_edge(LOCK_QUAD);
 
+      tick();
       cfg_read(REG_LANE_IN_STEP, in_step);
       if ((in_step[15:0] | LOCK_LANES) != 16'hFFFF)
-        fail($sformatf("LANE_IN_STEP %04h after quad %0d lost lock %0d rxq cycles after its markers", in_step[15:0],
-                       LOCK_QUAD, LOCK_FIRST_OFFSET + i));
+        fail($sformatf("LANE_IN_STEP %04h after quad %0d lost lock %0d rxq cycles after its markers, %0d words behind",
+                       in_step[15:0], LOCK_QUAD, trial[4 * LOCK_QUAD].offset, lag));
     end
 
-    lock_last_block = lock_skps[3 * LOCK_TRIALS] + 2;
+    lock_last_block = lock_skps[3 * LOCK_SWEEPS * LOCK_TRIALS] + 2;
     pending = LOCK_LANES;
     while (pending != 0) begin
       wait_rxq_edge(LOCK_QUAD);
@@ -1075,6 +1095,7 @@
           pending[lane] = 0;
         end
     end
+    tick();
     wait_in_step(16'hFFFF, 2000);
 
     // the lanes that stayed in step lost, dropped and discarded nothing, and none of them was dropped from step
@@ -1106,6 +1127,8 @@
   function automatic void check_lock_trials(int lane);
     int joined = 0;
     int joined_in_pause = 0;
+    int lag_joined = 0;
+    int lag_empty = 0;
     string unjoined = "";
     string records = "";
     for (int i = 0; i < lock_trials[lane].size(); i++) begin
@@ -1118,6 +1141,7 @@
       longint previous_ts = -1;
       int stream[$];
       string first = "no record";
+      string behind = trial.lag > 0 ? $sformatf(", %0d words behind", trial.lag) : "";
 
       // blocks the lane offered in this stream, and the records that it folded from them
       for (int q = 0; q < chk.offered[lane].size(); q++)
@@ -1135,16 +1159,21 @@
         longint at = chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch];
         int count = osf_checker::count_of(record);
         int run = 1;
-        string where = $sformatf("lane %0d lost lock %0d rxq cycles after its marker (block %0d)", lane, trial.offset,
-                                 trial.marker_block);
+        string where = $sformatf("lane %0d lost lock %0d rxq cycles after its marker (block %0d%s)", lane, trial.offset,
+                                 trial.marker_block, behind);
         if (k == 0) begin
-          joined++;
-          if (trial.paused) joined_in_pause++;
+          if (trial.lag > 0) begin
+            lag_joined++;
+          end else begin
+            joined++;
+            if (trial.paused) joined_in_pause++;
+          end
           first = $sformatf("first record %08h at ts %0d", record, chk.got[lane][r].ts);
 
           // missing JOINs are gathered into one line for the lane, so that the print limit hides no offset
           if (!record[24 + FLAG_JOIN]) begin
-            unjoined = {unjoined, unjoined == "" ? "" : ", ", $sformatf("%0d", trial.offset)};
+            unjoined = {unjoined, unjoined == "" ? "" : ", ",
+                        $sformatf("%0d%s", trial.offset, trial.lag > 0 ? " behind" : "")};
             records = {records, records == "" ? "" : " ", $sformatf("%08h", record)};
             break;
           end
@@ -1184,12 +1213,13 @@
         previous_ts = chk.got[lane][r].ts;
       end
       if (stream.size() > 0 && next > 0 && next != last + 1)
-        fail($sformatf("lane %0d lost lock %0d rxq cycles after its marker: records up to block %0d, blocks up to %0d",
-                       lane, trial.offset, chk.offered[lane][next - 1].block, chk.offered[lane][last].block));
+        fail($sformatf("lane %0d lost lock %0d rxq cycles after its marker%s: records up to block %0d, blocks up to %0d",
+                       lane, trial.offset, behind, chk.offered[lane][next - 1].block, chk.offered[lane][last].block));
+      if (trial.lag > 0 && stream.size() == 0) lag_empty++;
       if ($test$plusargs("verbose"))
-        $display("lane %0d lock loss %0d rxq cycles after marker block %0d: cycle %0d, %0d words of block %0d sent, %0d records, %s",
-                 lane, trial.offset, trial.marker_block, trial.stop, trial.stop_word, trial.stop_block, stream.size(),
-                 first);
+        $display("lane %0d lock loss %0d rxq cycles after marker block %0d%s: cycle %0d, %0d words of block %0d sent, %0d records, %s",
+                 lane, trial.offset, trial.marker_block, behind, trial.stop, trial.stop_word, trial.stop_block,
+                 stream.size(), first);
     end
     if (unjoined != "")
       fail($sformatf("lane %0d: first record after its release lacks JOIN when lock is lost %s rxq cycles after its marker (records %s)",
@@ -1201,6 +1231,11 @@
     if (joined < LOCK_TRIALS / 2)
       fail($sformatf("lane %0d sent records in only %0d of %0d streams that lost lock after a join", lane, joined,
                      LOCK_TRIALS));
+
+    // the lagging sweep must cross the point where a stream that ends after the release still leaves no block
+    if (lag_joined == 0 || lag_empty == 0)
+      fail($sformatf("lane %0d, %0d words behind: %0d streams with records and %0d without, so the sweep misses the release",
+                     lane, LOCK_LAG, lag_joined, lag_empty));
   endfunction
 
   function automatic void check_lock_loss();
@@ -1552,10 +1587,11 @@
   // add about a block, so lane 4 starts eight blocks early before its hold of four reads lines it up
   localparam int DESKEW_EARLY_BLOCKS = 8;
   // lane 6 arrives as late as the latest lanes once the long SKP has added its word, so two-word SKPs in place of
-  // twelve data blocks put its marker 24 words ahead of theirs, and its park timeout falls a few cycles before their
-  // reports of that marker
+  // sixteen data blocks put its marker 32 words ahead of theirs; its park timeout then comes before they read that
+  // marker, and no pause of the common read can move their window's close into the timeout's cycle, where the release
+  // is issued
   localparam int DESKEW_PARK_LANE = 6;
-  localparam int DESKEW_PARK_TRAIN = 12;
+  localparam int DESKEW_PARK_TRAIN = 16;
 
   task automatic run_deskew();
     logic [31:0] errors;
@@ -1583,13 +1619,16 @@
     cfg_read(REG_DESKEW_ERRORS, errors);
     if (errors[15:0] != 3) fail($sformatf("DESKEW_ERRORS %0d after three missing markers", errors[15:0]));
 
-    // lane 6 misses a marker and parks on the next one so early that it times out, and the window of that marker
-    // closes while its parked report is still on the way back, so it must seek on and join at the SKP after
+    // lane 6 misses a marker and parks on the next one so early that it times out before the lanes in step read that
+    // marker, so it must seek on and join at the SKP after
     wait_block(deskew_drop_skp + 20);
     cfg_read(REG_DESKEW_ERRORS, errors);
     if (errors[15:0] != 4) fail($sformatf("DESKEW_ERRORS %0d after the fourth missing marker", errors[15:0]));
     wait_block(deskew_park_skp + 12);
     read_expect(REG_LANE_IN_STEP, ~(32'h1 << DESKEW_PARK_LANE), 32'hFFFF);
+
+    // lane 6 holds back its lead while it seeks, so that it joins in line with the others
+    held_words[DESKEW_PARK_LANE] = 2 * DESKEW_PARK_TRAIN;
     cfg_read(REG_DESKEW_ERRORS, errors);
     if (errors[15:0] != 5) fail($sformatf("DESKEW_ERRORS %0d after the park timeout", errors[15:0]));
     wait_block(deskew_rejoin_skp + 20);
@@ -1597,20 +1636,22 @@
     cfg_read(REG_DESKEW_ERRORS, errors);
     if (errors[15:0] != 5)
       fail($sformatf("DESKEW_ERRORS %0d after lane %0d joined again", errors[15:0], DESKEW_PARK_LANE));
+    park_timeout_sweep();
     release_stop_phase();
     finish_capture();
     note_stop_cuts();
     chk.check_all();
     require_joins(0, 16'hFFFF);
     for (int lane = 0; lane < 16; lane++) begin
-      int losses = flagged_before(lane, FLAG_LOSS, release_phase_cycle);
-      int joins = flagged_before(lane, FLAG_JOIN, release_phase_cycle);
+      int losses = flagged_within(lane, FLAG_LOSS, 0, park_skps[0]);
+      int joins = flagged_within(lane, FLAG_JOIN, 0, park_skps[0]);
       bit missed = lane == 1 || lane == 9 || lane == 14 || lane == DESKEW_PARK_LANE;
       if (missed && (losses != 1 || joins != 2))
         fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records around its missing marker", lane, losses, joins));
       if (!missed && (losses != 0 || joins != 1))
         fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records", lane, losses, joins));
     end
+    check_park_sweep();
 
     // lane 4 reads four words ahead until the window times out, then it is held in line
     for (int n = 2; n < 14; n++) begin
@@ -1642,6 +1683,89 @@
     check_release_stop();
   endtask
 
+  // park timeout sweep: lane 6 misses an SKP and parks on the next one a swept number of words ahead of the lanes in
+  // step. With the shorter leads their window closes before the timeout and the lane is released. The longer ones time
+  // it out a few cycles before the close, while the controller still sees its parked report, and the lane must then
+  // stay out of step until it joins at the SKP after. LANE_IN_STEP is read every four cycles across the close, so a
+  // release that the lane answers with a leave shows as five cycles in step.
+  localparam int PARK_FIRST_LEAD = 18;
+  localparam int PARK_LEADS = 11;
+
+  // SKPs of one trial: the missed one, the one that the lane parks on ahead, the one it joins at, and one to settle
+  localparam int PARK_TRIAL_SKPS = 4;
+  int park_skps[$];
+
+  task automatic park_timeout_sweep();
+    logic [31:0] value;
+    int released = 0;
+    int dropped = 0;
+    logic [15:0] errors_before_miss;
+    cfg_read(REG_DESKEW_ERRORS, value);
+    errors_before_miss = value[15:0];
+    for (int i = 0; i < PARK_LEADS; i++) begin
+      int lead = PARK_FIRST_LEAD + i;
+      int at = park_skps[PARK_TRIAL_SKPS * i + 1];
+      bit in_step = 0;
+      bit left = 0;
+      string seen = "";
+      if (tx[0].block >= park_skps[PARK_TRIAL_SKPS * i])
+        fail($sformatf("lane %0d, %0d words ahead: the trial starts late", DESKEW_PARK_LANE, lead));
+
+      // the other lanes send no words for a while once lane 6 has been dropped at its missed marker, which puts it
+      // ahead of them
+      wait_block(park_skps[PARK_TRIAL_SKPS * i] + 2);
+      do cfg_read(REG_LANE_IN_STEP, value);
+      while (value[DESKEW_PARK_LANE] && tx[0].block < at - 2);
+      for (int lane = 0; lane < 16; lane++)
+        if (lane != DESKEW_PARK_LANE) held_words[lane] = lead;
+      while (tx[DESKEW_PARK_LANE].block < at + 2) tick();
+      while (tx[0].block < at + 18) begin
+        cfg_read(REG_LANE_IN_STEP, value);
+        if (in_step && !value[DESKEW_PARK_LANE]) left = 1;
+        in_step = value[DESKEW_PARK_LANE];
+        seen = {seen, in_step ? "1" : "0"};
+      end
+      if (left)
+        fail($sformatf("lane %0d, %0d words ahead: in step and out again across its park timeout (LANE_IN_STEP bit %s)",
+                       DESKEW_PARK_LANE, lead, seen));
+      if (in_step) released++;
+      else dropped++;
+
+      // the missed marker counts once, and the park timeout once more unless the lane was released
+      cfg_read(REG_DESKEW_ERRORS, value);
+      if (value[15:0] != errors_before_miss + (in_step ? 1 : 2))
+        fail($sformatf("lane %0d, %0d words ahead: DESKEW_ERRORS from %0d to %0d, %s", DESKEW_PARK_LANE, lead,
+                       errors_before_miss, value[15:0], in_step ? "released" : "timed out"));
+      if ($test$plusargs("verbose"))
+        $display("lane %0d %0d words ahead: %s, LANE_IN_STEP bit %s", DESKEW_PARK_LANE, lead,
+                 in_step ? "released" : "timed out", seen);
+
+      // lane 6 then holds back as long, so that it joins in line at the SKP after
+      held_words[DESKEW_PARK_LANE] = lead;
+      wait_block(park_skps[PARK_TRIAL_SKPS * i + 2] + 6);
+      wait_in_step(16'hFFFF, 2000);
+      cfg_read(REG_DESKEW_ERRORS, value);
+      errors_before_miss = value[15:0];
+    end
+
+    // the timeout must move across the close within the sweep, so that some lead puts the close in the cycles after it
+    if (released == 0 || dropped < 2)
+      fail($sformatf("lane %0d released at %0d leads and timed out at %0d, so the sweep misses the close",
+                     DESKEW_PARK_LANE, released, dropped));
+  endtask
+
+  // each trial closes a run of lane 6 with LOSS at its missed marker and opens one with JOIN, and no other lane joins
+  function automatic void check_park_sweep();
+    for (int lane = 0; lane < 16; lane++) begin
+      int losses = flagged_within(lane, FLAG_LOSS, park_skps[0], release_skps[0]);
+      int joins = flagged_within(lane, FLAG_JOIN, park_skps[0], release_skps[0]);
+      int expected = lane == DESKEW_PARK_LANE ? PARK_LEADS : 0;
+      if (losses != expected || joins != expected)
+        fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records in the park timeout sweep, expected %0d each", lane,
+                       losses, joins, expected));
+    end
+  endfunction
+
   // not the first lane of its quad, which the drop comparison takes as reference
   localparam int OVERFLOW_STARVED = 6;
   int overflow_l0_block;
@@ -1775,13 +1899,18 @@
   int discards_before[16];
   logic [15:0] errors_before;
 
-  longint release_phase_cycle = -1;
-
-  // records of a lane with a flag that started before a cycle
-  function automatic int flagged_before(int lane, int flag, longint cycle);
+  // records of a lane with a flag between two plan blocks, a LOSS record counted at the block that ends its run, so
+  // that it goes with the drop that closed it, and any other at the block that starts it
+  function automatic int flagged_within(int lane, int flag, int from_block, int to_block);
     int n = 0;
-    for (int r = 0; r < chk.got[lane].size(); r++)
-      if (chk.got[lane][r].record[24 + flag] && chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch] < cycle) n++;
+    for (int r = 0; r < chk.got[lane].size(); r++) begin
+      int q = chk.got[lane][r].start;
+      int block;
+      if (q < 0 || !chk.got[lane][r].record[24 + flag]) continue;
+      if (flag == FLAG_LOSS) q += osf_checker::count_of(chk.got[lane][r].record) - 1;
+      block = chk.offered[lane][q].block;
+      if (block >= from_block && block < to_block) n++;
+    end
     return n;
   endfunction
 
@@ -2151,7 +2280,6 @@
     int position_lanes[4] = '{4, 13, 2, 11};
     logic [31:0] value;
     wait_block(release_skps[0]);
-    release_phase_cycle = core_cycle;
     cfg_read(REG_DESKEW_ERRORS, value);
     errors_before = value[15:0];
     for (int kind = END_LOCK; kind <= END_EIOS; kind++)
@@ -2252,7 +2380,7 @@
         // L0 with an SKP every eight blocks, a lead for the drain and the counter reads, and three SKP intervals a trial
         lock_block = plan.size();
         plan.add(BLOCK_SDS);
-        plan.add_data(LOCK_LEAD + 27 * LOCK_TRIALS + 200, seed, 12, 8, 4);
+        plan.add_data(LOCK_LEAD + 27 * LOCK_SWEEPS * LOCK_TRIALS + 200, seed, 12, 8, 4);
         for (int k = lock_block; k < plan.size(); k++) begin
           plan.blocks[k].unaligned |= LOCK_LANES;
           if (plan.blocks[k].kind[0] == BLOCK_SKP) lock_skps.push_back(k);
@@ -2347,10 +2475,15 @@
           if (skp_seen == 19) deskew_rejoin_skp = k;
         end
 
-        // the release and stop phase, L0 with an SKP every sixteen blocks
+        // the park timeout sweep and the release and stop phase, L0 with an SKP every sixteen blocks
         plan.add_data(60000, seed, 12, 16, 4);
         for (int k = deskew_rejoin_skp + 40; k < plan.size(); k++)
-          if (plan.blocks[k].kind[0] == BLOCK_SKP) release_skps.push_back(k);
+          if (plan.blocks[k].kind[0] != BLOCK_SKP) continue;
+          else if (park_skps.size() < PARK_TRIAL_SKPS * PARK_LEADS) park_skps.push_back(k);
+          else release_skps.push_back(k);
+
+        for (int i = 0; i < PARK_LEADS; i++)
+          plan.blocks[park_skps[PARK_TRIAL_SKPS * i]].kind[DESKEW_PARK_LANE] = BLOCK_IDLE;
         watchdog_cycles = 300000;
       end
       "overflow": begin
--- a/model/osf_model_pkg.sv
+++ b/model/osf_model_pkg.sv
@@ -323,6 +323,7 @@
     longint out_cycle;
     int epoch;
     int start;
+    int anchors;
   } lane_got_t;
 
   typedef struct {
@@ -350,6 +351,8 @@
     int aligned_pairs = 0;
     int skew[16];
     longint expected_latency[$];
+    int block_at_ts[string];
+    int anchors_found;
 
     function new(link_plan plan);
       this.plan = plan;
@@ -449,6 +452,7 @@
       r.out_cycle = out_cycle;
       r.epoch = epoch;
       r.start = -1;
+      r.anchors = 0;
       got[lane].push_back(r);
     endfunction
 
@@ -504,10 +508,21 @@
       return has_flag(record, FLAG_SATURATED) || has_flag(record, FLAG_ERROR) || has_flag(record, FLAG_LOSS);
     endfunction
 
+    function bit stream_ends(int lane, int pos);
+      if (pos <= 0 || pos >= offered[lane].size()) return 1;
+      return offered[lane][pos].stream != offered[lane][pos - 1].stream ||
+             offered[lane][pos].window != offered[lane][pos - 1].window || offered[lane][pos].tail;
+    endfunction
+
     function bit chain_fits(int lane, int q, int r);
       int pos = q;
       for (int i = r; i < got[lane].size() && i < r + 8; i++) begin
         if (i > r) begin
+          // a lane leaves the common read without LOSS only at the end of its stream, and drains to it, so a new
+          // join of the same reset epoch follows a run that ends there
+          if (has_flag(got[lane][i].record, FLAG_JOIN) && !has_flag(got[lane][i - 1].record, FLAG_LOSS) &&
+              got[lane][i].epoch == got[lane][i - 1].epoch && !stream_ends(lane, pos))
+            return 0;
           if (resync_point(lane, i)) return 1;
           if (!closes_early(got[lane][i - 1].record) && pos < offered[lane].size() &&
               same_run(lane, pos - 1, pos)) return 0;
@@ -529,24 +544,33 @@
       return lo;
     endfunction
 
-    // among candidates, prefer the one whose latency matches the other lanes of its window and, where equal blocks
-    // leave a choice, the one whose cut blocks agree with the record's ERROR
+    function string ts_key(int epoch, longint ts);
+      return $sformatf("%0d/%0d", epoch, ts);
+    endfunction
+
+    // among candidates, prefer the one whose cut blocks agree with the record's ERROR, then the block at which
+    // another lane's record of the same timestamp starts, then the latency that matches the other lanes of its window
     function int find_anchor(int lane, int r, int low);
       longint at = got[lane][r].ts + ts_base[got[lane][r].epoch];
       int q = first_offer_at_or_after(lane, at - LATENCY_MAX);
       int best = -1;
       longint best_distance = 0;
+      string key = ts_key(got[lane][r].epoch, got[lane][r].ts);
+      anchors_found = 0;
       if (q < low) q = low;
       for (; q < offered[lane].size() && offered[lane][q].offer <= at - LATENCY_MIN; q++) begin
         if (chain_fits(lane, q, r)) begin
           int w = offered[lane][q].window;
           longint distance = 0;
+          anchors_found++;
           if (w < expected_latency.size() && expected_latency[w] >= 0) begin
             distance = latency(lane, q, r) + skew[lane] - expected_latency[w];
             if (distance < 0) distance = -distance;
           end
-          if (has_flag(got[lane][r].record, FLAG_ERROR) != covers_cut(lane, q, count_of(got[lane][r].record)))
+          if (block_at_ts.exists(key) && block_at_ts[key] >= 0 && block_at_ts[key] != offered[lane][q].block)
             distance += LATENCY_MAX;
+          if (has_flag(got[lane][r].record, FLAG_ERROR) != covers_cut(lane, q, count_of(got[lane][r].record)))
+            distance += 2 * LATENCY_MAX;
           if (best < 0 || distance <= best_distance) begin
             best = q;
             best_distance = distance;
@@ -622,6 +646,7 @@
           // words dropped inside a block join its start to the end of a later block, so the LOSS record and the
           // record after it may match no offered blocks; the lane anchors anew from where the LOSS record began
           q = find_anchor(lane, r, after_loss ? loss_low : pos);
+          got[lane][r].anchors = anchors_found;
           reanchor = 0;
           if (q < 0 && next >= 0 && (has_flag(record, FLAG_LOSS) || (loss_before && !has_flag(record, FLAG_JOIN)))) begin
             if (has_flag(record, FLAG_LOSS)) loss_low = pos;
@@ -637,6 +662,7 @@
           end
         end else begin
           q = next;
+          got[lane][r].anchors = got[lane][r - 1].anchors;
           if (!closes_early(got[lane][r - 1].record) && same_run(lane, q - 1, q))
             error($sformatf("%s: run split at block %0d without cause", describe(lane, r - 1),
                             offered[lane][q].block));
@@ -665,10 +691,27 @@
                         describe(lane, last), offered[lane][next - 1].block));
     endfunction
 
+    // at a disarm each lane leaves the common read when it sees its stop entry and drains at its own pace, so runs
+    // that start after the earliest stop entry of the window keep their own timestamps
+    function longint earliest_stop(int w);
+      longint earliest = -1;
+      if (windows[w].stop_kind != STOP_DISARM) return -1;
+      for (int lane = 0; lane < 16; lane++)
+        for (int q = 1; q < offered[lane].size(); q++)
+          if (offered[lane][q].window == w && offered[lane][q].offer >= windows[w].stop && !offered[lane][q].covered &&
+              offered[lane][q - 1].covered) begin
+            if (earliest < 0 || offered[lane][q].offer < earliest) earliest = offered[lane][q].offer;
+            break;
+          end
+      return earliest;
+    endfunction
+
     // records that start at the same block of one window must carry one timestamp
     function void check_alignment();
       longint first_ts[int];
       int first_lane[int];
+      longint drain_from[$];
+      foreach (windows[w]) drain_from.push_back(earliest_stop(w));
       for (int lane = 0; lane < 16; lane++) begin
         bit after_loss = 0;
         for (int r = 0; r < got[lane].size(); r++) begin
@@ -678,6 +721,9 @@
           if (has_flag(record, FLAG_JOIN)) after_loss = 0;
           if (has_flag(record, FLAG_LOSS)) after_loss = 1;
           if (q < 0 || after_loss || offered[lane][q].guard) continue;
+          if (drain_from[offered[lane][q].window] >= 0 &&
+              got[lane][r].ts + ts_base[got[lane][r].epoch] >= drain_from[offered[lane][q].window])
+            continue;
           key = offered[lane][q].window * 1000000 + offered[lane][q].block;
           if (!first_ts.exists(key)) begin
             first_ts[key] = got[lane][r].ts;
@@ -699,6 +745,7 @@
       assign_windows();
       for (int lane = 0; lane < 16; lane++) check_lane(lane);
       learn_latency();
+      learn_blocks();
       errors.delete();
       for (int lane = 0; lane < 16; lane++) begin
         for (int q = 0; q < offered[lane].size(); q++) offered[lane][q].covered = 0;
@@ -708,6 +755,20 @@
       check_alignment();
     endfunction
 
+    // blocks at which records with only one fitting place start, by reset epoch and timestamp; lanes released
+    // together or read by one common read start their runs at one block
+    function void learn_blocks();
+      block_at_ts.delete();
+      for (int lane = 0; lane < 16; lane++)
+        for (int r = 0; r < got[lane].size(); r++) begin
+          string key = ts_key(got[lane][r].epoch, got[lane][r].ts);
+          int q = got[lane][r].start;
+          if (q < 0 || got[lane][r].anchors != 1) continue;
+          if (!block_at_ts.exists(key)) block_at_ts[key] = offered[lane][q].block;
+          else if (block_at_ts[key] != offered[lane][q].block) block_at_ts[key] = -1;
+        end
+    endfunction
+
     function void learn_latency();
       longint samples[$];
       expected_latency.delete();
