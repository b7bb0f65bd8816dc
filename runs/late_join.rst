Release 1.3: a late join at short marker intervals (DR-29)
==========================================================

Release 1.2 listed DR-29 as open with no test: a lane that joins after an arm at which another
enabled lane missed the first marker can be released against an older marker. A protocol
analyzer records links that break the protocol as well as links that keep it, so a lane must
never be misplaced silently, whatever the marker spacing. This record holds the failing test,
the cause traced in the simulator, the fixes tried, and the one that release 1.3 takes. Its ECO
of both levels is in :doc:`eco_late_join`.

Bench phase
-----------

The ``rearm`` run gained a late join phase after its own checks, so that the bench keeps its
twelve runs. The ``training`` run was not used because its lane skews reach 20 words, which is
more than the shortest interval of the sweep (6 words). At such an interval the lanes that park
at the first marker would already be released on different markers. The ``rearm`` run has skews
of at most 4 words and is built around arming. The phase replaces the blocks not yet sent with
its own pattern and adds more while a trial runs. The run's watchdog goes from 6,000 to 400,000
cycles. This is the only change outside the phase's own block. The reference model is not
changed.

In each trial the joining lanes lose block lock while capture is disarmed. Capture is armed 12
blocks ahead of the first marker, and the other lanes park there. The first release then waits
``DESKEW_WINDOW`` cycles for the missing lanes. The joining lanes regain lock at the SKP or EIEOS
before the first marker that lies at least 11 blocks after the first one, so they seek and park
after the first release. The trial waits until ``LANE_IN_STEP`` is FFFFh, then for at least 200
cycles and three marker intervals. It then reads every ``LANE_STATUS``, ``DESKEW_ERRORS`` and the
``DISCARDS`` counters, and disarms. Every trial arms afresh, so a trial that fails does not
disturb the next one, and the sweep runs to its end.

The sweep has 23 marker intervals, counted in blocks from marker to marker:

- SKP intervals of 2 to 14, 17, 21, 25, 31, 33, 38, 41, 51 and 61 blocks. Each SKP has two
  words and is followed by TS1 ordered sets, each with its own information byte, so every record
  fits one place only. The interval of 2 blocks (6 words, an SKP after every TS1) is the
  shortest the bench can send. The others include the SKP intervals of the ``eidle`` JOIN phase
  (9), the ``deskew`` release and stop phase (17), ``overflow`` (31), ``l0_ssc`` (38), the reset
  runs (41), ``rearm`` and ``cfg`` (51) and ``eidle`` (61). Two-word SKPs keep every block in the
  model's timestamp comparison, which leaves out the three blocks after a longer SKP.
- An EIEOS after every 32 TS1 (33 blocks), the shortest legal interval, with one run of TS1 per
  interval as in training.

Each interval is run on lanes 4, 13, 2 and 11 (lane positions 0 to 3, each in another quad) and
on lanes 7 and 10 together (quads 1 and 2). That gives 115 trials.

.. list-table:: Checks of each trial, at the ports and registers
   :header-rows: 1
   :widths: 40 60

   * - Check
     - How
   * - the case is reached
     - the first release leaves the joining lanes out and takes every other lane, and the first
       records of the lanes in step lag those of the run's first arm by at least 12 cycles
       (17.7 to 18.8 cycles were measured)
   * - no underflow
     - ``LANE_STATUS`` bits 11:8 of every quad stay 0
   * - released on its own marker
     - every record of a joining lane carries the timestamp of a lane in step's record that
       starts at the same block
   * - lanes in step read on
     - no bit of theirs leaves ``LANE_IN_STEP`` (read about every 10 cycles), their
       ``DISCARDS`` do not grow after the first release, no ``LANE_STATUS`` overflow, exactly one
       JOIN and no LOSS in the window, and every block from their JOIN to the disarm is recorded
       (``block_pct`` over the phase)
   * - the lane joins for good
     - ``LANE_IN_STEP`` reaches FFFFh within 3,000 cycles and keeps it, the first record carries
       JOIN, and one JOIN, no LOSS and no missing block follow
   * - drops are counted
     - ``DESKEW_ERRORS`` is at most the number of markers that a joining lane passed before the
       one it joined at, and not 0 when it passed one (this lower bound only from 8 blocks up)
   * - the records
     - the reference model's checks of every record of the run

