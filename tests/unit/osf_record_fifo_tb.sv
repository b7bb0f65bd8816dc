module osf_record_fifo_tb;
  import osf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic push = 1'b0;
  lane_record_t push_record = '0;
  logic [TS_BITS-1:0] push_ts = '0;
  logic full;
  logic pop = 1'b0;
  logic head_valid;
  lane_record_t head_record;
  logic [TS_BITS-1:0] head_ts;

  osf_record_fifo dut (.*);

  always #1 clk = ~clk;

  logic [79:0] model [$];
  int unsigned checked = 0;
  int unsigned failed = 0;
  int unsigned full_both = 0;
  int unsigned seed_value = 11;

  function automatic int unsigned next_random();
    seed_value = seed_value * 1103515245 + 12345;
    return seed_value >> 8;
  endfunction

  // compare at the falling edge, then drive the next cycle
  task automatic step(input bit do_push, input bit do_pop);
    logic [79:0] value;
    checked++;
    if (head_valid !== (model.size() != 0) || full !== (model.size() == LANE_FIFO_DEPTH)) begin
      $error("cycle %0d: head_valid %b full %b with %0d entries", checked, head_valid, full, model.size());
      failed++;
    end else if (head_valid && {head_record, head_ts} !== model[0]) begin
      $error("cycle %0d: head %h, expected %h", checked, {head_record, head_ts}, model[0]);
      failed++;
    end
    value = {32'(next_random()), 16'(next_random()), 32'(next_random())};
    push = do_push;
    pop = do_pop;
    {push_record, push_ts} = value;
    if (do_push && do_pop && full) full_both++;
    if (do_pop && model.size() != 0) void'(model.pop_front());
    if (do_push && (model.size() < LANE_FIFO_DEPTH)) model.push_back(value);
    @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // fill, push and pop while full, drain
    for (int n = 0; n < LANE_FIFO_DEPTH + 2; n++) step(1, 0);
    for (int n = 0; n < 5; n++) step(1, 1);
    for (int n = 0; n < LANE_FIFO_DEPTH + 2; n++) step(0, 1);
    step(1, 1);
    step(0, 0);

    // random traffic around full and empty
    for (int n = 0; n < 20000; n++) begin
      int mood;
      mood = (n / 500) % 3;
      step(next_random() % 4 < 1 + mood, next_random() % 4 < 3 - mood);
    end
    step(0, 0);

    if (full_both == 0) begin
      $error("push and pop on a full fifo never seen");
      failed++;
    end
    $display("osf_record_fifo_tb: depth %0d, %0d cycles checked, %0d push and pop when full", LANE_FIFO_DEPTH, checked, full_both);
    $display("%0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
