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
and timing views (`make route-lane`). Its drc fails on three items of
the own spacing deck's short-edge rules (17,731 markers on run 042's lane,
run 043, in `signoff/pending`), so it is not signed off; before the deck
measured them, `signoff run signoff/ide_lane.toml` passed every check on
it: SIGNOFF PASS in run 040 on 75697f7, gate-level runs included, on a lane laid out from an empty
build folder that repeats run 039 (df93784) figure for figure
(`runs/040-keysw-order-relayout.rst`). Its ports stand at least four M5
tracks apart (specification, section 7.1). The repair stage after routing
sizes on the extracted wires first, then buffers slews, and runs a shift
pass and a func pass on the rerouted wires (run 037). The lane's timing
views are written with propagated clocks, one corner and mode a session,
and each corner's func and capture views are joined, so that the top times
the lanes' scan pins on the test clocks (runs 022 and 035).

The top is laid out to GDS from synthesis with every RTL repair in (the
egress tag path, the register and key port acknowledge, the key-switch
order and the second key switch of a stream), on run 040's lanes, in run
041 at 62beda6 (`runs/041-second-switch-relayout.rst`). It is far from
closed. Sign-off on run 041's final top: lock, structure, placement,
equiv, grid, power, macros, parasitics, corners and clocks pass (no clock
pin over the slew limit, port skew met). Open: slack (func setup -1.108
ns at SS over 2,826 endpoints, hold -40 ps at FF, shift -0.938 ns,
recovery -0.321 ns), electrical (1,900 slew pins at SS), crossings (the
stitch stage ended two chains on a synchroniser's first stage, so it also
drives `scan_out`), drc (762 markers besides the `tool:` row), size
(58,482 cells against 54,000), rtl (407 registers) and ir (`tool:` row).
The sdc, constrained and exceptions checks pass. Levels fails, because the lane's
sign-off report (run 040) names a top RTL file that 62beda6 changed among
its inputs, so the lane's sign-off must run again at this commit. The lvs
and routing run was stopped by the out-of-memory killer, and the
project's own checks were not run on run 041's top, so their last
figures are run 040's (lvs 338 shorts, routing 5,804 markers). The worst
paths are one-cycle paths across the block, such as the lanes' hash data
to the tag combiner and the reassembly's MAC flit count to epoch control,
over trunk hops of 150 to 630 ps, and they need a register stage in the
RTL. The detailed route left 6,139 violations after six passes, 3,810 of
them in the spine, most where the west column meets lane column 0. On run
040's top the own checks read IR drop 0.96% on VDD and 1.14% on VSS,
shift IR drop 1.54%, key cones, chain trace and final-netlist simulations
passing, and `core_clk` skew (104.3 ps at SS against 100 ps) and flat
timing failing. Each open item has its row in
`signoff/pending`.

