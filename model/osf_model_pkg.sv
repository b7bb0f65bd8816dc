package osf_model_pkg;

  import osf_pkg::*;

  localparam logic [22:0] LFSR_TAPS = 23'h210124;

  // latency from a block's first word on PIPE to its record timestamp, in core cycles; a full lane buffer held
  // behind a lane without words for a few hundred cycles sets the upper bound
  localparam longint LATENCY_MIN = 2;
  localparam longint LATENCY_MAX = 320;

  // blocks whose first word arrives this long after a disarm may still be captured
  localparam longint DISARM_TAIL = 40;

  localparam int STOP_OPEN = 0;
  localparam int STOP_DISARM = 1;
  localparam int STOP_RESET = 2;

  // scrambler

  function automatic logic [22:0] lane_seed(int lane_number);
    case (lane_number % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  function automatic logic [7:0] scramble_symbol(inout logic [22:0] lfsr, input logic [7:0] value,
                                                 input bit apply);
    logic [7:0] result;
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = lfsr[22];
      result[i] = value[i] ^ (apply & feedback);
      lfsr = {lfsr[21:0], feedback} ^ (feedback ? LFSR_TAPS : 23'h0);
    end
    return result;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15);
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  // link plan: one entry per block time

  typedef struct {
    block_type_t kind[16];
    logic [7:0] info[16];
    int content[16];
    int words;
    bit eidle;
    int rxv_from[16];
    int extra_words[16];
    logic [15:0] cut_lanes;
    bit control_skp;
    logic [15:0] unaligned;
  } link_block_t;

  class link_plan;
    link_block_t blocks[$];

    function void add(block_type_t kind, int words = 4, logic [7:0] info = 8'h00, int content = 0);
      link_block_t b;
      foreach (b.kind[l]) begin
        b.kind[l] = kind;
        b.info[l] = info;
        b.content[l] = content;
        b.rxv_from[l] = 0;
        b.extra_words[l] = 0;
      end
      b.words = words;
      b.eidle = 0;
      b.cut_lanes = '0;
      b.control_skp = 0;
      b.unaligned = '0;
      blocks.push_back(b);
    endfunction

    function void add_skp(int words);
      add(BLOCK_SKP, words);
    endfunction

    function void add_eieos(int count = 1);
      repeat (count) add(BLOCK_EIEOS);
    endfunction

    function void add_ts(block_type_t kind, int count, logic [7:0] info, int content);
      repeat (count) add(kind, 4, info, content);
    endfunction

    function void add_eidle(int count);
      repeat (count) begin
        add(BLOCK_DATA);
        blocks[$].eidle = 1;
        for (int l = 0; l < 16; l++) blocks[$].rxv_from[l] = 4;
      end
    endfunction

    // data and logical idle with runs of random length, shared by most lanes
    function void add_data(int count, inout int unsigned seed, input int max_run = 12,
                           input int skp_every = 0, input int skp_words = 4);
      int common_left = 0;
      bit common_idle = 0;
      int lane_left[16];
      bit lane_idle[16];
      int since_skp = 0;
      foreach (lane_left[l]) begin
        lane_left[l] = 0;
        lane_idle[l] = 0;
      end
      for (int n = 0; n < count; n++) begin
        if (skp_every > 0 && since_skp == skp_every) begin
          add_skp(skp_words);
          since_skp = 0;
          continue;
        end
        if (common_left == 0) begin
          common_idle = next_random(seed) % 3 == 0;
          common_left = 1 + next_random(seed) % max_run;
        end
        add(BLOCK_DATA);
        foreach (lane_left[l]) begin
          if (lane_left[l] == 0 && next_random(seed) % 16 == 0) begin
            lane_left[l] = 1 + next_random(seed) % 6;
            lane_idle[l] = next_random(seed) % 2;
          end
          if (lane_left[l] > 0) begin
            blocks[$].kind[l] = lane_idle[l] ? BLOCK_IDLE : BLOCK_DATA;
            lane_left[l]--;
          end else begin
            blocks[$].kind[l] = common_idle ? BLOCK_IDLE : BLOCK_DATA;
          end
        end
        common_left--;
        since_skp++;
      end
    endfunction

    function int size();
      return blocks.size();
    endfunction
  endclass

  // one PIPE word slot of a lane
  typedef struct {
    logic [31:0] data;
    bit start;
    logic [1:0] sync;
    bit rx_valid;
    int block;
    int word;
  } pipe_slot_t;

  // a TS content with this bit sends symbols 5 to 13 as zero
  localparam int TS_ZERO_BODY = 32'h0001_0000;

  function automatic logic [7:0] ts_symbol(int index, int content, int lane, logic [7:0] info, int block);
    if ((content & TS_ZERO_BODY) != 0 && index >= 5 && index <= 13) return 8'h00;
    case (index)
      1: return content[7:0];
      2: return 8'(lane);
      3: return content[15:8];
      4: return info;
      5: return 8'h02;
      14, 15: return 8'(mix(block, index));
      default: return 8'(mix(content, index));
    endcase
  endfunction

  // transmitter of one lane
  class lane_tx;
    int lane;
    logic [22:0] seed;
    logic [22:0] lfsr;
    bit parity;
    link_plan plan;
    int block;
    int word;
    int delay_left;
    logic [31:0] words[6];
    logic [1:0] sync;

    function new(int lane, link_plan plan, int skew_words);
      this.lane = lane;
      this.plan = plan;
      seed = lane_seed(lane);
      lfsr = seed;
      parity = 0;
      block = 0;
      word = 0;
      delay_left = skew_words;
      if (plan.size() > 0) build();
    endfunction

    function void build();
      link_block_t b = plan.blocks[block];
      logic [7:0] symbols[16];
      int n = b.words + b.extra_words[lane];
      block_type_t kind = b.kind[lane];
      for (int s = 0; s < 16; s++) symbols[s] = 8'h00;
      sync = SYNC_OS;
      if (b.eidle) begin
        sync = 2'b00;
      end else begin
        case (kind)
          BLOCK_DATA, BLOCK_IDLE: begin
            sync = SYNC_DATA;
            for (int s = 0; s < 16; s++) begin
              logic [7:0] plain = 8'h00;
              if (kind == BLOCK_DATA) plain = 8'(mix(block * 16 + s, lane + 1));
              if (kind == BLOCK_DATA && s == 7) plain = plain | 8'h01;
              symbols[s] = scramble_symbol(lfsr, plain, 1);
              parity ^= ^symbols[s];
            end
          end
          BLOCK_TS1, BLOCK_TS2: begin
            symbols[0] = kind == BLOCK_TS1 ? SYM_TS1 : SYM_TS2;
            void'(scramble_symbol(lfsr, symbols[0], 0));
            for (int s = 1; s < 16; s++)
              symbols[s] = scramble_symbol(lfsr, ts_symbol(s, b.content[lane], lane, b.info[lane], block), 1);
          end
          BLOCK_SKP: begin
            for (int s = 0; s < 4 * n; s++) symbols[s % 16] = SYM_SKP;
          end
          BLOCK_EIEOS: begin
            for (int s = 0; s < 16; s++) symbols[s] = (s / 4) % 2 ? 8'hFF : 8'h00;
            lfsr = seed;
          end
          BLOCK_EIOS: begin
            for (int s = 0; s < 16; s++) symbols[s] = scramble_symbol(lfsr, SYM_EIOS, 0);
            if (b.cut_lanes[lane]) symbols[15] = 8'h3C;
          end
          BLOCK_SDS: begin
            symbols[0] = scramble_symbol(lfsr, SYM_SDS, 0);
            for (int s = 1; s < 16; s++) symbols[s] = scramble_symbol(lfsr, 8'h55, 0);
          end
          BLOCK_BAD: begin
            sync = 2'b11;
            for (int s = 0; s < 16; s++) symbols[s] = scramble_symbol(lfsr, 8'(mix(block, s)), 1);
          end
          default: begin
            symbols[0] = scramble_symbol(lfsr, b.info[lane], 0);
            for (int s = 1; s < 16; s++) symbols[s] = scramble_symbol(lfsr, 8'h55, 0);
          end
        endcase
      end
      if (!b.eidle && kind == BLOCK_SKP) begin
        for (int w = 0; w < n - 1; w++) words[w] = {4{SYM_SKP}};
        words[n - 1] = {lfsr[7:0], lfsr[15:8], {parity, lfsr[22:16]}, SYM_SKP_END};
        if (b.control_skp) words[n - 1] = {8'h5A, 8'hC3, 8'h00, SYM_SKP_END_CTL};
        parity = 0;
      end else begin
        for (int w = 0; w < 4; w++)
          words[w] = {symbols[4 * w + 3], symbols[4 * w + 2], symbols[4 * w + 1], symbols[4 * w]};
      end
    endfunction

    function void next_slot(output pipe_slot_t slot);
      slot.data = '0;
      slot.start = 0;
      slot.sync = 2'b00;
      slot.rx_valid = 0;
      slot.block = -1;
      slot.word = 0;
      if (delay_left > 0) begin
        delay_left--;
        return;
      end
      if (block >= plan.size()) return;
      slot.block = block;
      slot.word = word;
      slot.data = words[word];
      slot.start = word == 0 && !plan.blocks[block].eidle;
      slot.sync = sync;
      slot.rx_valid = word >= plan.blocks[block].rxv_from[lane];
      word++;
      if (word == plan.blocks[block].words + plan.blocks[block].extra_words[lane]) begin
        word = 0;
        block++;
        if (block < plan.size()) build();
      end
    endfunction
  endclass

  // expected view of the blocks a lane offered

  typedef struct {
    int block;
    logic [3:0] kind;
    logic [7:0] info;
    int content;
    logic [103:0] body;
    bit cut;
    longint offer;
    int stream;
    bit marker;
    bit guard;
    int window;
    bit tail;
    bit covered;
  } lane_block_t;

  typedef struct {
    logic [31:0] record;
    longint ts;
    longint out_cycle;
    int epoch;
    int start;
  } lane_got_t;

  typedef struct {
    longint arm;
    longint stop;
    int stop_kind;
    int epoch;
  } arm_window_t;

  class osf_checker;
    link_plan plan;
    lane_block_t offered[16][$];
    lane_got_t got[16][$];
    arm_window_t windows[$];
    longint ts_base[$];
    string errors[$];
    int stream[16];
    bit rx_valid_low[16];
    bit after_eios[16];
    int guard_left[16];
    logic [3:0] last_kind[16];
    int last_words[16];
    int skp_guard_words = 3;
    int aligned_groups = 0;
    int aligned_pairs = 0;
    int skew[16];
    longint expected_latency[$];

    function new(link_plan plan);
      this.plan = plan;
      foreach (stream[l]) begin
        stream[l] = 0;
        rx_valid_low[l] = 1;
        after_eios[l] = 0;
        guard_left[l] = 0;
        last_kind[l] = BLOCK_BAD;
        last_words[l] = 0;
        skew[l] = 0;
      end
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // capture side

    function void offer_word(int lane, pipe_slot_t slot, longint cycle);
      lane_block_t b;
      link_block_t p;
      if (!slot.rx_valid) begin
        rx_valid_low[lane] = 1;
        return;
      end
      if (!slot.start) return;
      p = plan.blocks[slot.block];
      if (rx_valid_low[lane] || after_eios[lane]) begin
        stream[lane]++;
        last_kind[lane] = BLOCK_BAD;
        guard_left[lane] = 0;
      end
      rx_valid_low[lane] = 0;
      b.block = slot.block;
      b.kind = p.kind[lane];
      b.info = p.kind[lane] inside {BLOCK_TS1, BLOCK_TS2, BLOCK_OTHER_OS} ? p.info[lane] : 8'h00;
      b.content = p.kind[lane] inside {BLOCK_TS1, BLOCK_TS2} ? p.content[lane] : 0;

      // a TS block cut short compares with symbols 1 to 13 as received, and those not received as zero
      b.cut = b.kind != BLOCK_SKP && p.words + p.extra_words[lane] < 4;
      b.body = '0;
      if (b.kind inside {BLOCK_TS1, BLOCK_TS2}) begin
        for (int s = 1; s < 14 && s < 4 * (p.words + p.extra_words[lane]); s++)
          b.body[8 * (s - 1) +: 8] = ts_symbol(s, b.content, lane, b.info, b.block);
        b.info = b.body[31:24];
      end
      b.offer = cycle;
      b.stream = stream[lane];
      b.marker = !(b.kind inside {BLOCK_SKP, BLOCK_EIEOS}) && last_kind[lane] inside {BLOCK_SKP, BLOCK_EIEOS};
      // the design may delete a word of a long SKP on one lane, which leaves the lane a read early until the
      // marker's window has closed, so the next blocks stay out of the timestamp comparison
      if (b.marker && last_kind[lane] == BLOCK_SKP && last_words[lane] >= skp_guard_words) guard_left[lane] = 3;
      b.guard = guard_left[lane] > 0 || p.unaligned[lane];
      if (guard_left[lane] > 0 && !(b.kind inside {BLOCK_SKP})) guard_left[lane]--;
      b.window = -1;
      b.tail = 0;
      b.covered = 0;
      offered[lane].push_back(b);
      last_kind[lane] = b.kind;
      last_words[lane] = p.words + p.extra_words[lane];
      after_eios[lane] = b.kind == BLOCK_EIOS;
    endfunction

    // windows and epochs

    function void open_window(longint cycle, int epoch);
      arm_window_t w;
      w.arm = cycle;
      w.stop = -1;
      w.stop_kind = STOP_OPEN;
      w.epoch = epoch;
      windows.push_back(w);
    endfunction

    function void close_window(longint cycle, int kind);
      if (windows.size() == 0 || windows[$].stop_kind != STOP_OPEN) return;
      windows[$].stop = cycle;
      windows[$].stop_kind = kind;
    endfunction

    function void note_response(int epoch, longint out_cycle, longint header_ts);
      while (ts_base.size() <= epoch) ts_base.push_back(-1);
      if (ts_base[epoch] < 0 || out_cycle - header_ts < ts_base[epoch]) ts_base[epoch] = out_cycle - header_ts;
    endfunction

    function void note_reset_release(int epoch, longint cycle);
      while (ts_base.size() <= epoch) ts_base.push_back(-1);
      if (ts_base[epoch] < 0) ts_base[epoch] = cycle;
    endfunction

    function void add_record(int lane, logic [31:0] record, longint ts, longint out_cycle, int epoch);
      lane_got_t r;
      r.record = record;
      r.ts = ts;
      r.out_cycle = out_cycle;
      r.epoch = epoch;
      r.start = -1;
      got[lane].push_back(r);
    endfunction

    // folding check

    static function bit has_flag(logic [31:0] record, int flag);
      return record[24 + flag];
    endfunction

    static function int count_of(logic [31:0] record);
      return int'(record[23:8]);
    endfunction

    function bit same_run(int lane, int a, int b);
      return offered[lane][a].kind == offered[lane][b].kind && offered[lane][a].info == offered[lane][b].info &&
             offered[lane][a].body == offered[lane][b].body &&
             offered[lane][a].stream == offered[lane][b].stream && offered[lane][a].window == offered[lane][b].window;
    endfunction

    function longint latency(int lane, int q, int r);
      return got[lane][r].ts + ts_base[got[lane][r].epoch] - offered[lane][q].offer;
    endfunction

    function bit fits(int lane, int q, int r);
      logic [31:0] record = got[lane][r].record;
      int c = count_of(record);
      int w;
      longint lat;
      if (c == 0 || q < 0 || q + c > offered[lane].size()) return 0;
      w = offered[lane][q].window;
      if (w < 0 || windows[w].epoch != got[lane][r].epoch) return 0;
      lat = latency(lane, q, r);
      if (lat < LATENCY_MIN || lat > LATENCY_MAX) return 0;
      if (offered[lane][q].kind != record[31:28] || offered[lane][q].info != record[7:0]) return 0;
      for (int k = 1; k < c; k++)
        if (!same_run(lane, q, q + k)) return 0;
      return 1;
    endfunction

    function bit covers_cut(int lane, int q, int count);
      for (int k = q; k < q + count && k < offered[lane].size(); k++)
        if (offered[lane][k].cut) return 1;
      return 0;
    endfunction

    function bit resync_point(int lane, int r);
      if (r == 0) return 1;
      return has_flag(got[lane][r].record, FLAG_JOIN) || has_flag(got[lane][r].record, FLAG_LOSS) ||
             has_flag(got[lane][r - 1].record, FLAG_LOSS);
    endfunction

    function bit closes_early(logic [31:0] record);
      return has_flag(record, FLAG_SATURATED) || has_flag(record, FLAG_ERROR) || has_flag(record, FLAG_LOSS);
    endfunction

    function bit chain_fits(int lane, int q, int r);
      int pos = q;
      for (int i = r; i < got[lane].size() && i < r + 8; i++) begin
        if (i > r) begin
          if (resync_point(lane, i)) return 1;
          if (!closes_early(got[lane][i - 1].record) && pos < offered[lane].size() &&
              same_run(lane, pos - 1, pos)) return 0;
        end
        if (!fits(lane, pos, i)) return 0;
        pos += count_of(got[lane][i].record);
      end
      return 1;
    endfunction

    function int first_offer_at_or_after(int lane, longint cycle);
      int lo = 0;
      int hi = offered[lane].size();
      while (lo < hi) begin
        int mid = (lo + hi) / 2;
        if (offered[lane][mid].offer < cycle) lo = mid + 1;
        else hi = mid;
      end
      return lo;
    endfunction

    // among candidates, prefer the one whose latency matches the other lanes of its window
    function int find_anchor(int lane, int r, int low);
      longint at = got[lane][r].ts + ts_base[got[lane][r].epoch];
      int q = first_offer_at_or_after(lane, at - LATENCY_MAX);
      int best = -1;
      longint best_distance = 0;
      if (q < low) q = low;
      for (; q < offered[lane].size() && offered[lane][q].offer <= at - LATENCY_MIN; q++) begin
        if (chain_fits(lane, q, r)) begin
          int w = offered[lane][q].window;
          longint distance = 0;
          if (w < expected_latency.size() && expected_latency[w] >= 0) begin
            distance = latency(lane, q, r) + skew[lane] - expected_latency[w];
            if (distance < 0) distance = -distance;
          end
          if (best < 0 || distance <= best_distance) begin
            best = q;
            best_distance = distance;
          end
        end
      end
      return best;
    endfunction

    function string describe(int lane, int r);
      logic [31:0] x = got[lane][r].record;
      return $sformatf("lane %0d record %0d (type %0d flags %b count %0d info %02h ts %0d, out at cycle %0d)",
                       lane, r, x[31:28], x[27:24], x[23:8], x[7:0], got[lane][r].ts, got[lane][r].out_cycle);
    endfunction

    function bit segment_end_ok(int lane, int last, int pos);
      lane_block_t a;
      lane_block_t b;
      if (has_flag(got[lane][last].record, FLAG_LOSS)) return 1;
      if (pos >= offered[lane].size()) return 1;
      a = offered[lane][pos - 1];
      b = offered[lane][pos];
      if (b.stream != a.stream || b.window != a.window || b.tail) return 1;
      if (windows[a.window].stop_kind != STOP_DISARM) return 1;
      return 0;
    endfunction

    function void assign_windows();
      for (int lane = 0; lane < 16; lane++)
        for (int q = 0; q < offered[lane].size(); q++) begin
          offered[lane][q].window = -1;
          offered[lane][q].tail = 0;
          foreach (windows[w]) begin
            longint t = offered[lane][q].offer;
            if (t >= windows[w].arm && (windows[w].stop_kind == STOP_OPEN || t < windows[w].stop)) begin
              offered[lane][q].window = w;
            end else if (windows[w].stop_kind == STOP_DISARM && t >= windows[w].stop &&
                         t < windows[w].stop + DISARM_TAIL) begin
              offered[lane][q].window = w;
              offered[lane][q].tail = 1;
            end
          end
        end
    endfunction

    function void check_lane(int lane);
      int pos = 0;
      int next = -1;
      int last = -1;
      int loss_low = 0;
      bit reanchor = 0;
      for (int r = 0; r < got[lane].size(); r++) begin
        logic [31:0] record = got[lane][r].record;
        int pos_before = pos;
        int q;
        if (got[lane][r].epoch >= ts_base.size() || ts_base[got[lane][r].epoch] < 0) begin
          error($sformatf("%s: no timestamp reference in its reset epoch", describe(lane, r)));
          return;
        end
        if (has_flag(record, FLAG_SATURATED) && count_of(record) != 65535)
          error($sformatf("%s: SATURATED below 65535", describe(lane, r)));
        if (next < 0 && !has_flag(record, FLAG_JOIN)) begin
          error($sformatf("%s: record outside a joined segment", describe(lane, r)));
          continue;
        end
        if (has_flag(record, FLAG_JOIN) && last >= 0 && next >= 0 && !segment_end_ok(lane, last, next))
          error($sformatf("%s: segment ends at block %0d with neither LOSS nor end of stream (next %s)",
                          describe(lane, last), offered[lane][next - 1].block, describe(lane, r)));
        if (resync_point(lane, r) || has_flag(record, FLAG_JOIN) || reanchor) begin
          bit loss_before = r > 0 && has_flag(got[lane][r - 1].record, FLAG_LOSS);
          bit after_loss = reanchor || loss_before;

          // words dropped inside a block join its start to the end of a later block, so the LOSS record and the
          // record after it may match no offered blocks; the lane anchors anew from where the LOSS record began
          q = find_anchor(lane, r, after_loss ? loss_low : pos);
          reanchor = 0;
          if (q < 0 && next >= 0 && (has_flag(record, FLAG_LOSS) || (loss_before && !has_flag(record, FLAG_JOIN)))) begin
            if (has_flag(record, FLAG_LOSS)) loss_low = pos;
            reanchor = 1;
            last = r;
            continue;
          end
          if (q < 0) begin
            error($sformatf("%s: matches no block sequence offered in an armed window after block index %0d",
                            describe(lane, r), pos));
            next = -1;
            continue;
          end
        end else begin
          q = next;
          if (!closes_early(got[lane][r - 1].record) && same_run(lane, q - 1, q))
            error($sformatf("%s: run split at block %0d without cause", describe(lane, r - 1),
                            offered[lane][q].block));
          if (!fits(lane, q, r)) begin
            error($sformatf("%s: does not continue the lane's blocks at plan block %0d (expected type %0d info %02h, latency %0d)",
                            describe(lane, r), q < offered[lane].size() ? offered[lane][q].block : -1,
                            q < offered[lane].size() ? offered[lane][q].kind : 0,
                            q < offered[lane].size() ? offered[lane][q].info : 0,
                            q < offered[lane].size() ? latency(lane, q, r) : 0));
            next = -1;
            continue;
          end
        end
        if (has_flag(record, FLAG_ERROR) && !has_flag(record, FLAG_LOSS) && r + 1 < got[lane].size() &&
            !has_flag(got[lane][r + 1].record, FLAG_JOIN) && !covers_cut(lane, q, count_of(record)))
          error($sformatf("%s: ERROR inside a segment without LOSS", describe(lane, r)));
        got[lane][r].start = q;
        if (has_flag(record, FLAG_LOSS)) loss_low = pos_before;
        for (int k = 0; k < count_of(record); k++) offered[lane][q + k].covered = 1;
        next = q + count_of(record);
        pos = next;
        last = r;
      end
      if (last >= 0 && next >= 0 && !segment_end_ok(lane, last, next))
        error($sformatf("%s: last segment ends at block %0d with neither LOSS nor end of stream",
                        describe(lane, last), offered[lane][next - 1].block));
    endfunction

    // records that start at the same block of one window must carry one timestamp
    function void check_alignment();
      longint first_ts[int];
      int first_lane[int];
      for (int lane = 0; lane < 16; lane++) begin
        bit after_loss = 0;
        for (int r = 0; r < got[lane].size(); r++) begin
          int q = got[lane][r].start;
          logic [31:0] record = got[lane][r].record;
          int key;
          if (has_flag(record, FLAG_JOIN)) after_loss = 0;
          if (has_flag(record, FLAG_LOSS)) after_loss = 1;
          if (q < 0 || after_loss || offered[lane][q].guard) continue;
          key = offered[lane][q].window * 1000000 + offered[lane][q].block;
          if (!first_ts.exists(key)) begin
            first_ts[key] = got[lane][r].ts;
            first_lane[key] = lane;
            aligned_groups++;
          end else if (first_ts[key] != got[lane][r].ts) begin
            error($sformatf("%s: starts at plan block %0d of window %0d with timestamp %0d (latency %0d), lane %0d has %0d",
                            describe(lane, r), offered[lane][q].block, offered[lane][q].window, got[lane][r].ts,
                            latency(lane, q, r), first_lane[key], first_ts[key]));
          end else begin
            aligned_pairs++;
          end
        end
      end
    endfunction

    // the first pass learns each window's latency, the second anchors with it
    function void check_all();
      assign_windows();
      for (int lane = 0; lane < 16; lane++) check_lane(lane);
      learn_latency();
      errors.delete();
      for (int lane = 0; lane < 16; lane++) begin
        for (int q = 0; q < offered[lane].size(); q++) offered[lane][q].covered = 0;
        for (int r = 0; r < got[lane].size(); r++) got[lane][r].start = -1;
        check_lane(lane);
      end
      check_alignment();
    endfunction

    function void learn_latency();
      longint samples[$];
      expected_latency.delete();
      foreach (windows[w]) begin
        samples.delete();
        for (int lane = 0; lane < 16; lane++)
          for (int r = 0; r < got[lane].size(); r++)
            if (got[lane][r].start >= 0 && offered[lane][got[lane][r].start].window == w)
              samples.push_back(latency(lane, got[lane][r].start, r) + skew[lane]);
        samples.sort();
        expected_latency.push_back(samples.size() == 0 ? -1 : samples[samples.size() / 2]);
      end
    endfunction

    // queries for the runs

    function int first_join(int lane, int window);
      for (int r = 0; r < got[lane].size(); r++)
        if (got[lane][r].start >= 0 && has_flag(got[lane][r].record, FLAG_JOIN) &&
            offered[lane][got[lane][r].start].window == window)
          return got[lane][r].start;
      return -1;
    endfunction

    function int last_armed(int lane, int window);
      int last = -1;
      for (int q = 0; q < offered[lane].size(); q++)
        if (offered[lane][q].window == window && !offered[lane][q].tail) last = q;
      return last;
    endfunction

    // per cent of offered blocks covered from each lane's first JOIN to the window's end
    function real block_pct(int window, inout longint total, inout longint covered);
      for (int lane = 0; lane < 16; lane++) begin
        int from = first_join(lane, window);
        int to = last_armed(lane, window);
        if (from < 0) continue;
        for (int q = from; q <= to; q++) begin
          total++;
          if (offered[lane][q].covered) covered++;
        end
      end
      return total == 0 ? 0.0 : 100.0 * real'(covered) / real'(total);
    endfunction

    function int runs_in_span(int lane, int window);
      int from = first_join(lane, window);
      int to = -1;
      int runs = 0;
      for (int r = 0; r < got[lane].size(); r++) begin
        int q = got[lane][r].start;
        if (q >= 0 && offered[lane][q].window == window) to = q + count_of(got[lane][r].record) - 1;
      end
      if (from < 0 || to < from) return 0;
      for (int q = from; q <= to; q++)
        if (q == from || !same_run(lane, q - 1, q)) runs++;
      return runs;
    endfunction

    function int records_in_window(int lane, int window, int flag = -1);
      int n = 0;
      for (int r = 0; r < got[lane].size(); r++) begin
        int q = got[lane][r].start;
        if (q >= 0 && offered[lane][q].window == window && (flag < 0 || has_flag(got[lane][r].record, flag))) n++;
      end
      return n;
    endfunction

    function int record_at(int lane, int block);
      for (int r = 0; r < got[lane].size(); r++)
        if (got[lane][r].start >= 0 && offered[lane][got[lane][r].start].block == block) return r;
      return -1;
    endfunction

    function int record_covering(int lane, int block);
      for (int r = 0; r < got[lane].size(); r++) begin
        int q = got[lane][r].start;
        if (q >= 0 && offered[lane][q].block <= block &&
            q + count_of(got[lane][r].record) - 1 < offered[lane].size() &&
            offered[lane][q + count_of(got[lane][r].record) - 1].block >= block)
          return r;
      end
      return -1;
    endfunction

    function longint ts_at_block(int lane, int block);
      int r = record_at(lane, block);
      return r < 0 ? -1 : got[lane][r].ts;
    endfunction

    function int flagged(int lane, int flag);
      int n = 0;
      for (int r = 0; r < got[lane].size(); r++)
        if (has_flag(got[lane][r].record, flag)) n++;
      return n;
    endfunction
  endclass

endpackage
