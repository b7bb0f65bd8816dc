`timescale 1ps/1ps
module tb_deskew_ctrl;
  import osf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #500 clk = ~clk;

  // per lane source: word numbers with skew, word deletions and insertions, marker gaps
  int skew [LANES];
  int start_cycle [LANES];
  int delete_at [LANES];
  int insert_at [LANES];
  int mute_from [LANES];
  int mute_to [LANES];
  int unsigned cycle = 0;

  logic [LANES-1:0] rx_valid;
  logic [LANES-1:0] entry_valid;
  buffer_entry_t entry [LANES];
  int unsigned word [LANES];
  logic [LANES-1:0] inserted;

  // markers of both kinds 8 words apart every 64 words, the eieos one first in every third group
  function automatic logic is_marker(int unsigned w);
    return w >= 64 && (w % 64 == 0 || w % 64 == 8);
  endfunction

  function automatic logic marker_kind_of(int unsigned w);
    return ((w / 64) % 3 == 2) ? w % 64 == 0 : w % 64 == 8;
  endfunction

  int unsigned bubble = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bubble <= bubble == 64 ? 0 : bubble + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_valid[lane] <= 1'b0;
      rx_valid[lane] <= cycle >= start_cycle[lane];
      if (cycle >= skew[lane] + 100 && bubble != 64) begin
        automatic int unsigned w = word[lane];
        if (w == delete_at[lane]) w++;
        entry_valid[lane] <= cycle >= start_cycle[lane];
        entry[lane] <= '0;
        entry[lane].data <= w;
        entry[lane].block_start <= w % 4 == 0;
        entry[lane].block_end <= w % 4 == 3;
        entry[lane].marker <= is_marker(w) && !(w >= mute_from[lane] && w < mute_to[lane]);
        entry[lane].marker_kind <= marker_kind_of(w);
        if (w == insert_at[lane] && !inserted[lane]) begin
          inserted[lane] <= 1'b1;
          word[lane] <= w;
        end else begin
          word[lane] <= w + 1;
        end
      end
    end
  end

  // lanes
  logic arm_start = 1'b0;
  logic dsk_read_q;
  logic [LANES-1:0] dsk_hold_q;
  logic [LANES-1:0] dsk_release_q;
  logic [LANES*6-1:0] dsk_skip_q;
  logic [LANES-1:0] dsk_drop_q;

  logic [LANES-1:0] fill_ok;
  logic [LANES-1:0] marker;
  logic [LANES-1:0] marker_kind;
  logic [LANES-1:0] parked;
  logic [LANES-1:0] parked_kind;
  logic [LANES-1:0] leave;
  logic [LANES-1:0] fill_ok_q;
  logic [LANES-1:0] marker_q;
  logic [LANES-1:0] marker_kind_q;
  logic [LANES-1:0] parked_q;
  logic [LANES-1:0] parked_kind_q;
  logic [LANES-1:0] leave_q;
  logic [LANES-1:0] fill_ok_in;
  logic [LANES-1:0] marker_in;
  logic [LANES-1:0] marker_kind_in;
  logic [LANES-1:0] parked_in;
  logic [LANES-1:0] parked_kind_in;
  logic [LANES-1:0] leave_in;

  logic [LANES-1:0] d1_valid;
  buffer_entry_t d1_entry [LANES];
  logic [LANES-1:0] fold_enable;
  logic [LANES-1:0] lane_in_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic ram_wen;
    logic [5:0] ram_waddr;
    logic [63:0] ram_wdata;
    logic [6:0] wptr_gray;
    logic [7:0] drop_count_gray;
    logic stopped;
    logic ack;
    logic request;
    logic overflow;
    logic [6:0] rptr_gray;
    logic restart_req;
    logic ram_ren;
    logic [5:0] ram_raddr;
    logic [63:0] ram_rdata;

    osf_elastic_write u_write (
      .clk(clk), .clk_free(clk), .rst(rst),
      .cfg_lane_enable(1'b1), .cfg_lane_number(3'(lane)), .lane_number(), .restart(),
      .capture_on(1'b1), .entry_valid(entry_valid[lane]), .entry(entry[lane]), .rx_valid(rx_valid[lane]),
      .ram_wen(ram_wen), .ram_waddr(ram_waddr), .ram_wdata(ram_wdata),
      .wptr_gray(wptr_gray), .drop_count_gray(drop_count_gray), .stopped(stopped), .ack(ack),
      .request(request), .overflow(overflow), .rptr_gray_async(rptr_gray),
      .restart_req_async(restart_req), .idle()
    );

    osf_ram_64x64 u_ram (
      .wclk(clk), .wen(ram_wen), .waddr(ram_waddr), .wdata(ram_wdata),
      .rclk(clk), .ren(ram_ren), .raddr(ram_raddr), .rdata(ram_rdata)
    );

    osf_elastic_read u_read (
      .clk(clk), .clk_free(clk), .rst(rst),
      .arm_start(arm_start), .lane_enable(1'b1),
      .wptr_gray_async(wptr_gray), .drop_count_gray_async(drop_count_gray),
      .stopped_async(stopped), .ack_async(ack), .request_async(request), .overflow_async(overflow),
      .rptr_gray(rptr_gray), .restart_req(restart_req),
      .ram_ren(ram_ren), .ram_raddr(ram_raddr), .ram_rdata(ram_rdata),
      .dsk_read(dsk_read_q), .dsk_hold(dsk_hold_q[lane]), .dsk_release(dsk_release_q[lane]),
      .dsk_skip(dsk_skip_q[6*lane +: 6]), .dsk_drop(dsk_drop_q[lane]),
      .dsk_fill_ok(fill_ok[lane]), .dsk_marker(marker[lane]), .dsk_marker_kind(marker_kind[lane]),
      .dsk_parked(parked[lane]), .dsk_parked_kind(parked_kind[lane]), .dsk_leave(leave[lane]),
      .d1_valid(d1_valid[lane]), .d1_entry(d1_entry[lane]), .fold_enable(fold_enable[lane]),
      .join_start(), .loss(),
      .in_step(lane_in_step[lane]), .stopped_state(), .handshake_run(), .drained(),
      .overflow_seen(), .underflow_seen(), .word_dropped(), .word_discarded()
    );
  end

  // controller and the register stages of the quads and the top
  logic read;
  logic [LANES-1:0] hold;
  logic [LANES-1:0] release_lane;
  logic [LANES*6-1:0] skip;
  logic [LANES-1:0] drop;
  logic [LANES-1:0] in_step;
  logic error_event;

  always @(posedge clk) begin
    dsk_read_q <= read;
    dsk_hold_q <= hold;
    dsk_release_q <= release_lane;
    dsk_skip_q <= skip;
    dsk_drop_q <= drop;
    fill_ok_q <= fill_ok;
    marker_q <= marker;
    marker_kind_q <= marker_kind;
    parked_q <= parked;
    parked_kind_q <= parked_kind;
    leave_q <= leave;
    fill_ok_in <= fill_ok_q;
    marker_in <= marker_q;
    marker_kind_in <= marker_kind_q;
    parked_in <= parked_q;
    parked_kind_in <= parked_kind_q;
    leave_in <= leave_q;
  end

  osf_deskew_ctrl u_ctrl (
    .clk(clk), .rst(rst), .arm_start(arm_start),
    .fill_ok(fill_ok_in), .marker(marker_in), .marker_kind(marker_kind_in),
    .parked(parked_in), .parked_kind(parked_kind_in), .leave(leave_in),
    .read(read), .hold(hold), .release_lane(release_lane), .skip(skip), .drop(drop),
    .in_step(in_step), .error_event(error_event)
  );

  // alignment: every lane consuming in step in a cycle sees the same word
  int misaligned = 0;
  int last_misaligned = 0;
  int errors_counted = 0;
  int holds_issued = 0;
  int releases = 0;
  always @(posedge clk) begin
    automatic int reference = -1;
    automatic logic bad = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (d1_valid[lane] && fold_enable[lane]) begin
        if (reference < 0) reference = d1_entry[lane].data;
        else if (d1_entry[lane].data != reference) bad = 1'b1;
      end
    end
    if (bad) begin
      misaligned++;
      last_misaligned = cycle;
    end
    if (error_event) errors_counted++;
    if (read) holds_issued += $countones(hold);
    releases += $countones(release_lane);
  end

  // loop timing: a report in the input register at t gives its hold in the output register at t+1
  logic [LANES-1:0] hold_due;
  always @(posedge clk) begin
    hold_due <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hold_due[lane] <= u_ctrl.hold_assign_nonzero[lane] && u_ctrl.read_next && u_ctrl.in_step_next[lane];
    end
    if ((hold_due & ~hold) != '0) begin
      $error("hold not in the output register the cycle after the window closed");
    end
  end

  task automatic run_until(int unsigned n);
    while (cycle < n) @(posedge clk);
  endtask

  int fails = 0;

  task automatic check(string phase, logic [LANES-1:0] want_in_step, int want_errors);
    $display("%s: cycle %0d in step %h errors %0d misaligned cycles %0d (last %0d) holds %0d releases %0d",
             phase, cycle, in_step, errors_counted, misaligned, last_misaligned, holds_issued, releases);
    if (in_step != want_in_step || errors_counted != want_errors || cycle - last_misaligned < 100 && misaligned != 0) begin
      $error("%s failed", phase);
      fails++;
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = (lane * 7) % 21;
      start_cycle[lane] = 0;
      delete_at[lane] = -1;
      insert_at[lane] = -1;
      mute_from[lane] = 0;
      mute_to[lane] = 0;
      word[lane] = 0;
    end
    inserted = '0;
    // drift: one lane loses a word, another repeats one
    delete_at[3] = 1203;
    insert_at[9] = 1350;
    // a late lane
    start_cycle[12] = 1800;
    skew[12] = 20;
    // a lane whose markers stop for a while
    mute_from[6] = 2500;
    mute_to[6] = 2600;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (30) @(posedge clk);
    arm_start <= 1'b1;
    @(posedge clk);
    arm_start <= 1'b0;

    run_until(1000);
    check("bootstrap", 16'hEFFF, 0);
    run_until(1800);
    check("drift", 16'hEFFF, 0);
    run_until(2400);
    check("late lane", 16'hFFFF, 0);
    run_until(3200);
    check("marker gap", 16'hFFFF, 1);

    if (fails == 0) $display("PASS tb_deskew_ctrl");
    else $error("FAIL tb_deskew_ctrl");
    $finish;
  end

endmodule
