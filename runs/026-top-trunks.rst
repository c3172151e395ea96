.. ============================================================================
.. 026-top-trunks.rst  top trunks on stripes and edge routing strips
.. ============================================================================

===============================================
026 Top Trunks on Stripes and Routing Strips
===============================================

Run 025 left the top's global route without convergence, with 862 to 1,156
top nets across a lane column. This run found that both ends and every
repeater of nearly all of those nets stood in the spine, and that the
global router's model of the lanes' reserved stripes holds a third of
their tracks. The long nets are now built as trunks, each on one stripe or
one band of a new routing strip along the south or north edge, and the
top routes. The runs were on 79dcc52 (trunks on the stripes only),
7aca638 (routing strips) and 0fbe028 (trunks one way from their driver),
on eight threads.

Where the Nets Ran
==================

Of the 1,198 top nets that crossed the cut at x = 400 um on run 025's
trees, 1,159 had their westmost and eastmost pins within the spine's
height (y from 90 to 110 um). Most were two-pin nets between the
electrical repair's buffers, which the placement strings along the
spine::

   cut 400 um: 1,083 nets with pins more than 100 um apart
     256  reassembly return registers to the reassembly
     224  front to its column registers
     128  lane hash readouts to the tag combiner
      80  key expander bank and hash-key writes

A net whose two ends lie in the spine reaches a stripe only by a detour
of up to 80 um into a lane and back. FastRoute's pattern routes never
take it, and its maze passes found few of them, so nine tenths of the
overflow lay within 30 um of the spine (run 022).

Stripes in the Global Router
============================

The congestion report gives each overflowing gcell edge its capacity. The
gcells (0.57 um) inside a stripe show three horizontal tracks, where the
stripe has nine M6 tracks in each. The router's resource table confirms it
at block level (one session each, no layer adjustment):

===============================================  ==========  ==========
top database                                     M6          M7
===============================================  ==========  ==========
as placed                                        1,372,656   2,019,400
lanes removed                                    4,473,167   4,026,624
lanes' M5 or M6 obstructions removed             1,372,656   2,019,400
===============================================  ==========  ==========

With the lanes in place the router keeps about 10% of the M6 and 35% of
the M7 over them, whatever their obstructions say, while the stripes are a
third of the lane's M6 and M7 is free over a lane. The cause inside the
router was not found. Its overflow over the lanes is therefore no measure
of routability here, and the flow's global route of the top now keeps its
result with congestion after ten passes for the detailed router to judge
(``grt.tcl``).

Trunks
======

``trunks.tcl`` runs in the placement after the ``scan_en`` tree and before
the electrical repair. Every net whose pins lie more than 60 um apart
across a station (a channel centre, or the inner edge of the west or east
column) is a candidate, up to 24 loads. The longest first, each takes the
band with the fewest trunks along its extent, the nearest to the spine
among equals, and gets a BUFx8 repeater at each station on its way,
standing at the band's height. The hops between repeaters are held, so the
later repairs size the repeaters but do not rebuffer them, and repair
skips pin swaps at the top, which ignore held nets (ODB-0372). The top's
wire estimate now uses M4 across and M5 up instead of the kit's mean of
all layers, which read a 190 um hop at 240 ps.

With the stripes alone (at most 30 trunks of 39 tracks), 948 of 1,627
long nets fitted. That placement also had a fault: a driver between the
columns took stations on both sides, so its trunk ran back and forth
across the block (placed slack -2.13 ns on one hash readout path). Its
figures below are kept for the record but judge nothing. The fault was
fixed in 0fbe028.

The spine and the stripes hold about 1,100 usable tracks across a lane
column, about as many as the long nets, so the block gained a routing
strip of 30 rows (8.1 um) between each lane row and the block edge
(7aca638). A strip band of four rows takes up to 30 trunks on M2, M4 and
M6, and a stripe now at most 24. The block is 865.134 x 208.710 um, and
the sign-off power sources moved with the bumps (``bump_sources.py``; the
old list stood 4.6 um off the bumps since run 022 widened the west
column).

