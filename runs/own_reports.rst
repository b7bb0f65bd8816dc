Clock, hold-cell, Vt and flat timing reports
============================================

The targets that the sign-off command does not measure are judged by four reports of the
project: ``make clock_report``, ``make hold_report`` and ``make vt_report`` for one level, and
``make flat_timing`` for the top with its partitions. Their limits are in
``scripts/targets.tcl``. Each prints a PASS or FAIL line for every check and exits non-zero on a
miss or on an input that it cannot read. ``make report_cases`` shows each report refusing a bad
input from ``tests/cases/report_*``.

The partition was built from RTL to GDS and views on one thread three times: at commit 10297c8,
after main's flow that repairs hold in func and shift together and buffers the ports was merged
(dda7fe9), and after main's memory straps and reset-port buffers were merged (2e3959d), whose
sessions with both modes take the sign-off constraints. The figures below are from the third
build unless marked, made by the reports of commit b0ad09c. The top was placed and taken through
``make LEVEL=osf_top final`` with the same flow. Its clock tree stage finished and its first
global route stopped on congestion, so the top has no final database, and its figures come
from the clock tree database and are estimates.

How the figures are taken
-------------------------

Clock figures come from the final database and its SPEF, one corner a session, in func with the
sign-off constraints and propagated clocks. Insertion is the latest rising arrival at a register
clock pin, as the timer's latency report gives it, so memory clock pins count. Skew runs from the
earliest early arrival to the latest late one, so it includes the 5% derates and gives no credit
for the common path. At the top the partitions' registers count, since the top is read flat.

Hold cells are the cells that hold repair names ``hold`` and a number, whose Liberty cell is a
buffer or delay cell. A cell that setup repair later resized keeps its name and is counted. The
base of the 8% is the standard-cell area of the level, without fill, taps, memories and
partitions. Each cell's cause is read off its worst hold path at that corner, over the func and
shift scenes that repair held, under the constraints that repair used (sign-off's, with the
scan enables held in each mode). The first rule that fits decides:

=========  ===============================================================================
cause      rule
=========  ===============================================================================
pipe       the path starts at a ``pipe_`` input
memory     the path ends at a memory pin
scan       the path starts or ends at a ``scan_`` port, or ends at a scan or scan-enable
           pin or a lockup latch
boundary   the path starts or ends at a port or at a partition
branches   launch and capture hang behind different clock gates of one root
shift      launch and capture hang behind different roots, or only shift times the path
other      none of these, for example a capture-band register, which its branch clocks early
untimed    no timed hold path runs through the cell
=========  ===============================================================================

The branch and shift rules follow the clock structure and not the mode whose path is worse,
so the split is the same at every corner. The SLVT share counts standard cells. The starting
utilization is the one that the floorplan stage logs when it sizes the core. Flat timing links
the top's final netlist with the partition's final netlist in each of ``u_quad0`` to
``u_quad3`` and reads each level's SPEF, the partition's with ``read_spef -path``.

Partition
---------

=====================================  ============  ============  ============
figure                                 10297c8       dda7fe9       2e3959d
=====================================  ============  ============  ============
rxq_clk insertion / skew at SS (ps)    232.9 / 79.5  234.3 / 84.7  238.5 / 85.4
core_clk insertion / skew at SS (ps)   244.8 / 54.0  253.6 / 80.2  254.1 / 84.3
hold cells                             2,022         2,185         2,225
hold-cell area (um2)                   139.6         153.2         155.8
hold-cell share of cell area           3.06%         3.31%         3.37%
SLVT share of cells                    3.9%          5.1%          3.4%
=====================================  ============  ============  ============

The first build repaired hold in func alone, and its hold cells were judged in func alone. Since
the second, the partition misses two clock checks at SS::

    FAIL core_clk insertion SS: 254.1 ps, limit 250 ps, latest at g_lane[3].u_folder.block_content[72]$_SDFFE_PP0P_/CLK
    FAIL rxq_clk skew SS: 85.4 ps (153.1 to 238.5), limit 80 ps, earliest at g_lane[1].u_capture.word_data[30]$_SDFF_PP0_/CLK

=========  ======  ==============  ===================================
clock      corner  insertion (ps)  skew (ps), earliest to latest
=========  ======  ==============  ===================================
rxq_clk    SS      238.5           85.4, 153.1 to 238.5
rxq_clk    TT      170.2           61.3, 109.0 to 170.2
rxq_clk    FF      132.5           48.0, 84.5 to 132.5
core_clk   SS      254.1           84.3, 169.8 to 254.1
core_clk   TT      189.2           62.7, 126.5 to 189.2
core_clk   FF      153.3           50.8, 102.5 to 153.3
=========  ======  ==============  ===================================

The rxq_clk skew runs from the capture band, which the tree hangs 20 ps early on purpose, to the
write side, and the 5% derates add about 19 ps to it. Without derates the same database gives
66.0 ps of rxq_clk skew and 242.0 ps of core_clk insertion at SS, both inside their limits. The
earliest core_clk pin is a lane memory's read clock (``g_lane[1].u_ram.u_macro/rclk``), which
the tree schedules ahead. The 250 ps is the partition's share of the 590 ps from the top root,
so a miss here only binds once the flat figure misses too.

