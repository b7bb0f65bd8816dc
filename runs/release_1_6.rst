Release 1.6: three faults of release 1.5, mended in a new layout
================================================================

Release 1.6 mends three faults of release 1.5 with input that the documents allow, and a fourth
that the first of these mends uncovered (doc/design_review.rst, DR-45 to DR-48). The RTL changes
are two patches in ``eco/release_1.6`` (``missed_marker_rtl`` in the write side,
``boot_seek_rtl`` in the read side, the deskew controller, the package and the two levels'
wiring of the new ``dsk_boot`` port), the bench's are ``fault_tests_bench`` and
``fault_tests_model``, and both levels are laid out anew with release 1.0's flow (``make
LEVEL=osf_top r16-final``) and signed off as ``osf_quad_r16`` and ``osf_top_r16``.

The tests
---------

Each fault has a phase of the bench that fails on release 1.5 and passes on release 1.6.
The bench of release 1.6 run over seeds 1 to 3 with release 1.5's RTL failed ``eidle``, ``rearm``
and ``deskew`` at every seed and passed the other 27 runs; over seeds 1 to 20 with release 1.6's
RTL it passed all 240 runs (the working build, as ``make regression`` runs them).

.. list-table::
   :header-rows: 1
   :widths: 8 24 44 24

   * - Fault
     - Run, phase
     - Release 1.5, seed 1
     - Release 1.6
   * - DR-45
     - ``eidle``, EIEOS exits (cases A, B and C) and the noise exits
     - ``exit with the EIOS 8 blocks after the last EIEOS, 40 idle blocks: first run after the
       exit not at the first EIEOS marker (block 6480) on every lane, lane 0 at block 6561``,
       ``... lane 0 misses 35 blocks from block 6480`` (a training of 35 blocks between two idles,
       not recorded at all); ``1 noise and 12 idle blocks: LANE_IN_STEP 0025``; ``exit after 60
       data blocks and 20 idle words: LANE_IN_STEP e24e``, ``DESKEW_ERRORS from 31 to 38``
     - passes
   * - DR-46
     - ``rearm``, boot lag
     - ``boot lag, SKP boot, SKP of 3 words, aligned on lane 1: 3 SKP words deleted in step,
       lane 1 read the 3-word SKP of block 46327 in 2 cycles``, ``... 6 records out of line,
       first block 46328 (BLOCK_TS1) on lane 1 at ts 180528, the latest lane at 180529``, ``... 18
       quad records of one block in two beats``
     - passes
   * - DR-47
     - ``deskew``, short intervals with a missed marker
     - ``SKP every 10 blocks, lane 10 missing the SKP of block 27979 61 cycles after the arm and
       lane 3, 20 words ahead, the next (corrupt sync header): boot at 40-word marker intervals,
       LANE_IN_STEP 0408``, ``... 36 records out of line with the same block on another lane``;
       the same with ``pipe_rx_valid`` low for the block, with a corrupt first symbol, and for
       EIEOS markers. Release 1.4 fails the corrupt-block trials and passes those with
       ``pipe_rx_valid`` low.
     - passes
   * - DR-48
     - ``eidle``, first EIOS; JOIN phase, lanes that lose lock after their release
     - with release 1.6's boot and release 1.5's draining rule, 8 of 40 seeds:
       ``lane 1 record 23 (type 3 ...): starts at plan block 241 of window 0 with timestamp 992
       (latency 26), lane 0 has 991``; on release 1.5: ``lane 12 lost lock 28 rxq cycles after
       its marker (block 1239): record 0c000500 of block 1241 starts in D1 at cycle 5094, the
       lanes in step read it at cycle 5110``
     - passes

Two phases of release 1.5's bench stated release 1.5's rules and were changed with them. The
noise exits of ``eidle`` expected the boot at the first SKP marker after two exits only 8 and 12
words long, where every exit now boots on its own first EIEOS marker. They now hold the SKP
inside noise of 64, 20 and 12 words, and require the boot at each exit's EIEOS marker for the
two exits of 20 words or more, and only a common boot in line for the shorter one. The JOIN
phase bounded the first record of a lane that loses lock right after its release by a drain at
the lane's own pace; a draining lane now keeps to the common read, so its records must start when
the lanes in step read the same block. The bench's model now keeps every error that it found
before a ``retire`` (the rearm, reset_rxq and deskew runs drop checked records to stay short),
where a later check used to clear them unreported.

