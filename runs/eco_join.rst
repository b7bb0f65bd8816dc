Release 1.1: JOIN on a drained first run
=======================================

Release 1.0 listed one functional miss of the lane records. A lane that is released from its
park and whose write side stops before its first common read goes to DRAIN, drains and folds its
words, but its first run after the release comes out without JOIN. The specification (Read side
and folder) asks for JOIN on the first run after every release. Release 1.1 mends it by a patch
of the RTL in ``eco/`` and an ECO of the routed partition, on the databases that ``make`` builds
for release 1.0.

Failing run
-----------

The ``eidle`` run gained a phase, as the patch ``eco/join_drain_bench.patch`` to a copy of the
testbench, so that ``tb/osf_tb.sv`` of release 1.0 stays as it was. After the exit from
electrical idle, the four lanes of quad 3 (12 to 15, one of each lane position) regain block
lock, seek, park at a SKP and are released with a skip, and then lose lock again a set number
of rxq cycles after their marker, while the other twelve lanes hold ``pipe_rx_data_valid`` low
for 20 words so that the common read pauses across the release. Thirteen trials sweep the loss
of lock over 27 to 39 rxq cycles after each lane's own marker. The pause and the catch-up that
follows are counted in words sent, so that PIPE bubbles move no lane against the others from
trial to trial, and a lane fails the phase if none of its trials lost lock inside the pause, so
that a change of the release timing cannot pass it unseen. The phase checks each lane's first
record after the release (JOIN, type, count, information byte and the bounds of its start
timestamp), its later records, and that every other lane records every block with no new JOIN,
discard, drop or deskew error.

On release 1.0's RTL with the
patched bench, the simulator of ``make sim`` printed for ``test=eidle`` (records cut at the
ellipsis)::

    BENCH FAIL lane 12: first record after its release lacks JOIN when lock is lost 27, 28, 29, 30 rxq cycles after its marker (records 10000100 00000300 08000700 08000700)
    BENCH FAIL lane 13: first record after its release lacks JOIN when lock is lost 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 39 rxq cycles after its marker (records 08000600 ...)
    BENCH FAIL lane 14: first record after its release lacks JOIN when lock is lost 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39 rxq cycles after its marker (records 10000200 ...)
    BENCH FAIL lane 15: first record after its release lacks JOIN when lock is lost 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39 rxq cycles after its marker (records 08000600 ...)
    BENCH FAIL lane 12 record 37 (type 1 flags 0000 count 1 info 00 ts 4740, out at cycle 4777): does not continue the lane's blocks at plan block 1153 (expected type 0 info 00, latency 67)
    BENCH FAIL 96 failures in all

The later lines follow from the first: once a lane's first record lacks JOIN, the bench finds
no joined segment for its next records. The other eleven runs pass on release 1.0, and all
twelve pass on release 1.1's RTL. Release 1.0's ``tb/osf_tb.sv`` stays as it was, and so does
its listed miss.

Where the stops fall against the release: ``make eco_release_probe`` runs the same phase on a
copy of release 1.1's patched RTL whose read side prints its state changes, and counts for each
drain after a release the core cycles from the lane's release to the cycle in which its read
side sees the write side stopped (0 when it sees the stop already in the cycle of the release).
It fails unless the bench passes and stops 0, 1, 2 and 3 cycles after a release are all reached;
CI runs it, and ``tests/cases/eco_release_probe_late.log`` is refused. Seed 1 gave::

    lane  cycles from release to a seen stop, per drain after a release
      12  753 644 3 4 5 6 28 29 30 31 32 33 34 34 35 325
      13  752 643 2 3 4 5 6 7 8 9 10 11 12 34 14 324
      14  750 641 0 1 2 3 4 5 6 7 8 9 10 11 12 322
      15  750 641 0 1 2 3 4 5 6 7 8 9 10 11 12 322
    PASS eco_release_probe: stops 0, 1, 2, 3 cycles after a release reached

The first two columns and the last are stops outside the phase. The thirteen trials in between
are those of losses 27 to 39 rxq cycles after the marker, in that order. Set against release
1.0's failing lines, every stop 0 to 14 cycles after a release lost JOIN there (lane 12's trials
27 to 30 are its stops 3 to 6), and the stops 28 to 35 cycles after it (lane 12 from trial 31,
lane 13 at trial 38) came after the lane's first common read and kept JOIN. The same probe, run once
by hand on a copy of release 1.0's RTL with the patched bench (the report step reads a bench
pass, so its failing lines were taken out of that log first), gave the same four rows.

Cause and fix
-------------

A release sets the read side's pending join, which the first entry consumed in IN_STEP turns
into a join start for the folder. Only IN_STEP started a join, and the pending join was cleared
in every other state, so a lane that went from IN_STEP to DRAIN before its first common read
folded its first run without one. The patch keeps the join pending in DRAIN and lets DRAIN's first consumed entry
start it (``eco/join_drain_rtl.patch``, two conditions of ``osf_elastic_read``).

ECO of the routed partition
---------------------------

``flow/eco_join.tcl`` reads the partition's final database of release 1.0 and adds, in each of
the four read sides, the terms that the patch adds to the inputs of ``join_start`` and
``join_pending``. Both registers keep their old input as one term of an OR, and the new term
holds only in DRAIN::

    join_start   |= drain & join_pending & d1_valid.D
    join_pending |= drain & join_pending & d1_fold.D & !d1_valid.D

