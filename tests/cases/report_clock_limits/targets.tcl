# a core_clk skew limit below what the routed partition reaches, where the
# real targets pass
dict set targets osf_quad {
  rxq_insertion 350
  rxq_skew 80
  core_insertion 590
  core_skew 40
}
