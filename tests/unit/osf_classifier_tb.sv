module osf_classifier_tb;
  import osf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic restart = 1'b0;
  logic word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic [31:0] word_raw = '0;
  logic block_start = 1'b0;
  logic [1:0] sync_header = '0;
  logic rx_valid = 1'b1;

  logic entry_valid;
  buffer_entry_t entry;
  logic rx_valid_out;

  osf_classifier dut (.*);

  always #1 clk = ~clk;

  buffer_entry_t expected [$];
  int unsigned checked = 0;
  int unsigned failed = 0;
  int unsigned seed_value = 7;

  // previous block for the marker: 0 none, 1 skp, 2 eieos
  int previous = 0;

  function automatic int unsigned next_random();
    seed_value = seed_value * 1103515245 + 12345;
    return seed_value >> 8;
  endfunction

  function automatic block_type_t type_of(input logic [1:0] sync, input logic [7:0] first);
    if (sync == SYNC_DATA) return BLOCK_DATA;
    if (sync != SYNC_OS) return BLOCK_BAD;
    case (first)
      SYM_TS1: return BLOCK_TS1;
      SYM_TS2: return BLOCK_TS2;
      SYM_SKP: return BLOCK_SKP;
      SYM_EIOS: return BLOCK_EIOS;
      SYM_EIEOS: return BLOCK_EIEOS;
      SYM_SDS: return BLOCK_SDS;
      default: return BLOCK_OTHER_OS;
    endcase
  endfunction

  task automatic send_word(input logic [31:0] data, input logic [31:0] raw, input bit start, input logic [1:0] sync, input buffer_entry_t want);
    while (next_random() % 7 == 0) begin
      word_valid <= 1'b0;
      block_start <= 1'b0;
      word_raw <= 32'hE1E1E1E1;
      @(posedge clk);
    end
    word_valid <= 1'b1;
    word_data <= data;
    word_raw <= raw;
    block_start <= start;
    sync_header <= start ? sync : 2'(next_random());
    expected.push_back(want);
    @(posedge clk);
    word_valid <= 1'b0;
    block_start <= 1'b0;
  endtask

  // words: full length unless cut; symbols of word 0 and all data given per word
  task automatic send_block(input logic [1:0] sync, input logic [31:0] data [], input int length);
    block_type_t kind;
    logic [7:0] info;
    buffer_entry_t want;
    logic [31:0] raw;
    bit all_zero;
    kind = type_of(sync, data[0][7:0]);
    info = (kind == BLOCK_OTHER_OS) ? data[0][7:0] : 8'h00;
    all_zero = 1'b1;
    for (int w = 0; w < data.size(); w++) all_zero &= (data[w] == 0);
    for (int w = 0; w < length; w++) begin
      if ((kind == BLOCK_TS1 || kind == BLOCK_TS2) && w == 1) info = data[1][7:0];
      want = '0;
      want.data = data[w];
      want.sync_header = sync;
      want.block_start = (w == 0);
      want.block_end = (w == data.size() - 1);
      want.block_type = kind;
      if (kind == BLOCK_DATA && want.block_end && all_zero) want.block_type = BLOCK_IDLE;
      want.info = info;
      if (w == 0 && kind != BLOCK_SKP && kind != BLOCK_EIEOS && previous != 0) begin
        want.marker = 1'b1;
        want.marker_kind = (previous == 2);
      end
      // raw equals data for ordered sets; data blocks see scrambled raw words
      raw = (sync == SYNC_DATA) ? next_random() : data[w];
      if (w == 0 && sync == SYNC_DATA) raw[7:0] = 8'hAA;
      send_word(data[w], raw, w == 0, sync, want);
    end
    if (kind == BLOCK_SKP) previous = 1;
    else if (kind == BLOCK_EIEOS) previous = 2;
    else previous = 0;
  endtask

  task automatic data_block(input bit idle, input int length = 4);
    logic [31:0] data [];
    data = new[4];
    for (int w = 0; w < 4; w++) data[w] = idle ? 32'h0 : next_random();
    if (!idle && next_random() % 2 == 0) begin
      for (int w = 0; w < 4; w++) data[w] = 0;
      data[next_random() % 4][next_random() % 32] = 1'b1;
    end
    send_block(SYNC_DATA, data, length);
  endtask

  task automatic os_block(input logic [7:0] first, input logic [1:0] sync = SYNC_OS, input int length = 4);
    logic [31:0] data [];
    data = new[4];
    for (int w = 0; w < 4; w++) data[w] = next_random();
    data[0][7:0] = (first == SYM_SKP) ? 8'hAB : first;
    for (int w = 1; w < 4; w++) if (data[w][7:0] == SYM_SKP_END || data[w][7:0] == SYM_SKP_END_CTL) data[w][7:0] = 8'h11;
    send_block(sync, data, length);
  endtask

  task automatic skp_block(input int words, input bit control, input int length = 0);
    logic [31:0] data [];
    data = new[words];
    for (int w = 0; w < words - 1; w++) data[w] = 32'hAAAAAAAA;
    data[words-1] = {8'h12, 8'h34, 8'h56, control ? SYM_SKP_END_CTL : SYM_SKP_END};
    send_block(SYNC_OS, data, length == 0 ? words : length);
  endtask

  always @(posedge clk) begin
    if (!rst && entry_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected entry %h", entry);
        failed++;
      end else begin
        buffer_entry_t want;
        want = expected.pop_front();
        checked++;
        if (entry !== want) begin
          $error("entry %0d: %h, expected %h", checked, entry, want);
          failed++;
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // types
    data_block(0);
    data_block(1);
    os_block(SYM_TS1);
    os_block(SYM_TS2);
    os_block(SYM_EIOS);
    os_block(SYM_SDS);
    os_block(8'h4B);
    os_block(8'h1E, 2'b00);
    os_block(8'h2D, 2'b11);

    // markers after skp and after an eieos pair
    skp_block(2, 0);
    data_block(1);
    skp_block(6, 0);
    skp_block(3, 1);
    os_block(SYM_SDS);
    os_block(SYM_EIEOS);
    os_block(SYM_EIEOS);
    os_block(SYM_TS1);
    os_block(SYM_EIEOS);
    skp_block(4, 0);
    os_block(SYM_TS2);
    skp_block(2, 0);
    os_block(SYM_EIEOS);
    data_block(0);

    // cut blocks
    os_block(SYM_TS1, SYNC_OS, 2);
    data_block(1, 3);
    skp_block(4, 0, 2);
    data_block(1);

    // restart clears the pending marker
    skp_block(2, 0);
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    @(posedge clk);
    previous = 0;
    data_block(0);

    // random mix
    for (int n = 0; n < 2000; n++) begin
      case (next_random() % 8)
        0: data_block(0);
        1: data_block(1);
        2: os_block(SYM_TS1);
        3: os_block(SYM_EIEOS);
        4: skp_block(2 + next_random() % 5, next_random() % 2);
        5: os_block(8'h80 | 8'(next_random()), 2'(next_random()));
        6: data_block(next_random() % 2, 1 + next_random() % 3);
        default: os_block(SYM_TS2, SYNC_OS, 1 + next_random() % 4);
      endcase
    end

    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d entries not seen", expected.size());
      failed++;
    end
    $display("osf_classifier_tb: %0d entries checked", checked);
    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
