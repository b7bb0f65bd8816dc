Release 1.3: a stop that meets a release in PARKED (DR-32)
==========================================================

Running the bench over seeds for release 1.3 (:doc:`seeds`) found one failure whose cause lies
in the design: ``test=eidle`` at ``+seed=9`` fails on release 1.2. A joining lane's release
reaches its read side in the first cycle in which the read side sees its write side stopped,
the release is taken, and its skip sets the read pointer P past the stop entry. The lane then
folds its next stream without a park, with timestamps out of line with the lanes in step. The
fault misorders records, so release 1.3 mends it, by a patch of ``osf_elastic_read``
(``eco/release_1.3/park_stop_rtl.patch``) and an ECO of release 1.2's routed partition.

Cause
-----

A printing copy of release 1.2's read side (state changes, releases, P, the core side's copy
of the write pointer and the marker address) was run on ``test=eidle`` at ``+seed=9``. It
printed the lines below for lane 12 (quad 3, lane 0) in the JOIN phase's second sweep, 17 words
behind the lanes in step (state 1 SEEK, 2 PARKED, 3 IN_STEP, 4 DRAIN, 5 STOPPED). The drop and
hold fields are 0 in every line quoted here and are left out::

    TR 7042000 u_quad3.g_lane[0].u_read state 1 -> 2 release 0 skip 0 stopped 0 leave 0 read 1 fill 16 rptr 6 wptr 22 marker 79
    TR 7047000 u_quad3.g_lane[0].u_read state 2 -> 3 release 1 skip 22 stopped 1 leave 0 read 0 fill 20 rptr 6 wptr 26 marker 5
    TR 7048000 u_quad3.g_lane[0].u_read state 3 -> 4 release 0 skip 0 stopped 1 leave 1 read 0 fill 0 rptr 27 wptr 27 marker 5
    TR 7197000 u_quad3.g_lane[0].u_read state 4 -> 5 release 0 skip 0 stopped 1 leave 0 read 0 fill 0 rptr 82 wptr 82 marker 5

The lane parks on the marker at entry 5 and holds entries 6 to 25. The release reaches it in
the first cycle in which it sees its write side stopped, and the stop entry (26) becomes
visible one cycle later, because the write pointer has one register more than the stopped
flag behind the synchronizer. PARKED takes the release ahead of the stop, and the skip of 22
sets P to 27, one entry past the stop entry. The lane enters DRAIN with a fill of 0, never
consumes its stop entry, and folds the next stream from entry 27 without a park until that
stream's stop entry at 7197 ns. At this seed P fell on the next stream's first entry, so by
the pointers no block of that stream was skipped. Lane 13 did the same with a skip of 21 and
a read in the cycle of the release (P 26 plus one discarded read). The bench printed::

    BENCH FAIL lane 12 lost lock 23 rxq cycles after its marker (block 1647, 17 words behind): first record 04000500 does not start at a block between the marker and the loss
    BENCH FAIL lane 13 lost lock 23 rxq cycles after its marker (block 1647, 17 words behind): first record 04000200 does not start at a block between the marker and the loss

Over seeds 1 to 20 and the default, a release met a stop in this way 2 to 12 times a run in
``eidle``. Only at seed 9 did the skip pass the stop entry. In every other case at least two
entries were left before the stop entry, and the lane drained them with JOIN.

Fix
---

A stopped write side now takes precedence over a release in PARKED. The lane returns to SEEK,
P stays where the park left it, and the release is answered with ``dsk_leave`` as release 1.2
answers a release that finds the lane outside PARKED. The lane then discards its entries up
to the stop entry, stops there, and parks at the first marker of its next stream. The
specification already returns a parked lane with a stopped write side to SEEK and drains a
lane only to its stop entry, so the change fixes the order of two rules that it states.
Two conditions of ``osf_elastic_read`` change (``dsk_release && !stopped_sync`` in PARKED,
and ``stopped_sync`` added to the leave condition). The ports of the read side and of the
partition are unchanged.

The other option, sending DRAIN back to SEEK when P is past a stopped write pointer, was not
taken. At seed 9, P equals the write pointer (fill 0), so it would not trigger. A fill of 0
in DRAIN is also normal for a cycle or two while the stop entry crosses, so the test would need
a history of the fill and a comparison of the pointers. It would also leave P past the stop
entry, where the lane never reaches STOPPED.

