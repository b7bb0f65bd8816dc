Specification
=============

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer. It takes the
receive side of one link from the PIPE interface and turns it into a stream of compact trace
records. Each lane is descrambled and classified block by block, and its words cross from the
recovered quad clock into the core clock through an elastic buffer that can delete SKP words.
The lanes are read in step against each other. Runs of identical ordered sets or idle blocks
are folded into one record of type, count and start timestamp. The records of a quad are
packed, queued at the top and merged into one 576-bit output beat per cycle. The analyzer chip
carries two instances, one for each link direction.

The block is built in ASAP7 for a 1.0 GHz core clock. It sustains one PIPE word per lane per
cycle on all 16 lanes and one output beat per cycle. Ports, formats and registers are specified
in :doc:`interface`, and the chip-level connections in :doc:`integration`.

Levels
------

The design has two levels. ``osf_quad`` is a hardened partition that is placed four times as
``u_quad0`` to ``u_quad3``. Quad N carries lanes 4N to 4N+3. ``osf_top`` holds the four
partitions, the deskew controller, the timestamp, the record queues, the merge and the
configuration decoder.

A hardened partition is instantiated without parameter overrides and has no quad number
input, so the four partitions are identical. The top knows which queue belongs to which quad.
Every quad port other than clocks, resets and scan is registered on both sides of the
boundary. A signal between top logic and quad logic therefore passes exactly two registers in
each direction.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Level, clock
     - Function
   * - ``osf_pipe_capture``
     - quad, rxq
     - Registers the PIPE inputs of one lane in a band at the SerDes edge. Bubbles
       (``pipe_rx_data_valid`` low) are not passed on.
   * - ``osf_descrambler``
     - quad, rxq
     - Descrambles the 128b/130b symbols of one lane with the lane's own LFSR.
   * - ``osf_classifier``
     - quad, rxq
     - Finds block boundaries, types each block, extracts its information byte and marks
       the deskew markers.
   * - ``osf_elastic_write``
     - quad, rxq
     - Writes tagged words into the lane memory, deletes SKP words above the deletion
       threshold, ends streams with a stop entry and runs the rxq side of the restart
       handshake.
   * - ``osf_elastic_read``
     - quad, core
     - Reads the lane memory in step with the other lanes, parks at a joining lane's first
       marker, reports markers and fill to the deskew controller, and drains to the stop
       entry.
   * - ``osf_run_folder``
     - quad, core
     - Folds blocks into runs, decides in one core cycle per lane whether the open run
       ends, and emits lane records.
   * - ``osf_record_fifo``
     - quad, core
     - Lane record FIFO in flip-flops, ``LANE_FIFO_DEPTH`` entries of lane record and start
       timestamp.
   * - ``osf_quad_packer``
     - quad, core
     - Takes every lane FIFO head with the smallest timestamp into one quad record, under
       the top's credit.
   * - ``osf_quad_regs``
     - quad, core
     - Configuration and status registers of the quad on the register bus.
   * - ``osf_deskew_ctrl``
     - top, core
     - Issues the common read and holds, releases and drops lanes for all 16 lanes.
   * - ``osf_timestamp``
     - top, core
     - Free-running 48-bit cycle counter, sent to every quad with the same number of
       register stages.
   * - ``osf_record_queue``
     - top, core
     - One queue a quad, 128 quad records in three 128x64 memories with a flip-flop
       prefetch, so that it can be popped every cycle.
   * - ``osf_merge``
     - top, core
     - Takes every queue head with the oldest timestamp into one output beat, sends a read
       response as a beat of its own, and has a skid buffer behind ``rec_ready``.
   * - ``osf_cfg_decoder``
     - top, core
     - Parses configuration packets, drives the top registers and the register bus to the
       quads, and hands read data to the merge.

Every kit cell that the RTL names stands behind a wrapper of its own: ``osf_ram_64x64``,
``osf_ram_128x64``, ``osf_clock_gate``, ``osf_clock_mux``, ``osf_sync`` (a synchronizer of
``SYNC_STAGES`` flip-flops) and ``osf_reset_sync``. The package ``osf_pkg`` holds every size
and code that the units share.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - chip PLL, top port
     - 1.000 ns
     - everything after the lane memories, at both levels
   * - ``rxq_clk`` (quad), ``rxq_clk_0`` to ``rxq_clk_3`` (top)
     - SerDes quad CDR, ±300 ppm with spread spectrum, asynchronous to every other clock
     - 1.000 ns
     - capture, descrambler, classifier and write side of one quad
   * - ``scan_clk``
     - test pin
     - 10.000 ns
     - every flip-flop in scan shift

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1,
the clock multiplexer at each root selects ``scan_clk``, and every clock gate passes the clock
through its test enable. The core root multiplexer is at the top and feeds the partitions'
``core_clk`` pins. Each partition has its own multiplexer on ``rxq_clk`` and receives
``scan_clk`` from the top. The 0.3 ps by which +300 ppm shortens the ``rxq_clk`` period is
covered by the 30 ps setup uncertainty.

Each clock domain has its own active-low reset. It is asserted asynchronously and released
through an ``osf_reset_sync`` of ``SYNC_STAGES`` flip-flops in that domain. The quad has one
for ``rxq_rst_n`` and one for ``core_rst_n``, and the top has one for ``core_rst_n``. Every
other flip-flop uses a synchronous reset from the synchronized reset, because no ASAP7 scan
flip-flop has an asynchronous reset. What a reset of one domain alone does at the ports is
specified in :doc:`interface`.

Lane path
---------

Descrambler and classifier
~~~~~~~~~~~~~~~~~~~~~~~~~~

PIPE data is scrambled at 32 GT/s. Each lane has its own descrambler with the LFSR of the
PCIe Base Specification for 8.0 GT/s and above (the section on scrambling with 128b/130b
encoding). It is seeded from the logical lane number in the quad's ``LANE_NUMBER`` register,
which the write side samples at every restart. The seed is loaded at an rxq reset and at every
EIEOS, and the LFSR is loaded from the LFSR symbols of the last word of a standard SKP ordered
set. A control SKP loads nothing. Sync header bits never advance the LFSR. A restart leaves the
descrambler and the classifier's block state alone, so a stream that starts at a block already
under way when the restart ends, an SKP among them, is descrambled and typed as the link sent
it. Only an rxq reset and the last edge before the quad's rxq gate closes clear the block state.
The LFSR follows the link only after an EIEOS or a standard SKP that arrives with
``pipe_rx_valid`` set since the rxq reset, the last closing of the rxq gate or the last fall of
``pipe_rx_valid``. After such a closing or fall, the words up to the next block start neither
seed nor load it. A marker on a block before that counts for the marker interval but is written
without its marker flag, so no lane parks on it or folds blocks descrambled from an unknown state.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Block
     - Descrambled symbols
     - LFSR
   * - data (sync header 10)
     - all
     - advances on every symbol
   * - TS1 (1Eh), TS2 (2Dh)
     - 1 to 15
     - advances on every symbol
   * - SKP (AAh)
     - none
     - holds, then loaded at the word whose symbol 0 is E1h with bits 22:16 from symbol 1
       bits 6:0, bits 15:8 from symbol 2 and bits 7:0 from symbol 3 (bit 7 of symbol 1 is
       parity and is ignored)
   * - EIEOS (00h)
     - none
     - loaded with the lane's seed at every word from the first, so a cut EIEOS also reseeds
   * - EIOS (66h), SDS (E1h), other
     - none
     - advances on every symbol

