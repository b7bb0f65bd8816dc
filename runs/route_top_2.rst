Top on the partition's closure flow
===================================

The top of :doc:`route_top` was built again with the flow that closed the partition
(:doc:`closure_quad`): repair on both modes, buffered ports, the eco stage on extracted routes,
signal wires from M2 up, and the partition's views written from sign-off's constraints. Each run
is a full ``make LEVEL=osf_top final`` on six to eight threads, about 9 minutes, most of it in
detailed routing.

Runs
----

====  ===========================================  ============================  ==================
run   change                                       SS setup, flow                outcome
====  ===========================================  ============================  ==================
1     the merged flow as it stood                  -341 ps after the tree        stopped
2     views from sign-off's constraints            -321 ps after the tree        stopped
3     PIPE buffers in a band under the partitions  -115 ps at global route       stopped
4     only the PIPE ports buffered                 -146 ps at global route       stopped
5     repair in func only, M1 up, no band          +19.6 ps routed               final, GDS
6     as 5, eco in func and shift                  +19.9 ps routed               final, GDS, signed
7     as 6, signal wires from M2 up                -48.8 ps at global route      stopped
====  ===========================================  ============================  ==================

Causes and fixes
----------------

*Scan enable at the partitions' pins.* The partition's views were written from the flow's
constraints, which leave the scan enables of the flip-flops free, so the view gave ``scan_en`` in
func the setup arc of the whole scan-enable tree, and the top missed it by 491 ps at the
partitions' pins. The views now come from sign-off's constraints, which hold the scan enables in
each mode; the miss went to 35 ps before repair.

*Port buffers.* A buffer on every port crowded the deskew controller's fence in the port band, as
in :doc:`route_top`, and setup after the tree missed by up to 278 ps on the controller's own
paths, whose wires grew to 30 fF. The PIPE ports, which run straight to a partition's pins, then
got buffers in a band of rows under the partitions, below the partitions' halo (the band first
sat inside the halo and lost its rows). PIPE timing then met, but the deskew paths still missed
by 146 ps at global route. The top buffers its reset ports only, and the sign-off row for port
buffers stays open.

*Repair in both modes.* At the top, hold repair in func and shift together added 3,910 cells at
the tree against 1,814 in func alone and broke setup. The clock tree and route stages repair in
func; the eco stage repairs both modes on the extracted routes, which mended the one shift miss
that sign-off had found (-2.9 ps at FF, ``cfg_valid`` to the decoder) with 31 cells.

*Signal wires from M2.* At the top, leaving M1 to the cells cost 49 ps of setup at global route,
so the top routes from M1. Sign-off's DRC then found one V0.M1.AUX.3 marker at the top, the rule
that moved the partition to M2.

Figures of run 6
----------------

======================================  =========================================
figure                                  value
======================================  =========================================
SS setup, flow, routed                  +19.9 ps
FF hold, flow, func and shift           +7.3 ps
router violations                       0
cell area                               3,456 um2
hold cells (``make hold_report``)       6,123 cells, 399.6 um2, 11.56%: memory
                                        4.58%, boundary 5.08%, scan 1.54%
core_clk insertion / skew at SS, flat   457.7 / 130.3 ps (TT 96.1, FF 78.0)
rxq_clk insertion / skew at SS, flat    229.6 / 51.1 ps
SLVT share of cells                     10.2%
idle power of the block                 13.5% SS, 11.5% TT, 11.3% FF
======================================  =========================================

The core_clk skew runs from a queue memory's clock pin hung early (327.5 ps) to another hung
late (457.7 ps): the cts stage's hang buffers reach no tree net within 40 um that arrives near
their aim for ten of the 24 pins. The boundary hold cells sit on the 768 ``qrec_data`` bits and
other partition outputs, whose launching flip-flops inside the partition are clocked about as
late as the top's capturing ones; a lead on the top's input registers, as the partition gives its
memories, is the next step and was not tried.
A reach of 80 um instead of 40 for the memory clock buffers (``CLOCK_HANG_DISTANCE``) was tried
to the clock tree stage: the memory clock pins still came at 185 to 260 ps at FF against aims of
213 to 241 ps (172 to 250 ps with 40 um), so it was not kept.

Simulations of the routed top
-----------------------------

``make LEVEL=osf_top scan_sim xprop_sim`` on the routed netlist of run 6::

    PASS scan shift of 16 chains and capture of 4505 ungated registers
    PASS xprop osf_top: no control output unknown after reset

Each chain's marker came out after its traced length, 1,909 or 1,910 flip-flops, and each bad
input in ``tests/cases`` was refused.

Flat timing
-----------

``make flat_timing`` reads the top with the partitions' netlists and SPEF, and
``sdc/osf_top_flat.sdc`` gives it the partitions' own case analysis and crossing exceptions,
without which the partitions' rxq multiplexers were untimed as clocks (-409 ps) and their
synchronizers missed hold by 194 ps. Three misses remain::

    FAIL flat setup func SS: worst -61.8 ps, scan_en to u_quad3/u_rxq_free_gate.u_icg/ENA
    FAIL flat hold shift SS: worst -3.1 ps, pipe_rx_data_3[29] to u_quad3/g_lane[0].u_capture.word_data[29]$_SDFF_PP0_/D
    FAIL flat hold shift FF: worst -2.5 ps, cfg_data[30] to u_cfg_decoder.read_busy$_SDFF_PP0_/D

The first is the top's one-period bound on a test input into a partition's rxq side, which the
partition's view does not show; the other two are within the 4 to 6 ps by which hold inside a
block reads worse flat than alone.

Sign-off
--------

``signoff run signoff/osf_top.toml -j 12 --record`` on the build of commit 38178f6, after the
partition's own run had passed on the same GDS (26 minutes)::

    setup/func/SS    0.014916 ns (at least 0), scan_en to u_quad3/scan_en
    hold/func/FF     0.006949 ns (at least 0), u_deskew_ctrl.hold_pending[7]$_SDFFE_PP0P_/QN to u_deskew_ctrl.hold_pending[10]
    hold/shift/FF    0.00425 ns (at least 0), cfg_data[30] to u_cfg_decoder.read_busy$_SDFF_PP0_/D
    ir:drop/VDD      1.9147 % (at most 2.5), 13.4 mV at clkbuf_2_0__f__06353_ (128.412, 176.85)
    mutants:all      93.333 % (at least 85), 28 of 30 caught
    fail port_buffers: 628 ports meet logic with no buffer or pad between: cfg_data[0], ...
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (103.22, 175.90) in osf_top
    SIGNOFF FAIL osf_top (not signed off): 27 passed; failed: drc; open: electrical

The DRC marker sits on the M1 pin of the hold cell ``hold8113``, where the router's M1 wire met
it, as on the partition before its signal wires moved to M2. The deck ran on 120 of the die's
598 windows, so others may hold more.
