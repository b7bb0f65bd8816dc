--- a/model/osf_model_pkg.sv
+++ b/model/osf_model_pkg.sv
@@ -529,7 +529,8 @@
       return lo;
     endfunction
 
-    // among candidates, prefer the one whose latency matches the other lanes of its window
+    // among candidates, prefer the one whose latency matches the other lanes of its window and, where equal blocks
+    // leave a choice, the one whose cut blocks agree with the record's ERROR
     function int find_anchor(int lane, int r, int low);
       longint at = got[lane][r].ts + ts_base[got[lane][r].epoch];
       int q = first_offer_at_or_after(lane, at - LATENCY_MAX);
@@ -544,6 +545,8 @@
             distance = latency(lane, q, r) + skew[lane] - expected_latency[w];
             if (distance < 0) distance = -distance;
           end
+          if (has_flag(got[lane][r].record, FLAG_ERROR) != covers_cut(lane, q, count_of(got[lane][r].record)))
+            distance += LATENCY_MAX;
           if (best < 0 || distance <= best_distance) begin
             best = q;
             best_distance = distance;
--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -108,6 +108,7 @@
   int skew_words[16];
   longint watchdog_cycles;
   int unsigned seed;
+  int unsigned seed_choice;
 
   link_plan plan;
   lane_tx tx[16];
@@ -161,6 +162,10 @@
   // words whatever bubbles it meets
   int held_words[16] = '{default: 0};
 
+  // these lanes deliver no words (pipe_rx_data_valid low) while their transmitters run on, so that they keep their
+  // place in the plan, and pipe_rx_valid stays high unless the lane is also unlocked
+  logic [15:0] quiet_lanes = '0;
+
   function automatic void fail(string message);
     failures++;
     if (failures <= 25) $display("BENCH FAIL %s", message);
@@ -194,6 +199,97 @@
     reset_at_posedge <= !core_rst_n;
   end
 
