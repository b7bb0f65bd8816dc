First placements of both levels
===============================

Both levels were run from synthesis through detailed placement with ``make osf_top``, which
places the partition, writes its views and places the top. Timing is the flow's own at SS with
the SDC's 5% derates and 30 ps setup uncertainty, with ideal clocks.

The first top placement missed by 2.3 ns. The placer had filled the channels between the
partitions with top logic, so that port paths between the band above the partitions and the
partitions' north pins ran down the channels and back. The rows in the channels were removed, so
the channels carry only the grid. A second try fenced the whole merge at the centre of the band,
as the plan has it, and the routing estimate then showed 19% of the die above capacity at the
centre. The merge's per-lane selection stays in its quad's slice, where its payload bits leave,
and only the deskew controller is fenced at the centre.

================================  ==============  ===============
figure                            osf_quad        osf_top
================================  ==============  ===============
cells after detailed placement    26,122          18,249
utilization at start              54.0%           40.3% (band)
global placement overflow         0.097           0.094
worst congestion estimate         91%             124%
share of die above capacity       0%              4%
WNS after detailed placement      +82.1 ps        +69.8 ps
TNS                               0               0
SLVT share of cells               4.3%            6.3%
runtime of the eight stages       60 s            91 s
================================  ==============  ===============

The partition's worst path is ``scan_en`` to the flip-flops' scan-enable pins (+82 ps), because
``scan_en`` takes a 600 ps budget in func; its worst functional path is a lane FIFO timestamp to
the quad record register (+91 ps). The top's worst paths are the timestamp counter's upper half
(+70 ps) and the deskew controller's hold counters (+70 to +75 ps).

Not yet done at this point: clock trees, hold repair, routing. The top's congestion estimate
has a hot spot at the pin channel of queue 2's first memory, near the die's centre, which the
router has to show.
