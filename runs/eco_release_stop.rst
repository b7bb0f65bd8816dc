Release 1.2: a stop around a lane's release
===========================================

Release 1.1 listed one serious open fault (:doc:`../doc/design_review`, DR-28). A parked lane
whose write side stops a few cycles before the controller's release reaches it stays counted in
step, the common read stops, and every other lane's buffer overflows. In a protocol analyzer
that loses the capture of all sixteen lanes when one lane drops block lock at the wrong cycle.
Release 1.2 mends it by a patch of the RTL in ``eco/release_1.2``, applied after release 1.1's
patches, and an ECO of release 1.1's routed partition as ``make`` builds it.

Failing run
-----------

The ``deskew`` run gained a release and stop phase, as the patch
``eco/release_1.2/release_stop_bench.patch`` to a copy of the bench, so that the bench keeps
its twelve runs. In each trial one lane leaves the lanes in step by losing block lock, comes
back two blocks after an SKP, parks at the next marker and is released with a skip, while the
other fifteen lanes stay in step. Its stream then ends a swept number of rxq cycles after its
marker word at the PIPE, in three ways: ``pipe_rx_valid`` falls, ``pipe_rx_data_valid`` falls
four cycles before it, or an EIOS ends the stream (cut short where the cycle falls inside it).
The sweep runs from 16 to 48 cycles, so that its first offset ends the stream before the lane
parks and its last one after the release, and the phase fails if either end is not reached.
Lanes 4, 13, 2 and 11 take the four lane positions, and lanes 7 and 10, of quads 1 and 2, stop
in one cycle.

After each trial the phase reads ``LANE_IN_STEP``, the quad's ``LANE_STATUS`` and
``DESKEW_ERRORS``, and after each sweep ``WORD_DROPS``, ``DISCARDS`` and every ``LANE_STATUS``.
At the end it requires JOIN on the first record of each stream of the swept lanes, a JOIN record
when each lane joins again for good, and ``block_pct`` 100 over the phase. A trial that fails
disarms and arms again, so that the next offset starts clean. The checks read the ports and
registers only. The partition's leave report is checked at its ports by an assertion of the
patched RTL (see Cause and fix).

On release 1.1's RTL with the patched bench, the simulator printed for ``test=deskew`` (25 of
175 lines are printed)::

    BENCH FAIL lane 4 lock offset 32: LANE_IN_STEP ffff after the stop
    BENCH FAIL lane 4 lock offset 32: quad 1 LANE_STATUS 104e, expected 100e
    BENCH FAIL lane 4 lock offset 32: WORD_DROPS grew on 15 lanes, by up to 225
    BENCH FAIL lane 4 lock offset 34: LANE_IN_STEP ffff after the stop
    ...
    BENCH FAIL lane 13 lock offset 28: LANE_IN_STEP ffff after the stop
    BENCH FAIL lane 13 lock offset 28: WORD_DROPS grew on 15 lanes, by up to 224
    ...
    FIGURE block_pct 84.25
    BENCH FAIL 175 failures in all

The 175 failures fall in 70 trials: lane 4 by lock at offsets 32 and 34 to 38, lane 13 at 28
and 30 to 34, the pair at 18 and 21 to 26, and offsets of every lane and stop kind in between.
Release 1.0's RTL with both releases' bench patches printed the same lines. The other eleven
runs pass on both releases. In a first form of the run, as a run of its own that also read the
partitions' ``dsk_`` ports, release 1.1 failed 77 of 299 trials at offsets 14 to 29 (its lanes
had smaller skews, so the release came earlier), which sign-off's limit of twelve runs and its
rule against reading inside the design set aside.

Cause and fix
-------------

A copy of release 1.1's RTL that prints the read side's state changes and the controller's
releases and in-step set gave, for lane 4 (quad 1, lane 0) at offset 32 (state 1 SEEK, 2
PARKED)::

    7174000 u_quad1.g_lane[0].u_read state 1 -> 2 release 0 stopped 0 leave 0
    7189000 u_quad1.g_lane[0].u_read state 2 -> 1 release 0 stopped 1 leave 0
    7191000 controller release 0010 in_step ffef -> ffff parked 0010
    7193000 u_quad1.g_lane[0].u_read state 1 -> 1 release 1 stopped 1 leave 0

The lane parks at 7174 and waits for its marker's window to close. At 7189 it sees its write
side stopped and returns to SEEK, as the specification asks. The controller's view of the park
comes through the partition's output register and the top's input register, so at 7191 it still
sees the lane parked and releases it, and counts it in step from the next cycle. The release
reaches the read side at 7193 in SEEK, where it is ignored, and no leave report follows. The
lane then drains its buffer by itself, its fill report falls, and the common read waits for it
from then on. The controller's release is right on what it saw; the read side dropped a command
that it could not carry out without telling the controller.

