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
`signoff/pending` and the run records. The top is synthesized; its
floorplan and power grid scripts exist, and its placement, clock trees,
routing and sign-off are the next work. The testbench fails its protocol
run on two RTL faults that the protocol models found, so the mutant check
cannot run and stands open.

## Targets and results

Each figure below comes from the run named in the run records (`runs/`) on
the commit given. Figures that touch the register files rest on their
typical-only timing views and are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| flit throughput (`bench_flit_mbps`) | at least 9,100 MB/s | 9,143 MB/s | 008, 833a694 |
| latency (`bench_latency_cycles`) | at most 39 cycles | 37 cycles | 008, 833a694 |
| testbench runs | all pass | 10 of 11 pass; `protocol` fails on two RTL faults | 008, d86e51c |
| lane setup slack, SS, routed | met in every mode | met in func and mbist; -0.203 ns in shift and capture | 008, 833a694 |
| lane hold, FF, routed | met in every mode | +0.003 ns | 008, 833a694 |
| lane IR drop | at most 0.6% per rail | 0.77% (VDD), 0.73% (VSS) | 008, 833a694 |
| lane sign-off | SIGNOFF PASS | 22 checks pass; slack, electrical, ir, crossings, gatesim fail | 008, 833a694 |
| lane cells | at most 52,000 (planned 26,000) | 46,008 synthesized, 51,341 routed, `ROUND_UNITS` = 1 | 008, 833a694 |
| lane outline | 2:1 at 48% | 179.712 x 89.856 um, 48.0% at the floorplan | 004, 5b68d40 |
| top cells, lanes aside | synthesis at most 54,000 logic cells | 79,257 cells, about 60,400 logic: over | 005, 2a16c81 |
| skew, core_clk | at most 100 ps | 78.4 ps (SS), 47.1 ps (FF) | 008, 833a694 |
| skew, each stagger group | at most 100 ps | 20.7 ps or less | 008, 833a694 |
| hold buffers | under 10% of cell area | 3.1% | 008, 833a694 |
| SLVT share | at most 35% | 0% | 008, 833a694 |
| scan chains | at most 400 flops, within a group or through a lockup | 16 chains of 128 to 173 flops, none crossing groups | 008, 833a694 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | open: the protocol run must pass first (27 and 19 on a copy without it) | 008, d86e51c |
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
