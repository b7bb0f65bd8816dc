# libraries
set ::env(ASAP7_USE_VT) {LVT RVT SLVT}
set ::env(ADDITIONAL_LEFS) [list $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef]
foreach corner {SS TT FF} {
  set ::env(ADDITIONAL_LIBS_$corner) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# timing
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(REPORT_PATHS) 20

# floorplan
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(CORE_UTILIZATION) 54
# three sites beside the core and one row above and below keep the frozen
# outline at 54% with release 1.6's cells
set ::env(CORE_MARGIN) 0.135
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25

# The width comes from the top: four partitions and their channels span four
# slices, each wide enough for its record pins (eight M5 tracks apart) and for
# its three queue memories with a pin channel in front of each, which leaves
# room for the hold buffers that the memory inputs need. The channels between
# partitions carry only the grid.
set ::env(TOP_PARTITIONS) 4
set ::env(TOP_PARTITION_CHANNEL) 8.0
set ::env(TOP_RECORD_PINS_PER_SLICE) 128
set ::env(TOP_RECORD_PIN_PITCH) 0.384
set ::env(TOP_QUEUE_MACRO) fakeregfile_128x64
set ::env(TOP_QUEUE_MACRO_LEF) $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
set ::env(TOP_QUEUE_MACROS_PER_SLICE) 3
set ::env(TOP_QUEUE_PIN_CHANNEL) 12.0

# pins
set ::env(LANES) 4
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) {M3 M5}
set ::env(PIN_MIN_DISTANCE) 2
set ::env(SOUTH_LANE_BUSES) {pipe_rx_data 32 pipe_rx_data_valid 1 pipe_rx_start_block 1 pipe_rx_sync_header 2 pipe_rx_valid 1}
set ::env(SOUTH_CENTRE_PINS) {rxq_clk rxq_rst_n}
# nine M3 tracks a bit: the top's buffer for each bit fits under its own
# column, and the columns of its neighbours pass clear of its pins
set ::env(PIPE_PIN_LAYER) M3
set ::env(PIPE_PIN_PITCH) 0.324
set ::env(NORTH_LANE_BUSES) {qrec_data 32 dsk_hold 1 dsk_release 1 dsk_skip 6 dsk_drop 1 dsk_fill_ok 1 dsk_marker 1
  dsk_marker_kind 1 dsk_parked 1 dsk_parked_kind 1 dsk_leave 1}
set ::env(NORTH_CENTRE_PINS) {core_clk core_rst_n}

# macros
set ::env(LANE_MACRO) fakeregfile_64x64
set ::env(LANE_MACRO_ORIENTATIONS) {MY R0 MY R0}
set ::env(MACRO_HALO) 1.08
# a clock buffer on the rail at the halo's edge drew 3.6 mV of drop there
set ::env(MEMORY_EDGE_ROWS) 1
set ::env(MACRO_GRID) 0.054
set ::env(WRITE_CLOCK) rxq_clk
set ::env(CAPTURE_BAND_DENSITY) 0.5

# power grid: layer width spacing pitch offset; M5 at 2.7 um keeps every
# rail within 1.35 um of a strap, also in the memories' pin channels, where
# the memory clock buffers draw most
set ::env(PDN_PIN_LAYER) M6
set ::env(PDN_STRAPS) {
  M5 0.12 0.072 2.7 0.3
  M6 0.288 0.096 5.4 0.513
}
set ::env(PDN_CONNECTS) {M1 M2 - M2 M5 - M5 M6 -}
set ::env(PDN_MEMORY_CELLS) fakeregfile_64x64
# memory straps, clear of the signal pins at the memory's edge
set ::env(PDN_MEMORY_STRAPS) {M5 0.12 0.072 1.08 1.08}

# routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6

# scan
set ::env(SCAN_CHAINS) 4
set ::env(SCAN_FLOP_MAP) {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
set ::env(SCAN_CLOCK_ORDER) {rxq_clk core_clk}
set ::env(SCAN_LOCKUP_CELL) DLLx1_ASAP7_75t_R
set ::env(TIE_CELLS) TIE*
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_ENABLE_BUFFER) BUFx12f_ASAP7_75t_R
set ::env(SCAN_ENABLE_FANOUT) 32
set ::env(SCAN_ENABLE_ROOT_BUFFER) BUFx16f_ASAP7_75t_R
set ::env(SCAN_BAND_HEIGHT) 2.16

