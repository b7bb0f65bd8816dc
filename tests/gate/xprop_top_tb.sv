`timescale 1ns / 1ps

module xprop_top_tb;

  localparam int SYNC_STAGES = 2;
  localparam logic [31:0] ID_VALUE = 32'h05F0_0001;

  logic core_clk = 1'b0;
  logic [3:0] rxq_clk = '0;
  logic core_rst_n = 1'b0;
  logic [3:0] rxq_rst_n = '0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_ready;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [63:0] rec_header;
  logic [511:0] rec_payload;
  logic [15:0] scan_out;
  logic checking = 1'b0;
  int errors = 0;
  int cycle = 0;
  int released = 0;
  int known_from = -1;

  // each recovered clock runs a little slow against the core clock, and no two alike
  always #0.5 core_clk = ~core_clk;
  always #0.501 rxq_clk[0] = ~rxq_clk[0];
  always #0.502 rxq_clk[1] = ~rxq_clk[1];
  always #0.503 rxq_clk[2] = ~rxq_clk[2];
  always #0.504 rxq_clk[3] = ~rxq_clk[3];

  osf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .rxq_clk_0(rxq_clk[0]),
    .rxq_rst_n_0(rxq_rst_n[0]),
    .pipe_rx_data_0('0),
    .pipe_rx_data_valid_0('0),
    .pipe_rx_start_block_0('0),
    .pipe_rx_sync_header_0('0),
    .pipe_rx_valid_0('0),
    .rxq_clk_1(rxq_clk[1]),
    .rxq_rst_n_1(rxq_rst_n[1]),
    .pipe_rx_data_1('0),
    .pipe_rx_data_valid_1('0),
    .pipe_rx_start_block_1('0),
    .pipe_rx_sync_header_1('0),
    .pipe_rx_valid_1('0),
    .rxq_clk_2(rxq_clk[2]),
    .rxq_rst_n_2(rxq_rst_n[2]),
    .pipe_rx_data_2('0),
    .pipe_rx_data_valid_2('0),
    .pipe_rx_start_block_2('0),
    .pipe_rx_sync_header_2('0),
    .pipe_rx_valid_2('0),
    .rxq_clk_3(rxq_clk[3]),
    .rxq_rst_n_3(rxq_rst_n[3]),
    .pipe_rx_data_3('0),
    .pipe_rx_data_valid_3('0),
    .pipe_rx_start_block_3('0),
    .pipe_rx_sync_header_3('0),
    .pipe_rx_valid_3('0),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_header(rec_header),
    .rec_payload(rec_payload)
  );

  // control outputs of the top, and the control ports of every quad as placed
  logic [1:0] top_control;
  logic [3:0][26:0] quad_control;
  logic [3:0][14:0] quad_request;
  assign top_control = {cfg_ready, rec_valid};

  `define QUAD_PORTS(index, quad) \
    assign quad_control[index] = {quad.reg_rvalid, quad.ctl_busy, quad.qrec_valid, quad.dsk_fill_ok, \
                                  quad.dsk_marker, quad.dsk_marker_kind, quad.dsk_parked, \
                                  quad.dsk_parked_kind, quad.dsk_leave}; \
    assign quad_request[index] = {quad.reg_valid, quad.reg_write, quad.ctl_arm, quad.qrec_ready, \
                                  quad.dsk_read, quad.dsk_hold, quad.dsk_release, quad.dsk_drop};

  `QUAD_PORTS(0, dut.u_quad0)
  `QUAD_PORTS(1, dut.u_quad1)
  `QUAD_PORTS(2, dut.u_quad2)
  `QUAD_PORTS(3, dut.u_quad3)

  always @(negedge core_clk) begin
    cycle++;
    if ($isunknown(top_control) || $isunknown(quad_control) || $isunknown(quad_request))
      known_from = -1;
    else if (known_from < 0)
      known_from = cycle;
    if (checking && ($isunknown(top_control) || $isunknown(quad_control) || $isunknown(quad_request))) begin
      if (errors < 10)
        $display("xprop: cycle %0d, unknown control: cfg_ready %b rec_valid %b, quad outputs %b, quad inputs %b",
                 cycle, cfg_ready, rec_valid, quad_control, quad_request);
      errors++;
    end
  end

  // called at a falling edge; cfg_ready seen there means the next rising edge transfers
  task automatic send(logic [31:0] word);
    int wait_cycles = 0;
    cfg_valid = 1'b1;
    cfg_data = word;
    while (cfg_ready !== 1'b1 && wait_cycles < 64) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    if (wait_cycles == 64) begin
      $display("xprop: configuration word %h not accepted", word);
      errors++;
    end
  endtask

  initial begin
    int wait_cycles = 0;
    logic [31:0] value = 'x;

    // every register starts unknown, with all resets asserted
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = cycle;
    checking = 1'b1;
    repeat (4) @(negedge core_clk);
    rxq_rst_n = '1;
    repeat (SYNC_STAGES + 2) @(negedge core_clk);

    // idle, then a read of ID
    repeat (32) @(negedge core_clk);
    send(32'h8000_0007);
    while (!(rec_valid === 1'b1 && rec_header[63:48] === 16'h0) && wait_cycles < 64) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    value = rec_payload[31:0];
    if (value !== ID_VALUE) begin
      $display("xprop: ID read gave %h", value);
      errors++;
    end

    // armed with idle lanes, then disarmed until the top is idle
    @(negedge core_clk);
    send(32'h4000_0000);
    send(32'h0000_0001);
    repeat (64) @(negedge core_clk);
    send(32'h4000_0000);
    send(32'h0000_0000);
    repeat (128) @(negedge core_clk);
    send(32'h8000_0001);
    wait_cycles = 0;
    while (!(rec_valid === 1'b1 && rec_header[63:48] === 16'h0) && wait_cycles < 64) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    value = rec_payload[31:0];
    if (value[1:0] !== 2'b00) begin
      $display("xprop: STATUS after disarm reads %h", value);
      errors++;
    end
    repeat (16) @(negedge core_clk);

    $display("xprop: checked cfg_ready rec_valid, and at each quad's pins reg_rvalid ctl_busy qrec_valid dsk_fill_ok dsk_marker dsk_marker_kind dsk_parked dsk_parked_kind dsk_leave reg_valid reg_write ctl_arm qrec_ready dsk_read dsk_hold dsk_release dsk_drop");
    $display("xprop: unknown bits at the end, not checked: rec_header %0d, rec_payload %0d",
             $countbits(rec_header, 1'bx, 1'bz), $countbits(rec_payload, 1'bx, 1'bz));
    if (known_from < 0)
      $display("xprop: control still unknown at the end");
    else
      $display("xprop: control known from cycle %0d on, core reset pin released at cycle %0d", known_from, released);
    if (errors == 0)
      $display("PASS xprop osf_top: no control output unknown after reset");
    else begin
      $display("FAIL xprop osf_top: %0d errors", errors);
      $error("xprop osf_top failed");
    end
    $finish;
  end

endmodule