Results
=======

The table below gives the placed and tree slack at SS (hold at FF) and
the overflow of a global route of that database. Overflow counts
FastRoute's own model, which undercounts the stripes as shown above.

=================================================  ==========  ===========  =========  ==========
database                                           setup WNS   setup TNS    hold WNS   overflow
=================================================  ==========  ===========  =========  ==========
run 025, placement                                 -0.204 ns   -55.7 ns                631,846
stripes only, placement (two-way fault)            -0.214 ns   -116.6 ns               501,171
stripes only, trees (two-way fault)                -0.540 ns   -203.7 ns    -0.002 ns
routing strips, placement (0fbe028)                -0.250 ns   -27.9 ns                32,850
routing strips, trees                              -0.373 ns   -124.7 ns    +0.004 ns  58,499
=================================================  ==========  ===========  =========  ==========

The overflow of run 025 and of the first trunks is from one pass, the last
from ten passes. With the strips, 1,478 of 1,625 long nets are trunks on
38 bands, with 3,824 held hops, and the trees added 12,732 hold buffers.
The remaining overflow on the placement is 26,277 on M7, over the lanes
where the router keeps a third of the tracks. The flow's own global route
of the tree database (``grt.tcl`` on efc9346, ten passes, 14.5 minutes)
left 58,499, of which 44,454 on M7, with M6 37% and M7 10% used.

A detailed route of the strips' placement (6 threads, ten global passes,
five iterations) gave the violations below. The same test on the first
trunk placement, with the two-way fault, ended its first iteration with
729,912.

=========  ==========  ========
iteration  violations  minutes
=========  ==========  ========
0          36,170      16.8
1          9,606       15.9
2          8,207       8.0
3          4,469       11.8
4          3,921       9.5
=========  ==========  ========

Of the 3,921 left, 3,617 lie in the spine (shorts and end-of-line spacing
on M2, M3 and M4 among its cells), most under lane columns 0, 2 and 3, 237
in the west and east columns, 55 over the lanes and none in the strips.
The trunks themselves route. The spine's cells are the next limit. On
that placement the spine's rows under lane column 0 are 35 to 43% full
(x from 50 to 150 um), with about 870 repair buffers of the nets from the
west column that stayed under the 60 um trunk span or found no band, beside
380 column registers. The same rows under columns 1 to 3 hold 12 to 32%.

The flow's stage did not get past its repair. After the global route it
starts incremental routing and repairs on the global-route parasitics,
and every repeater that repair_design adds reroutes its net with a search
for the nets near each congested gcell (``findNetsNearPosition``, seen in
a stack of the running stage). With the stripes' overflow in the router's
model that search ran for 50 minutes without the repair's first progress
line, and the stage was stopped. The top's repair at global route has to
work without incremental routing, or after a global route that the router
models without that overflow. Detailed routing of the top was not started
in the flow.

The stage as it now stands (718ff30) wrote the global route of the tree
database with the same 58,499 overflows, in 16.5 minutes. On its own
global-route parasitics it reports -1.401 ns setup (TNS -657 ns) and
-58 ps hold. Its guides read back in another session give -0.388 ns, on a
lane hash readout whose trunk runs in a routing strip at about 210 ps a
190 um hop, which points to its hops on M2 and M4 there rather than M6.
The worst hold there is -97 ps from ``scan_in`` to a scan input in func,
where the constraints hold the scan ports to a core cycle. Both go to the
repair after the detailed route, with more stations along the strips and
the trunks' layers as the first changes to judge.

The placed endpoints below -50 ps are the front's egress counter fields
into lanes 3 and 7 (58 each) and the scan inputs into the lanes' scan pins
(53), which the func constraints hold to the flit input budget.

The flow's detailed route (``route.tcl``, 8 threads) then started on that
global route. Its first iteration ended with 60,087 violations after 28
minutes and its second with 20,748 after a further 31, and it was stopped
at the end of the working time, with no routed database written. The tree
stage's clock and hold buffers add to the spine's fill, so the first
iteration read above the test on the placement (36,170).
