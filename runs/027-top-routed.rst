.. ============================================================================
.. 027-top-routed.rst  first detailed route, GDS and sign-off of the top
.. ============================================================================

===========================================
027 First Routed Top, GDS and Sign-off
===========================================

The top's detailed route ran to its end for the first time, on the global
route of run 026 (718ff30), and gave the first routed database, final
database and GDS of the block. The run was on 521176f and 588c0bd, on
twelve threads for the detailed route and eight elsewhere. The lane is
unchanged (run 015).

Detailed Route
==============

``route.tcl`` now takes its pass limit from ``DROUTE_END_ITER``. A first
attempt with a limit of 30 passes reached 44,975 violations at 90% of
pass 0 after 25 minutes and was stopped, because the test of run 026 had
shown that the passes over the spine's last violations take about ten
minutes each on few busy threads, so 30 passes would have outrun the
working time. The stage then ran with a limit of 5, which gives passes 0
to 5.

=====  ==========  ========
pass   violations  minutes
=====  ==========  ========
0      60,087      32.1
1      20,748      35.0
2      17,914      12.9
3      10,954      16.7
4      9,896       15.7
5      9,258       12.5
=====  ==========  ========

The 9,258 violations left (``reports/5_4_route_drc.rpt``) are end-of-line
keep-out (3,500), shorts (3,294), metal spacing (886), end-of-line spacing
(748) and cut spacing (671), on M4 (3,314), M2 (2,793) and M3 (1,502).
6,442 lie between y = 100 and 110 um, in the spine, and by x most lie
under lane column 0 (5,042 west of x = 100 um), then under columns 2
and 3. The routing strips and the lanes' stripes are nearly clean. The
spine's cells under column 0, which run 026 found 35 to 43% full with the
west column's repair buffers, remain the limit. No antenna violation was
found on the routed wires.

Parasitics
==========

The first extraction of the routed top read back with over a thousand
warnings (STA-1652, "pin ... not found"), all on the clock tree's own
nets. The top's tree script names each buffer and its output net alike
(``clock_pad_79``), and the SPEF reader takes a node written as
``name:index`` for a pin of an instance of that name, so those nets lost
their inner nodes. Every net named like an instance now gets the suffix
``_net`` before extraction and in the stages that read the SPEF
(588c0bd). The warnings are gone, and the lanes' test clock pins moved
from 313 ps to 581 ps of arrival at SS, which shows how far the lost
nodes had shortened the clock nets. The rename belongs in the tree
script, which this pass left alone to keep the routed database.

Repair Stage
============

The repair stage on extracted parasitics (``eco.tcl``) gained two steps
for the top, and then stayed out of the path to the final database.

- Delay chains for the lanes' test clocks. A lane's test clocks reach its
  registers about 135 ps sooner than its ``core_clk`` (lane insertion
  tables: 176 ps against 310 ps at SS), and the top's test-clock trunks
  copy the ``core_clk`` trunk. ``test_clocks.tcl`` counts, on the routed
  top in shift at SS, the BUFx4 buffers that bring each lane pin to the
  middle of its group's own registers: 267 on the 32 pins (7 to 9 each),
  the lanes being about 220 ps early.
- Hold at the top: up to twelve BUFx2 ahead of an endpoint where the setup
  slack pays 25 ps for each.

On the routed parasitics the stage read -1.694 ns setup (TNS -892 ns,
3,990 endpoints) and -42 ps hold in func. Sizing alone (4,317 cells)
took setup to -1.688 ns. Of 1,294 endpoints under 6 ps of hold, 864 had
the setup slack for buffers and took 3,144 of them, leaving -48 ps, and
3,642 nets lost their wires for rerouting. The incremental global route
that follows then spent over 15 minutes in FastRoute's maze passes (a
stack showed ``mazeRouteMSMD`` under ``endIncremental``), and each of its
routing passes would take about 30 minutes, so the stage was stopped.
The final database follows the detailed route for now (``final.tcl``
takes ``FINAL_SOURCE``), without the delay chains, hold buffers or
sizing.

Where Setup Is Lost
===================

The worst path runs from the key expander's load state to the epoch
control's key-switch register over three trunk hops of 766, 400 and
427 ps. The trunk nets' wires (1,732 nets, 413 mm) lie 21% on M2 and 11%
on M3; the first of those hops has 188 um on M2 and 92 um on M3. The
detailed router kept the global route's layers, and the global router puts
many of the trunks' hops on the lowest free layers, where a hop of about
190 um takes 400 to 770 ps at SS against about 210 ps read at global
route in run 026. Of the 1,152 endpoints
below -300 ps, most are in the reassembly and its output queue (434), the
front (224) and the tag engine (136). The trunks' hops belong on M4 and
above, which the next pass gives them (as clock-layer nets or by a layer
range for the held nets) before global routing.

