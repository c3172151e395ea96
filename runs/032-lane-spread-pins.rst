.. ============================================================================
.. 032-lane-spread-pins.rst  lane ports four M5 tracks apart, and the top on it
.. ============================================================================

=================================================
032 Lane Ports Four Tracks Apart, and the Top on It
=================================================

Run 030 left 93% of the top's routing violations in the spine, in strips 30
to 45 um into each lane column. This run traced them to the lane's ports,
rebuilt the lane with its ports spread, signed it off, and took the top
through placement, trees and global routing on it.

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
