Integration notes
=================

The analyzer chip carries two ``osf_top`` instances, one for each direction of the link. Each
instance takes the four PIPE quads of its direction on its south edge, sends trace beats to the
trace-memory controller from its north edge, and receives configuration packets from the
capture controller on its west edge, where the test pins also are. The ports are specified in
:doc:`interface`. The block is a hardened macro of 58,400 um2 or less (its outline is given in
its LEF), routed on M1 to M7, with M8 and M9 over it carrying power only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Port
     - Source
     - Frequency
     - Requirement at the pin
   * - ``core_clk``
     - chip PLL
     - 1.0 GHz
     - shared with the trace-memory and capture controllers, whose interfaces are timed
       against it
   * - ``rxq_clk_0`` to ``rxq_clk_3``
     - recovered clock of SerDes quad N
     - 1.0 GHz, ±300 ppm with spread spectrum
     - asynchronous to every other clock, with the PIPE data of quad N launched from it
   * - ``scan_clk``
     - test pin
     - 100 MHz
     - used only with ``test_mode`` = 1

The insertion delay inside the block is at most 590 ps for ``core_clk`` from the top's pin to
the partitions' flip-flops and at most 350 ps for ``rxq_clk`` from the top's pin. The chip
balances its own ``core_clk`` tree to the block's pin against these values. ``rxq_clk_N`` pins
lie on the south edge at the centre of quad N's PIPE pins, and ``core_clk`` lies at the centre
of the north edge.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion and skew are read flat, with the partitions' routed netlists in the top and the
parasitics of both levels, one corner a session with the constraints' 5% derates (``make
LEVEL=osf_top clock_report``). A clock's insertion is the latest late arrival of its rising edge
at any register, latch or memory read clock pin, counted from the top's port. Its skew is that
arrival less the earliest early arrival at the same pins, with the spread that the path shared by
every sink adds (from the port to the first net that branches) taken back, as the timer takes it
back for each pair. The figure without that credit stands beside it. Every flip-flop, lockup
latch and memory on the clock is counted, in all four partitions and at the top.

.. list-table:: Clock insertion and skew of the routed block of release 1.6, in ps (5% derates)
   :header-rows: 1
   :widths: 16 10 16 16 20 22

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Skew without credit
     - Limit (insertion / skew)
   * - ``core_clk``
     - SS
     - 453.1
     - 91.4
     - 113.6
     - 590 / 100
   * - ``core_clk``
     - TT
     - 332.7
     - 70.1
     - 85.2
     - 590 / 100
   * - ``core_clk``
     - FF
     - 266.1
     - 60.0
     - 71.2
     - 590 / 100
   * - ``rxq_clk_N``
     - SS
     - 240.2
     - 54.8
     - 54.8
     - 350 / 80
   * - ``rxq_clk_N``
     - TT
     - 171.2
     - 38.8
     - 38.8
     - 350 / 80
   * - ``rxq_clk_N``
     - FF
     - 133.2
     - 30.6
     - 30.6
     - 350 / 80

The four ``rxq_clk_N`` read alike to 0.1 ps. The earliest ``core_clk`` pins are a register of the
merge at SS and record queue memories' read clocks at TT and FF, which the tree schedules ahead
of their registers on purpose, and the latest a partition's lane memory read clock. Inside a
partition ``core_clk`` takes 270.6 ps at SS from the partition's pin, within its 275 ps share of
the 590 ps.

The uncredited ``core_clk`` skew at SS is 113.6 ps, over 100 ps. It is the late and early derates
applied to the 200 ps or so of tree that every sink shares, which no pair of registers sees, since
the timer credits that common path in every setup and hold check.

Ports and budgets
-----------------

