.. ============================================================================
.. 023-split-slot-buses.rst  front's slot buses across the spine in two beats
.. ============================================================================

============================================
023 Slot Buses across the Spine in Two Beats
============================================

The front now sends each column's text and the ingress counter fields
across the block in two beats of half their width, in cycles 1 and 2, into
a column register under the column that shifts the first beat down as the
second arrives (``ide_split_register``). The mask of a service slot is
applied to each beat before the register. The egress counter fields are
loaded into epoch control's lookup register at the end of cycle 1, so they
still cross in one beat. The design is described in the specification,
section 4.8.

Checks
======

``signoff run signoff/surigao_ide.toml -j 4 --only lock,design,bench`` on
09c9996 passed 19 of 19 bench items, with 9,143 MB/s and a latency of 37
cycles, as on a87d959. A random comparison of the old and new front in
Icarus Verilog (a scratch testbench, 55,200 lane slots, with the ingress
fields changed only after a decode cycle) found no difference on any lane
input sampled with ``slot_in_valid``. Verilator lint gives the three
warnings of a87d959 and none in the front, and Yosys ``read_slang`` reads
the RTL.

``make synth-top`` gave the counts below.

==============================  ===========  ===========
figure                          a87d959      09c9996
==============================  ===========  ===========
cells in the synthesis report   65,101       65,359
area                            9,172.4 um2  9,264.5 um2
flops                           13,004       13,263
AO22 cells                      910          1,228
==============================  ===========  ===========

The 259 new flops are the ingress counter copies, 94 under each column
against the 124 shared ones before, and seven beat flags. The AND gates of
the text mask became the AO22 cells of the beat multiplexers.

Nets across the Spine
=====================

The nets below are counted on each synthesized netlist. A net counts
against a column when a front cell that does not stand under a column
drives it and one of its loads stands under that column or further east.
Cells under a column are those that ``column_cells`` in ``setup_top.tcl``
gives, and both halves of every split register are among them, because
both drive lane pins. The figures differ from run 022's, which were taken
from placed pins and followed repeaters.

==========================  ===================  ===================
nets into column 0 to 3     a87d959              09c9996
==========================  ===================  ===================
text and valid bits         514, 386, 258, 130   258, 194, 130, 66
ingress counter fields      124, 124, 94, 94     62, 62, 47, 47
egress counter, slot flags  199, 198, 166, 70    199, 198, 166, 70
records to the reassembly   30, 30, 30, 30       30, 30, 30, 30
total                       867, 738, 548, 324   549, 484, 373, 213
==========================  ===================  ===================

Counted only by the column of a load, the front drives 325, 324, 324 and
294 nets to columns 0 to 3 on a87d959, and 214, 213, 213 and 183 on
09c9996.

Open Points
===========

Placement was not run. The next placement must confirm two new paths.
The cycle-1 path runs from epoch control's index incrementer through an
AO22 cell to the column registers of column 3. The text beats keep the
length of the former text path but add an AO22 cell.
