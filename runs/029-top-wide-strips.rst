.. ============================================================================
.. 029-top-wide-strips.rst  routing strips sized for trunks on M4 and M6
.. ============================================================================

=======================================
029 Routing Strips for M4 and M6 Trunks
=======================================

Run 028 routed the trunk nets on M4 to M7 and found the routing strips' M4
and M6 full, because a strip band of four rows took 30 trunks on tracks
that counted M2. This run made each strip 44 rows high with ten bands of
20 trunks (19767b8), which moved both lane rows up by 3.78 um and made the
die 7.56 um taller, 865.134 x 216.270 um, and took the top from its
floorplan to global route on eight threads. It also carries the grid of cfba5c6 (every spine
rail with its via stack) and the sign-off sources for the new die.

Results
=======

The table compares the stages with run 028 on the strips of 30 rows.

================  ========================  ========================
stage             run 028 (f102a45)         run 029 (19767b8)
================  ========================  ========================
trunks            1,477 of 1,623 long nets  1,452 of 1,623 long nets
placement         -0.226 ns, TNS -26.0 ns   -0.259 ns, TNS -62.4 ns
trees             -0.347 ns, hold -11 ps    -0.317 ns, hold -2 ps
global route      -1.059 ns, TNS -237 ns    -1.030 ns, TNS -276 ns
overflow, M4      112,810                   71,391
overflow, M6      59,680                    44,810
overflow, total   241,434                   177,989
================  ========================  ========================

The strips now have room for their trunks: the trunks' guides take 127 to
137 mm of M4 and 81 to 91 mm of M6 in each strip, against about 212 mm and
145 mm of track there. The overflow on M4 and M6 is not in the strips. The
router's own report shows none there, but 6,550 on horizontal edges of the
spine (1,655 of them between x = 50 and 100 um, under lane column 0, as in
run 027) and about 16,000 on edges over the lanes that it gives no
capacity. The per-layer overflow comes from the layer assignment of nets
that may not use M2 and M3, where the router's two-dimensional capacity
still counts those layers: the trunks' ends in the spine and the channels.

Next
====

The stage stops at global route, and no detailed route ran on it. The
router's report shows how it sees the stripes: its gcell rows there are
about 0.29 um high, and it gives a full row of a stripe 3 horizontal
tracks (about 26 a stripe, against 24 trunks planned on its 39 M6
tracks), and the rows at a stripe's edges none. 892 edges inside stripes
stand over that capacity of 3, nearly all in the stripes within 30 um of
the spine, which the trunk plan fills first, and 354 more at the stripes'
edges. The trunk plan's 24 a stripe is therefore too many for the router's
model near the spine, and trunks overflow into the spine and the strips;
the spine under lane column 0 remains the fullest place of the top. These
edges and the 16,000 or so over the lanes with no capacity keep the
overflow in the tens of thousands, which also stops the repair at global
route (run 028).
