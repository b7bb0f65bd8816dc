# clock figures in ps, shares in per cent of cells or cell area
dict set targets osf_quad {
  rxq_insertion 350
  rxq_skew 80
  core_insertion 275
  core_skew 100
  hold_area 8
  slvt_cells 25
  start_utilization 54
  utilization_tolerance 1
}

# The partition's core_clk insertion is its share of the 590 ps from the
# top root, so the partition is held to 275 ps and the top to the whole.
dict set targets osf_top {
  rxq_insertion 350
  rxq_skew 80
  core_insertion 590
  core_skew 100
  hold_area 8
  slvt_cells 25
}

# A hand-off Liberty may read a port group's setup or hold slack at most this
# much better than its level's routed database, in ps. On the final views of
# both levels the inputs agreed within 1.4 ps and read 0.2 ps better at most.
# The outputs read 3 to 38 ps worse, because a Liberty cell gives no credit
# for the clock path that the launching register shares with the reference
# register. One picosecond is five times the largest gain and a tenth of the
# hold uncertainty, where a fast view with slow tables read output hold 110
# to 139 ps better.
foreach level {osf_quad osf_top} {
  dict set targets $level readback_setup 1
  dict set targets $level readback_hold 1
}
