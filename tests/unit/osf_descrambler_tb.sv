module osf_descrambler_tb;
  import osf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [2:0] lane_number = 3'd0;
  logic restart = 1'b0;
  logic word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic block_start = 1'b0;
  logic [1:0] sync_header = '0;
  logic rx_valid = 1'b1;

  logic out_valid;
  logic [31:0] out_data;
  logic [31:0] out_raw;
  logic out_block_start;
  logic [1:0] out_sync_header;
  logic out_rx_valid;

  osf_descrambler dut (.*);

  always #1 clk = ~clk;

  // serial model of the transmitter's scrambler
  logic [22:0] tx_lfsr;
  int unsigned checked = 0;
  int unsigned failed = 0;
  int unsigned seed_value = 1;

  logic [31:0] expected [$];
  logic [31:0] raw_sent [$];

  function automatic logic [22:0] seed_of(input int lane);
    case (lane % 8)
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

  // one symbol through the serial scrambler, lsb first
  function automatic logic [7:0] scramble_symbol(input logic [7:0] symbol, input bit apply, input bit advance);
    logic [7:0] result;
    logic feedback;
    for (int b = 0; b < 8; b++) begin
      result[b] = apply ? symbol[b] ^ tx_lfsr[22] : symbol[b];
      if (advance) begin
        feedback = tx_lfsr[22];
        tx_lfsr = {tx_lfsr[21:0], feedback};
        if (feedback) tx_lfsr = tx_lfsr ^ 23'h210124;
      end
    end
    return result;
  endfunction

  function automatic int unsigned next_random();
    seed_value = seed_value * 1103515245 + 12345;
    return seed_value >> 8;
  endfunction

  task automatic send_word(input logic [31:0] raw, input logic [31:0] plain, input bit start, input logic [1:0] sync);
    while (next_random() % 9 == 0) begin
      word_valid <= 1'b0;
      word_data <= $urandom;
      block_start <= 1'b0;
      @(posedge clk);
    end
    word_valid <= 1'b1;
    word_data <= raw;
    block_start <= start;
    sync_header <= sync;
    expected.push_back(plain);
    raw_sent.push_back(raw);
    @(posedge clk);
    word_valid <= 1'b0;
    block_start <= 1'b0;
  endtask

  // block with plain symbols, scrambled by the rules of its type
  task automatic send_block(input logic [1:0] sync, input logic [7:0] symbols [16]);
    logic [7:0] raw [16];
    bit apply;
    bit advance;
    logic [7:0] first;
    first = symbols[0];
    for (int s = 0; s < 16; s++) begin
      if (sync != SYNC_OS) begin
        apply = 1'b1;
        advance = 1'b1;
      end else if (first == SYM_TS1 || first == SYM_TS2) begin
        apply = (s != 0);
        advance = 1'b1;
      end else begin
        apply = 1'b0;
        advance = 1'b1;
      end
      raw[s] = scramble_symbol(symbols[s], apply, advance);
    end
    if (sync == SYNC_OS && first == SYM_EIEOS)
      tx_lfsr = seed_of(int'(lane_number));
    for (int w = 0; w < 4; w++)
      send_word({raw[4*w+3], raw[4*w+2], raw[4*w+1], raw[4*w]},
                {symbols[4*w+3], symbols[4*w+2], symbols[4*w+1], symbols[4*w]}, w == 0, sync);
  endtask

  task automatic send_data_block();
    logic [7:0] symbols [16];
    for (int s = 0; s < 16; s++) symbols[s] = 8'(next_random());
    send_block(SYNC_DATA, symbols);
  endtask

  task automatic send_os_block(input logic [7:0] first);
    logic [7:0] symbols [16];
    for (int s = 0; s < 16; s++) symbols[s] = 8'(next_random());
    symbols[0] = first;
    send_block(SYNC_OS, symbols);
  endtask

  // skp of 1 to 5 skp words; the end word carries new_state, which the transmitter then uses
  task automatic send_skp(input int skp_words, input logic [22:0] new_state, input bit control);
    logic [31:0] word;
    for (int w = 0; w < skp_words; w++)
      send_word(32'hAAAAAAAA, 32'hAAAAAAAA, w == 0, SYNC_OS);
    word = {new_state[7:0], new_state[15:8], ^new_state, new_state[22:16], control ? SYM_SKP_END_CTL : SYM_SKP_END};
    send_word(word, word, 1'b0, SYNC_OS);
    if (!control)
      tx_lfsr = new_state;
  endtask

  task automatic do_restart(input int lane);
    @(posedge clk);
    lane_number <= 3'(lane);
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    tx_lfsr = seed_of(lane);
    repeat (2) @(posedge clk);
  endtask

  // checker
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected output word %h", out_data);
        failed++;
      end else begin
        logic [31:0] want;
        logic [31:0] want_raw;
        want = expected.pop_front();
        want_raw = raw_sent.pop_front();
        checked++;
        if (out_data !== want || out_raw !== want_raw) begin
          $error("word %0d: data %h raw %h, expected %h raw %h", checked, out_data, out_raw, want, want_raw);
          failed++;
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      do_restart(lane);
      repeat (3) send_data_block();
      send_os_block(SYM_TS1);
      send_os_block(SYM_TS2);
      send_data_block();
      send_skp(2 + lane % 4, tx_lfsr, 1'b0);
      send_data_block();
      send_skp(1, 23'h5A5A5A ^ 23'(lane), 1'b0);
      send_os_block(SYM_TS1);
      send_data_block();
      send_os_block(SYM_EIEOS);
      send_os_block(SYM_TS1);
      send_os_block(SYM_EIEOS);
      send_os_block(SYM_EIEOS);
      send_data_block();
      send_skp(3, 23'h123456, 1'b1);
      send_data_block();
      send_os_block(SYM_EIOS);
      send_os_block(SYM_SDS);
      send_os_block(8'h55);
      send_data_block();
    end
    // random mix
    do_restart(5);
    for (int n = 0; n < 400; n++) begin
      case (next_random() % 6)
        0, 1: send_data_block();
        2: send_os_block(SYM_TS1);
        3: send_os_block(SYM_EIEOS);
        4: send_skp(1 + next_random() % 5, 23'(next_random()), 1'b0);
        default: send_os_block(8'h80 | 8'(next_random()));
      endcase
    end
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d words not seen", expected.size());
      failed++;
    end
    $display("osf_descrambler_tb: %0d words checked", checked);
    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
