Scan and reset simulations of both levels
=========================================

The scan shift and capture simulation and the four-state reset simulation were run on both
levels with one thread (``make LEVEL=osf_quad scan_sim xprop_sim scan_sim_timed`` and ``make
LEVEL=osf_top scan_sim xprop_sim``). The figures below are from commit 5dab9b6, whose flow
repairs hold in both modes and again on the extracted routes. The partition's netlist is its
routed netlist from ``make LEVEL=osf_quad final``. The top's is its placed netlist with stitched
chains, because the top is not routed yet, and its runs place the partition's routed netlist in
all four quads. The untimed runs use the kit's zero-delay cell models, so they check
connectivity and logic, not timing.

Scan chains
-----------

The chains are traced in the netlist from ``scan_in`` through buffers, inverters, lockup latches
and the partition's ports to ``scan_out``. Every chain ended at its own output, no chain forked,
and every scan flip-flop of each level lies on exactly one chain. A marker and a 0011 pattern
arrived at every ``scan_out`` after exactly the traced length, with the polarity that the trace
gave, and the 72 or 73 bits that follow the marker matched.

=========  ======  ==============  ==============  ===============  =====
level      chains  length          lockup latches  buffers a chain  shift
=========  ======  ==============  ==============  ===============  =====
osf_quad   4       1,624 to 1,625  1 a chain       173 to 343       pass
osf_top    16      1,909 to 1,910  2 a chain       179 to 355       pass
=========  ======  ==============  ==============  ===============  =====

The partition's lockup latch sits where a chain passes from the rxq tree to the core tree, and
the top adds one where the chain leaves the partition. At the top, chain C enters quad C/4 at
``scan_in[C mod 4]``, leaves it at the same index after 234 or 235 rxq and 1,390 or 1,391 core
flip-flops, and passes 284 or 285 top flip-flops.

::

    0  1910  2  218  0  u_quad0.scan_in[0]; 235 flops, lockup u_quad0/scan_lockup_0_0;
                        1390 flops, u_quad0.scan_out[0]; lockup scan_lockup_0_0; 285 flops, scan_out[0]
    scan shift chain 0: length 1910, marker after 1910 cycles, 72 bits compared, pass

Capture
-------

After the shift, the resets are released, the chains are loaded twice, the second time
inverted, and each load is followed by one ``scan_clk`` pulse with ``scan_en`` at 0 and
``test_mode`` at 1. Every register on an ungated branch whose D input was known before the pulse
must hold that value after it. The loads put a register write in flight (``LANE_ENABLE`` and then
``LANE_NUMBER`` in each quad, ``SCRATCH`` and then ``CTRL`` at the top), so that configuration
registers take new values too. Every branch and every kind of register must show at least one
register that took a new value.

=====================================  ==============  ===============
figure                                 osf_quad        osf_top
=====================================  ==============  ===============
ungated registers with a known D       755 of 755      4,505 of 4,505
registers wrong after a pulse          0               0
synchronizer stages, new value         108 of 222      432 of 890
gate-enable registers, new value       2 of 3          14 of 14
configuration registers, new value     11 of 20        73 of 113
timestamp registers, new value                         117 of 241
clock nets that showed an edge         33 of 33        121 of 133
=====================================  ==============  ===============

Timed shift of the partition
----------------------------

``make LEVEL=osf_quad scan_sim_timed`` writes the partition's SDF at the fast corner in shift from
the routed database and the final stage's parasitics, and runs the same scan testbench with its
minimum delays, where the chains come closest to hold. The timer gave a worst hold slack of
+9.5 ps and a worst setup slack of +926.9 ps in shift at that corner. All 29,052 cells were
annotated, no timing check fired, and every shift and capture figure matched the zero-delay run.

Reset
-----

Each level starts with every register unknown and every reset asserted. The core reset is
released after 20 core cycles and the rxq resets 4 cycles later. The bench then reads a register
(``LANE_ENABLE`` of the quad, ``ID`` at the top), arms capture for 64 cycles with idle lanes and
disarms it. From the release of the core reset pin to the end, no control output was unknown at
any falling core edge, in the RTL and in the netlist of either level. The control outputs were
known from the second core cycle on, during the reset.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs checked
     - result
   * - osf_quad
     - ``reg_rvalid``, ``ctl_busy``, ``qrec_valid``, ``dsk_fill_ok``, ``dsk_marker``,
       ``dsk_marker_kind``, ``dsk_parked``, ``dsk_parked_kind``, ``dsk_leave``
     - pass in RTL and netlist
   * - osf_top
     - ``cfg_ready``, ``rec_valid``, and at each quad's pins its control outputs as above and
       ``reg_valid``, ``reg_write``, ``ctl_arm``, ``qrec_ready``, ``dsk_read``, ``dsk_hold``,
       ``dsk_release``, ``dsk_drop``
     - pass in RTL and netlist

Data outputs are not checked. At the end of the run all 192 bits of the quad's ``qrec_data``
were still unknown, since that register has no reset and is qualified by ``qrec_valid``. The
top's ``rec_header`` and ``rec_payload`` were known after the read responses.

Refused inputs
--------------

Each target edits the level's own netlist, or the timed run its delays, with the sed scripts in
``tests/cases`` and must see the check fail.

=========================  ============================================  ===========================
case                       edit                                          refused by
=========================  ============================================  ===========================
scan_enable_lost           the flip-flops behind the first scan-enable   chain 0, 37 of 72 bits wrong
                           buffer (``scan_enable_0_0``) have their scan  (quad); chains 2 to 4 (top)
                           enable tied low
scan_chain_open            chain 1 is cut behind its lockup latch        the trace, chain 1 open
scan_capture_clock_lost    the core free branch's gate has no enable     198 and 322 wrong registers
                                                                         (quad), 648 and 630 (top)
xprop_reset_lost           the core reset synchronizer ignores its pin   ``qrec_valid`` and
                                                                         ``cfg_ready`` unknown
timed_late_scan_input      the delays give the wire behind chain 2's     chain 2, 34 of 72 bits
                           lockup latch 12 ns (an edit of the SDF file)  wrong
=========================  ============================================  ===========================

Runs
----

The same verdicts came from three flows. Hold repair in shift added buffers to the chains.

=======  ================================  ====================  ====================  =======
commit   flow                              buffers a chain,      buffers a chain,      verdict
                                           osf_quad              osf_top
=======  ================================  ====================  ====================  =======
a247800  hold repaired in func only        201 to 322            206 to 328            pass
fa5159f  hold repaired in func and shift   171 to 346            177 to 352            pass
5dab9b6  and repaired again after routing  173 to 343            179 to 355            pass
=======  ================================  ====================  ====================  =======

At 5dab9b6 the runs took 12 s (partition scan), 2 s (partition reset), 137 s (partition timed
scan), 36 s (top scan) and 23 s (top reset) on one core, each with its refused cases.

Not checked
-----------

Shift timing is simulated for the partition alone, at the fast corner with minimum delays and
without the 10 ps hold uncertainty of the constraints. Setup at the slow corner was not
simulated, since the timer gives it 927 ps of margin in shift.

The top was simulated placed, before its clock tree and hold repair, so its runs must be repeated
on the routed netlist, which the untimed targets take once it exists. The timed target refuses
the top until then.

Each capture is one pulse after a load. At the top, 12 clock nets of the quads' ungated branches
clocked no register to a new value, though every one did in the partition's own run.
Synchronizer first stages stay off the chains by design and are checked only as ungated
registers in capture.

The reset run covers idle lanes and a simultaneous reset of all domains. A reset of one domain
alone and resets in mid-traffic are left to the bench.
