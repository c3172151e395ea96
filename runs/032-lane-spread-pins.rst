.. ============================================================================
.. 032-lane-spread-pins.rst  lane ports four M5 tracks apart, and the top on it
.. ============================================================================

====================================================
032 Lane Ports Four Tracks Apart, and the Top on It
====================================================

Run 030 left 93% of the top's routing violations in the spine, in strips 30
to 45 um into each lane column. This run traced them to the lane's ports,
rebuilt the lane with its ports spread, signed it off, and routed the top
on it.

Cause
=====

Of the 3,128 markers in the spine between x = 60 and 80 um in run 030's
detailed route, 944 name a net of ``lane_slot_in_ctr_in`` and 457 one of
``lane_bank_data``; the other three hotspots show the same two buses
first. Both feed a column's north and south lanes alike, so their pins
stand at the same x on both sides of the spine. The lane's pins are M5
rectangles 0.024 by 0.084 um at its north edge, and the pin placer had set
554 of the 705 gaps between neighbouring signal pins at two M5 tracks
(0.096 um), with up to 104 pins in 10 um. Each pin needs a via down to M4
beside its neighbour's, and the markers there are M2 and M4 shorts, end of
line keep-outs on M2 to M4 and cut spacing on V3 and V4. Pin density alone
does not explain them: x = 150 um carries 174 pins in 10 um and had no
marker, because those pins are not pairs of one net facing each other.

Lane
====

``place_lane.tcl`` now places the ports at least four M5 tracks (0.192 um)
apart (02f53d2). 685 of the 705 gaps are four tracks, and at most 53 pins
stand in 10 um. The lane then placed at -0.8 ps and built its trees at
-10 ps.

Its global routing stopped twice before (run 030) on a router fault in the
incremental route that closed the repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (157, 120) usage=65535 limit=3300

The repairs now work on the resizer's own estimates, and the incremental
route covers only the legalization's moves (938766c). That route passes,
but the first pass read -62 ps once its nets were rerouted, so a second
pass repairs on the rerouted wires: +0.003 ns, hold +10 ps. Detailed
routing ended with no violation in 23 minutes on 8 threads. The lane's GDS
step then stopped on a duplicate ``MACRO ide_lane``: KLayout read the
abstracts that the previous build had left beside the DEF, and now reads
only the listed LEFs (28cd8d2).

Sign-off on that lane (938766c) failed two checks: setup in shift and
capture by 9 ps, on two paths from ``core_rst_n`` to the BIST address
registers, whose max delay ignores the capture clock's latency, so the func
repair stage never saw them; and four pins at 324 ps of slew against 320.
The repair stage now runs a second pass in shift mode on the first pass's
extracted wires, and repairs slews with a 10 ps margin in each pass
(a864012): two slews repaired (one resize, two buffers), and seven cells
sized in shift mode (+31.6 ps on its extraction).

``signoff run signoff/ide_lane.toml --record`` on a864012: SIGNOFF PASS, 27
checks passed, and the figures written to ``runs/signoff.csv``
(``runs/032-signoff-lane.txt``). The own checks on the final lane pass:

==========================  ==============================================
check                       result
==========================  ==============================================
setup, SS                   +0.020 ns func and mbist, +0.028 ns shift and capture
hold                        +0.006 ns (FF, func)
IR drop                     0.47% VDD, 0.44% VSS
shift IR drop, worst slot   0.59% (slot 3, VSS)
core_clk skew               75.4 ps SS, 51.0 ps FF
stagger group skew          19.3 ps or less
hold buffers, SLVT          2.8%, 0%
chains                      16 of 119 to 143 flops, none crossing groups
key cones                   pass
MBIST, scan shift           pass (final netlist)
==========================  ==============================================

Top
===

The top was taken from its floorplan to global route on the lane views of
938766c (before the shift-mode pass, whose views differ only in timing),
with run 031's synthesis and scripts:

================  ========================  ========================
stage             run 031 (62a0752)         run 032 (938766c views)
================  ========================  ========================
placement         -0.246 ns, TNS -79.6 ns   -0.238 ns, TNS -86.3 ns
trees             -0.368 ns, TNS -97.5 ns   -0.355 ns, TNS -39.7 ns
global route      -0.912 ns, TNS -301 ns    -1.371 ns, TNS -229 ns
global route      hold -54 ps               hold -51 ps
overflow          177,852                   175,775
spine overflow    6,493                     4,817
================  ========================  ========================

The spine's overflow (the congestion report's gcells between y = 101.5 and
112.5 um) fell by a quarter, most at the hotspots: x = 240 to 280 um from
465 to 21, 440 to 480 um from 609 to 243. The worst slack at global route
grew by 0.46 ns while the total fell; the global router's estimate was not
read path by path, because a session that reads the guides back cannot
estimate parasitics from them (GRT-0008) and a second global route would
not fit in memory beside the detailed route.

Detailed route
==============

The router ran passes 0 to 5 on 12 threads in 115 minutes (run 030: 161),
at a peak of 31 GB, and left 4,208 violations, 1,371 of them shorts (run
030: 10,796 and 3,735).

