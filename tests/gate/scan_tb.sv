`timescale 1ns / 1ps

module scan_tb
  import scan_design_pkg::*;
;

  localparam int MARKER_BITS = 8;
  localparam int TAIL_BITS = 64;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + MARKER_BITS + TAIL_BITS;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [FREE-1:0] free_d;
  logic [FREE-1:0] free_q;
  logic observed [CHAINS][CYCLES];
  int errors = 0;
  bit took [FREE];

  always #5 scan_clk = ~scan_clk;

  scan_dut dut (.*);

  // a marker of 1110 and the chain number, then 0011 repeated
  function automatic logic stimulus(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker = {4'b1110, 4'(chain)};
    if (cycle < MARKER_BITS)
      return marker[MARKER_BITS-1-cycle];
    return 1'(((cycle - MARKER_BITS) >> 1) & 1);
  endfunction

  // inputs change and outputs are sampled at the falling edge; a load for a capture also
  // places the preset bits, the bit at position P of a chain going in P cycles before the end
  task automatic shift(int cycles, logic complement, int load = -1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CYCLES)
          observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle) ^ complement;
        for (int preset = 0; preset < PRESETS; preset++)
          if (PRESET_LOAD[preset] == load && PRESET_CHAIN[preset] == chain && PRESET_POSITION[preset] == cycles - cycle)
            scan_in[chain] = 1'(PRESET_BIT[preset]);
      end
    end
  endtask

  task automatic check_shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival = -1;
      int mismatches = 0;
      for (int cycle = 0; cycle + MARKER_BITS <= CYCLES && arrival < 0; cycle++) begin
        logic found = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++)
          if (observed[chain][cycle + bit_index] !== (stimulus(chain, bit_index) ^ INVERT[chain]))
            found = 1'b0;
        if (found)
          arrival = cycle;
      end
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)
        if (observed[chain][cycle] !== (stimulus(chain, cycle - LENGTH[chain]) ^ INVERT[chain]))
          mismatches++;
      if (arrival == LENGTH[chain] && mismatches == 0) begin
        $display("scan shift chain %0d: length %0d, marker after %0d cycles, %0d bits compared, pass",
                 chain, LENGTH[chain], arrival, CYCLES - LENGTH[chain]);
      end else begin
        $display("scan shift chain %0d: length %0d, marker after %0d cycles, %0d of %0d bits wrong, FAIL",
                 chain, LENGTH[chain], arrival, mismatches, CYCLES - LENGTH[chain]);
        errors++;
      end
    end
  endtask

  // one capture edge with scan_en low; every ungated register with a known D must take it
  task automatic capture(int load);
    logic complement = 1'(load);
    logic [FREE-1:0] d_before;
    logic [FREE-1:0] q_before;
    int known = 0;
    int moved = 0;
    int wrong = 0;
    shift(longest(), complement, load);
    @(negedge scan_clk);
    scan_en = 1'b0;
    #4;
    d_before = free_d;
    q_before = free_q;
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int index = 0; index < FREE; index++) begin
      if ($isunknown(d_before[index]))
        continue;
      known++;
      if (free_q[index] !== d_before[index]) begin
        if (wrong < 10)
          $display("capture: %s holds %b, D was %b", REGISTER_NAME[index], free_q[index], d_before[index]);
        wrong++;
      end else if (q_before[index] !== d_before[index]) begin
        moved++;
        took[index] = 1'b1;
      end
    end
    $display("scan capture %s load: %0d ungated registers, %0d with known D, %0d changed, %0d wrong",
             complement ? "inverted" : "plain", FREE, known, moved, wrong);
    errors += wrong;
  endtask

  initial begin
    // shift from an unknown start, resets asserted
    shift(CYCLES, 1'b0);
    check_shift();

    // two loads and captures, the second load inverted, resets released
    reset_n = 1'b1;
    capture(0);
    capture(1);
    for (int branch = 0; branch < BRANCHES; branch++) begin
      int members;
      int changed;
      members = 0;
      changed = 0;
      for (int index = 0; index < FREE; index++)
        if (BRANCH[index] == branch) begin
          members++;
          changed += took[index];
        end
      $display("scan capture branch %s: %0d of %0d registers took a new value", BRANCH_NAME[branch], changed, members);
      if (changed == 0)
        errors++;
    end

    begin
      bit shown [LEAVES];
      int leaves_shown;
      leaves_shown = 0;
      for (int index = 0; index < FREE; index++)
        if (took[index] && !shown[LEAF[index]]) begin
          shown[LEAF[index]] = 1'b1;
          leaves_shown++;
        end
      $display("scan capture: %0d of %0d clock nets of the ungated branches clocked a register to a new value",
               leaves_shown, LEAVES);
    end
    for (int group = 0; group < GROUPS; group++) begin
      int members;
      int changed;
      members = 0;
      changed = 0;
      for (int index = 0; index < FREE; index++)
        if (GROUP[index] == group) begin
          members++;
          changed += took[index];
        end
      if (members > 0)
        $display("scan capture group %s: %0d of %0d registers took a new value", GROUP_NAME[group], changed, members);
      if (members > 0 && changed == 0)
        errors++;
    end

    if (errors == 0)
      $display("PASS scan shift of %0d chains and capture of %0d ungated registers", CHAINS, FREE);
    else begin
      $display("FAIL scan: %0d errors", errors);
      $error("scan failed");
    end
    $finish;
  end

endmodule
