Design review
=============

Each row is a case that the plan, as first written, failed, together with its fix and the test
or run that covers it. DR-1 to DR-11 come from the review of the plan against the requirements.
DR-12 to DR-16 come from a second reading of the plan against the detailed design, and their
fixes are part of this specification. DR-17 to DR-22 come from a review of the PIPE port band
(:doc:`floorplan`), held on the changed plan and the requirements alone. DR-23 to DR-26 come
from a review, held the same way, of the merge's use of ``rec_ready`` in the cycle in which it
arrives, which the plan had registered before use. DR-27 is the functional miss of release 1.0
that release 1.1 mends by an ECO of the routed partition, and DR-28 a case that the testbench
probes of that release found, which release 1.2 mends by an ECO of release 1.1's partition.
DR-29 and DR-30 were found while writing and running DR-28's bench phase, and DR-31 to DR-33
while running the bench over stimulus seeds for release 1.3 (:doc:`../runs/seeds`). DR-34 to
DR-40 are faults of release 1.3 with input that the documents allow, which release 1.4 mends in
a new layout of both levels (:doc:`../runs/release_1_4`), and DR-41 a weakness seen while
testing them. Release 1.5 mends DR-41 to DR-44, faults of release 1.4, in a new layout of both
levels (:doc:`../runs/release_1_5`). Release 1.6 mends DR-45 to DR-48, faults of release 1.5, in
a new layout of both levels (:doc:`../runs/release_1_6`). Tests are runs of the top-level
testbench, named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Every lane is held for 4 to 7 cycles at every deskew marker. In training a marker comes
       every 132 words and the PIPE leaves 2 spare read cycles in that interval, so the fill
       grows about 3 words per interval and the buffers overflow within microseconds.
     - Lanes in step read through markers. Only early lanes are held, by their lead and once.
       The specification shows the read duty above the write rate at +300 ppm.
     - ``test=training`` and ``test=l0_ssc`` at +300 ppm, no overflow and ``block_pct`` 100
   * - DR-2
     - serious
     - Quad 3 gains block lock on an EIEOS while quads 0 to 2 run. The lanes in step would wait
       for lanes 12 to 15 at their copy of that marker and overflow or time out.
     - A lane that becomes active parks at its first marker and is released with a skip
       against the lanes in step, which never wait for it. The window is shorter than the
       buffer headroom.
     - ``test=training``, one quad's ``pipe_rx_valid`` rising 1, 5 and 20 words after an EIEOS
   * - DR-3
     - serious
     - The link enters L1 after idle blocks and an EIOS. Writing stops near the read threshold,
       so the EIOS stays unread and is stamped at wake-up, and the core gate never closes. An
       EIOS cut after symbol 14 is never typed.
     - The write side ends a stream at a block boundary with a stop entry, and the read side
       drains to it whatever the threshold. EIOS is typed from its first word.
     - ``test=eidle`` with a complete and a cut EIOS and 20 us of idle
   * - DR-4
     - serious
     - A read response meets record heads in one cycle and has no place in the beat, so it is
       lost. A read while disarmed finds the top gate closed and is never answered.
     - A response is a beat of its own with mask 0, ahead of records, with one read
       outstanding. The top gate opens while a response is pending.
     - ``test=cfg``, with reads also in ``test=workload`` and ``test=stall``
   * - DR-5
     - moderate
     - TS1 content changes within an EIEOS interval and is folded into one record with the
       first TS1's information byte.
     - A run also ends when the information byte or TS symbols 1 to 13 change.
     - ``test=training``, TS1 content changed in mid-interval
   * - DR-6
     - serious
     - A reset of one rxq domain moves the write pointer from 45 to 0 and the core side captures
       a mixed Gray value. A core reset alone leaves the write side a false fill. Gated pointer
       registers of the other side never see the reset.
     - A restart handshake per lane buffer on either reset and on arming, with the fill counted
       as zero until it completes. Both gated roots of a quad open while either domain or a
       handshake is in reset. An RTL assertion checks that a used Gray pointer moves forward by
       at most two steps a destination cycle (two source steps can fall between samples at
       +300 ppm), which a restart jump would break.
     - ``test=reset_rxq`` and ``test=reset_core``, pulses of 1, 3 and 200 cycles, armed and
       disarmed
   * - DR-7
     - serious
     - Capture is disarmed in mid-TS1 with the output stalled. Words below the threshold stay
       unread and are folded with new words after re-arming, typed wrongly and stamped late.
     - Disarm ends streams with a stop entry, drains to it, closes runs and drains FIFOs and
       queues before the gates close. Arming restarts every lane buffer.
     - ``test=rearm``, disarm and re-arm in mid-block with the output stalled
   * - DR-8
     - serious
     - A gate whose enable is tied high, or whose test enable is held at 1, passes no edge in
       the timer, so the registers behind it are untimed and their hold is never repaired. The
       option planned for the pointer crossings is not read by the timer.
     - No gate enable or test enable is a constant. Pointer crossings use ``set_max_delay
       -ignore_clock_latency`` with ``set_false_path -hold``.
     - CI flow check for unconstrained endpoints, sign-off setup and hold in both modes at SS,
       TT and FF
   * - DR-9
     - serious
     - Hold at the 832 timed input pins of the queue memories takes about 180 um2 of buffers,
       the whole 8% of the top, and the PIPE inputs and lane memories take most of a
       partition's budget.
     - Memory clock pins are scheduled early within the skew limits. PIPE hold uses the short
       capture branch and delay cells. Hold-cell area is tracked by cause.
     - hold-area script after clock tree and hold repair at each level, run record of the first
       top-level clock tree run
   * - DR-10
     - moderate
     - With IR drop split 1.0% to the partition and 2.0% to the top, a point-fed top at about
       1.7 W/mm2 misses its share while the partition uses a fifth of its own.
     - The split is 0.5% and 2.5%. Bumps of each rail stand at most 40 um apart and feed the
       grid over their pad area.
     - sign-off IR at both levels, with the top fed from the bump map of the integration notes
   * - DR-11
     - moderate
     - The queues ride out a 512-cycle stall only for aligned records. Lanes changing type every
       1, 2, 3 and 4 blocks give about 0.5 quad records a cycle, which the queue and FIFOs hold
       for under 300 cycles.
     - The specification states the ride-out at the worst rate. The queue depth stays, and
       drops are counted and flagged.
     - ``test=stall``, no drop in 250 cycles, counted drops in 512, records plus drops equal to
       runs closed, and ``test=overflow``
   * - DR-12
     - serious
     - PIPE data is scrambled, so the classifier would see scrambled data blocks and TS
       symbols. IDLE and the TS information byte would be wrong.
     - A descrambler per lane, seeded from the configured logical lane number, reseeded after
       every EIEOS and loaded from the LFSR symbols of a standard SKP.
     - every run, all with scrambled PIPE data
   * - DR-13
     - serious
     - Back-to-back EIEOS at 32 GT/s, and an SKP followed by an SDS, fall within the deskew
       loop. A lane would report several markers for one event or pair markers of different
       kinds, and a lead measured before an earlier hold took effect would be corrected twice.
     - A marker is the first block after the last of consecutive SKP or EIEOS blocks. The two
       kinds are paired separately, and a report made before the lane's outstanding hold is
       used up is not measured.
     - ``test=training``
   * - DR-14
     - serious
     - Case analysis on ``test_mode`` or ``scan_en`` in the sign-off constraints reaches the free
       branches' gate enables and makes them constant, so those registers lose their clock in
       the timer.
     - Case analysis is set on the root multiplexers' select pins and the flip-flops'
       scan-enable pins, never on ports that feed gate enables. Every register has a clock in
       both modes.
     - early sign-off of both levels in both modes (no unclocked register, in CI); full
       sign-off timing of both modes is not run yet
   * - DR-15
     - serious
     - The restart handshake toggled its request and acknowledge. After an odd number of
       restarts with one side in reset, the toggles disagree and give a false acknowledge.
     - A four-phase handshake on levels, whose reset value means restart on each side.
     - ``test=reset_core`` and ``test=reset_rxq``, after odd and even numbers of restarts
   * - DR-16
     - moderate
     - The free branches' gates took ``~test_mode`` as enable, so in a scan capture cycle
       (``test_mode`` 1, ``scan_en`` 0) they passed no clock and their flip-flops captured
       nothing.
     - The free branches' gates take ``~scan_en`` as enable.
     - ``tests/unit/scan_capture_tb.sv``: register writes and reads of a partition clocked only
       by ``scan_clk`` with ``test_mode`` 1 and ``scan_en`` 0 (it fails with ``~test_mode`` as
       the enable), and ``make scan_sim`` on the netlists of both levels, whose capture pulse
       must reach every ungated branch (it fails with the free gate's enable tied low)
   * - DR-17
     - serious
     - The grid's via stacks from the M2 rails to the M5 straps stand in the band at every strap
       pair. A stack blocks about 0.37 um of M3, more than the 0.324 um column pitch, so about 35
       of the 592 columns meet one and must leave their track.
     - None in the plan. The stacks stay, and a column that meets one steps aside on M2 within
       its buffer's width.
     - route of run 2 in :doc:`../runs/port_band`: no router violation, every band net has two
       terminals and none runs more than 0.144 um sideways
   * - DR-18
     - serious
     - Only the buffers' placement was protected. Repair or the tree builder could buffer a band
       net again, and a new cell, barred from the band, would land in a channel 27 um or more
       away.
     - The band's buffers and both nets of each are set dont-touch in the floorplan script, and
       the PIPE ports are left out of the later port buffering.
     - route of run 2 in :doc:`../runs/port_band`: 596 buffers in place and 1,192 nets of two
       terminals in the final database
   * - DR-19
     - moderate
     - The band's taps are placed before the buffers, one every 25 um in each row, and a tap
       blocks the column of about one buffer in five that fall on it.
     - A buffer whose own row is taken at its column stands in another row of the band, on the
       same column.
     - floorplan log of every run: 596 buffers, each within 18 nm (site rounding) of its column
   * - DR-20
     - moderate
     - The cause given for the earlier band's failure (turns of the nets in the band) would show
       on M2 to M4, yet 54 of its violations were shorts on M6.
     - The band's M6 straps stand 0.31 um clear of the partitions. The M6 shorts of the earlier
       runs stay unexplained, because their database is gone.
     - route of run 2 in :doc:`../runs/port_band`: no violation in the band on any layer
   * - DR-21
     - minor
     - The partitions' halo of 1.08 um covers the band exactly, so cutting the rows around the
       partitions removes the band's rows under them.
     - The floorplan script lays the band's four rows anew across the core after the taps, with
       taps of their own.
     - floorplan log of every run: four rows of 4,696 sites in the band
   * - DR-22
     - minor
     - A lane's first pin at its computed centre is off the M3 track grid, so port, buffer and
       pin would not share a track.
     - Each lane's first pin is snapped to the M3 tracks (0.009 um offset, 0.036 um pitch), and
       the port and buffer take their x from the placed pin.
     - pins stage of the partition: all 148 PIPE pins on M3 tracks; the top's ports at their
       pins' x
   * - DR-23
     - serious
     - ``rec_ready`` arrives 550 ps after the registers' clock and drives the enable of the
       output register's gate, which stands at the root. With the gate clocked about 74 ps after
       the port, as at a root without a tree above it, the enable misses setup by about 150 ps
       at SS, and a beat is sent twice while the next one is lost.
     - None needed as built. The gate hangs five levels down the core tree, at 248.3 ps at SS,
       218 ps before the registers' mean arrival from which the 550 ps count, and its enable
       meets setup with 65.7 ps to spare. The budget and the same-cycle use are stated in
       :doc:`integration`.
     - setup of the routed top at SS in func (sign-off slack, and the path from ``rec_ready``
       to ``u_merge.u_out_gate``)
   * - DR-24
     - minor
     - The core reset reaches the output gate's enable without a register. An assertion of
       ``core_rst_n`` inside the gate's setup window can leave some of the output register's
       flip-flops loaded and others not, with ``rec_valid`` 1 for one cycle.
     - No change. The synchronized reset asserts asynchronously at every register with a
       synchronous reset, so any register of the domain can take an unsettled value in the
       cycle in which ``core_rst_n`` falls. :doc:`integration` states that the trace-memory
       controller ignores the output from that cycle on.
     - not covered by a test, since a simulation shows no unsettled value
   * - DR-25
     - minor
     - In scan capture the output gate follows ``rec_ready``, a primary input. Left unknown by
       the chip, it makes the output register capture unknown values.
     - :doc:`integration` states that ``rec_ready`` is held by the tester or driven from a scan
       flip-flop of the chip in capture.
     - not covered by a test of the block
   * - DR-26
     - minor
     - The clock-gating table of the specification had no branch for the output register's gate
       and still put the output register on the gated branch.
     - The table has a row for the output branch and its enable.
     - the specification, Clock gating and power
   * - DR-27
     - moderate
     - A lane is released from its park, and its write side stops before the lane's first
       common read (the lanes in step pause, or none is left in step). The lane enters DRAIN,
       whose entry cleared the pending join in release 1.0, so the first run folded after the
       release comes out without JOIN, against the specification. Nothing is lost or doubled.
     - Release 1.1 keeps the join pending into DRAIN and starts it on the first entry that DRAIN
       consumes. The change is a patch of ``osf_elastic_read`` in ``eco/`` and an ECO of the
       routed partition of 20 cells (:doc:`../runs/eco_join`).
     - ``test=eidle``, JOIN phase: a joining lane of each lane position loses block lock 27 to
       39 rxq cycles after its marker while the other lanes pause, and from release 1.3 a second
       sweep holds the joining lanes 17 words behind the lanes in step and loses lock 18 to 30
       cycles after the marker, which ends drains that fold no block with the join kept
       pending. Release 1.0 fails it.
   * - DR-28
     - serious
     - A parked lane's write side stops a few cycles before the controller's release reaches it
       (block lock, ``pipe_rx_data_valid`` or an EIOS ending the stream 14 to 38 rxq cycles after
       the lane's marker, by lane and run). The lane returns to SEEK on the stop and ignores the
       release, while the controller, which issued the release on a park report that was already
       stale, counts the lane in step. ``LANE_STATUS`` shows the lane stopped and
       ``LANE_IN_STEP`` still holds it, the common read waits for its fill report and stops, and
       every other lane's buffer overflows (``WORD_DROPS`` up to 230).
     - Release 1.2 answers a release that finds the lane outside PARKED with ``dsk_leave``, and
       the controller takes the lane out of step five cycles after the release. The change is a
       patch of ``osf_elastic_read`` in ``eco/release_1.2`` and an ECO of release 1.1's routed
       partition of 16 cells (:doc:`../runs/eco_release_stop`). An assertion at the partition's
       ports checks the leave three cycles after such a release.
     - ``test=deskew``, release and stop phase: a lane of each lane position, and two lanes of two
       quads in one cycle, stop by lock, by ``pipe_rx_data_valid`` and by EIOS at every offset
       from before the park report to after the release. Releases 1.0 and 1.1 fail it.
   * - DR-29
     - serious
     - Capture is armed while one enabled lane misses the first marker, so the first release
       waits ``DESKEW_WINDOW`` cycles and the lanes in step hold 39 to 47 words. A lane that
       joins later parks at a fill of 16, 24 to 30 reads before the lanes in step reach its
       marker, and the controller releases it on the last closed window of its kind, which at
       marker intervals of 2 to 12 blocks belongs to an earlier marker. The lane's records run
       one or more intervals ahead without a sign at the ports, at some intervals it
       underflows, and the lanes in step overflow and lose blocks.
     - Release 1.3 serves a release only from a window whose marker came at least 63 common
       reads after the one before it of its kind, and empties a read side that dropped words
       while it sought or was parked by moving P to the write pointer. The specification derives
       the bound from the window, the lag of the lanes in step and the buffer depth. The change
       is an ECO of both levels: 4 flip-flops and 228 cells in each partition, and 16 flip-flops
       (the interval counters, their flags and two copies of ``window_open``) and 185 cells at
       the top (:doc:`../runs/late_join`, :doc:`../runs/eco_late_join`).
     - ``test=rearm``, late join phase: marker intervals of 2 to 61 blocks and an EIEOS after
       32 TS1, on a lane of each lane position and on two quads at once. Releases 1.0 to 1.2
       fail it at 2 to 12 blocks, release 1.3 passes it over seeds 1 to 20.
   * - DR-30
     - minor
     - A parked lane's release and its drop after ``DESKEW_WINDOW`` reads fall in one cycle when
       the common read pauses inside the park. The specification did not say which is issued;
       the controller issues the release.
     - The specification states that the release is issued. No design change.
     - ``test=deskew``, park timeout sweep: leads of 18 to 28 words put the close of the window
       before and after the timeout, and both outcomes are required.
   * - DR-31
     - moderate
     - A quad becomes active while the other lanes are in step, and its lane with no skew parks
       20 words ahead of the latest lane in step. The window of the lanes in step closes 21 to
       28 cycles after the park, by the phase of their fill, and the park timeout fires 26
       cycles after it, so at some clock phases the lane is dropped, counted in
       ``DESKEW_ERRORS`` and joins one EIEOS interval later (``test=training`` at ``+seed=10``,
       16 and 18).
     - The specification states that a joining lane is released without a timeout up to a lead
       of ``DESKEW_WINDOW`` less 8 words. No design change. The training run keeps the joining
       quad within that lead.
     - ``test=training`` over seeds 1 to 20
   * - DR-32
     - serious
     - A joining lane 17 words behind the lanes in step is released in the first cycle in which
       its read side sees its write side stopped. The release was taken, and its skip of 21 or
       22 set P one entry past the stop entry. The lane entered DRAIN, never met its stop entry,
       and folded its next stream without a park, with a JOIN run from before its first marker
       and timestamps out of line with the lanes in step.
     - Release 1.3 takes a stopped write side ahead of a release in PARKED. The lane returns to
       SEEK, drains to its stop entry by discarding, and answers the release with
       ``dsk_leave``. The change is two conditions of ``osf_elastic_read`` and an ECO of release
       1.2's partition of 12 cells (:doc:`../runs/eco_park_stop`).
     - ``test=eidle`` at ``+seed=9``, JOIN phase, second sweep. Release 1.2 fails it.
   * - DR-33
     - serious
     - As DR-32, but the stop is seen one or more cycles after the release and before the lane's
       first common read, while the skip has already set P at or past the write pointer. With
       the joining lanes 19 words behind the lanes in step, 5 of 20 seeded ``eidle`` runs fail
       on release 1.3: the lane folds its next stream without a park, or stays in DRAIN until
       the next arm with ``STATUS.busy`` set after the disarm.
     - Release 1.4 mends it at its cause with DR-34: P never passes the write pointer, so the
       stop entry can no longer lie behind it.
     - ``make late_stop_lag`` (the JOIN phase with the lanes 19 and 20 words behind, seeds 1
       to 20) fails 5 and 15 runs on release 1.3 and passes on release 1.4, where ``make
       signoff`` runs it (:doc:`../runs/late_stop`)
   * - DR-34
     - serious
     - A quad or a lane rejoins after an ``rxq_rst_n_N`` pulse or a loss of lock 16 to 20 words
       behind the lanes in step. Its release sets P to the marker plus a skip larger than its
       fill, and common reads issued on fill reports from its park advance it at zero fill, so
       it underflows and leaves the common read at every marker from 17 words on. At 19 and 20
       words the controller's release reach of 24 reads also refuses it. Once the published read
       pointer passed the write pointer, so the write side dropped every word until the next
       arm. This is the cause of DR-33.
     - A release whose P lies past the write pointer moves P back to it in the next cycle and
       owes the difference; reads before the lane's first consumed entry at a fill of
       ``READ_THRESHOLD`` only add owed entries, which are discarded as they arrive; the fill
       report is withheld while anything is owed. The release reach is ``DESKEW_WINDOW`` + 8
       reads (32). Assertions check that neither pointer passes the write pointer.
     - ``test=reset_rxq``, rejoin phase: quads 18, 19 and 20 words behind after an rxq reset,
       and lanes 20 words behind after a loss of lock; ``make late_stop_lag``. Release 1.3
       fails both.
   * - DR-35
     - serious
     - A boot on the window timeout releases lanes that gathered ``DESKEW_WINDOW`` words above
       ``READ_THRESHOLD``, which the spare read duty removes only in about 1,600 cycles. Lanes
       that get lock three blocks after the first marker are dropped by their park timeout
       (``DESKEW_ERRORS`` 6 on a healthy link), and lanes that lead by 11 to 16 words join near
       the top of their buffer and drop words.
     - The boot gives every lane it releases one skip, the cycles since the latest of them was
       seen parked, so that lane starts from its fill at the park and the others from their
       lead. The boot marker counts as the last window opening of its kind.
     - ``test=training``, boot timeout phase: six lanes locked three blocks after the first
       EIEOS or SKP marker, and four lanes locked after a timeout boot leading by 11 to 16
       words. Release 1.3 fails it.
   * - DR-36
     - moderate
     - A lane dropped by its park timeout seeks on from the fill that it gathered while parked,
       24 to 30 words behind the lanes in step, parks at the next good marker after the window
       of the lanes in step has closed, is refused and overflows.
     - A drop of a parked lane whose write side runs sets P to the write pointer less
       ``READ_THRESHOLD``, so it seeks on like a lane that has just become active.
     - ``test=deskew``, double-miss trials: lane A misses marker M1 and lane B marker M2 by a
       broken sync header; A joins by M3 with ``DESKEW_ERRORS`` equal to the drops. Release 1.3
       fails it.
   * - DR-37
     - serious
     - After an EIOS with ``pipe_rx_valid`` held high, the write side's hold blocked every
       stream start until ``pipe_rx_valid`` fell, so a link that trains again without a fall of
       ``pipe_rx_valid`` is never captured.
     - A stream starts at the next block start. The hold now keeps the marker flag off the
       written words until an EIEOS word arrives or ``pipe_rx_valid`` falls, so noise passed on
       in electrical idle cannot start a boot.
     - ``test=eidle``, EIOS phase with ``pipe_rx_valid`` high through 0 to 6 blocks of noise and
       a training: every lane joins at the first training marker. Release 1.3 fails it.
   * - DR-38
     - moderate
     - At marker intervals of 3 to 8 blocks the boot releases lanes parked on consecutive
       markers together, silently out of line by one interval, because the boot has no interval
       rule.
     - The write side marks a marker long when 64 or more words came since the last marker of
       its kind since the restart, the read side reports it with its park
       (``dsk_parked_boot``), and with no lane in step only parks on long markers boot. Other
       parks are dropped at once without an error count.
     - ``test=deskew``, short-interval boot trials: SKP every 3 and 4 blocks, skews of 0 to 16
       words, armed with traffic on; no records out of line. ``test=rearm``, late join phase.
       Release 1.3 fails the first.
   * - DR-39
     - minor
     - At power-up with ``rec_valid`` 1 and the top's gate-enable register 0, ``rec_valid``
       stays 1 at the first edge of the core reset, because the output register's gate takes
       the reset only through that register.
     - The output gate's enable is the reset or the branch enable with the output free. The
       other gated branches were checked; none drives a port at the first edge.
     - ``make powerup_sim``: the top's RTL from a random register state at power-up over seeds
       1 to 16, ``rec_valid`` and ``cfg_ready`` 0 from the first reset edge, with at least one
       seed starting with ``rec_valid`` 1 behind a closed gated branch. Release 1.3 fails it
       (``make powerup_cases``).
   * - DR-40
     - minor
     - Words received just before the rxq gate closed stay in the capture, descrambler and
       classifier registers, and the next arm counts them as dropped: ``WORD_DROPS`` reads 2
       on every lane after an arm on a silent link.
     - The last edge before the rxq gate closes clears those registers' valid bits.
     - ``test=rearm``, arm after silence phase: ``WORD_DROPS`` 0. Release 1.3 fails it.
   * - DR-41
     - serious
     - When a restart ends while the first word of an SKP lies between the descrambler and the
       write side, the stream starts at that SKP but the descrambler, which every restart
       reseeded, has not loaded its LFSR from it, and the classifier has lost the block, so the
       lane folds idle blocks as data until its next SKP. An SKP that passes before the rxq
       gate opens, followed by a control SKP, gives the same after an arm.
     - A restart leaves the descrambler and the classifier's block state alone. An rxq reset
       seeds the LFSR, and the closing of the rxq gate clears the block state. The LFSR counts
       as known only after an EIEOS or a standard SKP since the rxq reset, the gate's closing or
       a fall of ``pipe_rx_valid``, and a lane parks only on markers of blocks after that.
     - ``test=rearm``, arm sweep on an SKP, and ``test=reset_rxq``, rxq reset sweep on an SKP:
       the SKP's first word at every position from 17 words before the first word taken to 4
       after it; every record matches the blocks offered. Release 1.4 fails both.
   * - DR-42
     - serious
     - After an exit from electrical idle with ``pipe_rx_valid`` low, every lane parks on the
       first EIEOS but cannot boot, because the write side cleared its marker interval count
       while ``pipe_rx_valid`` was low. The lanes boot 33 blocks later, and a short recovery
       from a low-power state is lost whole.
     - The count takes only words received with ``pipe_rx_valid`` set and holds while it is 0.
       It still starts from 0 at each restart, so DR-38's short intervals stay refused.
     - ``test=eidle``, idle exit phase: idles of 12, 16, 25 and 40 blocks and a short
       recovery; every lane's first run starts at the first EIEOS marker with one timestamp on
       all 16 lanes. Release 1.4 fails it.
   * - DR-43
     - serious
     - After a release with a skip, the read pointer that the write side sees trails P by the
       skip and one for 1,300 to 2,000 cycles, because it moves one entry a cycle toward P and
       P moves too in every common read. Lanes in step see fills near 50 where they hold 28,
       delete an SKP word and read the next blocks one cycle ahead of the other lanes.
     - The read side publishes its position as the sum of two Gray counts, each crossing in
       synchronizers of its own and stepping at most once a cycle, so the position catches up
       at up to two entries a cycle, within the skip and one after a release.
     - ``test=rearm``, boot on the timeout 72 ns after a disarm, and a join 16 words ahead
       after a boot, each followed by a three-word SKP: every block has one timestamp on every
       lane in step and leaves in one beat. Release 1.4 fails both.
   * - DR-44
     - moderate
     - Exits from electrical idle that follow their EIOS closely with ``pipe_rx_valid`` held
       high keep each lane as deep as its last stream left it, because the noise before the
       EIEOS was written, and every boot adds its lag of 5 to 7 words. After four such exits
       the lanes in step stand 18 to 31 words above ``READ_THRESHOLD``, a lane 20 words ahead
       is released one marker interval early at SKP intervals of 16 to 18 blocks, and the
       buffers overflow. One exit alone does not reach the early release listed for release
       1.4 at 63 to 68 reads.
     - After an EIOS no stream starts until an EIEOS block, and a park can boot only at a fill
       of at most ``READ_THRESHOLD`` + 1. A deeper park is dropped and sought again from
       ``READ_THRESHOLD``, so the boot lag never adds up.
     - ``test=eidle``, join after exits phase: four exits 2 to 16 blocks of noise apart, then
       lanes 9 to 20 words ahead at SKP intervals of 16 to 18 blocks; no record out of line, no
       word dropped, no overflow, and leads of 16 words or less join. Release 1.4 fails it.
   * - DR-45
     - serious
     - Three forms of exit from electrical idle keep some or all lanes from booting on the
       exit's first EIEOS marker, so the first EIEOS interval is lost, and with it a short
       recovery. An EIOS that follows an EIEOS by fewer than 64 words leaves the exit's EIEOS
       marker short. Noise passed on with ``pipe_rx_valid`` set inside the idle leaves a short
       stream in the buffer ahead of the exit's stream. An idle of the 20-word minimum at the
       full 20-word skew leaves the early lanes holding part of their last stream, so they park
       above the fill limit of DR-44 and are dropped.
     - From an EIOS until an EIEOS word or a written marker, both marker counts stand at 64.
       The fill limit of DR-44 is gone. While no lane is in step a lane seeks at
       ``BOOT_SEEK_THRESHOLD`` (10), and a boot is refused only when all its parks are deep. A
       stopped lane seeks at once when entries follow its stop entry.
     - ``test=eidle``, EIEOS exit phase, cases A, B and C (the three forms): every lane's first
       run after each exit starts at the first EIEOS marker. Release 1.5 fails it.
   * - DR-46
     - moderate
     - After a boot the lanes in step stand 5 to 7 words above ``READ_THRESHOLD`` (the boot
       lag). The earliest lane, 20 words ahead, then deletes an SKP word within the lag and
       reads the next block a cycle ahead of the other lanes.
     - While no lane is in step a lane seeks at ``BOOT_SEEK_THRESHOLD`` (10), and the common
       read runs for the four cycles after a boot's release without waiting for fill reports,
       which the boot's lanes take from their release on. The boot lag is 0 to 3 words.
     - ``test=rearm``, boot-lag phase: boots with lanes up to 20 words apart, each followed by
       an SKP within the lag; no SKP word deleted in step and no record out of line. Release
       1.5 fails it.
   * - DR-47
     - moderate
     - At SKP intervals of 40 words, a marker that a lane misses makes its next marker long.
       Two lanes 16 to 20 words apart that each miss one marker park on different markers, and
       the boot releases both, with their records one interval apart. The first form misses
       the marker by a corrupt block. The second, with ``pipe_rx_valid`` at 0 for the block,
       fails only on release 1.5, whose count held while ``pipe_rx_valid`` was 0 (DR-42).
     - Outside an electrical idle announced by an EIOS, a word typed BAD or OTHER_OS or a cycle
       with ``pipe_rx_valid`` at 0 restarts both marker counts.
     - ``test=deskew``, missed-marker trials: no lane boots while the interval stays at 40
       words, and all 16 boot together at the first long marker. Release 1.4 fails the first
       form and release 1.5 both.
   * - DR-48
     - minor
     - With the lanes in step at ``READ_THRESHOLD``, a lane that sees its stream end during a
       pause of the common read drains ahead of the others, and the last blocks of the stream
       carry start timestamps one to three cycles apart. The boot lag of release 1.5 kept the
       lanes deeper after each boot and hid it. Found while mending DR-46.
     - A draining lane keeps to the common read while any lane is in step, and reports a full
       fill so that it never holds the common read back.
     - ``test=eidle`` over seeds 1 to 40: the last blocks of each stream carry one timestamp on
       every lane that was in step. With the boot of release 1.6 and the draining rule of
       release 1.5 it fails at 8 of 40 seeds, on the run's first EIOS.
