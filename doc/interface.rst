Interface
=========

``osf_top`` receives 16 PIPE lanes in four quads, a configuration stream and the clocks and
resets, and sends trace records as 576-bit beats. Each ``osf_quad`` partition serves four lanes
and talks to the top over registered ports. Every output of ``osf_top`` comes straight from a
flip-flop, and every quad port other than clocks, resets and scan is registered inside the quad
and again in the top. All sizes and codes named here are those of the package ``osf_pkg``.

osf_top ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 13 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset of the top and all quads, active low
   * - ``rxq_clk_N``
     - in
     - 1
     -
     - recovered clock of quad N (N = 0 to 3)
   * - ``rxq_rst_n_N``
     - in
     - 1
     - async
     - reset of quad N's rxq domain, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` at every root multiplexer
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs (0 in RTL, chains are inserted at layout)
   * - ``pipe_rx_data_N``
     - in
     - 128
     - rxq_clk_N
     - lane L of the quad in bits 32L+31:32L, symbol 0 in bits 7:0 of a lane. The lanes of
       the link may be skewed by up to 20 words against each other.
   * - ``pipe_rx_data_valid_N``
     - in
     - 4
     - rxq_clk_N
     - word valid per lane, low for the bubble in every 65 cycles at 32 GT/s. It may be low in
       other cycles too, and each of them delays the lane and counts against the 20-word skew.
   * - ``pipe_rx_start_block_N``
     - in
     - 4
     - rxq_clk_N
     - first word of a 128b/130b block, per lane
   * - ``pipe_rx_sync_header_N``
     - in
     - 8
     - rxq_clk_N
     - lane L in bits 2L+1:2L, valid with start_block, 2 (bit 2L+1 = 1, bit 2L = 0) data
       block, 1 ordered set block, bit 2L received first
   * - ``pipe_rx_valid_N``
     - in
     - 4
     - rxq_clk_N
     - receiver has block lock, per lane
   * - ``cfg_valid``
     - in
     - 1
     - core
     - configuration word valid
   * - ``cfg_ready``
     - out
     - 1
     - core
     - configuration word accepted when both are 1
   * - ``cfg_data``
     - in
     - 32
     - core
     - configuration word
   * - ``rec_valid``
     - out
     - 1
     - core
     - output beat valid
   * - ``rec_ready``
     - in
     - 1
     - core
     - output beat accepted when both are 1, used in the cycle in which it arrives
   * - ``rec_header``
     - out
     - 64
     - core
     - bits 47:0 timestamp, bits 63:48 lane valid mask
   * - ``rec_payload``
     - out
     - 512
     - core
     - lane L record in bits 32L+31:32L

osf_quad ports
--------------

