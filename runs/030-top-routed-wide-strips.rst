.. ============================================================================
.. 030-top-routed-wide-strips.rst  routed top on the routing strips of 44 rows
.. ============================================================================

=========================================
030 Routed Top on the Wide Routing Strips
=========================================

This run took run 029's global route (19767b8, the scripts of b6c940a) through
detailed routing, extraction, the repair stage and the final database. It is
the first routed top since run 027, and the first whose final database
carries the repair stage: the incremental global route of that stage had run
for over 15 minutes without ending on run 027's database, and ends in about
13 minutes since it skips its congestion passes (c1eaf46).

Detailed route
==============

The router ran passes 0 to 5 on 12 threads in 161 minutes, at a peak of
31 GB. Pass 0 left twice run 027's count, most of it on M4, where the trunk
nets now run, and the later passes brought it to 10,796.

====  ==============  ==============  =======
pass  run 027          run 030         minutes
====  ==============  ==============  =======
0     60,087          114,936         39
1     20,748          27,418          34
2     17,914          23,309          21
3     10,954          12,895          24
4     9,896           11,598          20
5     9,258           10,796          19
====  ==============  ==============  =======

The last pass, by kind and layer (the router's own table)::

    Viol/Layer    M1    M2   V2    M3   V3    M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl      0     0    0     0  392     0  291    0   50    0   21    0
    EOL            0   308    0   197    0   327    0   32    0   36    0    2
    Metal Spacing  9   286    0   355    0   361    0   38    0   66    0    2
    Short          0  1633   73   409   10  1395   14   80    5  214    2    4
    eolKeepOut     0  1143    0   682    0  1924    0  230    0  151    0    6

Of the 10,796 markers, 10,085 lie in the spine band (y from 102 to 114.5 um).
They are not spread along it. They stand in strips about 10 to 20 um wide,
30 to 45 um into each lane column, at x = 60 to 80 um (3,349), 260 um
(1,188), 440 to 460 um (1,852) and 640 um (1,660), and across the whole
height of the spine. That is where the lane's ports are densest. The lane's
708 signal pins average 20 in 5 um of its edge, but 104 of them (counter
inputs and bank data) stand between x = 30 and 40 um, and the north and south
lanes face each other there with the same pins, so the spine gets 208 pins
in a 10 by 10.6 um window besides its own cells. Column 0 takes the most
because the spine under it also carries the west column's nets.

Timing on the routed wires
==========================

Extraction and a separate session on the routed database read, at SS:

==========================  ==================  ==================
figure                      run 027 (routed)    run 030 (routed)
==========================  ==================  ==================
func setup WNS              -1.694 ns           -1.479 ns
func setup TNS              -892 ns             -674 ns
hold WNS                    -42 ps              -52 ps
==========================  ==================  ==================

The worst path goes from the front's close counter to the lanes' counter
inputs of column 3 through three trunk hops of 566, 599 and 345 ps, with 112,
69 and 119 fF of wire each, where the trunks' hops read 92 to 133 ps on the
trees' estimate (run 029). The detailed router detoured those trunks around the spine's
congested strips::

    trunk7216/Y (BUFx16f_ASAP7_75t_L)   111.9 fF  566.2 ps  1623.7 ps
    trunk7215/Y (BUFx16f_ASAP7_75t_L)    68.8 fF  599.2 ps  2222.9 ps
    trunk7214/Y (BUFx12f_ASAP7_75t_L)   118.8 fF  344.7 ps  2567.6 ps
    u_lane_3/slot_in_ctr_out[84]        1124.1 ps slew       2941.9 ps

Of the 2,813 violating endpoints that a path search returned, most paths start
and end in the reassembly (958), then the tag combiner (304), the reassembly to the tag
combiner (278) and the front (213): one-cycle paths that cross the die from
the spine's return registers and the west column to the east column.

Repair stage
============

The delay chains for the lanes' test clocks, counted on the routed clocks,
came to 254 buffers. The repair sized 4,394 cells (2,378 up, 2,016 to a
faster flavour), which left setup at about the same WNS, and 3,373 nets lost
their wires. Its incremental global route, without the congestion passes
(c1eaf46), took 13 minutes where run 027's had not ended after 15. Its
detailed route then reworked the whole spine: 9,850 violations at 10% of
its first pass, 36,130 at 50% and 61,425 at 90%, which it had not finished
after 75 minutes, so it was stopped. The final database follows the
detailed route again (7b06655), without the delay chains and hold buffers.

Final database and checks
=========================

The final database was taken from the detailed route (7b06655). Sign-off
ran in two parts on it, every check but the bench's and drc on four
threads, then power, ir and levels again with the lane's own run in the
output folder::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  power        4 of 4 items passed (716.83 mW)
    OPEN  routing      4 of 40 items passed (10,817 markers, 3,511 shorts, no open)
    OPEN  lvs          6 of 7 items passed (279 shorts)
    OPEN  slack        51 of 84 items passed (func setup -1.4774 ns at SS)
    OPEN  clocks       48 of 50 items passed (port skew 50.9 ps at SS)
    OPEN  rtl          5 of 6 items passed (621 of 13,243 registers)
    OPEN  ir           0 of 2 items passed (6.2479% VDD, 4.8821% VSS)

In the first part the lane's own sign-off report was missing from the
output folder. The ir check then gave each lane 0 W, read 0.90% on VDD and
passed, while the levels check failed on the missing run. With the report
in place it read 6.25% at a lane's centre line, the pin model that its
``tool:`` row describes. The project's own checks on the same database:

=============================  ===============================  =========
check                          result                           limit
=============================  ===============================  =========
check-ir-top, func             0.88% VDD, 1.07% VSS at 717 mW   1.8%
check-shift-ir-top, worst      1.46% VSS (slot 3, 1.25 x)       2.25%
check-targets-top, core skew   103.4 ps SS, 84.8 ps FF          100 ps
check-targets-top, groups      214 to 263 ps SS                 100 ps
flat timing, func              setup -1.662 ns, hold -22 ps SS
flat timing, shift             setup -1.969 ns, hold -151 ps SS
=============================  ===============================  =========

Both IR checks pass on this grid (mesh of 74eb53b, lane halo of cfba5c6),
where run 027's read 4.56% and up to 73%.

Next
====

The routing hotspots follow the lane's pin clusters, so the lane's ports
should be spread along its edge (a new lane layout and views), and the
spine's cells kept away from those clusters meanwhile. A lane placed with
its pins at least four M5 tracks apart stopped in the repair of its global
route on a router fault and was not taken further::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (143, 117) usage=65535 limit=3300

The one-cycle paths across the die are the other limit, even without
detours.
