Clock, hold-cell, Vt and flat timing reports
============================================

The targets that the sign-off command does not measure are judged by four reports of the
project: ``make clock_report``, ``make hold_report`` and ``make vt_report`` for one level, and
``make flat_timing`` for the top with its partitions. Their limits are in
``scripts/targets.tcl``. Each prints a PASS or FAIL line for every check and exits non-zero on a
miss or on an input that it cannot read. ``make report_cases`` shows each report refusing a bad
input from ``tests/cases/report_*``.

The partition was built from RTL to GDS and views on one thread five times: at commit 10297c8,
and after each of four merges of main's flow, which brought hold repair in func and shift
together with buffered ports (dda7fe9), memory straps and the sign-off constraints in repair
(2e3959d), a repair stage on the extracted routes with smaller memory clock buffers (f9f056b),
and signal wires from M2 up (8bbcde5). The partition's figures below are from the fifth build
unless marked, made by the reports as they stand at 8bbcde5. The top was placed and taken
through ``make LEVEL=osf_top final`` with the flow of f9f056b. Its clock tree stage finished
and its first global route stopped on congestion, so the top has no final database, and its
figures come from the clock tree database and are estimates.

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

The cells that each corner needs, and the causes grouped for the integrator, are defined in
:doc:`reports`. The branch and shift rules follow the clock structure and not the mode whose path is worse,
so the split is the same at every corner. The SLVT share counts standard cells. The starting
utilization is the one that the floorplan stage logs when it sizes the core. Flat timing links
the top's final netlist with the partition's final netlist in each of ``u_quad0`` to
``u_quad3`` and reads each level's SPEF, the partition's with ``read_spef -path``.

Partition
---------

=====================================  ============  ============  ============  ============  ============
figure                                 10297c8       dda7fe9       2e3959d       f9f056b       8bbcde5
=====================================  ============  ============  ============  ============  ============
rxq_clk insertion / skew at SS (ps)    232.9 / 79.5  234.3 / 84.7  238.5 / 85.4  236.2 / 83.1  233.5 / 80.9
core_clk insertion / skew at SS (ps)   244.8 / 54.0  253.6 / 80.2  254.1 / 84.3  249.0 / 61.9  249.6 / 58.0
hold cells                             2,022         2,185         2,225         2,190         2,408
hold-cell area (um2)                   139.6         153.2         155.8         157.7         172.8
hold-cell share of cell area           3.06%         3.31%         3.37%         3.41%         3.72%
SLVT share of cells                    3.9%          5.1%          3.4%          3.4%          3.9%
=====================================  ============  ============  ============  ============  ============

The first build repaired hold in func alone, and its hold cells were judged in func alone. Every
later build misses the rxq_clk skew at SS, and the second and third also exceeded the
partition's 250 ps share of core_clk insertion::

    FAIL rxq_clk skew SS: 80.9 ps (152.5 to 233.5), limit 80 ps, earliest at g_lane[1].u_capture.word_data[25]$_SDFF_PP0_/CLK

=========  ======  ==============  ===================================
clock      corner  insertion (ps)  skew (ps), earliest to latest
=========  ======  ==============  ===================================
rxq_clk    SS      233.5           80.9, 152.5 to 233.5
rxq_clk    TT      166.7           58.2, 108.4 to 166.7
rxq_clk    FF      129.1           45.1, 84.1 to 129.1
core_clk   SS      249.6           58.0, 191.6 to 249.6
core_clk   TT      187.1           46.6, 140.5 to 187.1
core_clk   FF      152.0           39.5, 112.5 to 152.0
=========  ======  ==============  ===================================

The rxq_clk skew runs from the capture band, which the tree hangs 20 ps early on purpose, to the
write side, and the 5% derates add about 19 ps to it. Without derates the same database gives
61.8 ps of rxq_clk skew at SS, inside the limit, and 237.7 ps of core_clk insertion. The
earliest core_clk pin is a lane memory's read clock (``g_lane[1].u_ram.u_macro/rclk``), which
the tree schedules ahead. The 250 ps is the partition's share of the 590 ps from the top root,
so a miss there only binds once the flat figure misses too, and the fifth build meets it by
0.4 ps.

