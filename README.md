# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. Both levels pass sign-off
(`make signoff`, figures below), and this is release 1.3 of the block (see Release).

![Routed top with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are those of release 1.3, from `make signoff` on a clean clone of commit 13082b4 with an
empty build folder and an empty home folder (release 1.0's layouts, the ECOs of releases 1.1 to
1.3, release 1.3's sign-off at both levels, the bench over seeds, the project's own checks on its
layouts, the per-corner reports and the hand-off views): 26 of 26 steps passed in 54 minutes,
with `signoff run --release` of both levels on the same layouts; runs/release.rst holds its
summary and those of the earlier releases. Sign-off's record check found every figure of
runs/signoff.csv repeated at both levels. Release 1.2's figures differ where the table names
them.

| Target | Limit | osf_quad | osf_top | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS, also with `--release` | PASS, also with `--release` | `make signoff`, `signoff run --release`, runs/release.rst |
| Outline | <= 9,180 / 58,400 um2 | 9,131 um2 | 57,934 um2 | sign-off goals |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +17.4 ps (release 1.2: +30.5) | +23.7 ps (release 1.2: +25.7) | sign-off slack |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +9.6 ps worst (FF) | +6.9 ps worst (FF) | sign-off slack |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +5.0 ps (func SS, the partition's read address; release 1.2: +16.9), hold +9.1 ps (FF); PIPE inputs through the port band +100.2 ps setup, +13.9 ps hold | `flat_timing` |
| Hold buffers, SS/TT/FF | <= 8% of cell area | 3.14%; needed alone at SS/TT/FF 0.80/0.68/0.77% | 7.59% (boundary 3.75%, memory 2.23%, scan 1.61%); needed alone 0.08/0.33/1.61% | `make reports`, runs/reports.rst |
| rxq_clk insertion / skew | <= 350 / 80 ps | 228.2 / 39.3 ps at SS (54.5 without credit) | 229.8 / 54.7 ps at SS, read flat | `clock_report` |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 246.3 / 52.8 ps at SS (partition's 250 ps share) | 480.1 / 89.6 ps at SS, 67.7 at TT, 56.3 at FF; without credit 112.5, 83.4 and 68.1 ps | `clock_report` |
| Idle standard-cell power, SS/TT/FF | <= 15% of full load | 10.5%, 8.7%, 8.6% | block (top and four partitions): 13.2% SS, 11.3% TT, 11.2% FF; the top alone 31.6%, 29.4%, 29.3% | `make reports`, runs/reports.rst |
| Hand-off Liberty read back against the level's own timing | no view better by more than 1 ps | pass, inputs within 0.1 ps, outputs 5 to 25 ps pessimistic | pass, inputs within 1.4 ps, outputs 18 to 38 ps pessimistic | `liberty_readback`, runs/handoff.rst |
| SLVT share | <= 25% of cells | 2.9% | 6.6% | `vt_report` |
| Static IR drop | <= 0.5% / 2.5% | 0.35% | 1.65% | sign-off ir |
| Cells at synthesis | about 25,000 / 14,000 | 23,938 (patched RTL) | 15,944 (own logic) | sign-off size |
| RTL coverage, lines and branches | >= 90% | 98.3% / 96.5% | 98.4% / 96.7% | sign-off coverage |
| Mutants caught | >= 85% | 26 of 30 (86.7%), control 19 of 20 | 28 of 30 (93.3%), control 20 of 20 | sign-off mutants, runs/mutants.rst |
| Bench over stimulus seeds 1 to 20, every run | pass | 240 of 240 (both levels in one bench) | | `make regression`, runs/late_join.rst |
| Scan shift and capture, every chain | pass | pass, 4 chains, 755 ungated registers captured | pass, routed, 16 chains, 4,505 ungated registers captured | `scan_sim`, runs/gate_sims.rst |
| Control outputs known after reset, four-state | pass | pass, RTL and routed | pass, RTL and routed | `xprop_sim`, runs/gate_sims.rst |

Clock skew is read as the specification states it under Budgets: latest late arrival less
earliest early arrival over every register, latch and memory read clock pin, flat, with the
spread of the path that every sink shares taken back; the figure without that credit stands
beside it, and at SS it is above 100 ps at the top. The top's hold cells stand at 7.59% of its
cell area, close to the 8% limit, most of them at the boundary, where the partitions' flip-flops
are clocked about 40 ps before the top's registers at SS (runs/clock_top.rst).

Sign-off's DRC deck checks a sample of each die, not all of it: 120 of the top's 598 windows of
10 um and 36 of the partition's 102, so a clean drc covers those windows only. A marker that it
finds is therefore treated as a class and counted over the whole database, as the router's M1
wires at cell pins were (runs/route_top_4.rst); the top now routes signals from M2, as the
partition does, and has no router wire on M1.

The memories' views are typical only, so every figure that rests on them (their paths, power
and IR drop) is an estimate. The idle power target is judged for the block as a whole, because
it comes from the probe pod's cooling: the top alone idles at 31.6% of its own small full load
at SS, since its clock tree, the input registers of the quad records, the timestamp and the
configuration decoder run while its queues and merge stop (runs/reports.rst).

A hold cell counts as needed at a corner when its worst hold path, read with its level alone,
would miss hold at that corner without the cell's own delay. Read alone, the top needs none of
its 1,683 boundary cells at any corner. No flat count with the partitions was made, so the
needed share is a floor, and no cell is shown to be removable.

## Release

Release 1.3 is the current release. It is a functional ECO of release 1.2's routed partition
and, for the first time, of its routed top, and it mends two faults of lanes that join the
common read. A lane that joins after a boot on the timeout was released against an earlier
marker of its kind when markers came less than about 13 blocks apart, silently or with an
underflow (doc/design_review.rst, DR-29): the controller now serves a release only from a window
whose marker came at least 63 common reads after the one before it of its kind, and a read side
whose buffer overflowed while it sought or was parked moves its read pointer to the write pointer
and seeks again (runs/late_join.rst). A release that met a stop of the lane's write side in the
same cycle set the read pointer past the stop entry (DR-32, runs/eco_park_stop.rst). The bench's
`rearm` run has a late join phase over marker intervals of 2 to 61 blocks that releases 1.0 to
1.2 fail, and the bench and its model now pass every run over stimulus seeds 1 to 20 (`make
regression`, runs/seeds.rst). The RTL and the testbench of release 1.0 stay as they are, in the
lock of the specification, and make applies the patches of `eco/release_1.1`, `eco/release_1.2`
and `eco/release_1.3` to copies of them. The ECO adds 244 cells to the partition and 201 to the
top in free sites, moves and removes none, swaps two of the top's cells to a faster flavor of the
same footprint, and keeps both levels' ports, pins, outlines and clock trees
(runs/eco_late_join.rst). Its configurations `signoff/osf_quad_eco3.toml` and
`signoff/osf_top_eco3.toml` give SIGNOFF PASS (see Targets and results). The layout pictures
above are those of release 1.0, which no ECO changes at that scale.

Release 1.2 (commit 30ceb59) mended a stall of the common read on a stop around a lane's release
(DR-28, runs/eco_release_stop.rst), release 1.1 (commit 225c1f3) a released lane's first run
without JOIN (DR-27, runs/eco_join.rst), and release 1.0 is commit 8d7cbb5. `make
signoff_earlier` rebuilds and signs off releases 1.0, 1.1 and 1.2 from the checkout; on a clean
clone of commit 1b9f221 it passed 67 of 67 steps in 121 minutes, with SIGNOFF PASS at all six
of their configurations.
runs/release.rst holds the figures of each release. `make handoff` builds the views of release
1.3 in `build/handoff/release_1.3`, and the integration notes (doc/integration.rst) list them with
the block's ports, clocks, resets, modes, scan chains and supplies, and what changed in each
release.

Closed: every target of the specification at both levels in every release, as the table gives
them for release 1.3, every item of sign-off, the missing JOIN of a drained first run (release
1.1), the stall of the common read on a stop around a lane's release (release 1.2), a late
joining lane released against an earlier marker and a release that skipped past a stop entry
(release 1.3), and the bench's failures over seeds. Open, and stated in the integration notes
under what is not signed off:

- releases 1.0 to 1.2 keep DR-29 and DR-32, releases 1.0 and 1.1 the stall of DR-28, and release
  1.0 the missing JOIN of DR-27;
- a release followed by a stop seen one or more cycles later, before the lane's first read, can
  still set the read pointer past the stop entry, so that the lane is lost until the next arm
  and the busy status stays set (DR-33); its failing test, `make late_stop_lag`, fails 5 and 15
  of 20 seeded `eidle` runs with the joining lanes 19 and 20 words behind, where the bench holds
  them 17 behind, and neither CI nor `make signoff` runs it (runs/late_stop.rst);
- at marker intervals of 63 to about 77 common reads, a lane that joins during the lag after a
  boot on the timeout with a PIPE lead above about 10 words can still be released one interval
  early; no run of the bench reaches it, and every interval that the PCIe Base Specification
  allows lies above it (runs/late_join.rst);
- at marker intervals below 63 common reads a joining lane is refused at every marker and its
  buffer overflows until the interval is long again, by design;
- the sign-off runs of the bench use the default stimulus; `make regression` runs them over
  seeds 1 to 20 and CI over seeds 1 to 3;
- the twelve bench runs take 37.8 s together in Verilator on one core of this machine (`rearm`
  24.0 s, `deskew` 11.6 s), and sign-off's figure was 34.5 and 39.4 s in the clean run while CI
  shared the machine, against the 40 s of the specification's bench rule;
- sign-off's DRC deck checks a sample of windows, not the whole die (below);
- `core_clk` skew meets 100 ps with the credit of the path that every sink shares, and reads
  112.5 ps at SS without it;
- the top's hold cells stand at 7.59% against 8%;
- the memories' views are typical only, so their paths, power and IR drop are estimates;
- four mutants of the partition's draw and its control mutant 90, and two mutants of the top
  survive, each traced to no behaviour at the ports that the bench can see (runs/mutants.rst);
  a drain that ends before any block is reached at the ports, but its records equal those of
  the other branch, so mutant 90 still survives (runs/seeds.rst);
- the equivalence tool proves release 1.3's routed partition equal to its patched RTL, but gives
  no answer on the routed top (exit 2), where it proves release 1.2's; sign-off's `equiv` proves
  both (runs/eco_late_join.rst);
- 500 flip-flops of the partitions (first synchronizer stages and samplers of held
  configuration) are on no scan chain.

RTL freeze: release 1.0's RTL is frozen at commit 8139aa4 and locked. Releases 1.1 to 1.3
change it only by the patches in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `eco/` | the patches of the RTL and the testbench of releases 1.1 to 1.3, which make applies to copies in `build/eco`, `build/eco2` and `build/eco3` |
| `designs/` | design descriptions of the partition and of the ECO releases' levels for sign-off |
| `sdc/` | constraints of both levels, func and shift by variable |
| `flow/` | one script per stage of the layout flow, settings by level in `flow/config/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | unit benches of single units and bad inputs of the project's own checks |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the ASAP7 platform of the
OpenROAD flow under `$FLOW_HOME`, Verilator, and the machine's sign-off command `signoff`, which
is the project's sign-off. `build/` may be a link to a folder elsewhere.

The test command is `make ci` (47 steps in 49 minutes in the last clean run, of commit e133218, with an empty environment, beside another run on the machine; more than the 20 minutes aimed at, because release 1.3's top ECO needs the routed tops of releases 1.0 to 1.2). It runs the bench, coverage and
mutants of both levels through `signoff`, the partition's synthesis and placement with the flow
check and the floorplan check, equivalence of the placed partition with its RTL, the partition's
route to its views and hand-off views with the Liberty read-back and its refusal of bad views,
the power, power breakdown, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, and early
sign-off of the constraints of both levels. For release 1.1 it runs the bench, coverage and
mutants of the partition's ECO configuration on the patched RTL and bench, the ECO stage on the
routed partition, the equivalence of its netlist with the patched RTL, the refusal of a changed
top, `make eco_release_probe` (where the bench's stops fall after each joining lane's release,
with its refusal of a run that reaches no early stop), and early sign-off of the ECO's layout,
for release 1.2 the same bench, coverage, mutants, ECO stage, equivalence and early
sign-off on release 1.1's routed partition, and for release 1.3 the bench, coverage and mutants
of both levels' configurations, every run of the bench over seeds 1 to 3, the ECO stages of both
levels on release 1.2's routed layouts, the partition's equivalence, the shift simulations of
both levels and early sign-off of both. It ends with a count of passed and failed steps.

`make signoff` rebuilds release 1.0's layouts from the checkout to GDS, applies the ECOs of
releases 1.1, 1.2 and 1.3 on them (`make eco eco_synth`, `make eco2 eco2_synth`, then `make
eco3 eco3_synth`), runs `signoff run` on release 1.3's configurations, the partition first,
proves the partition's routed netlist equal to the patched RTL, runs every run of the bench over
seeds 1 to 20 (`make regression`), and runs the project's own checks on release 1.3's layouts:
`clock_report`, `hold_report`, `vt_report`, `scan_sim` and `xprop_sim` of each level,
`scan_sim_timed` of the partition, `flat_timing`, `power_block`, `reports`, `handoff` and the
`liberty_readback` of each level, each with `eco3-` in front. `make signoff_earlier` does the
same for releases 1.0, 1.1 and 1.2 (with the floorplan `check` of release 1.0, `eco-` in front
for release 1.1 and `eco2-` for release 1.2), and `make signoff SIGNOFF_RELEASES=1.0` signs off
one release alone, with only the layouts that it needs. Each check prints the database and
parasitics that it read and refuses those of another release. The limits of the own checks are
in `scripts/targets.tcl` and in the Makefile; `make report_cases`, `make power_cases` and `make
power_block_cases` show the reports refusing bad inputs.

`make reports` reads the final databases of both levels as built and writes
`build/reports/hold.txt` and `build/reports/power.txt`: the hold cells of each level by cause
with the cells that each corner needs, and the power of each level and of the block at SS, TT
and FF, with the top's power split by unit and group (runs/reports.rst).

One release alone is built and signed off as follows. Release 1.0:

    make LEVEL=osf_top final        # the partition's layout and views first, then the top
    signoff run signoff/osf_quad.toml
    signoff run signoff/osf_top.toml

Release 1.1 starts from release 1.0's final databases, which the first line builds:

    make LEVEL=osf_top final
    make eco eco_synth              # patched sources, the ECO stage, final files and views
    signoff run signoff/osf_quad_eco.toml
    signoff run signoff/osf_top_eco.toml

Release 1.2 starts from release 1.1's final databases:

    make LEVEL=osf_top final
    make eco eco2 eco2_synth
    signoff run signoff/osf_quad_eco2.toml
    signoff run signoff/osf_top_eco2.toml

Release 1.3 starts from release 1.2's final databases:

    make LEVEL=osf_top final
    make eco eco2 eco3 eco3_synth
    signoff run signoff/osf_quad_eco3.toml
    signoff run signoff/osf_top_eco3.toml

The top's ECO configurations read the partition's run, so the partition goes first. The own
checks of releases 1.1 to 1.3 are `make LEVEL=... eco-TARGET`, `eco2-TARGET` and `eco3-TARGET`
(for example `eco3-flat_timing`), and `make handoff_1.1`, `make handoff_1.2` and `make handoff`
write their views into `build/handoff/release_1.1` to `build/handoff/release_1.3`. `make
regression` runs every run of the bench over stimulus seeds 1 to 20 with one release's RTL and
another's bench and model (`REGRESSION_RTL=1.2 REGRESSION_BENCH=1.3`; `REGRESSION_SEEDS`,
`REGRESSION_TESTS`), four runs at a time.

Other targets: `make synth-quad synth-top counts`, `make LEVEL=osf_quad place views picture
check`, `make LEVEL=osf_top final` (the partition's views first, then the top), `make sim
TEST=workload`, and `make LEVEL=... power_report` for one level's idle and full-load power.

`make handoff` writes the views that chip integration takes for both levels of the newest
release (GDS, abstract LEF, routed netlist, Liberty, SPEF and plain SDC) into
`build/handoff/release_1.3`, as the document Hand-off views lists them. `make LEVEL=... liberty_readback` reads each Liberty view back against its
level's routed database, and `make readback_cases` shows it refusing bad views.