Input and output delays of ``core_clk`` ports count from the clock as it arrives at the top's
registers, at each corner, so the chip's own logic sees the block's insertion delay as latency of
its tree. The PIPE delays count from ``rxq_clk_N`` at the block's pin. The sign-off constraints of
both modes are in the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Ports
     - Clock
     - Budget
     - Drive and load in the constraints
   * - ``pipe_rx_*_N`` (37 a lane, 148 a quad)
     - ``rxq_clk_N``
     - input delay 450 ps maximum, 60 ps minimum
     - BUFx2_ASAP7_75t_R driving each input
   * - ``cfg_valid``, ``cfg_data[31:0]``
     - ``core_clk``
     - input delay 400 ps maximum, 0 ps minimum
     - BUFx2_ASAP7_75t_R
   * - ``cfg_ready``
     - ``core_clk``
     - output delay 400 ps maximum, 0 ps minimum
     - 10 fF
   * - ``rec_valid``, ``rec_header[63:0]``, ``rec_payload[511:0]``
     - ``core_clk``
     - output delay 550 ps maximum, 0 ps minimum
     - 10 fF on each
   * - ``rec_ready``
     - ``core_clk``
     - input delay 550 ps maximum, 0 ps minimum
     - BUFx2_ASAP7_75t_R
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - ``core_clk``, ``scan_clk`` in shift
     - input delay 30% of the period (300 ps, 3 ns in shift) maximum, 0 ps minimum, static in
       functional operation
     - BUFx2_ASAP7_75t_R
   * - ``scan_out[15:0]``
     - ``scan_clk``
     - output delay 3 ns maximum in shift, 0 ps minimum
     - 10 fF
   * - ``core_rst_n``, ``rxq_rst_n_N``
     - asynchronous
     - input delay 0 ps on the reset's own clock (``scan_clk`` in shift), asserted
       asynchronously, the wire to each reset synchronizer bounded to one period with no hold
       requirement
     - BUFx2_ASAP7_75t_R

In shift, ``cfg_valid``, ``cfg_data``, ``rec_ready`` and the outputs take 60% of the 10 ns period.
Every port that switches has a buffer at the top, the PIPE ports' buffers in the port band below.

Output handshake
~~~~~~~~~~~~~~~~

``rec_ready`` is used in the cycle in which it arrives, within its 550 ps input budget, and is not
registered first. It enables the clock gate of the output register, so the register loads a new
beat only in a cycle in which ``rec_valid`` is 0 or the beat on the port transfers. A skid
register holds the beat that the merge formed in a cycle in which the output register held, and
the merge forms no beat while the skid register is full. A beat can therefore transfer in every
cycle while ``rec_ready`` is 1, and ``rec_ready`` may fall in any cycle without losing a beat. The
trace-memory controller must drive ``rec_ready`` within the 550 ps budget, best from a register of
its own. In the routed top at SS the path from ``rec_ready``
meets setup with 41.0 ps to spare at the configuration decoder, through the accepted response, and
with 65.7 ps at the output register's gate, which is clocked 218 ps before the registers from
whose mean arrival the budget counts. From the cycle in which ``core_rst_n`` falls the
controller must ignore ``rec_valid`` and the beat, because the reset asserts asynchronously and
the output register may take an unsettled value in that cycle. In scan capture ``rec_ready``
enables the output register's clock, so the chip must hold it from the tester or from a scan
flip-flop of its own.

PIPE port band
~~~~~~~~~~~~~~

The 592 PIPE ports and the four ``rxq_rst_n_N`` ports each drive one BUFx2_ASAP7_75t_L in a band of
four rows between the die's south edge and the partitions, and nothing else stands in that band.
Each buffer stands on its bit's column, so that the port, the buffer and the partition's pin lie
in line on M3, 2.43 um apart in all. The pins of a lane lie in its quarter of its quad at a pitch
of 0.324 um, in bit order, as :doc:`floorplan` gives them. The buffer adds at most 27.2 ps at SS
to a PIPE input, for which the partition's own PIPE budget is 480 ps maximum against the chip's
450 ps. The minimum input delay at the partition stays at 60 ps.

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n`` for the top and all four
partitions, and ``rxq_rst_n_N`` for quad N's receive domain. Each may be asserted at any time and
alone. Assertion is asynchronous, and release is synchronized inside the block. A pulse must
last at least one period of its clock. The clock of a domain should run while its reset is
released, because the release takes ``SYNC_STAGES`` edges. The rxq side reports its reset to the
core side through a request register that an edge of ``rxq_clk_N`` sets, and the first edge after
the assertion may miss it. ``rxq_clk_N`` must therefore give at least two rising edges after
``rxq_rst_n_N`` is asserted, and may stop only while ``rxq_rst_n_N`` is held.

