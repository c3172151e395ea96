# Surigao-IDE

Surigao-IDE is the CXL IDE re-keying hop engine of one x4 switch port. It
takes 68-byte flits from the upstream link layer, checks and removes the
upstream stream's AES-256-GCM protection and applies that of one of eight
downstream streams, one flit every 7 cycles of a 1.000 ns core clock. It is
built in ASAP7 as eight identical hardened lanes (`ide_lane`, ten register
files each) under one top level (`surigao_ide`).

![Routed lane](doc/images/ide_lane_routed.png)

The picture is run 039's routed lane (`scripts/render_layout.py` on its final
DEF): cells and wires, the ten register files along the south edge and the
twelve M6 stripes reserved for the top hatched. Ports are on the north edge.

## Status

The design is not signed off. The lane is routed to GDS with its abstract
and timing views (`make route-lane`), and `signoff run
signoff/ide_lane.toml` passes every check on it: SIGNOFF PASS in run 040
on 75697f7, gate-level runs included, on a lane laid out from an empty
build folder that repeats run 039 (df93784) figure for figure
(`runs/040-keysw-order-relayout.rst`). Its ports stand at least four M5
tracks apart (specification, section 7.1). The repair stage after routing
sizes on the extracted wires first, then buffers slews, and runs a shift
pass and a func pass on the rerouted wires (run 037). The lane's timing
views are written with propagated clocks, one corner and mode a session,
and each corner's func and capture views are joined, so that the top times
the lanes' scan pins on the test clocks (runs 022 and 035).

The top is laid out from synthesis with every RTL repair in (the egress
tag path, the register and key port acknowledge and the key-switch
order), on run 040's lanes, and far from closed. Its placement reads
-0.151 ns at SS in func, the stitched top -0.096 ns in func and shift, the
clock trees -0.187 ns and the global route -0.725 ns with 153,680
overflow (run 040; -0.820 ns in run 038). The worst paths are one-cycle
paths across the block, from test control and the west column to epoch
control and the east column, over trunk hops of 180 to 570 ps, and they
need a register stage in the RTL. Run 040's detailed route left 5,816
violations after six passes (run 039: 5,723), 1,986 of them shorts and
3,975 in the spine, most where the west column meets lane column 0. Its
sign-off read lock, structure, placement, equiv, grid, crossings, power
and macros passing and size, rtl, ir (`tool:`) and routing open before the
session ended; slack and the rest were not run, so the timing figures
below are older.

The last top whose whole sign-off was read is run 033's (a864012 lane,
before the repairs): func setup -1.158 ns at SS over 3,295 endpoints,
hold -27 ps at FF, 5,585 routing violations, 3,168 of them where the west
column meets the spine, and `core_clk` skew 92.7 ps at SS. Run 039 routed
the repaired top of c4d2fe2 to 5,723 violations. Its sign-off read lock,
structure, equiv, placement and grid passing, size open, and crossings
failing on three groups with no entry (the register port's new output
flop, `scan_in` into the lanes in func, the lanes' reset copies in
capture). They have entries with their reasons now, and crossings passes
17 of 17 items on run 040's stitched top. The top's own IR check (`make
check-ir-top`, each lane fed along its straps) passed at 0.88% on VDD and
1.07% on VSS in run 030 and was not rerun since.

Two of sign-off's checks cannot judge the top as it stands, and stand in
`signoff/pending` with a `tool:` reason. The ir check's solver feeds a
hardened block's supply pin at the centre of each pin rectangle, so each
lane's current enters the top's grid at twelve points on its centre line,
and it read 6.26% on VDD there. `make check-ir-top`, the same solver with
each lane fed along a cut copy of its straps, stands in. The drc check
draws no LEF pins for the register files inside the lanes' GDS, as it does
at the lane's own level, so the lanes' vias onto those pins break M4.W.3
at the top alone. The lane's own drc run, which draws them, judges those
vias.

