`timescale 1ns / 1ps

module powerup_top_tb;

  localparam int RESET_CYCLES = 8;

  logic core_clk = 1'b0;
  logic [3:0] rxq_clk = '0;
  logic core_rst_n = 1'b1;
  logic [3:0] rxq_rst_n = '1;
  logic cfg_ready;
  logic rec_valid;
  logic [63:0] rec_header;
  logic [511:0] rec_payload;
  logic [15:0] scan_out;
  int errors = 0;

  // the first core_clk edge comes 1 ns after core_rst_n falls
  initial begin
    #1.1;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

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
    .cfg_valid(1'b0),
    .cfg_ready(cfg_ready),
    .cfg_data(32'b0),
    .rec_valid(rec_valid),
    .rec_ready(1'b0),
    .rec_header(rec_header),
    .rec_payload(rec_payload)
  );

  // Every register starts at the simulator's random value. The start state that the first
  // reset edge must clear through a closed gated branch is printed, so that a run of seeds can
  // show that it was reached.
  initial begin
    #0.05;
    $display("powerup: start rec_valid %b gate_enable %b", rec_valid, dut.gate_enable);
    #0.05;
    core_rst_n = 1'b0;
    rxq_rst_n = '0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (rec_valid !== 1'b0 || cfg_ready !== 1'b0) begin
        $display("FAIL powerup: rec_valid %b cfg_ready %b after reset edge %0d", rec_valid, cfg_ready, cycle);
        errors++;
      end
    end
    if (errors == 0) $display("PASS powerup: rec_valid and cfg_ready 0 from the first reset edge");
    $finish;
  end

endmodule