Hold cells by cause at SS. TT and FF differ by up to five cells a row (FF counts 368 memory
cells and 61 between branches):

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       533    42.0        0.91
memory     363    29.9        0.64
branches   62     3.8         0.08
boundary   127    9.7         0.21
scan       1,025  63.5        1.37
shift      218    19.0        0.41
other      80     4.8         0.10
untimed    0      0           0
total      2,408  172.8       3.72
=========  =====  ==========  ==================

The total is within the 8% at every corner. Scan chain links take the largest share, since a
link from one flip-flop's output to the next one's scan input has almost no delay, and the PIPE
inputs the second. The shift row is the paths between the rxq and core trees, which only shift
times.

::

    PASS slvt_cells: 3.9% (1138 of 29329 cells, 2.6% of cell area), limit 25%
    PASS start_utilization: 54.0%, target 54% +- 1

Top, estimates from the clock tree database
-------------------------------------------

``make LEVEL=osf_top hold_report vt_report REPORT_DB=build/osf_top/place/9_cts.odb`` gave the
same hold table at every corner. The database has no wires, so its timing has no parasitics.

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       0      0           0
memory     1,146  99.0        2.78
branches   585    39.7        1.12
boundary   317    20.1        0.56
scan       668    51.1        1.44
shift      0      0           0
other      9      0.5         0.01
total      2,725  210.4       5.91
=========  =====  ==========  ==================

That is 5.91% of the top's 3,559.0 um2 of standard cells before any repair on the routes, so
2.1 points of the 8% are left for route repair. The queue memories' pins take the most, and
the skew between the top's gated and ungated branches the next, which the clock plan means
to balance. That row moved most between builds (1,021 cells at the second build, 84 at the
third, 585 at the fourth). SLVT was 9.4% of the top's cells (2,316 of 24,680). The flow's own
timing of that stage missed setup by 342.7 ps at SS on 59 ends, which route repair would have
to close.

The top's clock tree netlist was also read flat with the partitions
(``FLAT_TOP=build/osf_top/place/9_cts``, written in a scratch session). The top's nets carry no
parasitics there, so its wire delay is missing and every figure is optimistic.

=========  ========================  ==========================  ========================
corner     core_clk insertion (ps)   core_clk skew (ps)          rxq_clk insertion / skew
=========  ========================  ==========================  ========================
SS         350.4                     142.1, 208.3 to 350.4       253.9 / 85.8
TT         258.4                     106.9, 151.4 to 258.4       181.6 / 61.1
FF         207.1                     87.4, 119.6 to 207.1        141.9 / 47.9
=========  ========================  ==========================  ========================

The insertion from the top root is well inside 590 ps, but the skew across the levels misses
100 ps at SS and TT. The earliest pin at SS is a register of the top's output beat
(``u_merge.rec_header[17]``) and the latest a flip-flop inside ``u_quad0``, so the top's tree
reaches its own registers about 140 ps before the partitions' flip-flops at SS. The rxq_clk
figures are the same in all four quads.

Flat timing
-----------

``make flat_timing`` and ``make LEVEL=osf_top clock_report hold_report vt_report`` fail at every
corner and mode, because the top has no final netlist, database or SPEF::

    FAIL flat func SS: missing build/osf_top/final/osf_top.v
    FAIL clock SS: missing build/osf_top/final/osf_top.v
    FAIL hold_area SS: missing build/osf_top/final/osf_top.odb
    FAIL slvt_cells: missing build/osf_top/final/osf_top.odb

On the clock tree netlist the flat read runs, and each session fails on the top's missing SPEF.
Its worst setup is +72.2 ps at SS in func (a lane's read pointer into its memory's address). Its
worst hold misses come from the top's constraints, not from the layout:

* The top's constraints find each clock multiplexer's select pin by its fan-in from
  ``test_mode``. In the flat read, ``get_fanin`` without ``-flat`` returns nothing at pins inside
  a partition instance (with ``-flat`` it returns ``test_mode``), so the partitions' rxq
  multiplexers get no case analysis. The timer then checks ``test_mode`` as a clock gate at
  each multiplexer, which misses hold by 194.4 ps at ``u_quad0/u_rxq_mux.u_mux`` in func at SS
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