Clock ``core`` means the partition's ``core_clk`` pin, which the top feeds from its multiplexed
core tree. Directions are those of the quad.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rxq_clk``, ``rxq_rst_n``
     - in
     - 1
     -
     - recovered clock and its reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and its reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - ``scan_clk`` feeds the quad's own rxq root multiplexer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan_clk
     - chain ports (outputs 0 in RTL)
   * - ``pipe_rx_data``
     - in
     - 128
     - rxq
     - as at the top, without the suffix
   * - ``pipe_rx_data_valid``, ``pipe_rx_start_block``, ``pipe_rx_valid``
     - in
     - 4
     - rxq
     - as at the top
   * - ``pipe_rx_sync_header``
     - in
     - 8
     - rxq
     - as at the top
   * - ``ts_value``
     - in
     - 48
     - core
     - timestamp, with the same number of register stages to every quad
   * - ``reg_valid``
     - in
     - 1
     - core
     - register access to this quad, one cycle an access
   * - ``reg_write``
     - in
     - 1
     - core
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - core
     - register offset
   * - ``reg_wdata``
     - in
     - 32
     - core
     - write data
   * - ``reg_rvalid``
     - out
     - 1
     - core
     - one pulse per read, three cycles after ``reg_valid`` at the quad's pins
   * - ``reg_rdata``
     - out
     - 32
     - core
     - read data, valid with ``reg_rvalid``
   * - ``ctl_arm``
     - in
     - 1
     - core
     - capture armed (level, ``CTRL.ARM``)
   * - ``ctl_busy``
     - out
     - 1
     - core
     - the quad still has work
   * - ``qrec_valid``
     - out
     - 1
     - core
     - quad record valid
   * - ``qrec_data``
     - out
     - 192
     - core
     - quad record
   * - ``qrec_ready``
     - in
     - 1
     - core
     - credit, the quad may send in a cycle in which its registered copy is 1
   * - ``dsk_read``
     - in
     - 1
     - core
     - common read, the same value to all four quads
   * - ``dsk_boot``
     - in
     - 1
     - core
     - 1 while no lane is in step, the same value to all four quads. The top's register and
       the quad's input register reset to 1. It sets the seek depth and what a parked lane
       reports on ``dsk_fill_ok``.
   * - ``dsk_hold``
     - in
     - 4
     - core
     - per lane, do not advance on this common read
   * - ``dsk_release``
     - in
     - 4
     - core
     - per lane, a parked lane joins the common read now
   * - ``dsk_skip``
     - in
     - 24
     - core
     - lane L's skip in bits 6L+5:6L, valid with ``dsk_release``
   * - ``dsk_drop``
     - in
     - 4
     - core
     - per lane, leave step or unpark, and seek again
   * - ``dsk_fill_ok``
     - out
     - 4
     - core
     - per lane, fill at least ``READ_THRESHOLD`` and no entry owed after a release. A
       draining lane reports 1. While ``dsk_boot`` is 1 a parked lane reports 1 only at a fill
       of at least ``BOOT_SEEK_THRESHOLD`` + 4 (14), a deep park.
   * - ``dsk_marker``
     - out
     - 4
     - core
     - per lane, pulse when a lane in step consumes a marker word
   * - ``dsk_marker_kind``
     - out
     - 4
     - core
     - kind of that marker, 0 AFTER_SKP, 1 AFTER_EIEOS
   * - ``dsk_parked``
     - out
     - 4
     - core
     - per lane, level while a seeking lane is stopped at its first marker
   * - ``dsk_parked_kind``
     - out
     - 4
     - core
     - kind of that marker
   * - ``dsk_parked_boot``
     - out
     - 4
     - core
     - per lane, with ``dsk_parked``, the park lies on a long marker and can start the common
       read (Arm and disarm)
   * - ``dsk_leave``
     - out
     - 4
     - core
     - per lane, pulse when a lane in step leaves the common read by itself, or when a release
       finds the lane no longer parked

A lane in step leaves the common read by itself when it drains at the end of a stream, when it
underflows, and when its handshake leaves RUN after a reset or an arm. ``ctl_busy`` is 1 while
any handshake is not in RUN, any lane is neither OFF nor STOPPED with zero fill, any run is
open, any lane FIFO is not empty, the packer's output is valid, or the registered ``ctl_arm``
is 1.

Transfers
---------

PIPE words are never refused. A word is taken in a cycle in which ``pipe_rx_data_valid`` is 1,
and words of a lane whose ``pipe_rx_valid`` is 0 are not written.

On the configuration stream a word transfers in a cycle in which ``cfg_valid`` and
``cfg_ready`` are both 1. On the output a beat transfers in a cycle in which ``rec_valid`` and
``rec_ready`` are both 1. Once ``rec_valid`` is 1 it stays 1, with the beat unchanged, until the
beat transfers. ``rec_ready`` is used in the cycle in which it arrives. It enables the clock gate of the
output register, which loads a new beat only in a cycle in which the port is empty or its beat
transfers, and a skid register takes the beat that the merge formed in a cycle in which the
output register holds. The merge forms a beat only while the skid register is empty, so a beat
can transfer in every cycle while ``rec_ready`` is high and no beat is lost when it falls.

Between a quad and the top, records move on credit. The quad sends ``qrec_valid`` only in
cycles in which its registered copy of ``qrec_ready`` is 1, and the top accepts every record
sent. The top drives ``qrec_ready`` from a register that is 1 while the queue has at least
``QUEUE_CREDIT`` (6) free entries, which covers the records that can be on their way through
the two registers in each direction.

Formats
-------

