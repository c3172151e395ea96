.. ============================================================================
.. 025-top-narrow-buses.rst  top placed and routed with the narrow spine buses
.. ============================================================================

=========================================
025 Top with Narrow Spine Buses, Routing
=========================================

``make build/surigao_ide/5_2_cts.odb`` ran the top from synthesis through
the tree stage on 8215957 on eight threads. That commit brings together
the timing RTL of run 018, the narrow key expander buses of run 020, the
split slot buses of run 023, the ``scan_en`` tree and test constraints of
run 021 and the floorplan of run 022. Global routing then ran with the
top's own layer adjustments (029be4d: 0.20 on M2, M3 and M5, 0.10 on M4,
0.05 on M6, none on M7).

Placement and Trees
===================

The table below gives the slack at SS (hold at FF) on the placement
estimate, with ideal clocks at placement and propagated clocks after the
tree stage.

======================  ==========  ===========  ===========
stage, mode             setup WNS   setup TNS    hold WNS
======================  ==========  ===========  ===========
placement, func         -0.204 ns   -55.7 ns     -0.321 ns
placement, mbist        -0.204 ns   -55.7 ns     -0.321 ns
placement, shift        -2.255 ns   -458.9 ns    -0.303 ns
placement, capture      -2.255 ns   -458.9 ns    -0.303 ns
trees, func             -0.577 ns   -115.5 ns    -0.001 ns
======================  ==========  ===========  ===========

Run 022's last placement gave -0.318 ns and -333.3 ns in func. The
remaining func endpoints below -50 ps at placement are the front's records
into the reassembly (100), epoch control's egress lookup into the front's
column registers (81), epoch control into the tag combiner's egress units
(78), the shared egress counter fields into lanes 3 and 7 (64 each) and the
return registers into the output queue (59). Shift and capture fail on the
lanes' scan pins, which the func-only lane views put on ``core_clk`` (run
021). After the trees, the worst func paths end at scan inputs (``SI``) of
the top's stitched chains, which the func constraints still time while
``scan_en`` is held low, at -0.357 ns, and at ``scan_out[128]``. The tree
stage added 12,422 hold buffers, 916 um2 or 6.4% of the top's 14,395 um2
of cells.

Nets across the Spine
=====================

The top's nets that cross a vertical cut, counted from their pins on the
placement as in run 022, are listed below.

=======  =============  =============
cut x    run 022        run 025
(um)     (last place)
=======  =============  =============
100      1,338          862
300      1,410          987
400      1,455          1,105
500      1,402          1,058
600      1,445          1,156
700      1,126          1,015
=======  =============  =============

One overflow pass of global routing on the placement left 631,846 track
overflows (run 022: 1,020,889), with M6 64% used (87%) and a wirelength of
1.52 m (1.81 m).

Global Route
============

The run did not converge in the time there was. On the placement, with
``-allow_congestion`` and 50 overflow passes allowed, FastRoute had started
its 20th pass after 80 minutes and was stopped without a report. The
flow's own stage (``grt.tcl``) on the tree database started its extra
passes after six minutes of pin access and was stopped at the start of
pass 18 of 50, after 70 minutes, with overflow left. Detailed routing was
not started. Each pass took longer than the one before (about two minutes
at first, five later), so the remaining overflow is not small. The largest
buses left across the spine are in the east half: the reassembly's return
registers (394 to 555 nets across columns 2 and 3 and into the east
column) and the lanes' hash readouts (192). Narrowing either costs a cycle
of the flit latency or of the tag path, which the specification's budgets
would have to give.

