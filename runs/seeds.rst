Release 1.3: the testbench and reference model over seeds
========================================================

Release 1.2 left eight of its 60 seeded bench runs failing, each traced to an expectation of the
bench or its model (Release 1.2: a stop around a lane's release, Runs over seeds). Release 1.3
mends those expectations first, before any design change, so that a seeded failure points at
the design. The bench takes ``+seed=N`` for the data seed, the quads' rxq clock phases and
their PIPE bubble offsets, and sign-off runs it without. The mends are the patch
``eco/release_1.3/bench_seeds.patch``, applied after the patches of releases 1.1 and 1.2, and
``eco/release_1.3/training_lead_bench.patch`` for the training run. ``make regression`` runs
every run of the bench over seeds 1 to 20 with the RTL of one release and the bench and model
of another (``REGRESSION_RTL``, ``REGRESSION_BENCH``).

The traces below came from throwaway copies of the RTL and bench that print the read side's
state changes and the controller's releases, drops, timeouts and window closes. Those copies
are not part of the project.

Causes and mends
----------------

The eight runs fall to five causes. The first failing line before each mend and the result
after it follow each cause. Each mend was also applied alone to release 1.2's bench and model,
and cleared its own seeds.

Pause of the JOIN phase (``eidle`` 4 and 5). The phase stopped the other lanes' words 14 rxq
cycles after quad 3's first marker word, and took it that the lanes in step had read their
marker by then. They run ``READ_THRESHOLD`` words and the pointer synchronizer behind their
write pointers (the specification, Lane buffer budget), and read the marker 16 to 20 cycles
after it arrives. At the failing phases the pause stopped them short of it, their window of
that marker closed only after the pause, and the joining lanes lost lock while still parked.
The pause now starts 18 words after the marker. A sweep of the start over seeds 1 to 20 and
the default passed at 16 to 22 and 24 words, and on a copy of the RTL with release 1.0's join
handling (DR-27 unmended, DR-28 mended) the phase failed every one of those 21 runs on all
four lanes at 16, 18 and 20 words. From 22 words on it failed none of them: the common read
then stops only after the joining lanes' first read, and the phase's own guard does not see
it (see What was not checked)::

    before  eidle 4: BENCH FAIL lane 12 sent no records in a stream that lost lock while the other lanes paused
    after   eidle 4: BENCH PASS

Configuration words on an rxq edge (``eidle`` 5). The JOIN phase drove its register reads
right after waiting for an edge of quad 3's rxq clock. At quad phases below half a core cycle
the read header arrived just ahead of a core edge, outside the 400 ps input budget of the
configuration stream (the specification, Budgets). The design took the header at that edge,
the bench saw ``cfg_ready`` low at its check and held the header, and the design answered it
twice. The phase now waits for the bench's drive point after a core edge before each group
of reads. With this mend alone, ``eidle`` 5 fails on the pause cause above, and with both it
passes::

    before  eidle 5: BENCH FAIL response beat at cycle 4104 without an outstanding read
    after   eidle 5: BENCH PASS

Park timeout against the close (``deskew`` 2, 3 and 5). Lane 6 parked 24 words ahead of the
lanes in step, and the bench expected the park timeout to drop it three cycles before their
window closed. The timeout counts common reads and the close follows their marker reads, so
a pause of the common read between their marker read and the timeout's read moves the timeout
into the cycle after the close, where the release is issued (the specification, Deskew and
common read, and DR-30). Over 61 runs with lead 24 the lane was released in 28. Lane 6 now
parks 32 words ahead, and its timeout comes 7 to 12 cycles before the close over 61 runs. It
then holds back 32 words while it seeks, so that it joins at the SKP after in line with the
other lanes::

    before  deskew 2, 3, 5: BENCH FAIL read of 0002 at cycle 3057 returned 0000ffff, expected ffffffbf under mask 0000ffff
    after   deskew 2, 3, 5: BENCH PASS

JOIN placement of lanes released together (``reset_core`` 5, ``overflow`` 4). A JOIN record
of equal DATA blocks that ends its stream, or that is the last record before a reset, fits
several places, and the model took the one nearest the window's median latency. The lanes
released in one cycle read their first block in one common read (the specification, Deskew
and common read), so their records carry one timestamp. In ``overflow`` 4, lane 13's JOIN
run of 20 DATA blocks was placed at block 942 while lane 7's JOIN run with the same timestamp
started at block 939. The model now learns, from records with one fitting place, the block
at which each timestamp starts, and prefers that block. It also requires that a run which a
new JOIN of the same reset epoch follows ends at the end of its stream or of capture, since a
lane leaves the common read without LOSS only when it drains to its stop entry (the
specification, Read side and folder)::

    before  reset_core 5: BENCH FAIL lane 4 record 17 (type 0 flags 0100 count 11 info 00 ts 221, out at cycle 1588): starts at plan block 374 of window 3 with timestamp 221 (latency 5), lane 2 has 241
    before  overflow 4: BENCH FAIL lane 13 record 18 (type 0 flags 0100 count 20 info 00 ts 3962, out at cycle 4072): starts at plan block 942 of window 1 with timestamp 3962 (latency 28), lane 7 has 3974
    after   reset_core 5, overflow 4: BENCH PASS

Alignment at a disarm (``reset_rxq`` 1). At a disarm each lane leaves the common read when it
sees its stop entry and drains at its own pace, so the last runs keep their own timestamps
(the specification, Deskew and common read, last paragraph). The model compared them. It now
leaves out, in a window closed by a disarm, runs that start at or after the earliest stop
entry of any lane, taken as the offer of the first block that the lane did not record. This
takes about 3% of the compared pairs out of the runs with disarms (``reset_rxq`` 516 to 491,
``rearm`` 521 to 494)::

    before  reset_rxq 1: BENCH FAIL lane 4 record 12 (type 0 flags 0000 count 2 info 00 ts 663, out at cycle 708): starts at plan block 161 of window 0 with timestamp 663 (latency 21), lane 0 has 662
    after   reset_rxq 1: BENCH PASS

Twelve runs over 20 seeds
-------------------------

Every run was made, before the late join phase of ``rearm`` was added, without ``+seed`` and with seeds 1 to 20, on release 1.2's RTL, with the
bench and model before and after the mends. Without a seed every run passes in both.

============  ==========================================  ===============
Run           Seeds failing before                        After
============  ==========================================  ===============
workload      none                                        none
idle          none                                        none
stall         none                                        none
training      10, 16, 18                                  10, 16, 18
l0_ssc        none                                        none
eidle         4 to 8, 10, 11, 13 to 20 (15)               9
reset_core    5, 17                                       none
reset_rxq     1, 13, 16, 18                               none
rearm         none                                        none
cfg           none                                        none
overflow      4, 8, 10, 11, 13, 20                        none
deskew        2, 3, 5 to 8, 12, 14, 15, 17, 19, 20 (12)   none
============  ==========================================  ===============

Before, 42 of 240 seeded runs failed, and after, 4. Each failure before falls to one of the
five causes above (``eidle``: 9 first lines on the drive and 6 on the pause, and seeds 5, 6
and 8 failed on the pause once the drive alone was mended; ``reset_core`` 17, ``reset_rxq`` 13, 16
and 18 at a disarm, where ``reset_core`` 17 clears with either model mend alone; ``overflow``
8, 10, 11, 13 and 20 on JOIN runs placed a few blocks after the block at which the lanes
released with them start). ``eidle`` 9 fails only with the new sweep of the JOIN
phase. The runs also passed in Verilator, as sign-off builds them (12 runs in 6.5 s, the
eight seeds above too, and ``training`` 10 and ``eidle`` 9 failed with the same lines).
``eidle`` over seeds 21 to 60 passed all 40 runs.

Failures after the mends
------------------------

``training`` 10, 16 and 18: a joining lane times out (specification silent). Quad 3 becomes
active after an EIEOS while the other lanes are in step. Lane 12 has no skew and the latest
lanes in step have 20 words, so it parks 20 words ahead. At seed 10 it parked at 885.5 ns,
the window of the lanes in step closed at 911.5 ns, and the park timeout fell in that cycle::

    TR 911500 ctrl release 0000 drop 1000 timeout 1000 in_step 0fff -> 0fff parked_seen f000 open 10 close 10 ...
    TR 912500 ctrl release e000 drop 0000 timeout 0000 in_step 0fff -> efff parked_seen e000 ...
    TR 1055500 osf_tb.dut.u_quad3.g_lane[0].u_read state 2 -> 3 release 1 skip 11 ...

The lane joins at the next EIEOS, and ``DESKEW_ERRORS`` reads 1 where the run expects 0. Over
21 runs the close came 21 to 28 cycles after the park, and the timeout 26 cycles after it
when no read paused. The design follows the stated rules (a lane not released within
``DESKEW_WINDOW`` reads is dropped), and the specification does not say what lead a joining
lane may have. The drafted text states 16 words, and a trial copy that gave lane 12 a skew of
4 passed all 61 runs (seeds 1 to 60 and the default), while skews of 2 and 1 failed 2 and 5.
The training run now keeps the joining quad's lanes at a skew of at least 4 words
(``training_lead_bench.patch``), and the specification states the lead (DR-31). Seeds 10, 16
and 18 and the default then pass.

``eidle`` 9: a release past the stop entry (design). The new sweep of the JOIN phase holds
quad 3's lanes 17 words behind the lanes in step. In the trial that loses lock 22 rxq cycles
after the marker, lanes 12 and 13 see their write side stopped in the cycle of their release.
The release wins, and its skip of 21 and 22 sets P beyond the stop entry (the lane held 20
entries after the marker)::

    TR 7041500 osf_tb.dut.u_quad3.g_lane[0].u_read state 1 -> 2 release 0 skip 0 drop 0 stopped 0 leave 0 read 1 hold 0 fill 16
    TR 7046500 osf_tb.dut.u_quad3.g_lane[0].u_read state 2 -> 3 release 1 skip 22 drop 0 stopped 1 leave 0 read 0 hold 0 fill 20
    TR 7047500 osf_tb.dut.u_quad3.g_lane[0].u_read state 3 -> 4 release 0 skip 0 drop 0 stopped 1 leave 1 read 0 hold 0 fill 0
    TR 7196500 osf_tb.dut.u_quad3.g_lane[0].u_read state 4 -> 5 release 0 skip 0 drop 0 stopped 1 leave 0 read 0 hold 0 fill 0

The lane enters DRAIN with no entry to read and never meets its stop entry. It reads nothing
until the next stream's words pass P 93 cycles later, then folds that stream in DRAIN without
a park and stops only at that stream's stop entry, at 7196.5 ns. Its records of that
stream start with a JOIN run of 5 DATA blocks from before the stream's first marker, with
timestamps that follow the drain and not the common read, while ``LANE_IN_STEP`` shows the
lane out of step. By the pointers, lane 12 also loses the first block of that stream, whose
start word lies between the old stop entry and P. The bench reports::

    BENCH FAIL lane 12 lost lock 23 rxq cycles after its marker (block 1647, 17 words behind): first record 04000500 does not start at a block between the marker and the loss
    BENCH FAIL lane 13 lost lock 23 rxq cycles after its marker (block 1647, 17 words behind): first record 04000200 does not start at a block between the marker and the loss

The specification has a stopped write side return a parked lane to SEEK and a drained lane
stop at its stop entry, and has only lanes in step recorded. The RTL loses a block, records a
stream of a lane that is not in step with misaligned timestamps, and does not stall capture.
From the RTL, a lane left in DRAIN behind a stopped write side keeps ``STATUS.busy`` set
after a disarm until the next arm; that was not simulated. It is DR-32, which release 1.3
mends in the partition (:doc:`eco_park_stop`). The case
needs a lane that joins about ``READ_THRESHOLD`` words behind the lanes in step and loses its
stream in the few cycles around its release. It showed in 1 of the 61 runs of ``eidle``
(seeds 1 to 60 and the default).

DR-27's drain that ends before any block
----------------------------------------

The branch of ``osf_elastic_read`` in which a released lane enters DRAIN with its join pending
and reaches its stop entry without consuming a block start is reached at the ports. The port
sequence: the joining quad lags the lanes in step by 16 or 17 words, so that its skip leaves
it less than a block to read at the release, the other lanes pause from 18 words after the
marker, and the quad loses block lock 22 to 24 rxq cycles after its marker. A printing copy of
the read side counted 47 such drains in 16 of the 21 runs (seeds 1 to 20 and the default, 2
in the default run), none at seeds 4, 5, 14, 15 and 16. The JOIN phase now has a second sweep
of 13 trials with the lanes 17 words behind and lock lost 18 to 30 cycles after the marker.
Its trials are checked as the first sweep's are (first record with JOIN between the marker and
the loss, every block up to the loss in records, no JOIN after the first, no LOSS), and each
lane must have trials with and without records in it. That guard shows that the sweep crosses
the release; it does not show the branch itself.

