Idle and full-load power
========================

The standard-cell power of both levels was measured idle and at full load with ``make
LEVEL=osf_quad power_report`` and ``make LEVEL=osf_top power_report`` at commit a51cad9 (the
report of 44edf67 with the hold repair and port buffers of the flow merged in), at SS, TT and FF,
one corner a session on one thread. The partition was read from its routed database
(``make LEVEL=osf_quad final``) with extracted parasitics and propagated clocks. The top is not
routed yet, so its report reads the placed database with estimated parasitics and ideal clocks,
and it counts no clock tree buffers. The partition meets the 15% target at every corner. The top
misses it at every corner.

The target is the block's, so it is judged on the sum of the top's own cells and its four
partitions (``make power_block``). The block meets it at every corner, with 13.48% at SS on the
routed top.

Results
-------

Power is in mW. The memories and, at the top, the partitions are macros and are left out of the
ratio. The partitions' timing views carry no power, so the top's macro figure is its twelve
queue memories alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Idle
     - Idle leakage
     - Full load
     - Ratio
     - Verdict
     - Macros idle / full load
   * - osf_quad
     - SS
     - 1.599
     - 0.332
     - 15.076
     - 10.61%
     - pass
     - 0.52 / 22.09
   * - osf_quad
     - TT
     - 1.605
     - 0.041
     - 18.354
     - 8.75%
     - pass
     - 0.52 / 22.09
   * - osf_quad
     - FF
     - 2.067
     - 0.024
     - 24.000
     - 8.61%
     - pass
     - 0.52 / 22.10
   * - osf_top, placed
     - SS
     - 2.086
     - 0.312
     - 8.425
     - 24.76%
     - fail
     - 1.55 / 66.14
   * - osf_top, placed
     - TT
     - 2.243
     - 0.038
     - 10.094
     - 22.22%
     - fail
     - 1.55 / 66.15
   * - osf_top, placed
     - FF
     - 2.850
     - 0.022
     - 12.902
     - 22.09%
     - fail
     - 1.55 / 66.15

The memories' Liberty views are typical-only, so the macro figures are estimates. They give
about 5.5 mW for each memory at full load, well above the 1.2 mW and 1.8 mW that IR analysis
takes.

Leakage is 21% of the partition's idle power at SS and under 3% at TT and FF. The rest of the
idle power is the clock of the free branches (678 core and 77 rxq clock pins in a partition)
and their flip-flops' internal power, so free-branch clocking, not leakage, sets the idle
figure.

The block
---------

``make -j 3 power_block`` runs the report of each level without a verdict of its own: the top at
``osf_tb.dut``, and each of ``u_quad0`` to ``u_quad3`` at its own scope, read onto the
partition's routed database. It sums their idle and full-load standard-cell power per corner and
judges the sum against 15%. The partitions are taken from the top's database, and a partition
that is missing, read at another partition's scope or reported with faults fails the sum.

The run at commit fbece95 read the top's placed database (``build/osf_top/place/8_detail_place.odb``,
estimated parasitics, ideal clocks) and the partition's final one, both built from the flow of that
commit.
``POWER_TOP_STAGE=routed`` switches the top to ``build/osf_top/final/osf_top.odb`` once its final
stage can be built, and ``make signoff`` sets it. Power is in mW.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top idle / full load
     - Each partition idle / full load
     - Block idle
     - Block full load
     - Ratio
     - Verdict
   * - SS
     - 2.112 / 8.458 (24.97%)
     - 1.604 to 1.605 / 15.054 to 15.067 (10.65 to 10.66%)
     - 8.530
     - 68.706
     - 12.42%
     - pass
   * - TT
     - 2.247 / 10.107 (22.24%)
     - 1.622 to 1.623 / 18.340 to 18.357 (8.84 to 8.85%)
     - 8.738
     - 83.507
     - 10.46%
     - pass
   * - FF
     - 2.854 / 12.917 (22.09%)
     - 2.090 to 2.091 / 23.982 to 24.003 (8.71%)
     - 11.215
     - 108.898
     - 10.30%
     - pass

