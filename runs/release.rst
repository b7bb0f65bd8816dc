Release 1.0 sign-off
====================

Release 1.0 rests on one ``make signoff`` from a clean checkout of commit 3193d99, with an empty
build folder and an empty home folder, at six threads on six cores, and on ``signoff run
--release`` of both levels on the layouts that it built.

Clean sign-off
--------------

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

Release runs
------------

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
