Run 036: the stitched scan wires in func, at both levels
========================================================

Question
--------

Run 035 met shift and capture on the stitched top at placement, but func
read -0.245 ns there, and the lane's stitched placement in CI read
-0.083 ns in func and mbist. Both came from the stitch itself: its new
wires from the scan_in ports, and its SI loads on functional flop outputs.
Can every mode of both levels meet the placement target (worst slack no
worse than -0.050 ns) on the stitched databases?

Causes
------

- Top, scan_in wires. In func and mbist the SDC held the scan ports to a
  core cycle (400 ps input budget). The stitch runs the top chains' first
  wires from the south edge to flops such as u_registers/cfg_route[61],
  and the SI setup check there read -0.245 ns. ``scan_en`` holds every SE
  pin low in those modes, so SI selects nothing and the check guards no
  function.
- Top, SI loads. With the scan_in paths out of setup, func read
  -0.133 ns: u_flit_path/u_front/spine_hash_first drove its functional
  fanout and a new SI wire (21.6 fF, 273 ps slew) and reached the lanes'
  slot_in_hash_first pins late. The stitch stage repaired only shift.
- Lane. u_hash_readout/word_count[8] drove 32.7 fF at a 420 ps slew once
  its SI wire was added, and missed hash_count[8] by 0.083 ns. The lane's
  stitch stage repaired nothing.
- Flow sessions. The tree and global-route stages time every mode at once
  with the test straps free. The top chains' last flops then reach
  scan_out against the func output budget of 500 ps, which only shift
  carries data through, in a 5 ns period. Run 035's global route read its
  worst -1.596 ns there (scan_out[145]).

Changes (1678e2d)
-----------------

- SDC: in func and mbist, a setup false path from the scan_in ports, with
  the reason beside it. Hold stays, so that the flow's free-strap sessions
  still repair those wires for hold. The chain trace, which checks every SE
  pin on the scan_en net without inversion, is the proof that it rests on.
- The top's tree, global-route and ECO sessions drop the setup budget at
  scan_out while the straps are free; shift keeps it in its own sessions.
- stitch_top.tcl repairs func after shift, with the straps held.
- The lane's stitch stage is stitch_lane.tcl: stitch.tcl, then
  repair_design and repair_timing with the straps free, as placement does.
- check_constrained accepts a lane pin timed for hold only, as OpenSTA's
  check does for the top's own SI pins (2,952 lane pins pass in func).

Figures (SS setup, report stage)
--------------------------------

Top, views build (lane views of a864012), 1678e2d:

=====================  ==========  ==========  ==========  ==========
database                func        shift       capture     mbist
=====================  ==========  ==========  ==========  ==========
5_place, run 035        -0.045      -0.471      -0.471      -0.045
5_1_stitch, run 035     -0.245      +0.002      +0.002      -0.245
5_place                 -0.024      -0.471      -0.471      -0.024
5_1_stitch              -0.027      +0.002      +0.002      -0.027
=====================  ==========  ==========  ==========  ==========

- 5_place shift and capture still read only the top's unstitched chains,
  as in run 035.
- The stitch repair buffered 118 nets with 566 buffers in shift, as in run
  035, and then in func found 871 endpoints, inserted 49 buffers and
  resized 126 cells: func -26.7 ps, TNS -0.165 ns, worst from the front's
  record_step_q to the reassembly's entry registers.
- Hold at placement is read with ideal clocks and not judged.

Top, main build on the lanes of this run (1678e2d lane, routed and viewed
in the same build), ``make place-top THREADS=6``:

=====================  ==========  ==========  ==========  ==========
database                func        shift       capture     mbist
=====================  ==========  ==========  ==========  ==========
5_place                 -0.024      -0.471      -0.471      -0.024
5_1_stitch              -0.027      +0.001      +0.001      -0.027
=====================  ==========  ==========  ==========  ==========

TNS on the stitched top is -0.165 ns in func and mbist; shift and capture
have none. Hold, read with ideal clocks, is -0.306 ns and is left to the
tree stage.

Lane, main build, 1678e2d (``make route-lane THREADS=8``): the stitch
stage's repair inserted 20 buffers in 8 nets for slew, then found 105
endpoints short in func, inserted 11 buffers and resized 26 cells, and
ended at +0.7 ps (FLW-0093). On the stitched lane every mode reads
+0.001 ns setup at SS and +0.006 ns hold (run 035 in CI: -0.083 ns in
func and mbist). A CI-style clone placed the same lane to the same figure.

Both levels therefore meet the placement target of the specification in
every mode on their stitched databases.

After placement
---------------

Top, views build (lane views of a864012), flow sessions with the test
straps free, every mode at once:

- Clock trees: worst -0.179 ns, TNS -21.8 ns, 13,271 hold buffers (run
  035: -0.347 ns and 13,272).
- Global route: worst -0.904 ns, TNS -384 ns, hold -0.051 ns (run 035:
  -1.596 ns). The worst paths start at u_key_expander/load_state[2] and
  cross the block through three wire repeaters whose estimated wires take
  270 to 614 ps each, to u_key_expander/hash_write_q and to the epoch
  control's keysw_direct_q. The per-mode reports on the route's parasitics
  (``make grt-top``) were not run.

Lane sign-off on the rebuilt lane (``signoff run signoff/ide_lane.toml``,
main build, 1678e2d): SIGNOFF FAIL. Slack fails in func at SS, -0.018 ns
from ``slot_in_valid`` to ``input_ctr_in[37]`` over 32 of 5,824 endpoints
(TNS -0.319 ns); the record check fails with it against run 032's
+0.020 ns. The other 26 checks pass, the function checks included (bench,
coverage, mutants, rtl, equiv, gatesim, crossings). The flow's own session
on 6_final reads the same path at -0.017 ns. Run 037 finds and mends the
cause in the repair stage after routing.

Checks run
----------

- ``signoff run --early`` on the top's synthesized netlist with the new
  SDC: PASS of lock, exceptions (24 exceptions, 23 before), constrained and
  sdc.
- The full lane sign-off above.
- Not run: the top's detailed route and its sign-off on this run's lanes.

Open
----

- The top's global route misses by up to 0.904 ns across the block; the
  routed top is not closed (README, status).
- The top's cell count stays above its bar (``signoff/pending``).
