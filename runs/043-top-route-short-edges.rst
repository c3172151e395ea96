Run 043: the top routed on run 042's floorplan, and the short-edge rules
========================================================================

Question
--------

Run 041's GDS breaks M1.S.1, M2.S.1 and M3.S.1 (gaps under 18 nm) in the
west column and in the spine under lane column 0, which sign-off's drc did
not report. Run 042 added an own deck for gaps under 18 nm and changed the
top's floorplan (flit pins eight M4 tracks apart, a west column 17.28 um
wider, placement density 0.5), but its top was not routed. Does the top
laid out on those changes hold such gaps, and what does the layout hold
at the kit's larger spacings for short edges, which no check measured?

Short-edge spacing
------------------

The kit asks 18 nm between two facing M1, M2 or M3 edges longer than
36 nm, 25 nm when one is longer than 36 nm and the other is not, 27 nm
when both are 24 to 36 nm long and 31 nm when both are 24 nm or shorter
(the rule texts of the flow's deck, M1.S.1 to M1.S.4-5). The flow's deck
measures a gap only when its marker polygon touches edges of one length
class alone, so a gap between two classes is judged by none of its rules.

``signoff/rules/metal_spacing.drc`` (c830ce4) now reports four items per
layer: S.18 (any gap under 18 nm), S.25 (edges of two length classes
under 25 nm; for an edge of 24 nm or less facing one of 24 to 36 nm the
rule texts give no figure, and the kit's deck judges that pair at 25 nm),
S.27 and S.31. ``make check-spacing-deck`` draws a layout with an M1 pair
of line ends 10 nm apart, an M2 line end 12 nm from a wire's side, two M3
ends 30 nm wide and 26 nm apart, and two legal pairs (an M2 line end
26 nm from a wire and M3 wires 20 nm apart), and fails unless exactly
M1.S.18, M1.S.31, M2.S.18, M2.S.25 and M3.S.27 are reported.

``signoff run signoff/ide_lane.toml --only drc`` on run 042's lane (1,011 s):

::

  FAIL  drc          4 of 7 items passed
        fail own/metal_spacing/M1.S.25: 12051 of 'M1: facing edges of two length classes closer than 25 nm'
        fail own/metal_spacing/M1.S.31: 1934 of 'M1: facing edges both 24 nm long or less closer than 31 nm'
        fail own/metal_spacing/M3.S.25: 3746 of 'M3: facing edges of two length classes closer than 25 nm'

No gap under 18 nm and none on M2. The deck run alone on the same GDS
(8 min 11 s on one thread) gives the markers' places, and each marker's
two edges were matched to the shapes that they belong to
(a script of this session, not committed):

=========  ======  ===========================================================
item       count   shapes
=========  ======  ===========================================================
M1.S.25    10,896  the router's M1 pad of a VIA12 and a cell's M1: the pad
                   stands a few nm off the pin, and its 22 nm side faces the
                   next pin 18 to 23 nm away
M1.S.25    1,154   two cells' M1 shapes, one edge cut short where a pad
                   merges with the pin
M1.S.25    1       inside the kit's OR5x1_ASAP7_75t_L
M1.S.31    1,969   a VIA12 pad and a cell's M1
M1.S.31    18      two cells' M1 shapes
M1.S.31    2       inside the kit's CKINVDCx16_ASAP7_75t_R and
                   NOR2x2_ASAP7_75t_R
M3.S.25    3,746   the power grid's via stacks from the M2 rails to the M4
                   straps (VIA23_1_3_36_36 with VIA34_1_2_58_52), whose M3
                   pads reach 40 to 45 nm to each side of their track: the
                   pad's 34 nm side stands 21 nm from the signal wire on the
                   next M3 track
=========  ======  ===========================================================

The technology LEF that the router follows asks 18 nm between M1 shapes,
with a 31 nm keep-out only in front of a line end, and 18 nm between M3
shapes beside an end-of-line rule, so the router holds 18 nm at these
places. The lane passed drc before the deck measured these rules; it now
fails on them, and the three items are rows of ``signoff/pending``.

Top
---

The top's database at global route from run 042 (08e1d35 on run 042's
lanes, kept in the build folder) went on to the detailed route (``make
route-top`` with every lane file held by ``make -o``; every stage before
it was found up to date by its stamp), ten passes on fourteen threads,
beside the lane's drc, the deck's own runs on the lane and one early sign-off of the lane, at a peak of about 32.5 GB:

=====  ==========  ==========  ==========
pass   run 043     run 041     run 040
=====  ==========  ==========  ==========
0      96,900      107,010     101,110
1      17,264      23,580      21,843
2      12,811      20,110      18,294
3      4,158       8,601       7,367
4      3,477       6,719       6,364
5      2,869       6,139       5,816
6      2,608
7      2,507
8      2,416
9      2,243
=====  ==========  ==========  ==========

The ten passes took 5 h 17 min (the first and second 75 min each, the
later ones 15 to 27 min), at a peak of 34.1 GB. After six passes the route
held fewer than half of run 041's violations (2,869 against 6,139), and
the last four removed 3 to 9% each. Of the 2,243 left (router's report,
``5_4_route_drc.rpt``), 871 are shorts (60 naming VDD and 59 VSS), 806
end-of-line keep-outs, 229 metal spacings, 179 end-of-line spacings, 122
cut spacings and 19 cut shorts, on M2 (868), M4 (762), M3 (316) and
fewer above. None stands in the west column (x < 49.896 um), where run
041 had its M1 and M2 faults and run 040 202 markers by the flit pins.
2,152 stand in the spine (y = 102.848 to 113.44 um): 1,579 in its first
80 um under lane column 0 (x = 49.9 to 130 um), where the global route
had 1,103 congested gcells, and 573 further east; 91 elsewhere. The nets
that they name most are the front's ``ingress_beat[44]`` (31),
``lane_slot_in_ctr_in[3]`` (25) and a spine clock trunk (22).

Own deck on the top's GDS
-------------------------

The own deck ran alone on the top's GDS (``6_final.gds`` from this route)
on one thread in 37 min 24 s. Markers in the top cell, the lane cell's
own ones (as in the lane's run above: M1.S.25 12,051, M1.S.31 1,996,
M3.S.25 3,746) and two inside kit cells aside:

=========  ======  =========================================================
item       count   places
=========  ======  =========================================================
M1.S.18    1       spine, x = 436.3 um
M2.S.18    68      all in the spine: 47 at x = 50 to 130 um under lane
                   column 0, 21 further east
M3.S.18    74      all in the spine: 41 at x = 50 to 130 um, 33 further
                   east
M1.S.25    17,303
M1.S.31    7,731
M2.S.31    77
M3.S.25    5,882
M3.S.31    36
=========  ======  =========================================================

None of the 143 gaps under 18 nm stands in the west column (x < 49.896
um), where run 041 had one M1, one M2 and four M3 faults; every one stands
in the spine (y = 102.848 to 113.44 um), where the detailed route left its
violations, 88 of them under lane column 0. The top's GDS therefore still
breaks M1.S.1, M2.S.1 and M3.S.1, at new places. The issue's places were
not looked up one by one: the floorplan moved every place east of the west
column by 17.28 um. Sign-off's ``--only drc --seed 1`` run on this GDS
had not ended when this record was written.

Not run
-------

The top's drc (sign-off's run not ended) and sign-off; the lane's full sign-off
and its own checks (the lane's drc alone ran, above). ``signoff run
signoff/ide_lane.toml --early`` on the lane's stitched database passed its
5 checks with the new pending rows (PARTIAL, as an early run is).
