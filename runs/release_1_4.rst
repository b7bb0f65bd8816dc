Release 1.4: seven faults of release 1.3, mended in a new layout
================================================================

Release 1.4 mends seven faults of release 1.3 with input that the documents allow
(doc/design_review.rst, DR-34 to DR-40). The RTL changes are three patches in
``eco/release_1.4`` (``boot_marker_rtl``, ``rejoin_read_rtl``, ``stream_gate_rtl``), the bench's
are ``fault_tests_bench``, and both levels are laid out anew with release 1.0's flow
(``make LEVEL=osf_top r14-final``) and signed off as ``osf_quad_r14`` and ``osf_top_r14``. The
ECO stages of releases 1.1 to 1.3 are not used.

The tests
---------

Each fault has a phase of the bench that fails on release 1.3 and passes on release 1.4, but
DR-39, whose power-up state the bench cannot set without reaching inside the design, and which
has a bench of its own. ``make regression REGRESSION_RTL=1.3 REGRESSION_BENCH=1.4
REGRESSION_SEEDS="1 2 3"`` at commit f9b3d8e failed training, eidle, reset_rxq, rearm and
deskew at all three seeds. ``make regression`` (release 1.4, seeds 1 to 20) passed all 240 runs.

.. list-table::
   :header-rows: 1
   :widths: 8 24 44 24

   * - Fault
     - Run, phase
     - Release 1.3, seed 1
     - Release 1.4
   * - DR-34
     - ``reset_rxq``, rejoin behind; ``make late_stop_lag``
     - ``quad 2 back from rxq reset 20 words behind: left LANE_IN_STEP again after joining``,
       ``quad 3 LANE_STATUS 00f0`` at 18 words; late_stop_lag fails 5 and 15 of 20
     - passes, seeds 1 to 20; late_stop_lag 40 of 40
   * - DR-35
     - ``training``, boot timeout
     - ``lock three blocks after the first EIEOS marker: DESKEW_ERRORS 6 on a healthy link``,
       ``leads of 11 to 16 words, SKP every 25 blocks: quad 0 LANE_STATUS 001f``
     - passes
   * - DR-36
     - ``deskew``, double miss
     - ``lane 10 missing a marker before lane 1, SKP every 70 blocks: DESKEW_ERRORS 4 half an
       interval after M3, expected 3``, ``quad 2 LANE_STATUS 004b``
     - passes
   * - DR-37
     - ``eidle``, EIOS with ``pipe_rx_valid`` high
     - ``LANE_IN_STEP 0000 400 cycles into the training after an EIOS with pipe_rx_valid held
       high``
     - passes
   * - DR-38
     - ``deskew``, short-interval boots; ``rearm``, late join
     - ``SKP every 3 blocks: 8 lanes released together with another lane from a different
       marker``, ``883 records out of line``
     - passes
   * - DR-39
     - ``make powerup_sim`` (``tests/gate/powerup_top_tb.sv``)
     - ``FAIL powerup: rec_valid 1 cfg_ready 0 after reset edge 1`` at seed 5
       (``make powerup_cases``)
     - passes, 3 of 16 seeds start with ``rec_valid`` 1 behind a closed branch
   * - DR-40
     - ``rearm``, arm after silence
     - counted among the run's 35 failures but not printed, because the run prints 25; on
       release 1.4 without ``stream_gate_rtl``: ``every lane: WORD_DROPS 2 after an arm on a
       link silent for 167 cycles``
     - passes

The phases were written from the fault descriptions and the documents, not from the RTL, and
three needed a second version against the mended RTL. The boot timeout and double-miss trials
assumed that the arm boots at its first marker, which release 1.4 refuses when that marker lies
under 64 words after the restart, so they now wait for ``LANE_IN_STEP`` to read FFFFh before
their first marker. The double-miss trial also showed the model's scrambler stepping over all 16
symbols of a block cut to 8, which put lane B's later TS1 records out of line; the model now
steps over the symbols that a cut block sends. The late join phase of ``rearm`` was brought to
the new boot rules: no lane in step at intervals below 17 blocks until the return to 33 blocks,
and a boot that leaves out exactly the lanes without lock and leaves no lag.

Decisions in the mend
---------------------

Release reach. With owed entries alone, lanes 18 to 20 words behind still missed their first
marker in 2, 9 and 19 of 60 rejoins: the controller saw them parked at a reference age of 24
reads or more and refused them. The reach is now ``DESKEW_WINDOW`` + 8 reads, and the
specification derives the marker span of 60 reads that the 63-read rule covers.

The release path. A comparison of the skip with the fill on the way to the read address
would lengthen the partition's tightest path. The release sets P as before, and the next cycle
moves the part past the write pointer into the owed count, selected by registered terms.

The long marker. Counting only the words of the lane's current stream refused the boot at the
first training marker after an EIOS with ``pipe_rx_valid`` high, which lies within 28 words of
its stream's start (the eidle phase failed with ``no JOIN record at the first training
marker``). Counting every word from the restart on made lanes without lock count the words that
their PHY passed with ``pipe_rx_valid`` low, so that they booted on a marker two words into
their stream (``rearm``). The count now runs while ``pipe_rx_valid`` is set and starts from 0
at each restart and each fall of ``pipe_rx_valid``.

The park's fill. A first version also refused a boot from a park above ``READ_THRESHOLD`` + 8,
to keep deep lanes out of the boot. Parks after an EIOS exit stood at fills of 19 to 24 (eidle,
seed 1), because each lane drains its last stream while the next one arrives, so the bound
refused the training's first marker at some skews. It was removed. A drop of a parked lane now
sets P to the write pointer less ``READ_THRESHOLD``, so a lane dropped on a short interval comes
back near the threshold. The span derivation therefore assumes that the latest booted lane
sought from the start of its stream; after an EIOS exit it can stand a few words deeper, which
stays listed.

