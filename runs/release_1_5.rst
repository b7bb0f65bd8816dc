Release 1.5: four faults of release 1.4, mended in a new layout
===============================================================

Release 1.5 mends four faults of release 1.4 with input that the documents allow
(doc/design_review.rst, DR-41 to DR-44). The RTL changes are four patches in
``eco/release_1.5`` (``marker_count_rtl``, ``catch_pointer_rtl``, ``restart_stream_rtl``,
``boot_depth_rtl``), the bench's are ``fault_tests_bench``, and both levels are laid out anew with
release 1.0's flow (``make LEVEL=osf_top r15-final``) and signed off as ``osf_quad_r15`` and
``osf_top_r15``.

The tests
---------

Each fault has a phase of the bench that fails on release 1.4 and passes on release 1.5.
``make regression REGRESSION_RTL=1.4 REGRESSION_BENCH=1.5 REGRESSION_SEEDS="1 2 3"`` at commit
5c8dd20 failed eidle, reset_rxq and rearm at all three seeds and passed the other 27 runs.
``make regression`` (release 1.5, seeds 1 to 20) passed all 240 runs.

.. list-table::
   :header-rows: 1
   :widths: 8 24 44 24

   * - Fault
     - Run, phase
     - Release 1.4, seed 1
     - Release 1.5
   * - DR-41
     - ``rearm``, arm sweep on an SKP; ``reset_rxq``, rxq reset sweep on an SKP; ``rearm``,
       silent lanes back before a control SKP
     - ``rxq reset of quad 0 on an SKP at block 2931: lane 0 at -16: 82 records match no blocks
       offered, the first record 04001500 at ts 12175 (type 0, count 21)``; ``arm on an SKP at
       block 43763: lane 0 at -6: 31 records match no blocks offered``; ``silent lanes back
       before a control SKP: LANE_IN_STEP 9999``
     - passes, seeds 1 to 20
   * - DR-42
     - ``eidle``, idle exit
     - ``exit after 12 idle blocks: first run after the exit not at the first EIEOS marker
       (block 3951) on every lane``, ``... lane 0 misses 33 blocks``, ``exit after 16 idle
       blocks: LANE_IN_STEP 0000 after the training``
     - passes
   * - DR-43
     - ``rearm``, boot on the timeout 72 ns after a disarm; join 16 words ahead after a boot
     - ``rearm 72 ns after a disarm, boot on the timeout: 26 records out of line, first block
       45359 (BLOCK_EIEOS) on lane 1 at ts 176550, 1 cycles before the latest lane``, ``34 quad
       records of one block in two beats``, ``join 20 words behind the lanes in step: 3 records
       out of line``
     - passes
   * - DR-44
     - ``eidle``, join after exits
     - ``exits from electrical idle: WORD_DROPS grew on every lane, lane 0 from 6 to 70``,
       ``quad 0 LANE_STATUS 00ff reports a buffer overflow or underflow``; the run prints 25
       lines, and a version of the bench that printed fewer ahead of the phase's own showed
       ``lane 5 has 55 records out of line by up to 63 cycles``
     - passes

Decisions in the mend
---------------------

The published read pointer (DR-43). A jump of the published pointer under a handshake of its
own would move it by many steps in one cycle, which the crossing rule forbids. The read side
therefore publishes two Gray counts, each moving at most one step a core cycle, and the second
one takes the steps beyond the first while the published position is two or more short of its
target, except in the cycle of a rewind. After a boot on the window timeout with a skip of 23,
the published position caught up in 23 to 24 cycles, where release 1.4 needed 1,686 to 1,756
(probe runs of ``training`` with 40 markers, seeds 1 to 3); the write sides of the lanes in step
saw fills of 25 to 27 where the lanes held 22 to 24, and no SKP word was deleted. Kept in binary
and in Gray code, the two counts added 104.6 um2 of cells to the partition; kept in Gray code
alone, 83.3 um2.