Run 041's GDS also breaks M1.S.1, M2.S.1 and M3.S.1 (gaps under 18 nm) in
the west column and in the spine under lane column 0, which sign-off's drc
did not report: it reads 36 windows of a large die, and the flow's deck
judges no gap between a short edge (36 nm or less) and a longer one. Both
configurations run `signoff/rules/metal_spacing.drc` as an own deck over
the whole GDS. It measures every facing M1 to M3 gap against the kit's 18
nm and its 25, 27 and 31 nm at short edges (`make check-spacing-deck`
shows it failing on known gaps). On run 042's lane it finds no gap under
18 nm, but 12,051 M1 gaps under 25 nm and 1,934 under 31 nm, at the
router's VIA12 pads beside cell pins, and 3,746 M3 gaps under 25 nm, at
the power grid's M2 to M4 via stacks beside the next M3 track, so the
lane's drc fails on three items in `signoff/pending` (run 043,
`runs/043-top-route-short-edges.rst`). The top's flit pins now stand eight
M4 tracks apart over the side edges, and the west column is 17.28 um wider
with a placement density of 0.5 (run 042). The top laid out on these
changes has 2,243 routing violations after its ten detailed routing
passes (run 041: 6,139 after six), none in the west column and 1,579 in
the spine's first 80 um under lane column 0, and its GDS still holds 143 gaps under 18 nm (1 on M1, 68 on M2, 74 on
M3), all in the spine and none in the west column, beside 31,029 at the
short-edge rules (own deck on run 043's GDS), so the faults stay open in
`signoff/pending`.

Two of sign-off's checks cannot judge the top as it stands, and stand in
`signoff/pending` with a `tool:` reason. The ir check's solver feeds a
hardened block's supply pin at the centre of each pin rectangle, so each
lane's current enters the top's grid at twelve points on its centre line,
and it read 6.25% on VDD there on run 040's top. `make check-ir-top`, the
same solver with each lane fed along a cut copy of its straps, stands in
(0.96% on VDD, 1.14% on VSS, run 040). The drc check
draws no LEF pins for the register files inside the lanes' GDS, as it does
at the lane's own level, so the lanes' vias onto those pins break M4.W.3
at the top alone: each of run 040's 5,483 M4.W.3 markers lies within
0.108 um of one of those vias. The lane's own drc run, which draws the
pins, judges those vias.

The top's repair stage after the detailed route (`make
build/surigao_ide/5_5_eco.odb`, `flow/scripts/eco.tcl`, which runs at
this commit and last changed at a687c83) stays in the tree and out of the
path to the final database and CI, because its
routing pass took run 030's violations past 61,000. The delay chains for
the lanes' test clocks are counted on the trees and inserted ahead of
global routing instead. The RTL is frozen (specification, section 1). The
testbench passes every run, coverage is 100% of lines and branches at
both levels, and the mutant checks pass (top 26 of 30, lane 28 of 30, run
040). The top's cell count stays above its bar (`signoff/pending`).

![Routed top](doc/images/surigao_ide_routed.png)

The picture is run 043's routed top (`make picture-top-routed`, run 043 on 08e1d35): the eight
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
| testbench runs | all pass | 20 of 20 items of the top's bench, twelve runs with the second key switch case, 40.8 s together (38.7 s in run 040); coverage 100% and 100%, mutants 26 of 30 | 041, b27494e |
| placement setup slack, SS, stitched | no worse than -0.050 ns in every mode, both levels | top -0.096 ns in func and shift, the stitch stage's own figure (not met); run 038: -0.136 ns in func and mbist, -0.057 ns in shift and capture; run 036: lane +0.001 ns in every mode, top -0.027 ns and +0.001 ns | 040, 85f006e; 038, c4d2fe2; 036, 1678e2d |
| lane setup slack, SS, routed | met in every mode | +0.024 ns in func and mbist, +0.025 ns in shift and capture | 039, df93784 |
| lane hold, routed | met in every mode | +0.0075 ns (FF) | 039, df93784 |
| lane IR drop | at most 0.6% per rail | 0.47% (VDD), 0.44% (VSS) | 039, df93784 |
| lane shift IR drop, worst slot | at most 0.75% at 1.25 times its power | 0.59% (slot 3, VDD) | 039, df93784 |
| top shift IR drop, worst slot | at most 2.25% at 1.25 times its power (the top's share of 3%) | 1.54% (slot 1, VSS; lanes' pins 0.12%) | 040, f06eff2 (check) on the 2938af1 top |
| lane sign-off | SIGNOFF PASS | not signed off: drc fails on the own deck's M1.S.25 (12,051), M1.S.31 (1,934) and M3.S.25 (3,746) on run 042's lane (run 043, c830ce4), pending; before those items, SIGNOFF PASS, 27 checks passed and the figures recorded, on the lane laid out again from an empty build (`runs/040-signoff-lane.txt`; run 039 the same at df93784); run 036's lane failed slack at -0.018 ns | 043, c830ce4 (drc); 040, 75697f7 |
| lane cells | at most 52,000 (planned 26,000) | 46,029 synthesized (46,019 counted by sign-off), 51,645 in the final lane, `ROUND_UNITS` = 1 | 039, df93784 |
| lane outline | 2:1 at 48% | 179.712 x 89.856 um, 48.0% at the floorplan | 004, 5b68d40 |
| top cells, lanes aside | synthesis at most 54,000 logic cells | 58,482 cells, buffers and ties aside, counted by sign-off on run 041's top (pending; 58,335 in run 040, 58,249 in run 031, 50,419 in run 012) | 041, 62beda6 |
| skew, core_clk, lane | at most 100 ps | 77.2 ps (SS), 47.2 ps (FF) | 039, df93784 |
| skew, each stagger group, lane | at most 100 ps | 21.5 ps or less | 039, df93784 |
| skew, top | at most 100 ps | core_clk 104.3 ps (SS, not met) and 97.3 ps (FF); stagger groups 55.8 to 98.3 ps (SS) and 46.4 to 93.9 ps (FF); check-targets-top on the final top (run 033: 92.7 ps) | 040, 2938af1 top on the 040 lanes |
| hold buffers, lane | under 10% of cell area | 2.9% | 039, df93784 |
| SLVT share, lane | at most 35% | 0% | 039, df93784 |
| scan chains, lane | at most 400 flops, within a group or through a lockup | 16 chains of 126 to 140 flops, none crossing groups; shift simulation of the final lane passes | 039, df93784 |
| scan chains, top | the same | 32 chains of 201 to 400 flops, 9,263 flops, traced through the lanes on the final top (`doc/scan_chains_top.rst`); the shift simulation of the final netlists passes | 040, 15738e9 |
| key cones | no key bit reaches a scan flop or an output except through the round function or a GHASH multiplier | pass on the final lane and on the top's scan database | 039, df93784; 016, 72447ad |
| mutants caught | 85% of 30, and 70% of 20 in control logic | lane: 90% and 90%; top: 86.7% (26 of 30, with the bank census) and 95% | 015, e9ccfe4; `make test` on 632cabf |
| coverage | 90% of lines and branches | lane: 100% and 100%; top: 100% and 100%, with exclusions for code no input reaches | 019, b8b2909 |
| top timing, routing, IR, channels | as in the specification | func setup -1.108 ns at SS over 2,826 endpoints and hold -40 ps at FF (sign-off), one-cycle paths across the die over trunk hops of 150 to 630 ps; detailed route 6,139 violations after six passes (run 040: 5,816), 3,810 of them in the spine; own checks (IR drop 0.96% and 1.14%, channels 11.664 um, flat timing failing) last ran on run 040's top | 041, 62beda6 top on the 040 lanes; 040, 2938af1 |
| top sign-off | SIGNOFF PASS | not signed off: on run 041's final top lock, structure, placement, equiv, grid, power, macros, parasitics, corners and clocks pass; size (58,482 cells), rtl (407 registers), slack, electrical (1,900 pins), crossings (two chains end on a synchroniser's first stage) and drc (762 markers besides 5,380 M4.W.3, pending as `tool:`) fail, and ir (6.25%, pending as `tool:`), each in `signoff/pending`; sdc, constrained and exceptions pass; levels fails because the lane's sign-off report names a top RTL file changed by 62beda6 and must be redone; the lvs and routing run was ended by the out-of-memory killer (run 040: lvs 338 shorts, routing 5,804 markers) | 041, 92cb05b (sign-off) on the 62beda6 top |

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
top's synthesis, the early sign-off of both levels and the test of the
own spacing deck, in about 25 minutes:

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
final-netlist simulations. The top's detailed route took about three hours
on eight threads and held about 32 GB (runs 040 and 041, which asked for
fourteen threads until f665101), and `make signoff`
fails on the top's open items (run 040). The gate-level simulations also run alone with `make sim-four-state`,
`make sim-scan` and `make sim-mbist`. The top's shift simulation checks the
premise of the release multicycle at the ports, and its variants
`run_scan.sh top single_cycle` and `run_scan.sh top early_release` must
fail, as must `run_scan.sh top cut_top`; they are run by hand.
