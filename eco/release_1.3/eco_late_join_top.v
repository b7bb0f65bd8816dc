// Logic of the deskew controller's late-join change at the top, on the
// released registers' QN nets. The flip-flops stay in the layout script.
module eco_late_join_top (
  input  [1:0]  window_open_n,
  input         read_n,
  input  [15:0] in_step_n,
  input  [15:0] marker_n,
  input  [15:0] marker_kind_n,
  input  [15:0] leave_n,
  input         rst_n,
  input  [1:0]  arm_history_n,
  input  [11:0] marker_gap_n,
  input  [1:0]  interval_long_n,
  input  [1:0]  reference_defined_d,
  output [11:0] marker_gap_d,
  output [1:0]  interval_long_d,
  output [1:0]  reference_defined_eco
);

  wire        clear = !rst_n || (!arm_history_n[0] && arm_history_n[1]);
  wire        read = !read_n;
  wire [15:0] in_step = ~in_step_n;
  wire [15:0] active = in_step & leave_n;
  wire [15:0] marker_kind = ~marker_kind_n;

  // window openings
  wire [15:0] report_0 = ~marker_n & ~marker_kind & active;
  wire [15:0] report_1 = ~marker_n & marker_kind & active;
  wire [1:0]  opening = window_open_n & {|report_1, |report_0};

  // marker intervals
  wire [5:0] gap_0 = ~marker_gap_n[5:0];
  wire [5:0] gap_1 = ~marker_gap_n[11:6];
  wire [1:0] gap_full = {&gap_1, &gap_0};
  wire [5:0] gap_next_0 = gap_full[0] ? gap_0 : gap_0 + {5'd0, read};
  wire [5:0] gap_next_1 = gap_full[1] ? gap_1 : gap_1 + {5'd0, read};
  wire [1:0] interval_long_next = (opening & gap_full) | (~opening & ~interval_long_n);

  assign marker_gap_d[5:0] = (clear || opening[0]) ? 6'd0 : gap_next_0;
  assign marker_gap_d[11:6] = (clear || opening[1]) ? 6'd0 : gap_next_1;
  assign interval_long_d = clear ? 2'd0 : interval_long_next;
  assign reference_defined_eco = reference_defined_d & interval_long_next;

endmodule
