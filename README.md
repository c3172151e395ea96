# Surigao-IDE

Surigao-IDE is the CXL IDE re-keying hop engine of one x4 switch port. It
takes 68-byte flits from the upstream link layer, checks and removes the
upstream stream's AES-256-GCM protection and applies that of one of eight
downstream streams, one flit every 7 cycles of a 1.000 ns core clock. It is
built in ASAP7 as eight identical hardened lanes (`ide_lane`, ten register
files each) under one top level (`surigao_ide`).

![Placed lane](doc/images/ide_lane_placed.png)

The picture is the placed lane (`make picture`): standard-cell rows in blue,
the ten register files along the south edge, the twelve M6 stripes reserved
for the top hatched, ports on the north edge.

## Status

The design is not signed off. Both levels are written at full size and
synthesized, the testbench passes on the RTL, and the lane is placed within
6 ps of its clock in every mode. The top is synthesized only; its
floorplan, the clock trees, routing and the sign-off runs are the next work.

## Targets and results

Each figure below comes from the run named in the run records (`runs/`) on
the commit given.

| target | specification | result | run, commit |
|---|---|---|---|
| flit throughput (`bench_flit_mbps`) | at least 9,100 MB/s | 9,143 MB/s | 006, 78e59a7 |
| latency (`bench_latency_cycles`) | at most 39 cycles | 37 cycles | 006, 78e59a7 |
| testbench runs | all pass | 10 of 10 pass | 006, 78e59a7 |
| lane setup slack, SS, placed | at least -0.050 ns at placement | -0.006 ns (func, mbist), +0.007 ns (shift, capture) | 006, 78e59a7 |
| lane cells | at most 52,000 (planned 26,000) | 46,177 placed, `ROUND_UNITS` = 1 (60,226 with 2) | 005, 2a16c81 |
| lane outline | 2:1 at 48% | 179.712 x 89.856 um, 48.0% at the floorplan, 49.3% placed | 004, 5b68d40 |
| top cells, lanes aside | at most 36,000 (planned 18,000); synthesis at most 54,000 logic cells | 79,172, about 60,400 logic: over | 005, 2a16c81 |
| SLVT share | at most 35% | 0% in the lane | 005, 2a16c81 |
| lane hold, FF | no violation | +0.012 ns, ideal clocks | 005, 2a16c81 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20; five survivors | 006, 78e59a7 |
| skew, hold buffers, IR drop, channels, scan chains | as in the specification | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers |
| `tb/` | top-level testbench, lane and tag-combiner unit benches, register-file models |
| `model/` | Python reference model and the Murphi protocol models |
| `doc/` | specification, interface specification, review table, integration notes |
| `flow/` | constraints, ORFS configurations and the flow's own Tcl stages |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | floorplan check and layout picture |
| `runs/` | run table and run records |
| `tests/cases/` | published AES-256 and GCM vectors |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its slang front end, Verilator, Python 3 and the installed `signoff`
command, which is the project's sign-off. `make model` needs rumur and
installs it from the distribution's packages when it is missing.

## Tests

CI runs the testbench and its mutants, the lane flow through placement with
its floorplan check, the top's synthesis and the early sign-off of both
levels, in about 16 minutes:

    make test

The reference model's tests run with `python3 -m unittest discover -s model`,
the lane unit bench with `bash tb/lane/run.sh` and the tag-combiner bench
with `bash tb/tag/run.sh`.
