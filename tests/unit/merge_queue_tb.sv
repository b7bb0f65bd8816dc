`timescale 1ns / 1ps

module merge_queue_tb;
  import osf_pkg::*;

  localparam int RECORDS = 600;
  localparam int CREDIT_DELAY = 3;

  logic clk = 1'b0;
  logic branch_clk;
  logic rst = 1'b1;

  logic [QUADS-1:0] push = '0;
  quad_record_t [QUADS-1:0] push_record;
  logic [QUADS-1:0] credit;
  logic [QUADS-1:0] pop;
  logic [QUADS-1:0] head_valid;
  quad_record_t [QUADS-1:0] head_record;
  logic [QUADS-1:0] not_empty;
  logic [CREDIT_DELAY-1:0][QUADS-1:0] credit_pipe = '0;

  logic response_valid = 1'b0;
  logic [31:0] response_data = '0;
  logic [15:0] response_address = '0;
  logic response_take;
  logic response_sent;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [63:0] rec_header;
  logic [511:0] rec_payload;
  logic busy;
  logic [TS_BITS-1:0] ts = '0;

  quad_record_t expected [QUADS][$];
  int sent [QUADS] = '{default: 0};
  int received = 0;
  int responses = 0;
  int responses_made = 0;
  int failed = 0;
  int beats = 0;
  int ready_cycles = 0;
  int drain_cycles = 0;
  int drain_beats = 0;

  always #0.5 clk = !clk;

  // the gated branch of the top, always open here
  osf_clock_gate u_branch_gate (
    .clk_in(clk),
    .enable(1'b1),
    .test_enable(1'b0),
    .clk_out(branch_clk)
  );

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_queue
    osf_record_queue u_queue (
      .clk(branch_clk),
      .rst(rst),
      .push(push[quad]),
      .push_record(push_record[quad]),
      .credit(credit[quad]),
      .pop(pop[quad]),
      .head_valid(head_valid[quad]),
      .head_record(head_record[quad]),
      .not_empty(not_empty[quad])
    );
  end

  osf_merge u_merge (
    .clk(branch_clk),
    .rst(rst),
    .root_clk(clk),
    .branch_enable(1'b1),
    .test_enable(1'b0),
    .ts(ts),
    .head_valid(head_valid),
    .head_record(head_record),
    .pop(pop),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_address(response_address),
    .response_error(1'b0),
    .response_take(response_take),
    .response_sent(response_sent),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_header(rec_header),
    .rec_payload(rec_payload),
    .busy(busy)
  );

  // quads, credit seen through the register stages of the real loop
  always @(posedge clk) begin
    ts <= ts + 1'b1;
    credit_pipe <= {credit_pipe[CREDIT_DELAY-2:0], credit};
    for (int quad = 0; quad < QUADS; quad++) begin
      push[quad] <= 1'b0;
      if (!rst && credit_pipe[CREDIT_DELAY-1][quad] && sent[quad] < RECORDS && $urandom_range(3) != 0) begin
        quad_record_t record;
        record = '0;
        record.lane_mask = 4'($urandom_range(15, 1));
        record.timestamp = TS_BITS'(sent[quad] * 3 + $urandom_range(2));
        for (int lane = 0; lane < LANES_PER_QUAD; lane++)
          if (record.lane_mask[lane])
            record.lane_records[32*lane +: 32] = $urandom;
        push[quad] <= 1'b1;
        push_record[quad] <= record;
        expected[quad].push_back(record);
        sent[quad]++;
      end
    end
  end

  // sink
  always @(posedge clk) begin
    // random, then a stall, then a drain with rec_ready high
    if (!rst)
      rec_ready <= (ready_cycles >= 600 && ready_cycles < 900) || ready_cycles > 4000
                || (!(ready_cycles >= 50 && ready_cycles < 600) && $urandom_range(9) < 6);
    ready_cycles <= ready_cycles + 1;
    if (ready_cycles >= 603 && ready_cycles < 900 && (head_valid != '0 || not_empty != '0)) begin
      drain_cycles++;
      if (rec_valid && rec_ready)
        drain_beats++;
    end
    if (!rst && rec_valid && rec_ready) begin
      beats++;
      if (rec_header[63:48] == '0) begin
        responses++;
        if (rec_payload[31:0] != 32'hCAFE_0000 + 32'(responses)) begin
          $error("response %0d carries %h", responses, rec_payload[31:0]);
          failed++;
        end
      end else
        for (int quad = 0; quad < QUADS; quad++)
          if (rec_header[48 + 4*quad +: 4] != '0) begin
            quad_record_t record;
            record = expected[quad].pop_front();
            received++;
            if (rec_header[48 + 4*quad +: 4] != record.lane_mask || rec_header[47:0] != record.timestamp
                || rec_payload[128*quad +: 128] != record.lane_records) begin
              $error("quad %0d record mismatch at beat %0d", quad, beats);
              failed++;
            end
          end else if (rec_payload[128*quad +: 128] != '0) begin
            $error("quad %0d payload not zero, header %h payload %h", quad, rec_header, rec_payload);
            failed++;
          end
    end
  end

  // read responses now and then
  always @(posedge clk) begin
    if (response_take)
      response_valid <= 1'b0;
    if (!rst && !response_valid && !response_take && $urandom_range(200) == 0) begin
      response_valid <= 1'b1;
      response_data <= 32'hCAFE_0000 + 32'(responses_made + 1);
      responses_made <= responses_made + 1;
    end
  end

  initial begin
    repeat (5)
      @(posedge clk);
    rst = 1'b0;
    wait (received == QUADS * RECORDS);
    repeat (20)
      @(posedge clk);
    if (busy || not_empty != '0) begin
      $error("not drained");
      failed++;
    end
    $display("records %0d, responses %0d, beats %0d, drain beats %0d in %0d cycles", received, responses, beats, drain_beats, drain_cycles);
    if (drain_cycles == 0 || drain_beats != drain_cycles) begin
      $error("beat rate below one per cycle while draining");
      failed++;
    end
    $display("%0d passed, %0d failed", failed == 0 ? 1 : 0, failed);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "timeout with %0d records received", received);
  end

endmodule