``STATUS.busy`` stays 1 while any ``rxq_rst_n_N`` is held, because the handshakes of that quad
cannot complete. A quad that carries no lanes of the link must therefore be clocked and
released, with its lanes disabled in ``LANE_ENABLE``.

A ``core_rst_n`` pulse leaves capture disarmed, so the capture controller must arm again after
it. After a ``rxq_rst_n_N`` pulse the lanes of quad N rejoin at their next marker without help
from the capture controller, and their first records carry JOIN. Both cases are detailed in
:doc:`interface`.

Modes and test pins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``rxq_clk_N``, gated by capture state
   * - scan shift
     - 1
     - 1
     - ``scan_clk`` at every root, every gate open through its test enable
   * - scan capture
     - 1
     - 0
     - ``scan_clk`` at every root, free branches open, gated branches as their enable
       registers hold

``test_mode`` selects ``scan_clk`` at the root multiplexers, the core one at the top and the
rxq one in each partition. ``scan_en`` drives the test enable of every clock gate and the scan
enable of every flip-flop, and its inverse is the enable of the free branches. Both pins must be
static in functional operation.

The sign-off constraints hold ``test_mode`` and ``scan_en`` for each mode by case analysis on the
select pins of the root multiplexers and on the scan-enable pins of the flip-flops. Case
analysis is never set on the ports themselves, because it would reach the free branches' gate
enables, make them constant, and leave the registers behind them without a clock in the timer.
With that rule every register has a clock in both modes.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_in[15:0]``
     - chain inputs, west edge
   * - ``scan_out[15:0]``
     - chain outputs, west edge
   * - ``scan_clk``
     - shift and capture clock, 100 MHz
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``test_mode``
     - 1 throughout a scan test

Chain C (0 to 15) enters at ``scan_in[C]``, passes through chain C mod 4 of quad C/4, and
continues through top flip-flops to ``scan_out[C]``. Inside the partition the chain takes its
share of the rxq flip-flops first and then its share of the core flip-flops, with a DLLx1 lockup
latch where it passes from the rxq tree to the core tree, and a second lockup latch at the top
where it leaves the partition. The chains are stitched by location, so their lengths follow the
placement. The figures below are from the final netlists of release 1.6 in the working build of the README.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Count
     - Note
   * - chain length in a partition
     - 1,671 to 1,673
     - four chains a partition, 6,688 scan flip-flops
   * - top flip-flops on each chain
     - 289
     - 4,624 scan flip-flops at the top
   * - chain length, ``scan_in[C]`` to ``scan_out[C]``
     - 1,960 to 1,962 flip-flops and two latches
     - shifted end to end by the gate-level shift simulation of the top
   * - lockup latches
     - 32
     - 16 in the partitions (one a chain), 16 at the top
   * - flip-flops on no chain
     - 612
     - 153 in each partition, none at the top

A flip-flop whose data input has a path from a register of another clock stays a plain
flip-flop and joins no chain. These are the first stages of the synchronizers and the registers
that sample held configuration across the clock boundary, 153 in each partition. A chain that
ended on, or passed through, a first stage would put the stage's unsettled value into the chain,
and the crossing checks refuse it. The second and later synchronizer stages are on the chains.
The 612 plain flip-flops are not controllable or observable by scan, and the ATPG of the chip
treats them as unknown in capture.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. M8 and M9 carry power only over the top, M7
straps join the partitions' M6 supply pins, and the partitions' grids use M5 and M6.

The top is fed from flip-chip bumps on M9. The bump sites of each rail form a square lattice of
40 um pitch, and the two lattices are offset by half a pitch in both directions.

.. list-table:: Bump map, from the die's lower left corner
   :header-rows: 1
   :widths: 12 30 30 28

   * - Rail
     - Sites (um)
     - Pad
     - Neighbours
   * - ``VDD``
     - x = 20 + 40i, y = 20 + 40j
     - 10 um x 10 um on M9, centred on the site
     - 40 um to the next ``VDD`` bump along x and y
   * - ``VSS``
     - x = 40 + 40i, y = 40 + 40j
     - 10 um x 10 um on M9, centred on the site
     - 40 um to the next ``VSS`` bump along x and y

A site is used when its pad lies wholly inside the die with 5 um to spare. The nearest bumps of
opposite rails are 28.3 um apart. Each row of pads lies on an M9 strap of its own rail. Each pad
is a supply pin of the top, so static IR analysis feeds the rail over the whole pad area and not
at a point.