Decisions in the mend
---------------------

The marker count (DR-45, DR-47). An interval count that holds through every loss of
``pipe_rx_valid`` boots on the first EIEOS after an idle but takes a missed marker for a long
interval; one that restarts at every loss refuses the exit. The count now tells them apart by
the EIOS that announces an electrical idle: from its first word until an EIEOS word or the next
marker written with its flag, both counts stand at 64, noise and idle included. Outside that, a
fall of ``pipe_rx_valid`` and a word that fails to type (BAD or OTHER_OS, such as a corrupt sync
header or first symbol) restart both counts, since a marker can hide there.

The boot depth (DR-45, DR-46). Release 1.5 refused a boot on any park above ``READ_THRESHOLD`` +
1, which dropped lanes that park deep only because they lead: at the shortest idle their last
stream is still in the buffer when the exit's EIEOS arrives. Only the latest lane sets the depth
of the lanes in step. The controller now refuses a boot only when every park of its kind was deep
when the latest of them was first seen, and a parked lane reports that on ``dsk_fill_ok`` while no
lane is in step. A lane that stopped with a short stream already written behind its stop entry
(noise inside the idle) seeks through it at once instead of waiting for the next stream.

The boot lag (DR-46). The latest lane gathered 5 to 7 words while its park report and the
release travelled. With no lane in step (``dsk_boot``, a new port of the partition beside
``dsk_read``) lanes now seek at ``BOOT_SEEK_THRESHOLD``, and the boot issues its first four
common reads on the release itself, which its lanes take at any fill. A probe copy of the RTL
printed the latest lane's fill at its first common read after each of the 424 boots of every
bench run at seeds 1 and 2: 16 at 91 boots, 17 at 301, 18 at 19 and 19 at 13, so the lag is 0 to
3 words (release 1.5: 5 to 7). ``BOOT_SEEK_THRESHOLD`` = 10 leaves the lane at ``READ_THRESHOLD``
or one above in most boots; earlier builds with 11 stood mostly at 17 and 18, and with 9 at 15
and 16.

The drain (DR-48). With the lag gone, the latest lane in step stands at ``READ_THRESHOLD``, and
the common read pauses on the spare read cycles. A lane that saw its stream end in such a pause
read on by itself, ahead of the lanes still in step, so the EIOS at the end of a stream carried
timestamps one to three cycles apart. Release 1.5's lag had kept the lanes deeper for some 450
cycles after each boot. A draining lane now keeps to the common read while any lane is in step,
takes its owed entries by itself, and reports a full fill so that it never holds the read back.

Mutants. Sign-off's first run of the merged bench left the partition at 24 of 30 mutants (85%
needed)::

    FAIL  mutants      1 of 2 items passed, 853 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

Mutant 33 (the hold after an EIOS left off the markers of one lane) only moved that lane's SKP
interval count, which no boot on an EIEOS marker reads; an exit whose training starts EIEOS, SKP
after noise that holds an SKP now boots on an SKP-kind marker 16 words after the noise's SKP, and
catches it. Mutant 25 (a deep park from 12 words on one lane) only refuses a park two words above
the seek depth; lone-lane boots whose quad's PIPE bubble falls just after the marker park there,
and catch it. The partition then stood at 26 of 30.

Layout
------

The outline. The first layout of release 1.6 kept release 1.5's margin of one row. The cells
grew by 21 um2 (4,840.8 um2 with the memories, against 4,819.5), the core needed a pair of rows
more, and the die reached 9,190.6 um2, over the frozen 9,180. The margin is now three sites at
the sides and one row above and below, on the site and row grid: the core is 1,014 sites wide,
four more than before, and the die stays 55.08 x 166.32 um, 9,160.9 um2. A first try with half a
row on every side lost one of the planned rows to the row grid.

The seek depth and hold. A layout with ``BOOT_SEEK_THRESHOLD`` = 9 failed hold at the
partition::

    FAIL  slack        36 of 42 items passed, 130 s
            fail hold/func/SS: -0.13635 ns (at least 0), pipe_rx_data_valid[1] to g_lane[1].u_capture.block_start$_SDFF_PP0_/D; 171 of 13811 endpoints miss, by 14.47 ns in all