Lane record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Content
   * - 31:28
     - type
     - block type, table below
   * - 27
     - ERROR
     - a block of the run was cut short by a new block start or a stop
   * - 26
     - JOIN
     - first run of the lane after its release from a park, also when its stream stops before
       its first common read
   * - 25
     - SATURATED
     - the count reached 65,535 and the run was closed
   * - 24
     - LOSS
     - words or records of this lane were lost before or within this run
   * - 23:8
     - count
     - blocks or ordered sets in the run, 1 to 65,535
   * - 7:0
     - info
     - information byte, table below

.. list-table:: Block types
   :header-rows: 1
   :widths: 15 15 70

   * - Code
     - Type
     - Information byte
   * - 0
     - DATA
     - 0
   * - 1
     - IDLE
     - 0
   * - 2
     - SKP
     - 0
   * - 3
     - EIOS
     - 0
   * - 4
     - EIEOS
     - 0
   * - 5
     - TS1
     - descrambled symbol 4 (data rate identifier)
   * - 6
     - TS2
     - descrambled symbol 4 (data rate identifier)
   * - 7
     - SDS
     - 0
   * - 8
     - OTHER_OS
     - symbol 0
   * - 9
     - BAD
     - 0

The start timestamp travels beside the lane record. It is the quad's registered ``ts_value`` in
the cycle in which the start word of the run's first block was in the read side's D1 register.

Quad record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 127:0
     - lane records, lane L of the quad in bits 32L+31:32L, zero where the mask bit is 0
   * - 175:128
     - start timestamp shared by every record in the quad record
   * - 179:176
     - lane mask
   * - 191:180
     - reserved, 0

Output beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``rec_header[47:0]``
     - start timestamp of every record in the beat
   * - ``rec_header[63:48]``
     - lane mask, bit 4N+L from quad N's mask bit L
   * - ``rec_payload[32L+31:32L]``
     - record of lane L, zero where the mask bit is 0

A beat whose lane mask is 0 is a configuration read response. Its payload bits 31:0 hold the
read data, bits 47:32 the register address, and bit 48 is 1 for an unmapped address. All other
payload bits are 0, and the header timestamp is the top's timestamp in the cycle in which the
response beat is formed.

The merge takes, in each output cycle, every valid queue head whose timestamp equals the
smallest among the valid heads, and places quad N's records into lanes 4N to 4N+3.

Timestamp
~~~~~~~~~

The timestamp is a 48-bit count of core cycles. It starts at 0 when the core reset ends and
wraps after 2^48 cycles without further handling.

Configuration
-------------

Packets
~~~~~~~

A packet is a header word, followed by one data word for a write.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Content
   * - 31:30
     - opcode, 01 write, 10 read, 00 and 11 ignored as one-word packets
   * - 29:16
     - 0
   * - 15:8
     - block, 00h top, 10h + N quad N
   * - 7:0
     - register offset

Requests take effect in stream order. Writes are accepted back to back. After a read header is
accepted, ``cfg_ready`` stays 0 until the response beat has transferred on the output, so one
read is outstanding at a time. The response takes the next output cycle, ahead of record beats.
A write to an unmapped address is ignored, and a read of one returns data 0 with the error bit
set. ``cfg_ready`` is also 0 during a core reset and in the first cycle after it.

A read returns the register's value as it stood at the start of the cycle in which the read is
performed. A top register is read and written in the cycle after its header or data word is
accepted. A quad register is read and written in the cycle in which the access is in the quad's
input register, and the quad answers a read with exactly one ``reg_rvalid`` pulse three cycles
after ``reg_valid`` at its pins. Bits outside the fields listed below read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 13 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 00h
     - CTRL
     - RW
     - 0
     - [0] ARM
   * - 01h
     - STATUS
     - RO
     - 0
     - [0] armed, [1] busy (a quad busy, a queue not empty, the merge or a response busy).
       A read performed in the four cycles after a write of ARM can still show the earlier busy.
   * - 02h
     - LANE_IN_STEP
     - RO
     - 0
     - [15:0] lanes in step, as the deskew controller holds them
   * - 03h
     - DESKEW_ERRORS
     - RO
     - 0
     - [15:0] lanes dropped from step or unparked by timeout, saturating, cleared when ARM
       goes from 0 to 1
   * - 04h
     - TIMESTAMP_LOW
     - RO
     -
     - timestamp [31:0]
   * - 05h
     - TIMESTAMP_HIGH
     - RO
     -
     - [15:0] timestamp [47:32], sampled when TIMESTAMP_LOW is read
   * - 06h
     - SCRATCH
     - RW
     - 0
     - [31:0]
   * - 07h
     - ID
     - RO
     - 05F0_0001h
     - constant

