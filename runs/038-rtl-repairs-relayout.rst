Run 038: both levels laid out again after the egress, register port and two-unit repairs
=======================================================================================

Question
--------

Five RTL defects were repaired together: the egress tag's AAD copy at a
close whose first header is still queued, the two copies of the tag-pair
state, the key-switch flit of a switch taken at a close without a pair, the
register and key port acknowledge across a core reset, and the round-key
reads of a lane built with two round units. The capture-mode crossing
reasons were corrected to the bound that the SDC sets. The build area was
empty. Do both levels still meet their targets once laid out again, and
does the lane still sign off?

Changes
-------

================================  ==========================================
commit                            change
================================  ==========================================
ea27034                           the AAD copy waits for the closed epoch's
                                  own first header (queued headers of a
                                  closed row are marked at the close)
2543020                           the tag unit frees a pair from its last
                                  MAC flit through two registers, so that it
                                  and epoch control see each MAC flit in the
                                  same cycle and take the same pair decision
5f96e26                           a switch taken at a close that takes no
                                  pair raises the direct key-switch request
                                  one cycle after the close
ffd40df                           ``reg_ack``, ``key_ack`` and ``reg_rdata``
                                  come straight from their flops; the core
                                  reset stops new acknowledges through a
                                  two-flop synchroniser on ``mgmt_clk``
208c354                           every round unit after the first reads its
                                  own copies of pair A, pair B and the
                                  ingress bank
d924be1                           capture-mode key-zone crossing reasons
                                  give one test period (5 ns)
2e20594, f4024b4                  top bench run ``tag_pairs`` and a late
                                  core reset phase in ``resets``; lane bench
                                  close slots with two round units
================================  ==========================================

Each new test was run on the unrepaired RTL and on the repaired RTL.

=====================  ===============================================  =====================
test                   unrepaired RTL                                   repaired RTL
=====================  ===============================================  =====================
``tag_pairs``, AAD     wrong stream 1 tags (cycles 7196 and 7575)       pass
``tag_pairs``, pairs   ``ide_epoch_egress`` waiting-count assertion     pass
``tag_pairs``, switch  MAC flit under the new set before its key-       pass
                       switch flit; no key-switch flit (13167, 17044)
``resets``, late reset ROUTE[6] reads 0 after the reset; key-port       pass
                       counters off by one, 8 mismatches
lane, two units        bank port assertion at 4436 ns; 209 of 300       pass
                       close-slot results wrong
=====================  ===============================================  =====================

The top bench passes every run on ab071a9 (``--only design,bench``: 20 of
20 items, 9,143 MB/s, 37 cycles). Its runs take about 45 s together,
above the 40 s that the sign-off tool asks for; they took 44 to 47 s
before the new run as well.

Lane
----

``make route-lane THREADS=8`` laid the lane out from an empty build in
2 h 19 min at d924be1, the RTL before the two-unit repair. The repair keeps
the one-unit lane's logic: Yosys's induction proof of the old against the
new RTL with ``ROUND_UNITS`` = 1 proves 20,360 of 20,360 points. A fresh
synthesis of the new RTL maps it to 46,029 cells instead of 46,022, since
ABC's result depends on the order in which cells are created, so the
layout of this run stands on the netlist of d924be1. ``make route-lane`` on
a later commit synthesizes and lays out the 46,029-cell netlist, which was
not run.

Every figure repeats run 037 exactly, the route included.

``signoff run signoff/ide_lane.toml -j 6 --record`` on ab071a9, with the
repaired RTL and benches (excerpt in ``runs/038-signoff-lane.txt``):
SIGNOFF PASS, 27 checks, the record check not compared since it wrote the
figures. Its rtl and equiv checks compare the repaired RTL with this
netlist and pass; the bench check runs the lane inside the repaired top.

- Setup at SS +0.028 ns, hold at FF +0.007 ns, power 85.2 mW, cell area
  6,282.7 um2, as in run 037.
- The project's own checks on the final lane (``make -k check-targets-lane
  check-shift-ir-lane check-cones-lane doc/scan_chains_lane.rst
  sim-lane-final``): core_clk skew 82.7 ps at SS and 51.5 ps at FF, stagger
  groups 22.3 ps or less, hold buffers 2.9%, SLVT 0% of 51,808 cells.

Top
---

The top was synthesized at c4d2fe2, with every RTL repair, and placed and
stitched on run 038's lane views (``make place-top THREADS=6``). The
synthesis statistics count 65,809 mapped cells besides the lanes, 58,067
of them neither buffers nor ties (run 031: 58,249).

