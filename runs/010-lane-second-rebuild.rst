.. ============================================================================
.. 010-lane-second-rebuild.rst  lane rebuilt after the run 008 fixes
.. ============================================================================

======================================
010 Lane Rebuilt after the 008 Fixes
======================================

``make route-lane`` rebuilt the lane with the flow of commit 9e9ab57 in 73
minutes, from placement on. The routed repair first stopped with DRT-1231 (a
pin without access point on a net that the repair had not touched), so the
stage now takes up that cell's wires and routes again; it then ended with no
router violation and +17.6 ps on the flow's extraction, three endpoints
short of its 30 ps margin. ``signoff run signoff/ide_lane.toml --record``
took about 13 minutes on twelve threads.

Sign-off
========

Twenty-three checks passed, ir and electrical among them for the first
time. The figures moved as given below.

====================================  ===========  ===========
check                                 run 008      run 010
====================================  ===========  ===========
setup, func and mbist, SS             met          +0.018 ns
setup, shift and capture, SS          -0.203 ns    -0.213 ns
hold, worst (FF)                      +0.003 ns    +0.006 ns
slew                                  1 pin over   none
IR drop, VDD                          0.77%        0.47% (3.31 mV)
clock-pin slew at TT                  met          127 ps at one pin
port-register skew, core_clk, SS      met          55.7 ps (at most 50)
gatesim items passed                  19 of 20     19 of 20
coverage, lines and branches          --           99.5%, 99.6%
mutants, all and control              --           90%, 85%
passed checks                         22           23
====================================  ===========  ===========

The shift and capture miss moved from the reset to the datapath inputs that
reach the register files' read controls on core_clk, under the 1 ns bound
of the key zone. The SDC now bounds those inputs by one test
period, because bank reads are forced to zero in test mode. ``signoff run
--only sdc,constrained,exceptions,slack`` on this layout with that SDC
passed all 78 slack items. The bound made ``core_rst_n`` an asynchronous
input in capture, which crossings then listed (41 crossings); its entry is
in the configuration, and the next whole run judges it.

Open
====

The clock-pin slew of 127 ps is at ``u_mbist/mismatch[4]``, and 30 key
registers sit up to 55.7 ps from the mean arrival of core_clk's port
registers. Both come from the key zone's tree and need the next flow run.
The gate-level run in test mode stays open for the top's checks, which are
not gated by test mode.

Own checks
==========

``scripts/check_targets.tcl`` passed every target: hold buffers 3.1% of
6,253 um2 of cells, no SLVT cell, core_clk skew 82.8 ps (SS) and 62.7 ps
(FF), group skew 18.1 ps or less. The chain trace passed (16 chains of 136
to 176 flops), and ``make sim-lane-final`` passed the BIST and the shift of
every chain on the final netlist.
