Mutation testing of the bench
=============================

The sign-off's mutation check was run on the RTL of both levels with the bench alone, before
and after the change below (``signoff run signoff/osf_quad.toml --only bench,mutants -j 1``,
then the same for ``osf_top``, on one CPU). The draw follows the RTL, not the bench, so both
runs judged the same mutants. Seven survived: 7, 13, 15 and 19 of the partition and 26, 29 and
102 of the top, where 102 belongs to the control draw.

Each survivor was traced through the RTL to the ports. Only 102 changes what the ports show in a
case that the specification states. The deskew controller ignores a lane's parked report for
four cycles after it releases or drops the lane, because a command and the report that it
changes take that long to pass the port registers of both levels (Interface, Deskew interface).
Without the blanking, a lane that the park timeout has just dropped still counts as parked, and
a window of its marker kind that closes in those cycles releases it although it is seeking
again. The controller then holds in step a lane that reports no marker, and the next window
drops it once more. No run let a park timeout meet a closing window.

The deskew run now does. Lane 6 misses the 17th SKP and is dropped. While it seeks, it sends
two-word SKPs in place of the twelve data blocks before the 18th SKP, so the marker after them
reaches it 24 words ahead of the lanes in step. Once the long SKP has added its word, lane 6
arrives as late as the latest of them. It parks, times out after ``DESKEW_WINDOW`` reads, and
the window of the lanes in step closes three cycles later. The run reads ``LANE_IN_STEP`` and
``DESKEW_ERRORS`` after the timeout and after lane 6 has joined at the 19th SKP, and counts the
lane's LOSS and JOIN records. With the mutant switched on in the sign-off's mutated RTL, all
three checks fail::

    BENCH FAIL read of 0002 at cycle 3056 returned 0000ffff, expected ffffffbf under mask 0000ffff
    BENCH FAIL DESKEW_ERRORS 6 after lane 6 joined again
    BENCH FAIL lane 6: 2 LOSS and 2 JOIN records around its missing marker

Any lead from 20 to 28 words gives the same result, so the check does not rest on one cycle. The
deskew run grows from 2,877 to 3,385 core cycles.

The first version timed out lane 7 and caught a copy of the mutant that dropped the blanking on
every lane, but the sign-off still counted 102 as a survivor. Its mutant changes the comparison
of lane 6 alone, so the run now uses that lane.