Static IR drop is shared between the levels, because their drops add. A partition may drop 0.5%
of the supply between its M6 pins and its cells, and the top 2.5% between the bumps and the
partitions' pins and its own cells. Each rail thus stays within 3%. IR analysis takes 1.2 mW
for each ``fakeregfile_64x64`` and 1.8 mW for each ``fakeregfile_128x64``, and the other cells'
power from the workload run of the testbench.

Sign-off read 0.36% of drop inside a partition and 1.67% at the top, with the bumps above as the
sources and each memory at the power stated above. The figure rests on the memories'
typical-only views and is an estimate.

While capture is disarmed and every lane is in electrical idle, the block draws 13.7% of its
full-load standard-cell power at SS, 11.7% at TT and 11.6% at FF, against a limit of 15%. The
partitions draw about 70% of it. At the top, the free clock root and its branches, the
registers of the quad records (``qrec_data_q``), the timestamp and the configuration decoder
keep running, and the queues, the deskew controller and the merge draw leakage alone. The
figures below are from ``make r14-reports`` on release 1.4's routed layouts, in mW
(:doc:`../runs/release_1_4`); release 1.6's top idles at 2.881, 3.089 and 4.002 mW against a
full load of 8.846, 10.467 and 13.627 mW (``make r16-reports``).

.. list-table:: Idle standard-cell power of the top
   :header-rows: 1

   * - Part
     - SS
     - TT
     - FF
   * - clock network (tree buffers, clock gates, root multiplexer)
     - 0.975
     - 1.206
     - 1.605
   * - ``qrec_data_q``
     - 0.652
     - 0.784
     - 1.010
   * - ``u_timestamp``
     - 0.329
     - 0.385
     - 0.494
   * - ``u_cfg_decoder``
     - 0.270
     - 0.306
     - 0.394
   * - other units, port buffers and the rest
     - 0.536
     - 0.358
     - 0.437
   * - total, against a full load of 8.725, 10.409 and 13.557
     - 2.762
     - 3.039
     - 3.940

Hand-off views
--------------

``make handoff`` builds the views of both levels of release 1.6 from their final databases into
``build/handoff/release_1.6/LEVEL``, and ``make handoff_1.5`` to ``make handoff_1.0`` build those
of the earlier releases into ``build/handoff/release_1.N/LEVEL`` and ``build/handoff/LEVEL``.
Chip integration takes release 1.6 (see Revisions). The views are built, not committed. The
files carry the level's name (``osf_top_slow.lib``, ``osf_top_SS.spef``, ``osf_top_func.sdc``).

.. list-table:: Hand-off files of a level
   :header-rows: 1
   :widths: 24 36 22 18

   * - File
     - Contents
     - Written by
     - Corner and mode
   * - ``LEVEL.gds``
     - layout with the kit's cells merged in; the top's holds the partition's GDS in each
       ``u_quadN``, and the memories have no layout in the kit, so their cells are empty
     - final stage
     - any
   * - ``LEVEL.lef``
     - abstract with the pins, and every layer that the level uses blocked over the die
     - views session at SS
     - any
   * - ``LEVEL.v``
     - routed gate netlist without taps and fill; the top's instantiates ``osf_quad`` as a cell
     - final stage
     - any
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the level as one cell, with the clock insertion delay of each clock pin
       (``min_clock_tree_path``, ``max_clock_tree_path``)
     - views session of that corner, with only that corner's libraries loaded
     - SS, TT and FF, func
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed nets
     - final stage
     - one extraction for all three, because the kit has one set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - sign-off constraints of the mode as plain SDC, with the scan enables held as sign-off
       holds them
     - hand-off SDC session at SS
     - func or shift, port budgets from the SS reference register

Each Liberty view is read back against its level's routed database at its corner (``make
LEVEL=... liberty_readback``). On release 1.6 the inputs agree within 0.1 ps at the partition,
and at the top read up to 0.8 ps worse through the views. Outputs read 3 to 58 ps worse through
the views, because a Liberty cell gives no credit for the clock path that the launching register
shares with the register from which the budgets count. The top's ``rec_*`` outputs therefore
read +3.4 ps of hold at FF through the fast view, where the routed top reads +20.3 ps.
:doc:`handoff` gives the read-back and the reference registers of the plain SDC files.

