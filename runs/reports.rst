Hold cells needed and power by unit
===================================

``make reports`` reads the final databases of both levels and gives, at SS, TT and FF, the hold
cells of each level by cause with the cells that each corner needs, and the power of each level
and of the block with the top's power split by unit and group. It was run at commit 2d78927 on
the layouts of a clean ``make signoff`` at commit c4703b0, which passed 19 of 19 steps with the
block at 13.18%, 11.34% and 11.20% of full load when idle. The run took 125 s on four cores at
six threads. Its hold figures equal those of that sign-off run, and its power figures agree
with them to 0.001 mW.

How the figures are taken
-------------------------

Hold cells and their causes are read as :doc:`own_reports` describes. For each hold cell the
report takes its worst hold path at the corner, over the modes that repair held (func and shift
in the partition, func at the top), and the cell's own delay on it, from its input to its
output. The cell is needed when the slack less that delay is negative. Cells in series can each
be spare while their path needs some of them, so the report also counts the cells whose worst
path misses hold without the delay of every hold cell on it (column ``on_path``). Removing a
cell also changes the load of its driver, which neither count models.

The causes are grouped for the integrator:

==============  ===========================
group           causes
==============  ===========================
memory_pins     memory
boundary_pipe   boundary, pipe
scan_shift      scan, shift
other           branches, other, untimed
==============  ===========================

The power report assigns every standard cell of a level to one unit, in this order:

================  ==========================================================================
unit              cells
================  ==========================================================================
clock_tree        cells whose every output is a clock (tree buffers, clock gates, the root
                  multiplexer), which is the power tool's clock group
port_band         buffer chains from the ports of ``BAND_PORTS`` (the PIPE and rxq reset
                  inputs in the port band), hold buffers included
port_buffers      buffer chains from the other input ports and into the output ports
``POWER_UNITS``   cells named by the unit's RTL hierarchy (``u_merge.*``) or, at the top
                  level, by the register (``qrec_data_q[*]``)
rest              the other registers and lockup latches
================  ==========================================================================

Synthesis names registers and kit cells by their hierarchy but leaves the rest of the logic,
hold and repair buffers unnamed (11,135 of the top's 25,082 instances besides fill and taps
are ``_N_``). Each unnamed
cell takes the unit of the nearest named cell or memory that it feeds, and else of the nearest
one that feeds it. The units are ``u_timestamp``, ``u_cfg_decoder``, ``u_deskew_ctrl``,
``u_queue*``, ``u_merge``, ``qrec_data_q`` and ``reg_rdata_q`` at the top, and ``g_lane*``,
``u_regs`` and ``u_packer`` in the partition. A unit that matches no cell fails the report.

Each cell's power is the power tool's own per-instance figure (``sta::instance_power``, which
``report_power -instances`` prints), in the group that the tool gives it: clock if every output
is a clock, else sequential or combinational. Memories and partitions are macros and stay out
of the breakdown, as they stay out of the level's figure. ``scripts/power_breakdown.py`` fails
the breakdown unless the units add up, part by part and group by group, to the tool's groups,
and in total and leakage to the level's figure that the block sums. Rows are written to 1 nW and
the level's figure to 0.1 uW from groups read at seven significant figures, so the sums must
agree within 0.5 uW. They agreed within 0.002 uW on the groups and 0.1 uW on the totals.

``make reports`` passes make's ``-o`` for both final databases down to every sub-make
(``KEEP_LAYOUTS``), so that it reads the layouts as built and never starts a rebuild. It writes
``build/reports/hold.txt`` and ``build/reports/power.txt``, each beginning with the commit and
the databases' dates, and fails when a report fails or a corner's table, hold-area verdict,
block sum or breakdown is missing.

Hold cells needed
-----------------