.. list-table:: Seeds by logical lane number modulo 8
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1DBFBC
     - 0607BB
     - 1EC760
     - 18C0DB
     - 010F12
     - 19CFC9
     - 0277CE
     - 1BB807

The LFSR is G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1 in Galois form, one step per bit,
bits least significant first within a symbol and symbol 0 first within a word. Each data bit is
XORed with bit 22, and a step shifts the register up by one with bit 22 fed into bit 0 and
XORed into bits 2, 5, 8, 16 and 21.

Block boundaries come from ``pipe_rx_start_block``. A block ends at its fourth word, except an
SKP block, which ends at the word whose symbol 0 is E1h or 78h (2 to 6 words). A block is typed
from its first word: sync header 01 with symbol 0 of 1Eh, 2Dh, AAh, 66h, 00h or E1h gives TS1,
TS2, SKP, EIOS, EIEOS or SDS, any other symbol 0 gives OTHER_OS, sync header 10 gives DATA, and
00 or 11 gives BAD. A data block becomes IDLE at its end word when all 16 descrambled symbols
are 00h. Typing from the first word matters for EIOS, because a transmitter may stop inside
its last symbols. A block that is cut by an early ``pipe_rx_start_block`` closes as it stands.

The start word of a block that is neither SKP nor EIEOS is a deskew marker when the block
before it was SKP or EIEOS. Its kind is AFTER_EIEOS when that block was an EIEOS, and
AFTER_SKP otherwise. Consecutive SKP or EIEOS blocks, such as the back-to-back EIEOS of
training at 32 GT/s, therefore give one marker, on the first block after the last of them. An
SDS that follows an SKP carries the SKP marker.

Write side and restart handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 64-entry memory written on ``rxq_clk`` and read on ``core_clk``. An entry holds
the descrambled word, its sync header, the block start and end flags, the block type, the
marker with its kind and its long flag, the information byte, and the stop, error and lost
flags. Pointers are 7 bits, binary inside each domain and Gray coded across.

The write side starts a stream at a block start while ``pipe_rx_valid``, capture and the lane
enable are all set, and writes every classified word. A stream ends after the end word of an
EIOS, when ``pipe_rx_valid`` falls, or at the next block start after capture is disarmed. The
write side then writes one stop entry. After an EIOS the stop entry takes the cycle of the next
word, so that word is not written and a block that starts in that cycle starts no stream. While
``pipe_rx_valid`` stays 1 after an EIOS, the next stream starts at the first EIEOS block, and the
words before it are not written. When the fill that the
write side sees exceeds ``SKP_DELETE_THRESHOLD``, the second word of an SKP block is not written
if it is all AAh. At most one word is deleted from an SKP block, and never its first or end
word. When the write-side fill is 64, the word is dropped, counted, and the next written entry
is marked lost.

From the end word of an EIOS until a word of an EIEOS block arrives or ``pipe_rx_valid`` falls,
no stream starts and no marker counts. A receiver may pass noise in electrical idle with
``pipe_rx_valid`` set, and every exit from electrical idle starts with an EIEOS. The lanes
therefore drain their last stream while the noise arrives, and a lane starts its next stream
from the fill that the drain left.

For each marker kind the write side keeps a count of the words that it receives from the
classifier since the last marker of that kind, in a stream or between streams. The counts start
from 0 at each restart and saturate at 64, and a marker entry is long when the count of its kind
is 64. The counts move as follows:

* From the first word of an EIOS received with ``pipe_rx_valid`` set until a word of an EIEOS
  block arrives or a marker is written with its flag, both counts stand at 64, whatever comes in
  between (noise with ``pipe_rx_valid`` set, or electrical idle). A marker written in that time
  restarts the count of its own kind from 0.
* Outside that time a cycle with ``pipe_rx_valid`` at 0, or a word typed BAD or OTHER_OS,
  restarts both counts from 0, because a marker may be hidden there. A marker restarts the count
  of its own kind, also one written without its flag, and every other word received with
  ``pipe_rx_valid`` set adds one.

The link sends no marker in electrical idle, so the first EIEOS marker after an exit that an EIOS
announced is long, however soon the EIOS followed the last EIEOS. Outside such an idle a marker
is long only when 64 words or more lie between it and the last marker of its kind, or the restart,
with no word or cycle that could hide a marker among them. A lane that misses a marker therefore
does not take the next one for long. Only a park on a long marker can start the common read.

A lane buffer is restarted whenever either of its domains is reset and whenever capture is
armed. The restart uses a four-phase handshake on levels. The core side drives the request R,
the rxq side drives the acknowledge A and its own request Q, and each of the three crosses in
an ``osf_sync`` of its own. The reset value of each side means restart.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Core state
     - Behaviour
   * - RESTART
     - R = 1. Entered at core reset, when ``ctl_arm`` rises, and when the synchronized Q is 1.
       Left for RELEASE when the synchronized A is 1.
   * - RELEASE
     - R = 0. Left for RUN when the synchronized A is 0.
   * - RUN
     - R = 0. The only state in which the read side uses the synchronized write pointer.

At rxq reset the rxq side sets A = 0 and Q = 1 and writes nothing. When it sees R = 1 it clears
its pointers, samples ``LANE_NUMBER`` and ``LANE_ENABLE``, and sets A = 1 and Q = 0. When it
then sees R = 0 it sets A = 0 and waits for the next block start. Outside RUN
the core side holds its read pointer and its copy of the write pointer at 0, so the fill counts
as zero. Nothing is read, no SKP word is deleted and no overflow is flagged, and PIPE words that
arrive while capture is on are dropped and counted. A level handshake has no state that an odd
number of restarts can leave inverted, and neither side uses the other's pointer until both
have passed through the handshake, so a synchronized Gray pointer never jumps while it is used.
It moves forward by at most two steps in one cycle of its destination, because the clocks differ
by up to a few thousand ppm and two source steps can fall between two samples. RTL assertions on
both sides check this bound, which a restart jump or a step back would break.

The read side publishes its position to the write side as the sum of two 7-bit counts, each Gray
coded and crossing in synchronizers of its own, and the write side adds the two synchronized
counts. The published position follows P, or the marker's address while the lane is parked. In
each core cycle in which it is short of that target the first count steps by one, and the second
count also steps while the position is short by two or more, except in the cycle after a release
whose P ran past the write pointer. A release moves P ahead of the published position by the
skip and one, and the position catches up within that many cycles, common reads or not. The fill
that the write side sees therefore falls from the parked lane's fill to the lane's own, and never
rises above what the deletion threshold's budget allows for a parked lane.

Read side and folder
~~~~~~~~~~~~~~~~~~~~

