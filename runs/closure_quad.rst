Closure and sign-off of the partition
=====================================

The partition was taken from the first route (:doc:`route_quad`, commit 6779bff) to a whole
sign-off that passes. Each run below was a full ``make LEVEL=osf_quad final`` on six threads
(about 1.5 minutes), judged at global route and after the route, and the decisive ones were
followed by ``signoff run signoff/osf_quad.toml -j 6``.

Runs
----

==========  ==========================================  ===========  ===========  ==========  ===========
commit      change                                      SS setup     FF hold      IR VDD      sign-off
==========  ==========================================  ===========  ===========  ==========  ===========
6779bff     first route (func repair only)              +14.1 ps     +5.0 ps      1.35%       16 pass
40752cc     both modes in repair, ports buffered,       +14.7 ps     +9.4 ps      1.35%       16 pass, 5 fail
            cell and net names apart
8faa6c8     memory straps, reset port buffers,          +28.0 ps     +9.6 ps      1.18%       all but IR
            sign-off constraints in repair
7d070aa     eco stage, M5 pitch 2.7 um, BUFx4f on       +6.2 ps      +9.6 ps      0.52%       IR, DRC miss
            memory clocks
fa8cfd5     signal wires from M2 up                     +19.4 ps     +8.9 ps      0.44%       PASS (with
                                                                                              record run)
96bcef0     capture band at the mean rxq arrival        +26.7 ps     +5.3 ps      0.44%       PASS
==========  ==========================================  ===========  ===========  ==========  ===========

Slack is sign-off's where a sign-off ran (the last two rows, worst over func and shift), else the
flow's own after the route.

Causes and fixes
----------------

*Netlist names.* The clock tree stage gave an inserted buffer and its net one name, which the
sign-off netlist reader refused, so rtl, structure, crossings, equiv, power and IR could not
run. Inserted cells now end in ``_buffer`` or ``_driver``, and the final stage stops on any net
named like a cell.

*Hold in shift.* In shift every tree runs on ``scan_clk``, and 53 endpoints between the rxq and
core trees missed hold by up to 84 ps at SS. The clock tree, route and eco stages now read the
constraints of both modes into one session, a scene for each corner and mode, and repair holds
all of them. The first try gave the shift mode's port budgets no clock arrival, because its
scenes did not exist yet when its constraints were read, and hold repair then chased a 197 ps
miss on every scan enable; the scenes are now made before the mode's constraints. With the
scan enables of the flip-flops left free, both modes timed the functional and scan paths
together, and setup repair strung inverters ahead of the root gates' enable drivers (-58.9 ps
at global route). The sessions with both modes now take sign-off's constraints, which hold the
scan enables in each mode, and the enable drivers are kept at their size.

*Port buffers.* ``buffer_ports`` buffered 522 ports but passed over the two reset inputs, which
reach only set and reset pins; the flow inserts those two itself.

*IR drop.* The drop map showed about 1.5 mV over the logic and 7 mV on the memories, whose M4
supply pins met the core's M5 straps once or twice. A memory grid with M5 straps at 1.08 um
took the memories to 2.6 mV. The worst point then moved to one rail in the pin channel between
two memories, 2.7 um from the nearest strap, where two BUFx12f memory clock buffers stood
together (8.3 mV). Halving the M5 pitch to 2.7 um gave 0.52%, and a BUFx4f for each memory
clock pin, which is a single 25 fF load, 0.44%::

    PASS  ir   drop/VDD 0.44014 % (at most 0.5), 3.08 mV at clock_memory3_wclk_buffer (17.226, 48.87)
               drop/VSS 0.29971 % (at most 0.5), 2.1 mV at g_lane[3].u_ram.u_macro (49.81, 36.912)

*Setup after the route.* Hold buffers sized on global routes ended on a longer wire after the
detailed route: a scan input path went from +5 ps to -38 ps at SS. The new eco stage repairs
setup and hold on the extracted routes; that run added 140 cells and left +6.2 ps.

*DRC.* One V0.M1.AUX.3 marker (a V0 narrower than the M1 over it) stood where a router M1 wire
had merged with a cell pin; no stock block breaks that rule. Signal wires now start on M2. Three
DRC runs with different window draws, 36 of the die's 102 windows each, then found nothing.

*rxq skew.* The project's clock report found rxq_clk skew of 80.9 ps at SS with the 5% derates
(limit 80), from the capture band hung 20 ps ahead at FF. At the mean arrival the skew is
51.1 ps and hold cells take 3.29% of cell area, less than before (3.72%).

Sign-off at 96bcef0
-------------------

``signoff run signoff/osf_quad.toml -j 6``, 13 minutes::

    setup/func/SS    0.026729 ns (at least 0), scan_en to u_core_gated_gate.u_icg/SE
    hold/func/SS     0.028627 ns (at least 0), dsk_drop[2] to dsk_drop_q[2]$_SDFF_PP0_/D
    hold/func/FF     0.007928 ns (at least 0), ts_value[46] to ts_value_q[46]$_SDFF_PP0_/D
    hold/shift/FF    0.005275 ns (at least 0), g_lane[0].u_write.wptr_gray[5]$_SDFF_PP0_/QN to g_lane[0].u_read.g_sync_wptr[5]...
    mutants:all      86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    coverage:lines   97.408 % (at least 90), 714 of 733 covered
    coverage:branches 95.38 % (at least 90), 289 of 303 covered
    power:total      41.97 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS osf_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own reports on the same build (``make LEVEL=osf_quad clock_report hold_report
vt_report``)::

    PASS rxq_clk skew SS: 51.1 ps (177.9 to 229.0), limit 80 ps, earliest at scan_lockup_2_2/CLK
    PASS core_clk insertion SS: 249.9 ps, limit 250 ps, latest at g_lane[2].u_folder.block_content[86]$_SDFFE_PP0P_/CLK
    PASS hold_area SS: 2031 cells, 151.1 um2, 3.29% of 4594.7 um2 of standard cells, limit 8%
    PASS slvt_cells: 3.2% (928 of 28925 cells, 2.0% of cell area), limit 25%

Not checked here: the partition inside the top, which flat timing judges once the top is routed.
The memories' timing and power rest on their typical-only views and are estimates. The
partition's core_clk insertion of 249.9 ps uses up its 250 ps share of the 590 ps budget.
