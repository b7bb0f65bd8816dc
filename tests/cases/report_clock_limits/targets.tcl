# an rxq_clk skew and insertion below what the routed partition reaches
dict set targets osf_quad {
  rxq_insertion 150
  rxq_skew 40
  core_insertion 250
  core_skew 100
}
