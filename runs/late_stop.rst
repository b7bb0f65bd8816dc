DR-33: a stop after a late lane's release
=========================================

A joining lane that is released with its skip ending at or past its write pointer, and whose
write side stops before its first common read, enters DRAIN with its read pointer P past the
stop entry (doc/design_review.rst, DR-33). It then either waits in DRAIN for good or folds its
next stream without a park. Releases 1.0 to 1.3 have this fault, and release 1.4 mends it at
its cause (DR-34, :doc:`release_1_4`). ``make late_stop_lag`` is its test. It fails on release
1.3 and passes on release 1.4, and ``make signoff`` runs it on release 1.4.

The test
--------

The target copies one release's patched RTL, bench and model (``LATE_STOP_RELEASE``, 1.4
unless given), sets the ``eidle`` run's
``LOCK_LAG`` from 17 to each of ``LATE_STOP_LAGS`` (19 and 20), and runs ``eidle`` over
``LATE_STOP_SEEDS`` (1 to 20) through ``make seeds``. ``LOCK_LAG`` is how many words the
second sweep of the JOIN phase holds the four lanes of quad 3 behind the lanes in step before
their marker. At 17 the skip leaves the lane a few words before its stop entry. One or two
more words put P at or past the write pointer at the release. The target fails if the bench
has no ``LOCK_LAG`` of 17 to change, as it did on a copy of the bench with 16.

.. list-table::
   :header-rows: 1

   * - Lag (words)
     - Runs
     - Failing
     - Run
   * - 17 (the bench)
     - 20
     - 0
     - ``make regression``, :doc:`late_join`
   * - 18
     - 20
     - 0
     - ``make late_stop_lag LATE_STOP_LAGS=18``
   * - 19
     - 20
     - 5 (seeds 1, 7, 9, 11, 18)
     - ``make late_stop_lag``
   * - 20
     - 20
     - 15
     - ``make late_stop_lag``

The runs at 19 and 20 words took 11 s together at 15 runs at a time. The failing runs print
one of two kinds of lines. At seed 9 and 19 words::

    BENCH FAIL lane 12 lost lock 24 rxq cycles after its marker (block 2373, 19 words behind): first record 14000100 does not start at a block between the marker and the loss

and at seed 1 and 19 words::

    BENCH FAIL LANE_IN_STEP 0000, expected ffff within 2000 cycles
    BENCH FAIL STATUS.busy still set 2000 cycles after disarm
    BENCH FAIL lane 12, 19 words behind: 0 streams with records and 13 without, so the sweep misses the release

At 20 words every failing line is of these kinds: 32 of the first, and five runs with the
second (each with a status read that still shows busy) that print 12 lines of lanes never seen
released.

Cause
-----

A printing copy of release 1.3's read side was run at 19 words (state 2 PARKED, 3 IN_STEP,
4 DRAIN, 5 STOPPED; ``fill`` is the write pointer less P, ``pub`` the published read
pointer). At seed 9, lane 12::

    TR 9900000 u_quad3.g_lane[0].u_read state 2 -> 3 release 1 skip 24 stopped 0 fill 21 rptr 70 wptr 91 pub 69 marker 69
    TR 9901000 u_quad3.g_lane[0].u_read state 3 -> 4 release 0 skip 0 stopped 1 fill -1 rptr 93 wptr 92 pub 69 marker 69
    TR 10200000 u_quad3.g_lane[0].u_read state 4 -> 5 release 0 skip 0 stopped 1 fill 0 rptr 70 wptr 70 pub 69 marker 69

The lane holds entries 70 to 90 behind its marker at 69 when the release comes, and the skip
of 24 sets P to 93. The stop entry is written at 91, and the lane sees the stop one cycle after
the release, before its first read, so it enters DRAIN with P two entries past the stop entry.
DRAIN reads only while the fill is above 0, so it waits until the next stream's words pass P
and then folds that stream without a park until its stop entry. The bench finds the lane's
first record after the release starting at no block between its marker and its loss of lock.

At seed 1, lanes 12 and 13 enter DRAIN with a fill of -2 and print no further line::

    TR 9899000 u_quad3.g_lane[1].u_read state 2 -> 3 release 1 skip 24 stopped 0 fill 20 rptr 71 wptr 91 pub 70 marker 70
    TR 9900000 u_quad3.g_lane[1].u_read state 3 -> 4 release 0 skip 0 stopped 1 fill -2 rptr 94 wptr 92 pub 70 marker 70

The published read pointer follows P one step a cycle and passes the write side's last entry,
so the write side takes the buffer as full and drops every word of later streams. The lanes
stay in DRAIN until the disarm, and ``STATUS.busy`` stays set after it.

From the RTL, without a stop a release past the write pointer is served as the specification
states: the
lane's fill report pauses the common read until the lane holds ``READ_THRESHOLD`` words, and
the lanes stay in step. The fault needs the stop within the few cycles between the release and
that pause's end.

Fix directions on release 1.3
-----------------------------

No fix was written or run on release 1.3. Two places were read in the RTL. A comparison of the skip with the
fill at the release lies on the path from the release to the lane memory's read address,
which holds the partition's worst flat setup slack (+5.0 ps, :doc:`eco_late_join`). A load of
P with the write pointer when DRAIN finds P past it needs the published read pointer never to
pass the write pointer that the read side has seen, since it only counts forward, and it does
not cover P equal to the write pointer, where a fill of 0 in DRAIN is also normal for a cycle
or two while the stop entry crosses (:doc:`eco_park_stop`).

What was not run
----------------

- Only ``eidle`` and only quad 3's lanes were run with the changed lag. No lag above 20 was
  run, and none of the other eleven runs.
- The printing copy was run at 19 words for seeds 1 and 9 only.
- Releases 1.0 to 1.2 were not run with the target. They lack DR-32's fix, so a stop in the
  cycle of the release already fails there (:doc:`eco_park_stop`).

Release 1.4
-----------

Release 1.4 keeps P from passing the write pointer: a release whose skip runs past it moves P
back to it in the next cycle and owes the rest, and the lane discards owed entries as they
arrive, so a stop entry among them is read and stops the lane. Its release reach of 32 reads
also serves the lanes 20 words behind that release 1.3 never released (seed 9 at 20 words). On
release 1.4's sources at commit 5e3cf59, ``make late_stop_lag`` passed all 40 runs (19 and 20
words, seeds 1 to 20), where release 1.3 failed 5 and 15.
