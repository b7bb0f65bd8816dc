Integration notes
=================

The analyzer chip carries two ``osf_top`` instances, one for each direction of the link. Each
instance takes the four PIPE quads of its direction on its south edge, sends trace beats to the
trace-memory controller from its north edge, and receives configuration packets from the
capture controller on its west edge, where the test pins also are. The ports are specified in
:doc:`interface`.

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

.. list-table:: Interface timing at the block's pins
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Clock
     - Budget
   * - PIPE receive, quad N
     - ``rxq_clk_N``
     - input delay 450 ps maximum and 60 ps minimum, against ``rxq_clk_N`` at the pin
   * - record output and ``rec_ready``
     - ``core_clk``
     - 550 ps, 10 fF load on each output
   * - configuration stream
     - ``core_clk``
     - 400 ps both ways, 10 fF load on ``cfg_ready``

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n`` for the top and all four
partitions, and ``rxq_rst_n_N`` for quad N's receive domain. Each may be asserted at any time and
alone. Assertion is asynchronous, and release is synchronized inside the block, so the chip's
reset controller needs no relation between a reset and its clock. A pulse must last at least
one period of its clock. The clock of a domain should run while its reset is released, because
the release takes ``SYNC_STAGES`` edges.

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
continues through top flip-flops to ``scan_out[C]``. Each chain therefore crosses from the rxq
tree to the core tree inside a partition and from the partition to the top, and a lockup latch
stands at each crossing. The chains are stitched by location, so their lengths follow the
placement. Every flip-flop is on a chain, the synchronizers included, and no chain ends on the
first stage of a synchronizer.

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

While capture is disarmed and every lane is in electrical idle, the block draws 13.2% of its
full-load standard-cell power at SS, 11.3% at TT and 11.2% at FF, against a limit of 15%. The
partitions draw about 70% of it. At the top, the free clock root and its branches, the
registers of the quad records (``qrec_data_q``), the timestamp and the configuration decoder
keep running, and the queues, the deskew controller and the merge draw leakage alone. The
figures below are from ``make reports`` at commit 2d78927 on the routed layouts, in mW. The run
record "Hold cells needed and power by unit" gives every unit and group.

.. list-table:: Idle standard-cell power of the top
   :header-rows: 1

   * - Part
     - SS
     - TT
     - FF
   * - clock network (tree buffers, clock gates, root multiplexer)
     - 1.044
     - 1.294
     - 1.722
   * - ``qrec_data_q``
     - 0.652
     - 0.784
     - 1.008
   * - ``u_timestamp``
     - 0.319
     - 0.375
     - 0.480
   * - ``u_cfg_decoder``
     - 0.262
     - 0.298
     - 0.382
   * - other units, port buffers and the rest
     - 0.481
     - 0.336
     - 0.414
   * - total, against a full load of 8.717, 10.460 and 13.616
     - 2.758
     - 3.087
     - 4.006
