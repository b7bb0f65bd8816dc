# a hold-cell budget of 2% of the cell area, below what the partition uses
dict set targets osf_quad {
  hold_area 2
}
