# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. Both levels pass sign-off
(`make signoff`, figures below), and this is release 1.4 of the block (see Release).

![Routed top of release 1.4 with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... r14-routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are those of release 1.4, from `make signoff` on a clean clone of commit e25b0c4 with an
empty build folder and an empty home folder (release 1.4's layouts of both levels, their
sign-off, the equivalence of both routed levels, the bench over seeds, the project's own checks,
the per-corner reports and the hand-off views): 27 of 27 steps passed in 53 minutes.
Sign-off's record check found every figure of runs/signoff.csv repeated at both levels. The clone
lay outside the checkout's folder, so sign-off's lock check had nothing to compare there;
`signoff lock` in the checkout passes, and `signoff run --release` of both levels on the
working build's layouts, which equal the clean run's, gave SIGNOFF PASS with the lock and record
checks. runs/release_1_4.rst records the release.

| Target | Limit | osf_quad | osf_top | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS, also with `--release` | PASS, also with `--release` | `make signoff`, `signoff run --release` |
| Outline | <= 9,180 / 58,400 um2 | 9,131 um2 | 57,934 um2 | sign-off goals |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +25.5 ps (release 1.3: +17.4) | +21.6 ps (release 1.3: +23.7) | sign-off slack |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +3.1 ps worst (FF, the `dsk_skip` input register) | +8.1 ps worst (FF) | sign-off slack |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +6.3 ps (func SS, the deskew controller), hold +10.1 ps (FF); PIPE inputs through the port band +162.7 ps setup, +35.4 ps hold | `flat_timing` |
| Hold buffers, SS/TT/FF | <= 8% of cell area | 3.00%; needed alone at SS/TT/FF 0.72/0.82/0.94% | 5.03% (boundary 1.86%, scan and shift 1.68%, memory 1.47%); needed alone 0.07/0.14/1.17% | `make r14-reports` |
| rxq_clk insertion / skew | <= 350 / 80 ps | 228.4 / 35.5 ps at SS (50.8 without credit) | 230.7 / 51.0 ps at SS, read flat | `clock_report` |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 247.6 / 53.1 ps at SS (partition's 250 ps share) | 443.8 / 91.5 ps at SS, 71.6 at TT, 60.7 at FF; without credit 114.4, 87.1 and 72.3 ps | `clock_report` |
| Idle standard-cell power, SS/TT/FF | <= 15% of full load | 10.4%, 8.7%, 8.6% | block (top and four partitions): 13.1% SS, 11.2% TT, 11.1% FF; the top alone 31.7%, 29.2%, 29.1% | `make r14-reports` |
| Hand-off Liberty read back against the level's own timing | no view better by more than 1 ps | pass, inputs within 0.1 ps, outputs 3 to 20 ps pessimistic | pass, inputs within 1.2 ps, outputs 16 to 32 ps pessimistic | `liberty_readback` |
| SLVT share | <= 25% of cells | 2.2% | 8.1% | `vt_report` |
| Static IR drop | <= 0.5% / 2.5% | 0.37% | 1.66% | sign-off ir |
| Cells at synthesis | about 25,000 / 14,000 | 25,690 (patched RTL) | 16,297 (own logic) | sign-off size |
| RTL coverage, lines and branches | >= 90% | 98.1% / 96.3% | 98.3% / 96.6% | sign-off coverage |
| Mutants caught | >= 85% | 26 of 30 (86.7%), control 19 of 20 | 29 of 30 (96.7%), control 19 of 20 | sign-off mutants, runs/release_1_4.rst |
| Bench over stimulus seeds 1 to 20, every run | pass | 240 of 240 (both levels in one bench) | | `make regression` |
| Faults of release 1.3 (DR-34 to DR-40) | each test fails on 1.3 and passes | pass; release 1.3 fails each (runs/release_1_4.rst) | | `make regression`, `late_stop_lag`, `powerup_sim` |
| Equivalence of the routed level with the patched RTL | proved | proved | proved, partitions as boxes | `equivalence-r14`, `equivalence-r14-top` |
| Scan shift and capture, every chain | pass | pass, 4 chains, 759 ungated registers captured | pass, routed, 16 chains, 4,537 ungated registers captured | `scan_sim` |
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

Release 1.4 is the current release. It mends seven faults of release 1.3 with input that the
documents allow (doc/design_review.rst, DR-34 to DR-40), and is a new layout of both levels
rather than an ECO. A quad or lane that rejoins 16 to 20 words behind the lanes in step no
longer underflows and joins at its first marker, and a stop that follows such a release no
longer leaves the read pointer past the stop entry (DR-34, which also closes DR-33): the read
pointer never passes the write pointer, the part of a skip beyond it is owed and discarded as it
arrives, and a release may follow its window by 32 reads. A boot on the window timeout gives
its lanes one skip, so the lanes in step no longer stand `DESKEW_WINDOW` words deep (DR-35). A
lane dropped by its park timeout seeks on from `READ_THRESHOLD` (DR-36). A stream that starts
after an EIOS while `pipe_rx_valid` stays 1 is captured, with markers held off until an EIEOS
(DR-37). A boot is made only from parks on markers at least 64 words after the last of their kind,
so no lanes are released on different markers at short intervals (DR-38). `rec_valid` is 0 from
the first edge of a core reset (DR-39), and `WORD_DROPS` no longer counts words that stood in
the lane pipeline before the rxq gate closed (DR-40). The partition gains one output bus,
`dsk_parked_boot[3:0]`; the top's ports are unchanged.

The RTL and the testbench of release 1.0 stay as they are, in the lock of the specification, and
make applies the patches of `eco/release_1.1` to `eco/release_1.4` to copies of them in
`build/eco4`. The flow of release 1.0 lays the patched sources out in `build/release_1.4` (`make
LEVEL=osf_top r14-final`), with two changes: the partition's margin between core and die is two
rows, so that its outline stays within the frozen 9,180 um2, and the top's test clock buffer is
kept from later repair (runs/release_1_4.rst). Each fault has a test that fails on release 1.3
and passes on release 1.4: bench phases in `training`, `eidle`, `reset_rxq`, `rearm` and
`deskew`, `make late_stop_lag`, and `make powerup_sim` with its own bench
(`tests/gate/powerup_top_tb.sv`), since the main bench may not set the design's power-up state.
The configurations `signoff/osf_quad_r14.toml` and `signoff/osf_top_r14.toml` give SIGNOFF PASS.

Earlier releases: release 1.3 (commit 757782a) was a functional ECO of release 1.2's partition
and top (DR-29, DR-32), release 1.2 (commit 30ceb59) mended a stall of the common read on a stop
around a lane's release (DR-28), release 1.1 (commit 225c1f3) a released lane's first run
without JOIN (DR-27), and release 1.0 is commit 8d7cbb5. Their ECO stages and configurations stay
in the tree, outside CI and `make signoff`; their last clean runs are those of runs/release.rst,
`make signoff_earlier` for releases 1.0 to 1.2 at commit 1b9f221 and `make signoff` for release
1.3 at commit 13082b4. `make handoff` builds the views of release 1.4 in
`build/handoff/release_1.4`, and the integration notes (doc/integration.rst) list them with the
block's ports, clocks, resets, modes, scan chains and supplies, and what changed in each release.

Closed: every target of the specification at both levels, every item of sign-off, DR-27 to DR-40.
Open, and stated in the integration notes under what is not signed off:

- releases 1.0 to 1.3 keep the faults that later releases mend;
- a restart that ends while the first word of an SKP lies between the descrambler and the write
  side leaves the lane descrambling wrongly until its next SKP (DR-41, seen once, untested);
- after an EIOS exit a boot can start its latest lane a few words above `READ_THRESHOLD`, so a
  lane that joins with a lead near 20 words at a marker interval of 63 to about 68 reads could be
  released one interval early until the spare read duty removes them; no run reaches it, and no
  interval that the PCIe Base Specification allows lies there;
- the controller has no lane enables, so a boot waits `DESKEW_WINDOW` cycles whenever a lane is
  disabled or lacks lock, and the first runs then start that many words after the marker;
- at marker intervals of 64 words or less no boot happens, and a joining lane is refused while
  markers of its kind come less than 63 common reads apart, by design;
- the sign-off runs of the bench use the default stimulus; `make regression` runs them over
  seeds 1 to 20 and CI over seeds 1 to 3;
- the twelve bench runs took 35.1 and 33.1 s together in sign-off's Verilator runs of the clean run,
  against the 40 s of the specification's bench rule;
- sign-off's DRC deck checks a sample of windows, not the whole die;
- `core_clk` skew meets 100 ps with the credit of the path that every sink shares, and reads
  114.4 ps at SS without it;
- the memories' views are typical only, so their paths, power and IR drop are estimates;
- mutants 7, 13, 15, 21 and 90 of the partition and 27 of the top survive, each traced to no
  behaviour at the ports in runs/mutants.rst and runs/seeds.rst; the top's control mutant 99,
  in the new release logic of quad 0's lane 2, survives because the bench reaches it there only
  through an RTL assertion, which sign-off's runs of the bench do not evaluate (runs/release_1_4.rst);
- 500 flip-flops of the partitions (first synchronizer stages and samplers of held
  configuration) are on no scan chain.

RTL freeze: release 1.0's RTL is frozen at commit 8139aa4 and locked. Releases 1.1 to 1.4
change it only by the patches in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `eco/` | the patches of the RTL and the testbench of releases 1.1 to 1.4, which make applies to copies in `build/eco` to `build/eco4` |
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

The test command is `make ci` (28 steps in 19 minutes in the last clean run, of commit
4292c00, with an empty environment, alone on the machine; within the 20 minutes aimed at). It
runs on release 1.4: the bench, coverage and mutants of both levels
through `signoff`, every run of the bench over seeds 1 to 3, the power-up bench and its refusal
of release 1.3, the partition's synthesis and placement with the flow check and the floorplan
check and their bad inputs, equivalence of the placed partition with its RTL, the partition's
route to its views and hand-off views with the Liberty read-back and its refusal of bad views,
the power, power breakdown, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, the top's
synthesis and route with its scan simulation, and early sign-off of both placed levels. It ends
with a count of passed and failed steps.

`make signoff` builds release 1.4's layouts from the checkout to GDS (`make LEVEL=osf_top
r14-final`), runs `signoff run` on `osf_quad_r14` and `osf_top_r14`, the partition first, the
floorplan check of both levels, proves the routed partition and the routed top equal to the
patched RTL (`make equivalence-r14 equivalence-r14-top`), runs every run of the bench over seeds
1 to 20 (`make regression`), `make late_stop_lag` and `make powerup_sim`, and the project's own
checks on the layouts: `clock_report`, `hold_report`, `vt_report`, `scan_sim` and `xprop_sim`
of each level, `scan_sim_timed` of the partition, `flat_timing`, `power_block`, `reports`,
`handoff` and the `liberty_readback` of each level, each with `r14-` in front. `make
signoff_earlier` runs the ECO chain of releases 1.0 to 1.3 (see Release for the commits of its
last clean runs), and `make signoff SIGNOFF_RELEASES=1.0` signs off one release alone. Each check
prints the database and parasitics that it read and refuses those of another release. The limits
of the own checks are in `scripts/targets.tcl` and in the Makefile; `make report_cases`, `make
power_cases` and `make power_block_cases` show the reports refusing bad inputs.

Release 1.4 alone is built and signed off as follows:

    make LEVEL=osf_top r14-final    # patched sources, the partition's layout and views, then the top
    signoff run signoff/osf_quad_r14.toml
    signoff run signoff/osf_top_r14.toml

`make LEVEL=... r14-TARGET` runs any target of the flow or of the own checks on release 1.4's
sources and layouts (for example `r14-flat_timing`, `r14-reports`, which writes
`build/release_1.4/reports/hold.txt` and `power.txt`). `make regression` runs every run of the
bench over stimulus seeds 1 to 20 with one release's RTL and another's bench and model
(`REGRESSION_RTL=1.3 REGRESSION_BENCH=1.4`; `REGRESSION_SEEDS`, `REGRESSION_TESTS`), four runs at
a time. `make handoff` writes the views that chip integration takes for both levels (GDS,
abstract LEF, routed netlist, Liberty, SPEF and plain SDC) into `build/handoff/release_1.4`, as
the document Hand-off views lists them, and `make LEVEL=... r14-liberty_readback` reads each
Liberty view back against its level's routed database.
