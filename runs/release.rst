Release sign-off
================

Release 1.0 sign-off
--------------------

Release 1.0 rests on one ``make signoff`` from a clean checkout of commit 3193d99, with an empty
build folder and an empty home folder, at six threads on six cores, and on ``signoff run
--release`` of both levels on the layouts that it built.

Clean sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run took 45 minutes and passed all 23 of its steps::

    build_osf_quad         pass 131 s
    build_osf_top          pass 202 s
    signoff_osf_quad       pass 722 s
    signoff_osf_top        pass 1053 s
    floorplan_osf_quad     pass 1 s
    clock_osf_quad         pass 6 s
    hold_osf_quad          pass 10 s
    vt_osf_quad            pass 1 s
    scan_osf_quad          pass 12 s
    xprop_osf_quad         pass 2 s
    floorplan_osf_top      pass 3 s
    clock_osf_top          pass 22 s
    hold_osf_top           pass 6 s
    vt_osf_top             pass 0 s
    scan_osf_top           pass 37 s
    xprop_osf_top          pass 26 s
    scan_timed_osf_quad    pass 188 s
    flat_timing            pass 38 s
    power_block            pass 75 s
    reports                pass 135 s
    handoff                pass 21 s
    readback_osf_quad      pass 8 s
    readback_osf_top       pass 8 s

Its sign-off verdicts and figures::

    SIGNOFF PASS osf_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_block_pct=100 bench_beat_rate_pct=100 synth_cells=23911 die_area_um2=9131.2
      cell_area_um2=4623.6 power_mw=41.945 setup_slack_ns=0.030849 hold_slack_ns=0.009588
    SIGNOFF PASS osf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: bench_block_pct=100 bench_beat_rate_pct=100 synth_cells=15941 die_area_um2=57934
      cell_area_um2=3440.6 power_mw=265.65 setup_slack_ns=0.025666 hold_slack_ns=0.006879

The clean checkout stood outside the project's working folder, where sign-off finds no lock of
the specification's limits to compare, so its lock check was not applicable there. ``signoff
lock`` on the same commit in the working checkout gave ``LOCK PASS`` (0 of 2 locked files
missing or changed). The project's own checks gave the same lines as the run of commit c4703b0
that the README's earlier figures came from, except the block's full-load power, which the
report now prints to seven significant figures (68.8347 against 68.8351 mW at SS).

Sign-off's record check found every recorded figure of ``runs/signoff.csv`` repeated at both
levels (18 of 18 items each), so the layouts and their figures repeat those of the earlier
recorded runs exactly.

Release runs of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran on each level in the same checkout, the
partition first, each with its own output folder, and judged the layouts of the run above::

    SIGNOFF PASS osf_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The checks that were not applicable, with sign-off's reasons: lock (no lock outside the working
folder, see above), frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed, since no view is committed), faults (no fault is
listed) and, for the partition, levels (it holds no hardened block).

A first release run of the top, on the working checkout's layouts, failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail osf_quad: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 97.868, recorded as 265.65 (within 5.31)

The merge of the hand-off rules had added the Liberty read-back's port groups to the levels'
flow settings, which every stage from the floorplan depends on, so the next ``make handoff``
rebuilt both levels from their floorplans. The rebuilt layouts had the same figures (setup
+25.7 ps and hold +6.9 ps at the top, the same wire length), but the partition's GDS was a new
file that no sign-off run of the partition had judged. The top then counted no power for its
four partitions: 97.868 mW is the top alone, and 4 x 41.945 mW of the partitions brings it to
the recorded 265.65 mW. Nothing in the design or the flow changed for the runs above. They run
on layouts that one ``make signoff`` built in order, after which no step rebuilds a layout
(the final files keep their times from the build steps to the end of the run).

Release 1.1 sign-off
--------------------

Release 1.1 rests on one ``make signoff`` from a clean checkout of commit b58ce67 in the
project's working folder, where sign-off finds the lock of the specification's limits, with an
empty build folder and an empty home folder, at six threads on six cores, and on ``signoff run
--release`` of both ECO configurations on the layouts that it built.

