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

## Targets and results

Figures are from the run and commit named; "open" means not measured yet.

| Target | Limit | osf_quad | osf_top | Run, commit |
|---|---|---|---|---|
| Sustained throughput (`block_pct`) | 100 | 100 (tested at the top) | 100 | bench `test=workload`, 8139aa4 |
| Output beats while draining (`beat_rate_pct`) | 100 | | 100 | bench `test=stall`, 8139aa4 |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +82.1 ps, placed, ideal clocks | +69.8 ps, placed, ideal clocks | runs/placement.rst, f2f4241 |
| Hold, 10 ps uncertainty, SS/TT/FF, both modes | >= 0 ps | open | open | |
| Hold buffers | <= 8% of cell area | 3.72%, all corners | 5.91% at clock tree, estimate | `make hold_report`, runs/own_reports.rst, 8bbcde5 and f9f056b |
| rxq_clk insertion / skew | <= 350 / 80 ps | 233.5 / 80.9 ps at SS, fails | 253.9 / 85.8 ps at SS, flat at clock tree, estimate, fails | `make clock_report`, runs/own_reports.rst, 8bbcde5 and f9f056b |
| core_clk insertion / skew across levels | <= 590 / 100 ps | 249.6 / 58.0 ps at SS, partition alone (250 ps share) | 350.4 / 142.1 ps at SS, flat at clock tree, estimate, fails | `make clock_report`, runs/own_reports.rst, 8bbcde5 and f9f056b |
| Idle standard-cell power of the block (top and four partitions) | <= 15% of full load | 10.7% SS, 8.8% TT, 8.7% FF, routed | block 12.4% SS, 10.5% TT, 10.3% FF, passes (top alone 25.0% SS, placed, no clock tree) | `make power_block`, runs/power.rst, fbece95 |
| SLVT share | <= 25% of cells | 3.9%, routed | 9.4% at clock tree | `make vt_report`, runs/own_reports.rst, 8bbcde5 and f9f056b |
| Static IR drop | <= 0.5% / 2.5% | open | open | |
| Starting utilization | 54% | 54.0% | | `make check`, f2f4241 |
| Cells at synthesis | about 25,000 / 14,000 | 23,915 | 15,956 (own logic) | `make counts`, d7f13fd |
| RTL coverage, lines and branches | >= 90% | pass | pass | sign-off coverage, 8139aa4 |
| Mutants caught | 26 of 30 | 22 | 24 | sign-off mutants, 8139aa4 |
| Placed netlist equal to RTL | proof | pass | | `make eqcheck-placed`, 6d5aae6 |
| Scan shift and capture, every chain | pass | pass, 4 chains of 1,624 to 1,625, routed | pass, 16 chains of 1,909 to 1,910, placed | runs/gate_sims.rst, 5dab9b6 |
| Scan shift with routed delays, FF corner | pass | pass, no timing check fired | open | runs/gate_sims.rst, 5dab9b6 |
| Control outputs known after reset, four-state | pass | pass, RTL and routed | pass, RTL and placed | runs/gate_sims.rst, 5dab9b6 |

Closed: the RTL and bench of both levels, constraints of both modes, the flow through detailed
placement with scan, early sign-off of constraints, the partition's idle power. Open: clock trees,
hold, routing, GDS and the full sign-off of both levels, the mutant bar and the top's idle power,
each listed in `signoff/pending`.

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

The test command is `make ci`. It runs the bench, coverage and mutants of both levels through
`signoff`, the partition's synthesis and placement with the flow check and the floorplan check
(each also refused on a bad input from `tests/cases/`), equivalence of the placed partition with
its RTL, early sign-off of the constraints of both levels, and the power report's refusal of two
bad activity inputs (`make power_cases`), and ends with a count of passed and failed steps.

Other targets: `make synth-quad synth-top counts`, `make LEVEL=osf_quad place views picture
check`, `make osf_top` (partition, its views, then the top), `make sim TEST=workload`, and `make
LEVEL=osf_quad power_report` (idle against full-load power at SS, TT and FF, from the bench's
`idle` and `workload` runs).
`make LEVEL=osf_quad scan_sim xprop_sim` runs the gate-level scan shift and capture simulation
and the four-state reset simulation of a level, each followed by the bad inputs in `tests/cases`
that it must refuse. At the top they take the routed netlist once there is one, and the placed
netlist until then. `make LEVEL=osf_quad scan_sim_timed` runs the scan simulation of the routed
partition with its delays at the fast corner in shift.

The targets that sign-off does not measure are judged from a level's final database by `make
LEVEL=... clock_report hold_report vt_report`, and across the hierarchy by `make flat_timing`,
which reads the SPEF that the final stage writes. Their limits are in `scripts/targets.tcl`,
and `make report_cases` shows each of them refusing a bad input.
