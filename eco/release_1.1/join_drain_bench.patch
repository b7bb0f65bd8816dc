--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -154,6 +154,13 @@
 
   logic [15:0] starved_lanes = '0;
 
+  // these lanes have lost block lock, so pipe_rx_valid stays low whatever the plan sends
+  logic [15:0] unlocked_lanes = '0;
+
+  // words that each lane still holds back; bubbles are not counted, so a pause costs every lane the same number of
+  // words whatever bubbles it meets
+  int held_words[16] = '{default: 0};
+
   function automatic void fail(string message);
     failures++;
     if (failures <= 25) $display("BENCH FAIL %s", message);
@@ -195,13 +202,16 @@
     for (int l = 0; l < 4; l++) begin
       int lane = 4 * quad + l;
       pipe_slot_t slot;
-      if (bubble || starved_lanes[lane]) begin
+      bit held = !bubble && held_words[lane] > 0;
+      if (held) held_words[lane]--;
+      if (bubble || starved_lanes[lane] || held) begin
         pipe_valid[quad][l] = 0;
         pipe_start[quad][l] = 0;
         pipe_data[quad][32 * l +: 32] = 32'hB0BB_1E00 | 32'(lane);
         continue;
       end
       tx[lane].next_slot(slot);
+      if (unlocked_lanes[lane]) slot.rx_valid = 0;
       pipe_data[quad][32 * l +: 32] = slot.data;
       pipe_valid[quad][l] = 1;
       pipe_start[quad][l] = slot.start;
@@ -813,6 +823,297 @@
   int eidle_eios_block;
   int eidle_exit_block;
 