Clean sign-off of both releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run rebuilt release 1.0, signed it off with its own checks, applied the ECO and signed off
release 1.1 with the same checks on the new layouts. It took 85 minutes of steps and passed all
45 of them::

    build_osf_quad             pass 136 s
    build_osf_top              pass 229 s
    signoff_osf_quad           pass 889 s
    signoff_osf_top            pass 1037 s
    floorplan_osf_quad         pass 1 s
    clock_osf_quad             pass 4 s
    hold_osf_quad              pass 9 s
    vt_osf_quad                pass 1 s
    scan_osf_quad              pass 9 s
    xprop_osf_quad             pass 1 s
    floorplan_osf_top          pass 4 s
    clock_osf_top              pass 16 s
    hold_osf_top               pass 4 s
    vt_osf_top                 pass 0 s
    scan_osf_top               pass 30 s
    xprop_osf_top              pass 21 s
    scan_timed_osf_quad        pass 144 s
    flat_timing                pass 30 s
    power_block                pass 55 s
    reports                    pass 88 s
    handoff                    pass 14 s
    readback_osf_quad          pass 5 s
    readback_osf_top           pass 6 s
    build_eco                  pass 69 s
    signoff_osf_quad_eco       pass 697 s
    signoff_osf_top_eco        pass 1114 s
    equivalence_eco            pass 7 s
    top_unchanged_eco          pass 0 s
    clock_osf_quad_eco         pass 5 s
    hold_osf_quad_eco          pass 11 s
    vt_osf_quad_eco            pass 0 s
    scan_osf_quad_eco          pass 12 s
    xprop_osf_quad_eco         pass 1 s
    clock_osf_top_eco          pass 20 s
    hold_osf_top_eco           pass 6 s
    vt_osf_top_eco             pass 1 s
    scan_osf_top_eco           pass 36 s
    xprop_osf_top_eco          pass 26 s
    scan_timed_osf_quad_eco    pass 148 s
    flat_timing_eco            pass 31 s
    power_block_eco            pass 60 s
    reports_eco                pass 95 s
    handoff_eco                pass 15 s
    readback_osf_quad_eco      pass 6 s
    readback_osf_top_eco       pass 5 s

Its sign-off verdicts, release 1.0's first::

    SIGNOFF PASS osf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osf_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

and release 1.1's figures::

    osf_quad_eco: bench_block_pct=100 bench_beat_rate_pct=100 synth_cells=23958 die_area_um2=9131.2
      cell_area_um2=4625.7 wire_length_um=1.4723e+05 power_mw=41.945 setup_slack_ns=0.03083
      hold_slack_ns=0.009588
    osf_top_eco: bench_block_pct=100 bench_beat_rate_pct=100 synth_cells=15941 die_area_um2=57934
      cell_area_um2=3440.6 wire_length_um=2.6899e+05 power_mw=265.65 setup_slack_ns=0.025666
      hold_slack_ns=0.006879

The lock check passed at every level (0 of 27 locked files missing or changed), since this
checkout stood in the working folder. The frozen check of the partition found 0 changes of
ports, pins, pin order, outline, clock tree and placement, with 20 cells added, none removed,
resized or moved, and 52 nets routed again; that of the top found 0 changes of ports, netlist
and clock tree. Sign-off's record check found every recorded figure of ``runs/signoff.csv``
repeated at all four configurations (18 of 18 items each). The ECO stage took 8.8 s.

The project's own checks on release 1.1's layouts, from the run's step logs::

    PASS top_unchanged def, v, spef: the top's own files equal release 1.0's
    equivalence-eco: EQUIVALENT (exit 0)
    PASS flat setup func SS: worst 16.9 ps
    PASS flat hold shift FF: worst 10.0 ps
    PASS flat pipe setup func SS: worst 100.3 ps
    PASS hold_area SS: 3.16% (osf_quad_eco), 7.63% (osf_top_eco), limit 8%
    PASS slvt_cells: 2.8% (osf_quad_eco), 6.7% (osf_top_eco), limit 25%
    PASS scan shift of 4 chains and capture of 755 ungated registers (osf_quad_eco, also timed)
    PASS scan shift of 16 chains and capture of 4505 ungated registers (osf_top_eco)
    PASS xprop osf_quad, osf_top: no control output unknown after reset, RTL and routed netlist
    POWER block SS: idle 9.0743 mW, full load 68.8397 mW, ratio 13.18%, limit 15%: PASS
    POWER block TT: idle 9.4997 mW, full load 83.7842 mW, ratio 11.34%, limit 15%: PASS
    POWER block FF: idle 12.2682 mW, full load 109.5346 mW, ratio 11.20%, limit 15%: PASS

