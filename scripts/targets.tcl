# clock figures in ps, shares in per cent of cells or cell area
dict set targets osf_quad {
  rxq_insertion 350
  rxq_skew 80
  core_insertion 250
  core_skew 100
  hold_area 8
  slvt_cells 25
  start_utilization 54
  utilization_tolerance 1
}

# The partition's core_clk insertion is its share of the 590 ps from the
# top root, so the partition is held to 250 ps and the top to the whole.
dict set targets osf_top {
  rxq_insertion 350
  rxq_skew 80
  core_insertion 590
  core_skew 100
  hold_area 8
  slvt_cells 25
}
