.. ============================================================================
.. 008-lane-rebuild.rst  lane rebuilt by make after the run 007 fixes
.. ============================================================================

=====================================
008 Lane Rebuilt after the 007 Fixes
=====================================

``make route-lane`` rebuilt the lane from its netlist to GDS and views on a
clean build folder with the scripts of commit 833a694, in one pass of
about 70 minutes on eight threads. ``signoff run signoff/ide_lane.toml
--record`` then took 20 min 48 s.

Flow
====

The placement gained 1,186 tie cells, one for each load. The clock-tree
stage inserted 3,059 hold buffers, global routing ended with no overflow
and 30.7% usage, and detailed routing with no violation. On the flow's own
extraction the routed lane missed by 22.9 ps, and the repair resized 792
cells to reach +30.1 ps before the incremental route.

Sign-off
========

The figures moved as given below, from run 007 to this run.

====================================  ===========  ===========
check                                 run 007      run 008
====================================  ===========  ===========
setup, func, SS                       -0.017 ns    met
setup, shift and capture, SS          -0.305 ns    -0.203 ns
hold, worst                           -0.007 ns    +0.003 ns
slew                                  507 pins     1 pin, 0.4 ps over
IR drop, VDD                          3.74%        0.77%
gatesim items passed                  0 of 20      19 of 20
crossings in capture, unlisted        43,540       20,698
passed checks                         22           22
====================================  ===========  ===========

The remaining misses and their changes are listed below. The changes are
in commits after 833a694 and are judged in the next lane run.

==========  ===============================================  ===========================================
check       cause                                            change
==========  ===============================================  ===========================================
slack       ``core_rst_n``, timed from its core_clk source,  one test period bounds the reset into the
            into 43 datapath flops under the 1 ns bound      stagger groups, since it is steady in shift
            of the key zone                                  and capture
electrical  one pin at 320.4 ps against 320 ps               slews are repaired with a 10% margin
ir          5.36 mV at a register file, whose current        macro straps 0.216 um wide instead of 0.12
            still enters at one end of an M4 bar
crossings   the datapath on test clocks meets the key zone   listed as capture-mode crossings, bounded
            and register files on core_clk in capture        in the SDC
gatesim     the top's tag-engine check ``beat_out_of_read``  open: the top's checks need test_mode in
            fires in test mode, where the stitched lane      their condition
            shifts ``hash_valid``
==========  ===============================================  ===========================================

Own checks
==========

``scripts/check_targets.tcl`` on this lane passed every target. The figures
are given below.

=========================  =============================
target                     result
=========================  =============================
hold buffers               3.1% of 6,250 um2 of cells
SLVT share                 0% of 51,341 cells
core_clk skew, SS and FF   78.4 ps and 47.1 ps
group skew, SS             15.5 to 20.7 ps
group skew, FF             12.0 to 16.1 ps
=========================  =============================

The chain trace passed on the final database: 16 chains of 128 to 173
flops, four in each group, none crossing groups (Lane Scan Chains).

On the final netlist of this run, ``make sim-lane-final`` passed: the
memory BIST with good register files (``mbist: PASS``), and a shift of all
16 chains, longest 173 flops, with no error (``SCAN PASS: 16 chains, 237
shifts, 0 errors``).
