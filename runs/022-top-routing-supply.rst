.. ============================================================================
.. 022-top-routing-supply.rst  top placement with new views, routing supply
.. ============================================================================

=============================================
022 Top Placement with New Views, and Routing
=============================================

The lane's timing views are now written with propagated clocks
(``abstract_lane.tcl``), so every arc carries the lane's clock insertion.
The slow view gives ``hash_valid`` 488 ps from ``core_clk`` at the smallest
load, and its clock-tree path arcs give 270 to 350 ps of insertion, 310 ps
in the middle. Until the top's trees are built, the flow therefore takes
the lanes' clock pins that much ahead of the top's registers, as the trunks
will give them (``setup_top.tcl``). The top then ran from synthesis through
placement on eight threads, first on the floorplan of run 016 and then with
epoch control moved.

Placement
=========

The placement with the new views showed the paths that the old views had
hidden, and epoch control spread along the spine as in run 012. Its worst
path ran from the key expander through epoch control's ingress half, 411 ps
of wire east, three wire buffers back, and then across the block to a
column register of column 3::

   u_key_expander/key_in_cur_valid$_DFFE_PN0P_/CLK
     u_flit_path/u_epoch_control/u_ingress/wire9272/Y   411.0  662.7
     u_flit_path/u_epoch_control/_179_/Y                 85.5 1095.9
     u_flit_path/u_front/g_column[3].u_register/q[130]$_DFF_P_/D  1639.4
   -694.8   slack (VIOLATED)

Epoch control (6,904 cells, 1,017 um2) now stands in the west column,
widened from 23.5 to 32.6 um, beside the front and the key expander that
feed it. Its registers that feed only the tag combiner, with their output
inverters, stand in the east column, so that the wire across the block ends
at a register. The block is 865.1 x 192.5 um.

The table below gives the placed slack at SS with ideal clocks. The first
row is run 016 with the old views.

==========================================  ==========  ===========  ===========
placement                                   func WNS    func TNS     capture WNS
==========================================  ==========  ===========  ===========
run 016, old views, 72447ad                 -0.520 ns   -389.0 ns
new views, epoch control in the spine       -0.695 ns   -483.8 ns
epoch control in the west column            -0.335 ns   -431.8 ns    -2.295 ns
and its output registers in the east        -0.318 ns   -337.7 ns
==========================================  ==========  ===========  ===========

The remaining failing endpoints of func, by start and end unit, are
``flit_out_ready`` into the reassembly queue (1,062, from the 500 ps input
budget through three gates ahead of a fan-out of 544), the front's spine
registers into the lanes of columns 2 and 3 (about 730, the registers stand
in the west column because two columns read them), epoch control's egress
half into itself (419) and the front's decode registers (45). Capture
fails on ``scan_en``, which repair_design buffered as a chain of about 40
BUFx24 cells to 9,000 scan-enable pins (3.5 ns). The shift report stops,
because 3,682 registers behind the register gate get no clock in OpenSTA
while ``scan_en`` holds the gate's SE. mbist equals func. These go to the
RTL and the constraints.

Global Route
============

Global routing of run 016's tree database did not end in 40 minutes with
the flow's layer adjustment of 0.25 on M2 to M6, nor in 50 minutes with
0.20 on M2, M3 and M5, 0.10 on M4, 0.05 on M6 and none on M7. With the
second set and one overflow pass (``-allow_congestion``, 57 s), and on the
last placement above (52 s), FastRoute reported::

   Layer   Resource    Demand   Usage (%)   Total Overflow   (last placement)
   M2       1013003    458119     45.22%         91108
   M4       1099870    593938     54.00%        244866
   M6       1148892    995829     86.68%        540678
   M7       2019400    269871     13.36%        126956
   Total    7520442   2904804     38.63%       1020889

Nine tenths of the horizontal overflow lies within 30 um of the spine. The
top's nets that cross a vertical cut through the block, counted from their
pins on the last placement and grouped by the unit that drives them
through any repeaters, are listed below.

=======  =====  =====  ===========  ==========  ===========  ======
cut x    all    front  reassembly   key         lanes'       epoch
(um)                   returns      expander    hash data    control
=======  =====  =====  ===========  ==========  ===========  ======
100      1,338  811                 274                      226
300      1,410  641    142          274         64           225
500      1,402  498    267          273         126          149
600      1,445  370    397          274         192          79
700      1,126  205    397          143         192          82
=======  =====  =====  ===========  ==========  ===========  ======

Inside a lane column the horizontal tracks are the spine's (10.6 um: 271
on M2, 220 on M4, about 150 on M6 beside its strap pair) and the lanes'
reserved M6 stripes, 37.4 um of open M6 in each lane's abstract, about 580
tracks a lane. That is about 1,800 tracks, of which M2 in the spine also
serves the cells' own pins, against 1,340 to 1,460 nets, most of them long
buses. The requirements fix both the reserved share (a third of the lanes'
M6) and the channel width (12 um at most), so the demand has to fall.

The largest buses are the front's slot buses to the columns (about 335
bits a column), the key expander's bank broadcast (138 bits) and hash-key
write (128 bits), the return buses to reassembly (about 130 bits a column)
and the lanes' hash readouts (44 bits a lane). Bank writes come at least
two cycles apart and hash-key writes once a load, so both can cross in
narrower beats and be assembled in registers at the far end without
slowing a key load. A column takes a slot once every 7 cycles, so its slot
bus can cross in two beats for one cycle of the latency budget (37 of 39
cycles used). Together these take about 450 nets off the cuts in the west
half and 250 in the east half. Detailed routing was not started.

Trees
=====

The tree stage (``cts.tcl`` with ``cts_top.tcl``) first ran with the lanes'
clock pins still taken 310 ps early after the clocks propagated, because
``read_sdc`` adds to the constraints already read. Hold repair then started
at -529 ps on the return registers and added 17,287 buffers, and the stage
was stopped. The latency is now taken off once the tree is built (07cc2d8),
and the stage on the last placement, with the RTL before run 018, gave on
the placement estimate::

   [INFO FLW-0061] lane insertion delay 267.2 to 352.2 ps (slow)
   [INFO FLW-0065] 131 loads trimmed: from 627.7 to 647.2 ps, target 635.7 ps
   [INFO RSZ-0032] Inserted 12444 hold buffers.
   worst slack max -453.496
   worst slack min -4.469

The hold buffers take 913 um2, 6.3% of the top's 14,448 um2 of cells. One
overflow pass of global routing on that database, clock nets included,
left 1.21 million track overflows, with M6 96% used.
