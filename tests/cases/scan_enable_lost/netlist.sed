# the flip-flops behind the first tree of scan-enable buffers lose their scan enable; the
# layout names those buffers' nets scan_enable_0_N
s/\.SE(scan_enable_0_[0-9]*)/.SE(1'b0)/
