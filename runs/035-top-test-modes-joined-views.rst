Run 035: the top's shift and capture on the joined lane views
===============================================================

Question
--------

Run 034 showed that the lane views joined from func and capture time the
lanes' scan and datapath pins on the test clocks, but its trial constraints
failed signoff's constrained check, and placement was not rerun. Can the
top meet shift and capture at placement with constraints that signoff
accepts, and a bench that checks the capture protocol they assume?

What changed (branch views, merged as ed5af75)
----------------------------------------------

- Constraints (07d75f0, d03ed2f, 2000b20). The false paths at the lane pins
  between core_clk and the test clocks are gone. In shift and capture every
  crossing between core_clk and the test clocks is bounded to one test
  period with set_max_delay -ignore_clock_latency and no hold check; those
  with mgmt_clk keep one core cycle. The reason: the joined views carry the
  func-mode arcs on core_clk beside the capture arcs at every datapath and
  scan pin, each of them with the lane's own clock insertion, which
  -ignore_clock_latency cannot take out, and the scan ports add their
  2.5 ns budgets. Under one core cycle these paths, which carry no data in
  test mode, read -2.27 ns at the scan_out ports, -1.54 ns from the scan_in
  ports and -0.28 ns from the lanes' hash ports into the tag engine at
  placement (the two placements of this run before 2000b20). The shift
  false path to the scan flops' D pins now starts at the test clocks only,
  so core_clk and mgmt_clk keep their bounds into D.
- Capture protocol (07d75f0). No test clock rises for one and a half test
  periods after scan_en changes (specification, section 6; interface,
  section 8.2), which is the 7.5 ns that the capture constraints' two-period
  multicycle on scan_en leaves after its 2.5 ns input budget. The top bench
  waits 1.75 test periods after each change and checks the gap at every
  rising test clock edge.
- The bench's watcher of scan_en was a one-line 'always @(scan_en)' block,
  which Verilator 5.046 never ran: a copy of the bench whose capture pulse
  came 1.25 test periods after scan_en fell passed all 19 items. Written as
  an event loop, the same bad copy fails the testmode run with two
  mismatches ('test clocks 0100 rose 6.250 ns after scan_en changed, within
  1.5 test periods', and the same for 1000), and the right bench passes.
- The stitch stage of the top (stitch_top.tcl) repairs its new scan wires
  in shift after stitching, reading the kit's ICG view mended as the reports
  do (mend_icg.tcl): without the mend the shift check left 3,433 endpoints
  behind clock gates untimed and stopped the stage.
- check_constrained (setup.tcl) passes two cases that OpenSTA's check_setup
  lists once the lane views carry test-clock checks: a lane test clock pin
  in func or mbist, where the test clock ports are held low (32 pins), and a
  lane pin to which a timed path ends (2,920 pins, each timed on core_clk,
  for example u_lane_0/slot_in_text[0] at +402 ps). It still fails with
  mgmt_clk deleted (46 unclocked register pins).
- The chain trace (scan_chains.tcl) checks that every scan flop's SE pin is
  reached from the scan_en port through repeaters without inversion, which
  the shift false path to D rests on: 2,111 SE pins on the a864012 lane's
  stitched database; a copy with one SE pin moved to its flop's D net fails.

Checks run
----------

- signoff run --early on the synthesized top with 2000b20's constraints
  (views build, joined lane views loaded): lock, exceptions (3 of 3), sdc
  (43 of 43) and constrained (33 of 33) pass; exceptions 23, max_delays_ns
  8.8, multicycles 3. The multicycles on scan_en rest on the bench's check
  above, the release multicycle on scan_top_tb as before.
- signoff run --only lock,design,bench,coverage,mutants on 07d75f0: bench 19
  of 19 (flit_mbps 9,143, latency 37 cycles), coverage 6 of 6, mutants 2 of
  2 items with the same five survivors as main (8, 16, 28, 29 and 100).

Figures (SS setup, report stage, views build on 2000b20)
-------------------------------------------------------

=====================  ==========  ==========  ==========  ==========
database                func        shift       capture     mbist
=====================  ==========  ==========  ==========  ==========
5_place, run 033c       -0.045      -2.267      -2.267      -0.045
5_place                 -0.045      -0.471      -0.471      -0.045
5_1_stitch              -0.245      +0.002      +0.002      -0.245
=====================  ==========  ==========  ==========  ==========

- Func and mbist placement is the same as run 033c's to the picosecond: the
  joined views change nothing in func.
- At 5_place the only shift and capture misses are the top's own chains,
  scan_in[128] to scan_in[159] passing straight to their scan_out ports
  until the stitch (32 endpoints, -14.7 ns in all).
- The stitch spread 9,243 flops over the groups (2,276, 2,571, 2,615 and
  1,781) and its shift repair buffered 118 nets with 566 buffers; shift then
  read +1.7 ps.
- Func on the stitched top reads -0.245 ns from scan_in[128] and up to the
  top chains' first flops (u_registers/cfg_route[61] and others): in func the
  scan ports are held to a core cycle with a 400 ps budget, and the new
  stitch wires from the south edge are not repaired in func until the clock
  tree stage.
- Hold at placement is read with ideal clocks and not judged.

Clock trees and global route (func, SS, views build)
----------------------------------------------------

The stitched top was taken on through the clock tree stage and the global
route (make with the lane's final database and insertion tables held as
they are, so that the lane is not rebuilt), the global route twice, the
second time with e789213's path report and the same result:

==================  ===============================  ===============================
stage               run 035                          run 033c
==================  ===============================  ===============================
clock trees         -0.347 ns, 13,272 hold buffers   -0.429 ns, 13,295 hold buffers
global route        -1.596 ns, overflow 172,484      -0.840 ns, overflow 154,713
==================  ===============================  ===============================

- At the global route the worst paths are the top chains' ends in func:
  u_registers/count_step[8] to scan_out[145] through one stitch-wire
  repeater of 1,560 ps (wire14967), whose net detours through the
  congested gcells, and scan_out[137] at -1.189 ns. In func the scan ports
  carry no data (scan_out is held at zero) but are held to a core cycle
  with a 500 ps output budget. Behind them stand run 033's one-cycle paths:
  out_close_keysw_1 at -0.758 ns from the key expander's load_state, over
  the long hop at wire12055 (589 ps) and four trunk stations, and the
  column key reset synchronisers at -0.278 ns on their 1 ns bound.
- Overflow rose by 11% (M4 72,011, M6 46,383, M7 43,613), with the stitch
  repair's 566 buffers in the spine.
- The test-mode figures after the trees were not read this session.

Tried and dropped
-----------------

The top synthesized with the flow's area script (ABC_AREA=1) gives 67,093
cells, buffers and ties aside, against 58,249 with the delay script (same
count, made on each netlist), so it does not help the size item.

Open
----

- The top chains' stitch wires in func: a budget for the scan ports in
  func that matches what they carry there, or a func repair of those wires
  in the stitch stage, before routing again.
- Shift and capture after the trees and at the global route on the joined
  views.
- Routed top closure, the size item and the rest of signoff/pending stand.