The read side keeps the pointer P of the next entry to consume and addresses the memory with
the value P takes at the next edge, so the memory output in each cycle is the entry at P. A
consumed entry is registered into D1, which feeds the folder and the marker and stop decode.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Lane state
     - Behaviour
   * - OFF
     - Handshake not in RUN, or lane disabled. P = 0. Left for STOPPED once the handshake is in
       RUN and the lane is enabled.
   * - SEEK
     - Advances by itself while the fill is at least the seek depth, or at least 1 once the
       write side has stopped. The seek depth is ``READ_THRESHOLD`` while ``dsk_boot`` is 0 and
       ``BOOT_SEEK_THRESHOLD`` (10) while it is 1, that is, while no lane is in step. Entries
       are discarded and counted. A marker in D1 parks the lane, and a stop entry in D1 stops
       it.
   * - PARKED
     - Holds, and reports its marker kind to the deskew controller and whether the park can
       boot, which it can when its marker is long. While ``dsk_boot`` is 1 its fill report
       tells whether the park is deep, with a fill of at least ``BOOT_SEEK_THRESHOLD`` + 4
       (14). A release sets P to the marker's address plus the skip and enters IN_STEP. A drop,
       or a stopped write side, returns it to SEEK. A stopped write side is taken ahead of a
       release in the same cycle, because the skip can set P beyond the stop entry. A drop
       while the write side runs and the fill is at least the seek depth sets P to the write
       pointer less the seek depth, and the words passed over are not counted in
       ``DISCARDS``. A release that the lane does not take, in that cycle or after it has left
       PARKED, is answered with a leave report.
   * - IN_STEP
     - Advances when the common read is issued and the lane is not held, and passes the entry
       to the folder. After a release it first discards the entries it owes. A common read at
       zero fill with no entry owed and the join done is an underflow. P then holds and the
       lane returns to SEEK. A stopped write side sends it to DRAIN.
   * - DRAIN
     - Advances with the common read while ``dsk_boot`` is 0, and by itself while it is 1,
       until the stop entry. It discards the entries it owes by itself, one a cycle as they
       arrive, and a common read while any entry is owed adds one more. It folds the other
       entries, and its fill report is 1.
   * - STOPPED
     - Holds until the write side starts its next stream. When entries already follow the
       stop entry just consumed, as after a short stream that was written while the lane
       drained (noise passed on in electrical idle), it returns to SEEK at once.

A release sets P to the marker's address plus the skip, and one entry further when a common read
without hold falls in the same cycle. That entry is discarded. When the new P lies past the
write pointer seen in the release cycle, P is set to that write pointer in the next cycle and
the difference becomes entries owed. Until the lane consumes its first entry after the release,
a common read consumes only when no entry is owed and the fill is at least ``READ_THRESHOLD``,
and otherwise adds one entry owed. Such reads were issued on fill reports from the park, and
this keeps them from finding the lane empty. A lane released by a boot, with ``dsk_boot`` still at 1
in the cycle of its release, is exempt from this rule. The boot's first reads are issued on the
release and not on fill reports, so the lane takes every common read from its release on, and
only entries owed from a skip past the write pointer are discarded first. In IN_STEP and DRAIN
the owed entries are discarded one a cycle while the fill is at least 1. They are counted in
``DISCARDS`` from D1, a cycle after they are consumed, and are neither folded nor reported as
markers. A stop entry among them stops the lane. In IN_STEP ``dsk_fill_ok`` is 0 while any
entry is owed. P never passes the write pointer except in the cycle after a release that ran past
it, and the read pointer that the write side sees never passes it. RTL assertions check both.

A release leaves the join pending until the lane consumes its first entry that is not owed, in
IN_STEP or, when the write side stops before then, in DRAIN. That entry starts the join in the
folder. The folder starts at the first block start from that entry on, and the first run it
folds carries JOIN. When that entry is the stop entry, or the stop entry is among the owed
entries, no run is folded, and the lane's next run, which follows its next release, carries
JOIN.

At each block's end entry the folder decides in one cycle whether the block extends the open
run. It does when the block type and information byte are equal, for TS1 and TS2 also symbols
1 to 13, and the count is below 65,535. Otherwise the open run is emitted and the block opens a
new run. A run whose count reaches 65,535 is emitted with SATURATED. A stop entry closes the
open run, a loss event closes it with LOSS, and a block cut short sets ERROR. The start
timestamp of a run is the quad's registered timestamp in the cycle in which the start word of
its first block is in D1.

A full lane FIFO drops the emitted record, counts it in ``RECORD_DROPS_L`` and sets LOSS in the
lane's next record. Nothing pushes back on the PIPE side. The packer takes, in a cycle in which
it holds the top's credit, every non-empty lane FIFO head whose timestamp equals the smallest
head timestamp, and sends them as one quad record.

Deskew and common read
----------------------

All lanes in step are read by one common read, which ``osf_deskew_ctrl`` issues while at least
one lane is in step and every lane in step reports a fill of at least ``READ_THRESHOLD``, except
in the first cycles after a boot (below). Lanes in step read straight through a marker and lose
no read cycle. Each lane in step reports the
markers that it consumes. For each marker kind the controller opens a window at the first
report, records the read index of every lane's report, and closes the window when every lane
in step has reported or ``DESKEW_WINDOW`` reads have been issued since it opened. Each lane then
gets a hold equal to its lead over the last lane to report, and is held on that many common
reads, once. A lane that has not reported when the window closes is dropped and counted in
``DESKEW_ERRORS``. The two marker kinds have separate windows and are never paired with each
other. A report made before the lane's outstanding hold has been used up is not measured,
because its lead is not yet final.

A lane that becomes active seeks its first marker and parks there. It is active while its
``pipe_rx_valid`` is asserted, it is enabled, and its handshake is done. When lanes are in step,
a parked lane is released with a skip equal to the common reads issued since the latest report
of the last closed window of its kind. The lanes in step never wait for a joining lane, and a
lane that is not released within ``DESKEW_WINDOW`` reads is dropped back to SEEK. When its
release and that drop fall in one cycle, the release is issued.

While no lane is in step, the controller holds ``dsk_boot`` at 1 and every lane seeks at
``BOOT_SEEK_THRESHOLD`` (10) instead of ``READ_THRESHOLD``. The first release (the boot) takes
only parks that can boot. Any other park is dropped at once, without a count in
``DESKEW_ERRORS``, and the lane seeks its next marker, because a park on a short marker interval
may lie on another marker than the others. The controller waits ``DESKEW_WINDOW`` cycles after it
first sees a park that can boot, or until all 16 lanes are on such parks. It has no lane enables,
so with a lane disabled the boot always waits the full window. It then releases every such lane
parked on the first lane's kind and drops the others without a count. The released lanes get one
skip, the cycles since the latest of them was first seen parked. That lane then starts from its
fill at the park and the others from their lead over it, as if the boot had fired at that park.
The skip is 0 when the boot fires as the last of the 16 lanes parks on the boot's kind.

