Run 037: the lane's repair after routing, timed on its extracted wires
======================================================================

Question
--------

Run 036 rebuilt the lane, and its sign-off failed slack: func at SS read
-0.018 ns from ``slot_in_valid`` to ``input_ctr_in[37]`` over 32 of 5,824
endpoints, where the repair stage after routing had reported every
endpoint 30 ps clear. Why did the repair's figure and the routed figure
part, and can the repair stage close the lane again?

Cause
-----

- The first repair pass (5_5_eco) mended slews before sizing. Its slew
  buffers split nets whose extracted wires are then gone, and OpenROAD
  times such a net with no wire at all (EST-0027, "no estimated
  parasitics"). One of them, load_slew18114, split ``slot_in_valid``'s
  tree; it is absent from 5_4_route and present in 5_5_eco. The sizing's
  first row read +1.3 ps where the session's own report, just before,
  read -15.9 ps on the same wires.
- Pin swaps drop a net's annotation too. A study session on run 036's
  final lane (func, its own extraction read in) sized with pin swaps to a
  reported +30.0 ps; the same wires read again gave -10.0 ps, with
  STA-1651 on the swapped pins. Without pin swaps it sized 440 cells to
  +29.95 ps, and the wires read again gave +29.95 ps.

Changes (a687c83)
-----------------

- The repair sizes first, without pin swaps, while every net carries its
  extracted wires (parasitics source: detailed routing), and only then
  buffers slews. After the sizing the resizer builds each net from its
  global route, which an upsized cell's pin can leave (RSZ-0074 on the
  first try), so the slew repair builds on Steiner trees.
- A third pass in func (5_7_eco_func) on the shift pass's extracted wires
  measures what the first pass's slew buffers and rerouting did.

Figures (lane, main build, ``make route-lane THREADS=8``)
--------------------------------------------------------

======================  ==========================================
pass                    result
======================  ==========================================
5_5_eco, func           read -15.9 ps at the start (the same as
                        the session's report), 639 cells resized
                        (550 threshold swaps), +29.94 ps in its own
                        view; 3 slew buffers; 3 hold buffers
5_6_eco_test, shift     -24.3 ps at the start, 21 cells resized
5_7_eco_func, func      +2.6 ps at the start on the rerouted wires
                        (run 036's route: -17 ps), 100 cells
                        resized to +30.0 ps
======================  ==========================================

The global route and detailed route were rerun as well, because the
global-route script had changed for the top; the lane's branch of it is
unchanged, and its route read the same -15.9 ps at the repair's start.

Sign-off
--------

``signoff run signoff/ide_lane.toml -j 6`` on the new final lane: SIGNOFF
PASS, 28 checks, every function check included. Run again with
``--record`` (excerpt in ``runs/037-signoff-lane.txt``): SIGNOFF PASS, 27
checks, the record check not compared since it wrote the figures.

- Setup at SS: +0.028 ns in func and mbist, +0.035 ns in shift and capture
  (run 036: -0.018 ns in func; run 032: +0.020 ns).
- Hold: +0.007 ns at FF in func and mbist, +0.010 ns in shift and capture.
- IR drop 0.47% on VDD and 0.44% on VSS; power 85.2 mW; cell area
  6,282.7 um2.

The project's own checks on the same final lane (``make -k
check-targets-lane check-shift-ir-lane check-cones-lane
doc/scan_chains_lane.rst sim-lane-final``) pass: core_clk skew 82.7 ps at
SS and 51.5 ps at FF, stagger groups 22.3 ps or less, hold buffers 2.9% of
cell area, SLVT 0% of 51,808 cells, shift IR 0.60% at worst (slot 3, VDD),
key cones, MBIST and the shift simulation of its 16 chains.

Open
----

- The top was not rebuilt on these lane views; its placement figures of
  run 036 stand on run 036's lane views, and its routed figures on run
  033's.
