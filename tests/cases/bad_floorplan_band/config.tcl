# a top whose second pipe port's buffer stands 1 um off its column and
# whose band holds a cell that is not a port buffer
set ::env(CORE_UTILIZATION) 40
set ::env(CORE_MARGIN) 1.08
set ::env(MACRO_HALO) 1.08
set ::env(PARTITION_MASTER) small_partition
set ::env(PARTITION_INSTANCE) u_quad
set ::env(TOP_PARTITIONS) 1
set ::env(PARTITION_SCAN_CHAINS) 1
set ::env(PARTITION_PORT_BAND) 1.35
set ::env(PORT_BAND_ROWS) 4
set ::env(BAND_PORTS) {pipe_rx_*}
set ::env(BAND_BUFFER) BUFx2_ASAP7_75t_L
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(WEST_PINS) {scan_*}
set ::env(NORTH_CENTRE_PINS) {core_clk}
set ::env(NORTH_CENTRE_SPAN) 4.0
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(SCAN_CHAINS) 0
set ::env(SCAN_FLOP_MAP) {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set ::env(SCAN_LOCKUP_CELL) DLLx1_ASAP7_75t_R
