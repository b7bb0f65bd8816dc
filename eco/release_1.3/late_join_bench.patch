--- a/tb/osf_tb.sv
+++ b/tb/osf_tb.sv
@@ -1453,6 +1453,499 @@
     chk.check_all();
     foreach (chk.windows[w]) require_joins(w, 16'hFFFF);
     expect_no_loss();
+    late_join_phase();
+  endtask
+
+  // late join phase: capture is armed while some enabled lanes have no block lock, so the first release waits
+  // DESKEW_WINDOW cycles and the lanes in step run about that many words behind their PIPE; those lanes then regain
+  // lock and join at a later marker, over a sweep of marker intervals and lane positions
+
+  // data blocks ahead of the first marker, so that every lane with lock has started its stream before it
+  localparam int LATE_LEAD = 12;
+
+  // the lanes regain lock at the SKP or EIEOS before the first marker that lies this many blocks or more after the
+  // first one, so that they park after the first release
+  localparam int LATE_RELOCK = 11;
+  localparam int LATE_JOIN_LIMIT = 3000;
+  localparam int LATE_TAIL = 200;
+
+  // a joining lane's marker can lie from DESKEW_WINDOW reads behind to SKP_DELETE_THRESHOLD - READ_THRESHOLD + 8
+  // reads ahead of the lanes in step, 64 reads in all. Below 17 blocks (66 words) a design may therefore refuse every
+  // release, and such a trial returns to the shortest legal interval before the lanes must join.
+  localparam int LATE_RETURN_BELOW = 17;
+  localparam int LATE_SHORT_SPAN = 600;
+  localparam int LATE_LEGAL_INTERVAL = 33;
+  localparam int LATE_RETURN_INTERVALS = 6;
+
+  // the first release waits DESKEW_WINDOW cycles, so the first records of the lanes in step come at least this much
+  // later after their blocks than at an arm on which every lane parks
+  localparam int LATE_LAG_MIN = 12;
+
+  // marker intervals in blocks from marker to marker, an SKP of two words and TS1 between, each TS1 with an
+  // information byte of its own, so that each record fits one place only however short the interval
+  localparam int LATE_SKP_INTERVALS[22] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 17, 21, 25, 31, 33, 38, 41, 51,
+                                            61};
+
+  // the shortest legal interval, an EIEOS after every 32 TS1, which fold into one run
+  localparam int LATE_EIEOS_INTERVAL = 33;
+
+  typedef struct {
+    logic [15:0] lanes;
+    int interval;
+    bit eieos;
+    int window;
+    int first_marker;
+    int join_marker;
+    logic [15:0] boot_in_step;
+    logic [15:0] left;
+    bit joined;
+    logic [15:0] underflow;
+    logic [15:0] overflow;
+    int errors;
+    logic [15:0] discarded;
+    logic [15:0] dropped;
+    bit returned;
+    int return_marker;
+    int join_wait;
+  } late_trial_t;
+
+  late_trial_t late_trials[$];
+  string late_checks[$];
+  string late_intervals[string];
+  int late_last_window[string];
+  string late_keys[string];
+  int late_interval;
+  bit late_eieos;
+
+  // first and last record of each lane in each armed window, and its last block offered while armed
+  int late_records_from[16][int];
+  int late_records_to[16][int];
+  int late_offers_to[16][int];
+
+  function automatic string late_lanes(logic [15:0] lanes);
+    string text = "";
+    int count = 0;
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane]) begin
+        text = {text, count == 0 ? "" : " and ", $sformatf("%0d", lane)};
+        count++;
+      end
+    return {count > 1 ? "lanes " : "lane ", text};
+  endfunction
+
+  // failing intervals are gathered by lane and check, and printed by rank, so that the print limit hides none of
+  // the main ones
+  function automatic void late_miss(late_trial_t trial, int rank, int lane, string check, string detail = "");
+    string subject = lane < 0 || $countones(trial.lanes) == 1 ? late_lanes(lane < 0 ? trial.lanes : 16'h1 << lane) :
+                     $sformatf("lane %0d, joining with %s", lane, late_lanes(trial.lanes & ~(16'h1 << lane)));
+    string text = $sformatf("%s: %s", subject, check);
+    string key;
+    string interval = trial.eieos ? $sformatf("%0d (EIEOS)", trial.interval) : $sformatf("%0d", trial.interval);
+    if (!late_keys.exists(text)) late_keys[text] = $sformatf("%0d %04d %s", rank, late_keys.num(), text);
+    key = late_keys[text];
+    if (!late_intervals.exists(key)) begin
+      late_checks.push_back(key);
+      late_intervals[key] = interval;
+    end else if (late_last_window[key] != trial.window) begin
+      late_intervals[key] = {late_intervals[key], ", ", interval};
+    end
+    late_last_window[key] = trial.window;
+    if ($test$plusargs("verbose"))
+      $display("late join %s interval %s: %s%s%s", subject, interval, check, detail == "" ? "" : ", ", detail);
+  endfunction
+
+  function automatic void late_append(int intervals);
+    repeat (intervals) begin
+      if (late_eieos) begin
+        plan.add_eieos(1);
+        plan.add_ts(BLOCK_TS1, late_interval - 1, 8'(plan.size()), 16'h01F7);
+      end else begin
+        plan.add_skp(2);
+        repeat (late_interval - 1) plan.add(BLOCK_TS1, 4, 8'(plan.size()), 16'h01F7);
+      end
+    end
+  endfunction
+
+  function automatic bit late_marker(int block);
+    return block > 0 && block < plan.size() && plan.blocks[block - 1].kind[0] inside {BLOCK_SKP, BLOCK_EIEOS} &&
+           !(plan.blocks[block].kind[0] inside {BLOCK_SKP, BLOCK_EIEOS});
+  endfunction
+
+  function automatic int late_cut();
+    int cut = 0;
+    for (int lane = 0; lane < 16; lane++)
+      if (tx[lane].block + 2 > cut) cut = tx[lane].block + 2;
+    while (plan.size() > cut) void'(plan.blocks.pop_back());
+    return cut;
+  endfunction
+
+  // the blocks not yet sent are replaced by the trial's pattern, and more are added while it runs
+  function automatic int late_plan();
+    int cut = late_cut();
+    plan.add_data(LATE_LEAD, seed);
+    late_append(8 + 400 / late_interval);
+    return cut + LATE_LEAD + 1;
+  endfunction
+
+  // return to the shortest legal interval, an SKP of two words and 32 TS1
+  function automatic int late_return();
+    int cut = late_cut();
+    late_interval = LATE_LEGAL_INTERVAL;
+    late_eieos = 0;
+    late_append(LATE_RETURN_INTERVALS);
+    return cut + 1;
+  endfunction
+
+  function automatic void late_extend();
+    int latest = 0;
+    for (int lane = 0; lane < 16; lane++)
+      if (tx[lane].block > latest) latest = tx[lane].block;
+    if (plan.size() - latest < 100) late_append(1 + 100 / late_interval);
+  endfunction
+
+  task automatic late_wait(int cycles);
+    repeat (cycles) begin
+      tick();
+      late_extend();
+    end
+  endtask
+
+  task automatic late_read_drops(logic [15:0] lanes, output int counts[16]);
+    logic [31:0] value;
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane]) begin
+        cfg_read(quad_reg(lane / 4, QREG_WORD_DROPS + 8'(lane % 4)), value);
+        counts[lane] = int'(value[15:0]);
+      end
+  endtask
+
+  task automatic late_read_in_step(output logic [15:0] lanes);
+    logic [31:0] value;
+    late_extend();
+    cfg_read(REG_LANE_IN_STEP, value);
+    lanes = value[15:0];
+  endtask
+
+  task automatic late_trial(logic [15:0] lanes, int interval, bit eieos);
+    late_trial_t trial;
+    logic [15:0] in_step;
+    logic [15:0] seen = '0;
+    logic [31:0] value;
+    int first_discards[16];
+    int last_discards[16];
+    int joined_drops[16];
+    int last_drops[16];
+    int tail_block;
+    longint start;
+    late_interval = interval;
+    late_eieos = eieos;
+    trial.lanes = lanes;
+    trial.interval = interval;
+    trial.eieos = eieos;
+    trial.left = '0;
+    trial.discarded = '0;
+    trial.underflow = '0;
+    trial.overflow = '0;
+    trial.dropped = '0;
+    trial.returned = !eieos && interval < LATE_RETURN_BELOW;
+    trial.return_marker = -1;
+
+    // the lanes lose lock while disarmed and regain it at a marker well after the first one
+    unlocked_lanes |= lanes;
+    trial.first_marker = late_plan();
+    trial.join_marker = trial.first_marker + LATE_RELOCK;
+    while (!late_marker(trial.join_marker)) trial.join_marker++;
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane]) begin
+        relock_block[lane] = trial.join_marker - 1;
+        relock_cycle[lane] = -1;
+      end
+    arm();
+    trial.window = chk.windows.size() - 1;
+
+    // first release, without the lanes
+    start = core_cycle;
+    do late_read_in_step(in_step);
+    while ((in_step | lanes) != 16'hFFFF && core_cycle - start < 1000);
+    trial.boot_in_step = in_step;
+    late_wait(20);
+    read_counters(QREG_DISCARDS, first_discards);
+
+    // short interval, at which the lanes may be refused and overflow, then the return
+    start = core_cycle;
+    if (trial.returned) begin
+      do begin
+        late_read_in_step(in_step);
+        trial.left |= ~in_step & (~lanes | seen);
+        seen |= in_step & lanes;
+      end while (core_cycle - start < LATE_SHORT_SPAN);
+      trial.return_marker = late_return();
+      start = core_cycle;
+    end
+
+    // the lanes join, and stay
+    do begin
+      late_read_in_step(in_step);
+      trial.left |= ~in_step & (~lanes | seen);
+      if (trial.returned) seen |= in_step & lanes;
+    end while (in_step != 16'hFFFF && core_cycle - start < LATE_JOIN_LIMIT);
+    trial.joined = in_step == 16'hFFFF;
+    trial.join_wait = int'(core_cycle - start);
+    if (trial.returned) late_read_drops(lanes, joined_drops);
+    tail_block = trial.returned ? tx[0].block + 2 * LATE_LEGAL_INTERVAL : trial.join_marker + 3 * interval;
+    start = core_cycle;
+    do begin
+      late_read_in_step(in_step);
+      trial.left |= ~in_step & ~lanes;
+      if (trial.joined) trial.left |= ~in_step & lanes;
+    end while (core_cycle - start < LATE_TAIL || tx[0].block < tail_block);
+    for (int lane = 0; lane < 16; lane++)
+      if (lanes[lane] && relock_cycle[lane] < 0) begin
+        late_miss(trial, 0, lane, "lock did not come back");
+        relock_block[lane] = -1;
+        unlocked_lanes[lane] = 0;
+      end
+
+    for (int quad = 0; quad < 4; quad++) begin
+      cfg_read(quad_reg(quad, QREG_LANE_STATUS), value);
+      trial.overflow[4 * quad +: 4] = value[7:4];
+      trial.underflow[4 * quad +: 4] = value[11:8];
+    end
+    cfg_read(REG_DESKEW_ERRORS, value);
+    trial.errors = int'(value[15:0]);
+    read_counters(QREG_DISCARDS, last_discards);
+    foreach (last_discards[lane])
+      if (!lanes[lane] && last_discards[lane] != first_discards[lane]) trial.discarded[lane] = 1;
+
+    // a joining lane may overflow while it is refused, but not once it is in step
+    if (trial.returned && trial.joined) begin
+      late_read_drops(lanes, last_drops);
+      foreach (last_drops[lane])
+        if (lanes[lane]) trial.dropped[lane] = last_drops[lane] != joined_drops[lane];
+    end
+    late_trials.push_back(trial);
+    if ($test$plusargs("verbose"))
+      $display("late join %s interval %0d%s: first marker block %0d, joins from block %0d, %s %0d, %s %0d cycles, in step %04h %s %04h, %s %04h, %s %04h, %s %0d",
+               late_lanes(lanes), interval, eieos ? " EIEOS" : "", trial.first_marker, trial.join_marker,
+               "returns at block", trial.return_marker, "in step after", trial.join_wait, trial.boot_in_step,
+               "at the first release, left", trial.left, "underflow", trial.underflow, "overflow", trial.overflow,
+               "DESKEW_ERRORS", trial.errors);
+
+    // a trial that went wrong starts the next one from a fresh arm all the same
+    disarm();
+    start = core_cycle;
+    do begin
+      late_extend();
+      cfg_read(REG_STATUS, value);
+    end while (value[1] && core_cycle - start < 1500);
+    if (value[1]) late_miss(trial, 0, -1, "STATUS.busy still set 1500 cycles after the disarm");
+  endtask
+
+  function automatic void late_index();
+    for (int lane = 0; lane < 16; lane++) begin
+      for (int r = 0; r < chk.got[lane].size(); r++) begin
+        int w;
+        if (chk.got[lane][r].start < 0) continue;
+        w = chk.offered[lane][chk.got[lane][r].start].window;
+        if (!late_records_from[lane].exists(w)) late_records_from[lane][w] = r;
+        late_records_to[lane][w] = r;
+      end
+      for (int q = 0; q < chk.offered[lane].size(); q++) begin
+        int w = chk.offered[lane][q].window;
+        if (w >= 0 && !chk.offered[lane][q].tail) late_offers_to[lane][w] = q;
+      end
+    end
+  endfunction
+
+  // first JOIN record of a lane in a window
+  function automatic int late_first_join(int lane, int window);
+    if (!late_records_from[lane].exists(window)) return -1;
+    for (int r = late_records_from[lane][window]; r <= late_records_to[lane][window]; r++)
+      if (chk.got[lane][r].start >= 0 && chk.got[lane][r].record[24 + FLAG_JOIN] &&
+          chk.offered[lane][chk.got[lane][r].start].window == window)
+        return r;
+    return -1;
+  endfunction
+
+  // mean of latency plus skew over the first JOIN records of a window, lanes in the mask only
+  function automatic real late_join_latency(int window, logic [15:0] lanes);
+    real sum = 0.0;
+    int samples = 0;
+    for (int lane = 0; lane < 16; lane++) begin
+      int r = late_first_join(lane, window);
+      if (!lanes[lane] || r < 0) continue;
+      sum += real'(chk.latency(lane, chk.got[lane][r].start, r) + chk.skew[lane]);
+      samples++;
+    end
+    return samples == 0 ? -1.0 : sum / real'(samples);
+  endfunction
+
+  // at a disarm each lane drains at its own pace, so runs that start after the window's earliest stop entry keep
+  // their own timestamps, as in the model
+  function automatic bit late_drained(int lane, int r, longint drain_from);
+    return drain_from >= 0 && chk.got[lane][r].ts + chk.ts_base[chk.got[lane][r].epoch] >= drain_from;
+  endfunction
+
+  function automatic void late_check_trial(late_trial_t trial, real base, int starts[16][int], inout longint total,
+                                           inout longint covered);
+    int w = trial.window;
+    real lag = late_join_latency(w, ~trial.lanes) - base;
+    logic [15:0] overflow = trial.overflow & ~(trial.returned ? trial.lanes : 16'h0);
+    longint drain_from = chk.earliest_stop(w);
+    int passed = 0;
+    bit released_late = 0;
+    string where = "";
+    if ($test$plusargs("verbose"))
+      $display("late join %s interval %0d%s: first records of the lanes in step %.1f cycles later than at a full arm",
+               late_lanes(trial.lanes), trial.interval, trial.eieos ? " EIEOS" : "", lag);
+
+    // the case under test: a first release without the lanes, and later than with every lane parked
+    if ((trial.boot_in_step | trial.lanes) != 16'hFFFF)
+      late_miss(trial, 0, -1, "the first release left out lanes with lock");
+    if ((trial.boot_in_step & trial.lanes) != 0)
+      late_miss(trial, 0, -1, "the first release took a lane that had no lock at the first marker");
+    if (lag < LATE_LAG_MIN)
+      late_miss(trial, 0, -1, "the first release did not wait DESKEW_WINDOW", $sformatf("lag %.1f cycles", lag));
+
+    // ports and registers
+    if (!trial.joined && trial.returned)
+      late_miss(trial, 3, -1, $sformatf("not in step %0d cycles after the return to %0d blocks", LATE_JOIN_LIMIT,
+                                        LATE_LEGAL_INTERVAL));
+    if (!trial.joined && !trial.returned)
+      late_miss(trial, 3, -1, $sformatf("not in step %0d cycles after the lock came back", LATE_JOIN_LIMIT));
+    if ((trial.left & trial.lanes) != 0) late_miss(trial, 3, -1, "left LANE_IN_STEP after joining");
+    if ((trial.left & ~trial.lanes) != 0)
+      late_miss(trial, 2, -1, "lanes in step left LANE_IN_STEP", $sformatf("%04h", trial.left & ~trial.lanes));
+    if (trial.discarded != 0)
+      late_miss(trial, 2, -1, "lanes in step discarded words (DISCARDS)", $sformatf("%04h", trial.discarded));
+    if ((trial.underflow & trial.lanes) != 0) late_miss(trial, 1, -1, "LANE_STATUS shows an underflow");
+    if ((trial.underflow & ~trial.lanes) != 0)
+      late_miss(trial, 2, -1, "LANE_STATUS shows an underflow of lanes in step",
+                $sformatf("%04h", trial.underflow & ~trial.lanes));
+    if (overflow != 0) late_miss(trial, 2, -1, "LANE_STATUS shows an overflow", $sformatf("%04h", overflow));
+    if (trial.dropped != 0) late_miss(trial, 3, -1, "WORD_DROPS grew after joining");
+
+    for (int lane = 0; lane < 16; lane++) begin
+      int first = -1;
+      int final_join = -1;
+      int losses = 0;
+      int joins = 0;
+      int misaligned = 0;
+      int from = late_records_from[lane].exists(w) ? late_records_from[lane][w] : 0;
+      int to = late_records_from[lane].exists(w) ? late_records_to[lane][w] : -1;
+      for (int r = from; r <= to; r++) begin
+        int q = chk.got[lane][r].start;
+        if (q < 0 || chk.offered[lane][q].window != w) continue;
+        if (first < 0) first = r;
+        if (chk.got[lane][r].record[24 + FLAG_JOIN]) begin
+          joins++;
+          final_join = r;
+        end
+        if (chk.got[lane][r].record[24 + FLAG_LOSS]) losses++;
+
+        // the lane's records start with those of the lanes in step at every block they share
+        if (trial.lanes[lane] && !chk.offered[lane][q].guard && !late_drained(lane, r, drain_from))
+          for (int other = 0; other < 16; other++)
+            if (!trial.lanes[other] && starts[other].exists(chk.offered[lane][q].block)) begin
+              int r2 = starts[other][chk.offered[lane][q].block];
+              if (!late_drained(other, r2, drain_from) && chk.got[other][r2].ts != chk.got[lane][r].ts) begin
+                if (misaligned == 0)
+                  where = $sformatf("block %0d at ts %0d, lane %0d at %0d", chk.offered[lane][q].block,
+                                    chk.got[lane][r].ts, other, chk.got[other][r2].ts);
+                misaligned++;
+              end
+              break;
+            end
+      end
+      if (!trial.lanes[lane]) begin
+        if (joins != 1 || losses != 0)
+          late_miss(trial, 2, -1, "lanes in step joined again or closed runs with LOSS",
+                    $sformatf("lane %0d, %0d JOIN and %0d LOSS records", lane, joins, losses));
+        continue;
+      end
+      if (first < 0) begin
+        late_miss(trial, 3, lane, "sent no records");
+        continue;
+      end
+      if (!chk.got[lane][first].record[24 + FLAG_JOIN])
+        late_miss(trial, 3, lane, "first record lacks JOIN",
+                  $sformatf("%08h", chk.got[lane][first].record));
+      if (misaligned > 0)
+        late_miss(trial, 1, lane, "released off its own marker (record timestamps)",
+                  $sformatf("%0d records out of line, first at %s", misaligned, where));
+      if (joins > 1 || losses > 0)
+        late_miss(trial, 3, lane, "joined more than once or closed runs with LOSS",
+                  $sformatf("%0d JOIN and %0d LOSS records", joins, losses));
+
+      // markers that the lane parked on and passed before the one it joined at
+      if (final_join >= 0) begin
+        int join_block = chk.offered[lane][chk.got[lane][final_join].start].block;
+        for (int b = trial.join_marker; b < join_block; b++)
+          if (late_marker(b)) passed++;
+        if (join_block >= trial.join_marker + trial.interval) released_late = 1;
+        for (int q = chk.got[lane][final_join].start; q <= late_offers_to[lane][w]; q++)
+          if (!chk.offered[lane][q].covered) begin
+            late_miss(trial, 3, lane, "blocks missing from the records after its last join",
+                      $sformatf("block %0d", chk.offered[lane][q].block));
+            break;
+          end
+      end
+    end
+
+    // a lane that passed its first marker was dropped at it, and only the lanes were dropped; the block that a
+    // release lands on is known only where the skip cannot cross a marker
+    if (trial.errors > passed)
+      late_miss(trial, 4, -1, "DESKEW_ERRORS above the markers passed before the join",
+                $sformatf("%0d errors, %0d markers", trial.errors, passed));
+    if (trial.interval >= 8 && trial.underflow == 0 && released_late && trial.errors == 0)
+      late_miss(trial, 4, -1, "passed its first marker with DESKEW_ERRORS 0");
+
+    for (int lane = 0; lane < 16; lane++) begin
+      int r = late_first_join(lane, w);
+      int from = r < 0 ? -1 : chk.got[lane][r].start;
+      int to = late_offers_to[lane].exists(w) ? late_offers_to[lane][w] : -1;
+      if (trial.lanes[lane] || from < 0) continue;
+      for (int q = from; q <= to; q++) begin
+        total++;
+        if (chk.offered[lane][q].covered) covered++;
+        else if (q == from || chk.offered[lane][q - 1].covered)
+          late_miss(trial, 2, -1, "blocks of lanes in step missing from the records",
+                    $sformatf("lane %0d block %0d", lane, chk.offered[lane][q].block));
+      end
+    end
+  endfunction
+
+  task automatic late_join_phase();
+    int position_lanes[4] = '{4, 13, 2, 11};
+    int starts[16][int];
+    longint total = 0;
+    longint covered = 0;
+    real base;
+    real pct;
+    for (int i = 0; i < $size(LATE_SKP_INTERVALS) + 1; i++) begin
+      int interval = i < $size(LATE_SKP_INTERVALS) ? LATE_SKP_INTERVALS[i] : LATE_EIEOS_INTERVAL;
+      bit eieos = i == $size(LATE_SKP_INTERVALS);
+      foreach (position_lanes[p]) late_trial(16'h1 << position_lanes[p], interval, eieos);
+      late_trial(16'h0480, interval, eieos);
+    end
+    rec_ready = 1;
+    wait_not_busy(3000);
+    chk.check_all();
+    late_index();
+
+    // the arm of the run on which every lane parks gives the latency without a lag
+    base = late_join_latency(0, 16'hFFFF);
+    for (int lane = 0; lane < 16; lane++)
+      for (int r = 0; r < chk.got[lane].size(); r++)
+        if (chk.got[lane][r].start >= 0) starts[lane][chk.offered[lane][chk.got[lane][r].start].block] = r;
+    foreach (late_trials[t]) late_check_trial(late_trials[t], base, starts, total, covered);
+    late_checks.sort();
+    foreach (late_checks[i])
+      fail($sformatf("%s at marker intervals %s", late_checks[i].substr(7, late_checks[i].len() - 1),
+                     late_intervals[late_checks[i]]));
+    pct = total == 0 ? 0.0 : 100.0 * real'(covered) / real'(total);
+    $display("FIGURE block_pct %.2f", pct);
+    if (pct < 100.0) fail($sformatf("block_pct %.2f below 100 for the lanes in step in the late join phase", pct));
   endtask
 
   task automatic run_cfg();
@@ -2397,7 +2890,7 @@
       end
       "rearm": begin
         plan_l0(1200, 40, 50, 4);
-        watchdog_cycles = 6000;
+        watchdog_cycles = 400000;
       end
       "cfg": begin
         plan_l0(1200, 60, 50, 4);