At the ports the branch gives no record for the stream and JOIN on the lane's next run, which
is also what a lane that clears its pending join on the way into DRAIN gives. A copy with
control mutant 90 of the partition (the pending join cleared on entry to DRAIN) passed the
phase at 20 of 21 seeds, and failed at seed 9 only on the design cause above. Mutant 90 still
cannot be caught at the ports.

Runs with make regression
-------------------------

The tables above come from runs made before the late join phase (:doc:`late_join`) and the
training mend. ``make regression`` then ran every run over seeds 1 to 20 on a clean build
(16 runs at a time on four cores):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - RTL
     - Bench and model
     - Runs failing of 240
   * - release 1.2
     - release 1.3 without the training mend
     - 23: ``rearm`` at every seed (DR-29), ``training`` 10, 16, 18 (DR-31), ``eidle`` 9
       (DR-32)
   * - release 1.3 before the DR-29 fix (DR-32 mended)
     - release 1.3 before the ``eidle`` phase's 21-block SKPs
     - 20: ``rearm`` at every seed (DR-29); the other 220 pass, before and after the late join
       phase's return to a legal interval
   * - release 1.3
     - release 1.3
     - none, in the working build and in the clean run of ``make signoff`` (:doc:`release`)

Every failure there has the cause given above or in :doc:`late_join`. CI runs seeds 1 to 3 of
every run on release 1.3's sources.