The flat timing reports and the Liberty side of the read-backs of both ECO levels gave the same
PASS lines as release 1.0's in the same run, but for two input hold arcs of the partition's
typical and fast Liberty, 0.1 ps lower, and the partition copy named at two equal worst flat
hold paths. The clock, hold-cell and Vt reports of the ECO levels, and the database side of
their read-backs, did not read release 1.1's databases in this run, as the next section shows.
The scan and read-back logs also hold the expected refusals of their bad inputs.

Own checks of release 1.1 on its own databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the run above, ``eco-clock_report``, ``eco-hold_report`` and ``eco-vt_report`` of the
partition, and the database side of ``eco-liberty_readback`` at both levels, read release 1.0's
``build/osf_quad/final/osf_quad.odb`` and ``.spef`` and ``build/osf_top/final/osf_top.odb``.
The partition's hold report gave the standard-cell area of release 1.0 (4,623.6 um2, where the
ECO database holds 4,625.7). The calling make set ``REPORT_DB`` from its own ``FINAL_DIR`` and
exported it, the sub-make that reads the ECO's folders took ``FINAL_DIR`` from its command line
but ``REPORT_DB`` from that environment, and ``REPORT_DB ?=`` left the inherited path in place.
``make reports`` named its databases itself, so its figures were right.

Every release's own checks now get their database from the command line of the sub-make that
reads that release's folders, each check prints the database, parasitics and views that it
read, and a database outside the folder of the layout under check is refused
(``tests/cases/report_hold_other_release``, in ``make report_cases``). With that refusal in
place and the old wiring, the 1.1 checks failed as they should::

    FAIL hold_area SS: build/osf_quad/final/osf_quad.odb is not a layout of this release, whose folder is build/osf_quad_eco
    FAIL clock SS: build/osf_quad/final/osf_quad.odb is not a layout of this release, whose folder is build/osf_quad_eco
    FAIL slvt_cells: build/osf_quad/final/osf_quad.odb is not a layout of this release, whose folder is build/osf_quad_eco
    FAIL readback SS: build/osf_top/final/osf_top.odb is not a layout of this release, whose folder is build/osf_top_eco

Run again by hand on the layouts of this run (the build folder of the clean run above, the same
files), with the new wiring, the checks read ``build/osf_quad_eco/final/osf_quad.odb`` and
``.spef`` and ``build/osf_top_eco/final/osf_top.odb`` and passed at every corner. Against the
lines of the clean run, only the cell area and count moved, and with them one share of the hold
table (boundary cells needed at TT, 0.11 to 0.10%)::

    PASS hold_area SS: 1917 cells, 146.1 um2, 3.16% of 4625.7 um2 of standard cells, limit 8%   (was 4623.6)
    PASS slvt_cells: 2.8% (823 of 29226 cells, 1.7% of cell area), limit 25%                     (was 29206)

The partition's clock report and read-back and all four checks of the top gave the same lines as
before, because the ECO changed no clock net and no boundary path, and the top's database holds
the same layout as release 1.0's.

Release runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran on each ECO configuration in the same
checkout, the partition first, each with its own output folder, on the layouts of the run
above::

    SIGNOFF PASS osf_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 63 s      (osf_quad_eco)
    PASS  frozen       3 of 3 items passed, 38 s      (osf_top_eco)
    PASS  levels       1 of 1 items passed, 0 s       (osf_top_eco)
    PASS  record       18 of 18 items passed, 0 s

Both reports carry ``release: true``. Here the lock check applied and passed at both levels,
which it could not in release 1.0's release runs. The checks that were not applicable, with
sign-off's reasons: antenna (the kit has no antenna rules), rebuilt (no committed view is
listed), faults (no fault is listed) and, for the partition, levels (it holds no hardened
block). The top's frozen table holds its ports, netlist and clock tree only, since sign-off
refuses a frozen start that equals the final layout; ``make eco_top_unchanged`` in the clean run
showed the top's DEF, routed netlist and SPEF equal to release 1.0's byte for byte.

Release 1.2 sign-off
--------------------

Release 1.2 rests on one ``make signoff`` from a clean checkout of commit 30ceb59 in the
project's working folder, with an empty build folder and an empty home folder, at six threads on
six cores, and on ``signoff run --release`` of both of its configurations on the layouts that it
built. From this release on, ``make signoff`` signs off the newest release only, and ``make
signoff_earlier`` signs off releases 1.0 and 1.1.