The boot after an idle exit (DR-42). The count of words since the last marker of each kind now
takes only words received with ``pipe_rx_valid`` set and holds while it is 0. A brief loss of
``pipe_rx_valid`` that hides a marker of a short interval can now make the next marker of that
kind long, where release 1.4 started the count again; it is listed below.

The early release (DR-44). On release 1.4 a single exit from electrical idle did not reach the
early release that release 1.4 listed: each boot left the latest lane 5 to 7 words above
``READ_THRESHOLD``, and lanes 20 words ahead were seen parked 45 to 51 reads after the reference
marker at SKP intervals of 16 and 17 blocks, beyond the reach of 32. Exits that follow their
EIOS closely with ``pipe_rx_valid`` held high did reach it: the noise before the EIEOS was
written, so each lane started its next stream as deep as the last one left it, and each boot
added its lag. After four such exits the lanes in step stood 18 to 31 words above
``READ_THRESHOLD``, a lane 20 words ahead was released one interval early, and the buffers
overflowed. After an EIOS no stream now starts before an EIEOS block, and a park boots only at a
fill of at most ``READ_THRESHOLD`` + 1, so the boot lag of 5 to 7 words no longer adds up.
Measured over 40 seeds, a lane that joins right after a boot always joined at its first marker
with a lead of up to 15 words, and with a lead of 16 words it was dropped once in 54 of 240
joins; once the lag has drained, leads of up to 18 words always joined. The specification now
states the 16-word bound for the lanes in step at ``READ_THRESHOLD`` and the single drop while
the lag lasts.

The restart (DR-41). With the descrambler and the classifier left alone by a restart, the
sweep of the restart across an SKP passed from 5 words before the first word taken on, but at
earlier positions a lane joined on the marker after a control SKP with an LFSR that had never
been loaded since the rxq gate opened. The LFSR now counts as known only after an EIEOS or a
standard SKP since the rxq reset, the gate's closing or a fall of ``pipe_rx_valid``, and no lane
parks on a marker before that. A run over seeds 1 to 20 then failed ``rearm`` at seed 8
(``lane 14 at -11: 15 records match no blocks offered``): the descrambler's block mode of the
last block before the gate closed, an EIEOS, seeded the LFSR on the first words after the gate
opened inside a block. The mode now counts only from the next block start after the gate
opens or ``pipe_rx_valid`` rises.

Layout
------

The rxq tree. The second read pointer count added 56 synchronizer flip-flops to each
partition's ``rxq_clk`` tree (901 to 957 sinks), which took it from seven levels to eight. The
capture band's clock, hung at the tree's mean arrival, came 25 ps later (141.2 against 115.7 ps
at FF), the PIPE inputs needed that much more hold delay, and the routed repair found no room
for it beside the band::

    FAIL  slack        36 of 42 items passed
            fail hold/func/SS: -0.18177 ns (at least 0), pipe_rx_data[24] to g_lane[0].u_capture.word_data[24]$_SDFF_PP0_/D

Trees of 28 and 32 sinks a cluster kept seven levels; 28 still left hold misses after the routed
repair (-144.8 ps at SS), 32 met hold (+8.7 ps) in an experiment. The final layout keeps 24 sinks
a cluster: with the core one row wider (below), the hold cells fit again (+20.5 ps at SS after
the routed repair).

The outline. The first layout of release 1.5, with the partition's margin of two rows, failed
sign-off's goal::

    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 9309.6 (at most 9180)

The cells had grown from 3,800 to 3,904.5 um2, all of it in the two read pointer counts; without
them the patched RTL synthesizes to the cells of release 1.4 (4,717.2 against 4,717.3 um2 with
the memories). With the counts in Gray code alone (3,883.1 um2) and a margin of one row, the
core is 54.54 x 165.78 um and the die 55.08 x 166.32 um, 9,160.9 um2.

IR drop. Three layouts failed the partition's 0.5% on a clock buffer at the edge of a lane
memory's halo (0.593% on VDD, 0.521% and 0.519% on VSS)::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.52114 % (at most 0.5), 3.65 mV at clkbuf_2_0__f__07096_ (28.944, 53.73)

