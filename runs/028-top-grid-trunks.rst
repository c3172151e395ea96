.. ============================================================================
.. 028-top-grid-trunks.rst  top grid, trunk layers and gate-level checks
.. ============================================================================

===============================================
028 Top Grid, Trunk Layers and Gate-Level Runs
===============================================

This pass took the top from the power grid to global route again with the
fixes that run 027 called for, studied the sign-off IR figure, and cleared
the gate-level and RTL comparison misses that the RTL itself caused. The
flow ran on 74eb53b (grid and placement) and f102a45 (stitching, trees and
global route), eight threads a stage. The lane is unchanged since run 015.

Drop Analysis of a Hardened Block
=================================

Run 027 read 9.2% of static drop at the lanes against the top's 1.8%. The
solver that sign-off uses (OpenROAD's ``analyze_power_grid``) joins an
instance's supply pin to the grid through one terminal at the centre of
each pin rectangle, all tied to one node of the instance. A lane's supply
pins are twelve M6 straps a net, each one rectangle 177.5 um long, so the
lane's 85 mW enters the top's grid at twelve points on its centre line,
about 10 mA each, while the lane draws it all along its straps. The effect
was measured with the same solver on the top's floorplan, lanes alone at
85 mW each, VDD at 0.7 V, each bump's pad (16 um) on the M9 straps under
it:

=====================================  ===============  ============  =============
grid                                   lane pins as     lane straps   top cells
                                       written          in 40 pieces  beside lanes
=====================================  ===============  ============  =============
M8 and M9 1.6 um every 10 um (027)     8.37%            0.82%         2.93%
M8 and M9 1.776 um, nine pairs to      6.03%            0.32%         1.17%
each 50 um bump pitch (74eb53b)
=====================================  ===============  ============  =============

Cutting the straps changes no metal, only where the solver feeds the
lane. Most of the figure at the lanes is therefore the solver's model of
a block's supply, and the ir check is listed as pending with a ``tool:``
reason. ``make check-ir-top`` (``scripts/top_ir.tcl``) stands in: the
same solver in func at the measured power, each lane drawing its sign-off
power along a cut copy of its abstract's straps, the top's cells at their
OpenSTA power, against 1.8% per rail. ``check-shift-ir-top`` now feeds
the lanes the same way. On the run-027 top (old mesh) the stand-in read
4.56% on VDD and 5.00% on VSS, with the lanes' pins at 0.6%, and the shift
check read 22 to 49% on VDD and 30 to 73% on VSS at 1.25 times the slot
power, the lanes' pins at 0.12 to 0.24%. Both worst points lie in the
spine's outer rows. With the abstract left uncut, the stand-in reads 6.96%
at the lanes. The stand-in was seen to fail on bad inputs: with a limit of
6% it passed and with 1.8% it failed as above, a missing lane report
stopped it (FLW-0084), and so did a lane report whose recorded hash of the
lane's database had one digit changed (FLW-0087). The lane mode of the
shift check gave the same log as before, byte for byte.

The mesh was widened as the table shows, which the deck's 1 um spacing
between wide M8 and M9 shapes and their 2 um width limit allow.

Spine Rails Without Via Stacks
==============================

With a 1.08 um halo round the lanes, the spine's M5 straps ran from 100.147
to 108.293 um while the spine's rows reach from 99.63 to 109.08 um, and
pdngen ends each strap at the last rail of its own net inside that span.
The spine's two southmost and three northmost rails thus had no via stack
under a lane column and drew their current along 190 um of 18 nm rail from
the channels, which the own checks showed as the worst points above. A
halo of 0.2 um above and below the lanes (cfba5c6) lets the VDD straps run
from 99.607 to 108.833 um and the VSS straps from 99.877 to 109.103 um, so
every spine rail has its stack (checked on the floorplan's grid). A rerun
from the grid with it gave the same placement and trees to the last
picosecond and was stopped at global route.

Trunk Layers at Global Route
============================

The trunk nets, held between their repeaters, were routed on M4 to M7 by
marking them as clock nets while the global router runs
(``grt.tcl``), since run 027 left 21% of their wire on M2 and 11% on M3.
Three global routes of the same tree database (run 028) compare with run
027's:

===========================================  ========  =========  =======  ========
global route                                 WNS (ns)  TNS (ns)   hold     overflow
===========================================  ========  =========  =======  ========
run 027 (its own placement)                  -1.401    -657.1     -0.058   58,499
trunks on M2 to M7 (study)                   -1.274    -584.9     -0.077   60,989
every trunk on M4 to M7 (f102a45)            -1.059    -237.1     -0.068   241,434
trunks over lanes only on M4 to M7 (study)   -0.991    -428.6     -0.045   88,623
===========================================  ========  =========  =======  ========

With every trunk on M4 to M7 the overflow sits on M4 (112,810) and M6
(59,680). In the routing strips the trunks' guides take 133 mm of M4 and
85 mm of M6 a strip, against about 145 mm and 99 mm of track there, while
M2 carries 5 mm: a strip band of four rows took 30 trunks, a figure that
counted M2. The detailed route of that global route was started on twelve
threads and stopped 15 minutes into its first pass at 62,854 violations
with 30% done, where run 027's first pass had ended at 60,087. The trunks
over the lanes' stripes carry only 58 mm of M6 guide of about 415 mm of
stripe capacity, because the global router still counts few tracks in a
stripe's gcells (run 026), so most trunks reach the spine or a strip.

The strips were made 44 rows high with ten bands of 20 trunks each
(19767b8), so that they hold about as many trunks on M4 and M6 alone; that
run follows as run 029.

The top's global route stage still ends without a repair. A trial of the
lane's repair sequence on the study route with only the stripes' trunks on
M4 to M7 (88,623 overflow) spent over 12 minutes in the first pass of
``repair_design`` without finishing it, on four threads. A stack taken
there showed the incremental router collecting the nets near every
congested gcell (``GlobalRouter::updateDirtyRoutes`` calling
``FastRouteCore::getCongestionNets``) for each repeater added, so the
repair at global route waits for an overflow that is not tens of
thousands of gcells.

Placement, Trees and Stitching
==============================

The column registers now keep one register width free beside them, since
packed solid under the lanes' densest pin group (104 pins of
``slot_in_ctr_in`` and ``bank_data`` in 10 um from each lane row) they had
filled the spine's height where run 027's detailed route left 5,042
violations. The 2,212 registers stand 0.82 um from their pins on average.
Placement ended at -0.226 ns (run 027: -0.250 ns) and the trees at
-0.347 ns setup and -11 ps hold.

Stitching first stopped on a chain of 403 flops: the spine lay nearly all
in one row of the 9.984 um tiles, so its registers went to two stagger
groups. At the top a tile edge now runs along the spine's middle, and the
groups hold 2,527, 2,922, 1,885 and 1,912 flops, at most 366 a chain. The
tree script names its nets apart from its buffers (``_net``), which the
SPEF reader needs (run 027), and lists its tap nets by those names.

Gate-Level Runs and the RTL Comparison
======================================

Two RTL changes, each from run 027's sign-off reports, leave both
synthesized netlists unchanged but for the source paths in their
attributes (synthesis of both levels compared line by line):

- Every RTL assertion now waits for a clock edge that samples reset low
  outside test mode, through the simulation-only bit
  ``ide_check_pkg::reset_seen`` that only assertions write and read
  (f406b29). Gate-level runs start every flop at random, and the
  assertions had fired at the first edge. ``--only gatesim`` on the
  run-027 netlists then passed all 20 lane runs and all 22 top runs.
- The clock gate wrapper instantiates the kit's ``ICGx1_ASAP7_75t_R`` in
  the RTL, as the netlist has it (3d34c25). The RTL's falling-edge model
  had left 6,527 gated registers' clocks unmatched. ``--only rtl`` on the
  run-027 top then read every clock, reset, port, output and macro input
  equal, and 621 of 13,243 registers' next states different, all through
  four registers that synthesis renames, merges or folds (pending).

The lane's whole run on this tree (``build/signoff/ide_lane``,
``runs/028-signoff-lane.txt``) ended SIGNOFF PASS with 28 checks passed.

Not Run
=======

No detailed route, final database or sign-off run of the top came from
this pass. The repair stage after the detailed route, the delay chains
for the lanes' test clocks and the MBIST simulation on the final top were
not run.
