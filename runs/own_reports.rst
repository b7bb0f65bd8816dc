Clock, hold-cell, Vt and flat timing reports
============================================

The targets that the sign-off command does not measure are judged by four reports of the
project: ``make clock_report``, ``make hold_report`` and ``make vt_report`` for one level, and
``make flat_timing`` for the top with its partitions. Their limits are in
``scripts/targets.tcl``. Each prints a PASS or FAIL line for every check and exits non-zero on a
miss or on an input that it cannot read. ``make report_cases`` shows each report refusing a bad
input from ``tests/cases/report_*``.

The partition was built from RTL to GDS and views on one thread twice: at commit 10297c8, and
again after the flow that repairs hold in func and shift together and buffers the ports
(40752cc) was merged (dda7fe9). The figures below are from the second build unless marked, and
the reports that made them are those of commit 388afbb. The top was placed and taken through
``make LEVEL=osf_top final`` with the same flow. Its clock tree stage finished, and its first
global route stopped on congestion, so the top has no final database and its figures come from
the clock tree database and are estimates.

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
shift scenes that repair held, under the flow's constraints. The first rule that fits decides:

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

=======================================  ================  ===============
figure                                   before, 10297c8   after, dda7fe9
=======================================  ================  ===============
rxq_clk insertion / skew at SS (ps)      232.9 / 79.5      234.3 / 84.7
core_clk insertion / skew at SS (ps)     244.8 / 54.0      253.6 / 80.2
hold cells                               2,022             2,185
hold-cell area (um2, % of cells)         139.6, 3.06%      153.2, 3.31%
SLVT share of cells                      3.9%              5.1%
=======================================  ================  ===============

The hold figures before the merge were judged in func alone, as that flow repaired. After it,
the partition misses two clock checks at SS::

    FAIL core_clk insertion SS: 253.6 ps, limit 250 ps, latest at g_lane[1].u_folder.block_content[19]$_SDFFE_PP0P_/CLK
    FAIL rxq_clk skew SS: 84.7 ps (149.6 to 234.3), limit 80 ps, earliest at g_lane[2].u_capture.word_data[28]$_SDFF_PP0_/CLK

=========  ======  ==============  ===================================
clock      corner  insertion (ps)  skew (ps), earliest to latest
=========  ======  ==============  ===================================
rxq_clk    SS      234.3           84.7, 149.6 to 234.3
rxq_clk    TT      167.6           61.3, 106.3 to 167.6
rxq_clk    FF      130.5           48.2, 82.3 to 130.5
core_clk   SS      253.6           80.2, 173.4 to 253.6
core_clk   TT      187.7           59.3, 128.4 to 187.7
core_clk   FF      151.0           47.3, 103.7 to 151.0
=========  ======  ==============  ===================================

The rxq_clk skew runs from the capture band, which the tree hangs 20 ps early on purpose, to the
write side, and the 5% derates add about 19 ps to it. Without derates the same database gives
65.7 ps of rxq_clk skew and 241.5 ps of core_clk insertion at SS, both inside their limits. The
earliest core_clk pin is a lane memory's read clock (``g_lane[2].u_ram.u_macro/rclk``), which
the tree schedules ahead. The 250 ps is the partition's share of the 590 ps from the top root,
so a miss here only binds once the flat figure misses too.

Hold cells by cause, the same at every corner but for one cell that FF counts as memory and
not as scan:

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       596    45.7        0.99
memory     284    21.0        0.45
branches   55     3.3         0.07
boundary   113    10.2        0.22
scan       931    56.8        1.23
shift      132    11.9        0.26
other      74     4.3         0.09
untimed    0      0           0
total      2,185  153.2       3.31
=========  =====  ==========  ==================

The total is within the 8% at every corner. Scan chain links take the largest share, since a
link from one flip-flop's output to the next one's scan input has almost no delay, and the PIPE
inputs the second. The shift row is the paths between the rxq and core trees, which only shift
times. Five cells were inserted by the setup repair of the route stage, which the flow's own
count of hold repair leaves out.

::

    PASS slvt_cells: 5.1% (1500 of 29357 cells, 3.2% of cell area), limit 25%
    PASS start_utilization: 54.0%, target 54% +- 1

Top, estimates from the clock tree database
-------------------------------------------

``make LEVEL=osf_top hold_report vt_report REPORT_DB=build/osf_top/place/9_cts.odb`` gave the
same hold table at every corner, but for one cell. The database has no wires, so its timing
has no parasitics.

=========  =====  ==========  ==================
cause      cells  area (um2)  share of cells (%)
=========  =====  ==========  ==================
pipe       0      0           0
memory     970    85.8        2.41
branches   1,021  80.5        2.26
boundary   488    30.5        0.86
scan       778    60.1        1.69
shift      0      0           0
other      1      0.1         0
total      3,258  257.0       7.21
=========  =====  ==========  ==================

That is 7.21% of the top's 3,561.9 um2 of standard cells before any repair on the routes, so
the top has 0.8 points of the 8% left for route repair. The queue memories' pins take the
most, and the next is the skew between the top's gated and ungated branches, which the
clock plan means to balance. SLVT was 8.0% of the top's cells (1,999 of 24,842).

The top's clock tree netlist was also read flat with the partitions
(``FLAT_TOP=build/osf_top/place/9_cts``, written in a scratch session). The top's nets carry no
parasitics there, so its wire delay is missing and every figure is optimistic.

=========  ========================  ==========================  ========================
corner     core_clk insertion (ps)   core_clk skew (ps)          rxq_clk insertion / skew
=========  ========================  ==========================  ========================
SS         353.5                     146.8, 206.7 to 353.5       251.9 / 87.4
TT         259.6                     109.6, 150.0 to 259.6       180.8 / 63.1
FF         207.3                     88.7, 118.7 to 207.3        141.4 / 49.6
=========  ========================  ==========================  ========================

The insertion from the top root is well inside 590 ps, but the skew across the levels misses
100 ps at SS and TT. The earliest register is one of the top's own (``leave_q[14]``) and the
latest is inside ``u_quad0``, so the top's tree reaches its own registers about 150 ps before
the partitions' flip-flops at SS.

Flat timing
-----------

``make flat_timing`` and ``make LEVEL=osf_top clock_report hold_report vt_report`` fail at every
corner and mode, because the top has no final netlist, database or SPEF::

    FAIL flat func SS: missing build/osf_top/final/osf_top.v
    FAIL clock SS: missing build/osf_top/final/osf_top.v
    FAIL hold_area SS: missing build/osf_top/final/osf_top.odb
    FAIL slvt_cells: missing build/osf_top/final/osf_top.odb

On the clock tree netlist the flat read runs, and each session fails on the top's missing SPEF.
Its worst setup is +10.2 ps at SS in func (``pipe_rx_data_valid_1[0]`` into quad 1's capture
band). Its worst hold misses come from the top's constraints, not from the layout:

* The top's constraints find each clock multiplexer's select pin by its fan-in from
  ``test_mode``. In the flat read, ``get_fanin`` without ``-flat`` returns nothing at pins inside
  a partition instance (with ``-flat`` it returns ``test_mode``), so the partitions' rxq
  multiplexers get no case analysis. The timer then checks ``test_mode`` as a
  clock gate at each multiplexer, which misses hold by 195.5 ps at ``u_quad0/u_rxq_mux.u_mux``
  in func at SS and by 4.7 ns at quad 2's in shift.
* The top's constraints carry no exceptions for the crossings inside the partitions. In the
  first flat run, on the placed top before the merge, the write pointer's synchronizer input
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