A boot on deep parks would leave every lane in step that deep. The controller therefore refuses a
boot when every park of the boot's kind reported a deep fill in the cycle in which the latest of
them was first seen. A park is deep at ``BOOT_SEEK_THRESHOLD`` + 4 (14) words or more. The margin
of four covers the words that arrive while the marker is decoded, and a seek that paused on its
way, as at a stop entry, and parked up to two words deeper. On a refusal every park is dropped
without a count, each lane seeks again from its write pointer less ``BOOT_SEEK_THRESHOLD``, and the
lanes boot at a later marker. All parks lie deep only after an idle shorter than the lanes' own
depth (about 18 words, under the 20-word minimum of the PCIe Base Specification), where every lane
still holds part of its last stream when the exit's EIEOS arrives.

The fill reports that the controller holds when a boot fires come from the parks, and the release
moves their fill. For the four cycles after a boot's release, the age of a fill report, the
controller therefore issues the common read without waiting for fill reports, and the lanes of
the boot take every one of these reads. After that the common read follows the fill reports
again. The latest lane parks near ``BOOT_SEEK_THRESHOLD`` and keeps the words that arrive while
its park report and its release travel, so at the first common read it stands 0 to 3 words above
``READ_THRESHOLD`` (the boot lag), measured over every boot of the testbench's runs. The spare
read duty removes the lag at one word in about 65 cycles. Because a boot on deep parks is
refused, the lag never adds up from one boot to the next, however rapidly the link leaves and
enters electrical idle. The boot marker counts as the last window opening of its kind, as many
reads back as the skip. The interval to the next marker of the kind, and the reads that later
releases count from the last report, start from it.

A joining lane is released only once the window of its marker kind has closed, and only while at
most ``DESKEW_WINDOW`` + 8 (32) reads have been issued since the latest report of that window.
The controller sees a lane 20 words behind the lanes in step parked some 24 reads after their
report, so a lane up to the 20-word lane skew behind them joins at its first marker. The park
timeout counts reads from the cycle in which the controller sees the park. A seeking lane
advances as soon as its fill reaches ``READ_THRESHOLD``, while the lanes in step may keep the
boot lag and follow fill reports that are up to four cycles old, so they read a marker up to
eight words later than a seeking lane of the same skew parks on it. A lane therefore joins
without a timeout while its lead over the latest lane in step, in words at the PIPE, is at most
``DESKEW_WINDOW`` less 8, which is 16 words. A lane that leads by more can be dropped by the park timeout at some clock phases.
It is counted in ``DESKEW_ERRORS`` and joins at a later marker (DR-31).

A closed window does not say which marker it belongs to, so a release is only safe when no other
marker of the kind can fall where the joining lane's marker may lie. The joining lane parks at a
fill of ``READ_THRESHOLD`` (16), and a boot starts the latest lane at most 3 words above it. A
joining lane leads the latest lane in step by at most the 20-word lane skew, and the lanes in step
read a marker up to 8 words later than a seeking lane parks on it. The lane's marker can therefore
lie up to 28 reads ahead of the one that the lanes in step read, and up to 32 reads behind it, the
reach of a release. The span is 60 reads. The controller counts, for each kind, the common reads
from one window opening to the next, and a closed window serves releases only when its marker came
at least 63 reads after the one before it. Every marker interval that the PCIe Base Specification
allows (33 blocks and more) passes, and so does an SKP interval of 17 blocks or more.

At shorter intervals every release is refused. A joining lane is dropped by the park timeout at
each marker and counted in ``DESKEW_ERRORS``, and each drop returns it to a fill of at most
``READ_THRESHOLD``. A read side whose write side drops words while it seeks or is parked leaves
its park, answers a release in flight with a leave report, and moves P to the write pointer, so
that no word from before the gap is read. It then seeks again from its seek depth like a lane
that has just become active. This waits while the write side is stopped, so the lane still
drains to its stop entry. The joining lane never disturbs the lanes in step, and it joins at its
first marker once the interval is long enough again, with JOIN on its first run (DR-29). With no
lane in step, a marker interval of 64 words or less (16 blocks of four words) leaves no marker
long, so every park is dropped at once and no boot happens until the interval is long again. A
marker that a lane misses (by a corrupt sync header or first symbol, or with ``pipe_rx_valid`` at
0 for its block) restarts that lane's counts and makes no later marker long, so no boot releases
lanes parked on different markers.
Marker intervals below 17 blocks with SKP blocks of different lengths on different lanes lie
outside the PCIe Base Specification and outside the range of the deskew. Lanes in step can then
be dropped, and their buffers overflow.

The controller sees a park two cycles after the lane enters PARKED, so a release can be on its
way when the lane's write side stops and the lane returns to SEEK. The controller counts a lane
in step from the cycle after it issues the release. The read side therefore answers a release
that finds the lane outside PARKED with a leave report, as for a lane that leaves the common
read by itself, and the controller takes the lane out of step five cycles after the release. In
those cycles the common read can pause on the lane's fill report, which the other lanes' buffers
absorb. The lane drains to its stop entry and joins again at its next park, with JOIN on its
first run. A release that reaches the lane in the first cycle in which it sees its write side
stopped is handled in the same way. The lane returns to SEEK with P at its park, drains to its
stop entry by discarding, and answers the release with a leave report. A lane that joins about
``READ_THRESHOLD`` words behind the lanes in step has its skip end at or past its write pointer,
so a release taken in that cycle could set P beyond the stop entry (DR-32). A release taken
before the stop is seen leaves P at most at the write pointer from the next cycle on. The read
side sees its write side stopped no later than its write pointer covers the stop entry, so the
stop entry lies at or ahead of P and the lane reaches it (DR-33).

The loop from a marker in D1 to the read pointer that a hold stops is six core cycles, within
the eight that the requirements allow.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - marker entry in D1, tag decoded
   * - 2
     - ``dsk_marker`` output register of the partition
   * - 3
     - input register of the top
   * - 4
     - lead measured, hold in the top's ``dsk_hold`` output register
   * - 5
     - ``dsk_hold`` input register of the partition
   * - 6
     - read pointer holds

Cycles 7 and 8 are kept for a register that layout may need on the longest top-level wire. The
fill report takes the same path, from the fill computed in the partition to the read pointer
that a withheld common read stops.

A stream ends when ``pipe_rx_valid`` falls, after an EIOS, or when capture is disarmed. The read
side drains every lane to its stop entry whatever its fill, so the last blocks are folded and
their runs close. A draining lane keeps to the common read while any lane is in step, so the last
blocks of a stream carry one start timestamp on every lane that was in step, and it drains by
itself once none is. Its fill report is 1, so it never holds the common read back. Only then do
the FIFOs and queues drain and the root gates close.

Lane buffer budget
~~~~~~~~~~~~~~~~~~

The 64 entries of a lane memory hold the common-read margin, the largest lead between lanes
and the margin against overflow together. The three numbers are derived from 64 below with
``SYNC_STAGES`` = 2, for which a pointer becomes visible in the other domain after at most
S = 3 cycles of that domain (the launching register and two synchronizer stages).

.. list-table:: Common-read threshold
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Entries
   * - reads issued on an older fill report, the six-cycle loop and its two cycles of margin
     - 8
   * - words in the memory that the write pointer's synchronizer has not yet shown, S
     - 3
   * - one PIPE bubble during the loop
     - 1
   * - spare
     - 4
   * - ``READ_THRESHOLD``
     - 16

