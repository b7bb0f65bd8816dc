First route of the top
======================

The top was taken through clock tree, routing and GDS (``make LEVEL=osf_top route final``, 4
threads) on the partition's final views, and ``signoff run signoff/osf_top.toml --only
slack,electrical`` was then run on its final DEF. The flow stopped at global route at first, and
four faults were found and fixed in turn; a fifth came from sign-off. Every figure below is the
flow's own timing at SS and FF with the SDC's derates, unless it names sign-off.

Late recovered clock at the PIPE pins
-------------------------------------

After the clock tree every PIPE pin of every partition missed hold, by 140 ps at SS and 81 ps
at FF. The path shows where the clock went::

    pipe_rx_data_0[52] (in)                     63.28   (60 ps input delay)
    rxq_clk_0 (in)                       69.99  69.99   (port driver into 25 fF)
    clkbuf_0_rxq_clk_0/A                 43.02 113.01
    clkbuf_0_rxq_clk_0/Y                 52.44 165.45
    u_quad0/rxq_clk (osf_quad)           35.64 201.09
    library hold time                    -7.00
    slack (VIOLATED)                          -140.76

The tree builder had given each ``rxq_clk_N`` port a root buffer. The port stands right under the
partition's pin, but the first free row was above the partition, 168 um away, so the clock went up
and back down. The partition's own insertion delay (148 to 185 ps at SS in its view) is not in the
clock path. It is counted once, in the view's hold constraint of -7 ps, which is taken against the
pin. Hold at these pins thus counts that delay once, not twice. The fix takes out every tree buffer
behind a port listed in ``TREE_DIRECT_PORTS``, and the port then drives its pin alone. The worst
PIPE hold slack became +63 ps at SS and +48 ps at FF at global route.

With the recovered clock on time, ``scan_en`` into the partitions' rxq flip-flops missed setup
by 54 ps. The top timed it from ``core_clk`` against the asynchronous rxq clocks, and had only
met while the rxq clock came 200 ps late. The constraints now bound these test inputs to one
period without a hold check, as they do the resets.

Root of the core tree
---------------------

The placer had put the core root multiplexer and its three root gates beside ``test_mode`` on
the west edge, so every branch of the tree ran from x = 42 um across the 254 um band, and a
register's insertion at SS reached 560 ps at global route. They are now moved to the ``core_clk``
pin at the north centre, as the partition moves its rxq root to its pin. Before
repair at global route, SS setup went from -64 to -2 ps and the FF hold misses from 174 ends to
34.

The tree builder takes the partitions' ``core_clk`` pins as sinks that carry the view's insertion
delay. It balances the top's flip-flops against the partitions' flip-flops, not against their
pins: the pins are reached 190 ps after the root at SS, and the top's flip-flops 412 to 441 ps,
close to the pin arrival plus the partition's own 194 to 223 ps.

Overflow at the centre
----------------------

The routing estimate showed the overflow in the two channels beside the centre memories, from
the partitions' north edge up to the band above the memories. The nets through them were counted
by the cells that they join: 183 of the 279 nets that cross the memory row there run between the
deskew controller and the top's ``dsk_`` port registers. The controller was fenced above the
memory row, so the ``dsk_`` wires of all 16 lanes crossed it, where M6 is the only free
horizontal layer, and the router's report named horizontal overflow at the memories' edges::

    violation type: Horizontal congestion
        comment: capacity:9 usage:10 congestion:1
        bbox = (141.3600, 196.6500) - (141.9300, 197.2200) on Layer -

The port band between the partitions and the memories is raised from 4.32 to 10.8 um and the
controller is fenced in it at the centre, 65 um wide, so that the ``dsk_`` wires stay below the
memory row. Global routing then converged with 2.8% of the die above capacity instead of 4.2%,
and the hold cells that the route stage adds no longer overflowed it.

Shorts at the queue memory pins
-------------------------------

The first detailed route left 5,811 violations after four rounds, nearly all of them on M4 at
the pin edge of the twelve queue memories, 48 to 84 nm inside it::

    violation type: Lef58EolKeepOut
        srcs: net:_04965_ net:VDD
        bbox = (13.7640, 180.4800) - (13.8000, 180.4800) on Layer M4

The router had entered most pins with a via from M5. The 128x64 memory's M4 supply rails begin
24 nm behind its pins (the 64x64 memory leaves 72 nm), so the via's M4 enclosure met them. M5 is
now blocked for 0.144 um on each side of every queue memory's pin edge, and the router enters
each pin on M4 from the channel. The route then ended with no violation.

Figures
-------

================================  ======================  ==============
figure                            before                  after
================================  ======================  ==============
stage reached                     global route, GRT-0232  final, GDS
global route overflow             6,634 after repair      0
share of die above capacity       4.3%                    2.8%
router violations                 not routed              0
SS setup WNS / TNS, routed        -113 / -1,761 ps (GR)   +11.7 / 0 ps
SS hold, routed                   -98.9 ps (GR)           +18.4 ps
FF setup, routed                  +212 ps (GR)            +235 ps
FF hold, routed                   -48.4 ps (GR)           +7.7 ps
hold cells (CTS + route)          21 + 4,109              1,814 + 3,840
hold cell area                    not reached             372 um2, 10.8%
cell area                         not reached             3,446 um2
SLVT share of cell area           not reached             5.4%
core_clk root to partition pins   150 to 187 ps (CTS)     187 to 190 ps
core_clk root to partition flops  not measured            380 to 412 ps
core_clk top flip-flops           418 to 446 ps (CTS)     412 to 441 ps
================================  ======================  ==============

