# Surigao-IDE

Surigao-IDE is the CXL IDE re-keying hop engine of one x4 switch port. It
takes 68-byte flits from the upstream link layer, checks and removes the
upstream stream's AES-256-GCM protection and applies that of one of eight
downstream streams, one flit every 7 cycles of a 1.000 ns core clock. It is
built in ASAP7 as eight identical hardened lanes (`ide_lane`, ten register
files each) under one top level (`surigao_ide`).

![Routed lane](doc/images/ide_lane_routed.png)

The picture is the routed lane (`scripts/render_layout.py` on its final
DEF): cells and wires, the ten register files along the south edge and the
twelve M6 stripes reserved for the top hatched. Ports are on the north edge.

## Status

The design is not signed off. The lane is routed to GDS with its abstract
and timing views (`make route-lane`) and `signoff run signoff/ide_lane.toml`
has run on it in every mode at both corners; its open items are in
`signoff/pending` and the run records. The top is synthesized within its
size bar; its floorplan and power grid scripts exist, and its placement,
clock trees, routing and sign-off are the next work. The testbench fails its protocol
run on two RTL faults that the protocol models found, so the mutant check
cannot run and stands open.

## Targets and results

Each figure below comes from the run named in the run records (`runs/`) on
the commit given. Figures that touch the register files rest on their
typical-only timing views and are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| flit throughput (`bench_flit_mbps`) | at least 9,100 MB/s | 9,143 MB/s | 010, 9e9ab57 |
| latency (`bench_latency_cycles`) | at most 39 cycles | 37 cycles | 010, 9e9ab57 |
| testbench runs | all pass | 10 of 11 pass; `protocol` fails on two RTL faults | 009, f05bd48 |
| lane setup slack, SS, routed | met in every mode | +0.018 ns in func and mbist; shift and capture met with the SDC of the next commit (-0.213 ns before) | 010, 9e9ab57 |
| lane hold, FF, routed | met in every mode | +0.006 ns | 010, 9e9ab57 |
| lane IR drop | at most 0.6% per rail | 0.47% (VDD), 0.44% (VSS) | 010, 9e9ab57 |
| lane sign-off | SIGNOFF PASS | 23 checks pass; slack, clocks, crossings fail, gatesim open | 010, 9e9ab57 |
| lane cells | at most 52,000 (planned 26,000) | 46,008 synthesized (41,809 logic), 51,374 routed, `ROUND_UNITS` = 1 | 010, 9e9ab57 |
| lane outline | 2:1 at 48% | 179.712 x 89.856 um, 48.0% at the floorplan | 004, 5b68d40 |
| top cells, lanes aside | synthesis at most 54,000 logic cells | 47,808 logic cells, 54,872 in all | 009, f05bd48 |
| skew, core_clk | at most 100 ps | 82.8 ps (SS), 62.7 ps (FF); port registers 55.7 ps from the mean against 50 | 010, 9e9ab57 |
| skew, each stagger group | at most 100 ps | 18.1 ps or less | 010, 9e9ab57 |
| hold buffers | under 10% of cell area | 3.1% | 010, 9e9ab57 |
| SLVT share | at most 35% | 0% | 010, 9e9ab57 |
| scan chains | at most 400 flops, within a group or through a lockup | 16 chains of 136 to 176 flops, none crossing groups | 010, 9e9ab57 |
| mutants caught | 85% of 30, and 70% of 20 in control logic | lane: 90% and 85%; top: open until the protocol run passes | 010, 9e9ab57 |
| coverage | 90% of lines and branches | lane run: 99.5% and 99.6% | 010, 9e9ab57 |
| top timing, routing, IR, channels | as in the specification | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers |
| `tb/` | top-level testbench, lane and tag-combiner unit benches, register-file models |
| `model/` | Python reference model and the Murphi protocol models |
| `doc/` | specification, interface specification, review table, integration notes |
| `flow/` | constraints, ORFS configurations and the flow's own Tcl stages |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | floorplan, chain and target checks, layout picture |
| `runs/` | run table and run records |
| `tests/cases/` | published AES-256 and GCM vectors |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its slang front end, Verilator, Python 3 and the installed `signoff`
command, which is the project's sign-off. `make model` needs rumur and
installs it from the distribution's packages when it is missing.

## Tests

CI runs the testbench and its mutants, the lane flow through placement and
chain stitching with its floorplan and chain checks, the top's synthesis
and the early sign-off of both levels, in about 20 minutes:

    make test

The reference model's tests run with `python3 -m unittest discover -s model`,
the lane unit bench with `bash tb/lane/run.sh` and the tag-combiner bench
with `bash tb/tag/run.sh`. `make signoff` builds the lane to GDS, runs
`signoff` on it and the project's own checks: the chain trace, which writes
the chain description (`doc/scan_chains_lane.rst`), and the skew,
hold-buffer and SLVT targets (`scripts/check_targets.tcl`). The gate-level
simulations run with `make sim-four-state`, `make sim-scan` and
`make sim-mbist`.
