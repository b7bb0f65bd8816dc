Runs
====

One row for each run that decided something. Setup and hold slack are the worst at SS with 5%
OCV and 30 ps setup uncertainty, from the flow's own timing at the stage reached, with ideal
clocks before the clock tree. Area is the standard-cell area of the level without its
partitions. A dash means the figure does not exist at that stage.

Every stage of ``make`` runs at six threads (``tools/tools.mk``), so that ``make signoff``
repeats exactly. The runs recorded before that setting name their own count; those of
:doc:`clock_top` ran at four threads and those of :doc:`port_band` at six.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-depth
     - osf_quad
     - synthesis, depths 2 to 8
     - -12.7 (depth 4)
     - 
     - 
     - 
     - 
     - 
     - :doc:`synthesis_counts`
   * - rtl-paths
     - osf_top
     - synthesis
     - -31.1 to -7.2
     - 
     - 
     - 
     - 
     - 
     - :doc:`rtl_paths`
   * - place-1
     - osf_top
     - detailed placement
     - -2300
     - 
     - 
     - 
     - 
     - 
     - :doc:`placement`
   * - place-2
     - osf_quad
     - detailed placement
     - +82.1
     - 0
     - 
     - 0.097 (global placement density overflow)
     - 
     - 3,685 at start
     - :doc:`placement`
   * - place-2
     - osf_top
     - detailed placement
     - +69.8
     - 0
     - 
     - 0.094 (global placement density overflow)
     - 
     - 2,341 at start
     - :doc:`placement`
   * - reports-1
     - osf_quad
     - final, routed and extracted
     - +14.1
     - 0
     - +22.1 (FF +5.0)
     - 0
     - 0
     - 4,564
     - :doc:`own_reports`
   * - reports-1
     - osf_top
     - clock tree, then global routing stopped on congestion after the route stage's hold repair
     - +50.6 (clock tree)
     - 0
     - -140.8 (clock tree)
     - 6,634 (incremental global route)
     - 
     - 3,110 at clock tree
     - :doc:`own_reports`
   * - reports-2
     - osf_quad
     - final, routed and extracted, hold repaired in func and shift
     - +14.7
     - 0
     - +27.7 (FF +9.4, both modes)
     - 0
     - 0
     - 4,630
     - :doc:`own_reports`
   * - reports-2
     - osf_top
     - clock tree, then the first global route stopped on congestion
     - -134.3 (clock tree)
     - -440.9
     - +29.7 (clock tree)
     - 2 / 3 / 11 gcell edges over
     - 
     - 3,562 at clock tree
     - :doc:`own_reports`
   * - reports-3
     - osf_quad
     - final, routed and extracted, memory straps and buffered reset ports
     - +28.0
     - 0
     - +29.7 (FF +9.6, both modes)
     - 0
     - 0
     - 4,625
     - :doc:`own_reports`
   * - reports-3
     - osf_top
     - clock tree, then the first global route stopped on congestion
     - -295.3 (clock tree)
     - -2,424.7
     - +28.3 (clock tree)
     - 1 / 1 / 7 gcell edges over
     - 
     - 3,528 at clock tree
     - :doc:`own_reports`
   * - reports-4
     - osf_quad
     - final, with the repair stage on the extracted routes
     - +6.6
     - 0
     - +30.2 (FF +9.5, both modes)
     - 0
     - 0
     - 4,620
     - :doc:`own_reports`
   * - reports-4
     - osf_top
     - clock tree, then the first global route stopped on congestion
     - -342.7 (clock tree)
     - -3,302.8
     - +29.8 (clock tree)
     - 3 / 2 / 13 gcell edges over
     - 
     - 3,559 at clock tree
     - :doc:`own_reports`
   * - reports-5
     - osf_quad
     - final, signal wires from M2 up
     - +19.4
     - 0
     - +28.2 (FF +8.9, both modes)
     - 0
     - 0
     - 4,642
     - :doc:`own_reports`
   * - power-1
     - osf_quad
     - routed, power report
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power`
   * - power-1
     - osf_top
     - detailed placement, power report
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power`
   * - power-2
     - block
     - top placed, partitions routed, block power report
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power`
   * - gate-sims
     - osf_quad
     - routed, scan and reset simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`gate_sims`
   * - gate-sims
     - osf_top
     - detailed placement, scan and reset simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`gate_sims`
   * - route-1
     - osf_quad
     - final, first route
     - +14.1
     - 0
     - +5.0 (FF, func only)
     - 0
     - 0
     - 4,564
     - :doc:`route_quad`
   * - closure-1
     - osf_quad
     - final, both modes in repair
     - +14.7
     - 0
     - +9.4 (FF, both modes)
     - 0
     - 0
     - 4,630
     - :doc:`closure_quad`
   * - closure-2
     - osf_quad
     - final, eco stage
     - +6.2
     - 0
     - +9.6 (FF, both modes)
     - 0
     - 0
     - 4,632
     - :doc:`closure_quad`
   * - closure-3
     - osf_quad
     - sign-off, SIGNOFF PASS
     - +26.7
     - 0
     - +5.3 (FF, shift)
     - 0
     - 0
     - 4,595
     - :doc:`closure_quad`
   * - route-1
     - osf_top
     - global route, stopped by overflow after hold repair
     - -112.7 (global route)
     - -1,761
     - -98.9
     - 6,634 tracks
     - 
     - 
     - :doc:`route_top`
   * - route-2
     - osf_top
     - final, GDS
     - +4.3
     - 0
     - +26.0
     - 0
     - 0
     - 3,453
     - :doc:`route_top`
   * - route-3
     - osf_top
     - final, GDS
     - +11.7
     - 0
     - +18.4
     - 0
     - 0
     - 3,446
     - :doc:`route_top`
   * - top-1
     - osf_top
     - clock tree, every port buffered
     - -341 (after tree)
     - -42,420
     - 
     - 
     - 
     - 
     - :doc:`route_top_2`
   * - top-2
     - osf_top
     - global route, PIPE ports buffered
     - -146 (global route)
     - -4,654
     - 
     - 
     - 
     - 
     - :doc:`route_top_2`
   * - top-3
     - osf_top
     - final, func repair, eco in both modes
     - +19.9
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0
     - 3,456
     - :doc:`route_top_2`
   * - top-4
     - osf_top
     - global route, signal wires from M2
     - -48.8 (global route)
     - -1,254
     - 
     - 
     - 
     - 
     - :doc:`route_top_2`
   * - top-5
     - osf_top
     - final, memory clock pads
     - +48.5
     - 0
     - 
     - 0
     - 0
     - 3,476
     - :doc:`route_top_3`
   * - top-6
     - osf_top
     - global route, hold repair of missing ends, every port buffered, PIPE band
     - -68.1 (global route)
     - -951
     - 
     - 
     - 
     - 
     - :doc:`route_top_3`
   * - top-7
     - osf_top
     - detailed placement, PIPE ports buffered in the band
     - -533 (placed)
     - 
     - 
     - 
     - 
     - 
     - :doc:`route_top_3`
   * - top-8
     - osf_top
     - final, every port but PIPE buffered
     - -2.7
     - -2.7
     - +5.7 (FF)
     - 0
     - 0
     - 3,263
     - :doc:`route_top_3`
   * - top-9
     - osf_top
     - final, signal wires from M2
     - -92.9
     - -3,370
     - -6.2 (FF)
     - 0
     - 1,499
     - 
     - :doc:`route_top_3`
   * - top-10
     - osf_top
     - global route, PIPE band blocked until detailed placement
     - -112.9 (global route)
     - -1,390
     - 
     - 
     - 
     - 
     - :doc:`route_top_3`
   * - top-11
     - osf_top
     - final, test inputs bounded from the port
     - +3.7
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,251
     - :doc:`route_top_3`
   * - top-12
     - osf_top
     - detailed route stopped, PIPE band and test input bound
     - -42.7 (global route)
     - -654
     - 
     - 
     - 155
     - 
     - :doc:`route_top_3`
   * - top-13
     - osf_top
     - final and sign-off, strong shift clock, eco hold margin 10 ps
     - +7.2 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 2 (V0.M1.AUX.3)
     - 3,286
     - :doc:`route_top_3`
   * - clock-1
     - osf_top
     - clock tree, seven dropped feeds of the memory and lockup clocks
     - +17.7 to +35.7 (five of them)
     - 0
     - +9.9 (FF)
     - 
     - 
     - 
     - :doc:`clock_top`
   * - clock-2
     - osf_top
     - final, memory tree from the gated branch's gate, lockup latches on the free branch
     - +23.9 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 3,235
     - :doc:`clock_top`
   * - quad-pins
     - osf_quad
     - final, PIPE pins on M3 at nine tracks, PIPE budget 480 ps
     - +26.0
     - 0
     - +10.05 (FF)
     - 0
     - 0
     - 4,617
     - :doc:`port_band`
   * - top-14
     - osf_top
     - global route stopped, port band
     - -64.2 (global route)
     - -66
     - 
     - 0
     - 
     - 
     - :doc:`port_band`
   * - top-15
     - osf_top
     - detailed route not converging, setup repaired after hold repair
     - +8.9 (global route)
     - 0
     - 
     - 0
     - 2,513
     - 
     - :doc:`port_band`
   * - top-16
     - osf_top
     - global route stopped, deskew fence at density 0.4
     - -84.9 (global route)
     - -201
     - 
     - 0
     - 
     - 
     - :doc:`port_band`
   * - top-17
     - osf_top
     - routed, deskew fence with its gates
     - +40.9
     - 0
     - +2.0 (FF)
     - 0
     - 8
     - 
     - :doc:`port_band`
   * - top-18
     - osf_top
     - final, partitions a row above the band
     - +45.9
     - 0
     - +10.05 (FF)
     - 0
     - 0
     - 3,218
     - :doc:`port_band`
   * - top-19
     - osf_top
     - final and sign-off, signal wires from M2
     - +53.1 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 3,221
     - :doc:`port_band`
   * - top-20
     - osf_top
     - final, fill in the band
     - +42.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 3,221
     - :doc:`port_band`
   * - top-21
     - osf_top
     - detailed route from M2 on a placement made for M1, stopped
     - -94.6 (global route)
     - -822
     - 
     - 0
     - 62
     - 
     - :doc:`route_top_4`
   * - top-22
     - osf_top
     - final, signal wires from M2
     - +7.1
     - 0
     - +10.1 (FF, both modes)
     - 0
     - 0 (router), none in sign-off drc on 120 of 598 windows
     - 3,294
     - :doc:`route_top_4`
   * - top-23
     - osf_top
     - detailed route, signal wires from M2, placement seed 2
     - +13.0
     - 0
     - +5.2 (FF, func)
     - 0
     - 0
     - 3,325
     - :doc:`route_top_4`
   * - top-24
     - osf_top
     - global route, signal wires from M2, placement seed 3
     - -55.4 (global route)
     - -1,267
     - 
     - 0
     - 
     - 
     - :doc:`route_top_4`
   * - mutants-1
     - osf_quad
     - RTL, bench and mutation testing, 26 of 30 and 20 of 20 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - mutants-1
     - osf_top
     - RTL, bench and mutation testing, 28 of 30 and 20 of 20 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - top-25
     - osf_top
     - final, partitions' clock pins hung off the tree (dropped)
     - +17.1
     - 0
     - +10.06 (FF)
     - 0
     - 0
     - 3,354
     - :doc:`clock_top`
   * - top-26
     - osf_top
     - final and sign-off, lockups on their own buffers, port hold lead 25 ps
     - +25.7 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 3,441
     - :doc:`port_band`
   * - handoff-1
     - both
     - hand-off views and their Liberty read-back, no group more than 0.2 ps better through a view
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff`
   * - reports-1
     - osf_quad, osf_top
     - hold cells needed and power by unit, on the clean sign-off layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`reports`
   * - release-0
     - osf_top
     - ``signoff run --release`` on layouts that make had rebuilt after a settings change, failed levels and record
     - +25.7 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 3,441
     - :doc:`release`
   * - release-1
     - both
     - ``make signoff`` from a clean checkout of 3193d99, 23 of 23 steps, and ``signoff run --release`` of both levels
     - +30.8 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,624 / 3,441
     - :doc:`release`
   * - eco-join
     - both
     - release 1.1: ECO of the routed partition (20 cells, 52 nets routed again), sign-off of both ECO configurations with ``--record``
     - +30.8 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,626 / 3,441
     - :doc:`eco_join`
   * - release-1.1
     - both
     - ``make signoff`` from a clean checkout of b58ce67 in the working folder, 45 of 45 steps over releases 1.0 and 1.1, and ``signoff run --release`` of both ECO configurations
     - +30.8 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,626 / 3,441
     - :doc:`release`
   * - eco-release-stop
     - both
     - release 1.2: ECO of release 1.1's routed partition (16 cells, 41 nets routed again), sign-off of both ECO configurations with ``--record``
     - +30.5 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,628 / 3,441
     - :doc:`eco_release_stop`
   * - release-1.2
     - both
     - ``make signoff`` from a clean checkout of 30ceb59 in the working folder, 25 of 25 steps over release 1.2, and ``signoff run --release`` of both of its configurations
     - +30.5 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,628 / 3,441
     - :doc:`release`
   * - release-1.2-rebuilt
     - both
     - ``make signoff`` from a clean clone of 5d01806 on a replaced machine, 25 of 25 steps over release 1.2, SIGNOFF PASS at both levels
     - +30.5 / +25.7 (sign-off)
     - 0
     - +9.6 / +6.9 (sign-off)
     - 0
     - 0
     - 4,628 / 3,441
     - :doc:`release`
   * - seeds-1.3
     - both
     - the bench's mends over seeds, and ``make regression`` of every run over seeds 1 to 20 with release 1.2's RTL and with release 1.3's (20 of 240 fail, all in ``rearm``)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`seeds`
   * - late-join
     - both
     - the late join phase of ``rearm`` (DR-29) on releases 1.0 to 1.2, and four changes of the controller and the read side tried against it; none taken
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`late_join`
   * - eco-park-stop
     - osf_quad
     - release 1.3 so far: ECO of release 1.2's routed partition (12 cells, 33 nets routed again), sign-off FAIL in the bench's ``rearm`` run only
     - +30.7 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 4,629
     - :doc:`eco_park_stop`
   * - late-join-fix
     - both
     - the fix taken for DR-29 (interval gate and read-side flush), ``make regression`` 240 of 240 over seeds 1 to 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`late_join`
   * - eco-late-join-quad
     - osf_quad
     - release 1.3: ECO of the partition after DR-32's edit, 232 cells (4 flip-flops), 0 moved; sign-off of the 1.3 configuration
     - +5.4 (stage) / +17.4 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 4,653
     - :doc:`eco_late_join`
   * - eco-late-join-top
     - osf_top
     - release 1.3: ECO of release 1.2's routed top, 201 cells (16 flip-flops), two threshold swaps; sign-off of the 1.3 configuration
     - +16.5 (stage) / +23.7 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 3,461
     - :doc:`eco_late_join`
   * - late-stop
     - both
     - DR-33's failing test on release 1.3, ``eidle`` with the joining lanes 19 and 20 words behind over seeds 1 to 20: 5 and 15 runs fail (a listed miss)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`late_stop`
   * - r14-margin-4
     - osf_quad
     - release 1.4's first layout, margin of four rows: sign-off FAIL on the die goal (9,369 um2 against 9,180); the top 59,039 um2
     - +19.9 (stage)
     - 0
     - +10.1 (stage)
     - 0
     - 0
     - 4,732
     - :doc:`release_1_4`
   * - r14-quad
     - osf_quad
     - release 1.4, new layout with a margin of two rows; SIGNOFF PASS of ``osf_quad_r14``
     - +17.2 (stage) / +25.5 (sign-off)
     - 0
     - +10.1 (stage) / +3.1 (sign-off)
     - 0
     - 0
     - 4,740
     - :doc:`release_1_4`
   * - r14-top
     - osf_top
     - release 1.4, new layout on the partition of r14-quad; SIGNOFF PASS of ``osf_top_r14``
     - +6.6 (stage) / +18.8 (sign-off)
     - 0
     - +10.0 (stage) / +7.1 (sign-off)
     - 0
     - 0
     - 3,370
     - :doc:`release_1_4`
   * - r15-tree-8
     - osf_quad
     - release 1.5's first layout (two-count RTL kept in binary, margin of two rows): the rxq tree at eight levels; sign-off FAIL on PIPE hold (-181.8 ps at SS), IR drop (0.58%), the die goal (9,309.6 um2) and mutants (80%)
     - 
     - 
     - -182.9 (stage, SS)
     - 0
     - 
     - 
     - :doc:`release_1_5`
   * - r15-cluster-28
     - osf_quad
     - experiment, 28 sinks a tree cluster: seven levels, routed repair leaves PIPE hold misses
     - 
     - 
     - -144.8 (stage, SS)
     - 0
     - 
     - 
     - :doc:`release_1_5`
   * - r15-cluster-32
     - osf_quad
     - experiment, 32 sinks a tree cluster: seven levels; slack and IR checks of sign-off pass (IR 0.36%)
     - +27.3 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 
     - 
     - :doc:`release_1_5`
   * - r15-margin-1
     - osf_quad
     - counts in Gray code alone, margin of one row, 32 sinks a cluster: die 9,160.9 um2; sign-off FAIL on IR drop (0.52%, VSS, a clock buffer at a memory halo's edge) and mutants (83.3%)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - :doc:`release_1_5`
   * - r15-cluster-24
     - osf_quad
     - experiment, 24 sinks a cluster with the margin of one row: hold met after the routed repair (+19.9 ps at SS), IR 0.52% at a memory halo's edge
     - +26.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 
     - 
     - :doc:`release_1_5`
   * - r15-quad
     - osf_quad
     - release 1.5, rows at the memories' halo edges cut, 24 sinks a cluster; SIGNOFF PASS of ``osf_quad_r15`` (IR 0.36%)
     - +26.7 (stage) / +24.3 (sign-off)
     - 0
     - +10.1 (stage) / +7.1 (sign-off)
     - 0
     - 0
     - 4,819
     - :doc:`release_1_5`
   * - r15-top
     - osf_top
     - release 1.5, new layout on the partition of r15-quad; SIGNOFF PASS of ``osf_top_r15``
     - +18.7 (stage) / +39.3 (sign-off)
     - 0
     - +10.0 (stage) / +6.0 (sign-off)
     - 0
     - 0
     - 3,385
     - :doc:`release_1_5`
   * - r16-first
     - osf_quad
     - release 1.6's first layout (the read side's drop depth in a register of its own, margin of one row): 616 rows, die 9,190.6 um2 over the frozen 9,180; not signed off
     - +20.0 (stage)
     - 0
     - 
     - 0
     - 0
     - 
     - :doc:`release_1_6`
   * - r16-seek-9
     - osf_quad
     - ``BOOT_SEEK_THRESHOLD`` 9, margin on the site and row grid: the clock tree stage's hold repair stopped short; sign-off FAIL on hold (PIPE inputs, 171 endpoints)
     - +25.7 (sign-off)
     - 0
     - -136.4 (sign-off, SS)
     - 0
     - 
     - 
     - :doc:`release_1_6`
   * - r16-stale-views
     - osf_top
     - top built on the partition's views of an earlier layout: sign-off FAIL on LVS, 1,583 nets open at the partitions' pins
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_6`
   * - r16-quad
     - osf_quad
     - release 1.6, three sites beside the core and one row above and below; SIGNOFF PASS of ``osf_quad_r16`` (IR 0.36%)
     - +26.8 (stage) / +25.5 (sign-off)
     - 0
     - +10.0 (stage) / +9.6 (sign-off)
     - 0
     - 0
     - 4,824
     - :doc:`release_1_6`
   * - r16-top
     - osf_top
     - release 1.6, new layout on the partition of r16-quad; SIGNOFF PASS of ``osf_top_r16``
     - +19.4 (stage) / +31.5 (sign-off)
     - 0
     - +10.1 (stage) / +8.3 (sign-off)
     - 0
     - 0
     - 3,363
     - :doc:`release_1_6`
