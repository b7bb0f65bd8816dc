`timescale 1ns / 1ps

module top_traffic_tb;
  import osf_pkg::*;

  localparam int OTHER_BLOCKS = 20;
  localparam logic [7:0] OTHER_SYMBOL = 8'h55;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] rxq_clk = '0;
  logic [3:0] rxq_rst_n = '1;
  logic [15:0] scan_out;

  logic [3:0][127:0] pipe_data = '0;
  logic [3:0][3:0] pipe_data_valid = '0;
  logic [3:0][3:0] pipe_start_block = '0;
  logic [3:0][7:0] pipe_sync_header = '0;
  logic [3:0][3:0] pipe_valid = '0;

  logic cfg_valid = 1'b0;
  logic cfg_ready;
  logic [31:0] cfg_data = '0;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [63:0] rec_header;
  logic [511:0] rec_payload;

  int passed = 0;
  int failed = 0;
  int record_beats = 0;
  int lane_records [LANES];
  int eieos_runs = 0;
  int other_runs = 0;
  int bad_counts = 0;
  logic disarmed = 1'b0;
  int word_index = 0;
  int block_index = 0;

  always #0.5 core_clk = !core_clk;
  always #0.5 rxq_clk = ~rxq_clk;

  osf_top u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .rxq_clk_0(rxq_clk[0]),
    .rxq_rst_n_0(rxq_rst_n[0]),
    .pipe_rx_data_0(pipe_data[0]),
    .pipe_rx_data_valid_0(pipe_data_valid[0]),
    .pipe_rx_start_block_0(pipe_start_block[0]),
    .pipe_rx_sync_header_0(pipe_sync_header[0]),
    .pipe_rx_valid_0(pipe_valid[0]),
    .rxq_clk_1(rxq_clk[1]),
    .rxq_rst_n_1(rxq_rst_n[1]),
    .pipe_rx_data_1(pipe_data[1]),
    .pipe_rx_data_valid_1(pipe_data_valid[1]),
    .pipe_rx_start_block_1(pipe_start_block[1]),
    .pipe_rx_sync_header_1(pipe_sync_header[1]),
    .pipe_rx_valid_1(pipe_valid[1]),
    .rxq_clk_2(rxq_clk[2]),
    .rxq_rst_n_2(rxq_rst_n[2]),
    .pipe_rx_data_2(pipe_data[2]),
    .pipe_rx_data_valid_2(pipe_data_valid[2]),
    .pipe_rx_start_block_2(pipe_start_block[2]),
    .pipe_rx_sync_header_2(pipe_sync_header[2]),
    .pipe_rx_valid_2(pipe_valid[2]),
    .rxq_clk_3(rxq_clk[3]),
    .rxq_rst_n_3(rxq_rst_n[3]),
    .pipe_rx_data_3(pipe_data[3]),
    .pipe_rx_data_valid_3(pipe_data_valid[3]),
    .pipe_rx_start_block_3(pipe_start_block[3]),
    .pipe_rx_sync_header_3(pipe_sync_header[3]),
    .pipe_rx_valid_3(pipe_valid[3]),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_header(rec_header),
    .rec_payload(rec_payload)
  );

  // EIEOS then OTHER_BLOCKS ordered sets, the same on every lane
  always @(negedge rxq_clk[0]) begin
    logic eieos;
    logic [31:0] word;
    eieos = (block_index == 0);
    word = eieos ? 32'hFF00_FF00 : {4{OTHER_SYMBOL}};
    for (int quad = 0; quad < QUADS; quad++) begin
      pipe_valid[quad] <= '1;
      pipe_data_valid[quad] <= '1;
      pipe_start_block[quad] <= (word_index == 0) ? '1 : '0;
      pipe_sync_header[quad] <= {4{SYNC_OS}};
      pipe_data[quad] <= {4{word}};
    end
    word_index <= (word_index + 1) % 4;
    if (word_index == 3)
      block_index <= (block_index + 1) % (OTHER_BLOCKS + 1);
  end

  // output beats
  always @(posedge core_clk)
    if (core_rst_n && rec_valid && rec_ready && rec_header[63:48] != '0) begin
      record_beats++;
      for (int lane = 0; lane < LANES; lane++)
        if (rec_header[48 + lane]) begin
          lane_record_t record;
          record = rec_payload[32*lane +: 32];
          lane_records[lane]++;
          if (record.block_type == BLOCK_EIEOS)
            eieos_runs++;
          else if (record.block_type == BLOCK_OTHER_OS && record.info == OTHER_SYMBOL) begin
            other_runs++;
            // the run cut by the disarm is shorter
            if (record.count != 16'(OTHER_BLOCKS) && record.flags == '0 && !disarmed)
              bad_counts++;
          end
        end
    end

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

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    send_word({CFG_OP_READ, 14'b0, address});
    @(posedge core_clk);
    while (!(rec_valid && rec_ready && rec_header[63:48] == '0))
      @(posedge core_clk);
    value = rec_payload[31:0];
  endtask

  task automatic check(input string name, input logic pass);
    if (pass)
      passed++;
    else begin
      $error("%s", name);
      failed++;
    end
  endtask

  initial begin
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++)
      lane_records[lane] = 0;

    // reset by a falling edge, so that the reset synchronizers are set before the first clock edge
    #0.1;
    core_rst_n = 1'b0;
    rxq_rst_n = '0;
    repeat (10)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rxq_rst_n = '1;
    repeat (100)
      @(posedge core_clk);

    read_register(16'h0001, value);
    check("idle after reset", value[1] == 1'b0);

    write_register(16'h0000, 32'h1);
    repeat (3000)
      @(posedge core_clk);

    read_register(16'h0002, value);
    check($sformatf("all lanes in step, LANE_IN_STEP %h", value), value[15:0] == 16'hFFFF);
    read_register(16'h1002, value);
    check($sformatf("quad 0 LANE_STATUS %h", value), value[3:0] == 4'hF);

    disarmed = 1'b1;
    write_register(16'h0000, 32'h0);
    repeat (500)
      @(posedge core_clk);
    read_register(16'h0001, value);
    check($sformatf("idle after disarm, STATUS %h", value), value[1:0] == 2'b00);

    for (int lane = 0; lane < LANES; lane++)
      check($sformatf("lane %0d records %0d", lane, lane_records[lane]), lane_records[lane] > 10);
    check($sformatf("other runs %0d with %0d bad counts", other_runs, bad_counts), other_runs > 0 && bad_counts == 0);
    $display("beats %0d, eieos runs %0d, other runs %0d", record_beats, eieos_runs, other_runs);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "timeout");
  end

endmodule