Clean sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run rebuilt release 1.0's layouts, applied the ECOs of releases 1.1 and 1.2, signed off
release 1.2 at both levels and ran the project's own checks on its layouts. Two other sign-off
runs shared the machine for most of it, which stretched the sign-off steps. It took 81 minutes
of steps and passed all 25 of them::

    build_osf_quad               pass 162 s
    build_osf_top                pass 248 s
    build_eco                    pass 92 s
    build_eco2                   pass 109 s
    signoff_osf_quad_eco2        pass 1120 s
    signoff_osf_top_eco2         pass 2441 s
    equivalence_eco2             pass 5 s
    top_unchanged_eco2           pass 0 s
    clock_osf_quad_eco2          pass 5 s
    hold_osf_quad_eco2           pass 11 s
    vt_osf_quad_eco2             pass 1 s
    scan_osf_quad_eco2           pass 12 s
    xprop_osf_quad_eco2          pass 2 s
    clock_osf_top_eco2           pass 17 s
    hold_osf_top_eco2            pass 5 s
    vt_osf_top_eco2              pass 0 s
    scan_osf_top_eco2            pass 32 s
    xprop_osf_top_eco2           pass 24 s
    scan_timed_osf_quad_eco2     pass 177 s
    flat_timing_eco2             pass 35 s
    power_block_eco2             pass 74 s
    reports_eco2                 pass 210 s
    handoff_eco2                 pass 52 s
    readback_osf_quad_eco2       pass 19 s
    readback_osf_top_eco2        pass 23 s

The sign-off lines::

    SIGNOFF PASS osf_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed        (both)
    PASS  frozen       6 of 6 items passed        (osf_quad_eco2: 16 cells added, 0 removed, resized or moved, 41 nets routed again)
    PASS  frozen       3 of 3 items passed        (osf_top_eco2)
    PASS  levels       1 of 1 items passed        (osf_top_eco2)
    PASS  record       18 of 18 items passed      (both)

The ECO stage's final DEF is the same file as that of the working build in which the stage was
written (compared byte for byte), and the stage took 11.4 s. The project's own checks on
release 1.2's layouts, from the run's step logs::

    PASS top_unchanged def, v, spef: the top's own files equal release 1.1's
    equivalence-eco2: EQUIVALENT (exit 0)
    PASS flat setup func SS: worst 16.9 ps
    PASS flat hold func FF, shift FF: worst 10.0 ps
    PASS flat pipe setup func SS: worst 100.3 ps
    PASS hold_area SS: 3.16% of 4627.6 um2 (osf_quad_eco2), 7.63% of 3440.6 um2 (osf_top_eco2), limit 8%
    PASS slvt_cells: 2.8% of 29242 cells (osf_quad_eco2), 6.7% (osf_top_eco2), limit 25%
    PASS scan shift of 4 chains and capture of 755 ungated registers (osf_quad_eco2, also timed)
    PASS scan shift of 16 chains and capture of 4505 ungated registers (osf_top_eco2)
    PASS xprop osf_quad, osf_top: no control output unknown after reset, RTL and routed netlist
    POWER block SS: idle 9.0750 mW, full load 68.8438 mW, ratio 13.18%, limit 15%: PASS
    POWER block TT: idle 9.4999 mW, full load 83.7886 mW, ratio 11.34%, limit 15%: PASS
    POWER block FF: idle 12.2684 mW, full load 109.5403 mW, ratio 11.20%, limit 15%: PASS

Each check printed the database that it read, every one of them in ``build/osf_quad_eco2`` or
``build/osf_top_eco2``. The clock reports of both levels and the top's Liberty read-back gave the same
PASS lines as release 1.1's corrected run above, since the ECO changed no clock net and no
boundary path. The partition's read-back passed with ten of its lines 0.1 ps or less away from
release 1.1's (the reset tree that drives the new cells moved a reference arrival by 0.01 ps).

