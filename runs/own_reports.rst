Clock, hold-cell, Vt and flat timing reports
============================================

The targets that the sign-off command does not measure are judged by four reports of the
project: ``make clock_report``, ``make hold_report`` and ``make vt_report`` for one level, and
``make flat_timing`` for the top with its partitions. Their limits are in
``scripts/targets.tcl``. Each prints a PASS or FAIL line for every check and exits non-zero on a
miss or on an input that it cannot read. ``make report_cases`` shows each report refusing a bad
input from ``tests/cases/report_*``.

The partition was built from RTL to GDS and views with ``make LEVEL=osf_quad final views`` on
one thread at commit 10297c8, whose flow is unchanged since, and ``make LEVEL=osf_quad spef``
then wrote its parasitics. The reports ran at commit 186831f. The top was placed and taken
through ``make LEVEL=osf_top final`` on the same commit. Its clock tree stage finished, and
global routing stopped on congestion after the route stage's hold repair, so the top has no
final database and its figures below come from the clock tree database and are estimates.

How the figures are taken
-------------------------

Clock figures come from the final database with extracted parasitics, one corner a session, in
func with the sign-off constraints and propagated clocks. Insertion is the latest rising arrival
at a register clock pin. Skew runs from the earliest early arrival to the latest late one, so it
includes the 5% derates and gives no credit for the common path. At the top the registers of
the partitions count, since the top is read flat.

Hold cells are the cells that hold repair names ``hold`` and a number, whose Liberty cell is a
buffer or delay cell. A cell that setup repair later resized keeps its name and is counted. The
base of the 8% is the standard-cell area of the level, without fill, taps, memories and
partitions. Each cell's cause is read off the worst hold path through it at that corner, under
the constraints that repair ran with (func, scan enables free). The first rule that fits decides:

=========  ===============================================================================
cause      rule
=========  ===============================================================================
pipe       the path starts at a ``pipe_`` input
memory     the path ends at a memory pin
scan       the path starts or ends at a ``scan_`` port, or ends at a scan or scan-enable
           pin or a lockup latch
boundary   the path starts or ends at a port or at a partition
branches   the launching and capturing registers hang behind different root clock gates
other      none of these, for example a register clocked early by the capture band's branch
untimed    no timed hold path runs through the cell
=========  ===============================================================================

The SLVT share counts standard cells. The starting utilization is the one that the floorplan
stage logs when it sizes the core. Flat timing links the top's final netlist with the
partition's final netlist in each of ``u_quad0`` to ``u_quad3`` and reads each level's SPEF,
the partition's with ``read_spef -path``.

Partition
---------

=========  ======  ==============  ===================================
clock      corner  insertion (ps)  skew (ps), earliest to latest
=========  ======  ==============  ===================================
rxq_clk    SS      232.9           79.5, 153.4 to 232.9
rxq_clk    TT      167.4           58.6, 108.9 to 167.4
rxq_clk    FF      131.0           46.7, 84.3 to 131.0
core_clk   SS      244.8           54.0, 190.9 to 244.8
core_clk   TT      181.5           39.6, 141.9 to 181.5
core_clk   FF      147.3           33.3, 114.0 to 147.3
=========  ======  ==============  ===================================

Every clock check passes. The rxq_clk skew at SS is 0.5 ps inside its 80 ps limit, between the
capture band (``g_lane[1].u_capture.word_data[27]``) and the write side
(``g_lane[3].u_write.drop_count[1]``). The capture band is hung early on purpose, so the skew
is set by the plan's choice and not by the tree builder, and any later change to the band's
buffer can push it over. The core_clk insertion uses 244.8 of the 250 ps that the plan gives the
partition.

Hold cells by cause, 2,022 cells in all:

