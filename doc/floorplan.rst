Floorplan
=========

The chip's SerDes edge is south. The top places the four partitions from west to east in a row
along that edge, and stands the record queues and the output register above them, so that data
flows north from the PIPE pins to the record pins. The sizes below come from the first synthesis
with ``LANE_FIFO_DEPTH`` of 8 and from the flow settings in ``flow/config/``. They are made by the
scripts ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/macros.tcl`` and ``flow/pdn.tcl``, which
print each derived figure in their logs.

Partition width
---------------

The partition width is set by the top. Each quad owns a slice of the top, in which its three
queue memories stand side by side with a pin channel in front of each, and above which its 128
record payload pins leave on the north edge.

========================================  ===========
item                                      width (um)
========================================  ===========
128 record pins at 0.384 um (M5 tracks)   49.15
three memories of 8.36 um with 12 um pin  61.08
channels
slice (the larger)                        61.08
channel between partitions                8.86
partition (slice less channel, on the     55.08
1.728 um grid common to M3, M5 and M7)
========================================  ===========

The channel is 8.86 um, below the 12 um limit. It carries the power grid and no rows, because
cells placed there pulled the partitions' port paths apart.

Partition height
----------------

The partition's cells take 3,685 um2 and its four lane memories 936 um2. At 54% starting
utilization (cells, taps and memories over the core) and a core 52.92 um wide, the core is
163.62 um high, and the die 55.08 x 165.78 um with a margin of 1.08 um. The check of the placed
design reads 54.1% at the start.

Partition placement
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - PIPE pins of lane L
     - L-th quarter of the south edge, on M4, with ``rxq_clk`` and ``rxq_rst_n`` at the centre
   * - Capture registers of lane L
     - a region 1.89 um high directly behind the lane's pins
   * - Lane memories
     - one row above the write logic, in the order MY, R0, MY, R0, so that each memory's pins
       face its lane's logic and memories 1 and 2 stand back to back at the centre
   * - Read side, folders, FIFOs
     - above the memories
   * - Packer and north pins
     - at the north edge; lane L's ``qrec_data`` slice and ``dsk_`` bits in the L-th quarter,
       ``core_clk`` and ``core_rst_n`` at the centre
   * - Power grid
     - M5 straps at 2.7 um and M6 straps at 5.4 um, M5 straps at 1.08 um over each memory,
       supply pins on M6; signal wires on M2 to M6, M1 within the cells

Top placement
-------------

The top's core is 253.58 x 223.02 um. The partitions fill its south part. A port band 10.8 um
high lies along their north edges, and above it each partition's queue memories stand in a row,
and above them the payload slice of the output register, fenced to its quad's slice with its
north pins. The deskew controller is fenced at the centre of the port band, below the memories,
because its wires reach the ``dsk_`` pins of all 16 lanes and the memory row leaves them only M6
to cross it horizontally. The merge's selection is spread across the slices, since every lane's
payload bits are muxed only within their slice, and placing the whole merge at the centre gave a
routing estimate with 19% of the die above capacity. M5 is blocked for 0.144 um on each side of
every queue memory's pin edge, so that the router enters the pins on M4: the memory's M4 supply
rails begin 24 nm behind its pins, and a via dropped from M5 onto a pin shorts them. The configuration stream and the test pins are on the west
edge, beside the band above the partitions. The band's cells use 40% of its rows at the start.
The top routes signals on M2 to M7, as the partition does, and leaves M1 to the cells, because a
router wire on M1 at a cell pin breaks V0.M1.AUX.3. M7 straps at 10.8 um join the partitions' M6
straps, and M8 and M9 straps of 1.6 um at a 20 um pitch carry power, with the supply pins on M9.

The fence holds only the deskew controller's registers. Its logic gates, which keep no module
name after synthesis, stand beside the fence and in the pin channels of the four centre memories,
so the fence's ends and the centre memories above them are the most crowded places for the
router.

Scan
----

Flip-flops are swapped for mux-D scan flip-flops after the floorplan and stitched by location
after the first global placement. A partition has four chains of about 1,625 flip-flops. Each
chain takes its share of the rxq flip-flops first and then its share of the core flip-flops,
ordered in bands of 2.16 um, with one DLLx1 lockup latch on the rxq tree where the chain passes to
the core tree. Flip-flops whose data input has a path from another clock's register (first stages
of synchronizers and the samplers of held configuration) stay plain flip-flops and join no chain,
125 of them in a partition. At the top, chain C enters through partition C/4 and continues
through about 285 top flip-flops to ``scan_out[C]``, with a lockup latch on the partition's
``core_clk`` net where it leaves the partition. ``scan_en`` is buffered as a tree of BUFx12f
cells with at most 32 loads each.

The chains are checked on the netlist of each level by ``make scan_sim``. It traces every chain
from ``scan_in[C]`` to ``scan_out[C]`` and requires every scan flip-flop to lie on exactly one
chain. It then shifts a marker through every chain, which must arrive after exactly the traced
length, and gives capture pulses after which every register of the ungated branches holds its
D input. Because ``SDFHx*`` has only an inverted output, a chain inverts at every flip-flop, and
the trace gives the polarity that ``scan_out`` must show.