The read side may only consume words whose pointer it has seen, so every term counts against
the fill that the core side sees. With 16, a lane whose report was the last one above the
threshold still holds a word for each of the eight reads that can follow it.

.. list-table:: SKP deletion threshold and deskew window
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Entries
   * - ``READ_THRESHOLD``, near which the latest lane in step runs
     - 16
   * - lead of the earliest lane, which is its fill above the latest lane's after its hold,
       or the words that a parked lane gathers while it waits, ``DESKEW_WINDOW``
     - 24
   * - words behind the write pointer's synchronizer, S
     - 3
   * - reads behind the read pointer's synchronizer, as the write side sees the fill, S
     - 3
   * - marker decode, by which a parked lane may be past its marker
     - 2
   * - ``SKP_DELETE_THRESHOLD``
     - 48

After a boot the latest lane in step stands up to 3 words above ``READ_THRESHOLD`` until the
spare read duty removes the boot lag, so the earliest lane at the full 20-word lane skew holds at
most 39 words, within the 16 + 24 of the first two rows. An aligned or parked lane therefore
never deletes an SKP word. A deletion moves a lane by one word against the others and costs a
hold of one at the next marker, so deletion is left to lanes whose fill has risen for another
reason.

.. list-table:: Overflow margin
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Entries
   * - ``SKP_DELETE_THRESHOLD``
     - 48
   * - words that a lane gathers while a drop travels to it, the eight-cycle loop
     - 8
   * - spare, for words that arrive between SKP blocks while a fill stands above the deletion
       threshold
     - 8
   * - buffer depth
     - 64

Read duty against write rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 32 GT/s a lane delivers 64 words in 65 ``rxq_clk`` cycles. With ``rxq_clk`` at +300 ppm the
write rate is 64/65 x 1.0003 = 0.98491 words per core cycle. The common read can be issued in
every core cycle, so its spare duty is 1 - 0.98491 = 0.01509 of the cycles.

The shortest marker interval is in training, where an EIEOS follows every 32 TS1 or TS2. One
interval is 33 blocks, which is 132 words, and the lane takes 132 / 0.98491 = 134.0 core cycles
to deliver them. The common read needs 132 of these and has 2.0 to spare. Lanes in step read
through the marker and spend none of them, so the fill of every lane in step stays at the
threshold and the common read pauses on the spare cycles. A hold stops only the early lane, on
reads that the other lanes still take, and after it the lane's lead is zero. It is therefore
paid once, from the 24 entries of the window, and not at every marker. A plan that held every
lane for 4 to 7 cycles at each marker would need more than the 2.0 spare cycles of an interval,
and SKP deletion returns at most one word in 370 blocks, so its buffers would overflow within
a few microseconds.

Records and the output beat
---------------------------

A lane record is 32 bits of type, flags, count and information byte, with a 48-bit start
timestamp alongside it in the lane FIFO. A quad record is 192 bits and holds the four lane
records of the quad, one timestamp, a 4-bit lane mask and 12 reserved bits. An output beat is a
64-bit header of timestamp and 16-bit lane mask with a 512-bit payload, in which lane L always
occupies bits 32L+31 to 32L. The formats are given in :doc:`interface`.

A run ends when the block type or the information byte changes, for TS1 and TS2 also when
symbols 1 to 13 change, or when the count saturates. Records of one lane leave in the order of
their start timestamps. Records of different lanes carry no global order, because a long run is
emitted only when it ends. The merge always takes the oldest timestamp among the queue heads,
which bounds the wait of every queue.

A configuration read response is a beat of its own with an empty lane mask. It takes the next
output cycle ahead of record heads, and one read is outstanding at a time.

The queues ride out a trace-memory stall as follows. With all lanes aligned, a quad produces
at most one quad record per block, which is one in four cycles, and its 128 entries last 512
cycles. When the lanes of a quad change type every 1, 2, 3 and 4 blocks, their records are
not aligned and each becomes a quad record of its own. That is 1/4 + 1/8 + 1/12 + 1/16 = 0.52
quad records a cycle, and the 128 queue entries with the 16 lane FIFO entries last
144 / 0.52, about 280 cycles. At the packer's own limit of one quad record a cycle they last
about 150 cycles, with the records in flight on the credit loop. Longer stalls drop lane records
at the FIFOs, which are counted and flagged with LOSS.

Clock gating and power
----------------------

Clock gates stand at the roots. Each root has a gated branch and a free branch, and the top's
core root also has a branch for the merge's output register. Each branch starts with a gate of
the same ``ICGx2_ASAP7_75t_R`` cell, so that every branch from a root has the same structure and
the clock tree can balance them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Branch
     - Contents
     - Gate enable
   * - quad rxq, gated
     - capture, descrambler, classifier, write side, lane memory write clock
     - capture on, or a write side not stopped, or a handshake busy on the rxq side (A, Q or
       synchronized R high)
   * - quad rxq, free
     - rxq synchronizers, rxq side of the handshake, rxq gate-enable register
     - ``~scan_en``
   * - quad core, gated
     - read side, folders, FIFOs, packer, lane memory read clock
     - ``ctl_arm``, or ``ctl_busy``, or a handshake not in RUN
   * - quad core, free
     - quad registers, core synchronizers, core side of the handshake, core gate-enable
       register, port registers of ``reg_``, ``ctl_``, ``ts_value``, ``qrec_ready`` and
       ``dsk_``
     - ``~scan_en``
   * - top core, gated
     - record queues and their memories, merge and its skid register, deskew controller
     - ``CTRL.ARM``, or a quad busy, or a queue not empty, or the merge not idle, or a read
       response pending
   * - top core, output
     - the merge's output register: ``rec_valid``, ``rec_header``, ``rec_payload`` and the
       response flag
     - core reset, or the gated branch's enable with ``rec_valid`` = 0 or ``rec_ready`` = 1.
       ``rec_ready`` is used in the cycle in which it arrives
   * - top core, free
     - configuration decoder, timestamp, top registers, gate-enable register, ``cfg_`` port
       registers
     - ``~scan_en``

The test enable of every gate is ``scan_en``. Free branches take ``~scan_en`` as enable so that
they are clocked in functional mode, in shift, and in a scan capture cycle. No gate enable is a
constant, because the timer passes no edge through an ASAP7 gate whose enable is tied high and
the registers behind it would be left untimed. Gate-enable registers sit on free branches and
reset to 1, so that synchronous resets reach the gated flip-flops. Gated flip-flops whose gate
was closed when a reset begins take the reset from its second edge, after their gate-enable
register, and none of them drives a port at the first edge. The gate of the merge's output
register also opens on the core reset itself, so ``rec_valid`` clears at the first edge. Both
gated roots of a quad stay open while either of its domains or any of its handshakes is in
reset.

The last rxq edge before a quad's rxq gate closes clears the valid and ``pipe_rx_valid`` bits of
the capture, descrambler and classifier registers. No PIPE word therefore waits in a lane while
the gate is closed, and no word from before a disarm is counted in ``WORD_DROPS`` at the next
arm.