Cells needed, their area in um2, and the cells on paths that need their hold cells, by group.
The totals are unchanged from sign-off: 1,917 cells (3.16%) in the partition and 3,760 (7.63%)
at the top, against 8%.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Cells (um2)
     - Needed SS
     - Needed TT
     - Needed FF
     - On path SS / TT / FF
   * - osf_quad
     - memory_pins
     - 269 to 273 (25.0 to 25.3)
     - 34 (3.4)
     - 194 (19.1)
     - 226 (21.8)
     - 38 / 198 / 230
   * - osf_quad
     - boundary_pipe
     - 550 (46.8)
     - 393 (34.0)
     - 117 (10.5)
     - 74 (6.7)
     - 455 / 492 / 498
   * - osf_quad
     - scan_shift
     - 963 (64.8)
     - 0
     - 33 (2.8)
     - 93 (7.6)
     - 101 / 142 / 227
   * - osf_quad
     - other
     - 131 to 135 (9.2 to 9.5)
     - 0
     - 0
     - 0
     - 0 / 0 / 0
   * - osf_quad
     - total
     - 1,917 (146.1)
     - 427 (37.4)
     - 344 (32.4)
     - 393 (36.0)
     - 594 / 832 / 955
   * - osf_top
     - memory_pins
     - 1,254 to 1,256 (77.2 to 77.3)
     - 0
     - 89 (5.2)
     - 749 (44.9)
     - 124 / 985 / 1,230
   * - osf_top
     - boundary_pipe
     - 1,682 to 1,683 (129.8)
     - 0
     - 0
     - 0
     - 91 / 93 / 96
   * - osf_top
     - scan_shift
     - 820 to 823 (55.4 to 55.6)
     - 42 (3.1)
     - 89 (6.6)
     - 154 (11.3)
     - 136 / 211 / 276
   * - osf_top
     - other
     - 1 (0.1)
     - 0
     - 0
     - 0
     - 0 / 0 / 0
   * - osf_top
     - total
     - 3,760 (262.5)
     - 42 (3.1)
     - 178 (11.8)
     - 903 (56.2)
     - 351 / 1,289 / 1,602

The partition's PIPE inputs need their cells at SS (375 of 437) and few at FF (13), although
every PIPE cell is on a path that needs its chain at every corner. The memories need theirs
mostly at FF.

At the top, no boundary cell is needed at any corner, and fewer than 100 lie on paths that need
their hold cells. A scratch run of the hold report at commit 2d78927, which printed each
boundary cell's path at FF, put 1,337 of the 1,683 on the partitions' ``qrec_data`` outputs into
``qrec_data_q`` and 129 on ``reg_rdata`` into ``reg_rdata_q``. Their worst paths hold by 35 to
60 ps at FF, read with the partitions' timing views. The boundary cells make up 3.77 of the
top's 7.63 points. Before any of them is taken out, the same paths must be read flat with the
partitions (``make flat_timing``), which these counts do not do.

Power
-----

``make -j 2 power_block POWER_TOP_STAGE=routed``, run by ``make reports``. Power is
standard-cell power in mW. The four partitions agree within 0.03 mW, so quad 0 stands for them.

.. list-table::
   :header-rows: 1

   * - Corner
     - osf_top idle / full load (ratio)
     - osf_quad (u_quad0) idle / full load (ratio)
     - Block idle / full load
     - Block ratio, limit 15%
   * - SS
     - 2.758 / 8.717 (31.64%)
     - 1.579 / 15.021 (10.51%)
     - 9.073 / 68.835
     - 13.18%, pass
   * - TT
     - 3.087 / 10.460 (29.52%)
     - 1.603 / 18.320 (8.75%)
     - 9.500 / 83.779
     - 11.34%, pass
   * - FF
     - 4.006 / 13.616 (29.42%)
     - 2.065 / 23.964 (8.62%)
     - 12.268 / 109.528
     - 11.20%, pass

The top's idle power by unit, with its full load beside it:

.. list-table::
   :header-rows: 1

   * - Unit
     - SS idle / load
     - TT idle / load
     - FF idle / load
   * - clock_tree
     - 1.044 / 3.237
     - 1.294 / 4.060
     - 1.722 / 5.372
   * - qrec_data_q
     - 0.652 / 0.810
     - 0.784 / 0.966
     - 1.008 / 1.243
   * - u_timestamp
     - 0.319 / 0.319
     - 0.375 / 0.374
     - 0.480 / 0.480
   * - u_cfg_decoder
     - 0.262 / 0.259
     - 0.298 / 0.298
     - 0.382 / 0.381
   * - rest
     - 0.139 / 0.142
     - 0.165 / 0.168
     - 0.212 / 0.216
   * - reg_rdata_q
     - 0.110 / 0.110
     - 0.132 / 0.132
     - 0.169 / 0.170
   * - u_queue*
     - 0.062 / 0.981
     - 0.008 / 1.137
     - 0.005 / 1.462
   * - u_deskew_ctrl
     - 0.059 / 1.198
     - 0.009 / 1.391
     - 0.007 / 1.798
   * - u_merge
     - 0.056 / 1.409
     - 0.010 / 1.669
     - 0.008 / 2.152
   * - port_buffers
     - 0.041 / 0.063
     - 0.005 / 0.032
     - 0.003 / 0.037
   * - port_band
     - 0.014 / 0.190
     - 0.008 / 0.233
     - 0.009 / 0.305
   * - total
     - 2.758 / 8.717
     - 3.087 / 10.460
     - 4.006 / 13.616

By group, idle:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock network
     - Sequential
     - Combinational
     - Internal
     - Switching
     - Leakage
   * - SS
     - 1.044
     - 1.485
     - 0.229
     - 1.844
     - 0.609
     - 0.305
   * - TT
     - 1.294
     - 1.693
     - 0.100
     - 2.269
     - 0.782
     - 0.036
   * - FF
     - 1.722
     - 2.173
     - 0.111
     - 2.977
     - 1.007
     - 0.021

The clock network takes 38% of the top's idle power at SS and 42 to 43% at TT and FF, for the
free root and its branches run while the gated ones stop. The ``qrec_data_q`` registers, which
take the quad records from the partitions on the free branch, come next with about a quarter, and
then the timestamp and the configuration decoder, which run by design. Those four give 83% of
the idle figure at SS. The queues, the deskew controller and the merge idle at leakage alone.
Idle sequential power is internal power, which the registers draw at their clock pins while
their data stands still. Leakage is 11% of idle at SS and 1% or less at TT and FF.

The port buffers, the output beat's among them, take 0.03 to 0.06 mW at full load, against the
2 mW that the placed top gave in :doc:`power`. A scratch count of the dump found 14,110 toggles
of ``rec_payload`` over its 512 bits in the 5 us of the workload window, so its buffers switch
little against their 10 fF loads.

The top's breakdown at SS reads::

    clock_tree               1.044         0.000         0.000         0.466         0.558         0.020         1.044
    qrec_data_q              0.000         0.648         0.004         0.628         0.000         0.024         0.652
    sum of units             1.044         1.485         0.229         1.844         0.609         0.305         2.758
    power tool               1.044         1.485         0.229         1.844         0.609         0.305         2.758
    PASS breakdown osf_top SS idle: units add to 2.7580 mW (0.3054 leakage), the report gives 2.7580 mW (0.3054); worst group part off by 0.001 uW, limit 0.5 uW

Refused inputs
--------------

``make report_cases``, ``make LEVEL=osf_quad power_cases`` and ``make power_breakdown_cases``
refuse the new bad inputs for their reasons::

    FAIL hold_area SS: build/osf_quad/final/osf_quad.odb holds osf_quad, not osf_top
    FAIL reports: hold osf_quad WC: no hold table
    FAULT unit u_packr matches no cell of osf_quad
    FAULT breakdown osf_quad SS idle: units add to 1.3112 mW (0.3050 leakage), the report gives 1.5785 mW (0.3105); worst group part off by 261.804 uW, limit 0.5 uW

The first case is a database of the other level. A sub-make keeps the exported ``REPORT_DB`` of
the level that it was called from, and before this check the top's hold report read the
partition's database and passed. The last case is the partition's own breakdown with the idle
line of ``u_regs``' registers taken out. The existing cases of the hold, power and block power
reports are still refused.

Not checked
-----------

The needed counts read each level alone, the top with the partitions' timing views, and were
not taken from the flat reading. They rest on the cell's own delay and do not model the
changed load of its driver. The breakdown's attribution of unnamed cells follows connectivity,
not the RTL, so a cell between two units is counted once, in the unit of the nearest named cell
that it feeds. Glitches, the activity of other seeds and windows, and the memories' power by
unit were not measured. The partition's breakdown was checked but is not tabled here.