The partitions take 88% of the block's full load at SS and 75% of its idle power, so their
margin carries the top's miss. The levels' own figures differ from the table above by under
0.3 points, because the partition was built again with the repair stage on extracted routes and
the top was placed again on its new views. The run printed::

    POWER block SS: idle 8.5303 mW, full load 68.7063 mW, ratio 12.42%, limit 15%: PASS
    POWER block TT: idle 8.7384 mW, full load 83.5067 mW, ratio 10.46%, limit 15%: PASS
    POWER block FF: idle 11.2152 mW, full load 108.8983 mW, ratio 10.30%, limit 15%: PASS

On the routed top
~~~~~~~~~~~~~~~~~

``make -j 3 power_block POWER_TOP_STAGE=routed`` on the routed top of :doc:`route_top_2` and the
partition of :doc:`closure_quad` (builds of commit 38178f6). The top's clock tree adds to both
of its figures, and more to idle, since the free root and its branches run while the gated ones
stop::

    osf_top   SS         2.853     8.520     33.49
    block     SS         9.271    68.768     13.48
    POWER block SS: idle 9.2713 mW, full load 68.7679 mW, ratio 13.48%, limit 15%: PASS
    POWER block TT: idle 9.5665 mW, full load 83.4829 mW, ratio 11.46%, limit 15%: PASS
    POWER block FF: idle 12.3345 mW, full load 109.0813 mW, ratio 11.31%, limit 15%: PASS

Activity
--------

The activity comes from the simulator's dump of two testbench runs with seed 1, read at
``osf_tb.dut.u_quad0`` for the partition and at ``osf_tb.dut`` for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - State in the window
   * - ``workload``
     - 1,000 to 6,000
     - capture armed, all 16 lanes in step from 281 ns to 6,453 ns, root gates open
   * - ``idle``
     - 500 to 3,000
     - after reset, capture disarmed, every ``pipe_rx_valid`` low, root gates closed from 33 ns

Synthesis keeps the register names only inside flattened instance names such as
``g_lane[1].u_read.rptr[0]$_SDFF_PP0_``, and it leaves the register outputs on unnamed nets.
Read directly, the RTL dump annotated the 543 ports of the partition and none of its 6,632
flip-flops. ``scripts/map_activity.py`` therefore writes the dump again with the netlist's ports
and output pins as its signals. Each flip-flop takes its RTL register bit, inverted on a QN pin,
and each kit cell or memory that the RTL instantiates takes its own output pins. The rest of the
logic takes activity propagated from these.

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops and latches
     - Output from the dump
     - Not from the dump
   * - osf_quad
     - 6,632
     - 6,628 (99.9%)
     - 4 scan lockup latches
   * - osf_top
     - 4,577
     - 4,561 (99.7%)
     - 16 scan lockup latches

The report fails below 95%. The clock ports take their toggles from the dump. Each root gate
passes its input clock for the share of the window in which its enable was high, and the tree
carries the gate's output activity to the clock pins behind it. The report finds the gated root
gates by query, as the gates whose enable comes from a register, and fails an idle window in
which any of them or any clock pin behind it toggles. The partition at SS printed::

    idle: 6628 of 6632 register outputs from the dump (99.9%)
    idle: gate u_core_gated_gate.u_icg, enable high 0.000, passes 0.000 of its clock, 0 of 4965 clock pins toggle
    idle: gate u_rxq_gated_gate.u_icg, enable high 0.000, passes 0.000 of its clock, 0 of 920 clock pins toggle
    idle: standard cells 1.5989 mW (sequential 0.9353, combinational 0.1596, clock 0.5040, leakage 0.3318), macros 0.5156 mW
    POWER osf_quad SS: idle 1.5989 mW, full load 15.0761 mW, ratio 10.61%, limit 15%: PASS