Outline. The first layout of release 1.4 kept the partition's margin of four rows between core
and die, and sign-off failed its goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9369.1 (at most 9180)

The cells grew from 3,691 to 3,800 um2 (per lane, 16.5 um2 in the read side and 7.7 um2 in the
write side, from a synthesis of each module for area), and the top grew to 59,039 um2, over its
58,400. With a margin of two rows the partition is 55.08 x 165.78 um (9,131 um2) at 54.0%
starting utilization, and the top 57,934 um2.

The test clock at the top. ``make signoff`` on a clean clone of f9b3d8e passed 26 of 27 steps;
the flat timing failed in shift at every corner::

    FAIL flat hold shift SS: worst -99.3 ps, pipe_rx_data_3[25] to u_quad3/g_lane[0].u_capture.word_data[25]$_SDFF_PP0_/D

The shift clock reached quad 3's rxq multiplexer at 608 ps at SS, behind seven buffers that the
repair after the clock tree strung along the net of the test clock's root buffer, which it had
also shrunk from ``BUFx16f`` to ``BUFx3``; the capture flip-flop took the clock at 846 ps against
a budget reference register at 539 ps. The clock tree stage now keeps that buffer and its net
from later repair. The far partition's pin then takes the shift clock early, and the same path
reads +222.1 ps at SS (+123.0 at TT, +93.6 at FF). The first layout of release 1.4, with the
margin of four rows, had met it (+103.4 ps at SS); its test clock net was not read.

In the working build the new top's Liberty read-back then failed two groups by 5.3 and 1.2 ps
(``cfg_*`` input setup of the fast view, input hold of the typical view). Its views were those
of the top before the change: the own checks keep the layouts as built, so the hand-off took
the existing views although the final database was newer. Written again (``make LEVEL=osf_top
r14-views``), they equal the clean run's, and the read-back passes there and in the working
build. ``make signoff`` now builds the top's views with its layout.

Mutants. The first sign-off runs left two new control mutants: the partition's 99 (the EIEOS
test that ends the marker hold, stuck at 1) and the top's 99 (the release's test for a skip past
the write pointer, inverted). The eidle run's noise after the EIOS now carries an SKP whose next
block would be a long marker, and its JOIN phase has a third sweep with the joining lanes 20
words behind. A copy of the RTL with the partition's mutant fails eidle at seeds 1 to 3, and
one with the top's fails at seeds 1 to 3 and passes at seed 4. The sign-off's mutant of the top
lies in quad 0, whose lanes never released past their write pointer, so the clean run on
f9b3d8e still counted it; the rejoin phase now also resets quads 0 and 1 20 words behind, and a
copy with the mutant in every lane fires the read side's pointer assertion in quad 0.

The power-up test. The bench's first version wrote the top's gate-enable, ``rec_valid`` and
``cfg_ready`` registers by name, which sign-off's design check refuses (``3 places where the
bench reaches inside the design``). It is a bench of its own now, on the simulator's random
start state.

Layout and sign-off
-------------------

Figures of the working build: the partition laid out at commit 6178554 and the top at 394e2c5
(flow at six threads), ``signoff run --record`` of each level on them, and the project's own
checks. The clean run of ``make signoff`` repeats them (README).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - osf_quad
     - osf_top
   * - Cells at synthesis
     - 25,690 (release 1.3: 23,938)
     - 16,297 (15,944)
   * - Die
     - 9,131 um2
     - 57,934 um2
   * - Flow, setup SS / hold FF
     - +17.2 / +10.1 ps
     - +6.3 / +10.1 ps
   * - Sign-off, setup SS / hold
     - +25.5 / +3.1 ps
     - +21.6 / +8.1 ps
   * - Sign-off IR drop
     - 0.37%
     - 1.66%
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 98.1% / 96.3%
     - 98.3% / 96.6%
   * - Flat timing, setup SS / hold FF
     -
     - +6.3 / +10.1 ps
   * - Hold cells
     - 3.00%
     - 5.03% (release 1.3: 7.59%)
   * - ``core_clk`` skew at SS, with and without credit
     - 53.1 / 59.8 ps
     - 91.5 / 114.4 ps
   * - Idle power of the block, SS / TT / FF
     - 13.09% / 11.24% / 11.13%
     -

The equivalence tool proves the routed partition (``make equivalence-r14``) and, unlike release
1.3's, the routed top (``make equivalence-r14-top``) equal to the patched RTL.

What was not run or stays open
------------------------------

- DR-41, a restart that ends on an SKP's first word, stays open and untested.
- After an EIOS exit the latest booted lane can stand a few words above ``READ_THRESHOLD``
  until the spare read duty drains them. In that time the marker span can pass 63 reads by as
  much, so a joining lane with a lead near 20 words at a marker interval of 63 to about 68
  reads could be released one interval early. No run reaches it, and no interval that the PCIe
  Base Specification allows lies there.
- The boot waits ``DESKEW_WINDOW`` cycles whenever a lane is disabled, because the controller
  has no lane enables; the skip removes the words gathered meanwhile.
- The top's control mutant 99 still survives sign-off: in its lane (quad 0, lane 2) the bench
  reaches it only through the read side's pointer assertion, which the simulator evaluates and
  sign-off's runs of the bench do not, and no bench stop follows a release past the write
  pointer outside quad 3. The partition's survivors 7, 13, 15, 21 and 90 and the top's 27 are
  the mutants that :doc:`mutants` and :doc:`seeds` trace to no behaviour at the ports (21 and 27
  there numbered 19 and 26); they were not traced again on the mended RTL.