The patch ``eco/release_1.2/release_stop_rtl.patch`` adds one term to the read side's leave:
a release that finds the lane outside PARKED is answered by ``dsk_leave`` as if the lane left the
common read by itself. The same trial on the patched RTL::

    7189000 u_quad1.g_lane[0].u_read state 2 -> 1 release 0 stopped 1 leave 0
    7191000 controller release 0010 in_step ffef -> ffff parked 0010
    7193000 u_quad1.g_lane[0].u_read state 1 -> 1 release 1 stopped 1 leave 1
    7196000 controller release 0000 in_step ffff -> ffef leave 0010

The lane is out of step five cycles after its release register was set, and the other lanes
read on. An assertion in ``osf_quad`` checks at the partition's ports that such a release comes
back as ``dsk_leave`` three cycles after it reached the port, which with the top's input
register and the controller's register keeps this loop at five cycles, within the eight that the
requirements allow for the deskew loop. With the bench phase and release 1.1's read side, the
assertion failed at the first stale release, and it holds on the patched RTL. The hold loop of
the lanes in step is not changed.

Runs over seeds
---------------

The bench now takes ``+seed=N``, which changes the data seed and the quads' rxq clock phases and
PIPE bubble offsets, and leaves every run without it as it was. ``make eco2-seeds`` runs ``eidle``
(with DR-27's phase) and ``deskew`` (with the new phase) over seeds 1 to 5 on release 1.2's
patched RTL and bench, and with ``SEED_TESTS`` naming all twelve runs it ran 60. The release and
stop phase printed no failure at any seed, and 52 of the 60 runs passed. Eight failed::

    FAIL eidle seed 4: 7 failing lines, first: BENCH FAIL lane 12 sent no records in a stream that lost lock while the other lanes paused
    FAIL eidle seed 5: 22 failing lines, first: BENCH FAIL response beat at cycle 4104 without an outstanding read
    FAIL deskew seed 2: 3 failing lines, first: BENCH FAIL read of 0002 at cycle 3057 returned 0000ffff, expected ffffffbf under mask 0000ffff
    FAIL deskew seed 3: (the same line)
    FAIL deskew seed 5: (the same line)
    FAIL reset_core seed 5: 3 failing lines, first: BENCH FAIL lane 4 record 17 (...) starts at plan block 374 of window 3 with timestamp 221 (latency 5), lane 2 has 241
    FAIL reset_rxq seed 1: 4 failing lines, first: BENCH FAIL lane 4 record 12 (...) starts at plan block 161 of window 0 with timestamp 663 (latency 21), lane 0 has 662
    FAIL overflow seed 4: 1 failing lines, first: BENCH FAIL lane 13 record 18 (...) starts at plan block 942 of window 1 with timestamp 3962 (latency 28), lane 7 has 3974

Each was traced in the simulator's output against the specification, and in each the design did
what the specification asks while the bench or its model expected something else:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Runs
     - Cause
   * - ``eidle`` 4, 5
     - DR-27's JOIN phase starts the other lanes' pause 14 rxq cycles after quad 3's marker and
       takes it that the lanes in step have read the marker by then. They read it 16 to 20
       cycles after the PIPE word, so at these phases the marker's window closes after the pause
       and the joining lanes lose lock while still parked, without a release. A pause from 18
       cycles passed seeds 0 to 7 in a trial copy.
   * - ``eidle`` 5
     - The configuration words of the JOIN phase are driven on an rxq edge of quad 3, and at
       phases below 0.5 of a core cycle the design takes the read header at the rising edge
       before the bench's check at the falling edge, so the bench holds the header up and the
       design answers it twice. The drive breaks the stream's 400 ps input budget. Driving the
       word after a core edge removed all the lines in a trial copy.
   * - ``deskew`` 2, 3, 5
     - The park-timeout part expects lane 6, 24 words ahead, to be dropped a few cycles before
       its window closes. A five-cycle pause of the common read inside that span makes the 24th
       read fall in the cycle of the release, which is then issued, as the specification now
       states. A lead of 26 words passed seeds 0 to 5 in a trial copy.
   * - ``reset_core`` 5, ``overflow`` 4
     - The reference model places a JOIN run of equal DATA blocks at the latest block that fits,
       one window latency later than the lanes released in the same cycle. The design's
       records carry equal timestamps for the lanes released together.
   * - ``reset_rxq`` 1
     - At a disarm, lanes that enter DRAIN advance by themselves while quad 1's lanes are still
       in step for two more cycles, so their last runs start one cycle later. The
       specification gives the last runs their own timestamps, and the model's alignment check
       should leave runs started after the first lane left the common read out.

These runs stay in as listed misses of the bench: the seeds are not in the sign-off runs, which
use the default, and the bench and model are not changed for them in this release, whose only
job is DR-28. The trial copies were probes and are not part of the project.

ECO of the routed partition
---------------------------

``flow/eco_release_stop.tcl`` reads the partition's final database of release 1.1 and adds, in
each of the four read sides, the term that the patch adds to the input of ``dsk_leave``::

    dsk_leave |= !rst & dsk_release_q & state != PARKED

The register has a synchronous reset that synthesis merged into its input, so the term carries
the inverted reset as well. It takes it from the buffered copy of the reset synchronizer's
output that is driven nearest to the lane's register (found by tracing the copies through
buffers and inverters), so no new branch of the reset tree is built. Four cells a lane
(``INVx1`` twice, ``NAND3x1``, ``AO31x2``) are placed in free sites beside the register with the
released cells locked, and the nets whose pins changed are routed again incrementally. The
edited registers keep a margin at every corner, so no repair was run:

.. list-table:: ``dsk_leave`` of each lane after the ECO stage, worst over SS and FF in func and shift
   :header-rows: 1

   * - Lane
     - Setup slack (ps)
     - Hold slack (ps)
   * - 0
     - +407.6
     - +25.5
   * - 1
     - +413.5
     - +30.5
   * - 2
     - +367.8
     - +24.8
   * - 3
     - +341.1
     - +16.9

The stage read the partition at +30.45 ps of setup at SS and +10.04 ps of hold at FF before the
edit and +30.37 and +10.04 ps after it, with no router violation. Release 1.1 has no spare
cells either, so this is again an all-layer ECO: the new cells change the base layers where they
stand.

Sign-off's frozen check compared the ECO's layout with release 1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes each
   * - cells added / removed / resized / moved
     - 16 / 0 / 0 / 0
   * - nets routed again
     - 41, among them the 16 new nets and the 24 nets whose pins changed

The top's own layout did not change: its DEF, routed netlist and SPEF are those of release 1.1
byte for byte (``make eco2_top_unchanged``), and so no hold cell was added there. Its frozen
table compares ports, netlist and clock tree with release 1.1's routed netlist, as in release
1.1. The top's GDS holds the new partition, and its timing views were written again with the
partition's new views.

Results
-------

Sign-off of release 1.2's configurations ran with ``--record`` in the working folder on commit
5de4b30, on layouts that ``make`` built there from release 1.1's clean build, and wrote their
rows of ``runs/signoff.csv``::

    SIGNOFF PASS osf_quad_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed      (osf_quad_eco2)
    PASS  frozen       3 of 3 items passed      (osf_top_eco2)
    PASS  levels       1 of 1 items passed      (osf_top_eco2)

.. list-table::
   :header-rows: 1

   * - Figure
     - osf_quad 1.1
     - osf_quad 1.2
     - osf_top 1.1
     - osf_top 1.2
   * - setup slack, SS (ps)
     - +30.83
     - +30.50
     - +25.67
     - +25.67
   * - hold slack, worst corner (ps)
     - +9.59
     - +9.59
     - +6.88
     - +6.88
   * - standard-cell area (um2)
     - 4,625.72
     - 4,627.65
     - 3,440.56
     - 3,440.56
   * - cells at synthesis
     - 23,958
     - 23,934
     - 15,941
     - 15,941
   * - power of the workload (mW)
     - 41.9448
     - 41.9450
     - 265.6475
     - 265.6481
   * - RTL coverage, lines / branches
     - 97.7% / 95.7%
     - 98.2% / 96.4%
     - 98.0% / 96.1%
     - 98.4% / 96.6%

The cells at synthesis of each release come from its patched RTL synthesized anew for the
equivalence check; release 1.2's took 24 cells fewer than release 1.1's, while the layout keeps
release 1.1's netlist with the 16 cells of the ECO. ``equivalence-eco2`` proved the routed
partition equal to the patched RTL (exit 0, "No difference was found"). The project's own checks
on release 1.2's layouts passed in the same folder: flat timing of the top with the new
partitions, scan shift and capture of both levels and the partition's timed shift, the
four-state reset runs, the clock, hold-cell and Vt reports (the partition's hold cells 3.16% of
4,627.6 um2), the block's idle power (13.18% SS, 11.34% TT, 11.20% FF) and the hand-off views
with their read-back. ``make signoff`` on a clean checkout of commit 30ceb59 repeated these figures at
both levels, and ``signoff run --release`` passed on both configurations (:doc:`release`).

What was not checked
--------------------

- The deskew-loop bound of the new path is checked by the partition's port assertion and the
  top's fixed registers, not measured at the top's ports, because the bench reads no signal
  inside the design. A first form of the phase that read the partitions' ports measured the
  hold loop at six cycles over 208 holds; that form is not kept.
- The sweep is placed from port observations (park about 24 rxq cycles after the marker word,
  release up to 20 cycles after the park with this run's skews), since the specification does
  not state the write side's latency. The top of the sweep clears the release by about 10
  cycles.
- Mutant 102 of the top survives (:doc:`mutants`), and the seeded runs that fail are listed
  above with their causes. The bench and model are not changed for them.
- DR-29, found while writing the phase, is not covered by a run.
- One lane of each lane position is swept (lanes 4, 13, 2 and 11, each in another quad), and
  one pair of lanes of two quads. A stop by EIOS that falls inside the EIOS cuts it short.
