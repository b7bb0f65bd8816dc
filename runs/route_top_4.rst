Signal wires from M2 at the top
===============================

Sign-off of the top in :doc:`route_top_3` failed its DRC on two V0.M1.AUX.3 markers, at
(108.73, 181.03) and (132.06, 187.79), on wires of the router on M1 at cell pins. The deck checks
120 of the die's 598 windows of 10 um, so the markers are a sample of a class, and the class is
counted here over the whole final database. The partition routes its signal wires from M2 and
has no such marker. The top had kept M1 because its earlier route from M2, run 5 of
:doc:`route_top_3`, left 2,217 router violations. That run is called the earlier M2 run below.
The runs here are on the flow of d0f5917, without the PIPE port band. :doc:`port_band` reached
the same setting on the flow with that band, where it also put the deskew controller's gates
into its fence.

Run 1 is the build of d0f5917 that this work started from, and run 3 is
``make LEVEL=osf_top final`` on four threads. Run 2 repeated the route stage's repair and
detailed route in a scratch script. Runs 4 and 5 ran the flow's stage scripts on a scratch copy
of the build, with the global placement's random seed set, up to the route stage.

====  ===================================================  ==================  ==========================
run   change                                               SS setup, flow      outcome
====  ===================================================  ==================  ==========================
1     build of d0f5917, signal wires from M1               +9.0 ps at eco      final, 12,729 M1 shapes
2     run 1's clock tree database routed from M2           -94.6 ps at GR      62 violations, stopped
3     signal wires from M2 from placement on (deae6a5)     +7.1 ps at eco      final, clean
4     as 3, placement seed 2                               +13.0 ps routed     clean
5     as 3, placement seed 3                               -55.4 ps at GR      stopped by the 50 ps limit
====  ===================================================  ==================  ==========================

Router M1 at cell pins
----------------------

With ``MIN_ROUTING_LAYER`` at M1 the router takes M1 as a routing layer like any other. Besides
the via landings on the pins, the final database of run 1 holds 12,729 router shapes on M1, on
8,025 of its 25,431 nets: 9,445 patches of at most 27 nm, 2,290 stubs of up to 108 nm and
994 longer wires.

================================  ======  =====
region                            shapes  nets
================================  ======  =====
queue memories' pin channels      7,684   5,052
port band                         3,658   2,490
payload slices                    834     648
memory row, beside the memories   553     404
================================  ======  =====

Where such a shape lies on the V0 cut of a cell pin and the merged M1 is no longer exactly the
cut's width, V0.M1.AUX.3 fires. Both markers are of this kind and lie in pin channels. At
``_28548_`` (AOI21x1, net ``net5565``), in front of ``u_queue1.g_slice[2]``, the router's M1
stands 3 nm off the cut and a patch 7 nm wide widens it. At ``_22790_`` (AO21x1, net
``_02237_``), in front of ``u_queue2.g_slice[0]``, a router wire on M1 crosses the pin's
horizontal bar at the cut. Any pin that the router touches on M1 can break the rule, so the class
goes only if the router stays off M1. The top now routes from M2, as the partition does
(``flow/config/osf_top.tcl``), and the final database of run 3 holds no router shape on M1.

The earlier M2 run's violations
-------------------------------