The clock tree stage's setup repair left the path from ``scan_en`` to the test enable of the
rxq root gate 21.5 ps short in the flow's view, and the hold repair that followed stopped after
186 cells rather than take setup slack. The change of one constant moved the placement that far.
The release keeps 10, whose layout meets hold (+9.6 ps at FF), and the scan enable's path to the
root gates stays the partition's tightest input path in the flow.

The partition's views. One top was built on the partition's views of an earlier layout, and
sign-off's LVS found the partition's pins elsewhere::

    FAIL  lvs          6 of 7 items passed, 394 s
            fail opens: 1583 of 26410 nets open: _08397_ (u_quad0/reg_addr[0] with no placed shape does not reach _20049_/Y), ...

``make LEVEL=osf_quad r16-final r16-views`` goes before the top, as the README says.

The core clock share. The partition's ``core_clk`` insertion reads 270.6 ps at SS, at a lane
memory's read clock, over the 255 ps that the own check held it to. The top takes 182.5 ps of the
453.1 ps from its root, so the plan now gives the partition 275 ps and the top 315 ps; the limit
of 590 ps is unchanged.

Layout and sign-off
-------------------

Figures of the working build of commit ef42b4d (flow at six threads), ``signoff run --record`` of
each level on it, and the project's own checks with ``r16-`` in front.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - osf_quad
     - osf_top
   * - Cells at synthesis
     - 26,081 (release 1.5: 26,050)
     - 16,126 (16,297)
   * - Die
     - 9,160.9 um2
     - 58,071.8 um2
   * - Flow, setup SS / hold FF
     - +26.8 / +10.0 ps
     - +19.4 / +10.1 ps
   * - Sign-off, setup SS / hold
     - +25.5 / +9.6 ps
     - +31.5 / +8.3 ps
   * - Sign-off IR drop
     - 0.36%
     - 1.67%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 98.2% / 96.6%
     - 98.4% / 96.8%
   * - Flat timing, setup SS / hold FF
     -
     - +21.9 / +10.0 ps
   * - Hold cells
     - 2.57%
     - 3.56% (release 1.5: 4.24%)
   * - ``core_clk`` insertion and skew at SS, skew without credit
     - 270.6 ps, 67.5 / 74.3 ps
     - 453.1 ps, 91.4 / 113.6 ps
   * - Idle power of the block, SS / TT / FF
     - 13.71% / 11.74% / 11.60%
     -

The equivalence tool proves the routed partition (``make equivalence-r16``) and the routed top
(``make equivalence-r16-top``) equal to the patched RTL. The scan shift simulations pass at both
levels (4 chains and 816 ungated registers captured in a partition, 16 chains and 4,765 at the
top), as do the four-state reset simulations, the power-up bench, the floorplan checks, the
hand-off views and their read-back.

What was not run or stays open
------------------------------

- ``make signoff`` was not run on a clean clone of this release: the figures above are those of
  the working build, whose stages rebuilt release 1.6's layouts from their patched sources. The
  README names the runs that were made on a clean clone.
- The boot lag of 0 to 3 words is measured over the bench's boots at two seeds and bounded by the
  refusal of deep parks, not derived cycle by cycle. In the boot-lag phase a probe read the
  earliest lane's write-side fill at 48, the SKP deletion threshold, while the common read paused.
- Control mutants 104 and 105 of the top, with which no boot is ever refused, survive: the
  join-after-exits phase reaches a refused boot (a probe saw one), but no check there tells a
  refused boot from one on deep parks. Control mutant 101 of the top (a release whose skip runs
  past the write pointer taken as one that does not) survives too. Control mutant 97 of the partition (the boot release's exemption kept only for
  one cycle) survives, since the boot's first read comes in the cycle after its release. The
  partition's mutants 7, 13, 15 and 22 and control mutant 100 (release 1.5's 98), and the top's
  mutant 28, are those of the earlier records.
- A boot after an idle shorter than about 18 words can be refused by the clock phases; the bench
  runs such exits (join after exits, the 12-word noise exit) but requires only a common boot in
  line there.
- The scan enable's path to the rxq root gate's test enable is the partition's tightest input
  path in the flow's view, and a change of one constant made the flow's hold repair stop short.
  The release's layout meets hold at sign-off, but the flow has no margin there.