Own Checks on the Final Top
===========================

``check-targets-top`` on the final database (588c0bd):

==============================  =========================  ======
target                          result                     status
==============================  =========================  ======
skew core_clk, SS               131.8 ps over 13,257 sinks  FAIL
skew core_clk, FF               96.0 ps                    PASS
skew stagger groups, SS         220.2 to 277.4 ps          FAIL
skew stagger groups, FF         137.2 to 186.3 ps          FAIL
hold-buffer area                6.2% of cell area          PASS
SLVT share                      0.0%                       PASS
floorplan, pins, layers         every item                 PASS
==============================  =========================  ======

The stagger groups' top registers alone spread over 38 to 103 ps at SS
(group 0 from 748 to 851 ps), so the delay chains would not have brought
group 0 under 100 ps either. The chain trace of the final top passed:
160 chains, 9,246 top flops and eight lanes of 16 chains
(``doc/scan_chains_top.rst``). On the final netlists the four-state run
passed (no control output unknown after reset) and the scan shift
simulation passed through all 160 chains, with the outputs held through
the 400 flush cycles and the release multicycle's premise checked. The
key cone check passed on the final top. Flat timing of both levels'
final netlists failed in every mode:

=======  ================  ================
mode     SS setup / hold   FF setup / hold
=======  ================  ================
func     -1.694 / -0.053   -1.299 / -0.060
shift    -1.915 / -0.202   -1.650 / -0.163
capture  -1.584 / -0.202   -1.242 / -0.163
mbist    -1.694 / -0.053   -1.299 / -0.060
=======  ================  ================

The shift and capture hold misses come from the lanes' test clocks, which
reach the lanes' registers about 220 ps before the groups' top registers
without the delay chains. The static IR drop in shift at the top
(``check-shift-ir-top``) and the MBIST simulation on the final top were
not run this time.

Sign-off
========

``signoff run signoff/surigao_ide.toml`` ran on the final top in two
runs of its own: every check but drc on eight threads
(``build/signoff/surigao_ide``, 62 minutes), and drc on nine
(``build/signoff/surigao_ide.drc9``). The first ended SIGNOFF FAIL, with
16 checks passed.

===========  ======  ==================================================================
check        status  figure
===========  ======  ==================================================================
lock         PASS
design       PASS
bench        PASS    19 of 19 runs
coverage     PASS    100% of lines and branches
mutants      OPEN    25 of 30 (pending)
gatesim      FAIL    all 22 runs stop at the first edge from random starts, on an
                     assertion in the lane RTL's egress GHASH unit
size         OPEN    57,796 cells against 54,000 (pending)
equiv        PASS    final netlist equal to the synthesized one in func
rtl          FAIL    6,566 of 13,242 registers' next states and 6,526 clocks differ
structure    FAIL    CRC field and register write data unlisted; passes with the
                     [[allow]] entries added after the run (own run of structure)
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      FAIL    31 of 35 rule items, 3,041 shorts
power        PASS    715.6 mW, 679.7 mW of it in the lanes
ir           FAIL    9.2% on VDD, 8.5% on VSS (at most 1.8%)
lvs          FAIL    330 shorts, VDD to VSS among them
corners      PASS
parasitics   PASS
slack        FAIL    func setup -1.694 ns, shift and capture setup -2.489 ns, hold
                     -24 ps (SS) and -51 ps (FF capture)
clocks       FAIL    one port register 50.55 ps from the mean (at most 50)
electrical   FAIL    2,733 pins over the slew limit at SS
sdc          PASS
constrained  PASS
exceptions   PASS
levels       FAIL    the lane's run on file predates the top's RTL changes
goals        PASS
record       ERROR   no row for the top in runs/signoff.csv yet
drc          FAIL    15 of 18 rule items on 366 of 1,827 windows, 5,448 of them M4
                     width, in a run of its own (42 minutes)
===========  ======  ==================================================================

Each miss stands in ``signoff/pending`` with its figure. The lane's whole
run was repeated on this tree for the levels check
(``build/signoff/ide_lane``): 27 checks passed, record among them, and
gatesim failed: the lane's gate-level runs simulate the
top's RTL around the lane's netlist, and they now stop at the first clock
edge from a random start on an assertion in the key expander (line 570),
added to the top after run 015, whose reset gate a random start leaves
open. The lane's layout is unchanged, and the lane is listed as open on
that item.
