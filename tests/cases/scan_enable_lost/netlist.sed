# the flip-flops behind the first scan-enable buffer lose their scan enable
s/\.SE(scan_enable_0_0)/.SE(1'b0)/