With capture disarmed and every lane in electrical idle, the standard-cell power must be at most
15% of the full-load workload at every corner. Only the free branches are clocked then, and
their clock and flip-flops take most of the idle power, with leakage next at SS. LVT is the base
flavour, SLVT is kept to paths that need it and to at most 25% of cells, and RVT is used where
slack allows.

Synchronizers
-------------

Every signal that crosses between ``rxq_clk`` and ``core_clk`` passes an ``osf_sync``, or is
held data that a synchronized pointer or flag qualifies (the lane memory data, ``LANE_NUMBER``
and ``LANE_ENABLE``). Pointers and the word-drop count cross in Gray code. Each flip-flop that
launches a crossing drives exactly one ``osf_sync``. The pointer crossings are constrained with
``set_max_delay -ignore_clock_latency`` of one period and ``set_false_path -hold``, so that no
two bits of one pointer arrive a cycle apart.

Synchronizer depth
~~~~~~~~~~~~~~~~~~

The depth follows the two-flop method of the reference on metastability in two-stage
synchronizers (*Metastability analysis of two stages synchronizer synthesized in FPGA Cyclone
III and Cyclone V*, section 2, expressions 1, 2 and 5). A synchronizer fails when its first
stage has not resolved by the time the next stage samples it. For one synchronizer

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_0 \, f_{clk} \, f_{data}}

where tau and T_0 are the resolution constants of the flip-flop, f_clk is the sampling clock
and f_data is the transition rate of the input. The resolution time is

.. math::

   t_r = (\mathrm{STAGES} - 1)\,(T - t_{co} - t_{su} - t_{unc})

with the period T at +300 ppm (0.9997 ns), the clock-to-output delay t_co, the setup time
t_su and the 30 ps setup uncertainty t_unc. The synchronizers of one block fail independently,
so their failure rates add.

The resolution constants of ``DFFHQNx1_ASAP7_75t_L`` were measured on its extracted transistor
netlist at SS, 0.63 V and 100 C, with the kit's BSIM-CMG SS model card. The deck
``derivations/dff_metastability.sp`` drives the flip-flop with a data edge at a given offset
before the clock edge, with a second flip-flop as its load. The script
``derivations/synchronizer_mtbf.py`` finds the critical offset, sweeps the offset above it from
1e-20 s to 1e-11 s, fits the clock-to-output delay against the logarithm of the offset, and
takes tau as the negative slope. T_0 counts both sides of the critical offset and refers the
window to the nominal delay. Setup is taken at a 10% rise of the delay.

.. list-table:: Resolution constants (``synchronizer_mtbf.py``)
   :header-rows: 1

   * - Data edge
     - t_co (ps)
     - t_su (ps)
     - tau (ps)
     - T_0 (ps)
     - Fit points
   * - rising
     - 55.97
     - 11.21
     - not resolved
     -
     - none
   * - falling
     - 56.15
     - 3.09
     - 11.70
     - 3.66
     - 14, from 110.9 to 200.4 ps

For a rising data edge the simulator's own noise moves the capture boundary by up to 1e-15 s,
and no steady stretch 50 ps or more beyond the nominal delay lies above it. Its shallower part,
from 67 ps to 105 ps, has a slope of 9.4 ps and is not used. For a falling edge the noise stays
below 3e-18 s, and the 14 points from 111 ps to 200 ps lie within 0.52 ps of the fitted line when
the critical offset is fitted as well. The node that resolves is the master latch for both edges,
so the falling edge's tau stands for the cell. The script ran 256 transient simulations. The
cell was not simulated at other corners or in other flavours.

The larger value of each constant is used for every synchronizer, which gives tau = 11.70 ps,
T_0 = 3.66 ps, t_co = 56.15 ps and t_su = 11.21 ps. The synchronizers of one
block are counted from the crossing ports of the write and read sides. The transition rate of
each is its worst case. A Gray pointer or counter changes one bit per step and bit k changes on
every 2^(k+1)-th step, so a bus that steps once a cycle has a total rate of 1.0e9 transitions a
second. Level signals are bounded by how often their protocol lets them change.

.. list-table:: Synchronizer bits of one block
   :header-rows: 1
   :widths: 36 10 10 14 30

   * - Crossing
     - Bits
     - Count
     - To
     - Transitions per second
   * - write pointer, per lane
     - 7
     - 112
     - core
     - 1.0e9 over the 7 bits
   * - read pointer, per lane
     - 7
     - 112
     - rxq
     - 1.0e9 over the 7 bits
   * - read pointer catch-up count, per lane
     - 7
     - 112
     - rxq
     - 1.0e9 over the 7 bits
   * - word-drop count, per lane
     - 8
     - 128
     - core
     - 1.0e9 over the 8 bits
   * - ``stopped``, per lane
     - 1
     - 16
     - core
     - 0.5e9
   * - overflow, per lane
     - 1
     - 16
     - core
     - 1.0e9
   * - handshake A and Q, per lane
     - 2
     - 32
     - core
     - 0.25e9 each
   * - handshake R, per lane
     - 1
     - 16
     - rxq
     - 0.25e9
   * - ``capture_on``, per quad
     - 1
     - 4
     - rxq
     - 0.5e9
   * - reset release, two per quad and one at the top
     - 1
     - 9
     - rxq or core
     - 0.5e9
   * - block
     -
     - 557
     -
     - 106.5e9 in all

.. list-table:: Block MTBF at 1.0 GHz (``synchronizer_mtbf.py``)
   :header-rows: 1

   * - ``SYNC_STAGES``
     - t_r (ps)
     - t_r / tau
     - MTBF of the block (years)
   * - 2
     - 902.3
     - 77.1
     - 2.5e17
   * - 3
     - 1804.7
     - 154.2
     - 7.8e50

Two stages give far more than the required 1,000 years for all synchronizers of one block
together, so ``SYNC_STAGES`` is 2. With every bit counted at 1.0e9 transitions a second, two
stages still give 4.8e16 years, and they would reach 1,000 years up to a tau of 20.5
ps. The figures hold for the measured cell. A synchronizer stage that the flow maps to a slower
flavour or swaps to a scan flip-flop must keep tau below that limit.

Scan
----

Scan is full scan with mux-D flip-flops (``SDFHx*``), swapped in after the floorplan and stitched
by location after the first global placement. Each partition has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top has 16 chains, and chain C runs from
``scan_in[C]`` through chain C mod 4 of quad C/4 and then through top flip-flops to
``scan_out[C]``. Chains therefore cross from the rxq tree to the core tree inside a partition
and from a partition to the top. A lockup latch (``DLLx1``) is placed wherever a chain passes
from one tree to another, and no chain ends on the first stage of a synchronizer. The RTL
declares the scan ports and ties the outputs to 0. The chains themselves are inserted at layout.

