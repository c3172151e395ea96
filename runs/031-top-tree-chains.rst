.. ============================================================================
.. 031-top-tree-chains.rst  register names and test clock chains on the trees
.. ============================================================================

===========================================
031 Register Word Names and Tree-Stage Chains
===========================================

Two faults of the top's sign-off were fixed at their source, and the top
was taken from synthesis to global route on four threads to see what they
cost. The floorplan and the trunk plan are run 029's.

Register words
==============

The top's rtl check read 621 of 13,243 registers different on the run-030
netlist. Synthesis had turned the epoch egress unit's ``older`` and
``waiting`` arrays into memories and widened neighbouring words, so the
flops of ``older[4]`` came out as ``older[1]`` and the check paired them
with the wrong RTL words. A canonicalize step now maps every array that has
a write port to flops word by word before synthesis (fe12ec8). On this
run's netlist the rtl check proves 14,009 of 14,017 registers, and the
other eight, bits of the tag engine multiplier's partial products, pass its
random runs::

    undecided registers u_flit_path.u_tag_combiner.u_engine.u_mult.high[30]
    undecided registers u_flit_path.u_tag_combiner.u_engine.u_mult.middle[18]

The netlist has 66,010 cells. The check has not yet run on a routed
database of this netlist.

Test clock chains
=================

A lane's registers see their group's test clock about 200 ps before the
group's own top registers, and run 030's stagger groups read 214 to 263 ps
of skew at SS
without the chains that the repair stage was to add. test_clocks.tcl now
counts them on the trees and global routing inserts them (62a0752): 198
BUFx4 on the 32 lane test clock pins, each pin within 12 ps of its group's
own registers at the estimate.

Results
=======

The table compares the stages with run 029.

================  ========================  ========================
stage             run 029 (19767b8)         run 031 (62a0752)
================  ========================  ========================
placement         -0.259 ns, TNS -62.4 ns   -0.246 ns, TNS -79.6 ns
trees             -0.317 ns, hold -2 ps     -0.368 ns, hold -2 ps
global route      -1.030 ns, TNS -276 ns    -0.912 ns, TNS -301 ns
global route      hold -61 ps               hold -54 ps
overflow          177,989                   177,852
================  ========================  ========================

The routing itself is unchanged, and so are its hotspots (run 030). No
detailed route was run.
