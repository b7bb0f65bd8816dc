module osf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import osf_pkg::*;
  import osf_model_pkg::*;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_LANE_IN_STEP = 16'h0002;
  localparam logic [15:0] REG_DESKEW_ERRORS = 16'h0003;
  localparam logic [15:0] REG_TIMESTAMP_LOW = 16'h0004;
  localparam logic [15:0] REG_TIMESTAMP_HIGH = 16'h0005;
  localparam logic [15:0] REG_SCRATCH = 16'h0006;
  localparam logic [15:0] REG_ID = 16'h0007;
  localparam logic [31:0] ID_VALUE = 32'h05F0_0001;

  localparam logic [7:0] QREG_LANE_ENABLE = 8'h00;
  localparam logic [7:0] QREG_LANE_NUMBER = 8'h01;
  localparam logic [7:0] QREG_LANE_STATUS = 8'h02;
  localparam logic [7:0] QREG_RECORD_DROPS = 8'h04;
  localparam logic [7:0] QREG_WORD_DROPS = 8'h08;
  localparam logic [7:0] QREG_DISCARDS = 8'h0C;

  function automatic logic [15:0] quad_reg(int quad, logic [7:0] offset);
    return {CFG_BLOCK_QUAD0 + 8'(quad), offset};
  endfunction

  // design ports

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic [3:0] rxq_clk = '0;
  logic [3:0] rxq_rst_n = '1;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [127:0] pipe_data[4];
  logic [3:0] pipe_valid[4];
  logic [3:0] pipe_start[4];
  logic [7:0] pipe_sync[4];
  logic [3:0] pipe_rxv[4];
  logic cfg_valid = 0;
  wire cfg_ready;
  logic [31:0] cfg_data = '0;
  wire rec_valid;
  logic rec_ready = 1;
  wire [63:0] rec_header;
  wire [511:0] rec_payload;

  osf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rxq_clk_0(rxq_clk[0]),
    .rxq_clk_1(rxq_clk[1]),
    .rxq_clk_2(rxq_clk[2]),
    .rxq_clk_3(rxq_clk[3]),
    .rxq_rst_n_0(rxq_rst_n[0]),
    .rxq_rst_n_1(rxq_rst_n[1]),
    .rxq_rst_n_2(rxq_rst_n[2]),
    .rxq_rst_n_3(rxq_rst_n[3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_rx_data_0(pipe_data[0]),
    .pipe_rx_data_1(pipe_data[1]),
    .pipe_rx_data_2(pipe_data[2]),
    .pipe_rx_data_3(pipe_data[3]),
    .pipe_rx_data_valid_0(pipe_valid[0]),
    .pipe_rx_data_valid_1(pipe_valid[1]),
    .pipe_rx_data_valid_2(pipe_valid[2]),
    .pipe_rx_data_valid_3(pipe_valid[3]),
    .pipe_rx_start_block_0(pipe_start[0]),
    .pipe_rx_start_block_1(pipe_start[1]),
    .pipe_rx_start_block_2(pipe_start[2]),
    .pipe_rx_start_block_3(pipe_start[3]),
    .pipe_rx_sync_header_0(pipe_sync[0]),
    .pipe_rx_sync_header_1(pipe_sync[1]),
    .pipe_rx_sync_header_2(pipe_sync[2]),
    .pipe_rx_sync_header_3(pipe_sync[3]),
    .pipe_rx_valid_0(pipe_rxv[0]),
    .pipe_rx_valid_1(pipe_rxv[1]),
    .pipe_rx_valid_2(pipe_rxv[2]),
    .pipe_rx_valid_3(pipe_rxv[3]),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_header(rec_header),
    .rec_payload(rec_payload)
  );

  // run settings

  string test_name;
  real period_ns;
  real drive_delay;
  real rxq_ppm;
  real ssc_ppm;
  real ssc_period_ns;
  real quad_phase[4];
  int skew_words[16];
  longint watchdog_cycles;
  int unsigned seed;

  link_plan plan;
  lane_tx tx[16];
  osf_checker chk;
  bit bench_ready = 0;

  // bench state

  longint core_cycle = 0;
  bit reset_at_posedge = 1;
  bit reset_at_previous = 1;
  int epoch = 0;
  int failures = 0;
  int bubble_count[4];

  bit read_pending = 0;
  longint read_accept_cycle = 0;
  logic [15:0] read_address = '0;
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    bit error;
    longint ts;
    longint cycle;
  } response_t;
  response_t responses[$];
  longint last_response_ts = 0;
  longint last_response_cycle = 0;
  longint idle_from = -1;

  typedef struct {
    longint cycle;
    bit record;
    longint ts;
    int epoch;
  } beat_t;
  beat_t beats[$];
  longint record_beats = 0;
  bit forbid_record_beats = 0;

  bit armed = 0;
  logic [15:0] reg_lane_number[4];
  logic [3:0] reg_lane_enable[4];

  logic [15:0] starved_lanes = '0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) $display("BENCH FAIL %s", message);
  endfunction

  // clocks

  function automatic real rxq_period(real now);
    real frequency = 1.0 + rxq_ppm * 1.0e-6;
    if (ssc_ppm != 0.0) begin
      real x = now / ssc_period_ns;
      real triangle;
      x = x - $floor(x);
      triangle = x < 0.5 ? 2.0 * x : 2.0 - 2.0 * x;
      frequency = frequency - ssc_ppm * 1.0e-6 * triangle;
    end
    return period_ns / frequency;
  endfunction

  initial begin
    wait (bench_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    reset_at_previous <= reset_at_posedge;
    reset_at_posedge <= !core_rst_n;
  end

  // pipe drivers, one per quad

  function automatic void drive_quad(int quad);
    bit bubble = bubble_count[quad] == 64;
    bubble_count[quad] = bubble ? 0 : bubble_count[quad] + 1;
    for (int l = 0; l < 4; l++) begin
      int lane = 4 * quad + l;
      pipe_slot_t slot;
      if (bubble || starved_lanes[lane]) begin
        pipe_valid[quad][l] = 0;
        pipe_start[quad][l] = 0;
        pipe_data[quad][32 * l +: 32] = 32'hB0BB_1E00 | 32'(lane);
        continue;
      end
      tx[lane].next_slot(slot);
      pipe_data[quad][32 * l +: 32] = slot.data;
      pipe_valid[quad][l] = 1;
      pipe_start[quad][l] = slot.start;
      pipe_sync[quad][2 * l +: 2] = slot.sync;
      pipe_rxv[quad][l] = slot.rx_valid;
      chk.offer_word(lane, slot, core_cycle);
    end
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_quad
    initial begin
      pipe_data[q] = '0;
      pipe_valid[q] = '0;
      pipe_start[q] = '0;
      pipe_sync[q] = '0;
      pipe_rxv[q] = '0;
    end

    initial begin
      real edge_time;
      real period;
      wait (bench_ready);
      edge_time = $realtime + quad_phase[q];
      forever begin
        period = rxq_period(edge_time);
        #(edge_time - $realtime);
        rxq_clk[q] = 1;
        #(period / 2.0);
        rxq_clk[q] = 0;
        edge_time += period;
      end
    end

    initial begin
      wait (bench_ready);
      forever begin
        @(posedge rxq_clk[q]);
        #(drive_delay);
        drive_quad(q);
      end
    end
  end

  task automatic wait_rxq_edge(int quad);
    case (quad)
      0: @(posedge rxq_clk[0]);
      1: @(posedge rxq_clk[1]);
      2: @(posedge rxq_clk[2]);
      default: @(posedge rxq_clk[3]);
    endcase
  endtask

  // output monitor
  // outputs are sampled at the falling edge, and a beat counts as taken at the rising edge that follows

  function automatic void take_beat(longint cycle);
    logic [15:0] mask = rec_header[63:48];
    longint ts = longint'(rec_header[47:0]);
    beat_t beat;
    beat.cycle = cycle;
    beat.record = mask != 0;
    beat.ts = ts;
    beat.epoch = epoch;
    beats.push_back(beat);
    if (mask == 0) begin
      response_t response;
      if (!read_pending) begin
        fail($sformatf("response beat at cycle %0d without an outstanding read", cycle));
        return;
      end
      if (rec_payload[511:49] != '0) fail($sformatf("response beat at cycle %0d has stray payload bits", cycle));
      response.address = rec_payload[47:32];
      response.data = rec_payload[31:0];
      response.error = rec_payload[48];
      response.ts = ts;
      response.cycle = cycle;
      if (response.address != read_address)
        fail($sformatf("response at cycle %0d for address %04h, read was %04h", cycle, response.address,
                       read_address));
      read_pending = 0;
      responses.push_back(response);
      chk.note_response(epoch, cycle, ts);
      return;
    end
    record_beats++;
    if (idle_from >= 0)
      fail($sformatf("record beat at cycle %0d after STATUS reported nothing busy at cycle %0d", cycle, idle_from));
    if (forbid_record_beats) fail($sformatf("record beat at cycle %0d while capture never armed", cycle));
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] record = rec_payload[32 * lane +: 32];
      if (!mask[lane]) begin
        if (record != '0) fail($sformatf("beat at cycle %0d: lane %0d outside the mask carries %08h", cycle, lane,
                                         record));
      end else if (record[23:8] == '0 || record[31:28] > 4'd9) begin
        fail($sformatf("beat at cycle %0d: lane %0d carries malformed record %08h", cycle, lane, record));
      end else begin
        chk.add_record(lane, record, ts, cycle, epoch);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (bench_ready) begin
      if ((reset_at_posedge || reset_at_previous) && cfg_ready !== 1'b0 && core_cycle > 2)
        fail($sformatf("cfg_ready high at cycle %0d in or right after core reset", core_cycle));
      if (read_pending && read_accept_cycle <= core_cycle && cfg_ready === 1'b1)
        fail($sformatf("cfg_ready high at cycle %0d while read %04h is outstanding", core_cycle, read_address));
      if (!core_rst_n || reset_at_posedge) begin
        read_pending = 0;
      end else if (!reset_at_previous) begin
        if ($isunknown({rec_valid, cfg_ready}) || (rec_valid === 1'b1 && $isunknown({rec_header, rec_payload})))
          fail($sformatf("unknown output bits at cycle %0d", core_cycle));
        else if (rec_valid && rec_ready) take_beat(core_cycle + 1);
      end
    end
  end

  // configuration stream

  // inputs change a fifth of a period after the rising edge, inside the input budget and clear of both edges
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic cfg_word(logic [31:0] word, bit is_read_header, output longint accepted);
    bit take;
    cfg_valid = 1;
    cfg_data = word;
    do begin
      @(negedge core_clk);
      take = cfg_ready === 1'b1 && core_rst_n && !reset_at_posedge;
      if (take && is_read_header) begin
        read_pending = 1;
        read_accept_cycle = core_cycle + 1;
        read_address = word[15:0];
      end
      tick();
    end while (!take);
    accepted = core_cycle;
    cfg_valid = 0;
    cfg_data = '0;
  endtask

  function automatic bit quad_address(logic [15:0] address, output int quad);
    quad = int'(address[15:8]) - int'(CFG_BLOCK_QUAD0);
    return address[15:8] >= CFG_BLOCK_QUAD0 && address[15:8] < CFG_BLOCK_QUAD0 + 8'd4;
  endfunction

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    longint accepted;
    int quad;
    cfg_word({CFG_OP_WRITE, 14'b0, address}, 0, accepted);
    cfg_word(data, 0, accepted);
    if (address == REG_CTRL) begin
      if (data[0] && !armed) begin
        chk.open_window(accepted, epoch);
        idle_from = -1;
      end
      if (!data[0] && armed) chk.close_window(accepted, STOP_DISARM);
      armed = data[0];
    end
    if (quad_address(address, quad) && address[7:0] == QREG_LANE_NUMBER) reg_lane_number[quad] = data[15:0];
    if (quad_address(address, quad) && address[7:0] == QREG_LANE_ENABLE) reg_lane_enable[quad] = data[3:0];
  endtask

  task automatic cfg_read_header(logic [15:0] address);
    longint accepted;
    cfg_word({CFG_OP_READ, 14'b0, address}, 1, accepted);
  endtask

  task automatic wait_response(logic [15:0] address, output logic [31:0] data, output bit error);
    int waited = 0;
    while (responses.size() == 0 && waited < 4000) begin
      tick();
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of %04h", address));
      data = '0;
      error = 1;
      return;
    end
    data = responses[0].data;
    error = responses[0].error;
    last_response_ts = responses[0].ts;
    last_response_cycle = responses[0].cycle;
    void'(responses.pop_front());
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    cfg_read_header(address);
    wait_response(address, data, error);
    if (error) fail($sformatf("read of mapped address %04h flagged as unmapped", address));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %04h at cycle %0d returned %08h, expected %08h under mask %08h", address, core_cycle,
                     data, expected, mask));
  endtask

  task automatic read_unmapped(logic [15:0] address);
    logic [31:0] data;
    bit error;
    cfg_read_header(address);
    wait_response(address, data, error);
    if (!error || data != '0)
      fail($sformatf("read of unmapped %04h returned %08h with error %0d", address, data, error));
  endtask

  // common steps

  function automatic void reset_register_model();
    armed = 0;
    for (int quad = 0; quad < 4; quad++) begin
      reg_lane_number[quad] = 16'h3210;
      reg_lane_enable[quad] = 4'hF;
    end
  endfunction

  // every reset starts released and falls before the first clock edge, so that its assertion reaches each reset
  // synchronizer from any start state
  task automatic power_on_reset();
    #0.1;
    core_rst_n = 0;
    rxq_rst_n = '0;
    reset_register_model();
    tick(12);
    rxq_rst_n = '1;
    tick(4);
    core_rst_n = 1;
    chk.note_reset_release(epoch, core_cycle);
    tick(4);
  endtask

  task automatic configure_lanes();
    for (int quad = 0; quad < 4; quad++)
      cfg_write(quad_reg(quad, QREG_LANE_NUMBER),
                {16'h0, 4'(4 * quad + 3), 4'(4 * quad + 2), 4'(4 * quad + 1), 4'(4 * quad)});
  endtask

  task automatic arm();
    cfg_write(REG_CTRL, 32'h1);
  endtask

  task automatic disarm();
    cfg_write(REG_CTRL, 32'h0);
  endtask

  task automatic wait_not_busy(int limit);
    logic [31:0] status;
    int start = int'(core_cycle);
    do begin
      cfg_read(REG_STATUS, status);
      if (status[1] && int'(core_cycle) - start > limit) begin
        fail($sformatf("STATUS.busy still set %0d cycles after disarm", limit));
        return;
      end
    end while (status[1]);

    // with nothing busy, no record may still be on its way out
    idle_from = last_response_cycle;
    foreach (beats[i])
      if (beats[i].record && beats[i].cycle > idle_from)
        fail($sformatf("record beat at cycle %0d after STATUS reported nothing busy at cycle %0d", beats[i].cycle,
                       idle_from));
  endtask

  task automatic wait_in_step(logic [15:0] lanes, int limit);
    logic [31:0] value;
    int start = int'(core_cycle);
    do begin
      cfg_read(REG_LANE_IN_STEP, value);
      if (value[15:0] != lanes) tick(16);
      if (int'(core_cycle) - start > limit) begin
        fail($sformatf("LANE_IN_STEP %04h, expected %04h within %0d cycles", value[15:0], lanes, limit));
        return;
      end
    end while (value[15:0] != lanes);
  endtask

  task automatic wait_block(int block);
    while (tx[0].block < block) tick();
  endtask

  task automatic read_counters(logic [7:0] offset, output int counts[16]);
    logic [31:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      cfg_read(quad_reg(lane / 4, offset + 8'(lane % 4)), data);
      counts[lane] = int'(data[15:0]);
    end
  endtask

  task automatic expect_no_overflow();
    logic [31:0] status;
    for (int quad = 0; quad < 4; quad++) begin
      cfg_read(quad_reg(quad, QREG_LANE_STATUS), status);
      if (status[11:4] != 0)
        fail($sformatf("quad %0d LANE_STATUS %04h reports a buffer overflow or underflow", quad, status[15:0]));
    end
  endtask

  task automatic expect_streaming();
    logic [31:0] status;
    for (int quad = 0; quad < 4; quad++) begin
      cfg_read(quad_reg(quad, QREG_LANE_STATUS), status);
      if (status[15:0] != 16'h000F)
        fail($sformatf("quad %0d LANE_STATUS %04h while every lane streams in step", quad, status[15:0]));
    end
  endtask

  task automatic expect_stopped();
    logic [31:0] status;
    for (int quad = 0; quad < 4; quad++) begin
      cfg_read(quad_reg(quad, QREG_LANE_STATUS), status);
      if (status[15:12] != reg_lane_enable[quad] || status[3:0] != 0)
        fail($sformatf("quad %0d LANE_STATUS %04h after the drain, lanes enabled %h", quad, status[15:0],
                       reg_lane_enable[quad]));
    end
  endtask

  // seeking lanes discard a few hundred words at most in these runs
  task automatic read_discards(output int counts[16]);
    read_counters(QREG_DISCARDS, counts);
    foreach (counts[lane])
      if (counts[lane] >= 1000) fail($sformatf("lane %0d: DISCARDS %0d", lane, counts[lane]));
  endtask

  // lanes that stay in step consume every word into the folder
  task automatic expect_discards_unchanged(int earlier[16]);
    int later[16];
    read_discards(later);
    foreach (later[lane])
      if (later[lane] != earlier[lane])
        fail($sformatf("lane %0d: DISCARDS grew from %0d to %0d while in step", lane, earlier[lane], later[lane]));
  endtask

  task automatic expect_no_word_drops();
    int counts[16];
    read_counters(QREG_WORD_DROPS, counts);
    foreach (counts[lane])
      if (counts[lane] != 0) fail($sformatf("lane %0d: WORD_DROPS %0d where no word could be dropped", lane, counts[lane]));
  endtask

  // only the restart handshake at arm may drop words, and it drops the same words on every lane of a quad
  task automatic expect_restart_drops_only();
    int counts[16];
    read_counters(QREG_WORD_DROPS, counts);
    for (int lane = 0; lane < 16; lane++)
      if (counts[lane] > 40 || counts[lane] != counts[lane & ~3])
        fail($sformatf("lane %0d: WORD_DROPS %0d, lane %0d of its quad %0d", lane, counts[lane], lane & ~3,
                       counts[lane & ~3]));
  endtask

  task automatic finish_capture();
    if (armed) disarm();
    rec_ready = 1;
    wait_not_busy(3000);
    expect_stopped();
    tick(20);
  endtask

  function automatic void expect_no_loss();
    for (int lane = 0; lane < 16; lane++)
      if (chk.flagged(lane, FLAG_LOSS) != 0)
        fail($sformatf("lane %0d: %0d LOSS records where nothing may be lost", lane, chk.flagged(lane, FLAG_LOSS)));
  endfunction

  function automatic void require_joins(int window, logic [15:0] lanes);
    if (chk.windows[window].stop_kind == STOP_RESET) return;
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane] && chk.first_join(lane, window) < 0)
        fail($sformatf("lane %0d never joined in armed window %0d", lane, window));
  endfunction

  function automatic real figure_block_pct(int window);
    longint total = 0;
    longint covered = 0;
    real pct = chk.block_pct(window, total, covered);
    if (total == 0) fail($sformatf("no blocks offered in step in window %0d", window));
    return pct;
  endfunction

  // output beats per cycle from the first beat after the stall to the last beat formed during it
  function automatic real drain_rate(longint ready_cycle, int epoch_of, output int count);
    longint first = -1;
    longint last = -1;
    longint base = chk.ts_base[epoch_of];
    int transfers = 0;
    count = 0;
    foreach (beats[i]) begin
      if (beats[i].cycle <= ready_cycle || beats[i].epoch != epoch_of || !beats[i].record) continue;
      if (first < 0) first = beats[i].cycle;
      if (beats[i].ts + base <= ready_cycle) begin
        last = beats[i].cycle;
        count++;
      end
    end
    if (count == 0) return 0.0;
    foreach (beats[i])
      if (beats[i].cycle >= first && beats[i].cycle <= last) transfers++;
    if ($test$plusargs("verbose"))
      $display("drain after cycle %0d: %0d beats, %0d from the backlog, cycles %0d to %0d", ready_cycle, transfers,
               count, first, last);
    return 100.0 * real'(transfers) / real'(last - first + 1);
  endfunction

  // link plans

  function automatic void set_skews(int maximum);
    for (int lane = 0; lane < 16; lane++) skew_words[lane] = maximum == 0 ? 0 : int'(mix(lane, 77) % (maximum + 1));
    if (maximum > 0) begin
      skew_words[3] = 0;
      skew_words[10] = maximum;
    end
  endfunction

  function automatic void plan_l0(int blocks, int first_skp, int skp_every, int skp_words);
    plan.add_data(first_skp, seed, 12, 0, skp_words);
    plan.add_skp(skp_words);
    plan.add_data(blocks, seed, 12, skp_every, skp_words);
  endfunction

  // lane L of the stall pattern changes type every 1 + L % 4 blocks, phases differ between lanes
  function automatic void plan_short_runs(int blocks, logic [15:0] lanes, int fixed_period);
    for (int k = 0; k < blocks; k++) begin
      plan.add(BLOCK_IDLE);
      for (int lane = 0; lane < 16; lane++) begin
        int period = fixed_period > 0 ? fixed_period : 1 + lane % 4;
        int phase = (lane / 4) % period;
        int segment = (k + phase) / period;
        if (!lanes[lane]) continue;
        plan.blocks[$].kind[lane] = segment % 2 ? BLOCK_TS2 : BLOCK_TS1;
        plan.blocks[$].info[lane] = 8'(segment);
        plan.blocks[$].content[lane] = 1;
      end
    end
  endfunction

  // runs

  task automatic run_workload();
    real pct;
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 3000);
    read_expect(REG_DESKEW_ERRORS, 0, 32'hFFFF);
    wait_block(60 + 4 * 370);
    read_expect(REG_LANE_IN_STEP, 32'hFFFF, 32'hFFFF);
    expect_streaming();
    expect_restart_drops_only();
    finish_capture();
    chk.check_all();
    require_joins(0, 16'hFFFF);
    expect_no_loss();
    pct = figure_block_pct(0);
    $display("FIGURE block_pct %.2f", pct);
    $display("FIGURE cycles %0d", core_cycle);
    if (pct < 100.0) fail($sformatf("block_pct %.2f below 100", pct));
  endtask

  task automatic run_idle();
    forbid_record_beats = 1;
    power_on_reset();
    tick(3000);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 0, 32'h3);
    cfg_write(REG_SCRATCH, 32'hA5C3_0F96);
    read_expect(REG_SCRATCH, 32'hA5C3_0F96);
    read_expect(REG_LANE_IN_STEP, 0, 32'hFFFF);
    tick(200);
    if (record_beats != 0) fail($sformatf("%0d record beats while disarmed and idle", record_beats));

    // armed on an idle link
    arm();
    tick(300);
    read_expect(REG_STATUS, 32'h3, 32'h3);
    read_expect(REG_LANE_IN_STEP, 0, 32'hFFFF);
    for (int quad = 0; quad < 4; quad++) read_expect(quad_reg(quad, QREG_LANE_STATUS), 32'hF000, 32'hFFFF);
    disarm();
    wait_not_busy(500);
    read_expect(REG_STATUS, 0, 32'h3);
    expect_no_word_drops();
    chk.check_all();
  endtask

  task automatic run_stall();
    int drops[16];
    longint ready_cycle;
    int count;
    real rate_short;
    real rate_long;
    int total_drops = 0;
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    wait_block(60 + 2 + 80);

    rec_ready = 0;
    tick(250);
    rec_ready = 1;
    ready_cycle = core_cycle;
    tick(300);
    rate_short = drain_rate(ready_cycle, epoch, count);
    if (count < 30) fail($sformatf("only %0d backlog beats after the 250-cycle stall", count));
    read_counters(QREG_RECORD_DROPS, drops);
    foreach (drops[lane])
      if (drops[lane] != 0) fail($sformatf("lane %0d dropped %0d records in a 250-cycle stall", lane, drops[lane]));

    rec_ready = 0;
    tick(512);
    rec_ready = 1;
    ready_cycle = core_cycle;
    tick(400);
    rate_long = drain_rate(ready_cycle, epoch, count);
    if (count < 60) fail($sformatf("only %0d backlog beats after the 512-cycle stall", count));
    finish_capture();
    read_counters(QREG_RECORD_DROPS, drops);
    chk.check_all();
    require_joins(0, 16'hFFFF);

    foreach (drops[lane]) begin
      int records = chk.records_in_window(lane, 0);
      int runs = chk.runs_in_span(lane, 0);
      int losses = chk.flagged(lane, FLAG_LOSS);
      total_drops += drops[lane];
      if (records + drops[lane] != runs)
        fail($sformatf("lane %0d: %0d records + %0d drops, %0d runs closed", lane, records, drops[lane], runs));
      if ((drops[lane] > 0) != (losses > 0) || losses > drops[lane])
        fail($sformatf("lane %0d: %0d LOSS records for %0d drops", lane, losses, drops[lane]));
    end
    if (total_drops == 0) fail("the 512-cycle stall dropped no record");
    $display("FIGURE beat_rate_pct %.2f", rate_short < rate_long ? rate_short : rate_long);
    if (rate_short < 100.0 || rate_long < 100.0)
      fail($sformatf("backlog drained at %.2f and %.2f beats per hundred cycles", rate_short, rate_long));
  endtask

  int training_marker_block;
  int training_content_block;
  int training_cut_block;

  task automatic run_training();
    real pct;
    power_on_reset();
    configure_lanes();
    arm();
    wait_block(plan.size() - 20);
    read_expect(REG_DESKEW_ERRORS, 0, 32'hFFFF);
    read_expect(REG_LANE_IN_STEP, 32'hFFFF, 32'hFFFF);
    expect_streaming();
    finish_capture();
    chk.check_all();
    require_joins(0, 16'hFFFF);
    expect_no_loss();
    for (int lane = 0; lane < 16; lane++) begin
      longint ts0 = chk.ts_at_block(0, training_marker_block);
      longint ts = chk.ts_at_block(lane, training_marker_block);
      if (ts < 0 || ts != ts0)
        fail($sformatf("lane %0d: record at marker block %0d has timestamp %0d, lane 0 %0d", lane,
                       training_marker_block, ts, ts0));
      if (chk.record_at(lane, training_content_block) < 0)
        fail($sformatf("lane %0d: no record starts at the TS1 content change (block %0d)", lane,
                       training_content_block));
    end

    // the cut TS2 has the type, information byte and symbols of its run, so it extends the run and sets ERROR
    for (int lane = 0; lane < 16; lane++) begin
      int r = chk.record_covering(lane, training_cut_block);
      if (r < 0 || chk.offered[lane][chk.got[lane][r].start].block == training_cut_block ||
          !chk.got[lane][r].record[24 + FLAG_ERROR])
        fail($sformatf("lane %0d: the TS2 cut after one word (block %0d) did not extend its run with ERROR%s", lane,
                       training_cut_block, r < 0 ? "" : $sformatf(", record %08h", chk.got[lane][r].record)));
    end
    pct = figure_block_pct(0);
    $display("FIGURE block_pct %.2f", pct);
    if (pct < 100.0) fail($sformatf("block_pct %.2f below 100", pct));
  endtask

  task automatic run_l0_ssc();
    real pct;
    int discards[16];
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    tick(100);
    read_discards(discards);
    wait_block(plan.size() - 150);
    expect_streaming();
    expect_discards_unchanged(discards);
    wait_block(plan.size() - 30);
    expect_restart_drops_only();
    read_expect(REG_DESKEW_ERRORS, 0, 32'hFFFF);
    finish_capture();
    chk.check_all();
    require_joins(0, 16'hFFFF);
    expect_no_loss();
    pct = figure_block_pct(0);
    $display("FIGURE block_pct %.2f", pct);
    if (pct < 100.0) fail($sformatf("block_pct %.2f below 100", pct));
  endtask

  int eidle_eios_block;
  int eidle_exit_block;

  task automatic run_eidle();
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    wait_block(eidle_exit_block + 3 * 33 + 10);
    wait_in_step(16'hFFFF, 2000);
    disarm();
    wait_not_busy(2000);
    read_expect(REG_STATUS, 0, 32'h3);
    tick(20);
    chk.check_all();
    for (int lane = 0; lane < 16; lane++) begin
      int r = chk.record_at(lane, eidle_eios_block);
      int exit_q = -1;
      for (int q = 0; q < chk.offered[lane].size(); q++)
        if (exit_q < 0 && chk.offered[lane][q].block >= eidle_exit_block) exit_q = q;
      if (r < 0) begin
        fail($sformatf("lane %0d: no EIOS record", lane));
        continue;
      end
      if (exit_q < 0 || chk.got[lane][r].out_cycle >= chk.offered[lane][exit_q].offer)
        fail($sformatf("lane %0d: EIOS record left at cycle %0d, after the exit started", lane,
                       chk.got[lane][r].out_cycle));
      if (chk.got[lane][r].record[27:24] != 4'b0000 || chk.got[lane][r].record[23:8] != 16'd1)
        fail($sformatf("lane %0d: EIOS record %08h", lane, chk.got[lane][r].record));
      if (chk.flagged(lane, FLAG_LOSS) != 0) fail($sformatf("lane %0d: LOSS in electrical idle run", lane));
    end
    require_joins(0, 16'hFFFF);
  endtask

  task automatic core_reset_pulse(int width, real phase, int quad);
    logic [31:0] data;
    bit error;
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 0;
    chk.close_window(core_cycle, STOP_RESET);
    idle_from = -1;
    epoch++;
    reset_register_model();
    #(real'(width) * period_ns);
    core_rst_n = 1;
    chk.note_reset_release(epoch, core_cycle);
    tick();

    // no handshake can have made its round trip through the synchronizers yet, so every lane is still OFF
    cfg_read_header(quad_reg(quad, QREG_LANE_STATUS));
    wait_response(quad_reg(quad, QREG_LANE_STATUS), data, error);
    if (error || data[15:0] != 0)
      fail($sformatf("quad %0d LANE_STATUS read right after a %0d-cycle core reset returned %04h", quad, width,
                     data[15:0]));
    cfg_read_header(REG_ID);
    wait_response(REG_ID, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read right after a %0d-cycle core reset returned %08h", width, data));
  endtask

  task automatic run_reset_core();
    int widths[6] = '{1, 3, 200, 1, 3, 200};
    real phases[6] = '{0.3, 0.75, 0.5, 0.9, 0.55, 0.65};
    bit pulse_armed[6] = '{1, 1, 1, 0, 0, 0};
    power_on_reset();
    for (int i = 0; i < 6; i++) begin
      configure_lanes();
      arm();
      wait_in_step(16'hFFFF, 2000);
      if (pulse_armed[i]) begin
        tick(150 + 37 * i);
      end else begin
        disarm();
        tick(60 + 29 * i);
      end
      core_reset_pulse(widths[i], phases[i], i % 4);
      tick(10 + 7 * i);
      if (i == 5) expect_no_word_drops();
    end
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    tick(300);
    finish_capture();
    chk.check_all();
    foreach (chk.windows[w]) require_joins(w, 16'hFFFF);
    expect_no_loss();
  endtask

  typedef struct {
    int quad;
    longint asserted;
    longint released;
  } rxq_pulse_t;
  rxq_pulse_t rxq_pulses[$];

  task automatic rxq_reset_pulse(int quad, int width, real phase);
    rxq_pulse_t pulse;
    wait_rxq_edge(quad);
    #(phase * period_ns);
    rxq_rst_n[quad] = 0;
    pulse.quad = quad;
    pulse.asserted = core_cycle;
    #(real'(width) * period_ns);
    rxq_rst_n[quad] = 1;
    pulse.released = core_cycle;
    rxq_pulses.push_back(pulse);
  endtask

  task automatic run_reset_rxq();
    int quads[6] = '{0, 1, 2, 3, 0, 2};
    int widths[6] = '{1, 3, 200, 1, 3, 200};
    real phases[6] = '{0.3, 0.6, 0.45, 0.85, 0.15, 0.7};
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    tick(100);
    for (int i = 0; i < 6; i++) begin
      if (i == 2 || i == 4) begin
        disarm();
        wait_not_busy(2000);
        arm();
        wait_in_step(16'hFFFF, 2000);
        tick(50);
      end
      rxq_reset_pulse(quads[i], widths[i], phases[i]);
      tick(20);
      wait_in_step(16'hFFFF, 2000);
      tick(100 + 13 * i);
    end
    finish_capture();
    chk.check_all();
    foreach (chk.windows[w]) require_joins(w, 16'hFFFF);
    foreach (rxq_pulses[p]) begin
      for (int lane = 4 * rxq_pulses[p].quad; lane < 4 * rxq_pulses[p].quad + 4; lane++) begin
        bit closed = 0;
        bit rejoined = 0;
        for (int r = 0; r < chk.got[lane].size(); r++) begin
          int q = chk.got[lane][r].start;
          logic [31:0] record = chk.got[lane][r].record;
          if (q < 0) continue;
          if (record[24 + FLAG_LOSS] && chk.offered[lane][q].offer < rxq_pulses[p].asserted &&
              chk.got[lane][r].out_cycle > rxq_pulses[p].asserted)
            closed = 1;
          if (record[24 + FLAG_JOIN] && chk.offered[lane][q].offer >= rxq_pulses[p].released &&
              chk.offered[lane][q].offer < rxq_pulses[p].released + 400)
            rejoined = 1;
        end
        if (!closed) fail($sformatf("lane %0d: no LOSS record closing its run at rxq reset %0d (cycle %0d)", lane, p,
                                    rxq_pulses[p].asserted));
        if (!rejoined) fail($sformatf("lane %0d: no JOIN by the second marker after rxq reset %0d", lane, p));
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      bit reset_quad = 0;
      foreach (rxq_pulses[p])
        if (rxq_pulses[p].quad == lane / 4) reset_quad = 1;
      if (!reset_quad && chk.flagged(lane, FLAG_LOSS) != 0)
        fail($sformatf("lane %0d: LOSS although its quad was never reset", lane));
    end
  endtask

  task automatic run_rearm();
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    expect_restart_drops_only();
    tick(400);

    rec_ready = 0;
    tick(37);
    disarm();
    tick(113);
    arm();
    tick(90);
    rec_ready = 1;
    wait_in_step(16'hFFFF, 2000);
    expect_restart_drops_only();
    tick(300);

    disarm();
    tick(131);
    arm();
    wait_in_step(16'hFFFF, 2000);
    expect_restart_drops_only();
    tick(250);
    finish_capture();
    chk.check_all();
    foreach (chk.windows[w]) require_joins(w, 16'hFFFF);
    expect_no_loss();
  endtask

  task automatic run_cfg();
    int counts[16];
    logic [31:0] data;
    logic [31:0] low;
    bit error;
    longint accepted;
    int first_beat;
    int response_beat;
    power_on_reset();

    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CTRL, 0);
    read_expect(REG_STATUS, 0, 32'h1);
    read_expect(REG_SCRATCH, 0);
    read_expect(REG_LANE_IN_STEP, 0, 32'hFFFF);
    read_expect(REG_DESKEW_ERRORS, 0, 32'hFFFF);
    for (int quad = 0; quad < 4; quad++) begin
      read_expect(quad_reg(quad, QREG_LANE_ENABLE), 32'hF, 32'hF);
      read_expect(quad_reg(quad, QREG_LANE_NUMBER), 32'h3210, 32'hFFFF);
      read_expect(quad_reg(quad, QREG_LANE_STATUS), 0, 32'h0FF0);
    end
    cfg_read(REG_TIMESTAMP_LOW, low);
    if (last_response_ts < longint'(low) || last_response_ts - longint'(low) > 16)
      fail($sformatf("TIMESTAMP_LOW %0d against response timestamp %0d", low, last_response_ts));
    read_expect(REG_TIMESTAMP_HIGH, 0, 32'hFFFF);

    configure_lanes();
    for (int quad = 0; quad < 4; quad++) read_expect(quad_reg(quad, QREG_LANE_NUMBER), reg_lane_number[quad], 32'hFFFF);
    cfg_write(quad_reg(1, QREG_LANE_ENABLE), 32'hD);
    cfg_write(quad_reg(3, QREG_LANE_ENABLE), 32'hD);
    read_expect(quad_reg(1, QREG_LANE_ENABLE), 32'hD, 32'hF);
    read_expect(quad_reg(3, QREG_LANE_ENABLE), 32'hD, 32'hF);

    cfg_write(REG_SCRATCH, 32'h1357_9BDF);
    read_expect(REG_SCRATCH, 32'h1357_9BDF);
    cfg_write(REG_SCRATCH, 32'h2468_ACE0);
    cfg_write(REG_SCRATCH, 32'hFEDC_BA98);
    read_expect(REG_SCRATCH, 32'hFEDC_BA98);

    read_unmapped(16'h0008);
    read_unmapped(16'h00FF);
    read_unmapped(16'h0100);
    read_unmapped(16'h1010);
    read_unmapped(16'h1400);
    read_unmapped(16'h2006);
    cfg_write(16'h0106, 32'h0BAD_0BAD);
    cfg_write(16'h1410, 32'h0BAD_0BAD);
    cfg_word({2'b00, 14'b0, REG_SCRATCH}, 0, accepted);
    cfg_word({2'b11, 14'b0, REG_SCRATCH}, 0, accepted);
    read_expect(REG_SCRATCH, 32'hFEDC_BA98);
    read_expect(REG_ID, ID_VALUE);

    cfg_read(REG_CTRL, data);
    cfg_write(REG_CTRL, data | 32'h1);
    read_expect(REG_STATUS, 32'h1, 32'h1);
    read_expect(REG_CTRL, 32'h1);

    wait_in_step(16'hDFDF, 3000);
    read_expect(REG_DESKEW_ERRORS, 0, 32'hFFFF);
    for (int quad = 0; quad < 4; quad++)
      read_expect(quad_reg(quad, QREG_LANE_STATUS), quad % 2 ? 32'hD : 32'hF, 32'hFFFF);
    cfg_read(REG_TIMESTAMP_LOW, low);
    if (last_response_ts < longint'(low) || last_response_ts - longint'(low) > 16)
      fail($sformatf("TIMESTAMP_LOW %0d against response timestamp %0d", low, last_response_ts));
    cfg_write(REG_SCRATCH, 32'h0F1E_2D3C);
    read_expect(REG_SCRATCH, 32'h0F1E_2D3C);
    tick(100);

    rec_ready = 0;
    cfg_read_header(REG_SCRATCH);
    tick(150);
    first_beat = beats.size();
    rec_ready = 1;
    wait_response(REG_SCRATCH, data, error);
    if (data != 32'h0F1E_2D3C || error) fail($sformatf("read during stall returned %08h", data));
    tick(3);
    response_beat = -1;
    for (int b = beats.size() - 1; b >= first_beat; b--)
      if (!beats[b].record) response_beat = b - first_beat;
    if (response_beat < 0 || response_beat > 2)
      fail($sformatf("the pending response left as beat %0d after the stall, behind more than the held beats",
                     response_beat));
    read_expect(quad_reg(2, QREG_LANE_NUMBER), 32'hBA98, 32'hFFFF);
    tick(100);

    rec_ready = 0;
    tick(120);
    rec_ready = 1;
    cfg_read_header(REG_ID);
    wait_response(REG_ID, data, error);
    if (data != ID_VALUE || error) fail($sformatf("read in the first cycle after a stall returned %08h", data));
    read_expect(REG_STATUS, 32'h3, 32'h3);
    tick(200);

    // the quads drain into the queues while the output stalls
    rec_ready = 0;
    disarm();
    tick(600);
    cfg_read_header(REG_STATUS);
    tick(10);
    rec_ready = 1;
    wait_response(REG_STATUS, data, error);
    if (data[1:0] != 2'b10 || error) fail($sformatf("STATUS %08h with records held in the queues", data));

    finish_capture();
    read_expect(REG_CTRL, 0);
    read_expect(REG_STATUS, 0, 32'h3);
    read_discards(counts);
    foreach (counts[lane])
      if ((lane % 8 == 5) != (counts[lane] == 0))
        fail($sformatf("lane %0d: DISCARDS %0d with the lane %s", lane, counts[lane],
                       lane % 8 == 5 ? "disabled" : "enabled"));
    chk.check_all();
    require_joins(0, 16'hDFDF);
    expect_no_loss();
    foreach (chk.got[lane])
      if (lane % 8 == 5 && chk.got[lane].size() != 0)
        fail($sformatf("disabled lane %0d sent %0d records", lane, chk.got[lane].size()));
  endtask

  int deskew_late_skp;
  int deskew_missing_skp;
  int deskew_bad_skp;
  int deskew_eieos_skp;
  int deskew_early_skp;
  int deskew_drop_skp;
  int deskew_park_skp;
  int deskew_rejoin_skp;
  // the window opens at lane 4's report and times out DESKEW_WINDOW reads later, and the report and hold pipelines
  // add about a block, so lane 4 starts eight blocks early before its hold of four reads lines it up
  localparam int DESKEW_EARLY_BLOCKS = 8;
  // lane 6 arrives as late as the latest lanes once the long SKP has added its word, so two-word SKPs in place of
  // twelve data blocks put its marker 24 words ahead of theirs, and its park timeout falls a few cycles before their
  // reports of that marker
  localparam int DESKEW_PARK_LANE = 6;
  localparam int DESKEW_PARK_TRAIN = 12;

  task automatic run_deskew();
    logic [31:0] errors;
    int discards[16];
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    wait_block(deskew_missing_skp + 2);
    tick(200);
    wait_in_step(16'hFFFF, 2000);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 1) fail($sformatf("DESKEW_ERRORS %0d after one missing marker", errors[15:0]));
    read_discards(discards);
    wait_block(deskew_bad_skp + 10);
    expect_discards_unchanged(discards);

    wait_block(deskew_eieos_skp + 40);
    wait_in_step(16'hFFFF, 2000);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 2) fail($sformatf("DESKEW_ERRORS %0d after two missing markers", errors[15:0]));

    wait_block(deskew_early_skp + 60);
    wait_in_step(16'hFFFF, 2000);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 3) fail($sformatf("DESKEW_ERRORS %0d after three missing markers", errors[15:0]));

    // lane 6 misses a marker and parks on the next one so early that it times out, and the window of that marker
    // closes while its parked report is still on the way back, so it must seek on and join at the SKP after
    wait_block(deskew_drop_skp + 20);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 4) fail($sformatf("DESKEW_ERRORS %0d after the fourth missing marker", errors[15:0]));
    wait_block(deskew_park_skp + 12);
    read_expect(REG_LANE_IN_STEP, ~(32'h1 << DESKEW_PARK_LANE), 32'hFFFF);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 5) fail($sformatf("DESKEW_ERRORS %0d after the park timeout", errors[15:0]));
    wait_block(deskew_rejoin_skp + 20);
    wait_in_step(16'hFFFF, 2000);
    cfg_read(REG_DESKEW_ERRORS, errors);
    if (errors[15:0] != 5)
      fail($sformatf("DESKEW_ERRORS %0d after lane %0d joined again", errors[15:0], DESKEW_PARK_LANE));
    finish_capture();
    chk.check_all();
    require_joins(0, 16'hFFFF);
    for (int lane = 0; lane < 16; lane++) begin
      int losses = chk.flagged(lane, FLAG_LOSS);
      int joins = chk.flagged(lane, FLAG_JOIN);
      bit missed = lane == 1 || lane == 9 || lane == 14 || lane == DESKEW_PARK_LANE;
      if (missed && (losses != 1 || joins != 2))
        fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records around its missing marker", lane, losses, joins));
      if (!missed && (losses != 0 || joins != 1))
        fail($sformatf("lane %0d: %0d LOSS and %0d JOIN records", lane, losses, joins));
    end

    // lane 4 reads four words ahead until the window times out, then it is held in line
    for (int n = 2; n < 14; n++) begin
      int block = deskew_eieos_skp + n;
      int r = chk.record_at(4, block);
      int r0 = chk.record_at(0, block);
      bit aligned = r >= 0 && r0 >= 0 && chk.got[4][r].ts == chk.got[0][r0].ts;
      if (aligned != (n >= 2 + DESKEW_EARLY_BLOCKS))
        fail($sformatf("lane 4: record at block %0d %s lane 0", block, aligned ? "already aligned with" : "not aligned with"));
    end

    // lane 11 leads by four words from the SKP marker, one block earlier than above, and the later reports of the
    // other lanes do not extend the window
    for (int n = 1; n < 14; n++) begin
      int block = deskew_early_skp + n;
      int r = chk.record_at(11, block);
      int r0 = chk.record_at(0, block);
      bit aligned = r >= 0 && r0 >= 0 && chk.got[11][r].ts == chk.got[0][r0].ts;
      if ($test$plusargs("verbose")) $display("lane 11 block +%0d aligned %0d", n, aligned);
      if (aligned != (n >= 1 + DESKEW_EARLY_BLOCKS))
        fail($sformatf("lane 11: record at block %0d %s lane 0", block, aligned ? "already aligned with" : "not aligned with"));
    end
    for (int lane = 0; lane < 16; lane++) begin
      int r = chk.record_at(lane, deskew_late_skp + 4);
      int r0 = chk.record_at(0, deskew_late_skp + 4);
      if (r < 0 || r0 < 0 || chk.got[lane][r].ts != chk.got[0][r0].ts)
        fail($sformatf("lane %0d: no record aligned with lane 0 three blocks after the long SKP", lane));
    end
  endtask

  // not the first lane of its quad, which the drop comparison takes as reference
  localparam int OVERFLOW_STARVED = 6;
  int overflow_l0_block;

  task automatic run_overflow();
    int drops[16];
    int restart_drops[16];
    power_on_reset();
    configure_lanes();
    arm();
    wait_in_step(16'hFFFF, 2000);
    tick(150);
    rec_ready = 0;
    tick(1500);
    rec_ready = 1;
    tick(300);
    finish_capture();
    read_counters(QREG_RECORD_DROPS, drops);
    expect_no_overflow();
    chk.check_all();
    require_joins(0, 16'hFFFF);
    for (int lane = 0; lane < 16; lane++) begin
      int losses = chk.flagged(lane, FLAG_LOSS);
      if (lane == 5) begin
        int records = chk.records_in_window(lane, 0);
        int runs = chk.runs_in_span(lane, 0);
        if (drops[lane] == 0) fail("lane 5: no RECORD_DROPS after its FIFO overflowed");
        if (records + drops[lane] != runs)
          fail($sformatf("lane 5: %0d records + %0d drops, %0d runs closed", records, drops[lane], runs));
        if (losses == 0 || losses > drops[lane])
          fail($sformatf("lane 5: %0d LOSS records for %0d drops", losses, drops[lane]));
      end else if (drops[lane] != 0 || losses != 0) begin
        fail($sformatf("lane %0d: %0d drops and %0d LOSS records with long runs", lane, drops[lane], losses));
      end
    end

    // a lane without words stops the common read, and the other lane buffers overflow
    wait_block(overflow_l0_block);
    arm();
    wait_in_step(16'hFFFF, 2000);
    tick(100);
    read_counters(QREG_WORD_DROPS, restart_drops);

    // this start makes the last word kept before the dropped stretch end a block, so the first word written after
    // it, which carries the lost mark, lies inside a block on some lanes
    tick(2);
    starved_lanes = 16'h0001 << OVERFLOW_STARVED;
    tick(100);

    // starving the other lanes as long puts the lanes back in time, so they can line up again
    starved_lanes = ~starved_lanes;
    tick(120);
    starved_lanes = '0;
    wait_in_step(16'hFFFF, 4000);
    tick(200);
    finish_capture();
    read_counters(QREG_WORD_DROPS, drops);
    for (int quad = 0; quad < 4; quad++) read_expect(quad_reg(quad, QREG_LANE_STATUS), 32'hF0F0, 32'hFFFF);
    chk.check_all();
    require_joins(1, 16'hFFFF);
    for (int lane = 0; lane < 16; lane++) begin
      int losses = 0;
      int overflow = drops[lane] - restart_drops[lane];
      foreach (chk.got[lane][r])
        if (chk.got[lane][r].out_cycle > chk.windows[1].arm && chk.got[lane][r].record[24 + FLAG_LOSS]) losses++;
      if ($test$plusargs("verbose"))
        $display("lane %0d: restart drops %0d, overflow drops %0d, skew %0d, LOSS %0d", lane, restart_drops[lane],
                 overflow, skew_words[lane], losses);
      if (overflow <= 0 || overflow > 120 || losses == 0)
        fail($sformatf("lane %0d: %0d words dropped and %0d LOSS records at the overflow", lane, overflow, losses));
    end

    // the lanes of a quad fill at one rate from one read, so a lane that lags by s words drops s words fewer
    for (int lane = 0; lane < 16; lane++) begin
      int first = lane & ~3;
      if (lane == OVERFLOW_STARVED || lane == first) continue;
      if (drops[lane] - restart_drops[lane] + skew_words[lane] != drops[first] - restart_drops[first] + skew_words[first])
        fail($sformatf("lane %0d: %0d words dropped with skew %0d, lane %0d %0d with skew %0d", lane,
                       drops[lane] - restart_drops[lane], skew_words[lane], first, drops[first] - restart_drops[first],
                       skew_words[first]));
    end
  endtask

  // plans and settings per run

  function automatic void build_plan();
    plan = new();
    set_skews(4);
    case (test_name)
      "workload": begin
        set_skews(6);
        plan_l0(5 * 370, 60, 370, 4);
        watchdog_cycles = 12000;
      end
      "idle": begin
        watchdog_cycles = 6000;
      end
      "stall": begin
        plan.add_data(60, seed);
        plan.add_eieos(2);
        plan_short_runs(1000, 16'hFFFF, 0);
        watchdog_cycles = 8000;
      end
      "training": begin
        int since_skp = 40;
        int skp_count = 0;
        int late_base = 0;
        int late[4] = '{1, 5, 20, 12};
        rxq_ppm = 300.0;
        set_skews(20);
        plan.add_ts(BLOCK_TS1, 40, 8'h1F, 16'h00F7);
        for (int k = 0; k < 12; k++) begin
          plan.add_eieos(2);
          since_skp += 2;
          if (k == 4) late_base = plan.size();
          if (k == 7) training_marker_block = plan.size();
          for (int n = 0; n < 32; n++) begin
            block_type_t kind = k >= 9 ? BLOCK_TS2 : BLOCK_TS1;
            int content = k < 6 || (k == 6 && n < 13) ? 16'h01F7 : 16'h02F7;
            if (since_skp >= 370 && n > 0) begin
              plan.add_skp(2 + skp_count % 5);
              skp_count++;
              since_skp = 0;
            end
            if (k == 6 && n == 13) training_content_block = plan.size();
            if (k == 11) plan.add(kind, 4, 8'h00, 16'h03F7 | TS_ZERO_BODY);
            else plan.add(kind, 4, 8'h1F, content);
            since_skp++;
          end
        end

        // the last TS2 stops after its first word, and its symbols 1 to 3 match the run
        training_cut_block = plan.size() - 1;
        for (int lane = 0; lane < 16; lane++) plan.blocks[$].extra_words[lane] = -3;
        plan.add_skp(4);
        plan.add(BLOCK_SDS);
        plan.add_data(160, seed);

        // quad 3 comes up 1, 5, 20 and 12 words after the fifth EIEOS pair
        for (int lane = 12; lane < 16; lane++) begin
          for (int b = 0; b < late_base + late[lane - 12] / 4; b++) plan.blocks[b].rxv_from[lane] = 4;
          plan.blocks[late_base + late[lane - 12] / 4].rxv_from[lane] = late[lane - 12] % 4;
        end
        watchdog_cycles = 8000;
      end
      "l0_ssc": begin
        rxq_ppm = 300.0;
        ssc_ppm = 5000.0;
        set_skews(10);
        plan_l0(42 * 38, 50, 37, 4);
        watchdog_cycles = 12000;
      end
      "eidle": begin
        plan_l0(190, 50, 60, 4);
        eidle_eios_block = plan.size();
        plan.add(BLOCK_EIOS);
        plan.blocks[$].cut_lanes = 16'hAAAA;
        plan.add_eidle(600);
        eidle_exit_block = plan.size();
        for (int k = 0; k < 5; k++) begin
          plan.add_eieos(1);
          plan.add_ts(BLOCK_TS1, 32, 8'h1F, 16'h03F7 + k);
        end
        watchdog_cycles = 12000;
      end
      "reset_core": begin
        plan_l0(4200, 40, 40, 4);
        watchdog_cycles = 18000;
      end
      "reset_rxq": begin
        plan_l0(4000, 40, 40, 4);
        watchdog_cycles = 16000;
      end
      "rearm": begin
        plan_l0(1200, 40, 50, 4);
        watchdog_cycles = 6000;
      end
      "cfg": begin
        plan_l0(1200, 60, 50, 4);
        watchdog_cycles = 6000;
      end
      "deskew": begin
        int skp_seen = 0;
        set_skews(12);
        plan_l0(800, 40, 40, 4);
        for (int k = 1; k < plan.size(); k++) begin
          if (plan.blocks[k].kind[0] != BLOCK_SKP) continue;
          skp_seen++;
          if (skp_seen == 4) begin
            deskew_late_skp = k;
            plan.blocks[k].extra_words[6] = 1;
            for (int lane = 0; lane < 16; lane++)
              for (int n = 1; n <= 6; n++) plan.blocks[k + n].kind[lane] = n % 2 ? BLOCK_IDLE : BLOCK_DATA;
          end
          if (skp_seen == 7) begin
            deskew_missing_skp = k;
            plan.blocks[k].kind[9] = BLOCK_IDLE;
          end

          // a control SKP loads no LFSR, so it only comes once every lane's descrambler is in step
          if (skp_seen == 9) plan.blocks[k].control_skp = 1;
          if (skp_seen == 10) begin
            deskew_bad_skp = k;
            for (int lane = 0; lane < 16; lane++) plan.blocks[k - 1].kind[lane] = BLOCK_BAD;
          end
          if (skp_seen == 11) begin
            for (int lane = 0; lane < 16; lane++) begin
              plan.blocks[k - 20].kind[lane] = BLOCK_OTHER_OS;
              plan.blocks[k - 20].info[lane] = 8'h55;
            end
          end

          // lane 4 sends a 2-word SKP where the others send 6, and lane 14 has neither the SKP nor the EIEOS after it
          if (skp_seen == 13) begin
            deskew_eieos_skp = k;
            plan.blocks[k].words = 6;
            plan.blocks[k].extra_words[4] = -4;
            plan.blocks[k].kind[14] = BLOCK_DATA;
            plan.blocks[k].extra_words[14] = -2;
            for (int lane = 0; lane < 16; lane++) begin
              plan.blocks[k + 1].kind[lane] = lane == 14 ? BLOCK_IDLE : BLOCK_EIEOS;
              for (int n = 2; n < 16; n++) plan.blocks[k + n].kind[lane] = n % 2 ? BLOCK_IDLE : BLOCK_DATA;
            end
            for (int n = 1; n < 16; n++) plan.blocks[k + n].unaligned = n < 2 + DESKEW_EARLY_BLOCKS ? 16'h4010 : 16'h4000;
          end

          // the same for the SKP marker alone, with lane 11 early and lane 1 without the SKP
          if (skp_seen == 15) begin
            deskew_early_skp = k;
            plan.blocks[k].words = 6;
            plan.blocks[k].extra_words[11] = -4;
            plan.blocks[k].kind[1] = BLOCK_DATA;
            plan.blocks[k].extra_words[1] = -2;
            for (int lane = 0; lane < 16; lane++)
              for (int n = 1; n < 16; n++) plan.blocks[k + n].kind[lane] = n % 2 ? BLOCK_IDLE : BLOCK_DATA;
            for (int n = 1; n < 16; n++) plan.blocks[k + n].unaligned = n < 1 + DESKEW_EARLY_BLOCKS ? 16'h0802 : 16'h0002;
          end

          // lane 6 misses this SKP, and sends short SKPs before the next one in place of data
          if (skp_seen == 17) begin
            deskew_drop_skp = k;
            plan.blocks[k].kind[DESKEW_PARK_LANE] = BLOCK_IDLE;
          end
          if (skp_seen == 18) begin
            deskew_park_skp = k;
            for (int n = 1; n <= DESKEW_PARK_TRAIN; n++) begin
              plan.blocks[k - n].kind[DESKEW_PARK_LANE] = BLOCK_SKP;
              plan.blocks[k - n].extra_words[DESKEW_PARK_LANE] = -2;
            end
          end
          if (skp_seen == 19) deskew_rejoin_skp = k;
        end
        watchdog_cycles = 6000;
      end
      "overflow": begin
        plan.add_data(40, seed);
        plan.add_skp(4);
        plan.add_data(60, seed);
        plan.add_skp(4);
        plan_short_runs(700, 16'h0020, 1);
        for (int k = plan.size() - 700; k < plan.size(); k++)
          for (int lane = 0; lane < 16; lane++)
            if (lane != 5) plan.blocks[k].kind[lane] = lane % 3 == 0 ? BLOCK_DATA : BLOCK_IDLE;
        overflow_l0_block = plan.size();
        plan_l0(900, 10, 30, 4);
        watchdog_cycles = 14000;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endfunction

  function automatic void report();
    if ($test$plusargs("verbose")) begin
      $display("cycles %0d, record beats %0d, windows %0d, aligned starts %0d with %0d equal pairs", core_cycle,
               record_beats, chk.windows.size(), chk.aligned_groups, chk.aligned_pairs);
      for (int lane = 0; lane < 16; lane++)
        $display("lane %0d: offered %0d, records %0d, joins %0d, losses %0d, first join block %0d", lane,
                 chk.offered[lane].size(), chk.got[lane].size(), chk.flagged(lane, FLAG_JOIN),
                 chk.flagged(lane, FLAG_LOSS),
                 chk.first_join(lane, 0) < 0 ? -1 : chk.offered[lane][chk.first_join(lane, 0)].block);
    end
    foreach (chk.errors[i]) fail(chk.errors[i]);
    if (failures > 25) $display("BENCH FAIL %0d failures in all", failures);
    if (failures == 0) $display("BENCH PASS");
    else $error("%s: %0d failures", test_name, failures);
  endfunction

  // settings are assigned here rather than in declarations, so they hold before any process reads them
  initial begin
    test_name = "workload";
    period_ns = 1.0;
    rxq_ppm = 0.0;
    ssc_ppm = 0.0;
    ssc_period_ns = 4000.0;
    quad_phase = '{0.13, 0.37, 0.61, 0.89};
    bubble_count = '{0, 17, 34, 51};
    watchdog_cycles = 40000;
    seed = 32'h1234_5678;
    core_clk = 0;
    core_rst_n = 1;
    rxq_clk = '0;
    rxq_rst_n = '1;
    cfg_valid = 0;
    cfg_data = '0;
    rec_ready = 1;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    reset_at_posedge = 1;
    reset_at_previous = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = 0.2 * period_ns;
    build_plan();
    chk = new(plan);
    foreach (skew_words[lane]) chk.skew[lane] = skew_words[lane];
    for (int lane = 0; lane < 16; lane++) tx[lane] = new(lane, plan, skew_words[lane]);
    reset_register_model();
    bench_ready = 1;
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stall": run_stall();
      "training": run_training();
      "l0_ssc": run_l0_ssc();
      "eidle": run_eidle();
      "reset_core": run_reset_core();
      "reset_rxq": run_reset_rxq();
      "rearm": run_rearm();
      "cfg": run_cfg();
      "overflow": run_overflow();
      "deskew": run_deskew();
      default: ;
    endcase
    report();
    $finish;
  end

  initial begin
    wait (bench_ready);
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, core_cycle));
    report();
    $finish;
  end

endmodule