==================  =================  ===================  ==============
stage               func and mbist     shift and capture    run 036
==================  =================  ===================  ==============
5_place             -0.150 ns          -0.471 ns            -0.024, -0.471
                    (TNS -0.310)       (unstitched chains)
5_1_stitch          -0.136 ns          -0.057 ns            -0.027, +0.001
                    (TNS -0.298)
==================  =================  ===================  ==============

The placement target (-0.050 ns in every mode) is missed again. Five
endpoints fail in func:

- ``u_epoch_control/u_ingress/epoch_index[8]`` to
  ``u_epoch_control/in_close_flits[2]``, -136 ps, and bits 3, 4 and 6 at
  -18 to -31 ps. The floorplan moves epoch control's registers that feed
  only the tag combiner into the east column, so this wire ends at a
  register. ``in_close_flits`` follows 240 ps of reduction logic on
  ``epoch_index`` and then crosses the block over seven trunk repeaters
  (about 800 ps). Neither end changed in the RTL.
- ``u_key_expander/hash_beat[26]`` to ``u_hash_assembly/key[26]``, -56.7
  ps, a key expander wire across the block that ends in a 198 ps inverter.
  It is a core_clk path and fails in shift and capture too.

A trial (run 038b) kept every epoch control register whose data input
comes from logic in the west column. It read -0.229 ns at placement
(``out_close_valid`` to the AAD unit's ``queue_out``, 4 endpoints near -0.2
ns), because those registers feed deep logic in the east, and its
stitch stage stopped with FLW-0032 (group 0's chain would hold 414 flops).
It was not kept.

The clock trees and global route followed on the same database (``make
grt-top THREADS=6``, the SDC of f80aede for the trees and route).

==================  ==========================================  =================
stage               result                                      run 036
==================  ==========================================  =================
5_2_cts             setup -0.202 ns (TNS -21.4 ns) in every     -0.179 ns, 13,271
                    mode at once, 12,568 hold buffers           hold buffers
5_3_grt             func and mbist -0.820 ns (TNS -394.8 ns),   func -0.904 ns
                    shift and capture -0.820 ns (TNS -10.0
                    and -9.8 ns); hold -40 ps; overflow
                    160,664 (M4 66,003, M7 44,492, M6 40,640)
==================  ==========================================  =================

The routed top's worst path is again the key expander's: ``load_state[0]``
to ``hash_write_q``, -0.820 ns, with ``core_clk`` reaching the west column
through 800 ps of trunk and pads. Next come a lane's hash port to the tag
engine's ``poison_valid`` (-0.621 ns), ``epoch_index[17]`` to the front's
column 3 ingress register (-0.600 ns) and the front's column 3 text
register (-0.557 ns), one-cycle paths across the block as in runs 033 and
036. ``core_rst_n`` to the column key reset synchronisers reads -0.504 ns
(recovery, the pending slack row's -0.371 ns in run 033).

Early sign-off of the stitched top
----------------------------------

``signoff run signoff/surigao_ide.toml --early`` on run 038's stitched top
(``runs/038-signoff-top-early.txt``) failed constrained in shift: the
false path from the test clocks to the scan flops' D pins left the paths
between the stagger groups with no bound (test_clk_0 to test_clk_1, 1,040
endpoints, and eleven more pairs). CI's early run reads the synthesized
top, whose flops are not yet scan flops, so it never saw them. Those paths
are now bounded to one test period for setup, with no hold check, and the
same early run passes lock, placement, exceptions, sdc and constrained
(33 of 33). The placement figures above were taken with the earlier SDC;
the change touches only these paths in shift.

Not run or not met
------------------

- The top was not routed, and its sign-off was not run on the repaired
  RTL. The last routed top is run 033's.
- The lane layout of a79124f's own synthesis (46,029 cells).
- The top's coverage and mutants on the merged RTL ran only in
  ``make test``.
- The tag unit's mend for the pair state delays its pair release to the
  cycle in which epoch control sees the MAC flit. One unit deciding for
  both would need a new port through the tag combiner.
- That a stream's next MAC flit cannot overtake the direct key-switch
  flit of a switch taken at a close without a pair is argued from the
  tag's 48-cycle minimum, not tested.
- With two round units the lane still cannot take a slot one cycle after
  another, or two cycles after a held slot, because the input register is
  overwritten first (read from the RTL, not run).
- The interface specification's 700-cycle and 350-cycle tag bounds
  (section 4.2 and 6.2) assume that the tag engine's data phase is free
  when an ingress job becomes ready. That is not proved. A private
  measurement on legal traffic read at most 444 cycles to the egress MAC
  flit, 409 to the key-switch flit and 209 to the count.