Hold cells by cause, the same at every corner but for one cell that TT and FF count as scan or
branches and SS as other:

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       552    42.6        0.92
memory     266    20.8        0.45
branches   58     3.5         0.08
boundary   128    11.5        0.25
scan       945    57.4        1.24
shift      218    16.6        0.36
other      58     3.4         0.07
untimed    0      0           0
total      2,225  155.8       3.37
=========  =====  ==========  ==================

The total is within the 8% at every corner. Scan chain links take the largest share, since a
link from one flip-flop's output to the next one's scan input has almost no delay, and the PIPE
inputs the second. The shift row is the paths between the rxq and core trees, which only shift
times. Seven cells were inserted by the setup repair of the clock tree and route stages (1 and
6), which the flow's own count of hold repair leaves out.

::

    PASS slvt_cells: 3.4% (1010 of 29378 cells, 2.3% of cell area), limit 25%
    PASS start_utilization: 54.0%, target 54% +- 1

Top, estimates from the clock tree database
-------------------------------------------

``make LEVEL=osf_top hold_report vt_report REPORT_DB=build/osf_top/place/9_cts.odb`` gave the
same hold table at every corner. The database has no wires, so its timing has no parasitics.

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       0      0           0
memory     1,116  92.6        2.63
branches   84     5.2         0.15
boundary   672    41.8        1.19
scan       719    52.9        1.50
shift      0      0           0
other      2      0.1         0
total      2,593  192.6       5.46
=========  =====  ==========  ==================

That is 5.46% of the top's 3,527.9 um2 of standard cells before any repair on the routes, so
2.5 points of the 8% are left for route repair. The queue memories' pins take the most, and
the partitions' boundary the next. At the second build the same stage had 1,021 cells between
the top's gated and ungated branches, against 84 now that the flow's repair takes the sign-off
constraints. SLVT was 6.0% of the top's cells (1,481 of 24,485). The flow's own timing of
that stage missed setup by 295.3 ps at SS on 42 ends, which route repair would have to close.

The top's clock tree netlist was also read flat with the partitions
(``FLAT_TOP=build/osf_top/place/9_cts``, written in a scratch session). The top's nets carry no
parasitics there, so its wire delay is missing and every figure is optimistic.

=========  ========================  ==========================  ========================
corner     core_clk insertion (ps)   core_clk skew (ps)          rxq_clk insertion / skew
=========  ========================  ==========================  ========================
SS         361.4                     160.2, 201.1 to 361.4       256.1 / 88.1
TT         266.5                     121.5, 144.9 to 266.5       183.4 / 63.1
FF         213.9                     100.0, 113.9 to 213.9       143.3 / 49.5
=========  ========================  ==========================  ========================

The insertion from the top root is well inside 590 ps, but the skew across the levels misses
100 ps at SS and TT and meets it exactly at FF. The earliest pin is a queue memory's read clock
(``u_queue0.g_slice[1].u_ram.u_macro/rclk``) and the latest a flip-flop inside ``u_quad2``, so
the top clocks its memories about 160 ps before the partitions' flip-flops at SS, where the
clock plan schedules them about 40 ps ahead at FF. The rxq_clk figures are the same
in all four quads.

Flat timing
-----------

``make flat_timing`` and ``make LEVEL=osf_top clock_report hold_report vt_report`` fail at every
corner and mode, because the top has no final netlist, database or SPEF::

    FAIL flat func SS: missing build/osf_top/final/osf_top.v
    FAIL clock SS: missing build/osf_top/final/osf_top.v
    FAIL hold_area SS: missing build/osf_top/final/osf_top.odb
    FAIL slvt_cells: missing build/osf_top/final/osf_top.odb

On the clock tree netlist the flat read runs, and each session fails on the top's missing SPEF.
Its worst setup is +56.9 ps at SS in func (``cfg_valid`` into the configuration decoder). Its
worst hold misses come from the top's constraints, not from the layout:

* The top's constraints find each clock multiplexer's select pin by its fan-in from
  ``test_mode``. In the flat read, ``get_fanin`` without ``-flat`` returns nothing at pins inside
  a partition instance (with ``-flat`` it returns ``test_mode``), so the partitions' rxq
  multiplexers get no case analysis. The timer then checks ``test_mode`` as a clock gate at
  each multiplexer, which misses hold by 142.5 ps at ``u_quad0/u_rxq_mux.u_mux`` in func at SS
  and by 4.7 ns at quad 2's in shift.
* The top's constraints carry no exceptions for the crossings inside the partitions. In the
  first flat run, on the placed top of the first build, the write pointer's synchronizer input
  ``u_quad0/g_lane[0].u_read.g_sync_wptr[0].u_sync.stage[0]`` had a hold check from rxq_clk_0
  to core_clk, which missed by 131 ps, while the partition's own constraints declare that
  crossing bounded with no hold check.

Flat setup and hold can't be judged until the top's constraints give the partitions' case
analysis and crossing exceptions for each quad instance.

Not done
--------

The top was not routed, so its clock figures, hold cells after route repair, flat setup and
hold, and SLVT share on the final database were not measured. The flat and hold reports read
the SPEF that the final stage writes, one for every corner, since ASAP7 has one set of
extraction rules.