Release 1.2 on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced after release 1.2, and nothing of the earlier build remained. ``make
signoff`` ran on a clean clone of commit 5d01806 with an empty build folder, and the
flow rebuilt release 1.0's layouts and the ECOs of releases 1.1 and 1.2 from the checkout. It
took 47 minutes of steps and passed all 25 of them, with SIGNOFF PASS at both levels and the
same figures as above (hold cells 3.16% and 7.63%)::

    build_osf_quad               pass 237 s
    build_osf_top                pass 202 s
    build_eco                    pass 77 s
    build_eco2                   pass 71 s
    signoff_osf_quad_eco2        pass 819 s
    signoff_osf_top_eco2         pass 977 s
    equivalence_eco2             pass 7 s
    top_unchanged_eco2           pass 0 s
    clock_osf_quad_eco2          pass 6 s
    hold_osf_quad_eco2           pass 13 s
    vt_osf_quad_eco2             pass 0 s
    scan_osf_quad_eco2           pass 13 s
    xprop_osf_quad_eco2          pass 2 s
    clock_osf_top_eco2           pass 16 s
    hold_osf_top_eco2            pass 3 s
    vt_osf_top_eco2              pass 1 s
    scan_osf_top_eco2            pass 29 s
    xprop_osf_top_eco2           pass 22 s
    scan_timed_osf_quad_eco2     pass 158 s
    flat_timing_eco2             pass 29 s
    power_block_eco2             pass 54 s
    reports_eco2                 pass 85 s
    handoff_eco2                 pass 14 s
    readback_osf_quad_eco2       pass 5 s
    readback_osf_top_eco2        pass 5 s

    SIGNOFF PASS osf_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Clean sign-off of the earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff_earlier`` ran beside it on another clean checkout of commit 30ceb59 in the
working folder, with its own empty build and home folders, on six other cores. It rebuilt
release 1.0, signed it off with its own checks, applied release 1.1's ECO and signed off release
1.1 with the same checks, now on release 1.1's own databases. It took 128 minutes of steps on
the shared machine and passed all 45 of them, with the same step names as the run of release
1.1 above::

    SIGNOFF PASS osf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osf_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS hold_area SS: 1917 cells, 146.1 um2, 3.16% of 4625.7 um2 of standard cells, limit 8%   (osf_quad_eco)
    PASS slvt_cells: 2.8% (823 of 29226 cells, 1.7% of cell area), limit 25%                     (osf_quad_eco)

The lock and record checks passed at all four configurations, and every database that release
1.1's own checks printed lay in ``build/osf_quad_eco`` or ``build/osf_top_eco``.

Release runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran on each configuration of release 1.2 in the
same checkout, the partition first, each with its own output folder, on the layouts of the run
above::

    SIGNOFF PASS osf_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed        (both)
    PASS  frozen       6 of 6 items passed        (osf_quad_eco2)
    PASS  frozen       3 of 3 items passed        (osf_top_eco2)
    PASS  levels       1 of 1 items passed        (osf_top_eco2)
    PASS  record       18 of 18 items passed      (both)

Both reports carry ``release: true``, with the lock check applied. The checks that were not
applicable are those of release 1.1, for the same reasons. The top's frozen table holds its
ports, netlist and clock tree against release 1.1's routed netlist, and ``make
eco2_top_unchanged`` in the clean run showed the top's DEF, routed netlist and SPEF equal to
release 1.1's byte for byte.

Release 1.4 sign-off
--------------------

Release 1.4 rests on one ``make signoff`` from a clean clone of commit e25b0c4, outside the
project's folder, with an empty build folder and an empty home folder, at six threads, while a
``signoff run --release`` of the top shared the machine, and on ``signoff run --release`` of
both levels on the working build's layouts, which are the same files. It took 53 minutes and
passed all 27 of its steps::

    build_r14                  pass 514 s
    signoff_osf_quad_r14       pass 970 s
    signoff_osf_top_r14        pass 1007 s
    floorplan_osf_quad_r14     pass 2 s
    floorplan_osf_top_r14      pass 3 s
    equivalence_r14            pass 6 s
    equivalence_r14_top        pass 5 s
    regression_r14             pass 133 s
    late_stop_lag_r14          pass 20 s
    powerup_r14                pass 2 s
    clock_osf_quad_r14         pass 5 s
    hold_osf_quad_r14          pass 11 s
    vt_osf_quad_r14            pass 1 s
    scan_osf_quad_r14          pass 12 s
    xprop_osf_quad_r14         pass 2 s
    clock_osf_top_r14          pass 16 s
    hold_osf_top_r14           pass 5 s
    vt_osf_top_r14             pass 1 s
    scan_osf_top_r14           pass 34 s
    xprop_osf_top_r14          pass 13 s
    scan_timed_osf_quad_r14    pass 192 s
    flat_timing_r14            pass 31 s
    power_block_r14            pass 59 s
    reports_r14                pass 97 s
    handoff_r14                pass 17 s
    readback_osf_quad_r14      pass 5 s
    readback_osf_top_r14       pass 6 s