Revisions
---------

Release 1.1 is a functional ECO of release 1.0's routed partition. It mends one miss of the
lane records (:doc:`design_review`, DR-27): a lane released from its park whose stream stops
before its first common read now marks its first run with JOIN, as the specification asks.
Release 1.0 emitted that run without JOIN. No other behaviour changed, and no record is added,
lost or moved.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1 against release 1.0
   * - Partition cells
     - 20 cells added in free sites, five in each lane's read side (``NOR2x1``, ``AND3x1``,
       ``AO21x1``, ``INVx1``, ``AO31x2``, all LVT, 2.2 um2 in all). No cell removed, resized or
       moved, and 52 nets routed again. Counts from sign-off's frozen check.
   * - Partition views that changed
     - GDS, routed netlist, SPEF, and the Liberty views, whose area and leakage rose with the
       cells and whose arcs moved by 0.12 ps at most (slow view, a setup constraint of a ``dsk_`` input)
   * - Partition views that did not change
     - ports, pins, pin order, outline, the LEF abstract (the same file), the clock tree and
       the constraints
   * - Top
     - its own layout, netlist, SPEF and constraints are those of release 1.0, file for file.
       Its GDS holds the new partition in each ``u_quadN``, and its Liberty views are written
       again from the same database with the partition's new views.

Release 1.2 is a functional ECO of release 1.1's routed partition. It mends one stall of the
common read (:doc:`design_review`, DR-28): a parked lane whose write side stops just before the
controller's release used to stay counted in step while it drained, and the common read then
stopped until every other lane's buffer overflowed. The read side now answers a release that
finds it no longer parked with ``dsk_leave``, and the controller takes the lane out of step five
cycles after the release. The other lanes read on, and the lane joins again at its next park.
No other behaviour changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2 against release 1.1
   * - Partition cells
     - 16 cells added in free sites, four in each lane's read side (two ``INVx1``, ``NAND3x1``,
       ``AO31x2``, all LVT, 1.9 um2 in all). No cell removed, resized or moved, and 41 nets
       routed again. Counts from sign-off's frozen check.
   * - Partition views that changed
     - GDS, routed netlist, SPEF, and the Liberty views, whose area rose by 1.9 um2 and whose
       arcs moved by 0.77 ps at most (slow view, the setup constraint of ``core_rst_n``, whose
       tree drives the new cells)
   * - Partition views that did not change
     - ports, pins, pin order, outline, the LEF abstract (the same file), the clock tree and
       the constraints
   * - Top
     - its own layout, netlist, SPEF and constraints are those of releases 1.0 and 1.1, file for
       file. Its GDS holds the new partition in each ``u_quadN``, and its Liberty views are
       written again from the same database with the partition's new views. No hold cell was
       added.

Release 1.3 is a functional ECO of release 1.2's routed partition and, for the first time, of
its routed top. It mends two faults of joining lanes. A release that meets a stop of the lane's
write side in the same cycle no longer sets P past the stop entry (DR-32). A lane that joins
after a boot on the timeout is no longer released against an earlier marker of its kind: the
controller serves a release only from a window whose marker came at least 63 common reads after
the one before it of its kind, and a read side whose buffer overflowed while it sought or was
parked moves P to its write pointer and seeks again (DR-29). At marker intervals below 63 reads,
which no link that keeps the PCIe Base Specification sends, a joining lane is now dropped and
counted in ``DESKEW_ERRORS`` at each marker and joins once the interval is long again. No other
behaviour changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3 against release 1.2
   * - Partition cells
     - 244 cells added in free sites: 12 for DR-32 (:doc:`../runs/eco_park_stop`), and for DR-29
       in each lane one scan flip-flop and 57 cells, six of them SLVT (:doc:`../runs/eco_late_join`).
       No cell removed, resized or moved. Counts from sign-off's frozen check.
   * - Top cells
     - 201 cells added in free sites: 16 scan flip-flops of the controller (the two marker
       interval counters, their two flags and two copies of ``window_open``), 67 buffers and
       118 cells of logic. Two cells of the worst path (``window_open`` to ``skip``) took the
       faster flavor of their footprint in place. No cell removed or moved, no hold cell added.
   * - Scan chains
     - each new flip-flop follows a register of its own clock leaf on that register's chain: the
       four in each partition lie ahead of the lanes' ``state[0]``, and the top's 16 lengthen
       its chains 8 (to 299 flip-flops after the partition) and 9 (to 286)
   * - Views that changed
     - GDS, routed netlists, SPEF, and the Liberty views of both levels
   * - Views that did not change
     - ports, pins, pin order, outlines, the partition's LEF abstract, the clock trees (but for
       the new sinks) and the constraints