=========  ==========  =============  =============  =============
cause      cells (FF)  SS area (um2)  TT area (um2)  FF area (um2)
=========  ==========  =============  =============  =============
pipe       476         40.7           40.7           40.7
memory     343         24.6           24.7           24.8
branches   74          4.4            4.3            4.3
boundary   114         8.8            8.8            8.8
scan       914         55.2           55.2           55.2
other      101         6.0            6.0            5.9
untimed    0           0              0              0
total      2,022       139.6          139.6          139.6
=========  ==========  =============  =============  =============

The memory and other counts move by one or two cells between corners (341, 342 and 343 memory
cells), because a cell near both can have its worst path at a different end. The total is 3.06%
of 4,564.4 um2 of standard cells, within the 8% at every corner. Scan paths take the largest
share, since a chain link from one flip-flop's output to the next one's scan input has almost no
delay, and the PIPE inputs the second. Twenty-one of the cells were inserted by the setup repair
of the clock tree and route stages (15 and 6), which the flow's own count of hold repair leaves
out.

::

    PASS slvt_cells: 3.9% (1122 of 28753 cells, 2.6% of cell area), limit 25%
    PASS start_utilization: 54.0%, target 54% +- 1

Top, estimates from the clock tree database
-------------------------------------------

``make LEVEL=osf_top hold_report vt_report REPORT_DB=build/osf_top/place/9_cts.odb`` gave the
same hold table at every corner. There are no wires at that stage, so no parasitics.

=========  =====  ===========
cause      cells  area (um2)
=========  =====  ===========
pipe       0      0
memory     1,143  98.8
branches   54     3.5
boundary   394    24.3
scan       553    37.8
other      3      0.2
total      2,147  164.7
=========  =====  ===========

That is 5.30% of 3,109.5 um2 of the top's standard cells, with the queue memories' pins taking
the most, as the plan expected. The clock tree stage still ended 140.8 ps short of hold at SS on
592 ends, and the route stage's hold repair then logged 4,109 more cells of 256.3 um2 before
global routing stopped. If those had stayed, the top would hold about 419 um2 of hold cells,
about 12.5% of its cell area, over the 8% target. That figure is from the flow's log of a run that
did not finish, and no report measured it. SLVT was 2.6% of the top's cells (543 of 20,667).

Flat timing and the top's clocks
--------------------------------

``make flat_timing`` and ``make LEVEL=osf_top clock_report hold_report vt_report`` fail at every
corner and mode because the top has no final netlist, database or SPEF::

    FAIL flat func SS: missing build/osf_top/final/osf_top.v
    FAIL clock SS: missing build/osf_top/final/osf_top.v
    FAIL hold_area SS: missing build/osf_top/final/osf_top.odb
    FAIL slvt_cells: missing build/osf_top/final/osf_top.odb

To try the flat reading itself, both were run once on the placed top
(``FLAT_TOP=build/osf_top/place/8_detail_place``). The partitions linked, their SPEF was read
into all four places, and the missing top SPEF failed each session as it should. The rxq
clocks then read 233.1 ps of insertion and 80.1 ps of skew at SS in every quad, against 79.5 ps
in the partition alone, with the top's wires not yet counted. The top's core_clk has no tree
at placement, so its 6 ns of insertion and the slacks of that run mean nothing.

The same run showed that the top's constraints give no exceptions for the crossings inside the
partitions. Read flat, the write pointer's synchronizer input
``u_quad0/g_lane[0].u_read.g_sync_wptr[0].u_sync.stage[0]`` has a hold check from rxq_clk_0 to
core_clk, which missed by 131 ps, while the partition's own constraints declare that crossing
bounded with no hold check. Flat timing will report such misses until the top's constraints
carry the partition's crossing exceptions for each quad instance.

Not done
--------

The top's clock insertion from its root to the partitions' flip-flops, the skew across both
levels and flat setup and hold were not measured, because the top is not routed. The flow writes
no SPEF, so ``make spef`` writes one from the final database for each corner. ASAP7 has one
set of extraction rules, so the three files are alike. Scan shift was not timed by the hold
report, which follows the flow's constraints.