The same trial on the patched RTL::

    TR 7047000 u_quad3.g_lane[0].u_read state 2 -> 1 release 1 skip 22 stopped 1 leave 1 read 0 fill 20 rptr 6 wptr 26 marker 5
    TR 7069000 u_quad3.g_lane[0].u_read state 1 -> 5 release 0 skip 0 stopped 1 leave 0 read 0 fill 0 rptr 27 wptr 27 marker 5
    TR 7140000 u_quad3.g_lane[0].u_read state 5 -> 1 release 0 skip 0 stopped 0 leave 0 read 1 fill 0 rptr 27 wptr 27 marker 5
    TR 7190000 u_quad3.g_lane[0].u_read state 1 -> 2 release 0 skip 0 stopped 0 leave 0 read 1 fill 16 rptr 60 wptr 76 marker 5

Over seeds 1 to 20 of ``eidle`` the patched RTL passes every run, and ``deskew``, ``reset_rxq``
and ``reset_core`` pass over the same seeds with logs equal to release 1.2's. The logs of all
twelve runs at the default seed are equal before and after the change, and traces of every
lane in ``training``, ``l0_ssc``, ``workload`` and ``overflow`` are equal too, since no release
meets a stop there. Where a release meets a stop with entries left before the stop entry, the
lane now discards those entries instead of recording them with JOIN. This happens 17 times in
the default ``deskew`` run and 2 to 12 times a run in ``eidle``, and the bench accepts either.

ECO of the routed partition
---------------------------

``flow/eco_park_stop.tcl`` reads release 1.2's final partition. For each lane it moves every
load of the QN net of ``dsk_release_q[lane]`` to a gated net, ``release_n | stopped``, except
the scan chain's path (the next flip-flop's scan input, directly or through hold buffers) and the
inverter that release 1.2's ECO added, which keep the ungated release. It adds one term to the input of ``dsk_leave``::

    release_n' = release_n | stopped
    dsk_leave |= !rst & release & stopped

``stopped`` is the inverted QN of the last stage of the lane's stop synchronizer. The inverted
reset comes from the buffered copy of the reset synchronizer's output driven nearest to the
lane's register, as in release 1.2. Three cells a lane (``INVx1``, ``OR2x2``, ``AO31x2``) are
placed in free sites with the released cells locked, and the nets whose pins changed are routed
again. The stage printed::

    eco: lane 0 moved 2 loads of _05993_ to the gated release
    eco: lane 1 moved 2 loads of _05994_ to the gated release
    eco: lane 2 moved 2 loads of _05995_ to the gated release
    eco: lane 3 moved 2 loads of _05996_ to the gated release
    eco: a stop wins over a release added 12 cells, 1.5 um2
    eco: 0 router violations

.. list-table:: ``dsk_leave`` of each lane after the ECO stage, worst over SS and FF in func and shift
   :header-rows: 1

   * - Lane
     - Setup slack (ps)
     - Hold slack (ps)
   * - 0
     - +376.6
     - +25.7
   * - 1
     - +383.6
     - +29.3
   * - 2
     - +341.1
     - +21.5
   * - 3
     - +318.7
     - +16.3

The partition read +30.37 ps of setup at SS and +10.04 ps of hold at FF before the edit and
+30.08 and +10.04 ps after it, so no repair was run. The gated release's paths into the read
pointer and the memory's read address are inside that worst setup figure. Release 1.2 has no
spare cells, so this is again an all-layer ECO. The top's own layout is not changed.

The first form of the stage skipped only loads on a scan input pin. In lanes 0 and 3 the chain
leaves ``dsk_release_q`` through a hold buffer (``hold6305``, ``hold6014``), which that form moved
to the gated net, so the chain passed through the new OR gate. Sign-off traces no chain and the
equivalence check holds ``scan_en`` at 0, so both passed, but the project's scan shift
simulation of release 1.3 failed at those chains in both levels::

    FAILED chain 0: open after 672 flops at net _05993_ in osf_quad
    FAILED chain 3: open after 688 flops at net _05996_ in osf_quad

The stage now keeps every load that leads only to scan inputs through buffers on the ungated
net, and the shift simulations pass (``make LEVEL=osf_quad eco3-scan_sim``, ``eco3-scan_sim_timed``
and ``LEVEL=osf_top eco3-scan_sim``)::

    PASS scan shift of 4 chains and capture of 755 ungated registers
    PASS scan shift of 16 chains and capture of 4505 ungated registers