+  // lock loss at a join: the lanes of quad 3 regain block lock, seek, park at an SKP marker and are released, and
+  // each loses lock again a swept number of rxq cycles after its marker arrived; the other lanes send no words for a
+  // while just after the lanes in step have read the marker, so that the common read pauses across the release
+  localparam logic [15:0] LOCK_LANES = 16'hF000;
+  localparam int LOCK_QUAD = 3;
+  localparam int LOCK_TRIALS = 13;
+  localparam int LOCK_PAUSE_AT = 14;
+  localparam int LOCK_PAUSE = 20;
+
+  // a loss of lock that reaches a lane in the last cycles before its release leaves the controller counting it in
+  // step, and the common read stalls until the other buffers overflow, so the sweep starts just after the release
+  localparam int LOCK_FIRST_OFFSET = 27;
+
+  // the lanes stay out of lock for this many blocks before the SKP of the first trial, so that the stream they had
+  // before is drained and the counter reads are done when they join
+  localparam int LOCK_LEAD = 144;
+
+  typedef struct {
+    int offset;
+    int first_block;
+    int marker_block;
+    int stop_block;
+    int stop_word;
+    bit paused;
+    longint restart;
+    longint stop;
+  } lock_trial_t;
+
+  int lock_block;
+  int lock_skps[$];
+  lock_trial_t lock_trials[16][$];
+  int lock_first_block;
+  int lock_last_block;
+  longint lock_regained[16];
+
+  task automatic lose_lock_at_join();
+    int discards[16];
+    int drops[16];
+    int later[16];
+    logic [31:0] errors;
+    logic [31:0] in_step;
+    logic [15:0] pending;
+
+    // lock is lost at a block start, so every stream ends on a whole block
+    pending = LOCK_LANES;
+    lock_first_block = 0;
+    while (pending != 0) begin
+      wait_rxq_edge(LOCK_QUAD);
+      for (int lane = 0; lane < 16; lane++)
+        if (pending[lane] && tx[lane].word == 0 && tx[lane].block >= lock_block) begin
+          unlocked_lanes[lane] = 1;
+          pending[lane] = 0;
+          if (tx[lane].block > lock_first_block) lock_first_block = tx[lane].block;
+        end
+    end
+
+    read_counters(QREG_DISCARDS, discards);
+    read_counters(QREG_WORD_DROPS, drops);
+    cfg_read(REG_DESKEW_ERRORS, errors);
+    while (lock_skps.size() > 0 && lock_skps[0] < lock_first_block + LOCK_LEAD) void'(lock_skps.pop_front());
+    for (int lane = 0; lane < 16; lane++)
+      if (LOCK_LANES[lane] && (lock_skps.size() <= 3 * LOCK_TRIALS || tx[lane].block >= lock_skps[0])) begin
+        fail($sformatf("lane %0d at block %0d after the counter reads, with %0d SKPs left for the trials", lane,
+                       tx[lane].block, lock_skps.size()));
+        unlocked_lanes = '0;
+        return;
+      end
+
+    for (int i = 0; i < LOCK_TRIALS; i++) begin
+      lock_trial_t trial[16];
+      int marker_step[16];
+      int step = 0;
+      int first_marker = -1;
+      foreach (trial[lane]) begin
+        trial[lane].offset = LOCK_FIRST_OFFSET + i;
+        trial[lane].first_block = lock_skps[3 * i] + 2;
+        trial[lane].marker_block = lock_skps[3 * i + 1] + 1;
+        marker_step[lane] = -1;
+      end
+
+      // regain lock
+      pending = LOCK_LANES;
+      while (pending != 0) begin
+        wait_rxq_edge(LOCK_QUAD);
+        for (int lane = 0; lane < 16; lane++)
+          if (pending[lane] && tx[lane].block >= trial[lane].first_block) begin
+            unlocked_lanes[lane] = 0;
+            trial[lane].restart = core_cycle;
+            pending[lane] = 0;
+          end
+      end
+
+      // each lane counts rxq cycles from the one that sends its own marker word, and the pause of the other lanes
+      // counts from the first marker of the quad
+      pending = LOCK_LANES;
+      while (pending != 0 || first_marker < 0 || step - first_marker < LOCK_PAUSE_AT + LOCK_PAUSE) begin
+        wait_rxq_edge(LOCK_QUAD);
+        step++;
+        for (int lane = 0; lane < 16; lane++)
+          if (LOCK_LANES[lane] && marker_step[lane] < 0 && tx[lane].block >= trial[lane].marker_block) begin
+            marker_step[lane] = step;
+            if (first_marker < 0) first_marker = step;
+          end
+        if (first_marker >= 0 && step - first_marker == LOCK_PAUSE_AT)
+          for (int lane = 0; lane < 16; lane++)
+            if (!LOCK_LANES[lane]) held_words[lane] = LOCK_PAUSE;
+        for (int lane = 0; lane < 16; lane++)
+          if (pending[lane] && marker_step[lane] >= 0 && step - marker_step[lane] == trial[lane].offset) begin
+            unlocked_lanes[lane] = 1;
+            trial[lane].stop_block = tx[lane].block;
+            trial[lane].stop_word = tx[lane].word;
+            trial[lane].stop = core_cycle;
+            trial[lane].paused = step - first_marker inside {[LOCK_PAUSE_AT : LOCK_PAUSE_AT + LOCK_PAUSE - 1]};
+            pending[lane] = 0;
+          end
+      end
+      for (int lane = 0; lane < 16; lane++)
+        if (LOCK_LANES[lane]) lock_trials[lane].push_back(trial[lane]);
+
+      // the lanes hold back as many words as the others did, which puts them back in line
+      for (int lane = 0; lane < 16; lane++)
+        if (LOCK_LANES[lane]) held_words[lane] = LOCK_PAUSE;
+      while (held_words.sum() != 0) wait_rxq_edge(LOCK_QUAD);
+
+      cfg_read(REG_LANE_IN_STEP, in_step);
+      if ((in_step[15:0] | LOCK_LANES) != 16'hFFFF)
+        fail($sformatf("LANE_IN_STEP %04h after quad %0d lost lock %0d rxq cycles after its markers", in_step[15:0],
+                       LOCK_QUAD, LOCK_FIRST_OFFSET + i));
+    end
+
+    lock_last_block = lock_skps[3 * LOCK_TRIALS] + 2;
+    pending = LOCK_LANES;
+    while (pending != 0) begin
+      wait_rxq_edge(LOCK_QUAD);
+      for (int lane = 0; lane < 16; lane++)
+        if (pending[lane] && tx[lane].block >= lock_last_block) begin
+          unlocked_lanes[lane] = 0;
+          lock_regained[lane] = core_cycle;
+          pending[lane] = 0;
+        end
+    end
+    wait_in_step(16'hFFFF, 2000);
+
+    // the lanes that stayed in step lost, dropped and discarded nothing, and none of them was dropped from step
+    read_counters(QREG_DISCARDS, later);
+    foreach (later[lane])
+      if (!LOCK_LANES[lane] && later[lane] != discards[lane])
+        fail($sformatf("lane %0d: DISCARDS grew from %0d to %0d while quad %0d lost lock", lane, discards[lane],
+                       later[lane], LOCK_QUAD));
+    read_counters(QREG_WORD_DROPS, later);
+    foreach (later[lane])
+      if (!LOCK_LANES[lane] && later[lane] != drops[lane])
+        fail($sformatf("lane %0d: WORD_DROPS grew from %0d to %0d while quad %0d lost lock", lane, drops[lane],
+                       later[lane], LOCK_QUAD));
+    read_expect(REG_DESKEW_ERRORS, errors, 32'hFFFF);
+  endtask
+
+  // a block that the loss of lock cuts short never reaches its end word, so a logical idle block stays DATA
+  function automatic void note_lock_cuts();
+    for (int lane = 0; lane < 16; lane++)
+      for (int i = 0; i < lock_trials[lane].size(); i++)
+        for (int q = 0; q < chk.offered[lane].size(); q++)
+          if (chk.offered[lane][q].block == lock_trials[lane][i].stop_block && lock_trials[lane][i].stop_word != 0)
+          begin
+            chk.offered[lane][q].cut = 1;
+            if (chk.offered[lane][q].kind == BLOCK_IDLE) chk.offered[lane][q].kind = BLOCK_DATA;
+          end
+  endfunction
+
+  function automatic void check_lock_trials(int lane);
+    int joined = 0;
+    int joined_in_pause = 0;
+    string unjoined = "";
+    string records = "";
+    for (int i = 0; i < lock_trials[lane].size(); i++) begin
+      lock_trial_t trial = lock_trials[lane][i];
+      longint next_restart = i + 1 < lock_trials[lane].size() ? lock_trials[lane][i + 1].restart : lock_regained[lane];
+      longint latest = trial.stop + 8 + 4 * (trial.stop_block - trial.marker_block) + trial.stop_word;
+      bit cut = trial.stop_word != 0;
+      int last = -1;
+      int next = -1;
+      longint previous_ts = -1;
+      int stream[$];
+      string first = "no record";
+
+      // blocks the lane offered in this stream, and the records that it folded from them
+      for (int q = 0; q < chk.offered[lane].size(); q++)
+        if (chk.offered[lane][q].block >= trial.first_block && chk.offered[lane][q].block <= trial.stop_block)
+          last = q;
+      for (int r = 0; r < chk.got[lane].size(); r++) begin
+        longint at = chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch];
+        if (at >= trial.restart && at < next_restart) stream.push_back(r);
+      end
+
+      foreach (stream[k]) begin
+        int r = stream[k];
+        logic [31:0] record = chk.got[lane][r].record;
+        int q = chk.got[lane][r].start;
+        longint at = chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch];
+        int count = osf_checker::count_of(record);
+        int run = 1;
+        string where = $sformatf("lane %0d lost lock %0d rxq cycles after its marker (block %0d)", lane, trial.offset,
+                                 trial.marker_block);
+        if (k == 0) begin
+          joined++;
+          if (trial.paused) joined_in_pause++;
+          first = $sformatf("first record %08h at ts %0d", record, chk.got[lane][r].ts);
+
+          // missing JOINs are gathered into one line for the lane, so that the print limit hides no offset
+          if (!record[24 + FLAG_JOIN]) begin
+            unjoined = {unjoined, unjoined == "" ? "" : ", ", $sformatf("%0d", trial.offset)};
+            records = {records, records == "" ? "" : " ", $sformatf("%08h", record)};
+            break;
+          end
+          if (q < 0 || chk.offered[lane][q].block < trial.marker_block || q > last) begin
+            fail($sformatf("%s: first record %08h does not start at a block between the marker and the loss", where,
+                           record));
+            break;
+          end
+          first = {first, $sformatf(" from block %0d", chk.offered[lane][q].block)};
+
+          // the run starts at its first block in D1, which is at the earliest after the block was offered and at
+          // the latest when the drain reaches it
+          if (at < chk.offered[lane][q].offer + LATENCY_MIN || at > latest)
+            fail($sformatf("%s: first record %08h starts in D1 at cycle %0d, block %0d offered at %0d, lock lost at %0d",
+                           where, record, at, chk.offered[lane][q].block, chk.offered[lane][q].offer, trial.stop));
+        end else if (record[24 + FLAG_JOIN]) begin
+          fail($sformatf("%s: record %08h after the first carries JOIN", where, record));
+        end
+        if (q != next && k > 0) begin
+          fail($sformatf("%s: record %08h does not follow on the record before it", where, record));
+          break;
+        end
+        if (record[24 + FLAG_LOSS] || record[24 + FLAG_SATURATED])
+          fail($sformatf("%s: record %08h has LOSS or SATURATED", where, record));
+        if (chk.got[lane][r].ts <= previous_ts)
+          fail($sformatf("%s: record %08h starts at ts %0d, not after the record before it", where, record,
+                         chk.got[lane][r].ts));
+
+        // a run holds every equal block up to the loss of lock, and the block that the loss cut short sets ERROR
+        while (q + run <= last && chk.same_run(lane, q, q + run)) run++;
+        if (record[31:28] != chk.offered[lane][q].kind || record[7:0] != chk.offered[lane][q].info || count != run ||
+            record[24 + FLAG_ERROR] != (cut && q + run - 1 == last))
+          fail($sformatf("%s: record %08h for block %0d, expected type %0d info %02h count %0d%s", where, record,
+                         chk.offered[lane][q].block, chk.offered[lane][q].kind, chk.offered[lane][q].info, run,
+                         cut && q + run - 1 == last ? " with ERROR" : ""));
+        next = q + count;
+        previous_ts = chk.got[lane][r].ts;
+      end
+      if (stream.size() > 0 && next > 0 && next != last + 1)
+        fail($sformatf("lane %0d lost lock %0d rxq cycles after its marker: records up to block %0d, blocks up to %0d",
+                       lane, trial.offset, chk.offered[lane][next - 1].block, chk.offered[lane][last].block));
+      if ($test$plusargs("verbose"))
+        $display("lane %0d lock loss %0d rxq cycles after marker block %0d: cycle %0d, %0d words of block %0d sent, %0d records, %s",
+                 lane, trial.offset, trial.marker_block, trial.stop, trial.stop_word, trial.stop_block, stream.size(),
+                 first);
+    end
+    if (unjoined != "")
+      fail($sformatf("lane %0d: first record after its release lacks JOIN when lock is lost %s rxq cycles after its marker (records %s)",
+                     lane, unjoined, records));
+
+    // the case under test needs a release before the loss, with the common read still paused
+    if (joined_in_pause == 0)
+      fail($sformatf("lane %0d sent no records in a stream that lost lock while the other lanes paused", lane));
+    if (joined < LOCK_TRIALS / 2)
+      fail($sformatf("lane %0d sent records in only %0d of %0d streams that lost lock after a join", lane, joined,
+                     LOCK_TRIALS));
+  endfunction
+
+  function automatic void check_lock_loss();
+    for (int lane = 0; lane < 16; lane++)
+      if (LOCK_LANES[lane]) check_lock_trials(lane);
+
+    // the lanes in step folded every block of theirs while quad 3 came and went, and none of them joined anew
+    for (int lane = 0; lane < 16; lane++) begin
+      if (LOCK_LANES[lane]) continue;
+      for (int q = 0; q < chk.offered[lane].size(); q++)
+        if (chk.offered[lane][q].block >= lock_first_block && chk.offered[lane][q].block < lock_last_block &&
+            !chk.offered[lane][q].covered) begin
+          fail($sformatf("lane %0d: block %0d not recorded while quad %0d lost lock", lane, chk.offered[lane][q].block,
+                         LOCK_QUAD));
+          break;
+        end
+      for (int r = 0; r < chk.got[lane].size(); r++)
+        if (chk.got[lane][r].start >= 0 && chk.offered[lane][chk.got[lane][r].start].block >= lock_first_block &&
+            chk.got[lane][r].record[24 + FLAG_JOIN])
+          fail($sformatf("lane %0d: JOIN at block %0d while quad %0d lost lock", lane,
+                         chk.offered[lane][chk.got[lane][r].start].block, LOCK_QUAD));
+    end
+  endfunction
+
   task automatic run_eidle();
     power_on_reset();
     configure_lanes();
@@ -820,10 +1121,12 @@
     wait_in_step(16'hFFFF, 2000);
     wait_block(eidle_exit_block + 3 * 33 + 10);
     wait_in_step(16'hFFFF, 2000);
+    lose_lock_at_join();
     disarm();
     wait_not_busy(2000);
     read_expect(REG_STATUS, 0, 32'h3);
     tick(20);
+    note_lock_cuts();
     chk.check_all();
     for (int lane = 0; lane < 16; lane++) begin
       int r = chk.record_at(lane, eidle_eios_block);
@@ -842,6 +1145,7 @@
       if (chk.flagged(lane, FLAG_LOSS) != 0) fail($sformatf("lane %0d: LOSS in electrical idle run", lane));
     end
     require_joins(0, 16'hFFFF);
+    check_lock_loss();
   endtask
 
   task automatic core_reset_pulse(int width, real phase, int quad);
@@ -1387,7 +1691,16 @@
           plan.add_eieos(1);
           plan.add_ts(BLOCK_TS1, 32, 8'h1F, 16'h03F7 + k);
         end
-        watchdog_cycles = 12000;
+
+        // L0 with an SKP every eight blocks, a lead for the drain and the counter reads, and three SKP intervals a trial
+        lock_block = plan.size();
+        plan.add(BLOCK_SDS);
+        plan.add_data(LOCK_LEAD + 27 * LOCK_TRIALS + 200, seed, 12, 8, 4);
+        for (int k = lock_block; k < plan.size(); k++) begin
+          plan.blocks[k].unaligned |= LOCK_LANES;
+          if (plan.blocks[k].kind[0] == BLOCK_SKP) lock_skps.push_back(k);
+        end
+        watchdog_cycles = 14000;
       end
       "reset_core": begin
         plan_l0(4200, 40, 40, 4);