+  // lane steering of the release and stop phase of the deskew run, done at each drive of the lane's quad
+
+  localparam int END_LOCK = 0;
+  localparam int END_QUIET = 1;
+  localparam int END_EIOS = 2;
+
+  // with the quiet end, pipe_rx_data_valid falls this many cycles before pipe_rx_valid
+  localparam int QUIET_LEAD = 4;
+
+  int unlock_block[16] = '{default: -1};
+  int relock_block[16] = '{default: -1};
+  int watch_marker[16] = '{default: -1};
+  int end_kind[16] = '{default: END_LOCK};
+  int end_offset[16] = '{default: 0};
+  int end_leader[16] = '{default: -1};
+  int eios_block[16] = '{default: -1};
+  int end_block[16];
+  int end_word[16];
+  longint relock_cycle[16] = '{default: -1};
+  longint marker_cycle[16] = '{default: -1};
+  longint end_cycle[16] = '{default: -1};
+
+  function automatic int block_words(int lane, int block);
+    return plan.blocks[block].words + plan.blocks[block].extra_words[lane];
+  endfunction
+
+  // the EIOS is put where the stream is to end and is cut short when that cycle falls inside it, which the bubbles of
+  // the quad allow because one comes every 65 cycles
+  function automatic void place_eios(int quad, int lane);
+    int words = 0;
+    int block = tx[lane].block;
+    for (int c = 1; c < end_offset[lane]; c++)
+      if ((bubble_count[quad] + c - 1) % 65 != 64) words++;
+    while (words >= block_words(lane, block)) begin
+      words -= block_words(lane, block);
+      block++;
+    end
+    if (block == tx[lane].block || block >= plan.size()) begin
+      fail($sformatf("lane %0d: no EIOS can end its stream %0d cycles after its marker", lane, end_offset[lane]));
+      return;
+    end
+    plan.blocks[block].kind[lane] = BLOCK_EIOS;
+    eios_block[lane] = block;
+  endfunction
+
+  function automatic void note_marker(int quad, int lane, pipe_slot_t slot);
+    if (watch_marker[lane] < 0 || slot.block != watch_marker[lane] || slot.word != 0 || !slot.rx_valid) return;
+    marker_cycle[lane] = core_cycle;
+    watch_marker[lane] = -1;
+    if (end_kind[lane] == END_EIOS) place_eios(quad, lane);
+  endfunction
+
+  function automatic void steer_lane(int quad, int lane);
+    int since;
+    bit leader_ended;
+    if (unlock_block[lane] >= 0 && tx[lane].block >= unlock_block[lane] && tx[lane].word == 0) begin
+      unlocked_lanes[lane] = 1;
+      unlock_block[lane] = -1;
+    end
+    if (relock_block[lane] >= 0 && tx[lane].block >= relock_block[lane] && tx[lane].word == 0) begin
+      unlocked_lanes[lane] = 0;
+      quiet_lanes[lane] = 0;
+      relock_block[lane] = -1;
+      relock_cycle[lane] = core_cycle;
+    end
+    if (marker_cycle[lane] < 0 || end_cycle[lane] >= 0) return;
+
+    // a lane that ends with a leader of another quad does so in the leader's cycle, counted at its own drive
+    since = int'(core_cycle - marker_cycle[lane]);
+    leader_ended = end_leader[lane] >= 0 && marker_cycle[end_leader[lane]] >= 0 &&
+                   int'(core_cycle - marker_cycle[end_leader[lane]]) >= end_offset[end_leader[lane]];
+    if (end_kind[lane] == END_QUIET && !quiet_lanes[lane] && since >= end_offset[lane] - QUIET_LEAD) begin
+      quiet_lanes[lane] = 1;
+      end_block[lane] = tx[lane].block;
+      end_word[lane] = tx[lane].word;
+    end
+    if (since < end_offset[lane] && !leader_ended) return;
+    unlocked_lanes[lane] = 1;
+    end_cycle[lane] = core_cycle;
+    if (end_kind[lane] == END_QUIET) return;
+    end_block[lane] = tx[lane].block;
+    end_word[lane] = tx[lane].word;
+    if (end_kind[lane] == END_EIOS) begin
+      quiet_lanes[lane] = 1;
+      if (!(tx[lane].block == eios_block[lane] && tx[lane].word > 0) && !(tx[lane].block == eios_block[lane] + 1 &&
+                                                                           tx[lane].word == 0))
+        fail($sformatf("lane %0d: EIOS of block %0d misplaced, stream ends at block %0d word %0d", lane,
+                       eios_block[lane], tx[lane].block, tx[lane].word));
+    end
+  endfunction
+
   // pipe drivers, one per quad
 
   function automatic void drive_quad(int quad);
@@ -204,14 +300,29 @@
       pipe_slot_t slot;
       bit held = !bubble && held_words[lane] > 0;
       if (held) held_words[lane]--;
+      steer_lane(quad, lane);
+      if (quiet_lanes[lane]) begin
+        if (!bubble) begin
+          tx[lane].next_slot(slot);
+          slot.rx_valid = 0;
+          if (unlocked_lanes[lane]) chk.offer_word(lane, slot, core_cycle);
+        end
+        pipe_valid[quad][l] = 0;
+        pipe_start[quad][l] = 0;
+        pipe_rxv[quad][l] = !unlocked_lanes[lane];
+        pipe_data[quad][32 * l +: 32] = 32'hB0BB_1E00 | 32'(lane);
+        continue;
+      end
       if (bubble || starved_lanes[lane] || held) begin
         pipe_valid[quad][l] = 0;
         pipe_start[quad][l] = 0;
+        if (end_cycle[lane] == core_cycle) pipe_rxv[quad][l] = 0;
         pipe_data[quad][32 * l +: 32] = 32'hB0BB_1E00 | 32'(lane);
         continue;
       end
       tx[lane].next_slot(slot);
       if (unlocked_lanes[lane]) slot.rx_valid = 0;
