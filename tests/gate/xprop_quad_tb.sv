`timescale 1ns / 1ps

module xprop_quad_tb;

  localparam int SYNC_STAGES = 2;

  logic core_clk = 1'b0;
  logic rxq_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxq_rst_n = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic ctl_arm = 1'b0;
  logic reg_rvalid;
  logic [31:0] reg_rdata;
  logic ctl_busy;
  logic qrec_valid;
  logic [191:0] qrec_data;
  logic [3:0] dsk_fill_ok;
  logic [3:0] dsk_marker;
  logic [3:0] dsk_marker_kind;
  logic [3:0] dsk_parked;
  logic [3:0] dsk_parked_kind;
  logic [3:0] dsk_leave;
  logic [3:0] scan_out;
  logic checking = 1'b0;
  int errors = 0;
  int cycle = 0;
  int released = 0;
  int known_from = -1;

  // the recovered clock runs 0.6% slow against the core clock
  always #0.5 core_clk = ~core_clk;
  always #0.503 rxq_clk = ~rxq_clk;

  osf_quad dut (
    .rxq_clk(rxq_clk),
    .rxq_rst_n(rxq_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .pipe_rx_data('0),
    .pipe_rx_data_valid('0),
    .pipe_rx_start_block('0),
    .pipe_rx_sync_header('0),
    .pipe_rx_valid('0),
    .ts_value('0),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .ctl_arm(ctl_arm),
    .ctl_busy(ctl_busy),
    .qrec_valid(qrec_valid),
    .qrec_data(qrec_data),
    .qrec_ready(1'b1),
    .dsk_read(1'b0),
    .dsk_hold('0),
    .dsk_release('0),
    .dsk_skip('0),
    .dsk_drop('0),
    .dsk_fill_ok(dsk_fill_ok),
    .dsk_marker(dsk_marker),
    .dsk_marker_kind(dsk_marker_kind),
    .dsk_parked(dsk_parked),
    .dsk_parked_kind(dsk_parked_kind),
    .dsk_leave(dsk_leave)
  );

  // control outputs, checked at every falling core edge from the release of the core reset pin
  logic [26:0] control;
  assign control = {reg_rvalid, ctl_busy, qrec_valid, dsk_fill_ok, dsk_marker, dsk_marker_kind,
                    dsk_parked, dsk_parked_kind, dsk_leave};

  always @(negedge core_clk) begin
    cycle++;
    if ($isunknown(control))
      known_from = -1;
    else if (known_from < 0)
      known_from = cycle;
    if (checking && $isunknown(control)) begin
      if (errors < 10)
        $display("xprop: cycle %0d, unknown control output: reg_rvalid %b ctl_busy %b qrec_valid %b dsk_fill_ok %b dsk_marker %b dsk_marker_kind %b dsk_parked %b dsk_parked_kind %b dsk_leave %b",
                 cycle, reg_rvalid, ctl_busy, qrec_valid, dsk_fill_ok, dsk_marker, dsk_marker_kind,
                 dsk_parked, dsk_parked_kind, dsk_leave);
      errors++;
    end
  end

  initial begin
    logic [31:0] value = 'x;
    int wait_cycles = 0;

    // every register starts unknown, with both resets asserted
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = cycle;
    checking = 1'b1;
    repeat (4) @(negedge rxq_clk);
    rxq_rst_n = 1'b1;
    repeat (SYNC_STAGES + 1) @(negedge rxq_clk);

    // idle, then a register read
    repeat (32) @(negedge core_clk);
    reg_valid = 1'b1;
    reg_addr = 8'h00;
    @(negedge core_clk);
    reg_valid = 1'b0;
    while (reg_rvalid !== 1'b1 && wait_cycles < 8) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    value = reg_rdata;
    if (reg_rvalid !== 1'b1 || value[3:0] !== 4'hF) begin
      $display("xprop: LANE_ENABLE read gave rvalid %b data %h", reg_rvalid, value);
      errors++;
    end

    // armed with idle lanes, then disarmed until the quad is idle
    repeat (8) @(negedge core_clk);
    ctl_arm = 1'b1;
    repeat (64) @(negedge core_clk);
    ctl_arm = 1'b0;
    wait_cycles = 0;
    while (ctl_busy !== 1'b0 && wait_cycles < 256) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (ctl_busy !== 1'b0) begin
      $display("xprop: ctl_busy is %b 256 cycles after disarm", ctl_busy);
      errors++;
    end
    repeat (16) @(negedge core_clk);

    $display("xprop: checked reg_rvalid ctl_busy qrec_valid dsk_fill_ok dsk_marker dsk_marker_kind dsk_parked dsk_parked_kind dsk_leave");
    $display("xprop: unknown bits at the end, not checked: qrec_data %0d, reg_rdata %0d",
             $countbits(qrec_data, 1'bx, 1'bz), $countbits(reg_rdata, 1'bx, 1'bz));
    if (known_from < 0)
      $display("xprop: control still unknown at the end");
    else
      $display("xprop: control known from cycle %0d on, core reset pin released at cycle %0d", known_from, released);
    if (errors == 0)
      $display("PASS xprop osf_quad: no control output unknown after reset");
    else begin
      $display("FAIL xprop osf_quad: %0d errors", errors);
      $error("xprop osf_quad failed");
    end
    $finish;
  end

endmodule