Three registers of the partition were checked by hand against the RTL dump over the workload
window. The power tool's activity matched the toggle counts, and the QN pins carry the
complement of the RTL duty.

.. list-table::
   :header-rows: 1

   * - Register
     - Toggles in the RTL dump
     - RTL duty
     - QN pin in the power tool
   * - ``ts_value_q[0]``
     - 5,000
     - 0.500
     - 1.000e9 per s, duty 0.500
   * - ``g_lane[2].u_write.wptr[3]``
     - 615
     - 0.492
     - 1.230e8 per s, duty 0.508
   * - ``g_lane[1].u_fifo.stamps[2][5]``
     - 0
     - 0.000
     - 0, duty 1.000

Quads 1 to 3, each read at its own scope on the same partition database, gave the same idle
power and a full load within 0.1% of quad 0.

The top's miss
--------------

The figures of this section come from the placed top. The routed top's power by unit and group,
from ``make reports``, is in :doc:`reports`.

The top's own full load is small, and its free branch holds 1,485 of its 4,585 clock pins. Among
them are the 768 ``qrec_data_q`` registers that take the quad records from the partitions and
the 128 ``reg_rdata_q`` registers of the register read data. The branch table of the
specification puts neither on the top's free branch. Grouped by unit, the top at SS gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle (mW)
     - Full load (mW)
   * - ``qrec_data_q``
     - 0.658
     - 0.818
   * - root clock gates
     - 0.274
     - 0.971
   * - ``u_timestamp``
     - 0.269
     - 0.269
   * - ``u_cfg_decoder``
     - 0.250
     - 0.246
   * - ``reg_rdata_q``
     - 0.110
     - 0.110
   * - port buffers
     - 0.094
     - 2.019
   * - ``u_merge``
     - 0.032
     - 1.359
   * - ``u_deskew_ctrl``
     - 0.026
     - 1.173
   * - queues without their memories
     - 0.025
     - 0.878

With ``qrec_data_q`` and ``reg_rdata_q`` on the gated branch, the top would idle at about
1.32 mW, which is 15.6% of its full load and still above the limit, because the timestamp, the
configuration decoder and the free root must keep running. About a quarter of the top's full
load is the port buffers of the 576-bit output beat, which drive the ports' load from the
constraints. The fix belongs to the RTL and to a review of the top's idle budget against its own
small full load, and neither is made here. The miss stands in ``signoff/pending``.

The top's miss does not fail the block. The block keeps 2.6 points of margin at SS, before the
top's clock tree is counted.

Refused inputs
--------------

``make power_cases`` runs the partition's report at SS on two bad inputs, and both are refused::

    FAULT idle: gate u_core_gated_gate.u_icg is open in the idle window (4965 clock pins toggle)
    FAULT idle: gate u_rxq_gated_gate.u_icg is open in the idle window (920 clock pins toggle)
    tests/cases/bad_power_gates_open/: refused as expected
    FAULT workload: 0.1% of register outputs from the dump, below 95%
    FAULT idle: 0.1% of register outputs from the dump, below 95%
    tests/cases/bad_power_scope/: refused as expected

``make -j 3 power_block_cases`` runs the block's sum at SS with quad 3 left out and with quad 2
read at the scope of quad 1. Both are refused for their reason::

    FAULT u_quad3: a partition of osf_top with no report
    tests/cases/bad_block_power_missing/: refused as expected
    FAULT u_quad2 SS: activity read at osf_tb.dut.u_quad1, not at osf_tb.dut.u_quad2
    tests/cases/bad_block_power_scope/: refused as expected

Not checked
-----------

The top's figures have no clock tree, so its tree buffers are missing from both runs, and they
must be taken again on the routed top. Combinational activity is propagated from zero-delay RTL
activity, so glitches are not counted. Only seed 1 and one window of each run were used. In the
block's sum each partition is read alone with its own constraints, so its ports see the
constraints' drive and load, not the top's cells. The top's final database was not read, because
the top has not been routed yet.
