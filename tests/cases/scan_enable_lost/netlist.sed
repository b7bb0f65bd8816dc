# the flop after chain 2's lockup latch loses its scan enable
/\.SE([^)]*),$/ {
  N
  s/\.SE([^)]*),\(\n *\.SI(scan_lockup_net_2_[0-9]*)\)/.SE(1'b0),\1/
}