Results
-------

The ``rearm`` run fails on the RTL of release 1.2, 1.1 and 1.0, each with the patched bench. The
three logs are identical. The simulator printed (first 25 lines)::

    BENCH FAIL lane 4: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 13: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 2: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 11: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 7, joining with lane 10: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 10, joining with lane 7: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 4: LANE_STATUS shows an underflow at marker intervals 6, 11
    BENCH FAIL lane 13: LANE_STATUS shows an underflow at marker intervals 6, 11
    BENCH FAIL lane 11: LANE_STATUS shows an underflow at marker intervals 11
    BENCH FAIL lane 2: LANE_STATUS shows an underflow at marker intervals 12
    BENCH FAIL lanes 7 and 10: LANE_STATUS shows an underflow at marker intervals 12
    BENCH FAIL lanes 7 and 10: lanes in step discarded words (DISCARDS) at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: LANE_STATUS shows an overflow at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: lanes in step joined again or closed runs with LOSS at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: blocks of lanes in step missing from the records at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lane 4: lanes in step discarded words (DISCARDS) at marker intervals 5, 9, 10, 11
    BENCH FAIL lane 4: LANE_STATUS shows an overflow at marker intervals 5, 6, 9, 10, 11
    BENCH FAIL lane 4: lanes in step joined again or closed runs with LOSS at marker intervals 5, 6, 9, 10, 11
    BENCH FAIL lane 4: blocks of lanes in step missing from the records at marker intervals 5, 6, 9, 10, 11
    BENCH FAIL lane 13: lanes in step left LANE_IN_STEP at marker intervals 5, 10
    BENCH FAIL lane 13: lanes in step discarded words (DISCARDS) at marker intervals 5, 9, 10, 11
    BENCH FAIL lane 13: LANE_STATUS shows an overflow at marker intervals 5, 9, 10, 11
    BENCH FAIL lane 13: lanes in step joined again or closed runs with LOSS at marker intervals 5, 6, 9, 10, 11
    BENCH FAIL lane 13: blocks of lanes in step missing from the records at marker intervals 5, 6, 9, 10, 11
    BENCH FAIL lane 11: lanes in step left LANE_IN_STEP at marker intervals 5, 10
    BENCH FAIL 8310 failures in all

The phase ranks its lines so that the misplaced releases and the underflows print first. A copy
with the print limit raised gave 56 phase lines. The other 31 add the same disturbance of the
lanes in step for lanes 11 and 2 and more intervals (5 and 9 to 12 blocks), joining lanes that
join more than once or lose blocks after their last join (4, 5 and 12 blocks), joining lanes that
leave ``LANE_IN_STEP`` after their underflow (6, 11 and 12 blocks), ``DESKEW_ERRORS`` above the
markers passed (5 and 10 to 12 blocks), and ``block_pct`` 99.10 for the lanes in step. The other 8,254 failures are
the model's, and all of them fall in trials of 2 to 12 blocks: 8,225 timestamp mismatches between
lanes and 29 records that break a lane's block sequence after the lanes in step were disturbed.

.. list-table:: Outcome by marker interval, all three releases
   :header-rows: 1
   :widths: 22 78

   * - Interval (blocks)
     - Outcome
   * - 2 to 4, 7, 8
     - Every joining lane is released against an earlier marker. Its records run one or more
       intervals ahead of the other lanes (38 cycles at 2 blocks, 39 cycles at 8 blocks for lane
       4), and no register shows it. At 4 blocks the pair also disturbs the lanes in step.
   * - 5, 6, 9 to 12
     - As above, and the lanes in step are disturbed: their buffers overflow, they discard, lose
       blocks or leave ``LANE_IN_STEP``, and ``DESKEW_ERRORS`` reaches 15 at 12 blocks. At 6, 11
       and 12 blocks a joining lane underflows.
   * - 13 to 61, and 33 with EIEOS
     - Pass. A joining lane is dropped once by the park timeout and joins at its next marker
       (``DESKEW_ERRORS`` 1, or 2 for the pair). From 31 blocks up, some lanes join at their first
       marker instead (``DESKEW_ERRORS`` 0, or 1 for the pair). Why they do was not traced.

