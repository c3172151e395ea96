Run 034: lane timing views with arcs on the test clocks (study, not merged)
==========================================================================

Question
--------

Run 033's top missed shift and capture by 2.267 ns at placement and 2.40 ns
at sign-off, at the lanes' scan pins: the lane views are written in func, so
each scan pin carries arcs on core_clk, which the one-cycle bound between
core_clk and the test clocks then judges against the tester's 2.5 ns budget.

What was run
------------

On the routed a864012 lane, each corner's view was written twice, once in
func and once in capture, one corner and one mode a session, and a short
script joined them: the func view whole, plus every capture timing group
whose related pin is a test clock (1,101 groups on 557 pins), with the test
clock pins taken from the capture view. The func part equals the landed
view byte for byte. In the capture view no scan pin, hash port, step port or
slot port except slot_in_valid and slot_in_sched_out has an arc on core_clk.

The top's report stage was then run on run 033's placed (5_place) and
stitched (5_1_stitch) databases with the joined views and trial top
constraints: false paths from core_clk through those lane pins in shift and
capture, a false path to every scan flop's D pin in shift, a false path from
the datapath registers to the flit outputs in shift, and in capture a
two-period bound on scan_en. Placement itself was not rerun.

Figures (setup at SS, report stage, run 033's databases)
-------------------------------------------------------

======================================  ============  ============
database and constraints                shift         capture
======================================  ============  ============
5_place, landed views and SDC           -2.267 ns     -2.267 ns
5_place, joined views, lane pins only   -0.471 ns     -0.777 ns
5_1_stitch, joined views, lane pins     -1.794 ns     -0.780 ns
5_1_stitch, all trial exceptions        -0.173 ns     -0.173 ns
======================================  ============  ============

What the joined views showed
----------------------------

- At 5_place, the top's own chains are not yet stitched, so scan_in[128] to
  scan_in[159] pass straight to their scan_out ports (-0.471 ns). Shift and
  capture of the top are judged only on the stitched database.
- In capture, scan_en reaches the far lanes' pins about 1.17 ns after the
  port, through the port buffer, a strip trunk and four tree levels, and each
  lane then needs it 1.58 ns ahead of its test clock: -0.777 ns. With the
  landed views scan_en had no arc at the lanes and went untimed there.
- On the stitched top, which spreads its flops over the four groups in a
  2 x 2 pattern, datapath paths into D pins between groups a quarter period
  apart, and the flit ports (group 0, 2.5 ns budget) against registers of
  the other groups, fail shift by up to 1.794 ns. Run 033's sign-off shift
  report holds the same paths (-1.90 ns from flit_out_ready), behind the
  -2.574 ns of the scan pins.
- With all trial exceptions, the five remaining misses (-0.173 ns) are the
  top chains' last flops driving scan_out[128] and up over long stitch wires
  that the stitch stage does not repair.

Why it is not merged
--------------------

signoff's early run of the synthesized top with the trial constraints fails
constrained: a crossing between core_clk and a test clock must be bounded by
set_max_delay, and the false paths at the lane pins override the existing
bounds (crossings/capture: core_clk to test_clk_0, test_clk_n to core_clk).
The scan_en bound needs the top bench's dead-cycle protocol and assertion:
with them the top bench passes (signoff --only design,bench on bd3fd12 of
the branch views: bench 19 of 19, flit_mbps 9,143, latency 37 cycles), but
the assertion has not yet been seen to fail on a bad input, and mutants were
not run. The work stands on the branch views.

Next
----

- Bound the lane-pin crossings with set_max_delay, as signoff asks, in place
  of false paths, and judge them on the joined views.
- Show the bench's scan_en assertion failing once on a capture a quarter
  period after scan_en falls, and run the mutants with the new bench.
- Repair the top chains' end wires in the stitch stage (stitch_top.tcl).
- Rerun the top from the floorplan with the joined views.

Also read this session
----------------------

signoff's drc on run 033's final top, run again with signoff 1.6d
(--only drc, 4,587 s): 3 of 19 items pass, the same rule items as on run
032, M4.W.3 with 5,097 markers on 383 of 1,914 windows; the tool row stands.
The full sign-off run of run 033 (runs/033-signoff-top.txt) ended with clocks
failing: core_clk port skew 52.96 ps against 50 at one register
(u_reassembly/out_mask[41]) in func and mbist at SS, and 3 clock pins over
60 ps of slew at TT (90.96 ps at u_port_release/stage_first).