The top's repair stage after the detailed route (`make
build/surigao_ide/5_5_eco.odb`, `flow/scripts/eco.tcl` at this commit)
stays in the tree and out of the path to the final database, because its
routing pass took run 030's violations past 61,000. The delay chains for
the lanes' test clocks are counted on the trees and inserted ahead of
global routing instead. The RTL is frozen (specification, section 1). The
testbench passes every run, coverage is 100% of lines and branches at
both levels, and the mutant checks pass (top 26 of 30, lane 28 of 30, run
040). The top's cell count stays above its bar (`signoff/pending`).

![Routed top](doc/images/surigao_ide_routed.png)

The picture is run 040's routed top (`make picture-top-routed`): the eight
lanes as outlines, the spine between the lane rows, the channels between
the lane columns, the routing strips along the south and north edges and
the west and east columns, with M1 in blue and M4 in green.

## Targets and results

Each figure below comes from the run named in the run records (`runs/`) on
the commit given. Figures that touch the register files rest on their
typical-only timing views and are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| flit throughput (`bench_flit_mbps`) | at least 9,100 MB/s | 9,143 MB/s | 015, e9ccfe4 |
| latency (`bench_latency_cycles`) | at most 39 cycles | 37 cycles | 015, e9ccfe4 |
| testbench runs | all pass | 20 of 20 items of the top's bench, twelve runs, 38.7 s together under the flow's load (44 to 47 s in run 038) | 040, 75697f7 |
| placement setup slack, SS, stitched | no worse than -0.050 ns in every mode, both levels | top -0.096 ns in func and shift, the stitch stage's own figure (not met); run 038: -0.136 ns in func and mbist, -0.057 ns in shift and capture; run 036: lane +0.001 ns in every mode, top -0.027 ns and +0.001 ns | 040, 85f006e; 038, c4d2fe2; 036, 1678e2d |
| lane setup slack, SS, routed | met in every mode | +0.024 ns in func and mbist, +0.025 ns in shift and capture | 039, df93784 |
| lane hold, routed | met in every mode | +0.0075 ns (FF) | 039, df93784 |
| lane IR drop | at most 0.6% per rail | 0.47% (VDD), 0.44% (VSS) | 039, df93784 |
| lane shift IR drop, worst slot | at most 0.75% at 1.25 times its power | 0.59% (slot 3, VDD) | 039, df93784 |
| top shift IR drop, worst slot | at most 2.25% at 1.25 times its power (the top's share of 3%) | 1.46% (slot 3, VSS; lanes' pins 0.09%) | 030, 7b06655 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed and the figures recorded, on the lane laid out again from an empty build (`runs/040-signoff-lane.txt`; run 039 the same at df93784); run 036's lane failed slack at -0.018 ns | 040, 75697f7 |
| lane cells | at most 52,000 (planned 26,000) | 46,029 synthesized (46,019 counted by sign-off), 51,645 in the final lane, `ROUND_UNITS` = 1 | 039, df93784 |
| lane outline | 2:1 at 48% | 179.712 x 89.856 um, 48.0% at the floorplan | 004, 5b68d40 |
| top cells, lanes aside | synthesis at most 54,000 logic cells | 58,249 cells, buffers and ties aside (pending; 57,796 before the register arrays were mapped word by word, 50,419 in run 012); run 038's synthesis statistics, with the repairs, count 58,067 cells other than buffers and ties | 031, fe12ec8; 038, c4d2fe2 |
| skew, core_clk, lane | at most 100 ps | 77.2 ps (SS), 47.2 ps (FF) | 039, df93784 |
| skew, each stagger group, lane | at most 100 ps | 21.5 ps or less | 039, df93784 |
| skew, top | at most 100 ps | core_clk 92.7 ps (SS) and 74.2 ps (FF); stagger groups 55.9 to 93.9 ps (SS) and 45.6 to 73.5 ps (FF); check-targets-top on the final top | 033, ab2158c |
| hold buffers, lane | under 10% of cell area | 2.9% | 039, df93784 |
| SLVT share, lane | at most 35% | 0% | 039, df93784 |
| scan chains, lane | at most 400 flops, within a group or through a lockup | 16 chains of 126 to 140 flops, none crossing groups; shift simulation of the final lane passes | 039, df93784 |
| scan chains, top | the same | 32 chains of at most 320 flops, 9,246 flops, traced through the lanes on the final top (`doc/scan_chains_top.rst`) | 027, 588c0bd |
| key cones | no key bit reaches a scan flop or an output except through the round function or a GHASH multiplier | pass on the final lane and on the top's scan database | 039, df93784; 016, 72447ad |
| mutants caught | 85% of 30, and 70% of 20 in control logic | lane: 90% and 90%; top: 86.7% (26 of 30, with the bank census) and 95% | 015, e9ccfe4; `make test` on 632cabf |
| coverage | 90% of lines and branches | lane: 100% and 100%; top: 100% and 100%, with exclusions for code no input reaches | 019, b8b2909 |
| top timing, routing, IR, channels | as in the specification | detailed route 4,208 violations after six passes (10,796 in run 030), 3,184 of them where the west column meets the spine; func setup -1.182 ns at SS over 2,785 endpoints and hold -33 ps (752 endpoints) on the extracted routed top with the test ports left free (the repair stage's reading; sign-off: -1.1815 ns, hold -0.7 ps at SS and -32 ps at FF), trunk hops of 430 to 570 ps on one-cycle paths across the die; run 030: flat timing func setup -1.662 ns (SS); static IR drop (own check, lanes fed along their straps) 0.88% on VDD and 1.07% on VSS against 1.8%; channels 11.664 um, spine 10.592 um, pin sides and layers pass | 032, 938766c lane views and 62a0752 top scripts (route, extraction); 030, 7b06655 (checks) |
| top sign-off | SIGNOFF PASS | not signed off: on run 032's final top, placement, structure, equiv, grid, macros, power, crossings, parasitics, corners, exceptions, constrained and sdc pass; size, electrical, slack, lvs, rtl and ir (pending as `tool:`) fail, each in `signoff/pending`; clocks failed only on a pending row that nothing failed under, since removed; routing 4,229 markers and 1,384 shorts, no open (10,817 in run 030); drc 15 rule items broken on 383 windows, 5,186 of the markers M4.W.3 (pending as `tool:`) and 613 others (1,456 in run 030); levels read the run of the lane before its shift-mode pass (`runs/032-signoff-top.txt`). Run 033 (a864012 lane): size, rtl, electrical (1,910 pins), slack (func -1.1582 ns SS, hold -27 ps FF, shift -2.40 ns), lvs (319 shorts) and ir (6.26%, `tool:`) open, structure, equiv, placement, crossings, grid, macros, power, parasitics and corners pass (`runs/033-signoff-top.txt`) | 032, 938766c lane views; 033, ab2158c |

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

CI runs the testbench with its coverage and mutants on both levels
(`make bench`, 16 minutes beside the flow), the lane unit bench with one
and with two round units (`bash tb/lane/run.sh`), the lane flow through
placement and chain stitching with its floorplan and chain checks, the
top's synthesis and the early sign-off of both levels, in about 25 minutes:

    make test

The reference model's tests run with `python3 -m unittest discover -s model`
and the tag-combiner bench,
whose eleven runs pass (run 019), with `bash tb/tag/run.sh`.
`make -k signoff` builds both levels to GDS, runs `signoff` on each and
then the project's own checks: the chain trace, which writes the chain
description (`doc/scan_chains_lane.rst`) and checks that every scan flop's
SE pin is on the scan_en net, which the shift constraints rest on (it also
runs on the stitched lane in `make test`), the skew, hold-buffer and SLVT targets
(`scripts/check_targets.tcl`), static IR drop in shift
(`scripts/shift_ir.tcl`), the key cone check (`scripts/key_cones.tcl`),
flat timing of both levels (`scripts/flat_timing.tcl`) and the
final-netlist simulations. The top's detailed route takes about two hours
on twelve threads, and `make signoff` fails on the top's open items (run
027). The gate-level simulations also run alone with `make sim-four-state`,
`make sim-scan` and `make sim-mbist`. The top's shift simulation checks the
premise of the release multicycle at the ports, and its variants
`run_scan.sh top single_cycle` and `run_scan.sh top early_release` must
fail, as must `run_scan.sh top cut_top`; they are run by hand.