The failing intervals run up to 11 or 12 blocks, and so include the SKP every 8 blocks at which
the fault was first seen, which is interval 9. The underflow that the design review names
appears only at some intervals. More often the lane is misplaced silently. With seeds 1 and 2 on
release 1.2 the misplaced releases fall at the same intervals, and the underflows at 6, 11 and
12 blocks with other lanes. The other eleven runs pass on release 1.2 with the patched bench. On
release 1.1 ``deskew`` also fails (DR-28), and on release 1.0 ``deskew`` and ``eidle`` fail
(DR-28, DR-27), as listed.

An underflow shows at the ports as follows. The lane's bit in ``LANE_STATUS`` bits 11:8 of its
quad is set and stays set until the next arm. The lane leaves ``LANE_IN_STEP`` with no
``DESKEW_ERRORS`` count, and its records carry LOSS only if a run was open.

.. list-table:: Cost of the ``rearm`` run, default seed
   :header-rows: 1

   * - Figure
     - before
     - after
   * - core cycles
     - 2,377
     - 96,341
   * - Verilator run time (s)
     - 0.07
     - 8.35
   * - all twelve runs in Verilator (s)
     - 5.5
     - 13.6

Verilator 5.046 built the bench with ``--binary --timing -Wno-fatal`` (width warnings only, no
error), and every run gave the same result as in the simulator.

Return to a legal interval
--------------------------

The phase first demanded that a joining lane be in step within 3,000 cycles at the trial's own
marker interval, however short. The specification (Deskew and common read) asks less of a design
at intervals far below the legal ones: the joining lane is released on its own marker or dropped
and counted, never underflows, no record of any lane is lost, doubled, misordered or corrupted,
the other lanes read on, and the lane joins for good later, with JOIN on its first run. The phase
now returns each short trial to a legal interval and checks the join only after that.

The bound below which a design may refuse every release follows from the numbers in the
specification. A joining lane is released on a window that closed up to ``DESKEW_WINDOW`` (24)
reads before its park, so its marker can lie 24 reads behind the one that the lanes in step read.
The lanes in step hold at most ``SKP_DELETE_THRESHOLD`` (48) words (Lane buffer budget), the
joining lane parks at ``READ_THRESHOLD`` (16), and the lanes in step read a marker up to 8 words
later than a seeking lane parks on it, so the marker can also lie 40 reads ahead. The span is 64
reads. With a two-word SKP and four-word TS1 an interval of n blocks is 4n - 2 words, so 17
blocks (66 words) is the shortest interval of the sweep that no other marker can fall into. The
trials of 2 to 14 blocks therefore change (65 trials), and those of 17 to 61 blocks and the
EIEOS trial keep their checks as they were.

The changed phase
~~~~~~~~~~~~~~~~~

Only the testbench changes. The reference model and the RTL are not changed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Trials of 2 to 14 blocks
   * - short interval
     - 600 core cycles, counted from the read of ``DISCARDS`` after the first release (11
       markers at 14 blocks, 100 at 2 blocks)
   * - return
     - the blocks not yet sent are removed from two blocks past the latest block sent, and six
       intervals of 33 blocks (an SKP of two words and 32 TS1) follow, with more added at that
       interval as the trial runs
   * - joins for good
     - ``LANE_IN_STEP`` reaches FFFFh within 3,000 cycles of the return (3,600 from the start
       of the short interval), and keeps it for at least 200 cycles and two intervals of 33
       blocks
   * - own overflow
     - the joining lanes' ``LANE_STATUS`` overflow bits are not checked. Their ``WORD_DROPS``
       must not grow from the first poll that shows FFFFh to the end of the trial
   * - leaving
     - a joining lane that is seen in ``LANE_IN_STEP`` during the short interval and leaves it
       fails as "left LANE_IN_STEP after joining"

