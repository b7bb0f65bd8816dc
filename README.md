# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. Both levels pass sign-off
(`make signoff`, figures below), and this is release 1.6 of the block (see Release).

![Routed top of release 1.6 with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... r16-routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are those of release 1.6 in the working build of commit ef42b4d: both levels laid out by
`make LEVEL=osf_quad r16-final r16-views` and `make LEVEL=osf_top r16-final r16-views`, `signoff
run --record` of each level, and the project's own checks with `r16-` in front.
runs/release_1_6.rst records the release. `make signoff` has not been run on a clean clone of
release 1.6: its steps ran one by one on the working build, whose stages built release 1.6's
layouts from their patched sources. `make ci` on a clean clone of commit ef42b4d, with an empty
environment and home folder, passed 28 of 28 steps in 27 minutes while the top's sign-off ran
beside it. Sign-off's lock check compares the checkout with the specification's lock; `signoff
lock` in the checkout passes.

| Target | Limit | osf_quad | osf_top | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS | PASS | `signoff run --record` |
| Outline | <= 9,180 / 58,400 um2 | 9,160.9 um2 | 58,071.8 um2 | sign-off goals |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +25.5 ps (release 1.5: +24.3) | +31.5 ps (release 1.5: +39.3) | sign-off slack |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +9.6 ps worst (FF) | +8.3 ps worst (FF) | sign-off slack |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +21.9 ps (func SS, `rec_ready` to the decoder's `cfg_ready`), hold +10.0 ps (FF); PIPE inputs through the port band +123.9 ps setup, +37.6 ps hold | `flat_timing` |
| Hold buffers, SS/TT/FF | <= 8% of cell area | 2.57%; needed alone at SS/TT/FF 0.79/0.78/0.73% | 3.56% (memory 1.76%, scan and shift 1.33%, boundary 0.47%); needed alone 0.12/0.38/1.38% | `make r16-reports` |
| rxq_clk insertion / skew | <= 350 / 80 ps | 238.3 / 39.4 ps at SS (54.6 without credit) | 240.2 / 54.8 ps at SS, read flat | `clock_report` |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 270.6 / 67.5 ps at SS (partition's 275 ps share) | 453.1 / 91.4 ps at SS, 70.1 at TT, 60.0 at FF; without credit 113.6, 85.2 and 71.2 ps | `clock_report` |
| Idle standard-cell power, SS/TT/FF | <= 15% of full load | 11.0%, 9.2%, 9.1% | block (top and four partitions): 13.7% SS, 11.7% TT, 11.6% FF; the top alone 32.6%, 29.5%, 29.4% | `make r16-reports` |
| Hand-off Liberty read back against the level's own timing | no view better by more than 1 ps | pass, inputs within 0.1 ps, outputs 3.3 to 21.0 ps pessimistic | pass, inputs within 0.8 ps, outputs 16.9 to 57.2 ps pessimistic | `liberty_readback` |
| SLVT share | <= 25% of cells | 2.4% | 13.3% | `vt_report` |
| Static IR drop | <= 0.5% / 2.5% | 0.36% | 1.67% | sign-off ir |
| Cells at synthesis | about 25,000 / 14,000 | 26,081 (patched RTL) | 16,126 (own logic) | sign-off size |
| RTL coverage, lines and branches | >= 90% | 98.2% / 96.6% | 98.4% / 96.8% | sign-off coverage |
| Mutants caught | >= 85% | 26 of 30 (86.7%), control 18 of 20 | 29 of 30 (96.7%), control 17 of 20 | sign-off mutants, runs/release_1_6.rst |
| Bench over stimulus seeds 1 to 20, every run | pass | 240 of 240 (both levels in one bench) | | `make regression` |
| Faults of release 1.5 (DR-45 to DR-48) | each test fails on 1.5 and passes | pass; release 1.5 fails each (runs/release_1_6.rst) | | `make regression` |
| Equivalence of the routed level with the patched RTL | proved | proved | proved, partitions as boxes | `equivalence-r16`, `equivalence-r16-top` |
| Scan shift and capture, every chain | pass | pass, 4 chains, 816 ungated registers captured | pass, routed, 16 chains, 4,765 ungated registers captured | `scan_sim` |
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

Release 1.6 is the current release. It mends three faults of release 1.5 with input that the
documents allow, and a fourth that the first mend uncovered (doc/design_review.rst, DR-45 to
DR-48), and is a new layout of both levels. Every exit from electrical idle that an EIOS
announced boots every lane on its first EIEOS marker, however soon the EIOS followed the last
EIEOS, with noise passed on in the idle, and at the 20-word minimum idle with the full 20-word
lane skew (DR-45). With no lane in step the lanes seek at a lower fill and the boot starts the
common read on its release, so the boot leaves the lanes in step 0 to 3 words above
`READ_THRESHOLD` instead of 5 to 7, and no lane in step deletes an SKP word (DR-46). A marker
that a lane misses (a corrupt block, or `pipe_rx_valid` low for it) restarts its marker interval
count, so no boot releases lanes parked on different markers (DR-47). A draining lane keeps to
the common read, so the last blocks of a stream carry one timestamp on every lane (DR-48). The
partition has one new input port, `dsk_boot`; the top's ports are unchanged.

The RTL and the testbench of release 1.0 stay as they are, in the lock of the specification, and
make applies the patches of `eco/release_1.1` to `eco/release_1.6` to copies of them in
`build/eco6`. The flow of release 1.0 lays the patched sources out in `build/release_1.6` (`make
LEVEL=osf_top r16-final`), with one change for this release: the partition's margin between
core and die is three sites at the sides and one row above and below, on the site and row grid,
so that its outline stays within the frozen 9,180 um2 with the new logic (runs/release_1_6.rst).
The partition's share of the 590 ps of `core_clk` insertion is now 275 ps, the top's 315 ps.
Each fault has a phase of the bench that fails on release 1.5 and passes on release 1.6, in
`eidle`, `rearm` and `deskew`. The configurations `signoff/osf_quad_r16.toml` and
`signoff/osf_top_r16.toml` give SIGNOFF PASS.

Earlier releases: release 1.5 (commit 6c6ec7c, its last clean `make signoff` at 1cf41ca) and
release 1.4 (commit 7788fa7, its last clean `make signoff` at e25b0c4) were new layouts that
mended DR-41 to DR-44 and DR-33 to DR-40, release 1.3 (commit 757782a) a functional ECO of
release 1.2's partition and top (DR-29, DR-32), release 1.2 (commit 30ceb59) mended a stall of
the common read on a stop around a lane's release (DR-28), release 1.1 (commit 225c1f3) a
released lane's first run without JOIN (DR-27), and release 1.0 is commit 8d7cbb5. The layout
targets of releases 1.4 and 1.5 (`r14-TARGET`, `r15-TARGET`) and the ECO stages and
configurations of releases 1.1 to 1.3 stay in the tree, outside CI and `make signoff`; the last
clean runs of releases 1.0 to 1.3 are those of runs/release.rst, `make signoff_earlier` for
releases 1.0 to 1.2 at commit 1b9f221 and `make signoff` for release 1.3 at commit 13082b4.
Releases 1.4 and 1.5 rebuilt at a later commit take the partition's flow settings of release
1.6, so they are rebuilt at their own commits. `make handoff` builds the views of release 1.6 in
`build/handoff/release_1.6`, and the integration notes (doc/integration.rst) list them with the
block's ports, clocks, resets, modes, scan chains and supplies, and what changed in each release.

Closed: every target of the specification at both levels, every item of sign-off, DR-27 to DR-48.
Open, and stated in the integration notes under what is not signed off:

- releases 1.0 to 1.5 keep the faults that later releases mend;
- the boot lag of 0 to 3 words is measured over the bench's boots and bounded by the refusal of
  deep parks; in the boot-lag phase the earliest lane's write side reached a fill of 48, the SKP
  deletion threshold itself, so the deletion budget has no word to spare there;
- after an idle shorter than about 18 words (under the 20-word minimum of the PCIe Base
  Specification) the boot on the exit's first EIEOS marker can be refused, by the clock phases,
  and the lanes then boot at a later marker;
- the controller has no lane enables, so a boot waits `DESKEW_WINDOW` cycles whenever a lane is
  disabled or lacks lock, and the first runs then start that many words after the marker;
- at marker intervals of 64 words or less no boot happens, and a joining lane is refused while
  markers of its kind come less than 63 common reads apart, by design;
- the sign-off runs of the bench use the default stimulus; `make regression` runs them over
  seeds 1 to 20 and CI over seeds 1 to 3;
- sign-off's DRC deck checks a sample of windows, not the whole die;
- `core_clk` skew meets 100 ps with the credit of the path that every sink shares, and reads
  113.6 ps at SS without it;
- the memories' views are typical only, so their paths, power and IR drop are estimates;
- mutants 7, 13, 15 and 22 of the partition (all draw) and its control mutants 97 and 100
  survive, as do the top's mutant 28 and its control mutants 101, 104 and 105; 104 and 105 never
  refuse a boot, which the bench reaches but does not tell apart (runs/release_1_6.rst);
- 612 flip-flops of the partitions (first synchronizer stages and samplers of held
  configuration) are on no scan chain.

RTL freeze: release 1.0's RTL is frozen at commit 8139aa4 and locked. Releases 1.1 to 1.6
change it only by the patches in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `eco/` | the patches of the RTL and the testbench of releases 1.1 to 1.6, which make applies to copies in `build/eco` to `build/eco6` |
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

The test command is `make ci` (28 steps in 27 minutes on a clean clone of commit ef42b4d with
an empty environment, beside a sign-off run, over the 20 minutes aimed at; release 1.5's ran 24
minutes alone on the machine, the bench and mutants of both levels taking 13 of them). It
runs on release 1.6: the bench, coverage and mutants of both levels
through `signoff`, every run of the bench over seeds 1 to 3, the power-up bench and its refusal
of release 1.3, the partition's synthesis and placement with the flow check and the floorplan
check and their bad inputs, equivalence of the placed partition with its RTL, the partition's
route to its views and hand-off views with the Liberty read-back and its refusal of bad views,
the power, power breakdown, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, the top's
synthesis and route with its scan simulation, and early sign-off of both placed levels. It ends
with a count of passed and failed steps.

`make signoff` builds release 1.6's layouts from the checkout to GDS (`make LEVEL=osf_top
r16-final`), runs `signoff run` on `osf_quad_r16` and `osf_top_r16`, the partition first, the
floorplan check of both levels, proves the routed partition and the routed top equal to the
patched RTL (`make equivalence-r16 equivalence-r16-top`), runs every run of the bench over seeds
1 to 20 (`make regression`), `make late_stop_lag` and `make powerup_sim`, and the project's own
checks on the layouts: `clock_report`, `hold_report`, `vt_report`, `scan_sim` and `xprop_sim`
of each level, `scan_sim_timed` of the partition, `flat_timing`, `power_block`, `reports`,
`handoff` and the `liberty_readback` of each level, each with `r16-` in front. `make
signoff_earlier` runs releases 1.0 to 1.5 (see Release for the commits of their last clean
runs), and `make signoff SIGNOFF_RELEASES=1.0` signs off one release alone. Each check
prints the database and parasitics that it read and refuses those of another release. The limits
of the own checks are in `scripts/targets.tcl` and in the Makefile; `make report_cases`, `make
power_cases` and `make power_block_cases` show the reports refusing bad inputs.

Release 1.6 alone is built and signed off as follows:

    make LEVEL=osf_top r16-final    # patched sources, the partition's layout and views, then the top
    signoff run signoff/osf_quad_r16.toml
    signoff run signoff/osf_top_r16.toml

`make LEVEL=... r16-TARGET` runs any target of the flow or of the own checks on release 1.6's
sources and layouts (for example `r16-flat_timing`, `r16-reports`, which writes
`build/release_1.6/reports/hold.txt` and `power.txt`). In a working build whose partition
sources changed, `make LEVEL=osf_quad r16-final r16-views` goes first, because the top takes the
partition's views as they stand. `make regression` runs every run of the
bench over stimulus seeds 1 to 20 with one release's RTL and another's bench and model
(`REGRESSION_RTL=1.5 REGRESSION_BENCH=1.6`; `REGRESSION_SEEDS`, `REGRESSION_TESTS`), four runs at
a time. `make handoff` writes the views that chip integration takes for both levels (GDS,
abstract LEF, routed netlist, Liberty, SPEF and plain SDC) into `build/handoff/release_1.6`, as
the document Hand-off views lists them, and `make LEVEL=... r16-liberty_readback` reads each
Liberty view back against its level's routed database.
