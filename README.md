# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. The design is not signed off.

![Routed top with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are from the run and commit named. The partition's sign-off passes; the top's does not,
so the design is not signed off, and each miss stands in `signoff/pending` with its figure and
cause.

| Target | Limit | osf_quad | osf_top | Run, commit |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS, 28 checks | OPEN, 28 checks pass; drc (two V0.M1.AUX.3 markers) and electrical (592 PIPE ports without a buffer at the top) open | `make signoff`, runs/route_top_3.rst, 8dd3afd |
| Sign-off DRC (`signoff run --only drc`) | no marker | | pass with signal wires from M2: no marker in the 120 of the 598 windows that the deck samples | runs/route_top_4.rst, deae6a5; also run 6 of runs/port_band.rst |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench, 96bcef0 |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench, 96bcef0 |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +31.4 ps | +23.9 ps | `make signoff`, 8dd3afd; top `signoff run --only slack`, runs/clock_top.rst, 205da8c |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +2.6 ps worst (FF) | +7.9 ps worst (FF) | `make signoff`, 8dd3afd; top `signoff run --only slack`, 205da8c |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +7.4 ps (func SS), hold +8.3 ps (FF) | `make flat_timing`, 205da8c |
| Hold buffers | <= 8% of cell area | 3.25% | 3.71% (memory 2.05%, scan 1.43%, boundary 0.17%) | `make hold_report`, 8dd3afd; top 205da8c |
| rxq_clk insertion / skew | <= 350 / 80 ps | 233.5 / 57.4 ps at SS | 234.0 / 57.5 ps at SS, read flat | `make signoff` (`clock_report`), 8dd3afd |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 249.4 / 58.0 ps at SS (partition's 250 ps share) | 436.4 / 93.5 ps at SS (77.3 at TT, 68.0 at FF) | `make signoff` (`clock_report`), 8dd3afd; top `make clock_report`, runs/clock_top.rst, 205da8c |
| Idle standard-cell power | <= 15% of full load | 10.7% SS, 8.8% TT, 8.7% FF (96bcef0) | block (top and four partitions): 13.6% SS, 11.5% TT, 11.4% FF | `make power_block`, runs/power.rst, 8dd3afd |
| SLVT share | <= 25% of cells | 3.4% | 9.6% | `make vt_report`, 8dd3afd |
| Static IR drop | <= 0.5% / 2.5% | 0.44% | 1.66% (VSS; VDD 1.41%) | sign-off ir, 8dd3afd; top `signoff run --only power,ir`, 205da8c |
| Starting utilization | 54% | 54.0% | 40% (planned for the top) | `make check`, 96bcef0 |
| Cells at synthesis | about 25,000 / 14,000 | 23,911 | 15,941 (own logic) | sign-off size, 8dd3afd |
| RTL coverage, lines and branches | >= 90% | 97.4% / 95.4% | 97.8% / 95.9% | sign-off coverage, 8dd3afd |
| Mutants caught | >= 85% | 26 of 30 | 28 of 30 | sign-off mutants, 8dd3afd |
| Scan shift and capture, every chain | pass | pass, 4 chains of 1,624 to 1,625 | pass, routed, 16 chains of 1,909 to 1,910, 4,505 ungated registers captured | `make scan_sim`, runs/gate_sims.rst, 8dd3afd |
| Control outputs known after reset, four-state | pass | pass, RTL and routed | pass, RTL and routed | `make xprop_sim`, runs/gate_sims.rst, 8dd3afd |

Sign-off's DRC deck checks a sample of each die, not all of it: 120 of the top's 598 windows of
10 um and 36 of the partition's 102, so a clean drc covers those windows only. A marker that it
finds is therefore treated as a class and counted over the whole database, as the router's M1
wires at cell pins were (runs/route_top_4.rst).

The memories' views are typical only, so every figure that rests on them (their paths, power
and IR drop) is an estimate. The idle power target is judged for the block as a whole, because
it comes from the probe pod's cooling: the top alone idles at 33% of its own small full load,
since the timestamp, the configuration decoder and the free clock root run while its queues and
merge stop (runs/power.rst).

RTL freeze: the RTL is frozen at commit 8139aa4, the last commit that changed `rtl/`. A later
change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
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

The test command is `make ci` (about 13 minutes on six cores). It runs the bench, coverage and
mutants of both levels through `signoff`, the partition's synthesis and placement with the flow
check and the floorplan check, equivalence of the placed partition with its RTL, the partition's
route to its views, the power, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, and early
sign-off of the constraints of both levels, and ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on `osf_quad`
and then on `osf_top`, and then the project's own checks: `clock_report`, `hold_report`,
`vt_report`, `scan_sim` and `xprop_sim` of each level, `scan_sim_timed` of the partition,
`power_block` and `flat_timing`. Their limits are in `scripts/targets.tcl` and in the
Makefile; `make report_cases`, `make power_cases` and `make power_block_cases` show the reports
refusing bad inputs.

Other targets: `make synth-quad synth-top counts`, `make LEVEL=osf_quad place views picture
check`, `make LEVEL=osf_top final` (the partition's views first, then the top), `make sim
TEST=workload`, and `make LEVEL=... power_report` for one level's idle and full-load power.
