# The flow reaches the layout tool's own commands and options only through
# these procedures, so that another tool needs only its own copy of this file.

# congestion estimate of a placement, written out without stopping the stage
proc report_routability {file} {
  check_routability -allow_congestion -report_file $file
}

# failing ends of a placement with the cause of each
proc report_failing_ends {count file} {
  report_failing_paths -max_count $count -file $file
}

# The tree builder spends skew on timing unless it is bounded.
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet the margin narrowly, which at the top took 4,017 cells
# on global routes where 509 met the same margin.
proc hold_repair_options {} {
  return -hold_missed_only
}

# repair on extracted parasitics, routed and extracted again after each round
proc repair_on_routes {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [hold_repair_options] -route_args [list -output_drc $drc_report]
}
