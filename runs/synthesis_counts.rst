First synthesis and the lane FIFO depth
=======================================

The partition was synthesized at the slow corner (SS, 0.63 V, 100 C, LVT cells, 1.0 GHz) for every
accepted lane FIFO depth from 2 to 8, with the keep-register policy of the synthesis script, before
scan insertion. The counts are all cells of the netlist, memories included.

=====  ==============
depth  osf_quad cells
=====  ==============
2      18,257
3      20,029
4      21,230
5      22,254
6      23,128
7      23,560
8      24,480
=====  ==============

Depth 8 comes nearest the planned 25,000 cells, so ``LANE_FIFO_DEPTH`` is 8. Each entry adds about
1,000 cells to a partition, because every entry holds an 80-bit record and timestamp in each of four
lanes. Throughput does not depend on the depth.

The top's own logic at depth 4 was 16,120 cells (the partitions as instances), against 14,000 planned.
Four partitions at depth 8 and the top give 114,040 cells, against 114,000 planned. The worst slack
estimated by synthesis was -12.7 ps in the partition and -49.0 ps at the top, before placement and
repair.