+      note_marker(quad, lane, slot);
       pipe_data[quad][32 * l +: 32] = slot.data;
       pipe_valid[quad][l] = 1;
       pipe_start[quad][l] = slot.start;
@@ -1486,12 +1597,14 @@
     cfg_read(REG_DESKEW_ERRORS, errors);
     if (errors[15:0] != 5)
       fail($sformatf("DESKEW_ERRORS %0d after lane %0d joined again", errors[15:0], DESKEW_PARK_LANE));
+    release_stop_phase();
     finish_capture();
+    note_stop_cuts();
     chk.check_all();
     require_joins(0, 16'hFFFF);
     for (int lane = 0; lane < 16; lane++) begin
-      int losses = chk.flagged(lane, FLAG_LOSS);
-      int joins = chk.flagged(lane, FLAG_JOIN);
+      int losses = flagged_before(lane, FLAG_LOSS, release_phase_cycle);
+      int joins = flagged_before(lane, FLAG_JOIN, release_phase_cycle);
       bit missed = lane == 1 || lane == 9 || lane == 14 || lane == DESKEW_PARK_LANE;
       if (missed && (losses != 1 || joins != 2))
         fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records around its missing marker", lane, losses, joins));
@@ -1526,6 +1639,7 @@
       if (r < 0 || r0 < 0 || chk.got[lane][r].ts != chk.got[0][r0].ts)
         fail($sformatf("lane %0d: no record aligned with lane 0 three blocks after the long SKP", lane));
     end
+    check_release_stop();
   endtask
 
   // not the first lane of its quad, which the drop comparison takes as reference
@@ -1611,6 +1725,449 @@
     end
   endtask
 
+  // release and stop phase: one lane, or two of different quads, leaves the lanes in step, comes back, parks at a
+  // marker and is released with a skip, and its stream ends a swept number of cycles after its marker word
+
+  // offsets count rxq cycles from the marker word to the first cycle without the stream, and a seeking lane parks
+  // about 24 cycles after its marker word, once READ_THRESHOLD words follow it, while the end of a stream reaches its
+  // read side about 6 cycles after the PIPE, so the first offset ends the stream before the park and its report, and
+  // the last one after the release, which waits for the latest lanes in step and comes up to 20 cycles after the park
+  // with the lane skews of this run
+  localparam int STOP_FIRST = 16;
+  localparam int STOP_LAST = 48;
+
+  // a stopped lane drains its buffer within this many cycles, before its status is read
+  localparam int STOP_SETTLE = 48;
+
+  string end_names[3] = '{"lock", "data_valid", "eios"};
+  int release_skps[$];
+  bit plan_short = 0;
+
+  typedef struct {
+    string label;
+    int lane;
+    int kind;
+    int offset;
+    bit leader;
+    int marker_block;
+    int end_block;
+    int end_word;
+    longint relock;
+    longint marker;
+    longint stop;
+  } stop_trial_t;
+  stop_trial_t stop_trials[$];
+
+  typedef struct {
+    logic [15:0] lanes;
+    string label;
+    int first_trial;
+    int last_trial;
+    int out_block;
+    int marker_block;
+    longint relock[16];
+    int join_block[16];
+  } stop_sweep_t;
+  stop_sweep_t stop_sweeps[$];
+
+  longint lane_starts[16][$];
+  int drops_before[16];
+  int discards_before[16];
+  logic [15:0] errors_before;
+
+  longint release_phase_cycle = -1;
+
+  // records of a lane with a flag that started before a cycle
+  function automatic int flagged_before(int lane, int flag, longint cycle);
+    int n = 0;
+    for (int r = 0; r < chk.got[lane].size(); r++)
+      if (chk.got[lane][r].record[24 + flag] && chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch] < cycle) n++;
+    return n;
+  endfunction
+
+  function automatic int next_skp(int block);
+    foreach (release_skps[j])
+      if (release_skps[j] >= block) return j;
+    return -1;
+  endfunction
+
+  function automatic string lane_list(logic [15:0] lanes);
+    string text = "";
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane]) text = {text, text == "" ? "lane " : " and ", $sformatf("%0d", lane)};
+    return text;
+  endfunction
+
+  function automatic int latest_block(logic [15:0] lanes);
+    int latest = 0;
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane] && tx[lane].block > latest) latest = tx[lane].block;
+    return latest;
+  endfunction
+
+  function automatic void clear_steering(int lane);
+    watch_marker[lane] = -1;
+    marker_cycle[lane] = -1;
+    end_cycle[lane] = -1;
+    eios_block[lane] = -1;
+    end_leader[lane] = -1;
+    end_kind[lane] = END_LOCK;
+  endfunction
+
+  // block lock is lost at a block start, and the lane then drains its buffer ahead of the common read, so the blocks
+  // still in it stay out of the timestamp comparison, those already offered included
+  function automatic void take_out(logic [15:0] lanes, int block);
+    for (int b = block - 8; b < block + 2 && b < plan.size(); b++) plan.blocks[b].unaligned |= lanes;
+    for (int lane = 0; lane < 16; lane++) begin
+      if (!lanes[lane]) continue;
+      unlock_block[lane] = block;
+      foreach (chk.offered[lane][q])
+        if (chk.offered[lane][q].block >= block - 8) chk.offered[lane][q].guard = 1;
+    end
+  endfunction
+
+  // a fresh capture puts the lanes in step again after a failed trial, and it is armed after a bounded wait, because a
+  // buffer that is full behind a stopped common read keeps its lane busy after the disarm
+  task automatic recover_capture(logic [15:0] out);
+    logic [31:0] value;
+    int start;
+    int j;
+    disarm();
+    start = int'(core_cycle);
+    do cfg_read(REG_STATUS, value);
+    while (value[1] && int'(core_cycle) - start < 400);
+
+    // every lane must park at the first marker after the arm: a lane that misses it makes the first release wait
+    // DESKEW_WINDOW cycles, the lanes in step then run that many words behind, and a later join takes the marker
+    // before its own, so the stopped lanes come back and the arm follows an SKP
+    for (int lane = 0; lane < 16; lane++)
+      if (out[lane]) begin
+        clear_steering(lane);
+        relock_block[lane] = tx[lane].block + 1;
+      end
+    j = next_skp(tx[0].block + 2);
+    if (j >= 0) wait_block(release_skps[j] + 1);
+    arm();
+
+    // lanes stuck behind the stopped read still show in step until the arm reaches the deskew controller
+    start = int'(core_cycle);
+    do cfg_read(REG_LANE_IN_STEP, value);
+    while (value[15:0] != 0 && int'(core_cycle) - start < 100);
+    wait_in_step(16'hFFFF, 3000);
+    for (int lane = 0; lane < 16; lane++)
+      if (out[lane]) lane_starts[lane].push_back(relock_cycle[lane]);
+    take_out(out, latest_block(out) + 2);
+    tick(60);
+    read_counters(QREG_WORD_DROPS, drops_before);
+    read_counters(QREG_DISCARDS, discards_before);
+    errors_before = 0;
+  endtask
+
+  task automatic run_stop_trial(logic [15:0] lanes, int leader, int kind, int offset);
+    int j = next_skp(latest_block(lanes) + 2);
+    int waited = 0;
+    bit ended = 0;
+    bit broken = 0;
+    logic [31:0] value;
+    string label = $sformatf("%s %s offset %0d", lane_list(lanes), end_names[kind], offset);
+    if (j < 0 || j + 2 >= release_skps.size()) begin
+      fail($sformatf("%s: the link plan is too short for the trial", label));
+      plan_short = 1;
+      return;
+    end
+
+    // lock comes back two blocks after an SKP, and the lane parks at the marker after the next SKP
+    for (int lane = 0; lane < 16; lane++) begin
+      if (!lanes[lane]) continue;
+      clear_steering(lane);
+      end_kind[lane] = lane == leader ? kind : END_LOCK;
+      end_offset[lane] = lane == leader ? offset : 1000;
+      end_leader[lane] = lane == leader ? -1 : leader;
+      watch_marker[lane] = release_skps[j + 1] + 1;
+      relock_block[lane] = release_skps[j] + 2;
+    end
+    for (int b = release_skps[j]; b < release_skps[j + 2] + 8 && b < plan.size(); b++) plan.blocks[b].unaligned |= lanes;
+
+    // after the marker the lanes send runs of one to four blocks, so that each record of a stream this short fits one
+    // place only, and a draining lane, whose latency differs from the others', is still placed right
+    for (int n = 0; n < 24; n++) begin
+      int b = release_skps[j + 1] + 1 + n;
+      for (int lane = 0; lane < 16; lane++)
+        if (lanes[lane] && b < plan.size() && plan.blocks[b].kind[lane] != BLOCK_SKP)
+          plan.blocks[b].kind[lane] = n % 10 inside {1, 2, 6, 7, 8, 9} ? BLOCK_IDLE : BLOCK_DATA;
+    end
+
+    while (!ended && waited < 800) begin
+      tick();
+      waited++;
+      ended = 1;
+      for (int lane = 0; lane < 16; lane++)
+        if (lanes[lane] && end_cycle[lane] < 0) ended = 0;
+    end
+    if (!ended) begin
+      fail($sformatf("%s: the stream did not end", label));
+      for (int lane = 0; lane < 16; lane++)
+        if (lanes[lane]) begin
+          clear_steering(lane);
+          unlocked_lanes[lane] = 1;
+        end
+      tick(STOP_SETTLE);
+      return;
+    end
+    tick(STOP_SETTLE);
+
+    for (int lane = 0; lane < 16; lane++) begin
+      stop_trial_t trial;
+      if (!lanes[lane]) continue;
+      trial.label = lanes == (16'h1 << lane) ? label : $sformatf("%s, lane %0d", label, lane);
+      trial.lane = lane;
+      trial.kind = end_kind[lane];
+      trial.offset = offset;
+      trial.leader = lane == leader;
+      trial.marker_block = release_skps[j + 1] + 1;
+      trial.end_block = end_block[lane];
+      trial.end_word = end_word[lane];
+      trial.relock = relock_cycle[lane];
+      trial.marker = marker_cycle[lane];
+      trial.stop = end_cycle[lane];
+      stop_trials.push_back(trial);
+      lane_starts[lane].push_back(relock_cycle[lane]);
+      if ($test$plusargs("verbose"))
+        $display("%s: lane %0d marker at cycle %0d, stream ends %0d cycles later", label, lane, trial.marker,
+                 trial.stop - trial.marker);
+    end
+
+    // the stopped lanes are out of step, and every other lane reads on
+    cfg_read(REG_LANE_IN_STEP, value);
+    if (value[15:0] != ~lanes) begin
+      fail($sformatf("%s: LANE_IN_STEP %04h after the stop", label, value[15:0]));
+      broken = 1;
+    end
+    for (int quad = 0; quad < 4; quad++) begin
+      logic [15:0] expected = {lanes[4 * quad +: 4], 8'h00, ~lanes[4 * quad +: 4]};
+      if (lanes[4 * quad +: 4] == 0) continue;
+      cfg_read(quad_reg(quad, QREG_LANE_STATUS), value);
+      if (value[15:0] != expected) begin
+        fail($sformatf("%s: quad %0d LANE_STATUS %04h, expected %04h", label, quad, value[15:0], expected));
+        broken = 1;
+      end
+    end
+    cfg_read(REG_DESKEW_ERRORS, value);
+    if (value[15:0] != errors_before) begin
+      fail($sformatf("%s: DESKEW_ERRORS %0d, %0d before", label, value[15:0], errors_before));
+      broken = 1;
+    end
+
+    // the words that the other lanes lose when the common read stays stopped
+    if (broken) begin
+      int counts[16];
+      int lanes_dropping = 0;
+      int most = 0;
+      tick(100);
+      read_counters(QREG_WORD_DROPS, counts);
+      foreach (counts[lane])
+        if (counts[lane] > drops_before[lane]) begin
+          lanes_dropping++;
+          if (counts[lane] - drops_before[lane] > most) most = counts[lane] - drops_before[lane];
+        end
+      if (lanes_dropping > 0)
+        fail($sformatf("%s: WORD_DROPS grew on %0d lanes, by up to %0d", label, lanes_dropping, most));
+      recover_capture(lanes);
+    end
+  endtask
+
+  task automatic run_stop_sweep(logic [15:0] lanes, int kind);
+    stop_sweep_t sweep;
+    int leader = -1;
+    int j;
+    int counts[16];
+    logic [31:0] value;
+    for (int lane = 15; lane >= 0; lane--)
+      if (lanes[lane]) leader = lane;
+    sweep.lanes = lanes;
+    sweep.label = $sformatf("%s %s", lane_list(lanes), end_names[kind]);
+    sweep.first_trial = stop_trials.size();
+    read_counters(QREG_WORD_DROPS, drops_before);
+    read_counters(QREG_DISCARDS, discards_before);
+
+    sweep.out_block = latest_block(lanes) + 2;
+    take_out(lanes, sweep.out_block);
+    tick(60);
+
+    for (int offset = STOP_FIRST; offset <= STOP_LAST && !plan_short; offset++)
+      run_stop_trial(lanes, leader, kind, offset);
+    sweep.last_trial = stop_trials.size() - 1;
+    if (plan_short) return;
+
+    // the lanes come back for good
+    j = next_skp(latest_block(lanes) + 2);
+    if (j < 0 || j + 2 >= release_skps.size()) begin
+      fail($sformatf("%s: the link plan is too short for the rejoin", sweep.label));
+      plan_short = 1;
+      return;
+    end
+    for (int lane = 0; lane < 16; lane++) begin
+      if (!lanes[lane]) continue;
+      clear_steering(lane);
+      relock_cycle[lane] = -1;
+      relock_block[lane] = release_skps[j] + 2;
+    end
+    sweep.marker_block = release_skps[j + 1] + 1;
+    wait_in_step(16'hFFFF, 2000);
+    foreach (sweep.relock[lane]) begin
+      sweep.relock[lane] = relock_cycle[lane];
+      if (lanes[lane]) lane_starts[lane].push_back(relock_cycle[lane]);
+    end
+    stop_sweeps.push_back(sweep);
+
+    // no lane dropped a word, and the lanes in step discarded none
+    read_counters(QREG_WORD_DROPS, counts);
+    foreach (counts[lane])
+      if (counts[lane] != drops_before[lane])
+        fail($sformatf("%s: lane %0d WORD_DROPS from %0d to %0d", sweep.label, lane, drops_before[lane], counts[lane]));
+    read_counters(QREG_DISCARDS, counts);
+    foreach (counts[lane])
+      if (!lanes[lane] && counts[lane] != discards_before[lane])
+        fail($sformatf("%s: lane %0d DISCARDS from %0d to %0d", sweep.label, lane, discards_before[lane],
+                       counts[lane]));
+    for (int quad = 0; quad < 4; quad++) begin
+      cfg_read(quad_reg(quad, QREG_LANE_STATUS), value);
+      if (value[15:0] != 16'h000F)
+        fail($sformatf("%s: quad %0d LANE_STATUS %04h after the rejoin", sweep.label, quad, value[15:0]));
+    end
+    cfg_read(REG_DESKEW_ERRORS, value);
+    if (value[15:0] != errors_before)
+      fail($sformatf("%s: DESKEW_ERRORS %0d after the rejoin, %0d before", sweep.label, value[15:0], errors_before));
+  endtask
+
+  // a block that the end of the stream cuts short never reaches its end word, so a logical idle block stays DATA
+  function automatic void note_stop_cuts();
+    foreach (stop_trials[i])
+      for (int q = 0; q < chk.offered[stop_trials[i].lane].size(); q++)
+        if (chk.offered[stop_trials[i].lane][q].block == stop_trials[i].end_block && stop_trials[i].end_word != 0) begin
+          chk.offered[stop_trials[i].lane][q].cut = 1;
+          if (chk.offered[stop_trials[i].lane][q].kind == BLOCK_IDLE)
+            chk.offered[stop_trials[i].lane][q].kind = BLOCK_DATA;
+        end
+  endfunction
+
+  function automatic int stream_records(stop_trial_t trial, output int first);
+    longint next = -1;
+    int count = 0;
+    first = -1;
+    foreach (lane_starts[trial.lane][k])
+      if (lane_starts[trial.lane][k] > trial.relock && (next < 0 || lane_starts[trial.lane][k] < next))
+        next = lane_starts[trial.lane][k];
+    for (int r = 0; r < chk.got[trial.lane].size(); r++) begin
+      longint at = chk.got[trial.lane][r].ts + chk.ts_base[chk.got[trial.lane][r].epoch];
+      if (at < trial.relock || (next >= 0 && at >= next)) continue;
+      if (first < 0) first = r;
+      count++;
+    end
+    return count;
+  endfunction
+
+  // records of one stream: the first one carries JOIN and starts between the marker and the end, and the sweep
+  // crosses the release, with no record at its first offset and a JOIN at its last
+  function automatic void check_stop_trials();
+    foreach (stop_trials[i]) begin
+      stop_trial_t trial = stop_trials[i];
+      int lane = trial.lane;
+      int first;
+      int count = stream_records(trial, first);
+      for (int r = first; r >= 0 && r < first + count; r++) begin
+        logic [31:0] record = chk.got[lane][r].record;
+        int q = chk.got[lane][r].start;
+        if (r == first) begin
+          if (!record[24 + FLAG_JOIN]) fail($sformatf("%s: first record %08h lacks JOIN", trial.label, record));
+          if (q < 0 || chk.offered[lane][q].block < trial.marker_block || chk.offered[lane][q].block > trial.end_block)
+            fail($sformatf("%s: first record %08h outside blocks %0d to %0d", trial.label, record, trial.marker_block,
+                           trial.end_block));
+        end else if (record[24 + FLAG_JOIN]) begin
+          fail($sformatf("%s: record %08h after the first carries JOIN", trial.label, record));
+        end
+      end
+    end
+    foreach (stop_sweeps[s]) begin
+      int first;
+      if (stop_sweeps[s].last_trial < stop_sweeps[s].first_trial) continue;
+      if (stream_records(stop_trials[stop_sweeps[s].first_trial], first) != 0)
+        fail($sformatf("%s: the lane sent records at the first offset, so the sweep starts after a release",
+                       stop_trials[stop_sweeps[s].first_trial].label));
+      if (stream_records(stop_trials[stop_sweeps[s].last_trial], first) == 0)
+        fail($sformatf("%s: no records at the last offset, so the sweep ends before the release",
+                       stop_trials[stop_sweeps[s].last_trial].label));
+    end
+  endfunction
+
+  // after its sweep a lane joins again for good, and its first record then carries JOIN
+  function automatic void check_rejoins();
+    foreach (stop_sweeps[s])
+      for (int lane = 0; lane < 16; lane++) begin
+        int first = -1;
+        if (!stop_sweeps[s].lanes[lane]) continue;
+        stop_sweeps[s].join_block[lane] = stop_sweeps[s].marker_block;
+        for (int r = 0; r < chk.got[lane].size() && first < 0; r++)
+          if (chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch] >= stop_sweeps[s].relock[lane]) first = r;
+        if (first < 0) begin
+          fail($sformatf("%s: lane %0d sent no record after it came back", stop_sweeps[s].label, lane));
+        end else if (!chk.got[lane][first].record[24 + FLAG_JOIN] || chk.got[lane][first].start < 0 ||
+                     chk.offered[lane][chk.got[lane][first].start].block < stop_sweeps[s].marker_block) begin
+          fail($sformatf("%s: lane %0d came back with record %08h, not a JOIN from block %0d", stop_sweeps[s].label,
+                         lane, chk.got[lane][first].record, stop_sweeps[s].marker_block));
+        end else begin
+          stop_sweeps[s].join_block[lane] = chk.offered[lane][chk.got[lane][first].start].block;
+        end
+      end
+  endfunction
+
+  // blocks in records as a per cent of those offered in the phase, from each lane's first JOIN in a window to the
+  // window's end, without the blocks of a lane's own sweep up to its last join
+  function automatic real stop_block_pct();
+    longint total = 0;
+    longint covered = 0;
+    foreach (chk.windows[w])
+      for (int lane = 0; lane < 16; lane++) begin
+        int from = chk.first_join(lane, w);
+        int to = chk.last_armed(lane, w);
+        if (from < 0) continue;
+        for (int q = from; q <= to; q++) begin
+          bit own = chk.offered[lane][q].block < release_skps[0];
+          foreach (stop_sweeps[s])
+            if (stop_sweeps[s].lanes[lane] && chk.offered[lane][q].block >= stop_sweeps[s].out_block &&
+                chk.offered[lane][q].block < stop_sweeps[s].join_block[lane])
+              own = 1;
+          if (own) continue;
+          total++;
+          if (chk.offered[lane][q].covered) covered++;
+        end
+      end
+    if (total == 0) fail("no blocks offered in step");
+    return total == 0 ? 0.0 : 100.0 * real'(covered) / real'(total);
+  endfunction
+
+  // every lane position of a quad, three ways to end a stream, and two lanes of two quads that end in one cycle
+  task automatic release_stop_phase();
+    int position_lanes[4] = '{4, 13, 2, 11};
+    logic [31:0] value;
+    wait_block(release_skps[0]);
+    release_phase_cycle = core_cycle;
+    cfg_read(REG_DESKEW_ERRORS, value);
+    errors_before = value[15:0];
+    for (int kind = END_LOCK; kind <= END_EIOS; kind++)
+      foreach (position_lanes[p]) run_stop_sweep(16'h1 << position_lanes[p], kind);
+    run_stop_sweep(16'h0480, END_LOCK);
+  endtask
+
+  function automatic void check_release_stop();
+    real pct;
+    check_stop_trials();
+    check_rejoins();
+    pct = stop_block_pct();
+    $display("FIGURE block_pct %.2f", pct);
+    if (pct < 100.0) fail($sformatf("block_pct %.2f below 100 for the lanes in step", pct));
+  endfunction
+
   // plans and settings per run
 
   function automatic void build_plan();
@@ -1789,7 +2346,12 @@
           end
           if (skp_seen == 19) deskew_rejoin_skp = k;
         end
-        watchdog_cycles = 6000;
+
+        // the release and stop phase, L0 with an SKP every sixteen blocks
+        plan.add_data(60000, seed, 12, 16, 4);
+        for (int k = deskew_rejoin_skp + 40; k < plan.size(); k++)
+          if (plan.blocks[k].kind[0] == BLOCK_SKP) release_skps.push_back(k);
+        watchdog_cycles = 300000;
       end
       "overflow": begin
         plan.add_data(40, seed);
@@ -1852,6 +2414,15 @@
     reset_at_previous = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
+
+    // +seed=N changes the data and the timing of the quads against the core clock
+    if ($value$plusargs("seed=%d", seed_choice)) begin
+      seed = mix(seed_choice, 32'h5EED_0001);
+      for (int q = 0; q < 4; q++) begin
+        quad_phase[q] = 0.05 + 0.9 * real'(mix(seed_choice, q) % 1000) / 1000.0;
+        bubble_count[q] = int'(mix(seed_choice, q + 4) % 65);
+      end
+    end
     drive_delay = 0.2 * period_ns;
     build_plan();
     chk = new(plan);
