.. ============================================================================
.. 020-key-bus-width.rst  narrower key expander buses across the spine
.. ============================================================================

===================================
020 Key Expander Buses on the Spine
===================================

The key expander's bank broadcast and ``H`` write crossed every lane column
of the spine at full width. Both now cross on narrow buses into key-zone
assembly registers at the far end (specification, section 4.4): bank
writes as two 64-bit beats to a register under each lane column, ``H`` as
four 32-bit beats to a register beside the slots. The RTL is d61e1e7 and
the reference is fb3ae86, both synthesized here with ``make synth-top``.

Buses
=====

Nets were counted on the floorplan database that
``flow/scripts/floorplan_top.tcl`` writes for each netlist. A net counts at
a boundary when it has a key expander terminal and its terminals, each
placed at its region or, for a column register, at its lane pins, lie on
both sides. The totals include ``core_clk`` and ``key_clear_n``.

=============================================  ===========  ==========
nets                                           fb3ae86      d61e1e7
=============================================  ===========  ==========
bank data                                      128          64
bank write, select and address                 10           10
``H`` data                                     128          32
``H`` write and slot controls                  9            11
all, west column to lane column 0              281          123
all, between lane columns 0 to 3               280 to 278   122 to 120
all, lane column 3 to the east column          139          45
=============================================  ===========  ==========

Load timing
===========

A probe on the lanes' bank ports and the ``H`` slots in the top testbench
(``keys`` and ``single_stream``, seed 1) gave the same write sequence as
fb3ae86 until the runs' traffic diverged in the fifth load of ``keys``.
Cycles are counted from the take of the load.

=======================================  ===========  ==========
event                                    fb3ae86      d61e1e7
=======================================  ===========  ==========
key 0 at the lanes                       4            4
round key ``r`` at the lanes             6r           6r + 1
``H`` in its slot                        89           92
pending valid bit, egress                90           93
pending valid bit, ingress               91           93
last write at the lanes, egress          91           94
last write at the lanes, ingress         92           94
=======================================  ===========  ==========

Round keys are written a cycle later so that both beats come from the
window. The squaring state lasts five cycles for both targets, so that
``H`` still reaches its slot a cycle before the valid bit rises.

Checks
======

``signoff run signoff/surigao_ide.toml -j 4 --only lock,design,bench`` on
d61e1e7 passed design (14 of 14) and bench (19 of 19), at 9,143 MB/s and 37
cycles. Verilator lint gives the three warnings of fb3ae86 and no new one.
``scripts/key_cones.tcl`` on the synthesized netlist (``CONE_STAGE=1_synth``)
passed with 3,680 key flops against 3,648 and the same 314 flops held
nonkey, since the column registers, broadcast registers and ``H`` write
registers keep their names.

The size check gave the cells below.

=========================  ===========  ==========
cells                      fb3ae86      d61e1e7
=========================  ===========  ==========
all                        57,998       58,544
logic                      50,746       51,254
registers                  12,896       12,928
=========================  ===========  ==========

The key expander alone took between 8,262 and 9,043 cells over variants of
the same function, so synthesis moves it by several hundred cells for
small changes. The floorplan puts 1,648.8 um2 in the west column, 38.6% of
its rows, against 1,595.8 um2 and 37.3%. The top was not placed or routed
with the new netlist, so its congestion is not yet measured.
