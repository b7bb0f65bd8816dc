module scan_capture_tb
  import osf_pkg::*;
;

  logic scan_clk = 1'b0;
  logic functional_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_rvalid;
  logic [31:0] reg_rdata;
  logic [3:0] scan_out;
  logic ctl_busy;
  logic qrec_valid;
  quad_record_t qrec_data;
  logic [3:0] dsk_fill_ok;
  logic [3:0] dsk_marker;
  logic [3:0] dsk_marker_kind;
  logic [3:0] dsk_parked;
  logic [3:0] dsk_parked_kind;
  logic [3:0] dsk_leave;
  int errors = 0;

  // capture cycles: test_mode stays 1 so the roots keep scan_clk, scan_en is 0
  // and the functional clocks are still, so every edge comes from scan_clk
  always #5 scan_clk = ~scan_clk;

  osf_quad dut (
    .rxq_clk(functional_clk),
    .rxq_rst_n(rst_n),
    .core_clk(scan_clk),
    .core_rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b1),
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
    .ctl_arm(1'b0),
    .ctl_busy(ctl_busy),
    .qrec_valid(qrec_valid),
    .qrec_data(qrec_data),
    .qrec_ready(1'b0),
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

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles = 0;
    @(negedge scan_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge scan_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    read_data = 'x;
    if (!write) begin
      while (!reg_rvalid && cycles < 20) begin
        @(negedge scan_clk);
        cycles++;
      end
      if (!reg_rvalid) begin
        $display("FAIL no read response in capture mode (free-branch registers get no clock)");
        errors++;
      end
      read_data = reg_rdata;
    end
    repeat (4) @(negedge scan_clk);
  endtask

  initial begin
    logic [31:0] value;

    #2 rst_n = 1'b0;
    repeat (6) @(negedge scan_clk);
    rst_n = 1'b1;
    repeat (12) @(negedge scan_clk);

    // quad registers and their port registers sit on the free core branch
    access(1'b1, 8'h01, 32'h0000_7654, value);
    access(1'b0, 8'h01, '0, value);
    if (value[15:0] !== 16'h7654) begin
      $display("FAIL LANE_NUMBER reads %h after a write in capture cycles", value);
      errors++;
    end
    access(1'b1, 8'h00, 32'h0000_0005, value);
    access(1'b0, 8'h00, '0, value);
    if (value[3:0] !== 4'h5) begin
      $display("FAIL LANE_ENABLE reads %h after a write in capture cycles", value);
      errors++;
    end

    if (errors == 0)
      $display("PASS free-branch registers capture with test_mode 1 and scan_en 0");
    else
      $error("scan capture: %0d errors", errors);
    $finish;
  end

endmodule