Every other check stays for every trial: the release on the lane's own marker (record
timestamps), underflow of any lane, and for the lanes in step ``LANE_IN_STEP``, ``DISCARDS``,
``LANE_STATUS`` overflow, one JOIN and no LOSS, missing blocks and ``block_pct``. The
``DESKEW_ERRORS`` bounds are unchanged and count the markers of both intervals.

One more change affects all trials. The comparison of record timestamps now leaves out runs that
start after the earliest stop entry of the window at the disarm, as the model's comparison does,
because each lane drains to its stop entry at its own pace (Deskew and common read). Without it
the fix RTL failed at 9 blocks on lane 11. Its last three runs before the disarm (blocks 25147
to 25149) came out 2 cycles ahead of lane 0 (ts 93933 against 93935), while the model passed
them. Why lane 11 reached its drain 2 cycles earlier was not traced.

Results of the changed phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed phase was run at the default seed with the RTL of releases 1.0, 1.1, 1.2 and 1.3
and release 1.3's bench. The four logs are identical, each with 25 printed failures and ``BENCH
FAIL 12105 failures in all``, so the phase fails on every release at the same intervals.

On release 1.3's RTL (release 1.2's RTL with the DR-32 mend) the ``rearm`` run still fails,
because DR-29 is not mended. The first 15 lines, at the default seed::

    BENCH FAIL lane 4: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 13: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 2: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 11: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
    BENCH FAIL lane 7, joining with lane 10: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 10, joining with lane 7: released off its own marker (record timestamps) at marker intervals 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12
    BENCH FAIL lane 4: LANE_STATUS shows an underflow at marker intervals 6, 11
    BENCH FAIL lane 13: LANE_STATUS shows an underflow at marker intervals 6, 11
    BENCH FAIL lane 11: LANE_STATUS shows an underflow at marker intervals 11
    BENCH FAIL lane 2: LANE_STATUS shows an underflow at marker intervals 12
    BENCH FAIL lanes 7 and 10: LANE_STATUS shows an underflow at marker intervals 12
    BENCH FAIL lanes 7 and 10: lanes in step discarded words (DISCARDS) at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: LANE_STATUS shows an overflow at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: lanes in step joined again or closed runs with LOSS at marker intervals 4, 5, 6, 9, 10, 11, 12
    BENCH FAIL lanes 7 and 10: blocks of lanes in step missing from the records at marker intervals 4, 5, 6, 9, 10, 11, 12
    ...
    BENCH FAIL 12105 failures in all

The bench prints 25 failures and the total. A copy with the print limit raised gave 62 phase
lines, and every one of them names intervals of 2 to 12 blocks only. The trials of 13 and 14
blocks, which now return, pass, as do all trials from 17 blocks up. The rest of the 12,105 are
the model's 12,043 timestamp mismatches between lanes, all in trials of 2 to 12 blocks. Besides
the misplaced releases and underflows above, the phase lines show the disturbance of the lanes
in step at 4 to 6 and 9 to 12 blocks, joining lanes that leave ``LANE_IN_STEP`` and join again
at 2 to 12 blocks, ``WORD_DROPS`` of joining lanes growing after the join (3 to 6 and 9
to 12 blocks), ``DESKEW_ERRORS`` above the markers passed at 5, 10, 11 and 12 blocks, and
``block_pct`` 98.49 for the lanes in step. The other eleven runs pass at the default seed in the
simulator and in Verilator.