The ECOs were made without spare cells, so every layer from the cells up changed where the new
cells stand. A metal-only change of a later release would need spare gates placed in the
partition ahead of time (some NAND, NOR, AO and inverter cells of each lane's read side, with
inputs tied), and none are there.

Release 1.4 is a new layout of both levels from release 1.0's sources with the patches of
releases 1.1 to 1.4, made by the flow of release 1.0 (:doc:`../runs/release_1_4`). It mends seven
faults of release 1.3 (:doc:`design_review`, DR-34 to DR-40), each with input that the documents
allow. A quad or lane that rejoins 16 to 20 words behind the lanes in step no longer underflows
and joins at its first marker, and a stop seen after such a release no longer loses the lane
(DR-33). A boot on the window timeout no longer leaves the lanes in step ``DESKEW_WINDOW`` words
deep, so lanes that get lock late join at their first marker. A lane dropped by its park timeout
seeks on from ``READ_THRESHOLD``. A stream that starts after an EIOS while ``pipe_rx_valid``
stays 1 is captured. At marker intervals of 64 words or less no boot happens, so no lanes are
released on different markers. ``rec_valid`` is 0 from the first edge of a core reset, and
``WORD_DROPS`` no longer counts words that arrived before the gate closed. No other behaviour
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4 against release 1.3
   * - Top ports, pins and outline
     - unchanged ports and port sides; a new layout of the same floorplan scripts, so pin
       positions, cells, the clock trees and the scan chains differ from release 1.3
   * - Partition ports
     - one new output bus, ``dsk_parked_boot[3:0]`` (:doc:`interface`), beside
       ``dsk_parked_kind``, registered in the partition and in the top
   * - Partition outline
     - 55.08 x 165.78 um, as in release 1.0, with a margin of two rows between core and die
       (:doc:`floorplan`)
   * - Views
     - every hand-off view is new (GDS, LEF, netlists, Liberty, SPEF and SDC of both levels)

Release 1.5 is a new layout of both levels from release 1.0's sources with the patches of
releases 1.1 to 1.5, made by the flow of release 1.0 (:doc:`../runs/release_1_5`). It mends four
faults of release 1.4 (:doc:`design_review`, DR-41 to DR-44). Every lane boots on the first EIEOS
after an exit from electrical idle with ``pipe_rx_valid`` low, so a training or a short recovery
after an idle is recorded from its first EIEOS. After a release with a skip the write side sees
the lane's fill within the skip and one cycle, so lanes in step no longer delete SKP words or run
a cycle apart. A restart at any phase against an SKP leaves the lane descrambling correctly, and
no lane folds blocks before its descrambler has seen an EIEOS or a standard SKP. After an EIOS no
stream starts before an EIEOS, and a boot took only parks at ``READ_THRESHOLD`` + 1 at most (in
release 1.6 a boot on deep parks is refused instead), so rapid exits from electrical idle no
longer leave the lanes ever deeper. No other behaviour changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.5 against release 1.4
   * - Top ports, pins and outline
     - unchanged ports and port sides; the top's die is 255.74 x 227.07 um (58,071 um2), and
       pin positions, cells, the clock trees and the scan chains differ from release 1.4
   * - Partition ports
     - unchanged
   * - Partition outline
     - 55.08 x 166.32 um (9,161 um2), with a margin of one row between core and die
       (:doc:`floorplan`)
   * - ``core_clk`` inside a partition
     - 251.1 ps at SS from the partition's pin, within a share of 255 ps (release 1.4: 247.6
       ps within 250)
   * - Views
     - every hand-off view is new (GDS, LEF, netlists, Liberty, SPEF and SDC of both levels)