Both sign-off runs gave SIGNOFF PASS, with the record check at 18 of 18 figures; the lock check
had no lock beside the clone to compare. The two ``--release`` runs gave SIGNOFF PASS with 29
checks at the partition and 30 at the top, the lock and the record among them. Figures and the
runs that led to the layout are in :doc:`release_1_4`.

Release 1.3 sign-off
--------------------

Release 1.3 rests on one ``make signoff`` from a clean clone of commit 13082b4 in the project's
working folder, with an empty build folder and an empty home folder, at six threads on six
cores, and on ``signoff run --release`` of both of its configurations on the layouts that it
built. ``make signoff`` now signs off release 1.3, and ``make signoff_earlier`` releases 1.0 to
1.2.

Clean sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run rebuilt release 1.0's layouts, applied the ECOs of releases 1.1, 1.2 and 1.3 (release
1.3's at both levels, :doc:`eco_late_join`), signed off release 1.3 at both levels, ran every
run of the bench over seeds 1 to 20 on release 1.3's sources, and ran the project's own checks on
its layouts. CI ran beside it on six other cores. It took 54 minutes and passed all 26 steps::

    build_osf_quad               pass 137 s
    build_osf_top                pass 203 s
    build_eco                    pass 83 s
    build_eco2                   pass 72 s
    build_eco3                   pass 153 s
    signoff_osf_quad_eco3        pass 830 s
    signoff_osf_top_eco3         pass 1088 s
    equivalence_eco3             pass 6 s
    regression_eco3              pass 113 s
    clock_osf_quad_eco3          pass 5 s
    hold_osf_quad_eco3           pass 12 s
    vt_osf_quad_eco3             pass 0 s
    scan_osf_quad_eco3           pass 12 s
    xprop_osf_quad_eco3          pass 2 s
    clock_osf_top_eco3           pass 17 s
    hold_osf_top_eco3            pass 3 s
    vt_osf_top_eco3              pass 1 s
    scan_osf_top_eco3            pass 34 s
    xprop_osf_top_eco3           pass 30 s
    scan_timed_osf_quad_eco3     pass 191 s
    flat_timing_eco3             pass 42 s
    power_block_eco3             pass 68 s
    reports_eco3                 pass 113 s
    handoff_eco3                 pass 19 s
    readback_osf_quad_eco3       pass 7 s
    readback_osf_top_eco3        pass 11 s

    SIGNOFF PASS osf_quad_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    PASS hold_area SS: 3760 cells, 262.5 um2, 7.59% of 3461.0 um2 of standard cells, limit 8%   (osf_top_eco3)
    PASS flat setup func SS: worst 5.0 ps, u_quad0/g_lane[1].u_read.rptr[1]$_SDFF_PP0_/QN to u_quad0/g_lane[1].u_ram.u_macro/raddr_in[4]
    POWER block SS: idle 9.1041 mW, full load 69.1474 mW, ratio 13.17%, limit 15%: PASS

The record check passed at both configurations (18 of 18 items each), with the figures that the
working build's runs had recorded, so the layouts repeat. ``make regression`` passed 240 of 240
runs. The equivalence tool's run on the top is not a step (:doc:`eco_late_join`).

Clean sign-off of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff_earlier`` ran on a clean clone of commit 1b9f221 in the working folder, with its
own empty build and home folders, while the release runs of release 1.3 and CI shared the
machine. It rebuilt release 1.0, applied the ECOs of releases 1.1 and 1.2 from their own patches
alone, and signed off each release with its own checks. It took 121 minutes and passed all 67
steps::

    SIGNOFF PASS osf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osf_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS osf_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    67 passed, 0 failed

Release runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran on each configuration of release 1.3 in the
same checkout, the partition first, each with its own output folder, on the layouts of the run
above, while CI ran beside them::

    SIGNOFF PASS osf_quad_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osf_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed        (both)
    PASS  frozen       7 of 7 items passed        (both)
    PASS  levels       1 of 1 items passed        (osf_top_eco3)
    PASS  record       18 of 18 items passed      (both)

Both reports carry ``release: true``, with the lock check applied. The frozen tables of both
levels now hold ports, pins, pin order, outline, clock tree and placement against release 1.2's
routed DEF, with the new flip-flops excepted from the clock tree by name (4 in the partition, 16
at the top).
