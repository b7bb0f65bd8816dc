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

The channel is 8.86 um, below the 12 um limit. It carries the power grid and takes no logic,
because cells placed there pulled the partitions' port paths apart. Its rows, 1.08 um clear of
the partitions on each side, hold only taps and fill: sign-off's placement check indexes rows by
their height from the lowest one, and stopped when the port band's rows stood alone below 166 um
without rows. Those rows are laid with the floorplan, so that the grid gives them rails, set
aside during placement, since even blocked they drew the placer's cells apart (1,219 failing
ends at detailed placement against 7), and laid again with their taps before fill.

Partition height
----------------

The partition's cells take 3,909 um2 and its four lane memories 936 um2. The margin between
core and die keeps to the site and row grid: three sites (0.162 um) at the sides and one row
(0.27 um) above and below. At 54% starting utilization (cells, taps and memories over the
core) and a die 55.08 um wide, the core is 54.756 x 165.78 um (1,014 sites by 614 rows) and the
die 55.08 x 166.32 um, 9,161 um2 within the frozen outline of 9,180 um2. The floorplan reads
54.0% at the start.

Partition placement
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - PIPE pins of lane L
     - L-th quarter of the south edge, on M3 at a pitch of 0.324 um (nine tracks) in the order
       data, sync header, block start, data valid and ``rx_valid``, centred in the quarter, with
       ``rxq_clk`` and ``rxq_rst_n`` at the centre of the edge
   * - Capture registers of lane L
     - a region 1.89 um high directly behind the lane's pins
   * - Lane memories
     - one row above the write logic, in the order MY, R0, MY, R0, so that each memory's pins
       face its lane's logic and memories 1 and 2 stand back to back at the centre; the rows
       in a memory's halo of 1.08 um and the row just below and above it are cut over the
       memory's width, because the core's M5 straps end a row short of the halo and that row's
       outer rail has no strap via there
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

The top's core is 253.58 x 224.91 um and its die 255.74 x 227.07 um (58,071 um2, within the
outline of 58,400 um2). The partitions fill its south part, above the PIPE port band described
below. A port band 10.8 um high lies along their north edges, and above it each partition's queue memories stand in a row,
and above them the payload slice of the output register, fenced to its quad's slice with its
north pins. The deskew controller is fenced at the centre of the port band, below the memories,
because its wires reach the ``dsk_`` pins of all 16 lanes and the memory row leaves them only M6
to cross it horizontally. The fence takes the controller's registers, found by name, and the
4,438 gates between them, found as the combinational fan-in of the registers' data pins, at a
density of 0.55 (x from 56.9 to 198.8 um). With the registers alone in it, the placer put about
three quarters of those gates into the queue memories' pin channels and along the fence's edges,
where the router did not converge (:doc:`../runs/port_band`). The merge's selection is spread across the slices, since every lane's
payload bits are muxed only within their slice, and placing the whole merge at the centre gave a
routing estimate with 19% of the die above capacity. M5 is blocked for 0.144 um on each side of
every queue memory's pin edge, so that the router enters the pins on M4: the memory's M4 supply
rails begin 24 nm behind its pins, and a via dropped from M5 onto a pin shorts them. The configuration stream and the test pins are on the west
edge, beside the band above the partitions. The band's cells use 40% of its rows at the start.
The top routes signals on M2 to M7, as the partition does, and leaves M1 to the cells, because a
router wire on M1 at a cell pin breaks V0.M1.AUX.3. M7 straps at 10.8 um join the partitions' M6
straps, and M8 and M9 straps of 1.6 um at a 20 um pitch carry power, with the supply pins on M9.

PIPE port band
--------------

Every top port that switches has a buffer at the top, because a partition's own input buffers do
not serve the top's ports. The 592 PIPE ports and the four ``rxq_rst_n`` ports each drive one
BUFx2_ASAP7_75t_L in a band of four rows between the core's south edge and the partitions. The
floorplan script (``flow/macros.tcl``) lays the band's rows across the core with their own taps,
places each buffer on its bit's column, so that the port, the buffer and the partition pin stand
in line, and fixes it before global placement. A placement blockage over the whole band keeps
every other cell out of it.