Quad registers
~~~~~~~~~~~~~~

Each quad has the same map in block 10h + N. Counters are 16 bits, saturate at FFFFh and clear
when ``ctl_arm`` goes from 0 to 1.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 10 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 00h
     - LANE_ENABLE
     - RW
     - Fh
     - [3:0] lane enables
   * - 01h
     - LANE_NUMBER
     - RW
     - 3210h
     - [4L+3:4L] logical lane number of lane L, the descrambler seed uses bits 2:0
   * - 02h
     - LANE_STATUS
     - RO
     - 0
     - [3:0] lane in step, [7:4] overflow seen, [11:8] underflow seen (a common read at zero
       fill after the join with no entry owed), [15:12] lane stopped, also for an enabled lane
       without a stream since its restart. Bits 7:4 and 11:8 are sticky and clear when
       ``ctl_arm`` goes from 0 to 1.
   * - 04h + L
     - RECORD_DROPS_L
     - RO
     - 0
     - [15:0] lane records dropped at a full lane FIFO
   * - 08h + L
     - WORD_DROPS_L
     - RO
     - 0
     - [15:0] PIPE words dropped by the write side, during a restart or at a full buffer
   * - 0Ch + L
     - DISCARDS_L
     - RO
     - 0
     - [15:0] words consumed but not folded, while seeking, as entries owed after a release,
       or before the first block after a join. The marker word of a park is counted, also when
       a release with a skip of 0 reads it again and folds it. Words that P moves over on a
       release, on a drop from a park or after a word drop are not counted.

``LANE_ENABLE`` and ``LANE_NUMBER`` may be written only while capture is disarmed and
``STATUS.busy`` is 0. The write side samples both at every restart.

Arm and disarm
--------------

Capture is armed by writing 1 to ``CTRL.ARM``. When ``ctl_arm`` rises, every lane handshake
restarts, the deskew controller clears its state, and the sticky status bits and counters of
the quads and ``DESKEW_ERRORS`` clear. Each enabled lane then starts a stream at its next block
start with ``pipe_rx_valid`` set, seeks its first marker and parks there.

While no lane is in step, ``dsk_boot`` is 1, every lane seeks at ``BOOT_SEEK_THRESHOLD`` (10), and
only a park that can boot counts (``dsk_parked_boot``). A park can boot when its marker is long,
that is, when the lane's write side received 64 words or more between the marker and the last
marker of its kind, or the restart, with no word typed BAD or OTHER_OS and no cycle with
``pipe_rx_valid`` at 0 among them. From an EIOS until an EIEOS word arrives or a marker is written,
the write side holds both counts at 64, so the first EIEOS marker after every exit from electrical
idle that an EIOS announced can boot. Any other park is dropped, and the lane seeks its next
marker. A lane whose first marker comes less than 64 words after the arm's restart therefore boots
at a later marker. The controller waits ``DESKEW_WINDOW`` cycles after it first sees a park that
can boot, or until all 16 lanes are on such parks, and then releases together every such lane
parked on the first lane's marker kind. Such lanes parked on the other kind are dropped without a
count. The controller has no lane enables, so with a lane disabled the boot waits the full
``DESKEW_WINDOW`` cycles. Every lane of the boot gets the same skip, the cycles since the latest of
them was first seen parked. The skip is 0 when the boot fires as the last of the 16 lanes parks on
the boot's marker kind. Each lane's first run carries JOIN. It starts at the first block start at
or after the entry at its marker address plus the skip, unless the lane first discards entries owed
(Deskew interface).

The boot is refused when every lane of its marker kind reported ``dsk_fill_ok`` = 1, a deep park,
in the cycle in which the latest of them was first seen parked. Every park is then dropped
without a count, the lanes seek again from their write pointer less ``BOOT_SEEK_THRESHOLD``, and
they boot at a later marker. This can happen only after an idle shorter than the lanes' own
depth, about 18 words, where every lane still holds part of its last stream when the EIEOS of
the exit arrives.

