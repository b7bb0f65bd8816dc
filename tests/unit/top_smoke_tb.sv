`timescale 1ns / 1ps

module top_smoke_tb;
  import osf_pkg::*;

  localparam logic [31:0] SCRATCH_VALUE = 32'hA5C3_1234;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] rxq_clk = '0;
  logic [3:0] rxq_rst_n = '1;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic cfg_valid = 1'b0;
  logic cfg_ready;
  logic [31:0] cfg_data = '0;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [63:0] rec_header;
  logic [511:0] rec_payload;

  int passed = 0;
  int failed = 0;

  always #0.5 core_clk = !core_clk;
  always #0.5 rxq_clk = ~rxq_clk;

  osf_top u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // one word on the stream, driven after the falling edge
  task automatic send_word(input logic [31:0] word);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_data = word;
    @(posedge core_clk);
    while (!cfg_ready)
      @(posedge core_clk);
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send_word({CFG_OP_WRITE, 14'b0, address});
    send_word(value);
  endtask

  // read and wait for the response beat
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output logic error);
    int cycles = 0;
    send_word({CFG_OP_READ, 14'b0, address});
    @(posedge core_clk);
    while (!(rec_valid && rec_ready && rec_header[63:48] == '0) && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 100) begin
      $error("no response to read of %h", address);
      failed++;
    end
    if (rec_payload[47:32] != address || rec_payload[511:49] != '0) begin
      $error("response to %h carries address %h", address, rec_payload[47:32]);
      failed++;
    end
    value = rec_payload[31:0];
    error = rec_payload[48];
  endtask

  task automatic check(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value === expected)
      passed++;
    else begin
      $error("%s read %h, expected %h", name, value, expected);
      failed++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic error;

    // reset by a falling edge, so that the reset synchronizers are set before the first clock edge
    #0.1;
    core_rst_n = 1'b0;
    rxq_rst_n = '0;
    repeat (10)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rxq_rst_n = '1;
    @(posedge core_clk);
    if (cfg_ready) begin
      $error("cfg_ready high in the first cycle after reset");
      failed++;
    end
    repeat (5)
      @(posedge core_clk);

    write_register(16'h0006, SCRATCH_VALUE);
    read_register(16'h0006, value, error);
    check("SCRATCH", value, SCRATCH_VALUE);
    check("SCRATCH error", 32'(error), 32'd0);

    read_register(16'h0007, value, error);
    check("ID", value, 32'h05F0_0001);

    read_register(16'h1201, value, error);
    check("quad 2 LANE_NUMBER", value, 32'h0000_3210);

    write_register(16'h1300, 32'h0000_0005);
    read_register(16'h1300, value, error);
    check("quad 3 LANE_ENABLE", value, 32'h0000_0005);

    read_register(16'h0208, value, error);
    check("unmapped data", value, 32'd0);
    check("unmapped error", 32'(error), 32'd1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "timeout");
  end

endmodule