The other six cannot be caught by a check of the ports that the design passes. The bench may
neither reach inside the design nor bind into it (the sign-off's bench rules), so the gate of
mutant 7 cannot be checked where it stands either, although the specification states that the
gated roots close once capture is disarmed and the logic has drained.

.. list-table::
   :header-rows: 1
   :widths: 9 7 30 54

   * - Level
     - Mutant
     - Change
     - Check, or why none catches it
   * - osf_quad
     - 7
     - enable of the gated rxq root held at 1
     - None. The gated branch keeps running while capture is off and the write side is idle.
       The write side starts no stream without ``capture_on``, and every arm restarts the lane
       handshake, which clears pointers, LFSR, classifier and flags before a word is kept, so
       only power changes.
   * - osf_quad
     - 13
     - lane 1 memory written on the falling edge of the gated rxq clock
     - None. Each entry is written half a period early. The read side reads only entries whose
       write pointer has crossed, which moves at the rising edge after the write, and the write
       side overwrites only entries that the published read pointer has passed.
   * - osf_quad
     - 15
     - ``join_start`` of lane 3 resets to 1
     - None. The folder then holds a JOIN pending from the first cycle after a core reset
       until its first block. A block folded after a common read follows the lane's own JOIN
       start, which sets the same flag. Only a released lane that drains before its first
       common read tells them apart, and there the design emits the run without JOIN and the
       mutant with it, as the specification asks.
   * - osf_quad
     - 19
     - lane 1 flags an overflow also while the rxq side requests a restart
     - None. The request is seen in RUN for one cycle. The write side clears its overflow flag at
       the rxq edge at which it raises the request, and both cross synchronizers of two stages,
       so the core side never sees both up.
   * - osf_top
     - 26
     - bit 0 of the reset stamp of a lane FIFO entry set
     - None. A stamp is used only with a valid entry, and an entry becomes valid only with the
       stamp of its push. Proved by induction for any reset stamp.
   * - osf_top
     - 29
     - window timeout at 28 reads instead of ``DESKEW_WINDOW``
     - None. The term is dead, because the read that would take the window count to
       ``DESKEW_WINDOW`` closes the window through the other term. Proved by induction that the
       count stays below 24.
   * - osf_top
     - 102
     - lane 6's parked report counted in the four cycles after a release or drop
     - deskew run, ``tb/osf_tb.sv`` lines 1177 (``LANE_IN_STEP`` after the park timeout), 1179
       and 1184 (``DESKEW_ERRORS`` after the timeout and after the lane joins again) and 1193
       (LOSS and JOIN records of lane 6).

============  =======  ================  ================
Level         Draw     Before            After
============  =======  ================  ================
osf_quad      all      26 of 30 (86.7%)  26 of 30 (86.7%)
osf_quad      control  20 of 20 (100%)   20 of 20 (100%)
osf_top       all      28 of 30 (93.3%)  28 of 30 (93.3%)
osf_top       control  19 of 20 (95%)    20 of 20 (100%)
============  =======  ================  ================

The twelve runs take 1.1 s of CPU together in the simulator of the sign-off, before and after.
Coverage rose a little, because the park timeout had not been reached before:

============  ======================  ========================
Level         Lines, before / after   Branches, before / after
============  ======================  ========================
osf_quad      97.4% / 97.7%           95.4% / 95.7%
osf_top       97.8% / 98.0%           95.9% / 96.1%
============  ======================  ========================

The before figures of coverage are those of the last full sign-off run.

The reasons for 7, 13 and 19 rest on reading the RTL. The sign-off's own proof found 7 and 13
different from a start of zeros without reset, and stopped at eight frames on 15 and 19. The
proofs for 26 and 29 and the search for 15 were made with the open model checker on the lane
FIFO, the deskew controller, and one read side with its folder, each alone and with free inputs,
and are not kept in the project. That search found the case of mutant 15 above: a lane whose
write side stops in the cycle after its release, while the common read pauses, drains and folds
without a JOIN start, so its first run after the release lacks JOIN. It was not reproduced at
the ports, and the bench has no run for it, because such a run would fail on the design.

Release 1.1
-----------

The ECO configurations draw their mutants from the patched RTL and run them with the patched
bench (``signoff run signoff/osf_quad_eco.toml --only lock,design,bench,coverage,mutants``,
and the top's in its full run). The partition's draw is release 1.0's with one control
mutant on the patched line added as 90, so that the later control mutants move up by one and
release 1.0's last one (110, ``run_type == block_type`` inverted) drops out. The top's draw is release 1.0's
but for its control mutant 108 (a reset value of a lane's pending join), which no longer
applies to the patched line, so that 109 and 110 move up and a new 110 (a lane's
``record_valid`` stuck at 0) comes in. The bench's new JOIN phase of ``test=eidle``
(:doc:`eco_join`) makes a lane of every lane position drain before its first common read.

.. list-table::
   :header-rows: 1
   :widths: 9 7 30 54

   * - Level
     - Mutant
     - Change
     - Check, or why none catches it
   * - osf_quad
     - 15
     - ``join_start`` of lane 3 resets to 1
     - None. With the fix, every run that a lane folds after a core reset follows a release, and
       the first one carries JOIN in the design as in the mutant, which only sets the folder's
       pending join one cycle after the reset. The case that told them apart in release 1.0 is
       the miss that release 1.1 mends.
   * - osf_quad
     - 90 (control)
     - lane 2 clears its pending join on the way into DRAIN, as release 1.0 did, but still
       starts a join in DRAIN
     - None at the ports. A join started in DRAIN needs the pending join in DRAIN's first
       cycle, where it is still set in the mutant too, and that cycle consumes an entry unless
       the fill is zero. A released lane that has had no common read holds about
       ``READ_THRESHOLD`` entries, because the skip aligns it with the lanes in step, so its
       DRAIN starts with a consumed entry. The new phase reaches DRAIN on lane positions 0 to 3
       and passes on the mutant. Only a DRAIN entered at zero fill would tell them apart.

Mutants 7, 13, 19, 26 and 29 survive for the reasons given above. Figures of the ECO
configurations:

============  =======  ================  ======================
Level         Draw     Caught            Lines / branches
============  =======  ================  ======================
osf_quad_eco  all      26 of 30 (86.7%)  97.7% / 95.7%
osf_quad_eco  control  19 of 20 (95%)
osf_top_eco   all      28 of 30 (93.3%)  98.0% / 96.1%
osf_top_eco   control  20 of 20 (100%)
============  =======  ================  ======================

The partition's figures come from its function run above, the top's from its full sign-off run
with ``--record``, both on commit f8c2e47's patches.

Release 1.2
-----------

The configurations of release 1.2 draw the same mutants as those of release 1.1 from the RTL
with both releases' patches, and run them with the bench whose ``deskew`` run holds the release
and stop phase (:doc:`eco_release_stop`). The draws differ from release 1.1's by line numbers
only. Every survivor of release 1.1 survives for the reason given above, and one control mutant
of the top that release 1.1 caught survives:

.. list-table::
   :header-rows: 1
   :widths: 9 7 30 54

   * - Level
     - Mutant
     - Change
     - Check, or why none catches it
   * - osf_top
     - 102 (control)
     - the controller's four blind cycles after a release or a drop are ignored, so a lane's
       park report that is still on its way after a drop can release the lane again
     - None at the ports. Release 1.1 caught it in ``test=deskew``, where such a release found
       the lane seeking and stopped the common read, the fault that release 1.2 mends. With the
       fix the lane answers the release with ``dsk_leave``. A copy of the patched RTL with the
       mutant, printing the read side's states, showed 61 releases answered by a leave in that
       run against 60 without it, and the run passed; the other lanes lose no word. The only
       difference at the ports is one more release and leave of the partition and five cycles
       more in ``LANE_IN_STEP``, which no register read of the bench can time. No better test
       was written in this release.

Figures of release 1.2's configurations:

==============  =======  ================  ======================
Level           Draw     Caught            Lines / branches
==============  =======  ================  ======================
osf_quad_eco2   all      26 of 30 (86.7%)  98.2% / 96.4%
osf_quad_eco2   control  19 of 20 (95%)
osf_top_eco2    all      28 of 30 (93.3%)  98.4% / 96.6%
osf_top_eco2    control  19 of 20 (95%)
==============  =======  ================  ======================

Both come from the full sign-off runs with ``--record`` of commit 5de4b30's patches.


Release 1.3, mutant 102
-----------------------

Release 1.2 left the top's control mutant 102 without a test that sees it. Release 1.3's bench
(``eco/release_1.3/bench_seeds.patch``) adds one.

The controller ignores a lane's parked report for four cycles after it releases or drops the
lane. Mutant 102 drops that for lane 6. With release 1.2's leave report, the stale release is
answered by ``dsk_leave``, and the only sign at the ports is lane 6 in ``LANE_IN_STEP`` for the
five cycles from the release to the leave. No read of the bench fell in them.

The deskew run now has a park timeout sweep before the release and stop phase. In 11 trials,
lane 6 misses an SKP and is dropped, the other lanes then send no words for 18 to 28 words,
and lane 6 parks that far ahead on the next SKP. The shorter leads let the window of the lanes
in step close before the timeout, and the lane is released. The longer ones time it out a few
cycles before the close, while its parked report is still on the way to the controller. The
bench reads ``LANE_IN_STEP`` every four cycles from the park until after the close, and fails
if lane 6 shows in step and then out again. It also checks that ``DESKEW_ERRORS`` counts one
for the missed marker and one more unless the lane was released, that each trial gives lane 6
one LOSS and one JOIN record and no other lane any, and that the sweep has a released trial
and at least two timed out. Lane 6 then holds back as many words, so that it joins in line at
the SKP after.

On release 1.2's RTL the run passed at all 21 seeds, with the lane released at 18 and 19
words, or 18 to 20, and timed out above. A copy of the RTL whose ``parked_seen`` ignores the blind
cycles for lane 6 (the comparison ``blind[lane] == '0`` taken as true for lane 6 in
``osf_deskew_ctrl``) failed at all 21 seeds, at the first or second lead above the release::

    BENCH FAIL lane 6, 21 words ahead: in step and out again across its park timeout (LANE_IN_STEP bit 00000000000001000000)

Sign-off's function checks of the top were run on a private copy of release 1.2's
configuration whose design files name release 1.2's RTL and the bench and model with the mends
of :doc:`seeds`, before the late join phase was added (``signoff run ... --only
design,bench,mutants -j 4``, 465 s for the mutants). It printed::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        20 of 20 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 465 s
            note: survivor 26 (all): ... bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_quad3.g_lane[3].u_fifo.stamps
            note: survivor 29 (all): ... bit 2 of a constant inverted in 'window_reads[kind] >= WINDOW', in the logic of u_deskew_ctrl.timeout
    figures: bench_block_pct=100 bench_cycles=6555 bench_beat_rate_pct=100
    SIGNOFF PARTIAL osf_top_eco2 (not signed off): 3 passed; ...

============  =======  ================  ================
Level         Draw     Release 1.2       This bench
============  =======  ================  ================
osf_top_eco2  all      28 of 30 (93.3%)  28 of 30 (93.3%)
osf_top_eco2  control  19 of 20 (95%)    20 of 20 (100%)
============  =======  ================  ================

Mutant 102 (``'blind[lane] == '0' stuck at 1, in the logic of u_deskew_ctrl.parked_seen``) is
caught by ``test=deskew`` with the line above. Mutants 26 and 29 survive for the reasons given
above, and control mutant 97 was replaced as equivalent. The
partition's mutants, coverage and the other sign-off checks were not run.
