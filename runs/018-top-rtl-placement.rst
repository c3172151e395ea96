.. ============================================================================
.. 018-top-rtl-placement.rst  top RTL timing fixes at placement
.. ============================================================================

======================================
018 Top RTL Timing Fixes at Placement
======================================

The top was placed with ``make place-top`` on three RTL commits of this
branch, with the flow of fb3ae86 and the lane's timing views written from
propagated clocks, the lanes' clock pins taken 317 ps early. The baseline is
run 016's placement read the same way. Every endpoint below -50 ps was
grouped by its start and end units with a copy of
``flow/scripts/report_mode.tcl``. The make rule stops at the shift report,
because the shift constraints leave endpoints untimed (3,682 on the
baseline, 3,690 on 6e18bab), so the shift figures come from that copy without its constraint
check.

Causes
======

On the baseline the worst func paths (-0.520 ns) crossed the block within
the decode cycle through logic, in five groups:

- The ingress close (``decode_mac`` and ``key_in_cur_valid``) selected the
  egress lookup register's 8:1 multiplexers, 400 um east in the spine, and
  the row and valid bits of the column registers under lane column 3, over
  two crossings (-0.469 ns at ``stream_count_n``, -0.510 ns at the valid
  bits, 1,060 endpoints).
- ``key_out_set[decode_stream]`` and ``key_out_cur_valid[decode_stream]``
  were read in the decode cycle, so the output header, the join and the
  egress switches waited for the decode register in the west column (-0.520
  ns at ``aad_out_header``).
- ``flit_out_ready`` passed the insertion and load logic before the fan-out
  to the queue's 1,056 entry flops (-0.229 ns).
- The reset port reached the synchronisers of the ``H`` slots and the tag
  engine's power base in the east column through 900 ps of wire, against its
  1 ns bound (-0.319 ns, 39 endpoints).
- The shared spine registers stand in the west column, because the front's
  cells are placed there, and drive lanes 2, 3, 6 and 7 about 700 um away
  (-0.265 ns at ``slot_in_ctr_out``).

Changes
=======

No change adds a cycle to the flit path. The bench gives 37 cycles and
9,143 MB/s on every commit (19 of 19 items).

=============================================  ==============================  ===============
change                                         cycles                          func slack (ns)
=============================================  ==============================  ===============
output queue next state formed with and        MAC and key-switch flits wait   -0.229 to met
without a transfer, ``flit_out_ready`` at the  one cycle for a queue whose
flops only                                     last flit leaves
join, close, poison and key set of a data      none                            -0.469 to met
flit decided at the lookup and registered
beside their users
row decision taken in the front from the       none                            -0.510 to -0.054
decode registers and key state, checked
against epoch control's
east key clears from the synchronised core     east clears two cycles later    -0.319 to met
reset through two plain flops
routing table read with the input register     entry as at the accept          -0.235 to met
key-switch registers in epoch control          none                            -0.131 to met
column 2's service counter block formed        none                            -0.247 to -0.187
ahead of its spine register
=============================================  ==============================  ===============

A first trial (dd89755) registered every slot field under its own lane
column. That cleared the lane input paths, but the ingress and egress state
followed the four columns' registers to the middle of the spine, 500 um
from the decode registers and key state, and func fell to -1.389 ns. Its
column registers and the move of the flit record into epoch control were
taken back on f57487d. Masking the text behind the column registers failed
as well, because the lanes' setup from ``slot_in_text`` leaves no room for
a gate (-0.544 ns).

Results
=======

Setup WNS and TNS at the slow corner after placement, in ns, and the
endpoints below -50 ps are given below.

=========  ============================  ============================  ============================  ============================
database   func                          shift                         capture                       mbist
=========  ============================  ============================  ============================  ============================
run 016    -0.520 / -415.5 (2,462)       -2.295 / -535.0 (587)         -3.232 / -6,366.7 (3,764)     -0.520 / -405.0 (2,422)
dd89755    -1.389 / -484.0 (1,530)       -2.256 / -523.0 (503)         -3.926 / -8,720.0 (4,445)     -1.389 / -483.4 (1,526)
f57487d    -0.247 / -151.1 (1,013)       -2.411 / -480.4 (405)         -3.231 / -6,770.6 (3,553)     -0.247 / -151.0 (1,011)
6e18bab    -0.187 / -74.7 (538)          -2.254 / -474.4 (358)         -3.527 / -8,069.5 (3,656)     -0.187 / -74.7 (538)
=========  ============================  ============================  ============================  ============================

The worst path of shift and capture belongs to the scan ports. Leaving out
``scan_en``, ``scan_in``, ``scan_out`` and ``released``, the worst
core-clock path on 6e18bab is -0.187 ns in func and mbist and -0.129 ns in
shift and capture, against -0.520 and -0.480 ns on run 016. Hold at the
fast corner stays at -0.328 ns, since it is repaired after the trees. The
top synthesized to 9,172 um2 against 8,580 um2, most of the growth in the
output queue's two next states.

Open points
===========

- The shared spine registers still drive lane columns 2 and 3 from the west
  column (-0.185 ns at ``slot_in_ctr_in`` of lanes 3 and 7, 404
  endpoints). Column registers need the ingress and egress state to stay at
  the spine's west end, which the placement does not hold once the state
  drives all four columns.
- Column 2's service block reaches its spine register from the egress
  lookup register through the index incrementer (-0.187 ns).
- The egress switch decision reads the key expander's load state within the
  cycle (-0.157 ns at ``out_close_keysw_1``), and a key-switch flit's row
  decision reads it as well (-0.054 ns at the valid bits of lane column 3).
- The reassembly's return register reaches the output queue through the
  insertion multiplexer and both next states (-0.091 ns, 8 endpoints).
- In capture ``scan_en`` reaches its loads through one chain of about 50
  buffers (-3.527 ns), and in shift the scan ports miss by 2.3 ns. Both are
  the flow's buffering and the scan ports' budget.