In a scan capture cycle ``test_mode`` is 1 and ``scan_en`` is 0. The free branches are then
clocked through their enables, and the gated branches follow their gate-enable registers, which
are themselves scan flip-flops.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 22 30

   * - Macro
     - Wrapper
     - Count
     - Clocks
     - Use
   * - ``fakeregfile_64x64``
     - ``osf_ram_64x64``
     - 4 a partition, 16 in all
     - write on rxq, read on core
     - lane buffer, one entry a word
   * - ``fakeregfile_128x64``
     - ``osf_ram_128x64``
     - 3 a queue, 12 in all
     - both on core (gated)
     - record queue, bits 63:0, 127:64 and 191:128 of a quad record

Both macros write at the rising write clock when the write enable is set and read at the
rising read clock into a registered output, which holds while the read enable is low. The write
masks are tied to all ones. The kit's Verilog models have the wrong ports, so the project keeps
its own simulation models with the kit's module names. The design never reads and writes one
address at the same edge. The Liberty views of both macros are typical only, so sign-off derates
them by 10% and every figure that rests on them is an estimate.

Floorplan
---------

The partition is a rectangle at 54% starting utilization, with its SerDes edge to the south.
The PIPE pins of lane L lie in the L-th quarter of that edge, with ``rxq_clk`` and ``rxq_rst_n``
at its centre, and the capture band lies directly behind them so that the insertion delay to the
capture flip-flops stays short. The four lane memories stand in a row above their lanes' write
logic, in R0 or MY orientation, because their pins are all on one edge in M4 and must face the
lane's logic. The read side, folders and FIFOs lie above the memories, and the packer lies at the
north edge with the pins to the top (``qrec_``, ``dsk_``, ``ts_``, ``reg_``, ``ctl_``,
``core_clk``, ``core_rst_n`` and scan). Signal wires route on M2 to M6, M1 being left to the
cells' own pins, the grid has straps on M5 and M6, and the supply pins are on M6.

The top places ``u_quad0`` to ``u_quad3`` from west to east in a row along the south edge, with
channels of at most 12 um. Above each partition stand its queue's three memories and the payload
slice of the output register for that quad, and the beat pins of that slice lie on the north
edge above it. ``rec_header``, ``rec_valid``, ``rec_ready``, ``core_clk``, ``core_rst_n``, the
merge decision and the deskew controller are at the centre. The configuration stream and the
test pins are on the west edge, with ``osf_cfg_decoder`` behind them. The top routes signals up
to M7. M7 straps join the partitions' M6 straps, and M8 and M9 carry power only. The partition
and top sizes that follow from synthesis are given in :doc:`floorplan`.

Static IR drop is shared between the levels, because their drops add. A partition may drop 0.5%
of the supply and the top 2.5%, which keeps each rail within 3%. The top takes the larger share
because its current runs from the bumps through M9 to the partitions, while a partition is fed
over its own M6 pins. The bump map is given in :doc:`integration`. IR analysis takes 1.2 mW for
each 64x64 memory and 1.8 mW for each 128x64 memory.

Budgets
-------

All timing targets are at SS, 0.63 V and 100 C with OCV, unless noted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Value
   * - setup
     - 1.0 GHz with 30 ps uncertainty
   * - hold
     - 10 ps uncertainty, met at SS, TT and FF in both modes
   * - core clock insertion, top root to partition flip-flops
     - at most 590 ps, planned as about 315 ps in the top and 275 ps in the partition
   * - core clock skew across both levels
     - at most 100 ps at each corner
   * - ``rxq_clk`` insertion, top port to flip-flops
     - at most 350 ps, skew at most 80 ps
   * - PIPE inputs
     - 450 ps maximum and 60 ps minimum after ``rxq_clk`` at the pin
   * - record output and ``rec_ready``
     - 550 ps after ``core_clk``, ``rec_ready`` used in the cycle in which it arrives
   * - configuration stream
     - 400 ps both ways
   * - partition to top
     - registered on both sides, checked by flat timing across the hierarchy
   * - hold buffers
     - at most 8% of cell area at each level
   * - SLVT cells
     - at most 25%
   * - idle standard-cell power
     - at most 15% of full load
   * - static IR drop
     - 0.5% in a partition, 2.5% at the top
   * - cells
     - about 25,000 a partition and 14,000 at the top, 114,000 in all

Clock insertion and skew are read with the partitions' netlists in the top, at each corner, with
the constraints' derates (``make clock_report``). A clock's insertion is the latest late arrival of
its rising edge at any register or latch clock pin, the memories' read clock pins included, counted
from the top's port, and its skew is that arrival less the earliest early arrival at the same pins.
A late arrival takes the 5% late derate and the high end of each pin's Liberty capacitance range,
and an early arrival the 5% early derate and the low end, so at SS the late arrival of one pin
already lies about 18% above its early one, 10 points of it from the derates. The timer's setup
and hold checks take back, for each pair, the part of that spread which their shared path adds.
The skew takes back only the part added by the path that every sink of the clock shares, from its
port to the first net that branches (at the top, the root buffer, the root multiplexer and the
buffers up to the first branch), which is never more than the timer takes back for any pair. The
report gives the figure without that credit beside it.

Hold is expected at the PIPE inputs, at the memory pins (50 ps hold in their views), between
gated and free branches, between partitions whose core clock latencies differ, and at scan
crossings in shift. Counted with buffers alone, the 832 timed input pins of the queue memories
would take the whole 8% of the top, and the PIPE inputs and lane memories most of a
partition's. Each is addressed by the clock plan first. Memory clock pins are scheduled ahead of
their launching registers by a stated offset (20 ps at the fast corner, ``MEMORY_CLOCK_LEAD``)
that keeps every sink within the skew limit, gated and free branches are balanced, the capture band is clocked
from its own buffer a lane at the mean arrival of the ``rxq_clk`` registers, lockup latches
cover tree crossings in the chains, and the remaining PIPE hold is met with the kit's delay
cells (``HB*``). A capture band on the shortest branch, 20 ps ahead at the fast corner, put the
``rxq_clk`` skew at 81 to 84 ps at the slow corner with the 5% derates, over the 80 ps limit;
at the mean arrival the skew is 51 ps and the hold cells take no more area.

``LANE_FIFO_DEPTH`` is planned at 4 and is set within 2 to 8 after the first synthesis to come
nearest 25,000 cells in a partition. Throughput does not depend on it.

Verification
------------