The violation reports of the earlier M2 run (``10_route.drc.rpt`` and ``11_eco.drc.rpt``, read
with that run's databases) put 2,215 of the 2,217 violations in the centre of the die, between
x = 91 and 171 um, from the partitions' north edge up to y = 210 um:

===============================================  =====  =====  ===========
region                                           route  eco    main layers
===============================================  =====  =====  ===========
port band, west end of the deskew fence          654    464    M4, M2, M6
(x = 91 to 99.5 um)
port band, east end of the fence (x = 156 to     451    306    M4, M2, M6
171 um)
port band, the rest of the fence                 234    150    M3, M4, M5
over the centre memories                         709    468    M6
pin channels of the centre memories              147    107    M6, M5
elsewhere in the memory row                      22     4      M3, M5
===============================================  =====  =====  ===========

Over the memories the violations are shorts and end-of-line spacing on M6, the only horizontal
layer there: 261 over ``u_queue1.g_slice[1]`` and 277 over ``u_queue2.g_slice[1]``, which stand
above the fence's two ends, and 165 over the two between them. A typical one::

    violation type: Short
        srcs: net:net2870 net:net6682
        bbox = (105.0670, 179.4880) - (105.0770, 179.5200) on Layer M6

The pin channels hold 147 of them, 103 within 1 um of a memory's pins, so the channels' own pin
access was not the cause. The crowding comes from the deskew controller. Its 1,092 registers are
fenced at the centre of the port band, and after repair cells take 66% of the fence against 34%
in the rest of the band. The 4,498 gates on the paths between those registers keep no module
name after synthesis and join no fence: 3,864 stand in the pin channels of the four centre
memories and 634 in the band beside the fence (run 1; the earlier M2 run had 3,680 and 833). The
controller's nets therefore cross the fence's ends, 347 nets with a violation at the west end
alone, and the lower edge of the memory row, along which the memories' read data also run to the
merge. With M1 the router had one more vertical layer for pin access there.

The earlier M2 run's detailed route stopped after seven rounds, because its count fell too
slowly::

    [INFO DRT-0199]   Number of violations = 15423.
    [INFO DRT-0199]   Number of violations = 17477.
    [INFO DRT-0199]   Number of violations = 12046.
    ...
    [INFO DRT-0199]   Number of violations = 2217.
    route: 2217 router violations

Its setup of -92.9 ps was read by the eco stage on those unclosed routes, and its worst ends were
deskew registers in the centre (``u_deskew_ctrl.hold_left[27]``).

Signal wires from M2
--------------------

The routing layers also steer the global placement, which is routability-driven, so run 3
changes ``MIN_ROUTING_LAYER`` to M2 and rebuilds from global placement on. The cell density of
the centre is the same as in the earlier M2 run, and the detailed route closed in 12 rounds::

    [INFO DRT-0199]   Number of violations = 14986.
    [INFO DRT-0199]   Number of violations = 9563.
    [INFO DRT-0199]   Number of violations = 6246.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations
    timing SS setup: worst -35.3 ps, tns -203.6 ps, 13 failing ends

The eco stage mended the 13 ends, all in the deskew controller. The memory and boundary hold
cells are fewer than in run 1 (1,080 and 164 against 1,111 and 422)::

    eco: routed repair added 73 cells, 5.4 um2
    eco: 0 router violations
    timing SS setup: worst 7.14 ps, tns 0.0 ps, 0 failing ends
    timing FF hold: worst 10.05 ps, tns 0.0 ps, 0 failing ends
    timing FF_shift hold: worst 10.05 ps, tns 0.0 ps, 0 failing ends
    PASS hold_area FF: 2037 cells, 160.8 um2, 4.88% of 3294.4 um2 of standard cells, limit 8%

The centre stays the tightest part of the die, and its margin is small. Run 2, whose placement
was made for M1, kept 62 violations after 15 rounds: 43 in the fence, 25 of them at its west
end, and 19 within 1 um of the pins of three centre memories. Of two more placement seeds of run
3's flow, run 4 routed clean, and run 5 missed setup by 55.4 ps at global route, beyond the route
stage's limit of 50 ps, so it was not routed. Leaving M1 to the cells costs about 45 ps of setup
at global route (-46.9 ps in run 3 against -2.1 ps in run 1), and detailed routing gives most of
it back.

Figures
-------

Run 1 is the build of d0f5917, with the flow of run 9 of :doc:`route_top_3`; run 3 is the build
of deae6a5. Setup and hold are the eco stage's, at SS and FF, in func and shift. The die is
255.744 x 225.18 um in every run.

=======================================  ==========================  ===================  ================
figure                                   run 1 (M1)                  earlier M2 run       run 3 (M2)
=======================================  ==========================  ===================  ================
router violations, route / eco           0 / 0                       2,217 / 1,499        0 / 0
router M1 shapes in the final database   12,729 on 8,025 nets        0                    0
SS setup                                 +9.0 ps                     -92.9 ps             +7.1 ps
FF hold, func / shift                    +10.0 / +10.0 ps            +7.3 / -3.5 ps       +10.1 / +10.1 ps
hold cells (``make hold_report``)        2,283, 5.46%                not run              2,037, 4.88%
cell area                                3,285.9 um2                 3,301.9 um2          3,294.4 um2
V0.M1.AUX.3 markers (sign-off drc)       2, in :doc:`route_top_3`    not run              0
=======================================  ==========================  ===================  ================

Sign-off
--------

``signoff run signoff/osf_top.toml --only drc`` on run 3's final database (21 minutes). The first
call failed only on the pending row ``osf_top:drc``, under which nothing failed any more, and
the row was removed from ``signoff/pending``. The second call::

    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 120 of the die's 598 windows; --seed draws others
            note: 99697 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL osf_top (not signed off): 1 passed; not run: ...

The deck ran on 120 of the 598 windows, so the drc pass covers a fifth of the die. A third call
with ``--seed 2`` drew another 120 windows and passed as well (18 minutes). The whole die is
covered only by the count of router shapes on M1, which is zero.

Not checked
-----------

The whole sign-off was not run on run 3: timing, IR drop, power, the clock report and the
gate-level simulations of :doc:`route_top_3` still stand for run 1's database, and run 3 was not
read flat with its partitions. The centre's margin was tried on two more placements only. The
memory channels were left as they are, since they held few of the earlier M2 run's violations.
Signal wires from M2 without the gates in the deskew fence were not tried on the flow with the
PIPE port band.
