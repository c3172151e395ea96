.. ============================================================================
.. 033-top-broadcast-registers.rst  top placement closed in func and mbist
.. ============================================================================

=============================================================
033 Trunk Half Stations and Broadcast Registers in the Spine
=============================================================

Run 032's top placed at -0.238 ns, and its failing paths were read group
by group on the placed database (func, placement parasitics). Almost every
group failed on trunk hops: one repeater at each channel, so each hop
crossed a whole lane column (191 um) and, where the trunk ran in a routing
strip, dropped about 100 um to the lane pins in the spine. Such a hop took
120 to 175 ps. The worst group was the front's spine registers in the west
column driving lane column 3, 750 um away, in one cycle:

============================================  =========  =====
start and end (run 032, placement)            worst ns   ends
============================================  =========  =====
front to lanes' ``slot_in_ctr_out``           -0.238     135
front to lanes' ``slot_in_hash_first``        -0.222     4
epoch control to the front's column registers -0.196     120
reassembly to reassembly (return registers)   -0.191     270
epoch control to epoch control                -0.189     18
key expander to key expander                  -0.170     5
tag combiner to tag combiner                  -0.155     280
============================================  =========  =====

Changes
=======

The routing strips along the south and north edges have rows over their
whole length, so a trunk there now gets a repeater halfway between two
stations as well (``trunks.tcl``). Half hops take about 60 ps at
placement.

The front's registers that feed lanes in more than one column through
inverters or buffers alone (67: the 64 bits of ``spine_count_out``,
``spine_hash``, ``spine_hash_first`` and ``spine_sched_in``) stood in the
west column with the rest of the front.
The floorplan now puts them and their output inverters in the spine
region, and placement fixes each register, like a column register, in the
spine halfway between the west column and its farthest lane pin, so that
the wire on either side of it is half the block.

Results
=======

Run 033 is the top on the signed-off lane of a864012, taken from its
floorplan. It was placed three ways, the second and third on top of the
one before:

==================================  ===============  ===========  =========
placement, func at SS               worst            total        failing
==================================  ===============  ===========  =========
run 032 (938766c lane views)        -0.238 ns        -86.3 ns     1,104
033a, run 032's scripts             -0.239 ns        -85.8 ns
033b, half stations                 -0.217 ns        -22.4 ns     381
033c, broadcast registers           -0.045 ns        -2.3 ns      139
==================================  ===============  ===========  =========

The 139 ends left in 033c are 116 lane scan inputs, which the flow's
single constraint set times on ``core_clk`` with the flit input's budget,
and 23 others between -0.026 and 0 ns. Run 033c's four mode reports
(``make place-top``):

=======  ==================  ==================
mode     setup (SS)          hold (FF)
=======  ==================  ==================
func     -0.045 ns           -0.308 ns
shift    -2.267 ns           -0.307 ns
capture  -2.267 ns           -0.307 ns
mbist    -0.045 ns           -0.308 ns
=======  ==================  ==================

Hold is repaired after the trees. In shift and capture the worst paths are
not placement's: the lanes' timing views give their scan pins arcs on
``core_clk`` (the views are written in func mode), so a lane's
``scan_out`` reaches a scan port under the one-cycle bound between
``core_clk`` and the test clocks, and the top's own chains are not yet
stitched, so each top scan port still passes straight to its scan output.
Both are listed in ``signoff/pending``.

Runs 033a and 033b were stopped while their trees were built, once 033c
had placed.

Global route
============

Run 033c went on to its trees and global route with run 032's settings:

================  ========================  ========================
stage             run 032 (938766c views)   run 033c (a864012 lane)
================  ========================  ========================
placement         -0.238 ns, TNS -86.3 ns   -0.045 ns, TNS -2.3 ns
trees             -0.355 ns, TNS -39.7 ns   -0.429 ns, TNS -86.9 ns
global route      -1.371 ns, TNS -229 ns    -0.840 ns, TNS -498 ns
overflow          175,775                   154,713
================  ========================  ========================