Capture is disarmed by writing 0 to ``CTRL.ARM``. The rxq side sees capture off after its
synchronizer, ends every stream at the next block start and writes a stop entry. The read side
drains each lane to its stop entry, the folders close their runs, and the FIFOs, queues and
merge drain. ``STATUS.busy`` falls when all of this is done, and the root gates then close.
Blocks that start after capture goes off on the rxq side are not recorded.

To keep every block, capture should be armed again only after ``STATUS.busy`` is 0. Arming
while busy restarts the lane buffers at once, closes open runs with LOSS and discards the words
not yet read. Records already in the FIFOs and queues still leave.

Reset of one domain alone
-------------------------

Each reset is asserted asynchronously and released after ``SYNC_STAGES`` edges of its own clock.
The cycle in which a reset ends is the cycle that ends at its release edge, the
``SYNC_STAGES``-th edge after the port is deasserted. Registers still see the reset at that edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - During the reset
     - After the reset
   * - ``core_rst_n``
     - Every core register of the top and the quads returns to its reset value, so capture is
       disarmed. ``cfg_ready``, ``rec_valid`` and ``qrec_ready`` are 0 from the first edge of
       the reset. Queues, merge, folders and FIFOs are empty, and records not yet sent are
       lost. Every lane handshake is held in RESTART, so the rxq sides stop writing and drop
       PIPE words, counting them while their ``capture_on`` is still 1.
     - ``cfg_ready`` stays 0 for one more cycle. The timestamp starts from 0. The handshakes
       complete and the lanes wait, disarmed, until capture is armed.
   * - ``rxq_rst_n_N``
     - Quad N's capture, descrambler, classifier and write sides return to reset. Its PIPE
       words are ignored. Its core side sees the handshake request, so lanes 4N to 4N+3 leave
       the common read with ``dsk_leave``, close open runs with LOSS and go OFF. The other
       quads and the top go on.
     - ``capture_on`` follows ``ctl_arm`` again after its synchronizer. The handshakes complete,
       and PIPE words that arrive with capture on before they do are dropped and counted. If
       capture is armed, the lanes seek, park at their first marker and rejoin the lanes in step
       with a skip, and their first runs carry JOIN.

The top and quad core resets are released by separate synchronizers, which may differ by one
cycle. The top keeps ``cfg_ready`` and ``qrec_ready`` at 0 in the first cycle after its release,
so no access or credit reaches a quad that is still in reset.

Deskew interface
----------------

The deskew controller works in issued reads. A read is issued in cycle t when the top's
``dsk_read`` output register holds 1 in cycle t, and it has index C, the number of reads issued
before cycle t. ``dsk_hold``, ``dsk_release``, ``dsk_skip`` and ``dsk_drop`` come from output
registers beside ``dsk_read`` and apply to the read issued in the same cycle. ``dsk_boot`` comes
from a register beside them too, and falls in the cycle after the one in which a boot's
``dsk_release`` is issued.

.. list-table:: Cycle accounting of one issued read
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - t
     - ``dsk_read`` = 1 in the top's output register, read index C
   * - t+1
     - quad input register, the lane advances unless held and consumes the entry at P
   * - t+2
     - the entry is in D1, marker tag decoded
   * - t+3
     - ``dsk_marker`` and its kind in the quad's output register
   * - t+4
     - the top's input register holds the report, which belongs to read index C
   * - t+5
     - earliest hold or drop in the top's output register
   * - t+6
     - that hold is in the quad's input register and stops the lane's read of this cycle

A marker report is thus attributed to the read issued four cycles before it reaches the top's
input register. Reads issued in cycles t+1 to t+4 pass before the earliest hold, which is why
holds count reads and not cycles. The fill report takes the same path, so a read issued in
cycle t rests on the fill that the quad computed in cycle t-3.

