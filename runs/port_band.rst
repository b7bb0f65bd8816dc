PIPE port band, deskew fence and signal wires from M2 at the top
================================================================

The top of :doc:`route_top_3` left two sign-off items open: 592 PIPE ports without a buffer at
the top (electrical) and router M1 wires at cell pins (drc). The port band of
:doc:`../doc/floorplan` puts a buffer for every PIPE and ``rxq_rst_n`` port on its bit's column,
and needed the partition's PIPE pins at an even pitch, so the partition was built again first.
Runs 1 to 6 are full ``make LEVEL=osf_top final`` runs at six threads on that partition, unless
they stopped at global route.

Runs
----

====  ==============================================  ====================  ====================
run   change                                          SS setup, flow        outcome
====  ==============================================  ====================  ====================
P     partition: PIPE pins on M3 at 0.324 um, PIPE    +26.0 ps (eco)        hold +10.05 ps (FF)
      budget 480 ps, eco hold margin 10 ps
1     band of four rows under the partitions, each    -64.2 ps at GR        stopped
      buffer fixed on its column
2     as 1, setup repaired again after hold repair    +8.9 ps at GR         2,513 router
                                                                            violations, stopped
3     as 2, deskew fence at density 0.4               -84.9 ps at GR        stopped
4     as 2, deskew fence with its 4,438 gates at      +40.9 ps routed       8 router violations
      density 0.55
5     as 4, partitions one row above the band         +45.9 ps (eco)        0 violations
6     as 5, signal wires from M2                      +42.8 ps (eco)        0 violations, sign-off
7     as 6, fill in the band                          +42.8 ps (eco)        0 violations
====  ==============================================  ====================  ====================

Causes and fixes
----------------

*Setup after hold repair.* In run 1 one net of the deskew loop, 8 um long, took a detour of
about 100 um on its global route, up through a queue memory's pin channel and back, after the
route stage's hold repair had put 601 cells into those channels. Setup, met at +40 ps before
the hold repair, missed by 64 ps on two ends. The route stage now repairs setup once more on the
new global routes when it is negative (run 2: +8.9 ps).

*Deskew fence.* Run 2's detailed route stopped after six rounds with 2,513 violations, and the
eco stage's route ended at 2,204. Of the 2,507 in the report, 1,613 lay within x 90 to 100 um and
160 to 170 um, y 165 to 185 um, at the west and east edges of the deskew controller's fence
(95.1 and 160.6 um). The fence found its members by name, which in the synthesized netlist finds
only the controller's 1,092 registers. Of the 4,439 gates between them, about 3,300 stood above
y = 180 um, in the queue memories' pin channels, and most of the rest along the fence's edges,
so every path of the controller crossed the fence's edge and the channels. A wider fence of
registers alone (run 3) only lengthened the controller's paths. In run 4 the fence takes the
registers and the combinational fan-in of their data pins, 5,530 cells at a density of 0.55,
and the detailed route took 36 s instead of 160 s and left 8 violations. The memory channels
then hold the memories' own hold buffers and little else.

*Band rail.* Run 4's 8 violations were one short on M1 and one on M2 for each partition, where
the band's top VSS rail, 9 nm above the band's edge, overlaps the partition's obstruction::

    violation type: Short
        srcs: net:VSS inst:u_quad0
        bbox = (1.7280, 2.1600) - (56.8080, 2.1690) on Layer M1

The partitions now stand one row's height above the band, with no row between (run 5).

*Signal wires from M2.* Run 5 still drew 4,213 M1 wires and 4,405 M1 patches at cell pins, the
class that broke V0.M1.AUX.3 at sign-off. Run 5 of :doc:`route_top_3` had routed from M2 and
left 2,217 violations, when the controller's gates filled the memories' pin channels. With them
in the fence, run 6 routes from M2 with no violation, and its only M1 shapes are the vias from
the cell pins to M2, as in the partition.

Band check
----------

A script on run 5's final database read every band port: each of the 596 ports drives one
buffer inside the band, whose centre lies within 18 nm of the port's column (site rounding), and
each of the 1,192 nets of the band has exactly two terminals. No band net runs more than
0.144 um sideways. From the port to the partition pin the band takes at most 27.2 ps at SS
(``pipe_rx_data_2[49]``), within the 30 ps that the partition's PIPE budget of 480 ps leaves
it.

Figures
-------

Run 5, read by the project's own reports (``make hold_report``, ``clock_report``,
``flat_timing``), against the build of :doc:`route_top_3`'s run 9:

=======================================  ===========================  ========================
figure                                   route_top_3 run 9            run 5
=======================================  ===========================  ========================
die                                      255.74 x 225.18 um           255.74 x 226.53 um
                                         (57,589 um2)                 (57,933 um2)
SS setup, flow (eco stage)               +7.2 ps (sign-off)           +45.9 ps
FF hold, flow (eco stage)                +9.6 ps (sign-off)           +10.05 ps
hold cells                               5.46%                        4.63%
core_clk insertion and skew at SS, flat  463.9 and 128.4 ps           454.1 and 128.2 ps
core_clk skew at TT and FF, flat         98.0 and 82.1 ps             87.5 and 74.3 ps
rxq_clk insertion and skew at SS, flat   234.0 and 57.5 ps            233.5 and 65.5 ps
flat timing, worst hold                  +2.1 ps (shift, FF)          +10.0 ps (func and shift,
                                                                      FF)
flat PIPE setup and hold                 not reported                 +309.9 ps (SS), +38.6 ps
                                                                      (FF)
unbuffered ports (sign-off electrical)   592                          0, electrical passes
=======================================  ===========================  ========================

Run 5's sign-off electrical step (``signoff run signoff/osf_top.toml --only electrical``)
passed every item; it failed only on the pending row for the unbuffered ports, which has gone.
The core_clk skew at SS is not changed by this work.

Sign-off of run 6
-----------------

``signoff run signoff/osf_top.toml`` on run 6's database (24 minutes) passed 25 checks. The
drc check passed every rule that it judges, with signal wires from M2 and no M1 wire
(``wire_length_M1_um`` 0); it failed only on the pending row for the M1 markers, which has gone.
Three checks failed on the layout::

    error legal: check_placement gave no verdict
    fail wells: 576 n-wells reach no tap (fill every row): 217.107,1.8225 um, ...
    fail osf_quad: no run of its own has judged this GDS

The band had no fill: the blockages over its free sites, which keep other cells out, kept fill
out too, so each buffer's well stood alone. The timer that sign-off uses to check the placement
stopped on the 632 blockages in the DEF (a vector index of 640 against 218 entries). In run 7
the blockages are taken out before fill in the route and eco stages, and put back over the free
sites when the eco stage takes fill out for its repair, so the final database holds the band
filled and no blockage. The third failure needs the partition's own run on the new partition.

=====================================  ==========================
sign-off figure, run 6                 value
=====================================  ==========================
setup, func SS                         +53.1 ps
hold, worst                            +9.0 ps
static IR drop                         1.50% (10.5 mV)
router violations, drc violations      0, 0
drc windows                            120 of 598
mutants caught                         93.3% (28 of 30)
=====================================  ==========================

Channel rows, port hold and the final run
-----------------------------------------

Run 7's final database stopped sign-off's placement check again, now with no blockage left
(``vector::_M_range_check: __n (which is 640) >= this->size() (which is 218)``). The check counts
the rows by their distinct heights (216 here) and indexes them by height from the lowest: the
band's four rows stood alone below 166 um without rows. The channels beside the partitions now
have rows with taps and fill, set aside during placement (:doc:`../doc/floorplan`), and the
check passes.

The flat reading of the clean build missed shift hold from ``rec_ready`` and ``cfg_data`` by up
to 14.2 ps (TT), where the top alone met it with its 10 ps margin: the flat reading counts these
inputs' budgets from the mean clock arrival of both levels' registers, which the partitions'
flip-flops put about 40 ps before the top's at SS. The eco stage now repairs hold from those
inputs against an arrival 25 ps earlier (``ECO_PORT_HOLD_LEAD``), and the flat reading passes
(worst hold +10.0 ps at FF).

``make signoff`` on a clean checkout of commit 2ee546f, on six threads (39 minutes)::

    pass  signoff_osf_quad  713 s
          SIGNOFF PASS osf_quad: 28 passed
    FAIL  signoff_osf_top  865 s
          SIGNOFF FAIL osf_top (not signed off): 28 passed; failed: record
    pass  floorplan_osf_top, clock_osf_top, hold_osf_top, vt_osf_top, scan_osf_top,
          xprop_osf_top, flat_timing, power_block and those of the partition
    18 passed, 1 failed

The top's one failure was the record of :doc:`route_top_3`'s figures. ``signoff run --record``
on the same layouts, with the testbench of commit 25ae2da, wrote both levels' figures to
``runs/signoff.csv``; the ``make signoff`` of the landed commit is named in the README.
