module osf_run_folder_tb;
  import osf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [TS_BITS-1:0] ts = '0;
  logic d1_valid = 1'b0;
  buffer_entry_t d1_entry = '0;
  logic fold_enable = 1'b0;
  logic join_start = 1'b0;
  logic loss = 1'b0;
  logic fifo_full = 1'b0;

  logic record_valid;
  lane_record_t record;
  logic [TS_BITS-1:0] record_ts;
  logic run_open;
  logic record_dropped;
  logic word_discarded;

  osf_run_folder dut (.*);

  always #1 clk = ~clk;

  always @(posedge clk) ts <= ts + 1;

  typedef struct {
    lane_record_t record;
    logic [TS_BITS-1:0] start;
  } expected_t;

  expected_t expected [$];
  expected_t seen [$];
  int unsigned checked = 0;
  int unsigned failed = 0;
  int unsigned drops = 0;
  int unsigned discards = 0;
  int unsigned seed_value = 3;

  localparam logic [3:0] LOSS = 4'b0001;
  localparam logic [3:0] SATURATED = 4'b0010;
  localparam logic [3:0] JOIN = 4'b0100;
  localparam logic [3:0] ERROR = 4'b1000;

  function automatic int unsigned next_random();
    seed_value = seed_value * 1103515245 + 12345;
    return seed_value >> 8;
  endfunction

  task automatic expect_record(input logic [3:0] kind, input logic [3:0] flags, input int count, input logic [7:0] info, input logic [TS_BITS-1:0] start);
    expected_t item;
    item.record.block_type = kind;
    item.record.flags = flags;
    item.record.count = 16'(count);
    item.record.info = info;
    item.start = start;
    expected.push_back(item);
  endtask

  task automatic drive(input buffer_entry_t value);
    d1_valid = 1'b1;
    d1_entry = value;
    @(negedge clk);
    d1_valid = 1'b0;
    d1_entry = '0;
  endtask

  // one block; content selects symbols 1 to 13, symbols 14 and 15 are random
  task automatic block(input block_type_t kind, input logic [7:0] info, input int content, input int length,
                       output logic [TS_BITS-1:0] start, input int lost_word = -1);
    buffer_entry_t value;
    logic [7:0] symbols [16];
    for (int s = 0; s < 16; s++) symbols[s] = 8'(content * 31 + s * 7);
    symbols[14] = 8'(next_random());
    symbols[15] = 8'(next_random());
    symbols[0] = 8'h1E;
    for (int w = 0; w < length; w++) begin
      if (next_random() % 5 == 0) @(negedge clk);
      value = '0;
      value.data = {symbols[4*w+3], symbols[4*w+2], symbols[4*w+1], symbols[4*w]};
      value.sync_header = SYNC_OS;
      value.block_start = (w == 0);
      value.block_end = (w == 3);
      value.block_type = kind;
      value.info = info;
      value.lost = (w == lost_word);
      if (w == 0) start = ts;
      drive(value);
    end
  endtask

  task automatic stop_entry();
    buffer_entry_t value;
    value = '0;
    value.stop = 1'b1;
    drive(value);
  endtask

  // records emitted so far against those expected
  task automatic settle();
    expected_t want;
    expected_t got;
    repeat (4) @(negedge clk);
    if (run_open) begin
      $error("run still open");
      failed++;
    end
    while (expected.size() != 0 || seen.size() != 0) begin
      checked++;
      if (expected.size() == 0) begin
        got = seen.pop_front();
        $error("unexpected record %h at %0d", got.record, got.start);
        failed++;
      end else if (seen.size() == 0) begin
        want = expected.pop_front();
        $error("missing record %h at %0d", want.record, want.start);
        failed++;
      end else begin
        got = seen.pop_front();
        want = expected.pop_front();
        if (got.record !== want.record || got.start !== want.start) begin
          $error("record %0d: %h at %0d, expected %h at %0d", checked, got.record, got.start, want.record, want.start);
          failed++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && word_discarded) discards++;
    if (!rst && record_dropped) drops++;
    if (!rst && record_valid && !fifo_full) begin
      expected_t item;
      item.record = record;
      item.start = record_ts;
      seen.push_back(item);
    end
  end

  logic [TS_BITS-1:0] t0, t1, t2;

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    fold_enable = 1'b1;

    // join, discards before the first start
    join_start = 1'b1;
    d1_valid = 1'b1;
    d1_entry = '{data: 32'h1, block_type: BLOCK_DATA, default: '0};
    @(negedge clk);
    join_start = 1'b0;
    drive('{data: 32'h2, block_type: BLOCK_DATA, default: '0});
    if (discards != 2) begin
      @(negedge clk);
      if (discards != 2) begin
        $error("discards %0d, expected 2", discards);
        failed++;
      end
    end
    block(BLOCK_TS1, 8'h04, 1, 4, t0);
    block(BLOCK_TS1, 8'h04, 1, 4, t1);
    block(BLOCK_TS1, 8'h04, 1, 4, t1);
    stop_entry();
    expect_record(BLOCK_TS1, JOIN, 3, 8'h04, t0);
    settle();

    // content change in the middle of a run
    block(BLOCK_TS1, 8'h04, 1, 4, t0);
    block(BLOCK_TS1, 8'h04, 1, 4, t2);
    block(BLOCK_TS1, 8'h04, 1, 4, t2);
    block(BLOCK_TS1, 8'h04, 2, 4, t1);
    block(BLOCK_TS1, 8'h04, 2, 4, t2);
    stop_entry();
    expect_record(BLOCK_TS1, 4'b0, 3, 8'h04, t0);
    expect_record(BLOCK_TS1, 4'b0, 2, 8'h04, t1);
    settle();

    // type and information changes
    block(BLOCK_TS1, 8'h04, 1, 4, t0);
    block(BLOCK_TS1, 8'h04, 1, 4, t2);
    block(BLOCK_TS2, 8'h04, 1, 4, t1);
    block(BLOCK_TS2, 8'h04, 1, 4, t2);
    expect_record(BLOCK_TS1, 4'b0, 2, 8'h04, t0);
    block(BLOCK_TS2, 8'h05, 1, 4, t0);
    expect_record(BLOCK_TS2, 4'b0, 2, 8'h04, t1);
    block(BLOCK_IDLE, 8'h00, 3, 4, t1);
    expect_record(BLOCK_TS2, 4'b0, 1, 8'h05, t0);
    block(BLOCK_IDLE, 8'h00, 4, 4, t2);
    block(BLOCK_IDLE, 8'h00, 5, 4, t2);
    stop_entry();
    expect_record(BLOCK_IDLE, 4'b0, 3, 8'h00, t1);
    settle();

    // a cut block and a stop inside a block
    block(BLOCK_IDLE, 8'h00, 0, 4, t0);
    block(BLOCK_IDLE, 8'h00, 0, 4, t2);
    block(BLOCK_DATA, 8'h00, 0, 3, t1);
    expect_record(BLOCK_IDLE, 4'b0, 2, 8'h00, t0);
    block(BLOCK_DATA, 8'h00, 0, 4, t2);
    block(BLOCK_DATA, 8'h00, 0, 2, t2);
    stop_entry();
    expect_record(BLOCK_DATA, ERROR, 3, 8'h00, t1);
    settle();

    // loss event drops the partial block
    block(BLOCK_DATA, 8'h00, 0, 4, t0);
    block(BLOCK_DATA, 8'h00, 0, 4, t2);
    block(BLOCK_DATA, 8'h00, 0, 2, t2);
    loss = 1'b1;
    @(negedge clk);
    loss = 1'b0;
    expect_record(BLOCK_DATA, LOSS, 2, 8'h00, t0);
    settle();

    // lost entry
    block(BLOCK_DATA, 8'h00, 0, 4, t0);
    block(BLOCK_DATA, 8'h00, 0, 4, t2, 2);
    block(BLOCK_DATA, 8'h00, 0, 4, t2);
    stop_entry();
    expect_record(BLOCK_DATA, LOSS, 3, 8'h00, t0);
    settle();

    // full fifo: the record is dropped, the next one has loss
    block(BLOCK_EIOS, 8'h00, 0, 4, t0);
    fifo_full = 1'b1;
    block(BLOCK_SDS, 8'h00, 0, 4, t1);
    repeat (3) @(negedge clk);
    fifo_full = 1'b0;
    stop_entry();
    expect_record(BLOCK_SDS, LOSS, 1, 8'h00, t1);
    settle();
    if (drops != 1) begin
      $error("drops %0d, expected 1", drops);
      failed++;
    end

    // saturation
    block(BLOCK_IDLE, 8'h00, 0, 4, t0);
    for (int n = 1; n < 65535; n++)
      block(BLOCK_IDLE, 8'h00, 0, 4, t2);
    block(BLOCK_IDLE, 8'h00, 0, 4, t1);
    block(BLOCK_IDLE, 8'h00, 0, 4, t2);
    stop_entry();
    expect_record(BLOCK_IDLE, SATURATED, 65535, 8'h00, t0);
    expect_record(BLOCK_IDLE, 4'b0, 2, 8'h00, t1);
    settle();

    // folding off: entries ignored
    fold_enable = 1'b0;
    block(BLOCK_TS1, 8'h04, 1, 4, t0);
    stop_entry();
    settle();

    $display("osf_run_folder_tb: %0d records checked", checked);
    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