The after column is the final database of commit 7173fcc. Clock figures are late arrivals at SS,
routed and extracted (before the fix, on placement estimates after the tree). For the top's 4,580
register clock pins they run from the fifth to the hundredth percentile, and for the partitions'
flip-flops they are the pin arrival plus the view's clock tree path at the pin's 24 ps slew (194
to 223 ps). At FF the partition pins are reached at 106 to 110 ps, their flip-flops at 223 to
246 ps, and the top's flip-flops at 236 to 260 ps. The queue memories lead their registers on
purpose, and reach down to 354 ps at SS and 204 ps at FF. Without them the spread of register
arrivals across both levels is 61 ps at SS and 37 ps at FF, and with them 89 and 57 ps.
Insertion from the root to any sink stays under 445 ps at SS.

Sign-off
--------

The first run, on the database of commit ef6c4b9, passed every func item of ``slack`` and failed
in shift, at one end::

    fail hold/shift/FF: -0.006767 ns (at least 0), rec_ready to u_merge.skid_valid$_SDFFE_PP0P_/D

With the root multiplexer at the ``core_clk`` pin, ``scan_clk`` ran 120 um from the west edge
through four small buffers that repair had strung along the wire, and the early and late derates
on that stretch are not taken back between the input's reference register and the capturing
register. A BUFx16f at the pin now drives the multiplexer's scan arm (``TREE_TEST_CLOCK_PORTS``).
On the final database of commit 7173fcc every item of ``slack`` passes:

=======  ============  ===========  ============  ===========
corner   func setup    func hold    shift setup   shift hold
=======  ============  ===========  ============  ===========
SS       +19.0 ps      +19.9 ps     +710 ps       +19.9 ps
TT       +185 ps       +12.1 ps     +811 ps       +12.1 ps
FF       +238 ps       +7.7 ps      +861 ps       +7.7 ps
=======  ============  ===========  ============  ===========

``electrical`` still fails, and stands in the pending list. Three pins at SS reach a slew of
334 ps against 320 (``_23423_/A2``; in the first run eight pins behind hold cells on long wires,
up to 363 ps), and 632 ports meet logic without a buffer: the PIPE ports and ``rxq_rst_n_N``,
which run straight to the partitions' pins, and the configuration ports. With that row pending,
the last run ends ``SIGNOFF PARTIAL``: ``slack`` passes 42 of 42 items and ``electrical`` is open.

``signoff run --only clocks`` on the final database passed all ten items: mean clock arrival at the
top's registers 392 ps at SS and 228 ps at FF, skew 37 ps, port-register skew 13.1 ps, clock slew
28.3 ps at TT. In shift, ``scan_clk`` reaches the registers at 545 ps at SS on the mean, against
645 ps before its buffer at the pin. Sign-off counts the partitions by their views, so its skew
covers the top's registers alone.

``signoff run --only sdc,constrained,exceptions`` on the final database passed ``constrained`` (19
items) and ``exceptions`` (3 items), with the new bound on the test inputs among them, and failed
``sdc`` on the idle ``rxq_clk_N`` pins in shift, whose budget counted from the ideal ``scan_clk``
and read [-0.545, 5.455] ns against the mean arrival. They now count from the mean arrival like
every other port in shift, and ``sdc`` then passed its 25 items. The flow times func only, so that
change leaves the database as it was.

Tried and not kept
------------------

* Hold repair on global routes only, since the top's hold cells added after the tree left 28 ps
  at ``qrec_data_q`` and 26 ps at the memory inputs at FF once routed: repair reached its buffer
  limit at 4,797 cells and SS setup missed by 50 ps at global route.
* ``MEMORY_CLOCK_LEAD`` of 40 ps, as the plan asks: ten of the 24 memory clock pins came out 46
  to 50 ps later than their aim, since no tree net within reach arrives early enough, and the hold
  cells fell by 7% while routed setup fell to +0.5 ps.
* Port buffers on every port but the PIPE ports, ``rxq_rst_n_N`` and the inverter-driven beat
  outputs (55 cells). Alone, the router left 75 violations in the deskew fence and routed setup
  missed by 80 ps. With slews also repaired at a 20% margin after hold repair, 81 violations and a
  miss of 2 ps; that repair cost setup itself, and with the fence at a density of 0.4 setup missed
  by 212 ps at global route.

The routed picture of the top in the documentation is the one of ``make LEVEL=osf_top
routed_picture``, reduced to 640 pixels wide in 64 colours (ImageMagick).

Not checked here: the rest of sign-off (bench, equivalence, crossings, grid, IR drop, DRC, LVS and
the others), the shift mode in the flow's own timing, and flat timing
across the hierarchy.