====  ==============  ==============  =======
pass  run 030         run 032         minutes
====  ==============  ==============  =======
0     114,936         106,096         40
1     27,418          20,511          38
2     23,309          17,182          16
3     12,895          6,137           10
4     11,598          4,858           6
5     10,796          4,208           6
====  ==============  ==============  =======

The last pass, by kind and layer (the router's own table)::

    Viol/Layer    M1    M2   V2    M3   V3    M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl      0     0    0     0  183     0  116    0    9    0    9    0
    EOL            0   100    0    99    0   115    0   25    0    7    0    2
    Metal Spacing  3   114    0   169    0   134    0   31    0   22    0    2
    Short          0   643   28   176    8   403    4   30    1  118    0    1
    eolKeepOut     0   414    0   344    0   736    0  114    0   42    0    6

By place (markers of the router's report, the spine taken as y = 101.5 to
114.5 um):

==========================================  ========  ========
where                                       run 030   run 032
==========================================  ========  ========
spine, x = 20 to 100 um (lane column 0)     3,848     2,082
spine, x = 240 to 280 um (column 1)         1,256     0
spine, x = 400 to 480 um (column 2)         2,373     123
spine, x = 620 to 660 um (column 3)         1,849     236
spine, elsewhere                            761       604
west column, x = 0 to 40 um, off the spine  615       1,102
elsewhere                                   94        61
all                                         10,796    4,208
==========================================  ========  ========

The strips of columns 1 to 3 are gone. What is left stands where the west
column meets the spine: the west column's register read data, ingress beats
and slot indices fan out there into the spine's column registers of lane
column 0, and 3,184 of the 4,208 markers lie in the west column off the
spine or in the spine between x = 20 and 100 um. The
nets named most often in the spine are still the two shared buses
(``lane_slot_in_ctr_in`` 430, ``lane_bank_data`` 227), then
``ingress_beat`` (208), ``lane_slot_in_ctr_out`` (169) and
``lane_hash_data`` (127).

Timing on the routed wires
==========================

A session of its own read the extracted route in func (the repair stage's
reading, ``read_constraints func`` with the test ports free): setup -1.182
ns at SS over 2,785 endpoints, TNS -719 ns, and hold -33 ps over 752
endpoints (run 030: -1.479 ns over 2,809, -674 ns, -52 ps). The worst path
leaves lane 0 on ``hash_data[30]`` 555 ps after its clock pin and crosses
the die to the tag combiner in the east column through three trunk hops of
490, 433 and 566 ps, the last into an OR4 on 92 fF.

Final netlist
=============

On the final top of this run and its lane (938766c), ``make
sim-top-final``: the four-state run passes (no control output unknown after
reset), and the top's shift simulation passes through all 160 chains (the
lanes' 128 and the top's own 32, at most 399 flops), entered in mid-traffic
after six flits out, with the scan and functional outputs held through cycle 400.
On the signed-off lane's final netlist (a864012), the MBIST run passes on
good register files and fails on the planted stuck bit, as it must.

Own checks on the final top
===========================

``make check-targets-top`` on this run's final top: every stagger group now
meets 100 ps, at 56.6 to 88.5 ps at SS and 42.6 to 65.9 ps at FF (run 030:
214 to 263 ps), with the 166 delay buffers on the lanes' test clock pins
that global routing inserted; the lanes' registers stand within their
groups' spread. core_clk misses at 144.5 ps at SS and 119.9 ps at FF (run
030: 103.4 and 84.8 ps), from lane 1's clock pin at 715.0 ps to the key
expander's slot_key registers at 859.5 ps. Hold buffers are 6.0% of the
top's cell area and SLVT cells 0%. The floorplan items pass: channels
11.664 um, spine 10.592 um, pin sides, lane orientation and tracks, and no
signal net above M7.

Sign-off of the top
===================

``signoff run signoff/surigao_ide.toml --only`` on this run's final top,
every check but lock, design, bench, coverage, mutants and gatesim (the RTL
is unchanged, and CI runs them), on 8 threads in 63 minutes
(``runs/032-signoff-top.txt``). Placement, structure, equiv, grid, macros,
power (718 mW), crossings, parasitics, corners, exceptions, constrained and
sdc pass. Open, each in ``signoff/pending``: size (58,249 cells); slack
(func setup -1.1815 ns at SS over 2,703 endpoints, hold -0.7 ps at SS on 2
and -32 ps at FF on 632, recovery -0.276 ns, shift -2.43 ns); electrical
(2,375 slew pins at SS); lvs (306 shorts); routing (4,229 markers, 1,384
shorts, no open); drc (15 rule items on 383 windows, 5,186 markers M4.W.3
and 613 others); ir (6.26%, the ``tool:`` row); rtl (407 of 13,317
registers, all behind the two registers that synthesis merges or folds).
clocks failed only on its port skew row, under which nothing failed any
more, and the row was removed. levels failed because the output folder
held the run of the lane before its shift-mode pass.
