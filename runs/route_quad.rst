First route and sign-off of the partition
=========================================

The partition was taken through the new clock tree, route and final stages (``make LEVEL=osf_quad
final views``, 8 threads) at commit 6779bff, and the whole sign-off was then run on its final DEF
and GDS (``signoff run signoff/osf_quad.toml -j 6``, 22 minutes).

Flow figures
------------

===============================  ==================  =========  ==========  =========
point                            SS setup WNS / TNS  SS hold    FF setup    FF hold
===============================  ==================  =========  ==========  =========
after clock tree and repair      +1.2 / 0 ps         +24.8 ps   +123 ps     +10.0 ps
global route, after repair       -3.1 / -3.1 ps      +28.4 ps   +138 ps     +10.0 ps
routed, extracted                +14.1 / 0 ps        +22.1 ps   +165 ps     +5.0 ps
===============================  ==================  =========  ==========  =========

Global routing needed its extra iterations to clear 465 tracks of overflow, and detailed routing
ended with no violation after the back-to-back lane memories were moved half a halo apart (the
first route left three spacing markers between memories 1 and 2, which stood 10 nm apart). Hold
cells are 2,020 cells of 139.5 um2, 3.1% of the 4,564 um2 of cell area. The SLVT share is 2.6%
of cell area. Clock insertion at SS is 191 to 245 ps on core_clk (skew 54 ps) and 153 to 233 ps
on rxq_clk (skew 79 ps), with the 5% derates in the spread. The memories' clock pins came out
level with their launching registers instead of 20 ps ahead, because no tree net within 40 um of
the memories arrives early enough; reaching further raised the rxq skew to 110 ps.

Sign-off
--------

Passed: lock, design, size, bench, coverage, placement, grid, macros, routing, lvs (traced, the
kit has no LVS deck), drc, corners, clocks, sdc, constrained, exceptions. Open: mutants. Failed:

::

    ERROR rtl          yosys exited with 1: ... Cannot add cell `\clock_capture_lane0'
                       because a signal with the same name was already created
    FAIL  parasitics   fail SS: 126 of 29295 loaded nets have no or partial parasitics
                       (unrouted or open?): clock_capture_lane0, ... clock_memory1_wclk
    FAIL  electrical   fail port_buffers: 236 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/shift/SS: -0.083837 ns ... g_lane[1].u_read.rptr_gray[1] to
                       g_lane[1].u_write.g_sync_rptr[1].u_sync.stage[0]; 53 of 13401 endpoints miss
                       fail hold/func/FF: -0.001314 ns, scan_in[0] to ... drop_count_gray[4]/SI
    FAIL  gatesim      fail synth/test=cfg: fails from seed3: osf_cfg_decoder.sv:225: Assertion failed

Causes: the clock tree stage named an inserted buffer and its output net alike, which stops the
sign-off's netlist reader (rtl, structure, crossings, equiv, power, ir and the final gate-level
runs) and leaves those nets unannotated. Ports were not buffered. In shift every tree runs on
scan_clk, so the paths between the rxq and the core trees are ordinary hold paths there, and the
flow repaired hold in func only. The testbench starts with its resets already low, so from a
random start the reset synchronizers have no falling edge before the first clock edge and an
assertion sees random state. Setup met at every corner in both modes.