# global placement
set ::env(PLACE_DENSITY_ADDON) 0.08

# detailed placement
set ::env(MAX_DISPLACEMENT) 20
set ::env(PORT_BUFFER) BUFx4f_ASAP7_75t_L
set ::env(PORT_BUFFER_PORTS) *
set ::env(RESET_PORTS) {core_rst_n rxq_rst_n}

# clock tree: both corners in one session, the leads set at the fast one
set ::env(TREE_CORNERS) {SS FF}
set ::env(TREE_AIM_CORNER) FF
set ::env(TREE_ROOT_PORTS) {rxq_clk core_clk}
set ::env(TREE_DIRECT_PORTS) {}
set ::env(TREE_TEST_CLOCK_PORTS) {}
set ::env(TREE_MOVED_ROOTS) rxq_clk
set ::env(TREE_MEMORY) fakeregfile_64x64
set ::env(TREE_CAPTURE_BUSES) $::env(SOUTH_LANE_BUSES)
set ::env(CAPTURE_REGIONS) capture_lane*
set ::env(ROOT_ENABLE_BUFFER) BUFx4f_ASAP7_75t_L
set ::env(ROOT_ENABLE_INVERTER) INVx4_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_ROOT_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(CTS_MAX_SKEW) 30
set ::env(CTS_CLUSTER_SIZE) 24

# hung pins: wire delay in ps per um at the aim corner, reach in um, leads in ps
set ::env(CLOCK_WIRE_DELAY) 0.05
set ::env(CLOCK_HANG_DISTANCE) 40
# A far feed for the read clocks loaded the upper tree with 100 um of wire
# and took the core insertion past its share: the partition hangs its pins
# on nets nearby only.
set ::env(CLOCK_HANG_FAR_DISTANCE) 40
set ::env(HANG_BUFFER) BUFx12f_ASAP7_75t_L
# a memory clock pin is one load, and a strong buffer beside the memory's
# pins drew most of the drop in its rail
set ::env(MEMORY_HANG_BUFFER) BUFx4f_ASAP7_75t_L
set ::env(HANG_BUFFER_DELAY) 12
# small buffers that bring a hung pin up to its aim, each about 8 ps at FF
set ::env(HANG_PAD_BUFFER) BUFx2_ASAP7_75t_L
set ::env(HANG_PAD_LIMIT) 10
set ::env(HANG_TOLERANCE) 4
set ::env(MEMORY_CLOCK_LEAD) 20
# the capture band at the mean: a lead of 20 ps broke the rxq skew limit at SS
set ::env(CAPTURE_CLOCK_LEAD) 0

# repair after the tree, in both modes: in shift every tree runs on
# scan_clk, so paths between trees are ordinary hold paths there
set ::env(REPAIR_MODES) {func shift}
set ::env(SETUP_MARGIN) 0
set ::env(HOLD_MARGIN) 10
set ::env(HOLD_CELLS) */HB*

# routing stage
set ::env(ROUTE_LAYER_ADJUSTMENTS) {}
set ::env(ROUTE_SETUP_CORNER) SS
set ::env(ROUTE_SETUP_LIMIT) 20
set ::env(ANTENNA_DIODE) {}
set ::env(ANTENNA_MARGIN) 10
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# repair on the extracted routes
set ::env(ECO_MODES) {func shift}
set ::env(ECO_SETUP_MARGIN) 5
# sign-off read FF hold 2.4 ps below the eco stage's own figure: keep 10 ps
# in hand so that a rebuild does not tip it
set ::env(ECO_HOLD_MARGIN) 10

# final: the lane memories ship no layout
set ::env(ADDITIONAL_GDS) {}
set ::env(GDS_ALLOW_EMPTY) fake.*

# picture
set ::env(PICTURE_RESOLUTION) 0.05

# legal macro orientations, checked after placement
set ::env(MACRO_ORIENTATIONS) {R0 MY}


# hand-off read-back: port groups by interface
set ::env(READBACK_GROUPS) {
  input pipe_rx_* input ts_* input reg_* output reg_* input ctl_* output ctl_*
  input qrec_* output qrec_* input dsk_* output dsk_*
}
