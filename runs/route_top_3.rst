Hold repair, memory clock hangs and port buffers at the top
===========================================================

The top of :doc:`route_top_2` missed three of the project's own targets (hold cells 11.56%,
core_clk skew 130 ps at SS, flat setup -61.8 ps) and two sign-off items (one DRC marker, 628
unbuffered ports). Each run below is a full ``make LEVEL=osf_top final`` on seven threads, about
10 minutes, on the partition of the same commit, unless it stopped at global route.

Runs
----

====  ==================================================  ===================  ===========================
run   change                                              SS setup, flow       outcome
====  ==================================================  ===================  ===========================
1     memory clock pads only (flow of 1e5543e otherwise)  +48.5 ps routed      final; hold cells 11.11%
2     hold repair of missing ends, every port buffered,   -68.1 ps at GR       stopped
      band of rows under the partitions
3     as 2, PIPE ports only                               -533 ps placed       stopped
4     as 2, every port but the PIPE ports, no band        -2.7 ps routed       final; hold cells 4.64%
5     as 4, signal wires from M2                          -92.9 ps routed      2,217 router violations
6     as 2, band blocked until detailed placement         -112.9 ps at GR      stopped
7     as 4, test inputs bounded from the port             +3.7 ps routed       final; hold cells 3.65%
8     as 6, test inputs bounded from the port             -42.7 ps at GR       155 router violations,
                                                                               stopped
9     as 7, strong shift clock to the partitions,         see below            final, sign-off
      eco hold margin 15 ps
====  ==================================================  ===================  ===========================

Causes and fixes
----------------

*Hold cells.* Of the 5,871 hold cells of run 1, the 768 ``qrec_data`` paths alone carried two or
three each, yet their hold slack at FF was 49 ps with the cells and 22.5 ps without. The clock
tree stage's database was taken to global route by hand and repaired as the route stage does:
466 ends were under the 10 ps margin at FF, and the repair added 4,017 cells, because by default
it also pads ends that meet the margin narrowly. Repairing only the ends that miss the margin
added 509 cells and left no end under 10 ps. Every hold repair of the flow (clock tree, route,
eco) now does so, at both levels. The boundary share fell from 4.43% to 0.10% of cell area, and
the top's hold cells from 11.11% to 3.65%.

*Memory clock hangs.* In run 1, 14 of the top's 24 queue memory clock pins came 10 to 35 ps after
their aim at FF, because no tree net within 40 um arrived early enough. A pin now hangs on the latest net
that is not late, within 40 um if one is, else within 160 um, and small buffers (``BUFx2``, about
8 ps each at FF) bring it to within 4 ps of its aim. In run 7, 20 of the 24 pins came within
5 ps of their aim and the latest 14.4 ps after it. The partition keeps a reach of 40 um: a far feed for its read clocks loaded the upper tree
with 100 um of wire and took its core insertion to 251.4 ps at SS, over its 250 ps share.

*Port buffers.* With a band of four rows under the partitions for the PIPE ports' buffers,
global placement, which runs before the buffers exist, filled the empty band with registers of
the deskew loop: ``marker_kind_q[8]`` stood at y = 1.9 um, 170 um from the controller, and setup
missed by 533 ps after placement (run 3). Blocking the band until detailed placement fixed the
placement (+78.6 ps, run 6), but the route then left 155 violations after 13 passes without
converging, 54 of them shorts on M6 (run 8). The top therefore buffers every port
but the 592 PIPE ports, which run straight to the partitions' pins, and that sign-off item stays
open.

*Test inputs into the rxq side.* In run 6 ``scan_en`` and ``scan_in`` missed their bound to the
partitions' rxq side by up to 121 ps. Their input delay counts from the core registers' mean
clock arrival, 506 ps at SS, and ``-ignore_clock_latency`` does not take that back, so the bound
of one period left about 100 ps for the top's wire across the die::

    300.0  811.5 v input external delay
     37.5  849.0 v scan_in_14__buffer2621/Y (BUFx4f_ASAP7_75t_L)
     ...
      2.6 1019.6 v u_quad3/scan_in[2] (osf_quad)
   1000.0 1000.0   max_delay
    -87.8  912.2   library setup time
           -107.4  slack (VIOLATED)

The bound is now one and a half periods, one period from the port. The same bound was the flat
setup miss of :doc:`route_top_2`.

*Signal wires from M2.* Run 5 routed the top's signal wires from M2, as the partition does, to
avoid the V0.M1.AUX.3 marker. Global routing met within 38 ps, but the detailed route left 2,217
violations and the eco stage 1,499, with setup at -92.9 ps: the channels beside the queue
memories need M1. The top keeps M1.

*Shift clock to the partitions.* Run 7's flow, built again with the partition's 40 um reach
(commit 58b9855), passed its flat reading in func, but missed PIPE hold in shift by 17.7 ps at
SS, into the far partition's capture band::

    132.3  355.5 ^ u_core_mux.u_mux/Y (AO22x2_ASAP7_75t_R)     top's shift clock, launch side
      0.0  638.8 ^ input external delay
     52.5  695.8 ^ u_quad3/hold5499/Y (HB3xp67_ASAP7_75t_R)
      ...
    173.6  425.1 ^ rebuffer10/Y (BUFx3_ASAP7_75t_R)            capture side
     82.4  569.3 ^ load_slew4985/Y (BUFx2_ASAP7_75t_R)
     35.2  855.6 ^ u_quad3/clock_capture_lane0_buffer/Y (BUFx12f_ASAP7_75t_L)
            -17.7  slack (VIOLATED)

