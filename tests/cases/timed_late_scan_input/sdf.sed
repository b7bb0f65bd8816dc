# the wire from chain 2's lockup latch to the next flop takes longer than a shift cycle
s|^\( *(INTERCONNECT scan_lockup_2_[0-9]*/Q [^ ]*/SI\) .*$|\1 (12000::12000) (12000::12000))|
