`timescale 1ps/1ps
module tb_lane_buffer;
  import osf_pkg::*;

  logic core_clk = 1'b0;
  logic rxq_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxq_rst_n = 1'b0;
  logic core_rst;
  logic rxq_rst;

  always #500 core_clk = ~core_clk;
  initial begin
    #370;
    forever #500 rxq_clk = ~rxq_clk;
  end

  osf_reset_sync u_core_reset (.clk(core_clk), .rst_n_async(core_rst_n), .rst(core_rst));
  osf_reset_sync u_rxq_reset (.clk(rxq_clk), .rst_n_async(rxq_rst_n), .rst(rxq_rst));

  // source
  logic capture_on = 1'b0;
  logic source_on = 1'b0;
  logic source_pause = 1'b0;
  logic rx_valid = 1'b0;
  logic entry_valid = 1'b0;
  buffer_entry_t entry;
  int unsigned word = 0;
  int unsigned bubble = 0;

  always @(posedge rxq_clk) begin
    entry_valid <= 1'b0;
    rx_valid <= source_on;
    if (source_on && !source_pause) begin
      bubble <= (bubble == 64) ? 0 : bubble + 1;
      if (bubble != 64) begin
        entry_valid <= 1'b1;
        entry <= '0;
        entry.data <= word;
        entry.block_start <= word % 4 == 0;
        entry.block_end <= word % 4 == 3;
        entry.block_type <= BLOCK_DATA;
        entry.marker <= word % 32 == 0;
        entry.marker_kind <= word % 64 == 0;
        word <= word + 1;
      end
    end
  end

  // lane
  logic [2:0] lane_number;
  logic restart;
  logic ram_wen;
  logic [5:0] ram_waddr;
  logic [63:0] ram_wdata;
  logic [6:0] wptr_gray;
  logic [7:0] drop_count_gray;
  logic stopped;
  logic ack;
  logic request;
  logic overflow;
  logic idle;
  logic [6:0] rptr_gray;
  logic restart_req;
  logic ram_ren;
  logic [5:0] ram_raddr;
  logic [63:0] ram_rdata;

  logic arm_start = 1'b0;
  logic dsk_read = 1'b0;
  logic dsk_hold = 1'b0;
  logic dsk_release = 1'b0;
  logic [5:0] dsk_skip = '0;
  logic dsk_drop = 1'b0;
  logic dsk_fill_ok;
  logic dsk_marker;
  logic dsk_marker_kind;
  logic dsk_parked;
  logic dsk_parked_kind;
  logic dsk_leave;
  logic d1_valid;
  buffer_entry_t d1_entry;
  logic fold_enable;
  logic join_start;
  logic loss;
  logic in_step;
  logic stopped_state;
  logic handshake_run;
  logic drained;
  logic overflow_seen;
  logic underflow_seen;
  logic word_dropped;
  logic word_discarded;

  osf_elastic_write u_write (
    .clk(rxq_clk), .clk_free(rxq_clk), .rst(rxq_rst),
    .cfg_lane_enable(1'b1), .cfg_lane_number(3'd5), .lane_number(lane_number), .restart(restart),
    .capture_on(capture_on), .entry_valid(entry_valid), .entry(entry), .rx_valid(rx_valid),
    .ram_wen(ram_wen), .ram_waddr(ram_waddr), .ram_wdata(ram_wdata),
    .wptr_gray(wptr_gray), .drop_count_gray(drop_count_gray), .stopped(stopped), .ack(ack),
    .request(request), .overflow(overflow), .rptr_gray_async(rptr_gray),
    .restart_req_async(restart_req), .idle(idle)
  );

  osf_ram_64x64 u_ram (
    .wclk(rxq_clk), .wen(ram_wen), .waddr(ram_waddr), .wdata(ram_wdata),
    .rclk(core_clk), .ren(ram_ren), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  osf_elastic_read u_read (
    .clk(core_clk), .clk_free(core_clk), .rst(core_rst),
    .arm_start(arm_start), .lane_enable(1'b1),
    .wptr_gray_async(wptr_gray), .drop_count_gray_async(drop_count_gray),
    .stopped_async(stopped), .ack_async(ack), .request_async(request), .overflow_async(overflow),
    .rptr_gray(rptr_gray), .restart_req(restart_req),
    .ram_ren(ram_ren), .ram_raddr(ram_raddr), .ram_rdata(ram_rdata),
    .dsk_read(dsk_read), .dsk_hold(dsk_hold), .dsk_release(dsk_release), .dsk_skip(dsk_skip),
    .dsk_drop(dsk_drop),
    .dsk_fill_ok(dsk_fill_ok), .dsk_marker(dsk_marker), .dsk_marker_kind(dsk_marker_kind),
    .dsk_parked(dsk_parked), .dsk_parked_kind(dsk_parked_kind), .dsk_leave(dsk_leave),
    .d1_valid(d1_valid), .d1_entry(d1_entry), .fold_enable(fold_enable),
    .join_start(join_start), .loss(loss),
    .in_step(in_step), .stopped_state(stopped_state), .handshake_run(handshake_run),
    .drained(drained), .overflow_seen(overflow_seen), .underflow_seen(underflow_seen),
    .word_dropped(word_dropped), .word_discarded(word_discarded)
  );

  // checks on the d1 stream
  int errors = 0;
  int unsigned core_cycle = 0;
  int unsigned last_word = 0;
  logic last_word_known = 1'b0;
  int unsigned markers_seen = 0;
  int unsigned leaves = 0;
  int unsigned drops_seen = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (word_dropped) drops_seen <= drops_seen + 1;
    if (dsk_leave) leaves <= leaves + 1;
    if (d1_valid && !d1_entry.stop) begin
      if (last_word_known && d1_entry.data != last_word + 1 && !join_start && !d1_entry.lost) begin
        $error("d1 word %0d after %0d", d1_entry.data, last_word);
        errors++;
      end
      last_word = d1_entry.data;
      last_word_known = 1'b1;
    end
    if (dsk_marker) begin
      markers_seen <= markers_seen + 1;
      if (d1_entry.data % 32 != 0 || dsk_marker_kind != (d1_entry.data % 64 == 0)) begin
        $error("marker report on word %0d", d1_entry.data);
        errors++;
      end
    end
  end

  // release latency: release in the input register to the first valid d1
  int release_seen = -1;
  always @(posedge core_clk) begin
    if (dsk_release) release_seen <= core_cycle;
    if (join_start && release_seen >= 0) begin
      $display("release to first valid d1: %0d cycles", core_cycle - release_seen);
      release_seen <= -1;
    end
  end

  // rxq side drop events, for the crossing of the drop count
  int unsigned rxq_drops = 0;
  always @(posedge rxq_clk) begin
    if (!rxq_rst && (u_write.word_drop || u_write.handshake_drop)) rxq_drops <= rxq_drops + 1;
  end

  task automatic core_wait(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_run(string what, output int cycles);
    cycles = 0;
    while (!handshake_run || !u_write.idle && !capture_on || u_write.ack || u_write.request) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200) begin
        $error("%s: handshake did not finish", what);
        errors++;
        return;
      end
    end
  endtask

  task automatic core_reset(int n);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (n) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic rxq_reset(int n);
    @(negedge rxq_clk);
    rxq_rst_n = 1'b0;
    repeat (n) @(negedge rxq_clk);
    rxq_rst_n = 1'b1;
  endtask

  task automatic pulse_arm();
    @(posedge core_clk);
    arm_start <= 1'b1;
    @(posedge core_clk);
    arm_start <= 1'b0;
  endtask

  // a stand-in controller: read on fill, release at the parked marker plus skip
  logic auto_read = 1'b0;
  always @(posedge core_clk) begin
    if (auto_read) begin
      dsk_read <= dsk_fill_ok;
    end
  end

  int cycles;
  int unsigned drops_base;
  int unsigned rxq_drops_base;
  int unsigned parked_word;

  initial begin
    // power-up, both resets
    #3000;
    core_rst_n = 1'b1;
    rxq_rst_n = 1'b1;
    @(negedge core_rst);
    wait_run("power-up", cycles);
    $display("power-up: core reset release to run %0d cycles", cycles);

    // stream, seek, park
    capture_on = 1'b1;
    source_on = 1'b1;
    wait (dsk_parked);
    @(posedge core_clk);
    parked_word = u_read.marker_addr;
    $display("parked at address %0d kind %0d, d1 word %0d", parked_word, dsk_parked_kind, last_word);
    if (last_word % 32 != 1 && last_word % 32 != 0) begin
      $error("parked past the marker");
      errors++;
    end

    // release with skip 3 and a read in the same cycle
    core_wait(10);
    @(posedge core_clk);
    dsk_release <= 1'b1;
    dsk_skip <= 6'd3;
    dsk_read <= 1'b1;
    @(posedge core_clk);
    dsk_release <= 1'b0;
    auto_read <= 1'b1;
    wait (d1_valid);
    if (d1_entry.data % 32 != 4 || !join_start) begin
      $error("first word after release %0d", d1_entry.data);
      errors++;
    end

    // holds
    core_wait(100);
    @(posedge core_clk);
    auto_read <= 1'b0;
    dsk_read <= 1'b1;
    dsk_hold <= 1'b1;
    core_wait(3);
    dsk_hold <= 1'b0;
    auto_read <= 1'b1;
    core_wait(200);
    if (markers_seen < 4) begin
      $error("marker reports %0d", markers_seen);
      errors++;
    end

    // stop: drain to the stop entry
    capture_on = 1'b0;
    wait (stopped_state);
    core_wait(5);
    if (!drained || leaves != 1) begin
      $error("drain: drained %0d leaves %0d", drained, leaves);
      errors++;
    end
    auto_read <= 1'b0;
    dsk_read <= 1'b0;
    $display("stopped after drain, markers %0d", markers_seen);

    // arm during run: restart and capture again
    capture_on = 1'b1;
    pulse_arm();
    wait (!handshake_run);
    wait_run("arm", cycles);
    $display("arm: restart to run %0d cycles", cycles + 1);
    last_word_known = 1'b0;
    wait (dsk_parked);
    last_word_known = 1'b0;

    // release and underflow
    @(posedge core_clk);
    dsk_release <= 1'b1;
    dsk_skip <= 6'd0;
    @(posedge core_clk);
    dsk_release <= 1'b0;
    source_pause = 1'b1;
    dsk_read <= 1'b1;
    wait (underflow_seen);
    core_wait(3);
    dsk_read <= 1'b0;
    if (in_step || leaves != 2) begin
      $error("underflow: in step %0d leaves %0d", in_step, leaves);
      errors++;
    end
    $display("underflow seen, lane back in seek");
    source_pause = 1'b0;

    // core reset alone
    core_wait(50);
    core_reset(4);
    @(negedge core_rst);
    wait_run("core reset", cycles);
    $display("core reset alone: reset release to run %0d cycles", cycles);
    last_word_known = 1'b0;

    // rxq reset alone
    core_wait(50);
    rxq_reset(4);
    core_wait(4);
    wait_run("rxq reset", cycles);
    $display("rxq reset alone: run again after %0d cycles", cycles);
    last_word_known = 1'b0;

    // short core resets after odd and even numbers of restarts, at every phase
    for (int restarts = 1; restarts <= 4; restarts++) begin
      for (int delay = 0; delay < 12; delay++) begin
        for (int r = 0; r < restarts; r++) begin
          pulse_arm();
          if (r != restarts - 1) begin
            wait_run("restart", cycles);
          end
        end
        core_wait(delay);
        core_reset(1);
        last_word_known = 1'b0;
        @(negedge core_rst);
        wait_run("short reset", cycles);
        core_wait(60);
        last_word_known = 1'b0;
      end
    end
    $display("short resets done");

    // drop counting across an arm restart and an overflow
    core_wait(20);
    drops_base = drops_seen;
    rxq_drops_base = rxq_drops;
    pulse_arm();
    wait_run("restart", cycles);

    // data still consistent: seek, park, release and read
    wait (dsk_parked);
    @(posedge core_clk);
    dsk_release <= 1'b1;
    dsk_skip <= 6'd1;
    @(posedge core_clk);
    dsk_release <= 1'b0;
    auto_read <= 1'b1;
    core_wait(300);
    $display("word drop pulses %0d, rxq drop events %0d, overflow seen %0d",
             drops_seen - drops_base, rxq_drops - rxq_drops_base, overflow_seen);
    // counts in flight across the crossing at the base point
    if (drops_seen - drops_base > rxq_drops - rxq_drops_base + 5
        || drops_seen - drops_base < rxq_drops - rxq_drops_base) begin
      $error("word drop count off");
      errors++;
    end

    if (errors == 0) $display("PASS tb_lane_buffer");
    else $error("FAIL tb_lane_buffer, %0d errors", errors);
    $finish;
  end

  initial begin
    #40000000;
    $error("timeout");
    $finish;
  end

endmodule