``dsk_hold`` counts only in cycles with ``dsk_read`` = 1. A hold of h reads is carried out on
the next h issued reads. On ``dsk_release`` a parked lane sets P to its marker address plus
``dsk_skip`` and enters IN_STEP. If ``dsk_read`` is 1 and ``dsk_hold`` is 0 in that cycle it
also advances, and the entry it consumes is discarded because it was read from the old address.
If P then lies past the write pointer, P is set to the write pointer in the next cycle and the
difference becomes entries owed. Until the lane consumes its first entry after the release, a
read with ``dsk_hold`` at 0 consumes only when no entry is owed and the fill is at least
``READ_THRESHOLD``, and otherwise adds one entry owed. A lane released by a boot, with
``dsk_boot`` still at 1 in the cycle of its release, is exempt from this rule and consumes on every
such read from its release on. Only the entries owed from a skip past the write pointer are
discarded first. Owed entries are discarded one a cycle while the fill is at least 1, and counted
in ``DISCARDS``. In IN_STEP ``dsk_fill_ok`` is 0 while any entry is owed, and a stop entry among
them stops the lane. On ``dsk_drop`` a lane in step closes its open run with LOSS and seeks, and
a parked lane seeks again. When the parked lane's write side has not stopped and its fill is at
least its seek depth, it seeks on from its write pointer less that depth. The seek depth is
``READ_THRESHOLD`` while ``dsk_boot`` is 0 and ``BOOT_SEEK_THRESHOLD`` (10) while it is 1. A
``dsk_leave`` report puts the lane out of step in the controller
without an error count. ``LANE_IN_STEP`` shows the controller's view.

A lane whose write side stops while it is parked returns to SEEK, and the ``dsk_release`` that
the controller may have issued on its earlier ``dsk_parked`` then finds it outside PARKED. The
lane ignores the release and skip and answers with ``dsk_leave`` in the third cycle after the
release at its port, when ``dsk_parked`` was 0 in the second. A release that reaches the read
side in the cycle in which it first sees its write side stopped is answered in the same way,
although ``dsk_parked`` was still 1 in the second cycle. The controller counts the lane in step
from the cycle after the release until five cycles after it. ``LANE_STATUS`` shows the lane
neither in step nor stopped while it drains, and stopped from its stop entry on.

A lane in step whose write side stops enters DRAIN and answers with ``dsk_leave``. While
``dsk_boot`` is 0 it advances on each read with ``dsk_hold`` at 0, so the last blocks of its
stream keep in line with the lanes in step, and while ``dsk_boot`` is 1 it advances by itself.
The lane discards entries owed by itself, one a cycle as they arrive, and a read while any entry
is owed adds one more. ``dsk_fill_ok`` is 1 in DRAIN, so the lane never holds the common read
back before its leave reaches the controller. When words of a new stream already follow the stop
entry that the lane consumes, it seeks at once.

The controller counts, for each marker kind, the reads issued from one window opening to the
next, up to 63. It issues ``dsk_release`` for a lane parked on a kind only while the last window
of that kind opened 63 or more reads after the one before it, and while at most
``DESKEW_WINDOW`` + 8 (32) reads have been issued since the latest report of that window. A
boot's marker counts as an opening of its kind, as many reads before the boot as its skip.
Outside these limits a joining lane is dropped by its park timeout, counted in
``DESKEW_ERRORS``. While no lane is in step, a park with ``dsk_parked_boot`` at 0 gets
``dsk_drop`` at once, without an error count. A read side whose write side drops a word (counted
in ``WORD_DROPS``) while the lane seeks or is parked leaves PARKED without a ``dsk_drop``,
answers a ``dsk_release`` in that state with ``dsk_leave`` in the third cycle, and, once its
write side is not stopped, sets P to its write pointer in one cycle without counting the skipped
words in ``DISCARDS``. It then seeks from an empty buffer.