The core's M5 straps end a row short of each memory's halo, so the rail between the halo and
the row beyond it has no strap via over the memory's width and is fed along the rail from the
gaps between the memories. The floorplan now cuts that row with the halo
(``MEMORY_EDGE_ROWS``), and the drop is 0.36%.

Mutants. Sign-off's first runs on the new logic left the partition at 24 and then 25 of 30
mutants (85% needed). The bench now kills the hold of markers in the noise after an EIOS (an exit
whose first SKP marker is long only because the noise's SKP does not count) and the
descrambler's mode reset (lanes silent from inside an EIEOS to inside a data block, back before
a control SKP). Two control mutants of the new logic survive and are traced to no behaviour at
the ports: clearing the catch-up count before the write side acknowledges a restart (the write
side's handshake already holds its copy of the pointer at 0 when the change could reach it), and
the overflow flag counted during an rxq reset's request, as in release 1.4.

The core clock share. The partition's ``core_clk`` insertion reads 251.1 ps at SS, over the
250 ps that the own check held it to as its share of the 590 ps. The top's share reads 187.6 ps
of its 340, so the plan now gives the partition 255 ps and the top 335 ps; the limit of 590 ps
is unchanged.

Layout and sign-off
-------------------

Figures of the working build of commit 5c8dd20 (flow at six threads), ``signoff run --record``
of each level on it, and the project's own checks. The clean run of ``make signoff`` repeats
them (README).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - osf_quad
     - osf_top
   * - Cells at synthesis
     - 26,050 (release 1.4: 25,690)
     - 16,297 (16,297)
   * - Die
     - 9,160.9 um2
     - 58,071.8 um2
   * - Flow, setup SS / hold FF
     - +26.7 / +10.1 ps
     - +18.7 / +10.0 ps
   * - Sign-off, setup SS / hold
     - +24.3 / +7.1 ps
     - +39.3 / +6.0 ps
   * - Sign-off IR drop
     - 0.36%
     - 1.67%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 98.2% / 96.5%
     - 98.4% / 96.7%
   * - Flat timing, setup SS / hold FF
     -
     - +18.7 / +10.0 ps
   * - Hold cells
     - 2.61%
     - 4.24% (release 1.4: 5.03%)
   * - ``core_clk`` skew at SS, with and without credit
     - 54.8 / 61.6 ps
     - 81.4 / 101.2 ps
   * - Idle power of the block, SS / TT / FF
     - 13.57% / 11.70% / 11.57%
     -

The equivalence tool proves the routed partition (``make equivalence-r15``) and the routed top
(``make equivalence-r15-top``) equal to the patched RTL.

What was not run or stays open
------------------------------

- After a boot the lanes in step stand 5 to 7 words above ``READ_THRESHOLD`` until the spare
  read duty removes them. A lane 16 words ahead can then be dropped once by the park timeout,
  and, by reasoning and not by a run, at the full 20-word lane skew the earliest lane in step
  can stand up to 3 words above the 24 that the SKP deletion threshold's budget allows for it,
  so an SKP arriving in that time could be shortened on that lane.
- By reasoning and not by a run: a brief loss of ``pipe_rx_valid`` that hides a marker of an
  interval under 64 words can make the next marker of that kind long, since the count holds
  while ``pipe_rx_valid`` is 0.
- The partition's mutants 7, 13, 15 and 22 and control mutant 91, and the top's mutant 28, are
  those that :doc:`mutants`, :doc:`seeds` and :doc:`release_1_4` trace to no behaviour at the
  ports; they were not traced again. The partition's new control survivor 98 clears the
  catch-up count before the write side acknowledges a restart; the write side's handshake
  already holds its copy of the read pointer at 0 when the change could reach it. The top's
  control mutant 98 (release 1.4's 99) is reached only through the read side's pointer
  assertion, which sign-off's runs of the bench do not evaluate.
- The bench's arm sweep arms inside a pause of nine words on every lane, so that each trial's
  position comes from its own ``WORD_DROPS``; no arm on continuous data falls on an SKP.