===================================================  ===================================
item                                                 value
===================================================  ===================================
PIPE pins of a lane (32 data, 2 sync header, block   37
start, data valid, ``rx_valid``)
partition pin pitch on M3                            0.324 um (9 tracks of 0.036 um)
span of a lane's pins in its 13.77 um quarter        11.66 um
buffer width                                         0.27 um (5 sites)
rows, one bit in four on each                        4
distance between buffers in one row                  1.296 um
free sites beside each buffer in its row             19
rows of the band                                     4 of 0.27 um, 1.08 um
clearance to the partitions, no row                  0.27 um
partition above the core's edge                      1.35 um
PIPE port to partition pin                           2.43 um, all on M3
===================================================  ===================================

The columns of a row's neighbours pass 0.324 um and more from a buffer's centre, outside its
0.27 um width, so each buffer reaches its two pins on M2 and M3 within its own width and no
column crosses it. Two rows would keep the columns clear of the cells; four leave each buffer 19
free sites in its row, so that the band's taps, one every 25 um in each row and offset by half
that in alternate rows, never push a buffer off its column. Each net runs straight up on M3
from its port to its buffer and on to the partition pin, and no net of the band turns
horizontally beyond its buffer's pins.

An earlier band of four rows (:doc:`../runs/route_top_3`, runs 2 to 8) had neither the columns
nor the fixed buffers. The partition's PIPE pins then stood in clusters, for example 20 pins of
lane 0 within 2 um and some 12 nm apart on M3 and M5, because the pin placer had drawn them
towards their logic. A 0.27 um buffer could not stand under its own pin, so the detailed
placer put the buffers where sites were free, up to several micrometres aside, and every net
turned twice in the band. Run 3 left the band open to global placement, which filled it with
the deskew loop's registers; runs 6 and 8 blocked it only until detailed placement, and the
route left 155 violations after 13 passes, 54 of them shorts on M6. That run's database is no
longer at hand, so this cause is read from its record and from the partition's pin map of the
time, and not from the router's own report. The evenly spaced pins, the buffers fixed on their
columns before placement and the blockage over the band answer each part of it.

The band's top rail runs along its upper edge, half its width beyond the last row, and the
first route of the band shorted it to the partitions' obstructions on M1 and M2 (eight
violations, one a layer and partition). The partitions therefore stand one row's height above
the band, with no row in between. The band adds 1.35 um to the die's height. It adds the buffer's delay to every PIPE input,
about 15 ps at SS, for which the partition's own PIPE budget is 480 ps against the chip's 450
ps. The minimum input delay at the partition stays at the chip's 60 ps, since the buffer only
adds delay there.

Scan
----

Flip-flops are swapped for mux-D scan flip-flops after the floorplan and stitched by location
after the first global placement. A partition has four chains of about 1,625 flip-flops. Each
chain takes its share of the rxq flip-flops first and then its share of the core flip-flops,
ordered in bands of 2.16 um, with one DLLx1 lockup latch on the rxq tree where the chain passes to
the core tree. Flip-flops whose data input has a path from another clock's register (first stages
of synchronizers and the samplers of held configuration) stay plain flip-flops and join no chain,
125 of them in a partition. At the top, chain C enters through partition C/4 and continues
through about 285 top flip-flops to ``scan_out[C]``, with a lockup latch where it leaves the
partition. Stitching puts the latch on the partition's ``core_clk`` net; the clock tree stage
moves it to a buffer of its own on the top's free branch, aimed at that branch's registers'
mean arrival at SS. ``scan_en`` is buffered as a tree of BUFx12f
cells with at most 32 loads each.

The chains are checked on the netlist of each level by ``make scan_sim``. It traces every chain
from ``scan_in[C]`` to ``scan_out[C]`` and requires every scan flip-flop to lie on exactly one
chain. It then shifts a marker through every chain, which must arrive after exactly the traced
length, and gives capture pulses after which every register of the ungated branches holds its
D input. Because ``SDFHx*`` has only an inverted output, a chain inverts at every flip-flop, and
the trace gives the polarity that ``scan_out`` must show.