Repair at detailed placement, which times ``scan_clk`` as data in func, had strung small buffers
from the pin to the root multiplexer and to the four partitions' ``scan_clk`` pins, so the strong
buffer that the clock tree stage puts at the pin never drove them. The tree stage now takes those
buffers out and lets the strong buffer drive the arm and the partitions' pins (run 9, below). The
partitions' views are read against ``rxq_clk`` only, so the top on views does not check these
pins in shift: only the flat reading does.

*Eco hold margin.* In the flat reading the mean clock arrival, from which port budgets count,
includes the partitions' registers, and shift hold from ``cfg_data[30]`` read 10 ps worse than at
the top alone (-4.2 ps at FF). The top's eco stage keeps 15 ps of hold in hand instead of 5.

*Global route limit.* Runs 7 and 8 missed by 40 ps at global route, run 7 on one end alone (the
merge's output gate enable). The route stage now goes on to detailed routing for a miss of up
to 50 ps, and run 7 ended at +3.7 ps after the eco stage.

Figures
-------

Run 1 is the build of commit 1e5543e's flow with memory clock pads; run 9 is the build of commit
4f935c7, whose top and partition ``make signoff`` then read. Both sides are the final database,
read by the project's own reports and, for run 9, by ``signoff run``. Run 9's top ran on six
threads up to routing and on eight for the eco stage; a rebuild at other counts can differ by a
few picoseconds.

=======================================  ===========================  ========================
figure                                   run 1                        run 9
=======================================  ===========================  ========================
SS setup, sign-off                       not run                      +7.2 ps
FF hold, sign-off, func and shift        not run                      +9.6 ps
hold cells (``make hold_report``)        5,871 cells, 11.11%          2,283 cells, 5.46%
hold cells for memory, boundary, scan    4.78%, 4.43%, 1.54%          2.90%, 0.89%, 1.42%
cell area                                3,476 um2                    3,286 um2
core_clk insertion and skew at SS, flat  not run                      463.9 and 128.4 ps
core_clk skew at TT and FF, flat         not run                      98.0 and 82.1 ps
flat timing, SS/TT/FF, both modes        not run                      pass, hold +2.1 ps worst
unbuffered ports (sign-off electrical)   628 in :doc:`route_top_2`    592, the PIPE ports
V0.M1.AUX.3 markers (sign-off drc)       1 in :doc:`route_top_2`      2
static IR drop, VDD                      1.91% in :doc:`route_top_2`  1.67%
=======================================  ===========================  ========================

The partition of run 9 signs off on the same GDS (SIGNOFF PASS, 28 checks, setup +31.4 ps, hold
+2.6 ps, hold cells 3.25%, core_clk insertion 249.4 ps at SS).

Sign-off
--------

``signoff run signoff/osf_top.toml --record`` on the build of commit 4f935c7 (21 minutes)::

    setup/func/SS    0.00715 ns (at least 0), cfg_valid to u_cfg_decoder.word[23]$_DFFE_PP_/D
    hold/func/FF     0.009604 ns (at least 0), u_deskew_ctrl.report_offset[173]$_SDFFE_PP0P_/QN to u_deskew_ctrl.report_offset[183]$_SDFFE_PP0P_/SI
    drop/VDD         1.666 % (at most 2.5), 11.7 mV at u_quad1 (93.204, 83.673)
    mutants all      93.333 % (at least 85), 28 of 30 caught
    fail port_buffers: 592 ports meet logic with no buffer or pad between: pipe_rx_data_0[0], ...
    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (108.73, 181.03) in osf_top, (132.06, 187.79) in osf_top
    SIGNOFF OPEN osf_top (not signed off): 27 passed; open: drc, electrical

The deck ran on 120 of the die's 598 windows, so other windows may hold more markers. Not done:
an eco that reroutes the two marked nets off M1, and a structure for the core tree that brings the
top's latest registers nearer the lockup latches and memory clock pins, which the skew at SS
needs.

Make signoff
------------

The first ``make signoff`` of this work failed the partition's slack by 560 ps: make exported
``SDC_USE=flow`` to the sign-off command, which then read the partition's constraints without
the scan-enable case analysis and timed 6,499 scan-enable pins in func. The same export gave the
top's hold-cell and Vt steps the partition's database. ``scripts/signoff.sh`` and
``scripts/ci.sh`` now clear those settings before their steps.

``make signoff`` on commit 8dd3afd, with the databases of run 9 already built (59 minutes)::

    pass  signoff_osf_quad  723 s
          SIGNOFF PASS osf_quad: 28 passed
    pass  signoff_osf_top  1335 s
          SIGNOFF OPEN osf_top (not signed off): 28 passed; open: drc, electrical
    FAIL  clock_osf_top  14 s
          FAIL core_clk skew SS: 128.4 ps (335.6 to 463.9), limit 100 ps, earliest at scan_lockup_11_11/CLK
    pass  hold_osf_top, vt_osf_top, scan_osf_top, xprop_osf_top, flat_timing, power_block
    16 passed, 1 failed