``d1_valid``'s input is the consumed entry with the reset taken out, and ``d1_fold``'s input is
the inverted reset while the lane is in DRAIN, so no new connection to the reset tree is needed.
Five cells a lane (``NOR2x1``, ``AND3x1``, ``AO21x1``, ``INVx1``, ``AO31x2``) are placed in free
sites beside the registers, with the released cells locked, and the nets whose pins changed are
routed again incrementally. Fill is taken out for the placement and laid again. The edited
registers keep a margin at every corner, so no repair was run:

.. list-table:: Edited registers after the ECO stage, worst over SS and FF in func and shift
   :header-rows: 1

   * - Register (each of 4 lanes)
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``join_start``
     - +240.0 to +328.4
     - +42.2 to +47.4
   * - ``join_pending``
     - +263.7 to +340.8
     - +37.6 to +48.1

The stage itself read the partition at +30.45 ps of setup at SS and +10.04 ps of hold at FF
before the edit and +30.4 and +10.04 ps after it, with no router violation.

1.0 has no spare cells, so this is an all-layer ECO: the new cells change the base layers where
they stand. A metal-only ECO of this block would need spare gates placed in each read side ahead
of time, with tied inputs, to be wired by metal alone.

Sign-off's frozen check compared the ECO's layout with release 1.0's final DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes each
   * - cells added / removed / resized / moved
     - 20 / 0 / 0 / 0
   * - nets routed again
     - 52 (the 20 new nets and the 32 nets whose pins changed)

The top's own layout did not change: its DEF, routed netlist and SPEF are those of release 1.0
byte for byte (``make eco_top_unchanged``). Sign-off refuses a frozen start that equals the final
layout ("frozen.start is the final layout itself"), so the top's frozen table compares its
ports, netlist and clock tree with release 1.0's routed netlist, and the make target stands in
for its placement, pins and outline. The top's GDS holds the new partition, and its timing
views were written again with the partition's new views.

Results
-------

Sign-off of release 1.0's configurations and of the ECO configurations, on the same build; the
ECO runs were made with ``--record`` and wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS osf_quad_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - osf_quad 1.0
     - osf_quad 1.1
     - osf_top 1.0
     - osf_top 1.1
   * - setup slack, SS (ps)
     - +30.85
     - +30.83
     - +25.67
     - +25.67
   * - hold slack, worst corner (ps)
     - +9.59
     - +9.59
     - +6.88
     - +6.88
   * - standard-cell area (um2)
     - 4,623.57
     - 4,625.72
     - 3,440.56
     - 3,440.56
   * - cells at synthesis
     - 23,911
     - 23,958
     - 15,941
     - 15,941
   * - cells of all levels
     - 23,905
     - 23,952
     - 111,543
     - 111,731
   * - power of the workload (mW)
     - 41.9445
     - 41.9448
     - 265.6463
     - 265.6475

The cell counts at synthesis and of all levels come from the synthesized netlists, and for
release 1.1 from the patched RTL synthesized anew for the equivalence check, which took 47 cells
more than release 1.0's (188 for the four partitions). The layout keeps release 1.0's netlist
with the 20 cells of the ECO. Flat timing of the top with the ECO partitions read setup +16.9 ps
at SS and hold +10.0 ps at FF, as for release 1.0. ``equivalence-eco`` proved the routed partition equal to the patched RTL (exit 0,
"No difference was found").

``make signoff`` on a clean checkout of commit b58ce67 repeated these figures at all four
configurations, with the own checks of both releases, and ``signoff run --release`` passed on
both ECO configurations (:doc:`release`).

What was not checked
--------------------

- The phase's timing is narrow. Whether a joining lane is released inside the other lanes' pause
  depends on which lanes are in step and on the phase of the PIPE bubbles. With lane 14 or 15
  joining alone, the release fell after the pause and release 1.0 passed. The phase's own guard
  fails a lane that was never released inside the pause, so such a shift shows. One seed was
  run.
- The stimulus holds ``pipe_rx_data_valid`` of twelve lanes low for 20 words, longer than a
  PIPE gap at 32 GT/s, to make the common read pause across the release.
- A drain that ends before any block was not reached at the ports. A released lane sits about
  ``READ_THRESHOLD`` entries behind its write pointer, so a stop after the release always leaves
  a block start to drain. Trials without a record check only that nothing is recorded and that
  the lane's next stream carries JOIN.
- The first record's start timestamp is checked against bounds, not the exact cycle, because
  the drain runs at the read side's own pace.
- Control mutant 90 on the patched line survives; its trace is in :doc:`mutants`.
- A probe of the same phase with the loss of lock 14 to 26 rxq cycles after the marker found a
  second fault in both releases: a lane that loses lock a few cycles before its release stays
  counted in step while it seeks, and the common read stops until the other lanes overflow
  (:doc:`../doc/design_review`, DR-28). Release 1.1 does not mend it, and the testbench has no
  run for it, because the run would fail on both releases.
- The ECO stage checks only the edited registers' margins with its own timing. Sign-off's timing
  of the whole partition and top is the judge.