Release 1.6 is a new layout of both levels from release 1.0's sources with the patches of
releases 1.1 to 1.6 (:doc:`../runs/release_1_6`). It mends four faults of release 1.5
(:doc:`design_review`, DR-45 to DR-48). Every exit from electrical idle that an EIOS announced
boots every lane on its first EIEOS marker, however soon the EIOS followed the last EIEOS, with
noise passed on in the idle, and at the 20-word minimum idle with the full 20-word lane skew.
After a boot the latest lane in step stands 0 to 3 words above ``READ_THRESHOLD``, so the
earliest lane at the full skew stays within the SKP deletion threshold's budget and deletes no
SKP word. A marker that a lane misses no longer makes its next marker long, so no boot releases
lanes parked on different markers. The last blocks of a stream carry one start timestamp on every
lane that was in step. No other behaviour changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.6 against release 1.5
   * - Top ports, pins and outline
     - unchanged ports, port sides and outline (255.74 x 227.07 um, 58,071 um2); pin positions,
       cells, the clock trees and the scan chains differ from release 1.5
   * - Partition ports
     - one new input, ``dsk_boot`` (:doc:`interface`), the same value to all four quads beside
       ``dsk_read``, registered in the top and in the partition
   * - Partition outline
     - 55.08 x 166.32 um (9,161 um2), as in release 1.5, with a core four sites wider: three
       sites beside the core and one row above and below (:doc:`floorplan`)
   * - ``core_clk`` inside a partition
     - 270.6 ps at SS from the partition's pin, within a share of 275 ps (release 1.5: 251.1
       ps within 255 ps); the top's share is now 315 ps
   * - Views
     - every hand-off view is new (GDS, LEF, netlists, Liberty, SPEF and SDC of both levels)

What is not signed off
----------------------

Both levels pass sign-off, and the project's own checks pass, in the run named in the README.
The following lie outside what that run covers, or pass with a caveat.

* Sign-off's DRC deck checks a sample of windows of 10 um, not the whole die: 120 of the top's
  598 windows and 36 of the partition's 102. A clean DRC covers those windows only. Every marker
  that it found in earlier runs was traced as a class over the whole database and removed at its
  cause, and the top routes no signal on M1.
* The memories' Liberty views are typical only, so their paths, their power and the IR drop are
  estimates. Sign-off derates them by 10%.
* ``core_clk`` skew meets 100 ps at every corner as defined above, with the path that every sink
  shares taken back. Without that credit it reads 113.6 ps at SS.
* Idle power is met for the block as a whole. The top alone idles at about a third of its own
  full load, because the timestamp, the configuration decoder and the free branch of its tree
  run while its queues and merge stop.
* Releases 1.0 to 1.5 keep the faults that later releases mend, as Revisions and
  :doc:`design_review` list them (DR-27 to DR-48). Release 1.4 mends DR-33 to DR-40, release
  1.5 DR-41 to DR-44 and release 1.6 DR-45 to DR-48.
* The boot lag, 0 to 3 words above ``READ_THRESHOLD`` for the latest lane in step, is measured
  over every boot of the testbench's runs at two seeds, and bounded by the refusal of deep parks,
  not derived cycle by cycle. At the full 20-word lane skew it leaves the earliest lane in step
  within the 16 + 24 that the SKP deletion threshold's budget allows for it. In the testbench's
  boot-lag phase the earliest lane's write side reached a fill of 48, the threshold itself, while
  the common read paused, so the deletion budget has no word to spare there.
* After an idle shorter than the lanes' own depth (about 18 words, under the 20-word minimum of
  the PCIe Base Specification), the boot on the exit's first EIEOS marker can be refused,
  depending on the clock phases, and the lanes then boot at a later marker.
* The controller has no lane enables, so a boot waits ``DESKEW_WINDOW`` cycles whenever a lane is
  disabled or lacks lock, and its lanes' first runs start that many words after the marker.
* At marker intervals of 64 words or less no boot happens, and a joining lane is refused while
  markers of its kind come less than 63 common reads apart.
* The sign-off runs of the bench use the default stimulus; ``make regression`` runs every run
  over seeds 1 to 20.
* The 612 flip-flops on no scan chain (see Scan) are neither controlled nor observed by scan.
* The gate-level simulations of scan and reset run without timing, except the partition's timed
  shift run. Sign-off has no antenna rules for the kit, so no antenna check was run, and no
  analysis of the package or bumps beyond the static IR drop was run.
