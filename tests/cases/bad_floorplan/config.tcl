# a memory turned R90, a flop in its halo, a sparse core, a clock pin on the wrong
# edge and a chain that changes clock trees without a lockup latch
set ::env(CORE_UTILIZATION) 54
set ::env(MACRO_HALO) 1.08
set ::env(LANES) 1
set ::env(SOUTH_LANE_BUSES) {pipe_rx_data 2}
set ::env(SOUTH_CENTRE_PINS) {rxq_clk}
set ::env(NORTH_LANE_BUSES) {qrec_data 2}
set ::env(NORTH_CENTRE_PINS) {core_clk}
set ::env(MIN_ROUTING_LAYER) M1
set ::env(MAX_ROUTING_LAYER) M6
set ::env(SCAN_CHAINS) 1
set ::env(SCAN_FLOP_MAP) {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set ::env(SCAN_LOCKUP_CELL) DLLx1_ASAP7_75t_R