When no lane is in step, ``dsk_read`` is 0. Otherwise ``dsk_read`` is 1 exactly when every lane
in step reported ``dsk_fill_ok`` = 1 in the top's input register of the previous cycle, or when
the cycle is one of the four after a boot's ``dsk_release``. The fill reports of those cycles come
from the parks, whose fill the release moves, so the first reads of a boot do not wait for them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - configuration write and read of one register in one cycle
     - Cannot occur. The stream carries one word a cycle and the decoder performs one access a
       cycle in stream order, so the write is performed first and a read that follows it
       returns the written value.
   * - read of a counter or sticky bit in the cycle in which it counts or sets
     - The read returns the value before the update. The update is kept and shows at the next
       read.
   * - counter update in the cycle in which ``ctl_arm`` rises
     - The clear wins, because the update belongs to the previous capture.
   * - read of ``TIMESTAMP_LOW`` then ``TIMESTAMP_HIGH``
     - HIGH returns the upper bits sampled with LOW, whatever reads lie between.
   * - lane FIFO push and pop in one cycle when full
     - Both take effect and nothing is dropped.
   * - lane FIFO push when full without a pop
     - The record is dropped, ``RECORD_DROPS_L`` counts it and the lane's next record has LOSS.
   * - queue push when full
     - Cannot occur under the credit rule. An assertion checks it.
   * - queue pop and push of one entry in one cycle
     - The queue never reads an entry that is written in the same cycle.
   * - response beat and record heads in one cycle
     - The response takes the beat with mask 0. The record heads wait and nothing is lost.
   * - several queue heads with the oldest timestamp
     - All of them go into one beat.
   * - ``rec_ready`` falls while a beat is waiting
     - The beat stays on the port unchanged, and the skid buffer holds the beat that was
       already on its way.
   * - deskew marker on two lanes in one cycle
     - Both reports carry the same read index, so their lead over each other is 0.
   * - markers of both kinds in one cycle
     - Each report goes to the window of its own kind.
   * - marker report from a lane whose hold is not yet used up
     - The report is not measured and the lane is exempt from that window.
   * - ``dsk_release`` with ``dsk_read`` in one cycle
     - The lane is released and advances, discarding the entry consumed in that cycle. When
       that entry lies at or past the write pointer, it is owed with the rest of the skip.
   * - ``dsk_release`` whose skip passes the write pointer
     - P lies past the write pointer in the cycle after the release only. It is then set to
       the write pointer of the release cycle, and the difference is owed. In IN_STEP
       ``dsk_fill_ok`` is 0 until the owed entries have arrived and been discarded.
   * - reads in the four cycles after a boot's ``dsk_release``, at a fill below
       ``READ_THRESHOLD``
     - The lanes of the boot consume on each of them. Only entries owed from a skip past the
       write pointer are discarded first.
   * - a boot whose parks all reported ``dsk_fill_ok`` = 1 when the latest was first seen
     - The boot is refused. Every park gets ``dsk_drop`` without an error count, and each lane
       seeks again from its write pointer less ``BOOT_SEEK_THRESHOLD``.
   * - read while a draining lane owes entries
     - The read adds one entry owed, and the lane discards the owed entries by itself as they
       arrive.
   * - stop entry among the owed entries
     - The lane stops without folding a run, and a lane in IN_STEP answers with ``dsk_leave``.
       Its next run, which follows its next release, carries JOIN.
   * - a new stream written while the lane drains the one before
     - The lane consumes the stop entry and seeks at once, without waiting for the write side
       to start again.
   * - ``dsk_release`` and ``dsk_drop`` for one lane in one cycle
     - Never issued. An assertion checks it.
   * - ``dsk_release`` to a parked lane whose write side has dropped a word since it began to
       seek
     - The lane returns to SEEK, ignores the release and skip, and answers with ``dsk_leave``.
   * - SKP deletion at a full buffer
     - The deleted word is not written and is not counted as dropped.
   * - stop entry at a full buffer
     - The stop entry waits for space, and later PIPE words are not written.
   * - EIOS followed by a block start while ``pipe_rx_valid`` stays 1
     - The stop entry takes the cycle after the EIOS's end word. A word in that cycle is
       neither written nor counted, and a block that starts in it starts no stream. Words are
       neither written nor counted until an EIEOS block starts, which starts the next stream, or
       until ``pipe_rx_valid`` falls.
   * - write and read of one lane memory entry at one edge
     - Cannot occur, because the read side reads only entries whose write pointer it has seen.
   * - PIPE word in the cycle in which ``rxq_rst_n_N`` ends
     - The word is neither written nor counted, because the capture registers are still reset
       at the release edge.
   * - PIPE word in the cycle in which ``core_rst_n`` ends
     - The word is dropped by the restarting write side and counted if ``capture_on`` is still
       1. Capture is disarmed after a core reset, so later words are not written.
   * - configuration word in the cycle in which ``core_rst_n`` ends
     - ``cfg_ready`` is 0 in that cycle and the next, and the word transfers when it rises.
   * - ``ctl_arm`` rises during a restart handshake
     - The handshake restarts from RESTART once more.