The stages' own figures time the test ports too. A session of its own
(signoff's func, test straps held) routed the database again and read
-0.726 ns over 2,910 endpoints. Every group of paths across the block
fails there by 0.2 to 0.7 ns, for two reasons that placement does not see:

- The global router's wires are longer and more loaded than placement's
  estimate. A stripe trunk's hop of 191 um, with about 60 fF, takes 250 to
  320 ps (160 ps at placement). The west column's one-cycle paths to lane
  column 3 and to the east column carry three to four such hops.
- The trees deliver ``core_clk`` to the west column at 800 to 815 ps and to
  the east column and lane column 3's spine registers at 655 to 710 ps,
  so every path from west to east loses 100 to 160 ps to skew.

Both point at the data flow rather than the placement: a one-cycle hop
across 750 um does not fit the cycle once routed. Those paths need a
register stage in the RTL (on the flit path it comes out of the latency
table's spare cycles), and the tree needs balancing across the block.

Detailed route
==============

The router ran passes 0 to 5 on 12 threads in 147 minutes (run 032: 115)
at a peak of 31.6 GB, and left 5,585 violations, 1,869 of them shorts
(run 032: 4,208 and 1,371):

====  ==============  ==============
pass  run 032         run 033c
====  ==============  ==============
0     106,096         96,539
1     20,511          21,733
2     17,182          18,584
3     6,137           7,928
4     4,858           6,246
5     4,208           5,585
====  ==============  ==============

The last pass, by kind and layer (the router's own table)::

    Viol/Layer    M1    M2   V2    M3   V3    M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl      0     0    0     0  232     0  152    0   27    0   14    0
    EOL            0   162    0   114    0   155    0   28    0   13    0    1
    Metal Spacing  4   159    0   185    0   188    0   24    0   35    0    1
    Short          0   793   31   249   11   629    7   65    3  129    1    4
    eolKeepOut     0   582    0   397    0   938    0  156    0   66    0    3

4,164 of the markers lie in the spine (3,045 in run 032), 3,168 of them
between x = 20 and 100 um, where the west column meets lane column 0
(2,082 in run 032); 186 stand at x = 400 to 420 um, where the broadcast
registers now sit (23). The nets named there most often are
``lane_slot_in_ctr_in`` (616), the front's ``ingress_beat`` (346) and
``lane_bank_data`` (264). The lower overflow of the global route did not
carry into the detailed route. The cause was not traced in this run; the
1,457 more repeaters of the half stations and the broadcast registers'
nets in the spine's middle are the changes that reach those places.

Sign-off and own checks
=======================

``signoff run --only`` on run 033's final top (``runs/033-signoff-top.txt``):
structure, equiv, placement, crossings, grid, macros, power, parasitics and
corners pass; size (58,249 cells), rtl (407 registers behind the two
merged or folded registers, as in run 032), electrical (1,910 pins over
the slew limit at SS, 2,375 in run 032), slack (func setup -1.1582 ns at
SS over 3,295 endpoints, hold -27 ps at FF on 264, shift -2.40 ns at the
lanes' scan pins, recovery -0.371 ns), lvs (319 shorts) and ir (6.26% on
VDD at a lane's centre line, the ``tool:`` row, unchanged) stay open. The
routing check, run beside it, breaks 37 of 41 items with about 5,580
markers, the detailed route's violations. The drc check, and clocks, sdc,
constrained, exceptions and levels, had not reported when the session's
figures were taken.

``make check-targets-top`` passes every item: ``core_clk`` skew 92.7 ps at
SS and 74.2 ps at FF (144.5 and 119.9 ps in run 032), the stagger groups
55.9 to 93.9 ps at SS, hold buffers 6.1% and SLVT 0%. Flat timing,
``check-ir-top`` and the final-netlist simulations were not rerun on run
033.