The fourth change under Fixes tried below, in its first form (the interval gate, the drop of a
lane left parked alone, and the flush of a lane that overflowed while it sought or was parked,
on release 1.2's RTL without the DR-32 mend), passes the changed phase::

    FIGURE block_pct 100.00
    BENCH PASS

It refuses every release at 2 to 14 blocks, the joining lanes overflow in all 65 of these trials,
``DESKEW_ERRORS`` ends at 5 to 20, and after the return every lane is in step 184 to 204 cycles
later. From 17 blocks up it joins as release 1.3's RTL does. The final phase was run on it at the
default seed and seed 3, both passing. A version with a short interval of 1,200 cycles and a tail
of three intervals passed seeds 1 to 8. On that RTL ``eidle`` fails with 14 failures (DR-32, which
it does not mend), as expected.

.. list-table:: Cost, Verilator 5.046, one run at a time on one core of this machine
   :header-rows: 1

   * - Figure
     - before
     - after, release 1.3 RTL
     - after, fix RTL
   * - ``rearm`` core cycles
     - 96,341
     - 139,905
     - about 151,000
   * - ``rearm`` run time (s)
     - 12.5
     - 16.5
     - 21.1
   * - all twelve runs (s)
     - 18.1
     - 22.1
     - 27.9

This machine was also running other jobs and ran the unchanged ``rearm`` run in 12.5 s against
the 8.35 s recorded before, so the times are higher than elsewhere. The "before" total adds the
other eleven runs of the new build, whose code the change does not touch. A first version with a
short interval of 1,200 cycles and a tail of three intervals took 33.7 s for ``rearm`` and 41.8 s
for all runs on the fix RTL, which is over the 40 s. The short interval was halved and the tail cut
to two intervals. The sweep itself is not trimmed, and no interval or lane set was dropped.
Verilator built the bench with ``--binary --timing -Wno-fatal`` with width and timescale warnings
only, and each run gave the same result as the simulator.

Cause
-----

After a boot on the timeout the lanes in step read about ``DESKEW_WINDOW`` words behind their
PIPE (fill 39 to 47 in the trace below, against about ``READ_THRESHOLD`` at a full arm). A lane
that joins later seeks at a fill of ``READ_THRESHOLD`` and parks at fill 16, so it reaches its
marker 24 to 30 reads before the lanes in step do. It is early by more than the window. The
controller releases a parked lane on the last closed window of its kind whenever that window is
at most ``DESKEW_WINDOW`` reads old, and it cannot tell whose marker that window belongs to. When
markers of the kind come less than about 50 reads apart, the last closed window is an earlier
marker's, and the lane is released one or more intervals ahead of the lanes in step. Nothing
detects this afterwards, because each later marker of the lane pairs with a marker of the lanes
in step in the same window with a lead of 0. Where the skip exceeds the words that the lane
holds, its first read underflows. At 13 blocks and more the old window is older than the
window, the lane waits, and the park timeout drops it, which is why those intervals pass.

A copy of release 1.2's RTL with probes of the read side (state 1 SEEK, 2 PARKED, 3 IN_STEP) and
of the controller gave, for lane 4 (``u_quad1`` lane 0) at 2 blocks (6 words from marker to
marker)::

    2496000 u_quad1.g_lane[1].u_read d1 marker addr 52 kind 0 seek 0 fill 42
    2498000 CTL close=01 age0=10 agenext0=5 in_step=ffef
    2500000 u_quad1.g_lane[0].u_read state 1 -> 2 fill 16 wptr 19 rptr 3
    2503000 CTL release lane 4 kind 0 skip 10
    2505000 u_quad1.g_lane[0].u_read state 2 -> 3 fill 21 wptr 24 rptr 3 marker 2 rel 1 skip 10
    2508000 u_quad1.g_lane[0].u_read d1 marker addr 14 kind 0 seek 0 fill 12
    2508000 u_quad1.g_lane[1].u_read d1 marker addr 64 kind 0 seek 0 fill 42

Lane 4 parks with fill 16 while its neighbour in step has 42. The window that closed two cycles
earlier belongs to a marker about five intervals before lane 4's own, and the release places the
lane 38 reads ahead of the lanes in step (fill 12 against 42 after the release). At 6 blocks
(22 words) the same release lands beyond the write pointer::

    17544000 u_quad1.g_lane[0].u_read state 1 -> 2 fill 16 wptr 19 rptr 3
    17547000 CTL release lane 4 kind 0 skip 24
    17548000 u_quad0.g_lane[0].u_read d1 marker addr 64 kind 0 seek 0 fill 47
    17549000 u_quad1.g_lane[0].u_read state 2 -> 3 fill 21 wptr 24 rptr 3 marker 2 rel 1 skip 24
    17550000 u_quad1.g_lane[0].u_read state 3 -> 1 fill -2 wptr 25 rptr 27 uf 1

The lane underflows on its first common read, seeks, parks at its next marker and is released in
the same way again, every 44 to 45 cycles, until the trial ends. The disturbance of the lanes in
step at 4, 5 and 9 to 12 blocks (overflow, ``DISCARDS``, window drops) follows from these
repeated misplaced joins and leaves. It was not traced cycle by cycle.

Fixes tried
-----------

Four changes were written and run against the phase, the first three in ``osf_deskew_ctrl``
and the fourth in both levels. None is in the project, because none meets the outcome that the
phase checks at every interval and seed, and the last needs an ECO of both levels of about 31
flip-flops and 700 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Result
   * - After a boot on its timeout, a joining lane is not released on a closed window until the
       park timeout has dropped it once, which levels its fill with the lanes in step (a flag for
       the lag and one a lane, 17 flip-flops)
     - The phase passes at the default seed. Over seeds 1 to 10 it fails at five: after
       levelling, a lane keeps its own PIPE lead, and at intervals up to about 7 blocks it is
       still released one marker early without any sign at the ports.
   * - A reference of a marker kind serves a release only when the kind's marker came at least
       63 reads after the one before, judged at every report of a lane in step (2 flip-flops)
     - No lane is misplaced at short intervals, but a window that closes without a valid report
       lets the age saturate while markers still come often, and the end of each trial left a
       parked lane with a full buffer that the controller then released alone.
   * - The interval counted from window opening to window opening (a 6-bit counter a kind),
       the same gate on the reference, and a lane still parked when the last lane in step leaves
       dropped instead of released alone (15 flip-flops, about 140 cells)
     - No misplaced release and no underflow at any interval or seed from 1 to 10, and every
       release, skip, drop and hold of the other runs unchanged cycle for cycle. But at intervals
       below 63 reads the joining lane is dropped at every marker and its buffer overflows, and
       when a private copy of the phase returned to a legal interval after 1,200 cycles, the
       overflowed lane was released off its marker at 2, 3, 4 and 8 blocks and every lane in
       step was then dropped by the window (``block_pct`` 99.19). The ``rearm`` run also took
       30 of the 40 seconds that sign-off allows all runs in Verilator.
   * - The third change, and in each read side a flag set when the write side drops a word
       while the lane seeks or is parked; while it is set the lane neither parks nor stays
       parked, answers a release with a leave, and moves its read pointer to the write pointer
       once, so that it seeks again from the threshold (16 flip-flops more in the partition)
     - With a private copy of the phase that returns each short trial to a 33-block interval,
       every trial from 2 to 61 blocks joins for good at the default seed and seeds 1 to 10, no
       lane underflows and no lane in step is disturbed. The delivered phase still fails,
       because it never returns to a legal interval, and at a disarm the last 4 or 5 blocks of
       some lanes in step come out 1 or 2 cycles apart (default seed, seeds 6, 8 and 10), which
       is not caused by the joining lane and was not traced to its end. Between 63 and about
       77 reads a lane that joins during the lag with a PIPE skew above about 10 words can
       still be released one interval early.

The results show what a complete fix needs besides the interval gate: a lane whose buffer
overflowed while it was refused must be emptied before it parks again. The phase must also
change, so that each short trial returns to a legal interval and the joining lane's own overflow
during the short interval is allowed.

The fix taken
-------------

Release 1.3 takes the fourth change without the drop of a lane left parked alone, written so
that each register's next state is the released one with a term added, as an ECO edits it
(``eco/release_1.3/marker_interval_rtl.patch`` and ``read_flush_rtl.patch``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Change
   * - ``osf_deskew_ctrl``
     - ``marker_gap`` (6 bits a kind) counts common reads from one window opening to the next
       and stops at 63. ``interval_long`` keeps whether the last opening came after 63 reads or
       more, and ``reference_defined`` is cleared whenever the interval of its kind is short,
       so no closed window of a short interval serves a release.
   * - ``osf_elastic_read``
     - ``stale`` is set when the write side drops a word (``word_dropped`` while
       ``overflow_sync``) and the lane is in SEEK or PARKED. While it is set, a parked lane and
       a seeking lane that reads a marker return to SEEK, a release is answered with a leave,
       and a seeking lane whose write side is not stopped loads P with the write pointer in one
       cycle and clears the flag. The read address takes the same value in that cycle.

The drop of a lane left parked when the last lane in step leaves was needed by the third change,
whose overflowed lanes stayed parked with a full buffer. With the read side's flush such a lane
leaves its park by itself, and ``make regression`` passed every run over seeds 1 to 20 without
the drop, so it is not in the release. The ``eidle`` run's JOIN phase sent an SKP every 9
blocks, which the interval rule refuses at every marker, so its lanes never joined (``BENCH
FAIL LANE_IN_STEP 0000, expected ffff within 2000 cycles`` at every seed). The phase now sends
an SKP every 21 blocks, with the same sweeps of the stop against each release
(``join_interval_bench.patch``).

.. list-table:: make regression REGRESSION_RTL=1.3, every run over seeds 1 to 20
   :header-rows: 1

   * - RTL and bench
     - Passed
     - Failed
   * - release 1.3 before the fix, bench before ``join_interval_bench.patch``
     - 220 of 240
     - ``rearm`` at every seed (DR-29)
   * - the fix with the drop of a lane left parked, bench with the 9-block ``eidle`` phase
     - stopped early: ``rearm`` passed at seeds 1 to 18
     - ``eidle`` at each of seeds 1 to 20, the lanes of the JOIN phase refused
   * - the fix with the drop, bench of release 1.3
     - 240 of 240
     -
   * - the fix as released (without the drop), bench of release 1.3
     - 240 of 240
     -

The sign-off of the partition's 1.3 configuration ran the twelve runs on the patched RTL in
Verilator with ``BENCH PASS`` as the last line of each, and on the routed netlist (gatesim, 24 of
24). Its ``rtl_simulation_s`` figure was 39.8 s for the twelve runs while the machine ran other
jobs, against the 40 s of the specification's bench rule, so the late join phase is close to
the limit.

Runs
----

``make regression REGRESSION_RTL=1.2 REGRESSION_BENCH=1.3`` (every run over seeds 1 to 20, on
a clean build of this session, before the training run's mend) failed 23 of 240 runs: ``rearm``
at all 20 seeds with the lines above, ``training`` at 10, 16 and 18 (DR-31) and ``eidle`` at 9
(DR-32), as :doc:`seeds` and :doc:`eco_park_stop` give them. The phase makes ``rearm`` fail
on releases 1.2, 1.1 and 1.0 alike.

What was not checked
--------------------


- Skews are at most 4 words. The phase does not combine the late join with the 20-word skews of
  ``training``.
- The SKP interval of 371 blocks of ``workload`` and ``training`` is not swept. The lag drains by
  about one word every 65 cycles, so it is gone before a second marker at that interval.
- ``DESKEW_ERRORS`` does not say which lane was dropped, so drops are checked only against bounds.
  The lower bound is not applied below 8 blocks, where a release may cross a marker.
- ``LANE_IN_STEP`` is read about every 10 cycles, so a short absence can be missed. The
  ``DISCARDS`` counters and the records back it up.
- The lag of the lanes in step is measured as 17.7 to 18.8 cycles from the records, not the 24
  cycles of ``DESKEW_WINDOW``. The window starts at the first park, and the latest lane parks up
  to 4 cycles later.
- The run is 40 times longer than before, and gate-level and mutant runs repeat it.
- One seed is in the run. Seeds 1 and 2 were run once on release 1.2 and are reported above.
- The bound of 17 blocks is derived, not measured. Intervals of 15 and 16 blocks are not swept.
- A joining lane's own overflow during a short interval is not checked, and its ``WORD_DROPS``
  only from the poll that shows every lane in step (an 8-bit count).
- The short interval lasts 600 cycles and the return is always to 33 blocks of SKP.
- Runs that start after the earliest stop entry at a disarm are not compared.
- DR-33 is not covered.
- The 63 to 77 read window of the fourth change stays: a lane that joins during the lag after a
  boot on the timeout, at a marker interval of 63 to about 77 reads and with a PIPE lead above
  about 10 words, can still be released one interval early. No run of the bench reaches it.
- A flush moves P past any words that the lane had not read, without counting them in
  ``DISCARDS``. They lie behind a gap that ``WORD_DROPS`` counts.
