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
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +82.1 ps, placed, ideal clocks | +19.0 ps func, routed | sign-off slack, runs/route_top.rst, 7173fcc |
| Hold, 10 ps uncertainty, SS/TT/FF, both modes | >= 0 ps | open | +19.9/+12.1/+7.7 ps, func and shift | sign-off slack, runs/route_top.rst, 7173fcc |
| Hold buffers | <= 8% of cell area | open | 10.8%, routed | runs/route_top.rst, 7173fcc |
| rxq_clk insertion / skew | <= 350 / 80 ps | open | | |
| core_clk insertion / skew across levels | <= 590 / 100 ps | open | 443 / 89 ps at SS, routed, flow's measure | runs/route_top.rst, 7173fcc |
| Idle standard-cell power | <= 15% of full load | open | open | |
| SLVT share | <= 25% of cells | 4.3%, placed | 6.3%, placed | runs/placement.rst, f2f4241 |
| Static IR drop | <= 0.5% / 2.5% | open | open | |
| Starting utilization | 54% | 54.0% | | `make check`, f2f4241 |
| Cells at synthesis | about 25,000 / 14,000 | 23,915 | 15,956 (own logic) | `make counts`, d7f13fd |
| RTL coverage, lines and branches | >= 90% | pass | pass | sign-off coverage, 8139aa4 |
| Mutants caught | 26 of 30 | 22 | 24 | sign-off mutants, 8139aa4 |
| Placed netlist equal to RTL | proof | pass | | `make eqcheck-placed`, 6d5aae6 |

Closed: the RTL and bench of both levels, constraints of both modes, the flow through detailed
placement with scan, early sign-off of constraints, and the top routed to GDS with setup and hold
met in both modes. Open: the full sign-off of both levels, the electrical check at the top, the
top's hold-buffer share, and the mutant bar, each listed in `signoff/pending` or in
`runs/route_top.rst`.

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
its RTL, and early sign-off of the constraints of both levels, and ends with a count of passed
and failed steps.

Other targets: `make synth-quad synth-top counts`, `make LEVEL=osf_quad place views picture
check`, `make osf_top` (partition, its views, then the top), and `make sim TEST=workload`.
