# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. Both levels pass sign-off
(`make signoff`, figures below), and this is release 1.5 of the block (see Release).

![Routed top of release 1.5 with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... r15-routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are those of release 1.5 in the working build of commit 5c8dd20: both levels laid out by
`make LEVEL=osf_quad r15-final r15-views` and `make LEVEL=osf_top r15-final r15-views`, `signoff
run --record` of each level, and the project's own checks with `r15-` in front.
runs/release_1_5.rst records the release. `make signoff` on a clean clone of commit 1cf41ca, with
an empty build folder and an empty environment and home folder, repeated them: 27 of 27 steps
passed in 53 minutes (release 1.5's layouts of both levels, SIGNOFF PASS of both with sign-off's
record check passing 20 of 20 figures at each level, the floorplan checks, the equivalence of
both routed levels, the bench over seeds 1 to 20, `late_stop_lag`, `powerup_sim`, the project's
own checks, the per-corner reports, the hand-off views and their read-back). The clone lay
outside the checkout's folder, so sign-off's lock check had nothing to compare there; `signoff
lock` in the checkout passes.

| Target | Limit | osf_quad | osf_top | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS | PASS | `make signoff` |
| Outline | <= 9,180 / 58,400 um2 | 9,160.9 um2 | 58,071.8 um2 | sign-off goals |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +24.3 ps (release 1.4: +25.5) | +39.3 ps (release 1.4: +21.6) | sign-off slack |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +7.1 ps worst (FF) | +6.0 ps worst (FF) | sign-off slack |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +18.7 ps (func SS, a queue's head register to another queue's memory), hold +10.0 ps (FF); PIPE inputs through the port band +95.4 ps setup, +31.7 ps hold | `flat_timing` |
| Hold buffers, SS/TT/FF | <= 8% of cell area | 2.61%; needed alone at SS/TT/FF 0.71/0.75/0.85% | 4.24% (memory 2.53%, scan and shift 1.27%, boundary 0.43%); needed alone 0.06/0.39/1.96% | `make r15-reports` |
| rxq_clk insertion / skew | <= 350 / 80 ps | 238.3 / 46.1 ps at SS (61.3 without credit) | 240.5 / 61.6 ps at SS, read flat | `clock_report` |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 251.1 / 54.8 ps at SS (partition's 255 ps share) | 438.7 / 81.4 ps at SS, 65.4 at TT, 57.4 at FF; without credit 101.2, 78.7 and 67.2 ps | `clock_report` |
| Idle standard-cell power, SS/TT/FF | <= 15% of full load | 11.0%, 9.3%, 9.2% | block (top and four partitions): 13.6% SS, 11.7% TT, 11.6% FF; the top alone 31.3%, 28.8%, 28.7% | `make r15-reports` |
| Hand-off Liberty read back against the level's own timing | no view better by more than 1 ps | pass, inputs within 0.1 ps, outputs 3.3 to 25.2 ps pessimistic | pass, inputs within 1.5 ps, outputs 9.9 to 49.5 ps pessimistic | `liberty_readback` |
| SLVT share | <= 25% of cells | 2.4% | 9.1% | `vt_report` |
| Static IR drop | <= 0.5% / 2.5% | 0.36% | 1.67% | sign-off ir |
| Cells at synthesis | about 25,000 / 14,000 | 26,050 (patched RTL) | 16,297 (own logic) | sign-off size |
| RTL coverage, lines and branches | >= 90% | 98.2% / 96.5% | 98.4% / 96.7% | sign-off coverage |
| Mutants caught | >= 85% | 26 of 30 (86.7%), control 18 of 20 | 29 of 30 (96.7%), control 19 of 20 | sign-off mutants, runs/release_1_5.rst |
| Bench over stimulus seeds 1 to 20, every run | pass | 240 of 240 (both levels in one bench) | | `make regression` |
| Faults of release 1.4 (DR-41 to DR-44) | each test fails on 1.4 and passes | pass; release 1.4 fails each (runs/release_1_5.rst) | | `make regression` |
| Equivalence of the routed level with the patched RTL | proved | proved | proved, partitions as boxes | `equivalence-r15`, `equivalence-r15-top` |
| Scan shift and capture, every chain | pass | pass, 4 chains, 815 ungated registers captured | pass, routed, 16 chains, 4,761 ungated registers captured | `scan_sim` |
| Control outputs known after reset, four-state | pass | pass, RTL and routed | pass, RTL and routed; `rec_valid` and `cfg_ready` 0 from the first reset edge from a random start | `xprop_sim`, `powerup_sim` |

Clock skew is read as the specification states it under Budgets: latest late arrival less
earliest early arrival over every register, latch and memory read clock pin, flat, with the
spread of the path that every sink shares taken back; the figure without that credit stands
beside it, and at SS it is above 100 ps at the top.

Sign-off's DRC deck checks a sample of each die, not all of it: 120 of the top's 598 windows of
10 um and 36 of the partition's 102, so a clean drc covers those windows only. A marker that it
finds is therefore treated as a class and counted over the whole database, as the router's M1
wires at cell pins were (runs/route_top_4.rst); the top routes signals from M2, as the
partition does, and has no router wire on M1.

The memories' views are typical only, so every figure that rests on them (their paths, power
and IR drop) is an estimate. The idle power target is judged for the block as a whole, because
it comes from the probe pod's cooling: the top alone idles at about 30% of its own small full
load, since its clock tree, the input registers of the quad records, the timestamp and the
configuration decoder run while its queues and merge stop (runs/reports.rst).

A hold cell counts as needed at a corner when its worst hold path, read with its level alone,
would miss hold at that corner without the cell's own delay. No flat count with the partitions
was made, so the needed share is a floor, and no cell is shown to be removable.

## Release

Release 1.5 is the current release. It mends four faults of release 1.4 with input that the
documents allow (doc/design_review.rst, DR-41 to DR-44), and is a new layout of both levels.
Every lane boots on the first EIEOS after an exit from electrical idle with `pipe_rx_valid` low,
because the marker interval count now holds through the idle (DR-42). After a release with a
skip the write side sees the lane's fill within the skip and one cycle, because the read side
publishes its position as the sum of two Gray counts that cross separately (DR-43). A restart at
any phase against an SKP leaves the lane descrambling correctly, and no lane folds blocks before
its descrambler has seen an EIEOS or a standard SKP (DR-41). After an EIOS no stream starts
before an EIEOS, and a boot takes only parks at a fill of at most `READ_THRESHOLD` + 1, so exits
in quick succession no longer leave the lanes ever deeper and release joining lanes one interval
early (DR-44). The ports of both levels are unchanged.

The RTL and the testbench of release 1.0 stay as they are, in the lock of the specification, and
make applies the patches of `eco/release_1.1` to `eco/release_1.5` to copies of them in
`build/eco5`. The flow of release 1.0 lays the patched sources out in `build/release_1.5` (`make
LEVEL=osf_top r15-final`), with two changes for this release: the partition's margin between
core and die is one row, so that its outline stays within the frozen 9,180 um2 with the new
pointer count, and the row at the edge of each lane memory's halo is cut, because its rail had
no strap via there (runs/release_1_5.rst). Each fault has a phase of the bench that fails on
release 1.4 and passes on release 1.5, in `eidle`, `reset_rxq` and `rearm`. The configurations
`signoff/osf_quad_r15.toml` and `signoff/osf_top_r15.toml` give SIGNOFF PASS.

Earlier releases: release 1.4 (commit 7788fa7, its last clean `make signoff` at e25b0c4) was a
new layout that mended DR-33 to DR-40, release 1.3 (commit 757782a) a functional ECO of release
1.2's partition and top (DR-29, DR-32), release 1.2 (commit 30ceb59) mended a stall of the common
read on a stop around a lane's release (DR-28), release 1.1 (commit 225c1f3) a released lane's
first run without JOIN (DR-27), and release 1.0 is commit 8d7cbb5. Release 1.4's layout targets
(`r14-TARGET`) and the ECO stages and configurations of releases 1.1 to 1.3 stay in the tree,
outside CI and `make signoff`; the last clean runs of releases 1.0 to 1.3 are those of
runs/release.rst, `make signoff_earlier` for releases 1.0 to 1.2 at commit 1b9f221 and `make
signoff` for release 1.3 at commit 13082b4. Release 1.4 rebuilt at a later commit takes the
partition's flow settings of release 1.5. `make handoff` builds the views of release 1.5 in
`build/handoff/release_1.5`, and the integration notes (doc/integration.rst) list them with the
block's ports, clocks, resets, modes, scan chains and supplies, and what changed in each release.

Closed: every target of the specification at both levels, every item of sign-off, DR-27 to DR-44.
Open, and stated in the integration notes under what is not signed off:

- releases 1.0 to 1.4 keep the faults that later releases mend;
- after a boot the lanes in step stand 5 to 7 words above `READ_THRESHOLD` until the spare read
  duty removes them; in that time a lane 16 words ahead can be dropped once by the park timeout,
  and at the full 20-word lane skew the earliest lane in step can stand up to 3 words above what
  the SKP deletion threshold's budget allows for it (found by reasoning, not run);
- a brief loss of `pipe_rx_valid` that hides a marker of a short interval can make the next
  marker of that kind long, because the interval count holds while `pipe_rx_valid` is 0 (found
  by reasoning, not run);
- the controller has no lane enables, so a boot waits `DESKEW_WINDOW` cycles whenever a lane is
  disabled or lacks lock, and the first runs then start that many words after the marker;
- at marker intervals of 64 words or less no boot happens, and a joining lane is refused while
  markers of its kind come less than 63 common reads apart, by design;
- the sign-off runs of the bench use the default stimulus; `make regression` runs them over
  seeds 1 to 20 and CI over seeds 1 to 3;
- sign-off's DRC deck checks a sample of windows, not the whole die;
- `core_clk` skew meets 100 ps with the credit of the path that every sink shares, and reads
  101.2 ps at SS without it;
- the memories' views are typical only, so their paths, power and IR drop are estimates;
- mutants 7, 13, 15 and 22 of the partition (all draw) and 91 and 98 (control draw) survive,
  each traced to no behaviour at the ports (runs/mutants.rst, runs/seeds.rst and
  runs/release_1_5.rst); the top's mutant 28 (all) and control mutant 98, the release's test
  for a skip past the write pointer in quad 0, survive as their counterparts did in release 1.4;
- 612 flip-flops of the partitions (first synchronizer stages and samplers of held
  configuration) are on no scan chain.

RTL freeze: release 1.0's RTL is frozen at commit 8139aa4 and locked. Releases 1.1 to 1.5
change it only by the patches in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `eco/` | the patches of the RTL and the testbench of releases 1.1 to 1.5, which make applies to copies in `build/eco` to `build/eco5` |
| `designs/` | design descriptions of the partition and of each release's levels for sign-off |
| `sdc/` | constraints of both levels, func and shift by variable |
| `flow/` | one script per stage of the layout flow, settings by level in `flow/config/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | gate-level and power-up benches, and bad inputs of the project's own checks |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the ASAP7 platform of the
OpenROAD flow under `$FLOW_HOME`, Verilator, and the machine's sign-off command `signoff`, which
is the project's sign-off. `build/` may be a link to a folder elsewhere.

The test command is `make ci` (28 steps in 24 minutes on a clean clone of commit 47e7f07 with
an empty environment, alone on the machine, over the 20 minutes aimed at: the bench and mutants
of both levels take 13 of them; release 1.4's run took 19). It
runs on release 1.5: the bench, coverage and mutants of both levels
through `signoff`, every run of the bench over seeds 1 to 3, the power-up bench and its refusal
of release 1.3, the partition's synthesis and placement with the flow check and the floorplan
check and their bad inputs, equivalence of the placed partition with its RTL, the partition's
route to its views and hand-off views with the Liberty read-back and its refusal of bad views,
the power, power breakdown, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, the top's
synthesis and route with its scan simulation, and early sign-off of both placed levels. It ends
with a count of passed and failed steps.

`make signoff` builds release 1.5's layouts from the checkout to GDS (`make LEVEL=osf_top
r15-final`), runs `signoff run` on `osf_quad_r15` and `osf_top_r15`, the partition first, the
floorplan check of both levels, proves the routed partition and the routed top equal to the
patched RTL (`make equivalence-r15 equivalence-r15-top`), runs every run of the bench over seeds
1 to 20 (`make regression`), `make late_stop_lag` and `make powerup_sim`, and the project's own
checks on the layouts: `clock_report`, `hold_report`, `vt_report`, `scan_sim` and `xprop_sim`
of each level, `scan_sim_timed` of the partition, `flat_timing`, `power_block`, `reports`,
`handoff` and the `liberty_readback` of each level, each with `r15-` in front. `make
signoff_earlier` runs releases 1.0 to 1.4 (see Release for the commits of their last clean
runs), and `make signoff SIGNOFF_RELEASES=1.0` signs off one release alone. Each check
prints the database and parasitics that it read and refuses those of another release. The limits
of the own checks are in `scripts/targets.tcl` and in the Makefile; `make report_cases`, `make
power_cases` and `make power_block_cases` show the reports refusing bad inputs.

Release 1.5 alone is built and signed off as follows:

    make LEVEL=osf_top r15-final    # patched sources, the partition's layout and views, then the top
    signoff run signoff/osf_quad_r15.toml
    signoff run signoff/osf_top_r15.toml

`make LEVEL=... r15-TARGET` runs any target of the flow or of the own checks on release 1.5's
sources and layouts (for example `r15-flat_timing`, `r15-reports`, which writes
`build/release_1.5/reports/hold.txt` and `power.txt`). In a working build whose partition
sources changed, `make LEVEL=osf_quad r15-final r15-views` goes first, because the top takes the
partition's views as they stand. `make regression` runs every run of the
bench over stimulus seeds 1 to 20 with one release's RTL and another's bench and model
(`REGRESSION_RTL=1.4 REGRESSION_BENCH=1.5`; `REGRESSION_SEEDS`, `REGRESSION_TESTS`), four runs at
a time. `make handoff` writes the views that chip integration takes for both levels (GDS,
abstract LEF, routed netlist, Liberty, SPEF and plain SDC) into `build/handoff/release_1.5`, as
the document Hand-off views lists them, and `make LEVEL=... r15-liberty_readback` reads each
Liberty view back against its level's routed database.
