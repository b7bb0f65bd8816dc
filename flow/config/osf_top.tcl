# libraries
set ::env(ASAP7_USE_VT) {LVT RVT SLVT}
set ::env(ADDITIONAL_LEFS) [list $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $::env(VIEWS_DIR)/osf_quad.lef]
foreach {corner view} {SS slow TT typical FF fast} {
  set ::env(ADDITIONAL_LIBS_$corner) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $::env(VIEWS_DIR)/osf_quad_$view.lib]
}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# timing
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(REPORT_PATHS) 20

# floorplan: partitions in a row along the south edge, the top's own logic and
# memories in the band above them. At 40% the band holds the port registers,
# the queue memories and a strip above them for the deskew controller and the
# beat registers; at 50% that strip vanished and the centre crowded at the memories.
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(CORE_UTILIZATION) 40
set ::env(CORE_MARGIN) 1.08
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25
set ::env(PARTITION_MASTER) osf_quad
set ::env(PARTITION_INSTANCE) u_quad
set ::env(TOP_PARTITIONS) 4
set ::env(TOP_PARTITION_CHANNEL) 8.0
set ::env(TOP_PARTITION_GRID) 1.728
# Port band: four rows between the south edge and the partitions that hold
# only the buffers of the pipe and rxq reset ports, each on its bit's column
# (the partition's pipe pins stand 0.324 um apart on M3), staggered over the
# four rows so that the columns of the other rows pass clear of each cell.
# A fifth row's height without a row keeps the band's top rail clear of the
# partitions' obstructions, which the rail shorted on the partitions' edge.
set ::env(PORT_BAND_ROWS) 4
set ::env(PARTITION_PORT_BAND) 1.35
set ::env(BAND_PORTS) {pipe_rx_* rxq_rst_n_*}
set ::env(BAND_BUFFER) BUFx2_ASAP7_75t_L
set ::env(PIPE_PIN_PITCH) 0.324

# pins
set ::env(IO_PLACER_H) {M4 M6}
set ::env(IO_PLACER_V) {M5 M7}
set ::env(PIN_MIN_DISTANCE) 2
set ::env(NORTH_CENTRE_PINS) {rec_header* rec_valid rec_ready core_clk core_rst_n}
set ::env(NORTH_CENTRE_SPAN) 24.0
set ::env(WEST_PINS) {cfg_* scan_clk scan_en test_mode scan_in* scan_out*}

# macros
set ::env(QUEUE_MACRO) fakeregfile_128x64
set ::env(QUEUE_PIN_CHANNEL) 12.0
set ::env(QUEUE_PIN_BLOCKAGE_LAYER) M5
set ::env(QUEUE_PIN_BLOCKAGE) 0.144
set ::env(MACRO_HALO) 1.08
set ::env(MACRO_GRID) 0.054
set ::env(TOP_PORT_BAND) 10.8
set ::env(TOP_CENTRE_CELLS) {u_deskew_ctrl.*}
set ::env(TOP_CENTRE_DENSITY) 0.55

# power grid: layer width spacing pitch offset; M8 and M9 carry power only,
# fed at bumps on M9
set ::env(PDN_PIN_LAYER) M9
set ::env(PDN_STRAPS) {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.224 10.8 2.0
  M8 1.6 1.0 20.0 5.0
  M9 1.6 1.0 20.0 5.0
}
set ::env(PDN_CONNECTS) {M1 M2 - M2 M5 - M5 M6 - M6 M7 0.078 M7 M8 - M8 M9 0.114}
set ::env(PDN_MEMORY_CELLS) fakeregfile_128x64
# memory straps, clear of the signal pins at the memory's edge
set ::env(PDN_MEMORY_STRAPS) {M5 0.12 0.072 1.08 1.08}
set ::env(PDN_PARTITION_CUT_PITCH) 0.078

# Signal wires from M2, as in the partition: the router's M1 wires and
# patches at cell pins broke V0.M1.AUX.3. M2 left 2,217 violations while the
# deskew controller's gates filled the memories' pin channels; with those
# gates in the controller's fence it routes clean.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7

