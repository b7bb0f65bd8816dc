# chain 1 is cut behind its lockup latch
s/\.SI(scan_lockup_net_1_[0-9]*)/.SI(1'b0)/
