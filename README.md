# Shapinsay-OSF

Shapinsay-OSF is the ordered-set folder of a PCIe 5.0 x16 protocol analyzer, in ASAP7 at a
1.0 GHz core clock. It takes PIPE receive data of 16 lanes (32 bits per lane per cycle, from four
SerDes quads), descrambles and classifies every 128b/130b block, crosses each lane into the core
clock through an elastic and deskew buffer, reads the lanes in step, folds runs of identical
ordered sets and idle blocks into records of type, count and start timestamp, and merges them into
one 576-bit beat per cycle. It is built as two levels: `osf_quad`, a hardened partition with four
lane memories that is placed four times, and `osf_top`, with the deskew controller, the timestamp,
twelve queue memories, the merge and the configuration decoder. Both levels pass sign-off
(`make signoff`, figures below), and this is release 1.1 of the block (see Release).

![Routed top with its four partitions](doc/images/osf_top_routed.png)

The routed partition alone is in `doc/images/osf_quad_routed.png`; both pictures come from
`make LEVEL=... routed_picture`, reduced to 640 pixels in 64 colours.

## Targets and results

Figures are those of release 1.1, from `make signoff` on a clean checkout of commit b58ce67
(release 1.0's layouts, sign-off and own checks, then release 1.1's ECO, its sign-off at both
levels, the project's own checks on its layouts, the per-corner reports and the hand-off views);
runs/release.rst holds its summary. The same run gave release 1.0 the same figures but for the
partition's cells at synthesis (23,911) and its control mutants (20 of 20). Sign-off's record
check found every figure of runs/signoff.csv repeated at all four configurations.

| Target | Limit | osf_quad | osf_top | Run |
|---|---|---|---|---|
| Sign-off (`signoff run`, every check) | SIGNOFF PASS | PASS, also with `--release` | PASS, also with `--release` | `make signoff`, `signoff run --release`, runs/release.rst |
| Outline | <= 9,180 / 58,400 um2 | 9,131 um2 | 57,934 um2 | sign-off goals |
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | sign-off bench |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | sign-off bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +30.8 ps | +25.7 ps | sign-off slack |
| Hold, 10 ps uncertainty, SS/TT/FF, func and shift | >= 0 ps | +9.6 ps worst (FF) | +6.9 ps worst (FF) | sign-off slack |
| Flat timing of the top with its partitions, SS/TT/FF, func and shift | >= 0 ps | | pass: setup +16.9 ps (func SS), hold +10.0 ps (FF); PIPE inputs through the port band +100.3 ps setup, +13.3 ps hold | `flat_timing` |
| Hold buffers, SS/TT/FF | <= 8% of cell area | 3.16%; needed alone at SS/TT/FF 0.81/0.70/0.78% | 7.63% (boundary 3.77%, memory 2.24%, scan 1.61%); needed alone 0.09/0.34/1.63% | `make reports`, runs/reports.rst |
| rxq_clk insertion / skew | <= 350 / 80 ps | 228.2 / 39.3 ps at SS (54.5 without credit) | 229.9 / 54.7 ps at SS, read flat | `clock_report` |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 246.2 / 52.7 ps at SS (partition's 250 ps share) | 479.6 / 89.5 ps at SS, 67.6 at TT, 56.2 at FF; without credit 112.4, 83.3 and 68.0 ps | `clock_report` |
| Idle standard-cell power, SS/TT/FF | <= 15% of full load | 10.5%, 8.8%, 8.6% | block (top and four partitions): 13.2% SS, 11.3% TT, 11.2% FF; the top alone 31.6%, 29.5%, 29.4% | `make reports`, runs/reports.rst |
| Hand-off Liberty read back against the level's own timing | no view better by more than 1 ps | pass, inputs within 0.1 ps, outputs 3 to 25 ps pessimistic | pass, inputs within 1.4 ps, outputs 18 to 38 ps pessimistic | `liberty_readback`, runs/handoff.rst |
| SLVT share | <= 25% of cells | 2.8% | 6.7% | `vt_report` |
| Static IR drop | <= 0.5% / 2.5% | 0.35% | 1.65% | sign-off ir |
| Cells at synthesis | about 25,000 / 14,000 | 23,958 (patched RTL) | 15,941 (own logic) | sign-off size |
| RTL coverage, lines and branches | >= 90% | 97.7% / 95.7% | 98.0% / 96.1% | sign-off coverage |
| Mutants caught | >= 85% | 26 of 30 (86.7%), control 19 of 20 | 28 of 30 (93.3%), control 20 of 20 | sign-off mutants, runs/mutants.rst |
| Scan shift and capture, every chain | pass | pass, 4 chains, 755 ungated registers captured | pass, routed, 16 chains, 4,505 ungated registers captured | `scan_sim`, runs/gate_sims.rst |
| Control outputs known after reset, four-state | pass | pass, RTL and routed | pass, RTL and routed | `xprop_sim`, runs/gate_sims.rst |

Clock skew is read as the specification states it under Budgets: latest late arrival less
earliest early arrival over every register, latch and memory read clock pin, flat, with the
spread of the path that every sink shares taken back; the figure without that credit stands
beside it, and at SS it is above 100 ps at the top. The top's hold cells stand at 7.63% of its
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

Release 1.1 is the current release. It is a functional ECO of release 1.0's routed partition
that gives a released lane whose stream stops before its first common read the JOIN flag on its
first run, as the specification asks (doc/design_review.rst, DR-27; runs/eco_join.rst). The RTL
and the testbench of release 1.0 stay as they are, in the lock of the specification, and make
applies the patches of `eco/` to copies of them. The ECO adds 20 cells in free sites of the
partition, moves, resizes and removes none, keeps its ports, pins, outline and clock tree, and
leaves the top's own layout as it was. Its configurations `signoff/osf_quad_eco.toml` and
`signoff/osf_top_eco.toml` gave SIGNOFF PASS in `make signoff` on a clean checkout of commit
b58ce67 in the working folder, where their lock checks passed, and again with `--release` on the
same layouts (runs/release.rst, runs/eco_join.rst).
The layout pictures above are those of release 1.0, which the 20 cells do not change at that
scale.

Release 1.0 is commit 8d7cbb5. Its figures are in runs/release.rst, from `make signoff` on a
clean checkout of commit 3193d99, and `make signoff` still rebuilds and signs it off beside
release 1.1. Its checkout stood outside the working folder, where sign-off finds no lock of the
specification's limits, so its lock check was not applicable there; `signoff lock` on the same
commit gave LOCK PASS. `make handoff` builds the views of both releases, release 1.1's in
`build/handoff/release_1.1`, and the integration notes (doc/integration.rst) list them with the
block's ports, clocks, resets, modes, scan chains and supplies, and what changed in release 1.1.

Closed: every target of the specification at both levels in both releases, as the table gives
them for release 1.1, every item of sign-off, and in release 1.1 the missing JOIN of a drained
first run. Open, and stated in the integration notes under what is not signed off:

- a parked lane whose write side stops a few cycles before its release can stay counted in step,
  which stops the common read until the other lanes' buffers overflow; a bench probe of both
  releases found it (DR-28), the testbench has no run for it, and no release mends it yet;
- release 1.0 still emits a released lane's first run without JOIN when the lane's stream stops
  before its first common read;
- sign-off's DRC deck checks a sample of windows, not the whole die (below);
- `core_clk` skew meets 100 ps with the credit of the path that every sink shares, and reads
  112.4 ps at SS without it;
- the top's hold cells stand at 7.63% against 8%;
- the memories' views are typical only, so their paths, power and IR drop are estimates;
- in release 1.1 four mutants of the partition's draw, its control mutant 90 on the patched
  line and two mutants of the top survive, each traced to no behaviour at the ports
  (runs/mutants.rst);
- a drain that ends before any block was not reached at the ports, so the bench does not cover
  that branch of the fix (runs/eco_join.rst);
- the top's frozen table compares its routed netlist only, because sign-off refuses a start that
  equals the final layout; `make eco_top_unchanged` shows the top's DEF, netlist and SPEF equal
  to release 1.0's;
- 500 flip-flops of the partitions (first synchronizer stages and samplers of held
  configuration) are on no scan chain.

RTL freeze: release 1.0's RTL is frozen at commit 8139aa4 and locked. Release 1.1 changes it
only by `eco/join_drain_rtl.patch`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' simulation models |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `eco/` | release 1.1's patches of the RTL and the testbench, which make applies to copies in `build/eco` |
| `designs/` | design descriptions of the partition and of release 1.1's levels for sign-off |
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

The test command is `make ci` (12 minutes on six cores in the last clean run). It runs the bench, coverage and
mutants of both levels through `signoff`, the partition's synthesis and placement with the flow
check and the floorplan check, equivalence of the placed partition with its RTL, the partition's
route to its views and hand-off views with the Liberty read-back and its refusal of bad views,
the power, power breakdown, clock, hold-cell and Vt reports' refusal of bad inputs, the
partition's gate-level scan and four-state reset simulations with their bad inputs, and early
sign-off of the constraints of both levels. For release 1.1 it runs the bench, coverage and
mutants of the partition's ECO configuration on the patched RTL and bench, the ECO stage on the
routed partition, the equivalence of its netlist with the patched RTL, the refusal of a changed
top, `make eco_release_probe` (where the bench's stops fall after each joining lane's release,
with its refusal of a run that reaches no early stop), and early sign-off of the ECO's layout. It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on `osf_quad`
and then on `osf_top`, and then the project's own checks: `check` (floorplan, port band and scan
plan), `clock_report`, `hold_report`, `vt_report`, `scan_sim` and `xprop_sim` of each level,
`scan_sim_timed` of the partition, `flat_timing`, `power_block`, `reports`, `handoff` and the
`liberty_readback` of each level. It then builds release 1.1 on those layouts (`make eco
eco_synth`), runs `signoff run` on both ECO configurations, proves the ECO's netlist equal to the
patched RTL, shows the top's own files equal to release 1.0's, and runs the same own checks on
the new layouts (`eco-` in front of each target). Their limits are in `scripts/targets.tcl` and in the
Makefile; `make report_cases`, `make power_cases` and `make power_block_cases` show the reports
refusing bad inputs.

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

The top's ECO configuration reads the partition's ECO run, so the partition goes first. Release
1.1's own checks are `make LEVEL=... eco-TARGET` (for example `eco-flat_timing`), and `make
handoff_1.1` writes its views into `build/handoff/release_1.1`.

Other targets: `make synth-quad synth-top counts`, `make LEVEL=osf_quad place views picture
check`, `make LEVEL=osf_top final` (the partition's views first, then the top), `make sim
TEST=workload`, and `make LEVEL=... power_report` for one level's idle and full-load power.

`make handoff` writes the views that chip integration takes for both levels (GDS, abstract LEF,
routed netlist, Liberty, SPEF and plain SDC) into `build/handoff/`, as the document Hand-off
views lists them. `make LEVEL=... liberty_readback` reads each Liberty view back against its
level's routed database, and `make readback_cases` shows it refusing bad views.