The self-checking top-level testbench is written from this specification and :doc:`interface`.
A reference model checks that every block offered while capture is armed and its lane is in
step appears in exactly one record, and that none offered while capture is disarmed does. The
partition is tested where it stands in the top. Every run drives scrambled PIPE data.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - sustained mixed traffic on all 16 lanes, with configuration reads, for throughput and
       power activity
   * - idle
     - capture disarmed and lanes in electrical idle, for idle power
   * - stall
     - output stalls of 250 and 512 cycles with lanes changing type every 1, 2, 3 and 4 blocks
   * - training
     - TS1 and TS2 with an EIEOS after every 32, SKP every 370 blocks, ``rxq_clk`` at +300 ppm,
       the largest lane skew (20 words) among the lanes in step, and one quad becoming active
       1, 5 and 20 words after an EIEOS with no lane of it more than 16 words ahead of the
       latest lane in step.
       The last TS2 before the final SKP is cut after its first word and ends a run whose symbols
       4 to 13 are 0, so it must extend that run and set ERROR. A boot timeout phase gives six
       lanes lock three blocks after the first EIEOS or SKP marker, and four lanes lock after a
       boot on the timeout 11 to 16 words ahead; no ``DESKEW_ERRORS``, no word dropped and every
       late lane joined at its first marker (DR-35)
   * - l0_ssc
     - L0 with spread spectrum and the short SKP interval of separate reference clocks, for 40
       SKP intervals at +300 ppm
   * - eidle
     - entry to electrical idle with a complete and a cut EIOS, 20 us idle, then exit. Its JOIN
       phase stops a joining lane's stream in the cycles around its release while the other
       lanes pause, in three sweeps with the joining lanes level with the lanes in step, 17
       words behind them and 20 words behind them, and an SKP every 21 blocks (DR-27, DR-32,
       DR-34); each record of the lane that loses lock must start when the lanes in step read
       the same block (DR-48). Then an EIOS
       with ``pipe_rx_valid`` held high through noise that holds an SKP, and a training: every
       lane joins at the first training marker (DR-37). An idle exit phase holds
       ``pipe_rx_valid`` low for 12, 16, 25 and 40 blocks after an EIOS, with a training or a
       short recovery after it: every lane's first run starts at the first EIEOS marker with
       one timestamp on all 16 lanes (DR-42). A join after exits phase makes four exits 2 to 16
       blocks of noise apart and then brings lanes 9 to 20 words ahead in at SKP intervals of
       16 to 18 blocks: no record out of line, no word dropped, no overflow, and every lead of
       16 words or less joins (DR-44). Three exits with ``pipe_rx_valid`` high through noise of
       64, 20 and 12 words that holds an SKP follow: after the two of 20 words or more every
       lane's first run starts at the exit's first EIEOS marker, and after the shorter one the
       lanes boot together and in line (DR-37, DR-45). An EIEOS exit phase then makes exits
       whose EIOS follows the last EIEOS by 2 to 14 blocks, with idles of 12 and 40 blocks and
       one training of 35 blocks between two idles; exits whose ``pipe_rx_valid`` falls inside
       the EIOS, with one to three blocks of noise and idles of 12 to 55 blocks; and exits of 20
       and 24 words at the full 20-word lane skew. After each, every lane's first run starts at
       the first EIEOS marker with one timestamp on all 16 lanes, and no block after it is lost
       (DR-45)
   * - reset_core
     - ``core_rst_n`` alone in mid-traffic, pulses of 1, 3 and 200 cycles, armed and disarmed,
       odd and even numbers of restarts. The first packet after each of these pulses reads
       ``LANE_STATUS`` of one quad, which must still be 0 because no lane handshake can have
       completed its round trip
   * - reset_rxq
     - each ``rxq_rst_n_N`` alone, with pulses as for reset_core. A rejoin phase brings quads
       back from an rxq reset 18 to 20 words behind the lanes in step, and single lanes from a
       loss of lock 20 words behind; each joins at its first marker without an underflow (DR-34).
       An SKP sweep releases a quad's rxq reset with the SKP's first word at every position from
       17 words before the first word taken to 4 after it, and every record must match the
       blocks offered (DR-41)
   * - rearm
     - disarm in mid-block on every lane with the output stalled, then re-arm in mid-block. A
       late join phase follows: capture is armed while the joining lanes miss the first marker,
       at SKP intervals of 2 to 61 blocks and an EIEOS after 32 TS1, on a lane of each lane
       position and on two quads at once. Below 17 blocks no lane may be in step until the
       return to 33 blocks; above, the boot leaves out exactly the lanes without lock and leaves
       no lag, and every joining lane is released on its own marker, never underflows and
       joins for good by 3,000 cycles (DR-29, DR-38). Then capture is armed after a silence
       that follows disarmed traffic, and ``WORD_DROPS`` must read 0 (DR-40). An SKP sweep
       arms capture with the SKP's first word at every position from 17 words before the first
       word taken to 4 after it, and lanes silent from inside an EIEOS to inside a data block
       come back before a control SKP; every record must match the blocks offered (DR-41). A
       boot on the timeout 72 ns after a disarm and a join 16 words ahead after a boot, each
       followed by a three-word SKP, must give every block one timestamp on every lane in step
       and one beat (DR-43). A boot-lag phase arms with the lanes 0 to 20 words apart just after
       a marker, so that all 16 boot together on the next, with standard SKPs of 3 and 4 words
       30 to 40 blocks later: no SKP is read in fewer cycles than its words, every block carries
       one timestamp on all 16 lanes and leaves in one beat, and no word is dropped (DR-46)
   * - cfg
     - reads and writes of every register, while disarmed, during traffic, during a stall drain
       and in the first cycle after a stall and after each reset
   * - overflow
     - lane FIFO and lane buffer overflow, with drops counted and flagged
   * - deskew
     - a long SKP, a control SKP, bad and OTHER_OS blocks, and three markers that one lane
       misses. At the EIEOS marker and at one SKP marker another lane leads by four words, and
       it must line up exactly when its window times out ``DESKEW_WINDOW`` reads after its own
       report, however late the other lanes report. A fourth missed marker leaves a lane
       seeking, and it parks on the next marker 32 words ahead of the lanes in step. It must be
       dropped by the park timeout and not released when their
       window for that marker closes a few cycles later, while its parked report is still up,
       and join at the marker after. A sweep then parks the same lane 18 to 28
       words ahead, so that the close of the window of the lanes in step moves from before its
       park timeout to a few cycles after it. ``LANE_IN_STEP``, read every four cycles across
       the close, must never show the lane in step and then out again, and ``DESKEW_ERRORS``
       must count the timeout exactly when the lane stays out of step. Double-miss trials then
       break lane A's SKP at one marker and lane B's at the next, and A must join by the third
       (DR-36), and boots at SKP intervals of 3 and 4 blocks must release no lanes on different
       markers (DR-38). Missed-marker trials at SKP or EIEOS intervals of 10 blocks have lane A
       miss one marker by a corrupt sync header, a corrupt first symbol or with
       ``pipe_rx_valid`` low for the block, and lane B, 16 to 20 words ahead, the next: no lane
       may boot while the interval stays at 40 words, and all 16 boot together at the first
       long marker (DR-47)

Every run starts with its resets released and asserts them 0.1 ns later, before the first clock
edge, so that each reset synchronizer sees an asserting edge from any start state. After each
reset a PIPE word and a configuration packet are offered in the first cycle after it ends. The
workload prints ``FIGURE block_pct``, the blocks and ordered sets accounted for in emitted records
as a percentage of those offered on all 16 lanes, and a run prints ``FIGURE beat_rate_pct``, the
output beats per cycle in per cent while the backlog of a stall drains with ``rec_ready`` high.
Both must be 100. The runs last under 40 seconds together. The power-up state of DR-39 is
tested by a bench of its own, ``tests/gate/powerup_top_tb.sv``, which takes the top's RTL from
the simulator's random register values, because the top-level bench may not set the design's
state.
