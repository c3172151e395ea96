Run 039: the lane laid out from the repaired RTL, and the repaired top routed
============================================================================

Question
--------

Run 038 laid the lane out at d924be1, before the two-unit repair of the
lane RTL (208c354), and stopped the top at global route. A fresh synthesis
of the repaired lane RTL gives 46,029 cells instead of 46,022, so ``make
route-lane`` on main laid out a netlist that had not been run, and the top
with the egress and register port repairs had neither a detailed route nor
a sign-off run. Does the lane of main's own synthesis sign off, and what
does the routed top read?

Lane
----

``make route-lane`` ran at df93784 from an empty build folder, on 8
threads, in 2 h 16 min beside the top's detailed route. It synthesized the
46,029-cell netlist of the repaired RTL.

The stage figures, worst setup slack at SS in func as each stage's log
reports it (the repair stages at their start, on the extracted wires),
differ from run 038's from placement on, since the seven extra cells move
the placer's start:

==========================  =================  =================
stage                       run 039            run 038
==========================  =================  =================
synthesis                   46,029 cells       46,022 cells
placement                   -2.3 ps            -0.8 ps
stitch (after its repair)   +0.9 ps            +0.7 ps
clock trees                 -0.3 ps, hold      -4.9 ps, hold
                            -16.2 ps           +13.5 ps
global route                -27.4 ps, hold     +0.2 ps, hold
                            +9.6 ps            +10.7 ps
detailed route              0 violations,      0 violations,
                            37 min             37 min
repair, func (start)        -24.8 ps           -15.9 ps
repair, shift (start)       -62.5 ps           -24.3 ps
repair, func again (start)  +28.4 ps           +2.6 ps
final cells                 51,645             51,808
==========================  =================  =================

The global route ended 27 ps short, on the write ports of the ingress
bank and pair B (``wdata_in``, ``waddr_in``, ``wen_in``), after the
second repair pass had reached +0.04 ps on the estimated wires. The
repair stages after the detailed route take it back above zero, as they
were built to.


``signoff run signoff/ide_lane.toml -j 3 --record`` on this lane at
df93784 (excerpt in ``runs/039-signoff-lane.txt``): SIGNOFF PASS, 27
checks, the figures recorded in ``runs/signoff.csv``.

=====================  ==================  ==================
figure                 run 039             run 038
=====================  ==================  ==================
setup, func, SS        +0.024 ns           +0.028 ns
setup, shift, SS       +0.025 ns           +0.035 ns
hold, FF               +0.0075 ns          +0.0067 ns
IR drop, VDD and VSS   0.47% and 0.44%     0.47% and 0.44%
power                  85.1 mW             85.2 mW
cell area              6,281.7 um2         6,282.7 um2
wire length            314,702 um          317,057 um
=====================  ==================  ==================

The worst setup path runs from ``slot_in_valid`` to the input counter
register, the worst hold from the input counter to the ingress engine's
whitening register (+7.5 ps at FF).

The project's own checks on the final lane (``make -k check-targets-lane
check-shift-ir-lane check-cones-lane doc/scan_chains_lane.rst
sim-lane-final``) pass: ``core_clk`` skew 77.2 ps at SS and 47.2 ps at
FF, stagger groups 21.5 ps or less, hold buffers 2.9% of the cell area,
no SLVT cell among 51,645, shift IR drop at most 0.59% (slot 3, VDD), the
key cone check, 16 chains of 126 to 140 flops with 2,111 SE pins on
``scan_en``, and the MBIST and shift simulations of the final netlist.
The chain description and the lane picture are written again from this
lane.


Top
---

The top's detailed route (``make route-top`` on run 038's global route,
12 threads) started beside the lane run, and the kernel ended it out of
memory in its second pass, when the lane's extraction (18 GB) and the
router (31 GB) met. It was started again once the lane's layout stages had
ended, on the run 038 lane that the top's placement stands on. Its first
pass repeated the lost run's 99,336 violations exactly.

The router ran its six passes in 2 h 46 min on 12 threads:

=====  ==========  ==========
pass   run 039     run 033
=====  ==========  ==========
0      99,336      96,539
1      21,256      21,733
2      18,729      18,584
3      7,605       7,928
4      6,383       6,246
5      5,723       5,585
=====  ==========  ==========

About 2,030 of the 5,723 are shorts (M2 911, M4 578, M3 271, M6 133, M5
75). 3,761 markers stand in the spine (y = 101.5 to 112.5 um), 2,875 of
them at x = 20 to 100 um, where the west column meets lane column 0, as in
runs 032 and 033. The nets that they name most are ``lane_slot_in_ctr_in``
(688), the front's ``ingress_beat`` (295) and ``lane_bank_data`` (251).
The wire length is 1,868,534 um. The final database and GDS were written,
and the routed picture in the README is taken from them (``make
picture-top-routed``).

``signoff run signoff/surigao_ide.toml --only ...`` (every check but
design, bench, coverage, mutants, gatesim and drc, -j 8) started on that
top, and a second run took the routing check alone. Before the session
ended, the machine was replaced and the build folder lost with it, so only
these results were read:

==========  =========================================================
check       result
==========  =========================================================
lock        pass
size        open: 58,067 cells against 54,000 (pending row)
structure   pass
equiv       pass
placement   pass
grid        pass
crossings   fail: 10 of 15 items
==========  =========================================================

The crossings check found three groups with no entry. The register port's
read data reach ``u_registers.reg_rdata``, the flop that now drives the
port straight, while the qualified entry names its RTL name
``read_hold`` and so matches nothing. In func and mbist the top's
``scan_in`` ports reach the lanes' ``scan_in`` pins, which the joined
lane views time on ``core_clk``. In capture the lanes' reset registers in
test control (``g_lane_reset``, on ``core_clk``) reach the lanes'
``core_rst_n`` pins, which the joined views time on the test clocks as
well. The capture entry for ``u_lane_*.slot_out_text`` and the other
lane outputs matched nothing either. The remaining checks (slack,
electrical, lvs, ir, rtl, clocks, routing and the rest) had not reported.
This top was laid out with the SDC before c02b4bf and on run 038's lane,
so run 040 takes the top again from synthesis.