# scan: chain 4N+C runs through chain C of quad N, then through top flops
set ::env(SCAN_CHAINS) 16
set ::env(PARTITION_SCAN_CHAINS) 4
set ::env(PARTITION_CLOCK_PIN) core_clk
set ::env(SCAN_CLOCK_ORDER) {core_clk}
set ::env(SCAN_FLOP_MAP) {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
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
# every other port that switches gets a buffer beside its pin here; the
# band's buffers stand since the floorplan
set ::env(PORT_BUFFER_PORTS) {cfg_* rec_* scan_en scan_in* scan_out* test_mode}
set ::env(RESET_PORTS) {core_rst_n}

# clock tree: both corners in one session, the leads set at the fast one; the
# partitions' core_clk pins are sinks with the insertion delay of their views
set ::env(TREE_CORNERS) {SS FF}
set ::env(TREE_AIM_CORNER) FF
set ::env(TREE_ROOT_PORTS) core_clk
set ::env(TREE_DIRECT_PORTS) {rxq_clk_0 rxq_clk_1 rxq_clk_2 rxq_clk_3}
set ::env(TREE_TEST_CLOCK_PORTS) scan_clk
set ::env(TREE_MOVED_ROOTS) core_clk
set ::env(TREE_MEMORY) fakeregfile_128x64
set ::env(TREE_CAPTURE_BUSES) {}
set ::env(CAPTURE_REGIONS) {}
set ::env(ROOT_ENABLE_BUFFER) BUFx4f_ASAP7_75t_L
set ::env(ROOT_ENABLE_INVERTER) INVx4_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_ROOT_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(CTS_MAX_SKEW) 30
set ::env(CTS_CLUSTER_SIZE) 24

# hung pins: wire delay in ps per um at the aim corner, reach in um, leads in ps
set ::env(CLOCK_WIRE_DELAY) 0.05
set ::env(CLOCK_HANG_DISTANCE) 40
# where no tree net nearby comes early enough, one this far off feeds the pads
set ::env(CLOCK_HANG_FAR_DISTANCE) 160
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
set ::env(CAPTURE_CLOCK_LEAD) 0
# the queue memories take a tree of their own from the gated branch's gate
set ::env(TREE_MEMORY_TREES) 1

# lockup latches hang on the free branch, which shift clocks too, aimed at
# the slow corner, where the skew across the levels is widest
set ::env(TREE_LOCKUP_GATE) u_core_free_gate.u_icg
set ::env(TREE_LOCKUP_CORNER) SS
set ::env(LOCKUP_HANG_BUFFER) BUFx4f_ASAP7_75t_L

# repair after the tree in func: at the top, repair in shift too doubled
# the hold cells (3,910 at the tree against 1,814) and broke setup
set ::env(REPAIR_MODES) {func}
set ::env(SETUP_MARGIN) 0
set ::env(HOLD_MARGIN) 10
set ::env(HOLD_CELLS) */HB*

# routing stage
set ::env(ROUTE_LAYER_ADJUSTMENTS) {}
set ::env(ROUTE_SETUP_CORNER) SS
# a miss of a few ends here is left to the eco stage, which met a 40 ps
# miss of the merge's output gate enable after detailed routing
set ::env(ROUTE_SETUP_LIMIT) 50
set ::env(ANTENNA_DIODE) {}
set ::env(ANTENNA_MARGIN) 10
set ::env(FILL_CELLS) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# repair on the extracted routes
# the few shift hold misses that func repair leaves are mended on the routes
set ::env(ECO_MODES) {func shift}
set ::env(ECO_SETUP_MARGIN) 5
# release 1.2's worst setup slack in the flow's own timing, which an ECO's
# threshold swaps restore on the paths that its new wires slowed
set ::env(ECO_SETUP_TARGET) 16
# The flat reading of the top with its partitions puts the mean clock
# arrival, from which port budgets count, elsewhere than the top alone, and
# read shift hold from cfg_data 10 ps worse: the eco keeps 10 ps in hand
# (15 ps took 1,617 cells and 8.0% of cell area in hold cells).
set ::env(ECO_HOLD_MARGIN) 10
# and the paths from the configuration stream and rec_ready 25 ps more,
# where the flat reading's budgets count from the partitions' earlier
# registers (sdc/osf_top.sdc)
set ::env(ECO_PORT_HOLD_LEAD) 25

# final: the partitions' own GDS; the queue memories ship no layout
set ::env(ADDITIONAL_GDS) [list [file dirname $::env(VIEWS_DIR)]/final/osf_quad.gds]
set ::env(GDS_ALLOW_EMPTY) fake.*

# picture
set ::env(PICTURE_RESOLUTION) 0.1

# legal macro orientations, checked after placement
set ::env(MACRO_ORIENTATIONS) {R0 MY}


# hand-off read-back: port groups by interface
set ::env(READBACK_GROUPS) {input pipe_rx_* input cfg_* output cfg_* input rec_* output rec_*}