CI now runs the partition's shift simulation of release 1.3. The routed partition of the ECO is equivalent to the patched RTL (``make equivalence-eco3``)::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
      boxes, compared at their pins alone: 4

Sign-off
--------

``signoff run signoff/osf_quad_eco3.toml`` ran on the present form of the ECO stage and the
changed late join phase, on a build in the working folder. Every check
of the layout, timing, equivalence and frozen tables passed. The bench and the gate-level runs
fail in ``rearm`` alone, on the late join phase of DR-29, which no release mends yet
(:doc:`late_join`)::

    PASS  frozen       6 of 6 items passed, 111 s
    PASS  slack        42 of 42 items passed, 141 s
    FAIL  bench        16 of 17 items passed, 175 s
            fail run/test=rearm: BENCH FAIL lane 4: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11; ...
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  rtl          6 of 6 items passed, 226 s
    PASS  drc          3 of 3 items passed, 375 s
    FAIL  gatesim      22 of 24 items passed, 506 s
    SIGNOFF FAIL osf_quad_eco3 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

Coverage and mutants need a bench that passes, so they fail with it. The frozen table compared
the layout with release 1.2's final DEF: ports, pins, pin order, outline, clock tree and
placement unchanged, 12 cells added, none removed, resized or moved, and 33 nets routed again.
The sign-off figures are +30.7 ps of setup at SS and +9.6 ps of hold at FF, as in release 1.2.

make signoff of release 1.3 so far
----------------------------------

``make signoff SIGNOFF_RELEASES=1.3`` ran on a clean clone of commit 7c9ecd1, with the first
form of the ECO stage and the phase before its return to a legal interval. It rebuilt every
layout from the checkout and passed 21 of 27 steps in 45 minutes of steps::

    build_osf_quad               pass 148 s
    build_osf_top                pass 172 s
    build_eco                    pass 67 s
    build_eco2                   pass 76 s
    build_eco3                   pass 73 s
    signoff_osf_quad_eco3        FAIL 750 s
    signoff_osf_top_eco3         FAIL 967 s
    equivalence_eco3             pass 7 s
    top_unchanged_eco3           pass 0 s
    regression_eco3              FAIL 130 s
    clock_osf_quad_eco3          pass 5 s
    hold_osf_quad_eco3           pass 10 s
    vt_osf_quad_eco3             pass 1 s
    scan_osf_quad_eco3           FAIL 5 s
    xprop_osf_quad_eco3          pass 2 s
    clock_osf_top_eco3           pass 18 s
    hold_osf_top_eco3            pass 5 s
    vt_osf_top_eco3              pass 0 s
    scan_osf_top_eco3            FAIL 13 s
    xprop_osf_top_eco3           pass 18 s
    scan_timed_osf_quad_eco3     FAIL 5 s
    flat_timing_eco3             pass 32 s
    power_block_eco3             pass 59 s
    reports_eco3                 pass 99 s
    handoff_eco3                 pass 18 s
    readback_osf_quad_eco3       pass 7 s
    readback_osf_top_eco3        pass 7 s

Both sign-offs fail in the bench, coverage, mutants and gate-level runs of ``rearm`` (DR-29),
and the top's ``levels`` check with them, since it reads the partition's failing report; every
other check passed at both levels. ``regression_eco3`` fails in ``rearm`` alone. The three scan
steps failed on the first form of the stage, as above, and pass on the present one. The clock,
hold, Vt, four-state, flat timing, power, report, hand-off and read-back steps passed on
release 1.3's layouts, among them flat setup +16.9 ps (func SS) and the top's hold cells at
7.63% of its cell area, as in release 1.2.

What was not checked
--------------------

- A release followed by a stop seen one or more cycles later, before the lane's first common
  read, can still set P past the stop entry (DR-33). A trial copy of the JOIN phase with the
  lanes 18 to 20 words behind failed 1, 7 and 16 of 21 runs on the patched RTL. It is open and
  covered by no run of the bench.
- The new leave is not checked by the partition's port assertion, which covers a release that
  finds ``dsk_parked`` at 0. It shows at the ports only in ``LANE_IN_STEP``.
- The top was not signed off with this partition, and release 1.3 is not released while DR-29
  is open.