Changes to the default stimulus
-------------------------------

- ``eidle``: the pause of the JOIN phase starts 18 words after the marker instead of 14, the
  register reads of the phase move to the bench's drive point after a core edge, and the
  phase has 13 more trials, with a longer L0 part. The run grows from 6,829 to 8,729 cycles.
- ``deskew``: lane 6 sends 16 two-word SKPs instead of 12 before the 18th SKP, and holds back
  32 words while it seeks, so that it joins in line. Before, it stayed 24 words ahead for the
  rest of the run. The park timeout sweep takes 44 SKP intervals of the L0 part, so the
  release and stop phase starts about 750 blocks later.
- ``training``: the lanes of the quad that becomes active late have a skew of at least 4
  words, so that none leads the latest lane in step by more than 16 words (DR-31).
- The model's changes alter no stimulus.

What was not checked
--------------------

- ``deskew`` over seeds 21 to 60 failed at seed 58: lane 4 lines up one block earlier than
  the check of the EIEOS marker expects, because a pause of the common read between the
  window's timeout and the hold moves the hold across a block start. The check fixes the first
  aligned block. It is not mended. The other 39 passed.
- The guard of the first JOIN sweep counts trials whose loss falls inside the pause, not
  drains before a first read. With a pause from 22 words it passed while no lane drained
  before its first read. The second sweep's guard likewise shows only that the sweep crosses
  the release.
- The pause start, the lead of lane 6 and the sweep ranges are placed from simulations at
  seeds 1 to 60 and the default, not derived with margin for every phase.
- The branch of DR-27 and the mutant's releases were seen only in printing copies of the RTL,
  because the bench reads no signal inside the design.
- The alignment check leaves out the runs of a disarm that start after the earliest stop entry,
  which are about 3% of the compared pairs in the runs with disarms.
- The design cause of ``eidle`` 9 was not reproduced with a disarm, so the busy flag that the
  RTL implies for it was not seen.
